// Scoreboard and shared state of the testbench
package sre_env_pkg;
  import sre_frame_pkg::*;
  import sre_model_pkg::*;

  // Host memory layout: each (stream, slot) has a 1 MB region, scattered over the space
  localparam longint HOST_BASE = 64'h800_0000_0000;
  // One generation of host buffers a core reset, 1 GB apart, so that a run with many resets stays below 2^44
  localparam longint GENERATION_STRIDE = 64'h000_4000_0000;
  localparam longint RECORD_AREA = 64'h0F0_0000_0000;
  localparam int REGION_BITS = 20;

  // A packet counted this long before a request naming it is a fault
  localparam int REQUEST_GRACE_CYCLES = 1500;

  // Core reset timing, counted from the first edge that sees the pin change
  localparam int RESET_TAKES = 5;
  localparam int RESET_LEAVES_EARLIEST = 2;
  localparam int RESET_LEAVES_LATEST = 8;
  localparam int DRAIN_LIMIT = 1100;

  class region_t;
    int stream;
    int slot;
    int generation;
    longint base;
    block_t block;

    function new(int stream_index, int slot_index, int generation_index, longint address);
      stream = stream_index;
      slot = slot_index;
      generation = generation_index;
      base = address;
      block = null;
    endfunction
  endclass

  class burst_t;
    longint address;
    int length;
    int beats;
    longint accepted_cycle;
    int generation;
    bit is_record;
    int record_number;
    u8 record[64];
    bit partial;
    bit any_data;
    block_t block;
    bit complained;
    int response;
    longint response_due;

    function new(longint start, int beat_count);
      address = start;
      length = beat_count;
      beats = 0;
      accepted_cycle = core_cycle;
      generation = 0;
      is_record = 0;
      record_number = -1;
      foreach (record[i]) begin
        record[i] = 0;
      end
      partial = 0;
      any_data = 0;
      block = null;
      complained = 0;
      response = 0;
      response_due = 0;
    endfunction
  endclass

  class ring_request;
    int node;
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    int hop;
    int cut_after;
    bit through_reset;
    bit done;
    int status;
    int response_type;
    int response_hop;
    bit [15:0] response_address;
    bit [31:0] read_data;
    longint started_cycle;
    longint answered_cycle;

    function new(int node_index, bit is_write, bit [15:0] register_address, bit [31:0] value);
      node = node_index;
      write = is_write;
      address = register_address;
      data = value;
      hop = node_index;
      cut_after = -1;
      through_reset = 0;
      done = 0;
      status = -1;
      response_type = -1;
      response_hop = -1;
      response_address = 0;
      read_data = 0;
      started_cycle = 0;
      answered_cycle = 0;
    endfunction
  endclass

  class environment;
    device_model model;
    prng random;
    int generation;
    camera cameras[$];

    // Port addresses the cameras send to
    bit [47:0] port_mac[4];
    bit [31:0] port_ip[4];
    bit [15:0] port_udp[4];

    // MAC drivers
    real core_period;
    frame mac_queue[4][$];
    frame later[$];
    bit wire_timing[4];
    int beat_gap[4];
    int frame_gap[4];
    bit driver_busy[4];
    longint frames_sent[4];

    // AXI slave behaviour
    int aw_ready_percent;
    int w_ready_percent;
    int b_ready_percent;
    int b_delay;
    int b_delay_spread;
    int error_percent;
    bit hold_aw;
    bit hold_w;
    int stall_w_after_beats;
    bit stall_w_active;
    int stall_w_minimum_length;

    // AXI state
    region_t regions[longint];
    burst_t aw_bursts[$];
    burst_t b_queue[$];
    int record_bursts;
    longint bursts_accepted;
    longint payload_bytes;
    longint payload_bytes_by_port[4];
    int errors_injected;

    // Resend sink behaviour and state
    int resend_ready_percent;
    bit hold_resend;
    int stall_resend_after_beats;
    bit stall_resend_active;
    bit resend_frame_open;
    bit resend_offered;
    int resend_frames;
    int resend_truncated;
    int drained_beats;

    // Resets
    bit judge;
    bit core_in_reset;
    bit left_reset[4];
    bit core_left_reset;
    longint reset_fall_cycle;
    longint reset_rise_cycle;
    // The sequencers may still finish after the ports have left reset
    bit top_draining;
    // In test_mode the reset synchronizers are bypassed, so a release reaches the flops at once
    bit reset_bypassed;
    bit ring_in_reset;
    longint ring_cycle;
    longint ring_fall_cycle;
    bit ring_judge;

    // Ring
    ring_request ring_queue[$];
    int ring_accesses[5];
    bit ring_reset_request;
    bit ring_response_started;

    longint last_activity;

    function new();
      model = new();
      random = new(32'h5EED_1234);
      core_period = 9.708;
      generation = 0;
      foreach (port_mac[k]) begin
        port_mac[k] = 48'h02_1E_55_00_00_10 + 48'(k);
        port_ip[k] = 32'hC0_A8_0A_35 + (32'(k) << 8);
        port_udp[k] = 16'(50000 + k);
        wire_timing[k] = 1;
        beat_gap[k] = 1;
        frame_gap[k] = 0;
        driver_busy[k] = 0;
        frames_sent[k] = 0;
        payload_bytes_by_port[k] = 0;
        left_reset[k] = 0;
      end
      aw_ready_percent = 100;
      w_ready_percent = 100;
      b_ready_percent = 100;
      b_delay = 6;
      b_delay_spread = 0;
      error_percent = 0;
      hold_aw = 1;
      hold_w = 1;
      stall_w_after_beats = -1;
      stall_w_active = 0;
      stall_w_minimum_length = 8;
      record_bursts = 0;
      bursts_accepted = 0;
      payload_bytes = 0;
      errors_injected = 0;
      resend_ready_percent = 100;
      hold_resend = 1;
      stall_resend_after_beats = -1;
      stall_resend_active = 0;
      resend_frame_open = 0;
      resend_offered = 0;
      resend_frames = 0;
      resend_truncated = 0;
      drained_beats = 0;
      judge = 0;
      core_in_reset = 1;
      core_left_reset = 0;
      reset_fall_cycle = 0;
      reset_rise_cycle = 0;
      top_draining = 0;
      ring_in_reset = 1;
      ring_cycle = 0;
      ring_fall_cycle = 0;
      ring_judge = 0;
      foreach (ring_accesses[n]) begin
        ring_accesses[n] = 0;
      end
      ring_reset_request = 1;
      ring_response_started = 0;
      last_activity = 0;
    endfunction

    // Cameras and host buffers

    function camera add_camera(int port, int payload_size);
      camera result;
      result = new(cameras.size(), port, payload_size);
      result.generation = generation;
      result.port_mac = port_mac[port];
      result.port_ip = port_ip[port];
      result.port_udp = port_udp[port];
      cameras.push_back(result);
      return result;
    endfunction

    function longint region_address(int stream, int slot);
      int entry;
      entry = stream * HOST_SLOTS + slot;
      return HOST_BASE + longint'(generation) * GENERATION_STRIDE + (longint'((entry * 37) % 1024) << REGION_BITS);
    endfunction

    function longint record_address();
      return RECORD_AREA + (longint'(generation) << 24);
    endfunction

    // Page table entry as the bench writes it, and the region it names
    function bit [31:0] page_entry(int stream, int slot);
      longint address;
      address = region_address(stream, slot);
      if (!regions.exists(address >> REGION_BITS)) begin
        regions[address >> REGION_BITS] = new(stream, slot, generation, address);
      end
      return 32'(address >> 12);
    endfunction

    function int port_of_stream(int stream);
      return stream / STREAMS_PER_PORT_SLOTS;
    endfunction

    // Frames

    // Resent packets go ahead of the camera's other queued frames, behind earlier resent ones
    function void queue_frame(int port, frame item);
      int place;
      if (item.not_before > core_cycle) begin
        later.push_back(item);
        return;
      end
      place = mac_queue[port].size();
      if (item.resent) begin
        place = 0;
        while (place < mac_queue[port].size() && mac_queue[port][place].resent) begin
          place++;
        end
      end
      mac_queue[port].insert(place, item);
    endfunction

    function void send_packet(camera source, block_t block, int packet_id);
      queue_frame(source.port, source.packet(block, packet_id));
    endfunction

    function void tick();
      frame due;
      for (int i = 0; i < later.size(); i++) begin
        if (later[i].not_before <= core_cycle) begin
          due = later[i];
          later.delete(i);
          i--;
          queue_frame(due.source.port, due);
        end
      end
      check_drain();
    endfunction

    function bit ports_idle();
      foreach (mac_queue[k]) begin
        if (mac_queue[k].size() != 0 || driver_busy[k]) begin
          return 0;
        end
      end
      return later.size() == 0;
    endfunction

    function bit axi_idle();
      return aw_bursts.size() == 0 && b_queue.size() == 0;
    endfunction

    function void frame_taken(int port, frame item);
      item.taken_cycle = core_cycle;
      frames_sent[port]++;
      if (item.generation != generation) begin
        item.outcome = DISCARDED;
        model.ports[port].discard_to_last = 0;
        return;
      end
      item.outcome = model.receive(port, item);
      if (verbose) begin
        note($sformatf("port %0d took %s: %s", port, item.label, cause_name(item.outcome)));
      end
    endfunction

    // Resets

    function void core_reset_falls(longint first_edge);
      core_in_reset = 1;
      core_left_reset = 0;
      reset_fall_cycle = first_edge;
      top_draining = 1;
      foreach (left_reset[k]) begin
        left_reset[k] = 0;
      end
    endfunction

    function void core_reset_rises(longint first_edge);
      reset_rise_cycle = first_edge;
      core_in_reset = 0;
      generation++;
      model = new();
      record_bursts = 0;
      foreach (cameras[i]) begin
        cameras[i].generation = generation;
      end
    endfunction

    function bit reset_draining();
      return core_in_reset || !core_left_reset || top_draining;
    endfunction

    // The sequencers finish what they started within the drain bound after the release
    function void check_drain();
      if (!top_draining || core_in_reset) begin
        return;
      end
      if (axi_idle() && !resend_frame_open) begin
        top_draining = 0;
      end else if (core_cycle > reset_rise_cycle + RESET_LEAVES_LATEST + DRAIN_LIMIT) begin
        fail($sformatf("%0d AXI bursts without data or response and %0d resend frames open %0d cycles after the core reset ended",
                       aw_bursts.size() + b_queue.size(), resend_frame_open, core_cycle - reset_rise_cycle));
        top_draining = 0;
      end
    endfunction

    // tready: 0 through a core reset, 1 at every other cycle
    function void check_tready(int port, bit value, bit unknown);
      if (reset_rise_cycle == 0 && !core_left_reset) begin
        return;
      end
      if (core_in_reset) begin
        if (judge && (value || unknown) && core_cycle >= reset_fall_cycle + RESET_TAKES) begin
          fail($sformatf("mac%0d_tready is not 0 during a core reset", port));
        end
        return;
      end
      if (!left_reset[port]) begin
        if (value && !unknown) begin
          left_reset[port] = 1;
          if (core_cycle < reset_rise_cycle + RESET_LEAVES_EARLIEST && !reset_bypassed) begin
            fail($sformatf("mac%0d_tready rose %0d cycles after the core reset ended", port, core_cycle - reset_rise_cycle));
          end
          if (left_reset[0] && left_reset[1] && left_reset[2] && left_reset[3]) begin
            core_left_reset = 1;
            judge = 1;
          end
        end else if (core_cycle > reset_rise_cycle + RESET_LEAVES_LATEST + 1100) begin
          fail($sformatf("mac%0d_tready still 0 long after the core reset ended", port));
        end
        return;
      end
      if (!value || unknown) begin
        fail($sformatf("mac%0d_tready is not 1 outside a core reset", port));
      end
    endfunction

    // AXI write slave: address channel

    function void axi_address(longint address, int length, int size, int burst, int id);
      burst_t item;
      longint record_base;
      item = new(address, length + 1);
      item.generation = generation;
      bursts_accepted++;
      if (size != 3 || burst != 1 || id != 0) begin
        fail($sformatf("AW size %0d burst %0d id %0d at %h", size, burst, id, address));
      end
      if (address[2:0] != 0) begin
        fail($sformatf("AW address %h not aligned to 8 bytes", address));
      end
      if ((address & 64'hFFF) + 8 * (length + 1) > 4096) begin
        fail($sformatf("AW burst at %h of %0d beats crosses a 4 KB boundary", address, length + 1));
      end
      record_base = longint'(model.top.record_base) << 12;
      if (address >= record_base && address < record_base + 4096) begin
        item.is_record = 1;
        item.record_number = record_bursts;
        if (length != 7) begin
          fail($sformatf("record burst of %0d beats", length + 1));
        end
        if (address != record_base + 64 * (record_bursts % 64)) begin
          fail($sformatf("record %0d written at %h, expected %h", record_bursts, address, record_base + 64 * (record_bursts % 64)));
        end
        record_bursts++;
      end
      aw_bursts.push_back(item);
    endfunction

    // AXI write slave: one data beat of the oldest open burst
    function void axi_data(bit [63:0] data, bit [7:0] strobe, bit last, bit zero_required);
      burst_t item;
      longint address;
      if (aw_bursts.size() == 0) begin
        fail("W beat with no burst open");
        return;
      end
      item = aw_bursts[0];
      address = item.address + 8 * item.beats;
      if (zero_required && strobe != 0) begin
        fail($sformatf("W beat at %h with strobes %b after the core reset took effect", address, strobe));
      end
      if (zero_required) begin
        drained_beats++;
      end
      if (last != (item.beats == item.length - 1)) begin
        fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst", last, item.beats, item.length));
      end
      if (strobe != 8'hFF) begin
        item.partial = 1;
      end
      if (strobe != 0) begin
        item.any_data = 1;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (strobe[lane]) begin
          if (item.is_record) begin
            item.record[8 * (item.beats % 8) + lane] = data[8 * lane +: 8];
          end else begin
            host_byte(item, address + lane, data[8 * lane +: 8]);
          end
        end
      end
      item.beats++;
      if (item.beats == item.length || last) begin
        void'(aw_bursts.pop_front());
        item.response = (error_percent > 0 && random.chance(error_percent)) ? 2 : 0;
        item.response_due = core_cycle + b_delay + random.below(b_delay_spread + 1);
        b_queue.push_back(item);
        if (item.is_record) begin
          record_done(item);
        end
      end
    endfunction

    // AXI write slave: response taken by the master
    function void axi_response_taken(burst_t item);
      if (item.block != null) begin
        item.block.outstanding_bursts--;
        item.block.last_response_cycle = core_cycle;
      end
      if (item.response != 0) begin
        errors_injected++;
        model.top.counters[TOP_BRESP_ERRORS]++;
      end
    endfunction

    // One host byte of a payload burst
    function void host_byte(burst_t item, longint address, u8 value);
      region_t region;
      block_t block;
      longint offset;
      int packet_id;
      int index;
      u8 wanted;
      port_model port;
      if (!regions.exists(address >> REGION_BITS)) begin
        if (!item.complained) fail($sformatf("write to %h, outside every host buffer", address));
        item.complained = 1;
        return;
      end
      region = regions[address >> REGION_BITS];
      block = region.block;
      if (block == null) begin
        if (!item.complained) fail($sformatf("write to %h: stream %0d slot %0d has no leader record", address, region.stream, region.slot));
        item.complained = 1;
        return;
      end
      if (block.released) begin
        if (!item.complained) fail($sformatf("write to %h: %s was already released", address, block.name()));
        item.complained = 1;
        return;
      end
      if (item.block == null) begin
        item.block = block;
        block.outstanding_bursts++;
      end else if (item.block != block) begin
        if (!item.complained) fail($sformatf("burst at %h spans two blocks", item.address));
        item.complained = 1;
      end
      offset = address - region.base;
      packet_id = int'(offset / block.payload_size) + 1;
      index = int'(offset % block.payload_size);
      if (packet_id > block.expected || index >= block.length_of(packet_id)) begin
        if (!item.complained) fail($sformatf("write to %h is past the end of packet %0d of %s", address, packet_id, block.name()));
        item.complained = 1;
        return;
      end
      port = model.ports[port_of_stream(region.stream)];
      if (!block.marked[packet_id]) begin
        if (port.pages_uncertain && block.maybe_delivered[packet_id] && block.written[packet_id] == 0) begin
          model.top.late_mark(block, packet_id);
        end else begin
          if (!item.complained) fail($sformatf("packet %0d of %s written, but it was never counted new", packet_id, block.name()));
          item.complained = 1;
          return;
        end
      end
      wanted = payload_byte(block.source.index, block.id, packet_id, index);
      if (value != wanted) begin
        if (!item.complained) begin
          fail($sformatf("host byte %h (packet %0d byte %0d of %s) is %h, expected %h", address, packet_id, index, block.name(), value, wanted));
        end
        item.complained = 1;
      end
      block.written[packet_id]++;
      if (block.written[packet_id] > block.length_of(packet_id)) begin
        if (!item.complained) fail($sformatf("packet %0d of %s written more than once", packet_id, block.name()));
        item.complained = 1;
      end
      payload_bytes++;
      payload_bytes_by_port[port_of_stream(region.stream)]++;
    endfunction

    // Records

    function bit [31:0] le32(ref u8 bytes[64], input int at);
      return {bytes[at + 3], bytes[at + 2], bytes[at + 1], bytes[at]};
    endfunction

    function bit [63:0] le64(ref u8 bytes[64], input int at);
      return {le32(bytes, at + 4), le32(bytes, at)};
    endfunction

    function bit zeros(ref u8 bytes[64], input int from, input int to);
      for (int i = from; i <= to; i++) begin
        if (bytes[i] != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void record_done(burst_t item);
      int kind;
      int stream_index;
      int slot;
      int status;
      stream_model stream;
      block_t block;
      longint address;
      region_t region;
      // Records that a core reset cut, or written for the state before it
      if (item.generation != generation || reset_draining() && item.partial) begin
        return;
      end
      if (item.partial) begin
        fail($sformatf("record %0d written with strobes missing", item.record_number));
        return;
      end
      kind = int'(item.record[0]);
      stream_index = int'(item.record[1]);
      slot = int'(item.record[2]);
      status = int'(item.record[3]);
      if (le32(item.record, 4) != 32'(item.record_number)) begin
        fail($sformatf("record %0d carries the number %0d", item.record_number, le32(item.record, 4)));
      end
      if (stream_index >= STREAM_SLOTS) begin
        fail($sformatf("record %0d names stream %0d", item.record_number, stream_index));
        return;
      end
      stream = model.top.streams[stream_index];
      model.top.record_count++;
      if (verbose) begin
        note($sformatf("record %0d: %s", item.record_number, record_text(item)));
      end

      // Leader record
      if (kind == 1) begin
        if (stream.leader_records.size() == 0) begin
          fail($sformatf("leader record %0d for stream %0d, which opened no block", item.record_number, stream_index));
          return;
        end
        block = stream.leader_records.pop_front();
        if (le64(item.record, 8) != block.id || slot != block.slot || status != 0
            || le64(item.record, 16) != block.timestamp || le32(item.record, 24) != block.pixel_format
            || le32(item.record, 28) != block.size_x || le32(item.record, 32) != block.size_y
            || le32(item.record, 36) != block.offset_x || le32(item.record, 40) != block.offset_y
            || {item.record[45], item.record[44]} != block.padding_x || {item.record[47], item.record[46]} != block.padding_y
            || {item.record[49], item.record[48]} != block.payload_type || {item.record[51], item.record[50]} != 16'(block.expected)
            || !zeros(item.record, 52, 63)) begin
          fail($sformatf("leader record %0d for stream %0d differs from %s (slot %0d): %s", item.record_number, stream_index,
                         block.name(), block.slot, record_text(item)));
        end
        block.leader_recorded = 1;
        address = region_address(stream_index, slot);
        if (!regions.exists(address >> REGION_BITS) || model.top.page_table[stream_index * HOST_SLOTS + slot] != 32'(address >> 12)) begin
          fail($sformatf("stream %0d slot %0d opened without a page table entry from the bench", stream_index, slot));
          return;
        end
        region = regions[address >> REGION_BITS];
        if (region.block != null && !region.block.released) begin
          fail($sformatf("slot %0d of stream %0d reused while %s is open", slot, stream_index, region.block.name()));
        end
        region.block = block;
        return;
      end

      // Completion record
      if (kind != 2) begin
        fail($sformatf("record %0d has type %0d", item.record_number, kind));
        return;
      end
      if (stream.open_blocks.size() == 0) begin
        fail($sformatf("completion record %0d for stream %0d, which has no open block", item.record_number, stream_index));
        return;
      end
      block = stream.open_blocks[0];
      if (!block.leader_recorded) begin
        fail($sformatf("completion record of %s before its leader record", block.name()));
      end
      if (le64(item.record, 8) != block.id || slot != block.slot) begin
        fail($sformatf("completion record %0d names block %0d slot %0d; the oldest open block of stream %0d is %s in slot %0d",
                       item.record_number, le64(item.record, 8), slot, stream_index, block.name(), block.slot));
        return;
      end
      if ({item.record[17], item.record[16]} != 16'(block.expected) || !zeros(item.record, 20, 63)) begin
        fail($sformatf("completion record %0d of %s: %s", item.record_number, block.name(), record_text(item)));
      end
      if (status == 0) begin
        if (!block.marked[block.expected + 1] && block.maybe_delivered[block.expected + 1]) begin
          model.top.late_mark(block, block.expected + 1);
        end
        if (!block.complete) begin
          fail($sformatf("%s released as complete with %0d of %0d packets counted", block.name(), block.counted, block.expected + 1));
        end
        for (int packet_id = 1; packet_id <= block.expected; packet_id++) begin
          if (block.written[packet_id] != block.length_of(packet_id)) begin
            fail($sformatf("%s released as complete before packet %0d was written (%0d bytes)", block.name(), packet_id,
                           block.written[packet_id]));
            break;
          end
        end
      end else if (status == 1) begin
        if (block.complete && !block.waited) begin
          fail($sformatf("%s released as timed out although complete", block.name()));
        end
      end else begin
        fail($sformatf("completion record %0d has status %0d", item.record_number, status));
      end
      if ({item.record[19], item.record[18]} != 16'(block.counted)) begin
        fail($sformatf("completion record of %s counts %0d packets, expected %0d", block.name(), {item.record[19], item.record[18]},
                       block.counted));
      end
      if (block.outstanding_bursts != 0 || block.last_response_cycle > item.accepted_cycle) begin
        fail($sformatf("completion record of %s issued before the responses of its payload", block.name()));
      end
      if (block.expect_status >= 0 && status != block.expect_status) begin
        fail($sformatf("%s released with status %0d, the test expects %0d", block.name(), status, block.expect_status));
      end
      model.release_block(block, status);
    endfunction

    function string record_text(burst_t item);
      string text;
      text = "";
      for (int i = 0; i < 64; i++) begin
        text = {text, $sformatf("%h", item.record[i]), (i % 8 == 7) ? " " : ""};
      end
      return text;
    endfunction

    // Resend frames

    function void resend_frame(int port, ref u8 bytes[$], input longint started);
      int stream_index;
      stream_model stream;
      camera source;
      block_t block;
      bit [15:0] checksum;
      bit [31:0] first;
      bit [31:0] last;
      bit [63:0] block_id;
      int expected_id;
      u8 header[$];
      resend_frames++;
      model.top.counters[TOP_RESEND_REQUESTS]++;
      model.top.request_count++;
      expected_id = model.top.request_count % 65535;
      if (expected_id == 0) expected_id = 65535;

      // The stream whose destination registers the frame carries
      stream_index = -1;
      for (int c = 0; c < CONTEXTS; c++) begin
        stream = model.top.streams[port * STREAMS_PER_PORT_SLOTS + c];
        if (get48(bytes, 0) == {stream.destination_mac_high, stream.destination_mac_low} && get32(bytes, 30) == stream.destination_ip
            && get16(bytes, 36) == stream.destination_udp[15:0] && get16(bytes, 50) == stream.destination_udp[31:16]) begin
          stream_index = port * STREAMS_PER_PORT_SLOTS + c;
        end
      end
      if (stream_index < 0) begin
        fail($sformatf("resend frame on port %0d to %h %h:%0d matches no stream of that port", port, get48(bytes, 0),
                       get32(bytes, 30), get16(bytes, 36)));
        return;
      end

      // Fixed fields
      for (int i = 14; i < 34; i++) begin
        header.push_back(bytes[i]);
      end
      header[10] = 0;
      header[11] = 0;
      checksum = ~fold16(sum16(header, 0, 20));
      if (get48(bytes, 6) != {model.top.source_mac_high[port], model.top.source_mac_low[port]} || get16(bytes, 12) != 16'h0800
          || bytes[14] != 8'h45 || bytes[15] != 0 || get16(bytes, 16) != 16'd56 || get16(bytes, 20) != 16'h4000
          || bytes[22] != 8'd64 || bytes[23] != 8'd17 || get16(bytes, 24) != checksum
          || get32(bytes, 26) != model.top.source_ip[port] || get16(bytes, 34) != model.top.source_udp[port]
          || get16(bytes, 38) != 16'd36 || get16(bytes, 40) != 0 || bytes[42] != 8'h42 || bytes[43] != 8'h10
          || get16(bytes, 44) != 16'h0040 || get16(bytes, 46) != 16'd20 || get16(bytes, 52) != 0) begin
        fail($sformatf("resend frame %0d on port %0d has a wrong header field: %s", resend_frames, port, bytes_text(bytes)));
      end
      if (get16(bytes, 48) != 16'(expected_id) || get16(bytes, 18) != 16'(expected_id)) begin
        fail($sformatf("resend frame has request ID %0d and identification %0d; expected %0d", get16(bytes, 48), get16(bytes, 18),
                       expected_id));
      end

      // The run it asks for
      first = get32(bytes, 54);
      last = get32(bytes, 58);
      block_id = get64(bytes, 62);
      source = null;
      foreach (cameras[i]) begin
        if (cameras[i].port == port && cameras[i].stream == stream_index && cameras[i].generation == generation) begin
          source = cameras[i];
        end
      end
      if (source == null) begin
        fail($sformatf("resend frame for stream %0d, which has no camera", stream_index));
        return;
      end
      block = source.find_block(block_id);
      if (block == null || !block.open_port && !block.released) begin
        fail($sformatf("resend request from stream %0d for block %0d, never opened", stream_index, block_id));
        return;
      end
      source.requests_seen++;
      source.request_first.push_back(int'(first));
      source.request_last.push_back(int'(last));
      source.request_block.push_back(block_id);
      source.request_cycle.push_back(started);
      if (block.released && block.released_cycle + REQUEST_GRACE_CYCLES < started) begin
        fail($sformatf("resend request for packets %0d to %0d of %s after its release", first, last, block.name()));
      end
      if (first < 1 || last < first || last > block.expected + 1 || last - first >= 64) begin
        fail($sformatf("resend request for packets %0d to %0d of %s (E = %0d)", first, last, block.name(), block.expected));
        return;
      end
      for (int packet_id = int'(first); packet_id <= int'(last); packet_id++) begin
        if (block.marked[packet_id] && block.marked_cycle[packet_id] + REQUEST_GRACE_CYCLES < started) begin
          fail($sformatf("resend request for packet %0d of %s, counted at cycle %0d", packet_id, block.name(),
                         block.marked_cycle[packet_id]));
          break;
        end
      end
      if (verbose) begin
        note($sformatf("request %0d: camera %0d block %0d packets %0d to %0d", expected_id, source.index, block_id, first, last));
      end

      // The camera answers
      if (!source.answer) begin
        source.requests_ignored++;
        return;
      end
      for (int packet_id = int'(first); packet_id <= int'(last); packet_id++) begin
        for (int copy = 0; copy < source.copies; copy++) begin
          frame reply;
          reply = source.packet(block, packet_id, 1);
          reply.resent = 1;
          reply.not_before = core_cycle + source.answer_delay + copy * source.delayed_copy_gap;
          queue_frame(port, reply);
        end
      end
    endfunction

    function string bytes_text(ref u8 bytes[$]);
      string text;
      text = "";
      foreach (bytes[i]) begin
        text = {text, $sformatf("%h", bytes[i]), (i % 4 == 3) ? " " : ""};
      end
      return text;
    endfunction

    // End of a run: nothing left over
    function void final_checks();
      if (!ports_idle()) begin
        fail("frames left in the MAC queues");
      end
      if (!axi_idle()) begin
        fail($sformatf("%0d AXI bursts without data or response at the end", aw_bursts.size() + b_queue.size()));
      end
      if (resend_frame_open) begin
        fail("a resend frame is still open at the end");
      end
      foreach (model.top.streams[s]) begin
        if (model.top.streams[s].leader_records.size() != 0) begin
          fail($sformatf("stream %0d: %s has no leader record", s, model.top.streams[s].leader_records[0].name()));
        end
        if (model.top.streams[s].open_blocks.size() != 0) begin
          fail($sformatf("stream %0d: %s was never released", s, model.top.streams[s].open_blocks[0].name()));
        end
      end
    endfunction
  endclass

  environment env = new();

endpackage
