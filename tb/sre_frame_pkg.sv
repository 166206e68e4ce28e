// Frames, cameras and blocks of the testbench
package sre_frame_pkg;

  typedef bit [7:0] u8;

  // Frame kinds
  localparam int KIND_LEADER = 0;
  localparam int KIND_PAYLOAD = 1;
  localparam int KIND_TRAILER = 2;
  localparam int KIND_OTHER = 3;

  // Run state shared by every part of the bench
  longint core_cycle = 0;
  int error_count = 0;
  int error_limit = 25;
  bit verbose = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR at core cycle %0d (%0t): %s", core_cycle, $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE at core cycle %0d: %s", core_cycle, text);
  endfunction

  // Repeatable random numbers, independent of the simulator's seed
  class prng;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = (seed == 0) ? 32'h1234_5679 : seed;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Payload contents, recomputed wherever a byte is checked
  function automatic u8 payload_byte(int camera_index, bit [63:0] block_id, int packet_id, int index);
    bit [31:0] value;
    value = (camera_index * 32'h9E37_79B1) ^ (block_id[31:0] * 32'h85EB_CA77) ^ block_id[63:32]
            ^ (packet_id * 32'hC2B2_AE3D) ^ ((index >> 2) * 32'h27D4_EB2F);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A_2D39;
    value = value ^ (value >> 15);
    return value[8 * (index & 3) +: 8];
  endfunction

  // Ones-complement sums
  function automatic bit [31:0] sum16(ref u8 data[$], input int from, input int count);
    bit [31:0] total;
    total = 0;
    for (int i = 0; i < count; i += 2) begin
      total += {data[from + i], (i + 1 < count) ? data[from + i + 1] : 8'h00};
    end
    return total;
  endfunction

  function automatic bit [15:0] fold16(bit [31:0] total);
    while (total[31:16] != 0) begin
      total = {16'h0, total[15:0]} + {16'h0, total[31:16]};
    end
    return total[15:0];
  endfunction

  function automatic void put16(ref u8 data[$], input bit [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref u8 data[$], input bit [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref u8 data[$], input bit [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic void put64(ref u8 data[$], input bit [63:0] value);
    put32(data, value[63:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic bit [15:0] get16(ref u8 data[$], input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic bit [31:0] get32(ref u8 data[$], input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic bit [47:0] get48(ref u8 data[$], input int at);
    return {get16(data, at), get32(data, at + 2)};
  endfunction

  function automatic bit [63:0] get64(ref u8 data[$], input int at);
    return {get32(data, at), get32(data, at + 4)};
  endfunction

  // One Ethernet frame as the MAC stream carries it
  typedef class block_t;
  typedef class camera;

  class frame;
    u8 data[$];
    bit tuser;
    int kind;
    int packet_id;
    camera source;
    block_t block;
    bit resent;
    longint not_before;
    int generation;
    string label;
    // filled by the model when the last beat is taken
    int outcome;
    longint taken_cycle;

    function new();
      tuser = 0;
      kind = KIND_OTHER;
      packet_id = 0;
      source = null;
      block = null;
      resent = 0;
      not_before = 0;
      generation = 0;
      label = "";
      outcome = -1;
      taken_cycle = 0;
    endfunction
  endclass

  // Header fields of one UDP datagram over IPv4, with the faults a test may plant
  class frame_spec;
    bit [47:0] destination_mac;
    bit [47:0] source_mac;
    bit [15:0] ethertype;
    bit [7:0] version_ihl;
    bit [15:0] identification;
    bit [15:0] flags_fragment;
    bit [7:0] protocol;
    bit corrupt_ip_checksum;
    int total_length_override;
    int total_length_extra;
    bit [31:0] source_ip;
    bit [31:0] destination_ip;
    bit [15:0] source_port;
    bit [15:0] destination_port;
    int udp_length_override;
    bit udp_checksum;
    bit corrupt_udp_checksum;
    int padding;
    bit tuser;

    function new();
      destination_mac = 0;
      source_mac = 0;
      ethertype = 16'h0800;
      version_ihl = 8'h45;
      identification = 0;
      flags_fragment = 16'h4000;
      protocol = 8'd17;
      corrupt_ip_checksum = 0;
      total_length_override = -1;
      total_length_extra = 0;
      source_ip = 0;
      destination_ip = 0;
      source_port = 0;
      destination_port = 0;
      udp_length_override = -1;
      udp_checksum = 0;
      corrupt_udp_checksum = 0;
      padding = 0;
      tuser = 0;
    endfunction

    function frame assemble(ref u8 udp_payload[$]);
      frame result;
      int total_length;
      int udp_length;
      bit [15:0] checksum;
      bit [31:0] total;
      result = new();
      udp_length = (udp_length_override >= 0) ? udp_length_override : udp_payload.size() + 8;
      total_length = (total_length_override >= 0) ? total_length_override : udp_payload.size() + 28 + total_length_extra;

      // Ethernet
      put48(result.data, destination_mac);
      put48(result.data, source_mac);
      put16(result.data, ethertype);

      // IPv4
      result.data.push_back(version_ihl);
      result.data.push_back(8'h00);
      put16(result.data, 16'(total_length));
      put16(result.data, identification);
      put16(result.data, flags_fragment);
      result.data.push_back(8'd64);
      result.data.push_back(protocol);
      put16(result.data, 16'h0000);
      put32(result.data, source_ip);
      put32(result.data, destination_ip);
      checksum = ~fold16(sum16(result.data, 14, 20));
      if (corrupt_ip_checksum) begin
        checksum = checksum ^ 16'h0101;
      end
      result.data[24] = checksum[15:8];
      result.data[25] = checksum[7:0];

      // UDP
      put16(result.data, source_port);
      put16(result.data, destination_port);
      put16(result.data, 16'(udp_length));
      put16(result.data, 16'h0000);
      foreach (udp_payload[i]) begin
        result.data.push_back(udp_payload[i]);
      end
      if (udp_checksum) begin
        total = sum16(result.data, 26, 8);
        total += 32'(protocol) + 32'(udp_payload.size() + 8);
        total += sum16(result.data, 34, udp_payload.size() + 8);
        checksum = ~fold16(total);
        if (checksum == 0) begin
          checksum = 16'hFFFF;
        end
        if (corrupt_udp_checksum) begin
          checksum = checksum ^ 16'h0040;
        end
        result.data[40] = checksum[15:8];
        result.data[41] = checksum[7:0];
      end

      // Ethernet padding, which the parser must ignore
      for (int i = 0; i < padding; i++) begin
        result.data.push_back(8'hC3 ^ 8'(i));
      end
      result.tuser = tuser;
      return result;
    endfunction
  endclass

  // Block of one camera: its definition, and what the model and scoreboard know of it
  class block_t;
    camera source;
    int generation;
    bit [63:0] id;
    int expected;
    int payload_size;
    int packet_length;
    int last_length;
    bit [63:0] timestamp;
    bit [31:0] pixel_format;
    bit [31:0] size_x;
    bit [31:0] size_y;
    bit [31:0] offset_x;
    bit [31:0] offset_y;
    bit [15:0] padding_x;
    bit [15:0] padding_y;
    bit [15:0] payload_type;

    // partition model
    bit open_port;
    bit refused;
    int slot;
    int stream;

    // top model
    bit open_top;
    int base_number;
    int counted;
    bit complete;
    bit marked[];
    longint marked_cycle[];
    bit maybe_delivered[];
    longint drop_cycles[$];
    int drop_counters[$];

    // records
    bit leader_recorded;
    bit released;
    longint released_cycle;
    int release_status;
    int expect_status;
    bit waited;

    // host memory
    int written[];
    int outstanding_bursts;
    longint last_response_cycle;

    function new(camera owner, bit [63:0] block_id, int payload, bit [31:0] width, bit [31:0] height, int bits_per_pixel);
      longint total;
      source = owner;
      generation = 0;
      id = block_id;
      payload_size = payload;
      size_x = width;
      size_y = height;
      pixel_format = {8'h01, 8'(bits_per_pixel), 16'h0001};
      total = (longint'(width) * longint'(height) * bits_per_pixel + 7) / 8;
      expected = int'((longint'(width) * longint'(height) * bits_per_pixel + 8 * payload - 1) / (8 * payload));
      last_length = int'(total - longint'(expected - 1) * payload);
      packet_length = payload;
      timestamp = {block_id[31:0], 32'h5EED_0000} ^ 64'h0123_4567_89AB_CDEF;
      offset_x = 32'd16;
      offset_y = 32'd8;
      padding_x = 16'd0;
      padding_y = 16'd2;
      payload_type = 16'h0001;
      open_port = 0;
      refused = 0;
      slot = -1;
      stream = -1;
      open_top = 0;
      base_number = 0;
      counted = 0;
      complete = 0;
      leader_recorded = 0;
      released = 0;
      released_cycle = 0;
      release_status = -1;
      waited = 0;
      expect_status = 0;
      outstanding_bursts = 0;
      last_response_cycle = 0;
      marked = new[expected + 2];
      marked_cycle = new[expected + 2];
      maybe_delivered = new[expected + 2];
      written = new[expected + 2];
      foreach (marked[i]) begin
        marked[i] = 0;
        marked_cycle[i] = 0;
        maybe_delivered[i] = 0;
        written[i] = 0;
      end
    endfunction

    function int length_of(int packet_id);
      if (packet_id == expected) begin
        return last_length;
      end
      return packet_length;
    endfunction

    // Packets that carry fewer bytes than the payload size, which leaves the rest of each stride unwritten
    function void shorten(int length);
      packet_length = length;
      if (last_length > length) begin
        last_length = length;
      end
    endfunction

    function longint total_bytes();
      return longint'(expected - 1) * packet_length + last_length;
    endfunction

    function string name();
      return $sformatf("block %0d of camera %0d", id, (source == null) ? -1 : source.index);
    endfunction
  endclass

  // Camera: one source address and port sending GVSP blocks to one MAC port
  class camera;
    int index;
    int port;
    int generation;
    bit [47:0] mac;
    bit [31:0] ip;
    bit [15:0] udp_port;
    bit [15:0] channel;
    int payload_size;
    bit udp_checksum;
    int context_index;
    int stream;
    bit unplaced;
    block_t blocks[$];

    // resend behaviour
    bit answer;
    int answer_delay;
    int copies;
    int delayed_copy_gap;
    bit [15:0] resent_status;
    bit [15:0] resent_flags;
    int requests_seen;
    int requests_ignored;
    longint request_cycle[$];
    int request_first[$];
    int request_last[$];
    bit [63:0] request_block[$];

    // where its frames go
    bit [47:0] port_mac;
    bit [31:0] port_ip;
    bit [15:0] port_udp;

    function new(int camera_index, int mac_port, int payload);
      index = camera_index;
      port = mac_port;
      generation = 0;
      mac = 48'h02_3C_5E_A5_00_00 | (48'(camera_index) << 8) | 48'h11;
      ip = 32'h0A_10_00_00 | ((32'(camera_index) * 32'h9E35 + 32'h01B3) & 32'hFFFF);
      udp_port = 16'(20000 + 97 * camera_index);
      channel = 16'(16'h3C00 + 16'h0111 * camera_index);
      payload_size = payload;
      udp_checksum = camera_index[0];
      context_index = -1;
      stream = -1;
      unplaced = 0;
      answer = 1;
      answer_delay = 60;
      copies = 1;
      delayed_copy_gap = 0;
      resent_status = 16'h0000;
      resent_flags = 16'h0000;
      requests_seen = 0;
      requests_ignored = 0;
      port_mac = 0;
      port_ip = 0;
      port_udp = 0;
    endfunction

    function block_t add_block(bit [63:0] block_id, bit [31:0] width, bit [31:0] height, int bits_per_pixel);
      block_t result;
      result = new(this, block_id, payload_size, width, height, bits_per_pixel);
      result.generation = generation;
      blocks.push_back(result);
      return result;
    endfunction

    function block_t find_block(bit [63:0] block_id);
      foreach (blocks[i]) begin
        if (blocks[i].id == block_id && blocks[i].generation == generation) begin
          return blocks[i];
        end
      end
      return null;
    endfunction

    function frame_spec spec();
      frame_spec result;
      result = new();
      result.destination_mac = port_mac;
      result.source_mac = mac;
      result.source_ip = ip;
      result.destination_ip = port_ip;
      result.source_port = udp_port;
      result.destination_port = port_udp;
      result.udp_checksum = udp_checksum;
      result.identification = 16'(blocks.size());
      return result;
    endfunction

    // GVSP header with extended IDs
    static function void gvsp_header(ref u8 data[$], input bit [15:0] status, input bit [7:0] ei_format,
                                     input bit [63:0] block_id, input bit [31:0] packet_id, input bit [15:0] flags = 16'h0000);
      put16(data, status);
      put16(data, flags);
      data.push_back(ei_format);
      data.push_back(8'h00);
      data.push_back(8'h00);
      data.push_back(8'h00);
      put64(data, block_id);
      put32(data, packet_id);
    endfunction

    function frame leader(block_t block, frame_spec header, bit [15:0] status = 16'h0000, bit [15:0] flags = 16'h0000);
      u8 body[$];
      frame result;
      gvsp_header(body, status, 8'h81, block.id, 32'd0, flags);
      put16(body, 16'h0000);
      put16(body, block.payload_type);
      put64(body, block.timestamp);
      put32(body, block.pixel_format);
      put32(body, block.size_x);
      put32(body, block.size_y);
      put32(body, block.offset_x);
      put32(body, block.offset_y);
      put16(body, block.padding_x);
      put16(body, block.padding_y);
      result = header.assemble(body);
      result.kind = KIND_LEADER;
      result.packet_id = 0;
      return result;
    endfunction

    function frame payload(block_t block, int packet_id, int length, frame_spec header, bit [15:0] status = 16'h0000,
                           bit [15:0] flags = 16'h0000);
      u8 body[$];
      frame result;
      gvsp_header(body, status, 8'h83, block.id, 32'(packet_id), flags);
      for (int i = 0; i < length; i++) begin
        body.push_back(payload_byte(index, block.id, packet_id, i));
      end
      result = header.assemble(body);
      result.kind = KIND_PAYLOAD;
      result.packet_id = packet_id;
      return result;
    endfunction

    function frame trailer(block_t block, int packet_id, frame_spec header, bit [15:0] status = 16'h0000,
                           bit [15:0] flags = 16'h0000);
      u8 body[$];
      frame result;
      gvsp_header(body, status, 8'h82, block.id, 32'(packet_id), flags);
      put16(body, 16'h0000);
      put16(body, block.payload_type);
      put32(body, block.size_y);
      result = header.assemble(body);
      result.kind = KIND_TRAILER;
      result.packet_id = packet_id;
      return result;
    endfunction

    // Packet 0 is the leader, 1 to E the payload, E + 1 the trailer. A resent packet carries the camera's
    // status and flags for resent packets.
    function frame packet(block_t block, int packet_id, bit resent = 0);
      frame result;
      frame_spec header;
      bit [15:0] status;
      bit [15:0] flags;
      header = spec();
      header.identification = 16'(packet_id);
      status = resent ? resent_status : 16'h0000;
      flags = resent ? resent_flags : 16'h0000;
      if (packet_id == 0) begin
        result = leader(block, header, status, flags);
      end else if (packet_id <= block.expected) begin
        result = payload(block, packet_id, block.length_of(packet_id), header, status, flags);
      end else begin
        result = trailer(block, packet_id, header, status, flags);
      end
      result.source = this;
      result.block = block;
      result.generation = generation;
      result.label = $sformatf("camera %0d block %0d packet %0d", index, block.id, packet_id);
      return result;
    endfunction
  endclass

endpackage
