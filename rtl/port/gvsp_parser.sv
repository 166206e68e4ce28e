// Frame parser of the port. It checks each frame beat by beat as it arrives,
// with both checksums summed on the fly, hashes the source onto a context,
// allocates pages once the UDP length is known and writes the payload into
// them, packed into 64-bit words. Five cycles after the last beat it either
// drops the frame with its cause and returns its pages, or hands a record to
// the stream lookup. The MAC is never stalled outside reset.
module gvsp_parser
  import sre_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset_n,

  input  logic [31:0]             mac_tdata,
  input  logic [3:0]              mac_tkeep,
  input  logic                    mac_tlast,
  input  logic                    mac_tuser,
  input  logic                    mac_tvalid,
  output logic                    mac_tready,

  input  logic                    port_enable,
  input  logic [15:0]             mac_high,
  input  logic [31:0]             mac_low,
  input  logic [31:0]             ip_address,
  input  logic [15:0]             udp_port,
  input  logic [19:0]             hash_seed,
  output logic                    config_commit,

  output logic [CONTEXT_BITS-1:0] context_index,
  input  logic [31:0]             context_tag_ip,
  input  logic [15:0]             context_tag_port,
  input  logic                    context_tag_valid,
  input  logic [15:2]             context_payload_size,
  input  logic [STREAMS_PER_PORT-1:0] tag_port_written,

  input  logic [5:0]              free_count,
  input  logic [4:0]              allocated_page,
  output logic                    allocate,
  output logic [31:0]             free_mask,

  output logic                    write_valid,
  output logic [10:0]             write_address,
  output logic [63:0]             write_data,

  input  logic                    record_ready,
  output logic                    record_valid,
  output logic                    record_clear,
  output logic [1:0]              record_type,
  output logic [CONTEXT_BITS-1:0] record_context,
  output logic                    record_miss,
  output logic                    record_no_page,
  output logic [63:0]             record_block_id,
  output logic [31:0]             record_packet_id,
  output logic [10:0]             record_length,
  output logic [1:0]              record_page_count,
  output logic [14:0]             record_pages,
  output logic [15:2]             record_payload_size,

  input  logic                    leader_space,
  output logic [4:0]              leader_word_load,
  output logic [63:0]             leader_word_data,

  output logic                    drop_valid,
  output logic [3:0]              drop_cause
);

  localparam logic [3:0] CAUSE_DISABLED = 4'd1;
  localparam logic [3:0] CAUSE_MAC_ERROR = 4'd2;
  localparam logic [3:0] CAUSE_ETHERNET = 4'd3;
  localparam logic [3:0] CAUSE_IP = 4'd4;
  localparam logic [3:0] CAUSE_UDP = 4'd5;
  localparam logic [3:0] CAUSE_GVSP = 4'd6;
  localparam logic [3:0] CAUSE_NO_PAGE = 4'd10;

  localparam logic [3:0] FORMAT_LEADER = 4'd1;
  localparam logic [3:0] FORMAT_TRAILER = 4'd2;
  localparam logic [3:0] FORMAT_PAYLOAD = 4'd3;

  localparam logic [15:0] STATUS_SUCCESS = 16'h0000;
  localparam logic [15:0] STATUS_PACKET_RESEND = 16'h0100;

  // Beat pin registers
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [3:0]  beat_keep;
  logic        beat_last;
  logic        beat_user;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mac_tready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      mac_tready <= 1'b1;
      beat_valid <= mac_tvalid && mac_tready;
    end
  end

  always_ff @(posedge clock) begin
    beat_data <= mac_tdata;
    beat_keep <= mac_tkeep;
    beat_last <= mac_tlast;
    beat_user <= mac_tuser;
  end

  // Beat position; after a reset beats are discarded up to the next tlast
  logic        discard;
  logic        in_frame;
  logic [11:0] beat_index;
  logic        beat_take;
  logic        frame_end;
  logic [31:0] big;

  assign beat_take = beat_valid && !discard;
  assign frame_end = beat_take && beat_last;
  assign big = {beat_data[7:0], beat_data[15:8], beat_data[23:16], beat_data[31:24]};

  function automatic logic at_beat(input logic [11:0] index, input logic [4:0] number);
    return index == {7'd0, number};
  endfunction

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      discard <= 1'b1;
      in_frame <= 1'b0;
      beat_index <= '0;
    end else if (beat_valid) begin
      if (discard) begin
        if (beat_last) begin
          discard <= 1'b0;
        end
      end else if (beat_last) begin
        in_frame <= 1'b0;
        beat_index <= '0;
      end else begin
        in_frame <= 1'b1;
        if (beat_index != '1) begin
          beat_index <= beat_index + 12'd1;
        end
      end
    end
  end

  // Configuration changes are taken between frames only
  assign config_commit = frame_end || (!in_frame && !beat_valid);

  // Header fields and checks
  logic        frame_enabled;
  logic        mac_unicast_first;
  logic        mac_broadcast_first;
  logic        mac_ok;
  logic        type_ok;
  logic        version_ok;
  logic [15:0] total_length;
  logic        fragment_ok;
  logic        protocol_ok;
  logic [31:0] source_ip;
  logic        destination_high_ok;
  logic        destination_ok;
  logic [15:0] source_port;
  logic        udp_port_ok;
  logic [15:0] udp_length;
  logic        udp_checksum_used;
  logic        status_ok;
  logic        extended_id;
  logic [3:0]  packet_format;
  logic [63:0] block_id;
  logic [31:0] packet_id;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_enabled <= 1'b0;
      mac_unicast_first <= 1'b0;
      mac_broadcast_first <= 1'b0;
      mac_ok <= 1'b0;
      type_ok <= 1'b0;
      version_ok <= 1'b0;
      fragment_ok <= 1'b0;
      protocol_ok <= 1'b0;
      destination_high_ok <= 1'b0;
      destination_ok <= 1'b0;
      udp_port_ok <= 1'b0;
      udp_checksum_used <= 1'b0;
      status_ok <= 1'b0;
      extended_id <= 1'b0;
      packet_format <= '0;
    end else if (beat_take) begin
      if (at_beat(beat_index, 0)) begin
        frame_enabled <= port_enable;
        mac_unicast_first <= big == {mac_high, mac_low[31:16]};
        mac_broadcast_first <= big == 32'hffff_ffff;
      end

      if (at_beat(beat_index, 1)) begin
        mac_ok <= (mac_unicast_first && (big[31:16] == mac_low[15:0]))
                  || (mac_broadcast_first && (big[31:16] == 16'hffff));
      end

      if (at_beat(beat_index, 3)) begin
        type_ok <= big[31:16] == 16'h0800;
        version_ok <= big[15:8] == 8'h45;
      end

      if (at_beat(beat_index, 5)) begin
        fragment_ok <= big[29:16] == 14'd0;
        protocol_ok <= big[7:0] == 8'd17;
      end

      if (at_beat(beat_index, 7)) begin
        destination_high_ok <= big[15:0] == ip_address[31:16];
      end

      if (at_beat(beat_index, 8)) begin
        destination_ok <= destination_high_ok && (big[31:16] == ip_address[15:0]);
      end

      if (at_beat(beat_index, 9)) begin
        udp_port_ok <= big[31:16] == udp_port;
      end

      if (at_beat(beat_index, 10)) begin
        udp_checksum_used <= big[31:16] != 16'd0;
        status_ok <= (big[15:0] == STATUS_SUCCESS) || (big[15:0] == STATUS_PACKET_RESEND);
      end

      if (at_beat(beat_index, 11)) begin
        extended_id <= big[15];
        packet_format <= big[11:8];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (beat_take) begin
      if (at_beat(beat_index, 4)) begin
        total_length <= big[31:16];
      end

      if (at_beat(beat_index, 6)) begin
        source_ip[31:16] <= big[15:0];
      end

      if (at_beat(beat_index, 7)) begin
        source_ip[15:0] <= big[31:16];
      end

      if (at_beat(beat_index, 8)) begin
        source_port <= big[15:0];
      end

      if (at_beat(beat_index, 9)) begin
        udp_length <= big[15:0];
      end

      if (at_beat(beat_index, 12)) begin
        block_id[63:48] <= big[15:0];
      end

      if (at_beat(beat_index, 13)) begin
        block_id[47:16] <= big;
      end

      if (at_beat(beat_index, 14)) begin
        block_id[15:0] <= big[31:16];
        packet_id[31:16] <= big[15:0];
      end

      if (at_beat(beat_index, 15)) begin
        packet_id[15:0] <= big[31:16];
      end
    end
  end

  // Checksum lanes of the beat
  logic [16:0] data_end;
  logic [3:0]  udp_lanes;
  logic [1:0]  ip_words;
  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic [31:0] sum_data;
  logic [3:0]  sum_udp_lanes;
  logic [1:0]  sum_ip_words;

  always_ff @(posedge clock) begin
    data_end <= {1'b0, total_length} + 17'd14;
  end

  // The UDP sum covers the pseudo-header addresses from frame byte 26 up to
  // the end of the IPv4 packet, so Ethernet padding is left out.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if ((beat_index < 12'd6) || (at_beat(beat_index, 6) && (lane < 2))) begin
        udp_lanes[lane] = 1'b0;
      end else if ({3'd0, beat_index} < data_end[16:2]) begin
        udp_lanes[lane] = 1'b1;
      end else if ({3'd0, beat_index} == data_end[16:2]) begin
        udp_lanes[lane] = lane[1:0] < data_end[1:0];
      end else begin
        udp_lanes[lane] = 1'b0;
      end
    end

    ip_words[1] = (beat_index >= 12'd4) && (beat_index <= 12'd8);
    ip_words[0] = (beat_index >= 12'd3) && (beat_index <= 12'd7);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= beat_take;
      sum_first <= beat_take && at_beat(beat_index, 0);
      sum_last <= frame_end;
    end
  end

  always_ff @(posedge clock) begin
    if (beat_take) begin
      sum_data <= big;
      sum_udp_lanes <= udp_lanes;
      sum_ip_words <= ip_words;
    end
  end

  // Word sums of the beat
  logic [15:0] udp_word_high;
  logic [15:0] udp_word_low;
  logic        add_valid;
  logic        add_first;
  logic        add_last;
  logic [16:0] ip_beat_sum;
  logic [16:0] udp_beat_sum;

  assign udp_word_high = {sum_udp_lanes[0] ? sum_data[31:24] : 8'd0,
                          sum_udp_lanes[1] ? sum_data[23:16] : 8'd0};
  assign udp_word_low = {sum_udp_lanes[2] ? sum_data[15:8] : 8'd0,
                         sum_udp_lanes[3] ? sum_data[7:0] : 8'd0};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      add_valid <= 1'b0;
      add_first <= 1'b0;
      add_last <= 1'b0;
    end else begin
      add_valid <= sum_valid;
      add_first <= sum_valid && sum_first;
      add_last <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clock) begin
    if (sum_valid) begin
      udp_beat_sum <= {1'b0, udp_word_high} + {1'b0, udp_word_low};
      ip_beat_sum <= {1'b0, sum_ip_words[1] ? sum_data[31:16] : 16'd0}
                     + {1'b0, sum_ip_words[0] ? sum_data[15:0] : 16'd0};
    end
  end

  // Ones' complement accumulators: the carries above bit 15 are added back
  // in the next beat, so 18 bits always hold the sum.
  logic [17:0] ip_accumulator;
  logic [17:0] udp_accumulator;
  logic        accumulated;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accumulated <= 1'b0;
    end else begin
      accumulated <= add_valid && add_last;
    end
  end

  always_ff @(posedge clock) begin
    if (add_valid) begin
      if (add_first) begin
        ip_accumulator <= {1'b0, ip_beat_sum};
        udp_accumulator <= {1'b0, udp_beat_sum};
      end else begin
        ip_accumulator <= {2'd0, ip_accumulator[15:0]} + {16'd0, ip_accumulator[17:16]}
                          + {1'b0, ip_beat_sum};
        udp_accumulator <= {2'd0, udp_accumulator[15:0]} + {16'd0, udp_accumulator[17:16]}
                           + {1'b0, udp_beat_sum};
      end
    end
  end

  // Frame end record: the checks of the early beats and the frame's length,
  // which the next frame overwrites within four cycles, so each stage of the
  // pipeline passes the record on with its frame. Fields of beat 4 on need
  // no copy, since a following frame loads them one cycle after this verdict
  // at the earliest.
  logic        ending_enabled;
  logic        ending_ethernet_ok;
  logic [2:0]  last_bytes;
  logic [3:0]  end_flags;
  logic [13:0] frame_bytes;
  logic [3:0]  added_flags;
  logic [13:0] added_bytes;
  logic [3:0]  accumulated_flags;
  logic [13:0] accumulated_bytes;
  logic [3:0]  checked_flags;
  logic [13:0] checked_bytes;
  logic [3:0]  verdict_flags;
  logic        verdict_enabled;
  logic        verdict_user;
  logic        verdict_ethernet_ok;
  logic        verdict_version_ok;

  assign ending_enabled = at_beat(beat_index, 0) ? port_enable : frame_enabled;

  // A frame that ends in the EtherType's beat (14 to 16 bytes) is judged on that beat's bytes,
  // since type_ok loads from it on this same edge
  assign ending_ethernet_ok = mac_ok && (((beat_index >= 12'd4) && type_ok)
                                         || (at_beat(beat_index, 3) && beat_keep[1]
                                             && (big[31:16] == 16'h0800)));

  assign last_bytes = {2'd0, beat_keep[0]} + {2'd0, beat_keep[1]} + {2'd0, beat_keep[2]}
                      + {2'd0, beat_keep[3]};

  always_ff @(posedge clock) begin
    if (frame_end) begin
      end_flags <= {ending_enabled, beat_user, ending_ethernet_ok, version_ok};
      frame_bytes <= {beat_index, 2'd0} + {11'd0, last_bytes};
    end
  end

  // Frame end, length checks
  logic        length_checked;
  logic        total_length_ok;
  logic        udp_length_ok;
  logic        gvsp_length_ok;
  logic        leader_length_ok;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      length_checked <= 1'b0;
    end else begin
      length_checked <= accumulated;
    end
  end

  always_ff @(posedge clock) begin
    if (length_checked) begin
      total_length_ok <= (total_length >= 16'd28) && (data_end <= {3'd0, checked_bytes});
      udp_length_ok <= udp_length == (total_length - 16'd20);
      gvsp_length_ok <= udp_length >= 16'd28;
      leader_length_ok <= udp_length >= 16'd64;
    end
  end

  // Frame end, checksum folds
  logic [16:0] ip_fold;
  logic [17:0] udp_fold;
  logic [16:0] udp_fold_once;
  logic [15:0] ip_fold_twice;
  logic [15:0] udp_fold_twice;
  logic        ip_sum_ok;
  logic        udp_sum_ok;
  logic        folded;

  always_ff @(posedge clock) begin
    if (accumulated) begin
      ip_fold <= {1'b0, ip_accumulator[15:0]} + {15'd0, ip_accumulator[17:16]};
      udp_fold <= {2'd0, udp_accumulator[15:0]} + {16'd0, udp_accumulator[17:16]}
                  + 18'h00011 + {2'd0, udp_length};
    end
  end

  always_comb begin
    ip_fold_twice = ip_fold[15:0] + {15'd0, ip_fold[16]};
    udp_fold_once = {1'b0, udp_fold[15:0]} + {15'd0, udp_fold[17:16]};
    udp_fold_twice = udp_fold_once[15:0] + {15'd0, udp_fold_once[16]};
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      folded <= 1'b0;
    end else begin
      folded <= length_checked;
    end
  end

  always_ff @(posedge clock) begin
    if (length_checked) begin
      ip_sum_ok <= ip_fold_twice == 16'hffff;
      udp_sum_ok <= udp_fold_twice == 16'hffff;
    end
  end

  // Frame end record, one stage a cycle
  always_ff @(posedge clock) begin
    if (sum_last) begin
      added_flags <= end_flags;
      added_bytes <= frame_bytes;
    end

    if (add_last) begin
      accumulated_flags <= added_flags;
      accumulated_bytes <= added_bytes;
    end

    if (accumulated) begin
      checked_flags <= accumulated_flags;
      checked_bytes <= accumulated_bytes;
    end

    if (length_checked) begin
      verdict_flags <= checked_flags;
    end
  end

  assign {verdict_enabled, verdict_user, verdict_ethernet_ok, verdict_version_ok} = verdict_flags;

  // Source hash onto a context
  logic        hash_first;
  logic        hash_second;
  logic        hash_third;
  logic [19:0] hash_fold;
  logic [19:0] hash_value;
  logic [9:0]  hash_context;
  logic        tag_match;
  logic [15:2] frame_payload_size;

  assign hash_fold = source_ip[19:0] ^ {source_port[7:0], source_ip[31:20]}
                     ^ {12'd0, source_port[15:8]};
  assign hash_context = hash_value[19:10] ^ hash_value[9:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hash_first <= 1'b0;
      hash_second <= 1'b0;
      hash_third <= 1'b0;
      context_index <= '0;
    end else begin
      hash_first <= beat_take && at_beat(beat_index, 8);
      hash_second <= hash_first;
      hash_third <= hash_second;
      if (hash_second) begin
        context_index <= CONTEXT_BITS'(hash_context % 10'(STREAMS_PER_PORT));
      end
    end
  end

  always_ff @(posedge clock) begin
    if (hash_first) begin
      hash_value <= hash_fold + hash_seed;
    end

    if (hash_third) begin
      tag_match <= context_tag_valid && (context_tag_ip == source_ip)
                   && (context_tag_port == source_port);
      frame_payload_size <= context_payload_size;
    end
  end

  // Clear of the newest block ID after a TAG_PORT write
  // The clear waits for the next frame of its context and goes to the stream
  // lookup with that frame's record, so it takes effect in frame order like
  // the tag itself. A frame that is dropped here hands it back.
  logic [STREAMS_PER_PORT-1:0] clear_pending;
  logic                        frame_clear;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clear_pending <= '0;
      frame_clear <= 1'b0;
    end else begin
      for (int context_number = 0; context_number < STREAMS_PER_PORT; context_number++) begin
        if (tag_port_written[context_number]) begin
          clear_pending[context_number] <= 1'b1;
        end else if (context_index == CONTEXT_BITS'(context_number)) begin
          if (hash_third) begin
            clear_pending[context_number] <= 1'b0;
          end else if (folded && frame_clear && !record_valid) begin
            clear_pending[context_number] <= 1'b1;
          end
        end
      end

      if (hash_third) begin
        frame_clear <= clear_pending[context_index];
      end else if (folded) begin
        frame_clear <= 1'b0;
      end
    end
  end

  // Page allocation once the format is known
  logic [15:0] payload_length;
  logic        payload_length_ok;
  logic [1:0]  pages_needed;
  logic        allocation_check;
  logic        early_checks_ok;
  logic [1:0]  allocation_left;
  logic [1:0]  page_count;
  logic [4:0]  pages [3];
  logic        pages_held;
  logic        no_page;

  always_ff @(posedge clock) begin
    payload_length <= udp_length - 16'd28;
    payload_length_ok <= (udp_length >= 16'd29) && (udp_length <= 16'd1564);
    pages_needed <= 2'(((udp_length - 16'd29) >> 9) + 16'd1);
  end

  assign early_checks_ok = frame_enabled && mac_ok && type_ok && version_ok && fragment_ok
                           && protocol_ok && destination_ok && udp_port_ok && status_ok
                           && extended_id && (packet_format == FORMAT_PAYLOAD) && payload_length_ok;

  assign allocate = allocation_left != 2'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      allocation_check <= 1'b0;
      allocation_left <= '0;
      page_count <= '0;
      pages_held <= 1'b0;
      no_page <= 1'b0;
    end else begin
      allocation_check <= beat_take && at_beat(beat_index, 11);

      if (folded) begin
        page_count <= '0;
        pages_held <= 1'b0;
        no_page <= 1'b0;
      end else if (allocation_check && early_checks_ok) begin
        if ({4'd0, pages_needed} <= free_count) begin
          allocation_left <= pages_needed;
          pages_held <= 1'b1;
        end else begin
          no_page <= 1'b1;
        end
      end else if (allocate) begin
        allocation_left <= allocation_left - 2'd1;
        page_count <= page_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (allocate) begin
      case (page_count)
        2'd0: pages[0] <= allocated_page;
        2'd1: pages[1] <= allocated_page;
        default: pages[2] <= allocated_page;
      endcase
    end
  end

  // Payload words: frame byte 62 starts the payload, two bytes into a beat
  logic [15:0] payload_end_half;
  logic [14:0] payload_end_beat;
  logic        payload_end_high_lane;
  logic        payload_present;
  logic        payload_beat;
  logic        word_complete;
  logic        flush_pending;
  logic [15:0] pending_low;
  logic [31:0] pending_middle;
  logic [11:0] word_index;
  logic        word_valid;
  logic [63:0] word_data;
  logic [4:0]  word_page;

  // Half of the frame position of the last payload byte, udp_length + 33
  assign payload_end_half = {1'b0, udp_length[15:1]} + 16'd16 + {15'd0, udp_length[0]};

  always_ff @(posedge clock) begin
    payload_end_beat <= payload_end_half[15:1];
    payload_end_high_lane <= payload_end_half[0];
    payload_present <= udp_length >= 16'd29;
  end

  assign payload_beat = beat_take && payload_present && (beat_index >= 12'd15)
                        && ({3'd0, beat_index} <= payload_end_beat);
  assign word_complete = payload_beat && beat_index[0] && (beat_index >= 12'd17);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flush_pending <= 1'b0;
      word_index <= '0;
    end else begin
      flush_pending <= payload_beat && ({3'd0, beat_index} == payload_end_beat)
                       && !(word_complete && !payload_end_high_lane);
      if (beat_take && at_beat(beat_index, 0)) begin
        word_index <= '0;
      end else if (word_valid) begin
        word_index <= word_index + 12'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (payload_beat) begin
      if (at_beat(beat_index, 15) || word_complete) begin
        pending_low <= beat_data[31:16];
      end else begin
        pending_middle <= beat_data;
      end
    end
  end

  assign word_valid = word_complete || flush_pending;

  always_comb begin
    if (flush_pending) begin
      word_data = {16'd0, pending_middle, pending_low};
    end else begin
      word_data = {beat_data[15:0], pending_middle, pending_low};
    end
  end

  // Payload write registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_valid && pages_held;
    end
  end

  always_comb begin
    case (word_index[7:6])
      2'd0: word_page = pages[0];
      2'd1: word_page = pages[1];
      default: word_page = pages[2];
    endcase
  end

  always_ff @(posedge clock) begin
    if (word_valid) begin
      write_address <= {word_page, word_index[5:0]};
      write_data <= word_data;
    end
  end

  // Leader capture into a free entry of the leader queue
  logic        capturing;
  logic        leader_sizes_ok;
  logic        capture_start;

  assign capture_start = word_valid && (word_index == 12'd0) && (packet_format == FORMAT_LEADER)
                         && leader_space && !capturing;

  always_comb begin
    for (int word = 0; word < 5; word++) begin
      leader_word_load[word] = word_valid && (word_index == 12'(word))
                               && ((word == 0) ? capture_start : capturing);
    end
  end

  assign leader_word_data = word_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capturing <= 1'b0;
      leader_sizes_ok <= 1'b0;
    end else begin
      if (folded) begin
        capturing <= 1'b0;
        leader_sizes_ok <= 1'b0;
      end else if (capture_start) begin
        capturing <= 1'b1;
      end

      if (word_valid && (word_index == 12'd2)) begin
        leader_sizes_ok <= (word_data[15:0] == 16'd0) && (word_data[47:32] == 16'd0);
      end
    end
  end

  // Verdict, five cycles after the last beat
  logic [3:0]  verdict_cause;
  logic        gvsp_ok;
  logic        leader_frame;
  logic        payload_frame;

  assign leader_frame = packet_format == FORMAT_LEADER;
  assign payload_frame = packet_format == FORMAT_PAYLOAD;

  always_comb begin
    gvsp_ok = status_ok && extended_id && gvsp_length_ok;
    if (leader_frame) begin
      gvsp_ok = gvsp_ok && leader_length_ok && (packet_id == 32'd0) && leader_sizes_ok;
    end else if (payload_frame) begin
      gvsp_ok = gvsp_ok && payload_length_ok
                && (payload_length <= {frame_payload_size, 2'd0});
    end else if (packet_format != FORMAT_TRAILER) begin
      gvsp_ok = 1'b0;
    end

    if (!verdict_enabled) begin
      verdict_cause = CAUSE_DISABLED;
    end else if (verdict_user) begin
      verdict_cause = CAUSE_MAC_ERROR;
    end else if (!verdict_ethernet_ok) begin
      verdict_cause = CAUSE_ETHERNET;
    end else if (!(verdict_version_ok && ip_sum_ok && fragment_ok && protocol_ok && destination_ok
                   && total_length_ok)) begin
      verdict_cause = CAUSE_IP;
    end else if (!(udp_port_ok && udp_length_ok && (!udp_checksum_used || udp_sum_ok))) begin
      verdict_cause = CAUSE_UDP;
    end else if (!gvsp_ok) begin
      verdict_cause = CAUSE_GVSP;
    end else if (!record_ready || (leader_frame && !capturing)) begin
      verdict_cause = CAUSE_NO_PAGE;
    end else begin
      verdict_cause = '0;
    end
  end

  assign record_valid = folded && (verdict_cause == 4'd0);
  assign record_clear = frame_clear;
  assign record_type = leader_frame ? DESC_LEADER : payload_frame ? DESC_PAYLOAD : DESC_TRAILER;
  assign record_context = context_index;
  assign record_miss = !tag_match;
  assign record_no_page = no_page;
  assign record_block_id = block_id;
  assign record_packet_id = packet_id;
  assign record_length = payload_length[10:0];
  assign record_page_count = page_count;
  assign record_pages = {pages[2], pages[1], pages[0]};
  assign record_payload_size = frame_payload_size;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drop_valid <= 1'b0;
      drop_cause <= '0;
    end else begin
      drop_valid <= folded && (verdict_cause != 4'd0);
      drop_cause <= verdict_cause;
    end
  end

  // Pages of a dropped frame go back at once
  always_comb begin
    free_mask = '0;
    if (folded && (verdict_cause != 4'd0)) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (2'(slot) < page_count) begin
          free_mask[pages[slot]] = 1'b1;
        end
      end
    end
  end

endmodule
