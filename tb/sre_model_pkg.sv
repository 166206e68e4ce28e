// Reference model of the ports, the registers, the window, resend and release
package sre_model_pkg;
  import sre_pkg::STREAMS_PER_PORT;
  import sre_frame_pkg::*;

  // Sizes as the interface derives them
  localparam int CONTEXTS = STREAMS_PER_PORT;
  localparam int STREAM_SLOTS = (4 * CONTEXTS <= 16) ? 16 : (4 * CONTEXTS <= 32) ? 32 : 64;
  localparam int STREAMS_PER_PORT_SLOTS = STREAM_SLOTS / 4;
  localparam int WINDOW = 64 * 256 / STREAM_SLOTS;
  localparam int HOST_SLOTS = 1024 / STREAM_SLOTS;
  localparam int PAGES = 32;

  // From a frame's last beat to its descriptor at the top takes about 14 cycles, and the completion record's last
  // beat follows the release at the top by a few cycles more
  localparam int RACE_CYCLES = 32;

  // Outcomes of a frame at the partition
  localparam int ACCEPTED = 0;
  localparam int DROP_DISABLED = 1;
  localparam int DROP_MAC_ERROR = 2;
  localparam int DROP_ETHERNET = 3;
  localparam int DROP_IP = 4;
  localparam int DROP_UDP = 5;
  localparam int DROP_GVSP = 6;
  localparam int DROP_MISS = 7;
  localparam int DROP_REFUSED = 8;
  localparam int DROP_NOT_OPEN = 9;
  localparam int DROP_NO_PAGE = 10;
  localparam int DISCARDED = 11;
  localparam int ACCEPTED_OR_NO_PAGE = 12;

  // Top counters, in register order from 0x0010
  localparam int TOP_NOT_OPEN = 0;
  localparam int TOP_MALFORMED = 1;
  localparam int TOP_DUPLICATES = 2;
  localparam int TOP_AHEAD = 3;
  localparam int TOP_RESEND_REQUESTS = 4;
  localparam int TOP_BLOCKS_COMPLETE = 5;
  localparam int TOP_BLOCKS_TIMED_OUT = 6;
  localparam int TOP_PACKETS_WRITTEN = 7;
  localparam int TOP_BRESP_ERRORS = 8;

  // Ring
  localparam int NODE_TOP = 2;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_IN_RESET = 1;
  localparam int STATUS_NO_REGISTER = 2;

  function automatic int node_of_port(int port);
    return (port < 2) ? port : port + 1;
  endfunction

  function automatic string cause_name(int cause);
    case (cause)
      ACCEPTED: return "accepted";
      DROP_DISABLED: return "DROP_DISABLED";
      DROP_MAC_ERROR: return "DROP_MAC_ERROR";
      DROP_ETHERNET: return "DROP_ETHERNET";
      DROP_IP: return "DROP_IP";
      DROP_UDP: return "DROP_UDP";
      DROP_GVSP: return "DROP_GVSP";
      DROP_MISS: return "DROP_MISS";
      DROP_REFUSED: return "DROP_REFUSED";
      DROP_NOT_OPEN: return "DROP_NOT_OPEN";
      DROP_NO_PAGE: return "DROP_NO_PAGE";
      DISCARDED: return "discarded after reset";
      default: return "accepted or DROP_NO_PAGE";
    endcase
  endfunction

  // Stream lookup hash
  function automatic int context_of(bit [31:0] address, bit [15:0] port, bit [19:0] seed);
    bit [47:0] tag;
    bit [19:0] mixed;
    bit [19:0] hashed;
    bit [9:0] folded;
    tag = {port, address};
    mixed = tag[19:0] ^ tag[39:20] ^ {12'b0, tag[47:40]};
    hashed = mixed + seed;
    folded = hashed[19:10] ^ hashed[9:0];
    return int'(folded) % CONTEXTS;
  endfunction

  // Expected count of payload packets from leader fields
  function automatic longint expected_count(bit [31:0] size_x, bit [31:0] size_y, bit [31:0] pixel_format, int payload_size);
    longint bits;
    bits = longint'(size_x) * longint'(size_y) * longint'(pixel_format[23:16]);
    return (bits + 8 * payload_size - 1) / (8 * payload_size);
  endfunction

  typedef struct {
    int cause;
    int format;
    bit [63:0] block_id;
    bit [31:0] packet_id;
    int data_length;
    bit [31:0] source_ip;
    bit [15:0] source_port;
    int context_index;
    longint expected;
  } parsed_t;

  class context_model;
    bit [31:0] tag_ip;
    bit [15:0] tag_port;
    bit valid;
    int payload_size;
    int credit;
    int next_slot;
    bit [63:0] newest_id;
    block_t current;
    block_t previous;
    int rx_packets;
    int rx_uncertain;

    function new();
      tag_ip = 0;
      tag_port = 0;
      valid = 0;
      payload_size = 0;
      credit = 0;
      next_slot = 0;
      newest_id = 0;
      current = null;
      previous = null;
      rx_packets = 0;
      rx_uncertain = 0;
    endfunction
  endclass

  class port_model;
    int index;
    bit enabled;
    bit [15:0] mac_high;
    bit [31:0] mac_low;
    bit [31:0] ip;
    bit [15:0] udp_port;
    bit [19:0] seed;
    context_model contexts[CONTEXTS];
    int good_packets;
    int drops[11];
    int uncertain;
    bit discard_to_last;
    bit pages_uncertain;
    int frames_taken;

    function new(int port_index);
      index = port_index;
      enabled = 0;
      mac_high = 0;
      mac_low = 0;
      ip = 0;
      udp_port = 0;
      seed = 0;
      foreach (contexts[c]) begin
        contexts[c] = new();
      end
      good_packets = 0;
      foreach (drops[i]) begin
        drops[i] = 0;
      end
      uncertain = 0;
      discard_to_last = 1;
      pages_uncertain = 0;
      frames_taken = 0;
    endfunction

    // Steps 1 to 7 of the partition's rules, from the frame's bytes
    function parsed_t parse(frame item);
      parsed_t result;
      int length;
      int total_length;
      int udp_length;
      bit [31:0] total;
      bit [15:0] status;
      bit [47:0] destination;
      context_model found;
      length = item.data.size();
      result.cause = ACCEPTED;
      result.format = 0;
      result.block_id = 0;
      result.packet_id = 0;
      result.data_length = 0;
      result.source_ip = 0;
      result.source_port = 0;
      result.context_index = -1;
      result.expected = 0;

      if (!enabled) begin
        result.cause = DROP_DISABLED;
        return result;
      end
      if (item.tuser) begin
        result.cause = DROP_MAC_ERROR;
        return result;
      end

      // Ethernet
      if (length < 14) begin
        result.cause = DROP_ETHERNET;
        return result;
      end
      destination = get48(item.data, 0);
      if ((destination != {mac_high, mac_low} && destination != 48'hFFFF_FFFF_FFFF) || get16(item.data, 12) != 16'h0800) begin
        result.cause = DROP_ETHERNET;
        return result;
      end

      // IPv4
      if (length < 34) begin
        result.cause = DROP_IP;
        return result;
      end
      total_length = int'(get16(item.data, 16));
      if (item.data[14] != 8'h45 || fold16(sum16(item.data, 14, 20)) != 16'hFFFF || item.data[20][5] != 0
          || {item.data[20][4:0], item.data[21]} != 0 || item.data[23] != 8'd17 || get32(item.data, 30) != ip
          || total_length < 28 || 14 + total_length > length) begin
        result.cause = DROP_IP;
        return result;
      end
      result.source_ip = get32(item.data, 26);

      // UDP
      udp_length = int'(get16(item.data, 38));
      result.source_port = get16(item.data, 34);
      if (get16(item.data, 36) != udp_port || udp_length != total_length - 20) begin
        result.cause = DROP_UDP;
        return result;
      end
      if (get16(item.data, 40) != 0) begin
        total = sum16(item.data, 26, 8) + 32'd17 + 32'(udp_length) + sum16(item.data, 34, udp_length);
        if (fold16(total) != 16'hFFFF) begin
          result.cause = DROP_UDP;
          return result;
        end
      end

      // GVSP
      result.context_index = context_of(result.source_ip, result.source_port, seed);
      found = contexts[result.context_index];
      if (udp_length < 28) begin
        result.cause = DROP_GVSP;
        return result;
      end
      result.format = int'(item.data[46][3:0]);
      result.block_id = get64(item.data, 50);
      result.packet_id = get32(item.data, 58);
      result.data_length = udp_length - 28;
      // Status 0, or GEV_STATUS_PACKET_RESEND on a resent packet
      status = get16(item.data, 42);
      if (status != 16'h0000 && status != 16'h0100 || item.data[46][7] != 1 || result.format < 1 || result.format > 3) begin
        result.cause = DROP_GVSP;
        return result;
      end
      if (result.format == 1) begin
        if (result.packet_id != 0 || result.data_length < 36 || found.payload_size == 0
            || get32(item.data, 78) >= 65536 || get32(item.data, 82) >= 65536) begin
          result.cause = DROP_GVSP;
          return result;
        end
        result.expected = expected_count(get32(item.data, 78), get32(item.data, 82), get32(item.data, 74), found.payload_size);
        if (result.expected == 0 || result.expected > 65534) begin
          result.cause = DROP_GVSP;
          return result;
        end
      end
      if (result.format == 3 && (result.data_length == 0 || result.data_length > 1536 || result.data_length > found.payload_size)) begin
        result.cause = DROP_GVSP;
        return result;
      end

      // Stream lookup
      if (!found.valid || found.tag_ip != result.source_ip || found.tag_port != result.source_port) begin
        result.cause = DROP_MISS;
        return result;
      end
      return result;
    endfunction
  endclass

  class stream_model;
    int index;
    int next_number;
    int base;
    bit received[int];
    block_t open_blocks[$];
    block_t leader_records[$];
    bit [15:0] destination_mac_high;
    bit [31:0] destination_mac_low;
    bit [31:0] destination_ip;
    bit [31:0] destination_udp;

    function new(int stream_index);
      index = stream_index;
      next_number = 0;
      base = 0;
      destination_mac_high = 0;
      destination_mac_low = 0;
      destination_ip = 0;
      destination_udp = 32'd3956;
    endfunction

    function void move_base();
      while (received.exists(base)) begin
        received.delete(base);
        base++;
      end
    endfunction
  endclass

  class top_model;
    bit resend_enable;
    bit [31:0] record_base;
    int tick_cycles;
    int resend_timeout;
    int block_timeout;
    int page_index;
    bit [31:0] page_table[1024];
    bit page_written[1024];
    bit [15:0] source_mac_high[4];
    bit [31:0] source_mac_low[4];
    bit [31:0] source_ip[4];
    bit [15:0] source_udp[4];
    stream_model streams[STREAM_SLOTS];
    int counters[9];
    int record_count;
    int request_count;
    bit duplicates_unknown;
    int racing[9];

    function new();
      resend_enable = 0;
      record_base = 0;
      tick_cycles = 103;
      resend_timeout = 1000;
      block_timeout = 20000;
      page_index = 0;
      foreach (page_table[i]) begin
        page_table[i] = 0;
        page_written[i] = 0;
      end
      foreach (source_ip[k]) begin
        source_mac_high[k] = 0;
        source_mac_low[k] = 0;
        source_ip[k] = 0;
        source_udp[k] = 0;
      end
      foreach (streams[s]) begin
        streams[s] = new(s);
      end
      foreach (counters[i]) begin
        counters[i] = 0;
      end
      record_count = 0;
      request_count = 0;
      duplicates_unknown = 0;
      foreach (racing[i]) begin
        racing[i] = 0;
      end
    endfunction

    function void leader(block_t block);
      stream_model stream;
      stream = streams[block.stream];
      block.open_top = 1;
      block.base_number = stream.next_number;
      stream.next_number += block.expected + 1;
      stream.open_blocks.push_back(block);
      stream.leader_records.push_back(block);
    endfunction

    // Marks a number as received; false when the window rules drop it
    function void mark(block_t block, int kind, int packet_id);
      stream_model stream;
      int number;
      stream = streams[block.stream];
      number = block.base_number + packet_id - 1;
      stream.received[number] = 1;
      block.marked[packet_id] = 1;
      block.marked_cycle[packet_id] = core_cycle;
      block.counted++;
      if (kind == KIND_PAYLOAD) begin
        counters[TOP_PACKETS_WRITTEN]++;
      end
      stream.move_base();
      if (block.counted == block.expected + 1) begin
        block.complete = 1;
        block.waited = (stream.open_blocks.size() > 0 && stream.open_blocks[0] != block);
      end
    endfunction

    // A drop at the top, kept with its block until the block is released
    function void drop(block_t block, int counter);
      counters[counter]++;
      block.drop_cycles.push_back(core_cycle);
      block.drop_counters.push_back(counter);
    endfunction

    function void packet(block_t block, int kind, int packet_id, bit uncertain);
      stream_model stream;
      int number;
      stream = streams[block.stream];
      if (!block.open_top) begin
        counters[TOP_NOT_OPEN]++;
        return;
      end
      if ((kind == KIND_PAYLOAD && (packet_id == 0 || packet_id > block.expected))
          || (kind == KIND_TRAILER && packet_id != block.expected + 1)) begin
        drop(block, TOP_MALFORMED);
        return;
      end
      if (uncertain) begin
        block.maybe_delivered[packet_id] = 1;
        duplicates_unknown = 1;
        block.drop_cycles.push_back(core_cycle);
        block.drop_counters.push_back(TOP_DUPLICATES);
        return;
      end
      number = block.base_number + packet_id - 1;
      if (number < stream.base) begin
        drop(block, TOP_DUPLICATES);
      end else if (number >= stream.base + WINDOW) begin
        drop(block, TOP_AHEAD);
      end else if (stream.received.exists(number)) begin
        drop(block, TOP_DUPLICATES);
      end else begin
        mark(block, kind, packet_id);
      end
    endfunction

    // A descriptor that is on its way to the top when its block is released there counts as NOT_OPEN in place of
    // the drop predicted for it. The partition took its frame at most RACE_CYCLES before the completion record.
    function void releases_in_flight(block_t block);
      foreach (block.drop_cycles[i]) begin
        if (block.drop_cycles[i] + longint'(RACE_CYCLES) >= core_cycle) begin
          racing[block.drop_counters[i]]++;
        end
      end
      block.drop_cycles.delete();
      block.drop_counters.delete();
    endfunction

    function int racing_total();
      return racing[TOP_MALFORMED] + racing[TOP_DUPLICATES] + racing[TOP_AHEAD];
    endfunction

    // A packet that could have been dropped at the partition, once its bytes or its block's completion are seen
    function void late_mark(block_t block, int packet_id);
      if (!block.marked[packet_id]) begin
        mark(block, (packet_id == block.expected + 1) ? KIND_TRAILER : KIND_PAYLOAD, packet_id);
      end
    endfunction

    function void release_block(block_t block, int status);
      stream_model stream;
      int after;
      stream = streams[block.stream];
      releases_in_flight(block);
      block.open_top = 0;
      block.released = 1;
      block.released_cycle = core_cycle;
      block.release_status = status;
      if (stream.open_blocks.size() > 0 && stream.open_blocks[0] == block) begin
        void'(stream.open_blocks.pop_front());
      end
      if (status == 1) begin
        counters[TOP_BLOCKS_TIMED_OUT]++;
        after = block.base_number + block.expected + 1;
        if (stream.base < after) begin
          for (int number = stream.base; number < after; number++) begin
            if (stream.received.exists(number)) begin
              stream.received.delete(number);
            end
          end
          stream.base = after;
          stream.move_base();
        end
      end else begin
        counters[TOP_BLOCKS_COMPLETE]++;
      end
    endfunction
  endclass

  // The whole device as the bench expects it
  class device_model;
    port_model ports[4];
    top_model top;

    function new();
      foreach (ports[k]) begin
        ports[k] = new(k);
      end
      top = new();
    endfunction

    function int stream_of(int port, int context_index);
      return port * STREAMS_PER_PORT_SLOTS + context_index;
    endfunction

    // A frame whose last beat the port took
    function int receive(int port_index, frame item);
      port_model port;
      parsed_t parsed;
      context_model found;
      block_t block;
      port = ports[port_index];
      port.frames_taken++;
      if (port.discard_to_last) begin
        port.discard_to_last = 0;
        return DISCARDED;
      end
      parsed = port.parse(item);
      if (parsed.cause != ACCEPTED) begin
        port.drops[parsed.cause]++;
        return parsed.cause;
      end
      found = port.contexts[parsed.context_index];

      // Leader: a block ID not above the newest one opened is stale
      if (parsed.format == 1) begin
        block = item.block;
        if (parsed.block_id <= found.newest_id) begin
          port.drops[DROP_NOT_OPEN]++;
          return DROP_NOT_OPEN;
        end
        if (found.credit == 0 || found.previous != null) begin
          port.drops[DROP_REFUSED]++;
          if (block != null) begin
            block.refused = 1;
          end
          return DROP_REFUSED;
        end
        if (block == null || block.id != parsed.block_id) begin
          fail("bench: a leader without its block");
          return ACCEPTED;
        end
        if (longint'(block.expected) != parsed.expected) begin
          fail($sformatf("bench: %s defines E = %0d, its leader gives %0d", block.name(), block.expected, parsed.expected));
        end
        block.open_port = 1;
        block.refused = 0;
        found.newest_id = parsed.block_id;
        block.slot = found.next_slot;
        block.stream = stream_of(port_index, parsed.context_index);
        found.next_slot = (found.next_slot + 1) % HOST_SLOTS;
        found.credit--;
        found.previous = found.current;
        found.current = block;
        port.good_packets++;
        found.rx_packets++;
        top.leader(block);
        return ACCEPTED;
      end

      // Payload and trailer
      block = null;
      if (found.current != null && found.current.id == parsed.block_id) begin
        block = found.current;
      end else if (found.previous != null && found.previous.id == parsed.block_id) begin
        block = found.previous;
      end
      if (block == null) begin
        port.drops[DROP_NOT_OPEN]++;
        return DROP_NOT_OPEN;
      end
      // Where pages or the queue to the lookup may run out, the design's count decides
      if (port.pages_uncertain) begin
        port.uncertain++;
        found.rx_uncertain++;
        top.packet(block, (parsed.format == 3) ? KIND_PAYLOAD : KIND_TRAILER, int'(parsed.packet_id), 1);
        return ACCEPTED_OR_NO_PAGE;
      end
      port.good_packets++;
      found.rx_packets++;
      top.packet(block, (parsed.format == 3) ? KIND_PAYLOAD : KIND_TRAILER, int'(parsed.packet_id), 0);
      return ACCEPTED;
    endfunction

    // Release seen in a completion record
    function void release_block(block_t block, int status);
      context_model found;
      found = ports[block.stream / STREAMS_PER_PORT_SLOTS].contexts[block.stream % STREAMS_PER_PORT_SLOTS];
      if (found.previous != null) begin
        if (found.previous != block) begin
          fail($sformatf("%s released while the older %s is open", block.name(), found.previous.name()));
        end
        found.previous = null;
      end else if (found.current == block) begin
        found.current = null;
      end else begin
        fail($sformatf("%s released but not open at its partition", block.name()));
      end
      block.open_port = 0;
      top.release_block(block, status);
    endfunction

    function bit register_exists(int node, bit [15:0] address);
      if (node == NODE_TOP) begin
        return address <= 16'h0008 || (address >= 16'h0010 && address <= 16'h0018) || (address >= 16'h0020 && address < 16'h0030)
               || (address >= 16'h0100 && int'(address) < 16'h0100 + 4 * STREAM_SLOTS);
      end
      return address <= 16'h0006 || (address >= 16'h0010 && address <= 16'h001A)
             || (address >= 16'h0100 && int'(address) < 16'h0100 + 16 * CONTEXTS && (address & 16'h000F) <= 4);
    endfunction

    // Register access as the interface defines it; status, and the data read
    function int access(int node, bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data, output bit known);
      read_data = 0;
      known = 1;
      if (node == NODE_TOP) begin
        return top_access(write, address, data, read_data, known);
      end
      return port_access(ports[(node < 2) ? node : node - 1], write, address, data, read_data, known);
    endfunction

    function int port_access(port_model port, bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data,
                             output bit known);
      context_model found;
      int context_index;
      read_data = 0;
      known = 1;
      if (address >= 16'h0100) begin
        context_index = int'(address - 16'h0100) / 16;
        if (context_index >= CONTEXTS || (address & 16'h000F) > 4) begin
          return STATUS_NO_REGISTER;
        end
        found = port.contexts[context_index];
        case (address & 16'h000F)
          0: begin
            if (write) found.tag_ip = data;
            read_data = found.tag_ip;
          end
          1: begin
            if (write) begin
              found.tag_port = data[15:0];
              found.valid = data[31];
              found.newest_id = 0;
            end
            read_data = {found.valid, 15'b0, found.tag_port};
          end
          2: begin
            if (write) found.payload_size = int'(data[15:0]) & 32'hFFFC;
            read_data = 32'(found.payload_size);
          end
          3: begin
            if (write) found.credit = (found.credit + int'(data[6:0]) > HOST_SLOTS) ? HOST_SLOTS : found.credit + int'(data[6:0]);
            read_data = 32'(found.credit);
          end
          default: begin
            read_data = 32'(found.rx_packets);
            known = (found.rx_uncertain == 0);
          end
        endcase
        return STATUS_DONE;
      end
      case (address)
        16'h0000: begin
          if (write) port.enabled = data[0];
          read_data = {31'b0, port.enabled};
        end
        16'h0001: begin
          if (write) port.mac_high = data[15:0];
          read_data = {16'b0, port.mac_high};
        end
        16'h0002: begin
          if (write) port.mac_low = data;
          read_data = port.mac_low;
        end
        16'h0003: begin
          if (write) port.ip = data;
          read_data = port.ip;
        end
        16'h0004: begin
          if (write) port.udp_port = data[15:0];
          read_data = {16'b0, port.udp_port};
        end
        16'h0005: begin
          if (write) port.seed = data[19:0];
          read_data = {12'b0, port.seed};
        end
        16'h0006: begin
          read_data = PAGES;
          known = 0;
        end
        16'h0010: begin
          read_data = 32'(port.good_packets);
          known = (port.uncertain == 0);
        end
        default: begin
          if (address >= 16'h0011 && address <= 16'h001A) begin
            read_data = 32'(port.drops[int'(address) - 16'h0010]);
            known = (port.uncertain == 0 || address != 16'h001A);
          end else begin
            return STATUS_NO_REGISTER;
          end
        end
      endcase
      return STATUS_DONE;
    endfunction

    function int top_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data, output bit known);
      int port;
      int stream;
      read_data = 0;
      known = 1;
      if (address >= 16'h0100) begin
        stream = int'(address - 16'h0100) / 4;
        if (stream >= STREAM_SLOTS) begin
          return STATUS_NO_REGISTER;
        end
        case (address & 16'h0003)
          0: begin
            if (write) top.streams[stream].destination_mac_high = data[15:0];
            read_data = {16'b0, top.streams[stream].destination_mac_high};
          end
          1: begin
            if (write) top.streams[stream].destination_mac_low = data;
            read_data = top.streams[stream].destination_mac_low;
          end
          2: begin
            if (write) top.streams[stream].destination_ip = data;
            read_data = top.streams[stream].destination_ip;
          end
          default: begin
            if (write) top.streams[stream].destination_udp = data;
            read_data = top.streams[stream].destination_udp;
          end
        endcase
        return STATUS_DONE;
      end
      if (address >= 16'h0020 && address < 16'h0030) begin
        port = int'(address - 16'h0020) / 4;
        case (address & 16'h0003)
          0: begin
            if (write) top.source_mac_high[port] = data[15:0];
            read_data = {16'b0, top.source_mac_high[port]};
          end
          1: begin
            if (write) top.source_mac_low[port] = data;
            read_data = top.source_mac_low[port];
          end
          2: begin
            if (write) top.source_ip[port] = data;
            read_data = top.source_ip[port];
          end
          default: begin
            if (write) top.source_udp[port] = data[15:0];
            read_data = {16'b0, top.source_udp[port]};
          end
        endcase
        return STATUS_DONE;
      end
      case (address)
        16'h0000: begin
          if (write) top.resend_enable = data[0];
          read_data = {31'b0, top.resend_enable};
        end
        16'h0001: begin
          if (write) top.record_base = data;
          read_data = top.record_base;
        end
        16'h0002: begin
          read_data = 32'(top.record_count);
        end
        16'h0003: begin
          if (write) top.tick_cycles = int'(data[7:0]);
          read_data = 32'(top.tick_cycles);
        end
        16'h0004: begin
          if (write) top.resend_timeout = int'(data[15:0]);
          read_data = 32'(top.resend_timeout);
        end
        16'h0005: begin
          if (write) top.block_timeout = int'(data[15:0]);
          read_data = 32'(top.block_timeout);
        end
        16'h0006: begin
          if (write) top.page_index = int'(data[9:0]);
          read_data = 32'(top.page_index);
        end
        16'h0007: begin
          if (write) begin
            top.page_table[top.page_index] = data;
            top.page_written[top.page_index] = 1;
          end
          read_data = top.page_table[top.page_index];
          known = top.page_written[top.page_index];
          top.page_index = (top.page_index + 1) % 1024;
        end
        16'h0008: begin
          known = 0;
        end
        default: begin
          if (address >= 16'h0010 && address <= 16'h0018) begin
            read_data = 32'(top.counters[int'(address) - 16'h0010]);
            known = !(address == 16'h0012 && top.duplicates_unknown) && top.racing[int'(address) - 16'h0010] == 0
                    && !(address == 16'h0010 && top.racing_total() > 0);
          end else begin
            return STATUS_NO_REGISTER;
          end
        end
      endcase
      return STATUS_DONE;
    endfunction
  endclass

endpackage
