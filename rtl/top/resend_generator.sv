// Per-stream resend timers and scan pointers, the source and destination registers, and the resend scan.
// A stream's timer starts when a block opens in a stream with none open and again at the end of each round; new
// packets leave it alone, so an older block's hole is asked for while a newer block streams in. When the block
// walk reaches a stream whose timer has passed RESEND_TIMEOUT, a round looks for the first clear bit at or after
// the pointer, one bitmap row per SCAN op, up to the highest number received plus one, or up to the newest open
// block's trailer when no new packet or leader came since the previous round. The run of clear bits from there,
// at most 64 numbers and within its block, is asked for with one PACKETRESEND and the pointer moves past it.
// The round ends when the frame builder takes the request, so a frame that waits for resend_tready holds up
// neither the walk nor its releases. The walk starts no round while a frame is being built, and goes back to the
// first stream that it passed over for that reason once the frame has gone.
// A timer's age comes from a 17-bit stamp, and the walk compares it with RESEND_TIMEOUT, which is exact up to
// 131,071 ticks. Each stream also marks its timer expired, whatever the walk does, in the cycles in which the top two
// bits of the time stand three steps past those of its stamp, which first happens more than 65,536 ticks after the
// stamp and lasts 32,768 ticks. A walk that comes back after any absence therefore finds the timer expired, and
// never early.
module resend_generator
  import sre_pkg::*;
#(
  localparam int ROW_BITS = $clog2(BITMAP_ROWS)
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   sequencer_reset_n,
  input  logic                   stop,
  input  logic                   scan_en,
  input  logic                   resend_enable,
  input  logic [16:0]            now,
  input  logic [15:0]            resend_timeout,

  // new packets and leaders
  input  logic [STREAM_BITS-1:0] processor_stream,
  input  logic                   packet_seen,
  input  logic                   stream_opened,

  // walked stream
  input  logic [STREAM_BITS-1:0] walk_stream,
  input  logic [1:0]             walk_valid,
  input  logic [1:0][NUMBER_BITS-1:0] walk_first,
  input  logic [1:0][15:0]       walk_expected,
  input  logic [1:0][63:0]       walk_block_id,
  input  logic                   walk_current,
  output logic                   resend_due,
  output logic                   resend_deferred,
  output logic                   resend_busy,
  input  logic                   resend_go,
  output logic                   resend_done,

  // bitmap
  input  logic [NUMBER_BITS-1:0] query_base,
  input  logic [NUMBER_BITS-1:0] query_scan_end,
  input  logic                   query_received,
  output logic                   scan_valid,
  output logic [ROW_BITS-1:0]    scan_row,
  input  logic                   scan_accept,
  input  logic                   scan_result_valid,
  input  logic [63:0]            scan_result,

  // register ring
  input  logic                   config_request,
  input  logic                   config_write,
  input  logic [15:0]            config_address,
  input  logic [31:0]            config_write_data,
  output logic                   config_done,
  output logic                   config_error,
  output logic [31:0]            config_read_data,

  // resend stream
  output logic [31:0]            resend_tdata,
  output logic [3:0]             resend_tkeep,
  output logic                   resend_tlast,
  output logic [1:0]             resend_tdest,
  output logic                   resend_tvalid,
  input  logic                   resend_tready,
  output logic                   sequencer_idle,
  output logic                   request_event
);

  localparam int CONTEXT_SLOTS = STREAM_SLOTS / 4;
  localparam logic signed [NUMBER_BITS:0] LIMIT_ONE = 1;

  typedef enum logic [3:0] {
    ROUND_IDLE,
    ROUND_LOAD,
    ROUND_START,
    ROUND_SCAN,
    ROUND_WAIT,
    ROUND_FIND,
    ROUND_OWNER,
    ROUND_RUN_SCAN,
    ROUND_RUN_WAIT,
    ROUND_RUN_FIND,
    ROUND_REQUEST,
    ROUND_SEND,
    ROUND_NONE,
    ROUND_DONE
  } round_state_t;

  // Per-stream timers and pointers
  logic [16:0]             stamp [STREAM_SLOTS];
  logic [NUMBER_BITS-1:0]  pointer [STREAM_SLOTS];
  logic [STREAM_SLOTS-1:0] expired;
  logic [STREAM_SLOTS-1:0] fresh;
  logic                    elapsed;

  // Walked stream, taken at the start of a round
  logic [1:0]              round_valid;
  logic                    round_current;
  logic [1:0][NUMBER_BITS-1:0] round_first;
  logic [1:0][15:0]        round_expected;
  logic [NUMBER_BITS-1:0]  round_base;
  logic [NUMBER_BITS-1:0]  round_pointer;
  logic [NUMBER_BITS-1:0]  round_scan_end;
  logic                    round_received;
  logic                    round_fresh;
  logic                    load_clock;

  // Round
  round_state_t            state;
  logic [NUMBER_BITS-1:0]  cursor;
  logic signed [NUMBER_BITS:0] limit;
  logic [63:0]             row;
  logic [NUMBER_BITS-1:0]  scan_base;
  logic [5:0]              scan_offset;
  logic                    base_passed;
  logic [NUMBER_BITS-1:0]  found;
  logic                    owner;
  logic [NUMBER_BITS-1:0]  last_most;
  logic [NUMBER_BITS-1:0]  last_distance;
  logic [NUMBER_BITS-1:0]  last_number;
  logic [31:0]             first_id;
  logic [31:0]             last_id;
  logic                    request_accept;

  // Frame
  logic                    frame_busy;
  logic                    frame_open;
  logic                    resend_wanted;
  logic                    frame_sent;
  logic [STREAM_BITS-1:0]  frame_stream;

  // Round arithmetic
  logic [NUMBER_BITS-1:0]  pointer_distance;
  logic                    pointer_behind;
  logic [NUMBER_BITS-1:0]  start_number;
  logic [NUMBER_BITS-1:0]  start_distance;
  logic [1:0][NUMBER_BITS-1:0] entry_trailer;
  logic                    trailer_entry;
  logic [NUMBER_BITS-1:0]  trailer_distance;
  logic signed [NUMBER_BITS:0] extended_limit;
  logic [NUMBER_BITS-1:0]  end_distance;
  logic signed [NUMBER_BITS:0] fresh_limit;
  logic signed [NUMBER_BITS:0] start_limit;
  logic [NUMBER_BITS-1:0]  base_lead;
  logic                    base_ahead;
  logic                    base_in_row;
  logic [63:0]             zero_after;
  logic                    zero_found;
  logic [5:0]              zero_index;
  logic [NUMBER_BITS-1:0]  zero_number;
  logic [NUMBER_BITS-1:0]  zero_distance;
  logic [NUMBER_BITS-1:0]  next_row;
  logic [1:0]              owns;
  logic                    owner_select;
  logic [NUMBER_BITS-1:0]  found_distance;
  logic [NUMBER_BITS-1:0]  owner_trailer;
  logic [15:0]             owner_offset;
  logic [NUMBER_BITS-1:0]  run_most;
  logic [NUMBER_BITS-1:0]  limit_last;
  logic [NUMBER_BITS-1:0]  run_distance;
  logic [63:0]             one_after;
  logic                    one_found;
  logic [5:0]              one_index;
  logic [6:0]              run_end;
  logic [NUMBER_BITS-1:0]  run_last;

  // Registers
  logic [STREAM_BITS-1:0]  register_stream;
  logic [1:0]              register_port;
  logic [15:0]             destination_mac_high [STREAM_SLOTS];
  logic [31:0]             destination_mac_low [STREAM_SLOTS];
  logic [31:0]             destination_ip [STREAM_SLOTS];
  logic [31:0]             destination_udp [STREAM_SLOTS];
  logic [15:0]             source_mac_high [4];
  logic [31:0]             source_mac_low [4];
  logic [31:0]             source_ip [4];
  logic [15:0]             source_udp [4];
  logic                    config_go;
  logic                    destination_access;
  logic                    source_access;
  logic                    register_exists;
  logic [31:0]             register_data;

  function automatic logic stream_exists(int stream);
    return (stream % CONTEXT_SLOTS) < STREAMS_PER_PORT;
  endfunction

  // Index of the lowest set bit, through a prefix OR in six levels, so that it does not become a 64-step chain
  function automatic logic [5:0] lowest_one(logic [63:0] value);
    logic [63:0] seen;
    logic [5:0]  index;
    seen = value;
    for (int span = 1; span < 64; span = span * 2) begin
      for (int bit_index = 63; bit_index >= span; bit_index--) begin
        seen[bit_index] = seen[bit_index] || seen[bit_index - span];
      end
    end
    index = '0;
    for (int bit_index = 1; bit_index < 64; bit_index++) begin
      if (seen[bit_index] && !seen[bit_index - 1]) begin
        index = index | 6'(bit_index);
      end
    end
    return index;
  endfunction

  // Timer of the walked stream
  assign elapsed = (17'(now - stamp[walk_stream]) >= {1'b0, resend_timeout});
  assign resend_wanted = resend_enable && (walk_valid != 2'b00) && (expired[walk_stream] || elapsed);
  assign resend_due = resend_wanted && !frame_open;
  assign resend_deferred = resend_wanted && frame_open;
  assign resend_busy = frame_open;

  // Scan start and end, from the walked stream as taken in ROUND_LOAD
  assign pointer_distance = round_pointer - round_base;
  assign pointer_behind = pointer_distance[NUMBER_BITS-1];
  assign start_number = pointer_behind ? round_base : round_pointer;
  assign start_distance = pointer_behind ? '0 : pointer_distance;

  for (genvar entry = 0; entry < 2; entry++) begin : g_trailer
    assign entry_trailer[entry] = round_first[entry] + NUMBER_BITS'(round_expected[entry]) - round_base;
  end

  assign trailer_entry = round_valid[round_current] ? round_current : !round_current;
  assign trailer_distance = entry_trailer[trailer_entry];
  assign extended_limit = (!trailer_distance[NUMBER_BITS-1] && (trailer_distance >= NUMBER_BITS'(WINDOW_PACKETS)))
                          ? (NUMBER_BITS + 1)'(WINDOW_PACKETS)
                          : $signed({trailer_distance[NUMBER_BITS-1], trailer_distance}) + LIMIT_ONE;
  assign end_distance = round_scan_end - round_base;
  assign fresh_limit = round_received ? $signed({end_distance[NUMBER_BITS-1], end_distance}) : '0;
  assign start_limit = round_fresh ? fresh_limit : extended_limit;

  // The base moves on while a round runs, and the bits it passes are cleared, so each row is searched from the
  // base as it was when the row was read, or skipped when that base has left the row
  assign base_lead = query_base - cursor;
  assign base_ahead = !base_lead[NUMBER_BITS-1] && (base_lead != '0);
  assign base_in_row = (query_base[NUMBER_BITS-1:6] == cursor[NUMBER_BITS-1:6]);

  // First clear bit at or after the cursor and the base
  assign zero_after = ~row & ({64{1'b1}} << scan_offset);
  assign zero_found = (zero_after != '0);
  assign zero_index = lowest_one(zero_after);
  assign zero_number = {cursor[NUMBER_BITS-1:6], zero_index};
  assign zero_distance = zero_number - round_base;
  assign next_row = {cursor[NUMBER_BITS-1:6] + 1'b1, 6'd0};

  // Block that owns the number found, and the furthest the run may go
  for (genvar entry = 0; entry < 2; entry++) begin : g_owner
    assign owns[entry] = round_valid[entry]
                         && (NUMBER_BITS'(found - round_first[entry]) <= NUMBER_BITS'(round_expected[entry]));
  end

  assign owner_select = owns[1];
  assign found_distance = found - round_base;
  assign run_most = found_distance + NUMBER_BITS'(63);
  assign limit_last = NUMBER_BITS'(limit - LIMIT_ONE);
  assign owner_trailer = entry_trailer[owner_select];

  // First set bit after the run start in this row, or from bit 0 in the next row
  assign one_after = (state == ROUND_OWNER) ? (row & ({64{1'b1}} << found[5:0]) & ~(64'd1 << found[5:0])) : row;
  assign one_found = (one_after != '0);
  assign one_index = lowest_one(one_after);
  assign run_end = one_found ? {1'b0, one_index} : 7'd64;
  assign run_last = {cursor[NUMBER_BITS-1:6], 6'd0} + NUMBER_BITS'(run_end) - 1'b1 - round_base;
  assign run_distance = (last_distance < last_most) ? last_distance : last_most;
  assign last_number = round_base + run_distance;

  // Packet ID p of a block is number first + p - 1
  assign owner_offset = 16'(round_base - round_first[owner]);

  // The walked stream's entries, base, pointer and scan end are registered in ROUND_LOAD, a cycle before their
  // first use, because the stream select leaves too little of the cycle for the comparisons behind it. They hold
  // for the round, as an entry that the round can name stays open and unchanged.
  clock_gate u_load_gate (
    .clock      (clock),
    .enable     (state == ROUND_LOAD),
    .scan_en    (scan_en),
    .gated_clock(load_clock)
  );

  always_ff @(posedge load_clock) begin
    round_valid <= walk_valid;
    round_current <= walk_current;
    round_first <= walk_first;
    round_expected <= walk_expected;
    round_base <= query_base;
    round_pointer <= pointer[walk_stream];
    round_scan_end <= query_scan_end;
    round_received <= query_received;
    round_fresh <= fresh[walk_stream];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= ROUND_IDLE;
      cursor <= '0;
      limit <= '0;
      row <= '0;
      scan_base <= '0;
      scan_offset <= '0;
      base_passed <= 1'b0;
      found <= '0;
      owner <= 1'b0;
      last_most <= '0;
      last_distance <= '0;
      first_id <= '0;
      last_id <= '0;
    end else begin
      case (state)
        ROUND_IDLE: begin
          if (resend_go) begin
            state <= ROUND_LOAD;
          end
        end
        ROUND_LOAD: begin
          state <= ROUND_START;
        end
        ROUND_START: begin
          cursor <= start_number;
          limit <= start_limit;
          state <= ($signed({1'b0, start_distance}) < start_limit) ? ROUND_SCAN : ROUND_NONE;
        end
        ROUND_SCAN: begin
          if (scan_accept) begin
            state <= ROUND_WAIT;
          end
        end
        ROUND_WAIT: begin
          if (scan_result_valid) begin
            row <= scan_result;
            scan_base <= query_base;
            scan_offset <= (base_ahead && base_in_row) ? query_base[5:0] : cursor[5:0];
            base_passed <= base_ahead && !base_in_row;
            state <= ROUND_FIND;
          end
        end
        ROUND_FIND: begin
          if (base_passed) begin
            cursor <= scan_base;
            state <= ($signed({1'b0, NUMBER_BITS'(scan_base - round_base)}) < limit) ? ROUND_SCAN : ROUND_NONE;
          end else if (zero_found) begin
            found <= zero_number;
            state <= ($signed({1'b0, zero_distance}) < limit) ? ROUND_OWNER : ROUND_NONE;
          end else begin
            cursor <= next_row;
            state <= ($signed({1'b0, NUMBER_BITS'(next_row - round_base)}) < limit) ? ROUND_SCAN : ROUND_NONE;
          end
        end
        ROUND_OWNER: begin
          owner <= owner_select;
          if (owns == 2'b00) begin
            state <= ROUND_NONE;
          end else begin
            if ((run_most < limit_last) && (run_most < owner_trailer)) begin
              last_most <= run_most;
            end else if (limit_last < owner_trailer) begin
              last_most <= limit_last;
            end else begin
              last_most <= owner_trailer;
            end
            last_distance <= run_last;
            if (one_found) begin
              state <= ROUND_REQUEST;
            end else begin
              cursor <= next_row;
              state <= ROUND_RUN_SCAN;
            end
          end
        end
        ROUND_RUN_SCAN: begin
          if (last_distance >= last_most) begin
            state <= ROUND_REQUEST;
          end else if (scan_accept) begin
            state <= ROUND_RUN_WAIT;
          end
        end
        ROUND_RUN_WAIT: begin
          if (scan_result_valid) begin
            row <= scan_result;
            state <= ROUND_RUN_FIND;
          end
        end
        ROUND_RUN_FIND: begin
          last_distance <= run_last;
          state <= ROUND_REQUEST;
        end
        ROUND_REQUEST: begin
          first_id <= {16'd0, 16'(found_distance) + owner_offset + 16'd1};
          last_id <= {16'd0, 16'(run_distance) + owner_offset + 16'd1};
          state <= ROUND_SEND;
        end
        ROUND_SEND: begin
          if (request_accept) begin
            state <= ROUND_DONE;
          end
        end
        ROUND_NONE: begin
          state <= ROUND_DONE;
        end
        default: begin
          state <= ROUND_IDLE;
        end
      endcase
    end
  end

  assign scan_valid = (state == ROUND_SCAN) || ((state == ROUND_RUN_SCAN) && (last_distance < last_most));
  assign scan_row = cursor[6 +: ROW_BITS];
  assign resend_done = (state == ROUND_DONE);

  // Per-stream timers and pointers. Their gates, like those of the destination registers, also open during the
  // reset, which a simulation otherwise applies only on an edge of the reset or of the gated clock.
  for (genvar stream = 0; stream < STREAM_SLOTS; stream++) begin : g_stream
    logic        seen_here;
    logic        walked_here;
    logic        restart_here;
    logic        pointer_here;
    logic        late_here;
    logic        stamp_clock;
    logic        pointer_clock;
    logic [16:0] stamp_value;
    logic [NUMBER_BITS-1:0] pointer_value;

    assign seen_here = packet_seen && (processor_stream == STREAM_BITS'(stream));
    assign walked_here = (walk_stream == STREAM_BITS'(stream));
    assign restart_here = (stream_opened && (processor_stream == STREAM_BITS'(stream)))
                          || ((state == ROUND_DONE) && walked_here);
    assign pointer_here = walked_here && ((state == ROUND_NONE) || ((state == ROUND_SEND) && request_accept));
    assign late_here = (now[16:15] == stamp_value[16:15] - 2'd1);

    clock_gate u_stamp_gate (
      .clock      (clock),
      .enable     (restart_here || !reset_n),
      .scan_en    (scan_en),
      .gated_clock(stamp_clock)
    );

    always_ff @(posedge stamp_clock or negedge reset_n) begin
      if (!reset_n) begin
        stamp_value <= '0;
      end else begin
        stamp_value <= now;
      end
    end

    clock_gate u_pointer_gate (
      .clock      (clock),
      .enable     (pointer_here || !reset_n),
      .scan_en    (scan_en),
      .gated_clock(pointer_clock)
    );

    always_ff @(posedge pointer_clock or negedge reset_n) begin
      if (!reset_n) begin
        pointer_value <= '0;
      end else begin
        pointer_value <= (state == ROUND_NONE) ? round_base : last_number + 1'b1;
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        expired[stream] <= 1'b0;
        fresh[stream] <= 1'b0;
      end else begin
        if (restart_here) begin
          expired[stream] <= 1'b0;
        end else if ((walked_here && elapsed) || late_here) begin
          expired[stream] <= 1'b1;
        end
        if (seen_here) begin
          fresh[stream] <= 1'b1;
        end else if (walked_here && (state == ROUND_LOAD)) begin
          fresh[stream] <= 1'b0;
        end
      end
    end

    assign stamp[stream] = stamp_value;
    assign pointer[stream] = pointer_value;
  end

  // Source and destination registers; ring accesses wait while a frame reads them
  assign destination_access = (config_address[15:8] == 8'h01);
  assign source_access = (config_address[15:4] == 12'h002);
  assign register_stream = frame_open ? frame_stream : STREAM_BITS'(config_address[7:2]);
  assign register_port = frame_open ? frame_stream[STREAM_BITS-1 -: 2] : config_address[3:2];
  assign config_go = config_request && !frame_open && !config_done;
  assign register_exists = source_access
                           || (destination_access && (32'(config_address[7:2]) < STREAM_SLOTS)
                               && stream_exists(32'(config_address[7:2])));

  always_comb begin
    case ({destination_access, config_address[1:0]})
      3'b100: register_data = {16'd0, destination_mac_high[register_stream]};
      3'b101: register_data = destination_mac_low[register_stream];
      3'b110: register_data = destination_ip[register_stream];
      3'b111: register_data = destination_udp[register_stream];
      3'b000: register_data = {16'd0, source_mac_high[register_port]};
      3'b001: register_data = source_mac_low[register_port];
      3'b010: register_data = source_ip[register_port];
      default: register_data = {16'd0, source_udp[register_port]};
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      config_done <= 1'b0;
      config_error <= 1'b0;
      config_read_data <= '0;
    end else begin
      config_done <= config_go;
      if (config_go) begin
        config_error <= !register_exists;
        config_read_data <= register_exists ? register_data : 32'd0;
      end
    end
  end

  for (genvar stream = 0; stream < STREAM_SLOTS; stream++) begin : g_destination
    if (stream_exists(stream)) begin : g_used
      logic        write_here;
      logic [15:0] mac_high_value;
      logic [31:0] mac_low_value;
      logic [31:0] ip_value;
      logic [31:0] udp_value;

      assign write_here = config_go && config_write && destination_access
                          && (config_address[7:2] == 6'(stream));

      for (genvar word = 0; word < 4; word++) begin : g_word
        logic word_clock;

        clock_gate u_gate (
          .clock      (clock),
          .enable     ((write_here && (config_address[1:0] == 2'(word))) || !reset_n),
          .scan_en    (scan_en),
          .gated_clock(word_clock)
        );

        if (word == 0) begin : g_mac_high
          always_ff @(posedge word_clock or negedge reset_n) begin
            if (!reset_n) begin
              mac_high_value <= '0;
            end else begin
              mac_high_value <= config_write_data[15:0];
            end
          end
        end else if (word == 1) begin : g_mac_low
          always_ff @(posedge word_clock or negedge reset_n) begin
            if (!reset_n) begin
              mac_low_value <= '0;
            end else begin
              mac_low_value <= config_write_data;
            end
          end
        end else if (word == 2) begin : g_ip
          always_ff @(posedge word_clock or negedge reset_n) begin
            if (!reset_n) begin
              ip_value <= '0;
            end else begin
              ip_value <= config_write_data;
            end
          end
        end else begin : g_udp
          always_ff @(posedge word_clock or negedge reset_n) begin
            if (!reset_n) begin
              udp_value <= 32'd3956;
            end else begin
              udp_value <= config_write_data;
            end
          end
        end
      end

      assign destination_mac_high[stream] = mac_high_value;
      assign destination_mac_low[stream] = mac_low_value;
      assign destination_ip[stream] = ip_value;
      assign destination_udp[stream] = udp_value;
    end else begin : g_unused
      assign destination_mac_high[stream] = '0;
      assign destination_mac_low[stream] = '0;
      assign destination_ip[stream] = '0;
      assign destination_udp[stream] = '0;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_source
    logic        write_here;
    logic [15:0] mac_high_value;
    logic [31:0] mac_low_value;
    logic [31:0] ip_value;
    logic [15:0] udp_value;

    assign write_here = config_go && config_write && source_access && (config_address[3:2] == 2'(port));

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        mac_high_value <= '0;
        mac_low_value <= '0;
        ip_value <= '0;
        udp_value <= '0;
      end else if (write_here) begin
        case (config_address[1:0])
          2'd0: mac_high_value <= config_write_data[15:0];
          2'd1: mac_low_value <= config_write_data;
          2'd2: ip_value <= config_write_data;
          default: udp_value <= config_write_data[15:0];
        endcase
      end
    end

    assign source_mac_high[port] = mac_high_value;
    assign source_mac_low[port] = mac_low_value;
    assign source_ip[port] = ip_value;
    assign source_udp[port] = udp_value;
  end

  // Frame, with the stream that it reads the registers of. frame_open covers building and one cycle more, so that
  // the register select comes straight from a flop.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_open <= 1'b0;
      frame_stream <= '0;
    end else begin
      if (request_accept) begin
        frame_open <= 1'b1;
        frame_stream <= walk_stream;
      end else if (!frame_busy) begin
        frame_open <= 1'b0;
      end
    end
  end

  resend_frame u_frame (
    .clock            (clock),
    .scan_en          (scan_en),
    .reset_n          (reset_n),
    .sequencer_reset_n(sequencer_reset_n),
    .stop             (stop),
    .request_valid    (state == ROUND_SEND),
    .request_port     (register_port),
    .destination_mac  ({destination_mac_high[register_stream], destination_mac_low[register_stream]}),
    .destination_ip   (destination_ip[register_stream]),
    .destination_udp  (destination_udp[register_stream]),
    .source_mac       ({source_mac_high[register_port], source_mac_low[register_port]}),
    .source_ip        (source_ip[register_port]),
    .source_udp       (source_udp[register_port]),
    .first_id         (first_id),
    .last_id          (last_id),
    .block_id         (walk_block_id[owner]),
    .request_accept   (request_accept),
    .frame_sent       (frame_sent),
    .building         (frame_busy),
    .idle             (sequencer_idle),
    .resend_tdata     (resend_tdata),
    .resend_tkeep     (resend_tkeep),
    .resend_tlast     (resend_tlast),
    .resend_tdest     (resend_tdest),
    .resend_tvalid    (resend_tvalid),
    .resend_tready    (resend_tready)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_event <= 1'b0;
    end else begin
      request_event <= frame_sent;
    end
  end

endmodule
