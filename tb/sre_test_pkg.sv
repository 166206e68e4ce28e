// Runs of the testbench
package sre_test_pkg;
  import sre_frame_pkg::*;
  import sre_model_pkg::*;
  import sre_env_pkg::*;

  class test_runner;
    virtual bench_pins pins;

    function new(virtual bench_pins bench);
      pins = bench;
    endfunction

    // Ring accesses

    task ring_do(ring_request request);
      env.ring_queue.push_back(request);
      while (!request.done) begin
        @(negedge pins.ring_clk);
      end
    endtask

    // One register access, checked against the model; expect_status -1 lets the model decide
    task reg_access(int node, bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] value,
                              input int expect_status = -1);
      ring_request request;
      int wanted;
      bit [31:0] model_value;
      bit known;
      request = new(node, write, address, data);
      ring_do(request);
      value = request.read_data;
      if (request.status < 0) begin
        fail($sformatf("ring access to %h at node %0d got no response", address, node));
        return;
      end
      wanted = (expect_status >= 0) ? expect_status : (env.model.register_exists(node, address) ? STATUS_DONE : STATUS_NO_REGISTER);
      if (request.status != wanted) begin
        fail($sformatf("ring %s of %h at node %0d: status %0d, expected %0d", write ? "write" : "read", address, node,
                       request.status, wanted));
      end
      if (request.response_type != (write ? 3 : 2) || request.response_address != address || write && request.read_data != data) begin
        fail($sformatf("ring response of type %0d for %h with data %h, to a %s of %h with %h", request.response_type,
                       request.response_address, request.read_data, write ? "write" : "read", address, data));
      end
      if (request.status == STATUS_DONE) begin
        void'(env.model.access(node, write, address, data, model_value, known));
        if (!write && known && value != model_value) begin
          fail($sformatf("register %h at node %0d reads %h, expected %h", address, node, value, model_value));
        end
      end
    endtask

    task reg_write(int node, bit [15:0] address, bit [31:0] data);
      bit [31:0] value;
      reg_access(node, 1, address, data, value);
    endtask

    task reg_read(int node, bit [15:0] address, output bit [31:0] value);
      reg_access(node, 0, address, 0, value);
    endtask

    task reg_check(int node, bit [15:0] address, bit [31:0] wanted);
      bit [31:0] value;
      reg_access(node, 0, address, 0, value);
      if (value != wanted) begin
        fail($sformatf("register %h at node %0d reads %h, expected %h", address, node, value, wanted));
      end
    endtask

    // Waiting

    task wait_cycles(int count);
      repeat (count) @(negedge pins.core_clk);
    endtask

    task wait_sent(longint limit);
      longint deadline;
      deadline = core_cycle + limit;
      while (!env.ports_idle() && core_cycle < deadline) begin
        @(negedge pins.core_clk);
      end
      if (!env.ports_idle()) begin
        fail($sformatf("frames not sent in time: %0d %0d %0d %0d queued, %0d later", env.mac_queue[0].size(), env.mac_queue[1].size(),
                       env.mac_queue[2].size(), env.mac_queue[3].size(), env.later.size()));
      end
    endtask

    task wait_released(block_t blocks[$], longint limit);
      longint deadline;
      bit all;
      deadline = core_cycle + limit;
      do begin
        repeat (16) @(negedge pins.core_clk);
        all = 1;
        foreach (blocks[i]) begin
          if (!blocks[i].released) begin
            all = 0;
          end
        end
      end while (!all && core_cycle < deadline && error_count < error_limit);
      foreach (blocks[i]) begin
        if (!blocks[i].released) begin
          fail($sformatf("%s not released in time (%0d of %0d packets counted)", blocks[i].name(), blocks[i].counted,
                         blocks[i].expected + 1));
          break;
        end
      end
    endtask

    task wait_quiet(longint limit = 200000);
      longint deadline;
      deadline = core_cycle + limit;
      while (!(env.ports_idle() && env.axi_idle() && !env.resend_frame_open && core_cycle > env.last_activity + 400)
             && core_cycle < deadline) begin
        repeat (8) @(negedge pins.core_clk);
      end
      if (core_cycle >= deadline) begin
        fail("the design did not go quiet");
      end
    endtask

    // Frames

    function frame flush_frame();
      frame_spec header;
      u8 body[$];
      frame result;
      header = new();
      for (int i = 0; i < 18; i++) begin
        body.push_back(8'(i));
      end
      result = header.assemble(body);
      result.generation = env.generation;
      result.label = "flush";
      return result;
    endfunction

    // After every core reset each parser discards up to the first tlast
    task send_flush();
      for (int k = 0; k < 4; k++) begin
        env.mac_queue[k].push_back(flush_frame());
      end
      wait_sent(20000);
    endtask

    function bit listed(int value, int list[$]);
      foreach (list[i]) begin
        if (list[i] == value) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void send_block(camera source, block_t block, int lose[$], int twice[$]);
      for (int packet_id = 0; packet_id <= block.expected + 1; packet_id++) begin
        if (!listed(packet_id, lose)) begin
          env.send_packet(source, block, packet_id);
          if (listed(packet_id, twice)) begin
            env.send_packet(source, block, packet_id);
          end
        end
      end
    endfunction

    function void send_whole(camera source, block_t block);
      int none[$];
      send_block(source, block, none, none);
    endfunction

    // Packets of several cameras on one port, in turn
    function void interleave(camera sources[$], int block_index);
      int most;
      block_t block;
      most = 0;
      foreach (sources[i]) begin
        if (sources[i].blocks[block_index].expected + 2 > most) begin
          most = sources[i].blocks[block_index].expected + 2;
        end
      end
      for (int packet_id = 0; packet_id < most; packet_id++) begin
        foreach (sources[i]) begin
          block = sources[i].blocks[block_index];
          if (packet_id <= block.expected + 1) begin
            env.send_packet(sources[i], block, packet_id);
          end
        end
      end
    endfunction

    // Block IDs rise with the number and have ones in every byte, in records, descriptors and resend frames
    function bit [63:0] block_id(int camera_index, int number);
      return {32'hB10C_0000 ^ (32'(camera_index) * 32'h0093_0A07), 32'h0000_1000 + 32'(number) * 32'h0105_0B1D};
    endfunction

    // Configuration

    task configure_port(int port, bit enable = 1);
      int node;
      node = node_of_port(port);
      reg_write(node, 16'h0001, {16'h0, env.port_mac[port][47:32]});
      reg_write(node, 16'h0002, env.port_mac[port][31:0]);
      reg_write(node, 16'h0003, env.port_ip[port]);
      reg_write(node, 16'h0004, {16'h0, env.port_udp[port]});
      if (enable) begin
        reg_write(node, 16'h0000, 32'h1);
      end
    endtask

    // A seed that puts the cameras of one port on distinct contexts; a camera may move to another source port.
    // Only the low 12 bits of the seed and of the folded tag decide the context. With placed at 0 or above, camera
    // i goes to context placed + i, so that runs can spread their resend frames over every stream.
    function bit [19:0] separating_seed(camera sources[$], bit [19:0] first, int placed = -1);
      bit [19:0] seed;
      bit used[CONTEXTS];
      bit clash;
      for (int attempt = 0; attempt < 64; attempt++) begin
        seed = first;
        for (int trial = 0; trial < 4096; trial++) begin
          clash = 0;
          foreach (used[c]) begin
            used[c] = 0;
          end
          foreach (sources[i]) begin
            if (used[context_of(sources[i].ip, sources[i].udp_port, seed)]
                || placed >= 0 && context_of(sources[i].ip, sources[i].udp_port, seed) != (placed + i) % CONTEXTS) begin
              clash = 1;
            end
            used[context_of(sources[i].ip, sources[i].udp_port, seed)] = 1;
          end
          if (!clash) begin
            return seed;
          end
          seed = seed + 20'h0_0001;
        end
        sources[attempt % sources.size()].udp_port += 16'h0101;
      end
      fail("no seed separates the cameras of a port");
      return first;
    endfunction

    task choose_seed(int port, bit [19:0] first = 0, int placed = -1);
      camera sources[$];
      bit [19:0] seed;
      foreach (env.cameras[i]) begin
        if (env.cameras[i].port == port && env.cameras[i].generation == env.generation && !env.cameras[i].unplaced) begin
          sources.push_back(env.cameras[i]);
        end
      end
      seed = separating_seed(sources, first, placed);
      if (seed != env.model.ports[port].seed) begin
        reg_write(node_of_port(port), 16'h0005, {12'h0, seed});
      end
    endtask

    // The ports' source fields of resend frames are written where a run checks them, and stay 0 elsewhere
    task configure_top(bit resend, int tick_cycles, int resend_timeout, int block_timeout, bit port_sources = 1);
      reg_write(NODE_TOP, 16'h0001, 32'(env.record_address() >> 12));
      if (tick_cycles != env.model.top.tick_cycles) begin
        reg_write(NODE_TOP, 16'h0003, 32'(tick_cycles));
      end
      if (resend_timeout != env.model.top.resend_timeout) begin
        reg_write(NODE_TOP, 16'h0004, 32'(resend_timeout));
      end
      if (block_timeout != env.model.top.block_timeout) begin
        reg_write(NODE_TOP, 16'h0005, 32'(block_timeout));
      end
      for (int k = 0; k < 4 && resend && port_sources; k++) begin
        reg_write(NODE_TOP, 16'(16'h0020 + 4 * k), 32'h0000_02AA);
        reg_write(NODE_TOP, 16'(16'h0021 + 4 * k), 32'h55C3_96E1 + 32'(k));
        reg_write(NODE_TOP, 16'(16'h0022 + 4 * k), env.port_ip[k]);
        reg_write(NODE_TOP, 16'(16'h0023 + 4 * k), 32'(16'hC35A + k));
      end
      if (resend) begin
        reg_write(NODE_TOP, 16'h0000, 32'h1);
      end
    endtask

    // Tag, payload size, credit, resend destination and page table entries of a camera's context
    task configure_camera(camera source, int credit, int slots, bit resend = 1, bit valid = 1);
      int node;
      bit [15:0] base;
      int first_slot;
      node = node_of_port(source.port);
      source.context_index = context_of(source.ip, source.udp_port, env.model.ports[source.port].seed);
      source.stream = env.model.stream_of(source.port, source.context_index);
      base = 16'(16'h0100 + 16 * source.context_index);
      reg_write(node, base, source.ip);
      reg_write(node, base + 16'h1, {valid, 15'h0, source.udp_port});
      reg_write(node, base + 16'h2, 32'(source.payload_size));
      if (credit > 0) begin
        reg_write(node, base + 16'h3, 32'(credit));
      end
      if (resend) begin
        reg_write(NODE_TOP, 16'(16'h0100 + 4 * source.stream), {16'h0, source.mac[47:32]});
        reg_write(NODE_TOP, 16'(16'h0101 + 4 * source.stream), source.mac[31:0]);
        reg_write(NODE_TOP, 16'(16'h0102 + 4 * source.stream), source.ip);
        reg_write(NODE_TOP, 16'(16'h0103 + 4 * source.stream), {source.channel, source.udp_port});
      end
      first_slot = env.model.ports[source.port].contexts[source.context_index].next_slot;
      if (slots > 0) begin
        reg_write(NODE_TOP, 16'h0006, 32'(source.stream * HOST_SLOTS + first_slot));
        for (int n = 0; n < slots; n++) begin
          if (first_slot + n == HOST_SLOTS) begin
            reg_write(NODE_TOP, 16'h0006, 32'(source.stream * HOST_SLOTS));
          end
          reg_write(NODE_TOP, 16'h0007, env.page_entry(source.stream, (first_slot + n) % HOST_SLOTS));
        end
      end
    endtask

    // Counters, once the design is quiet

    task check_port_counters(int port);
      int node;
      bit [31:0] value;
      bit [31:0] good;
      bit [31:0] no_page;
      port_model model;
      node = node_of_port(port);
      model = env.model.ports[port];
      reg_check(node, 16'h0006, PAGES);
      for (int address = 16'h0010; address <= 16'h001A; address++) begin
        reg_read(node, 16'(address), value);
        if (address == 16'h0010) good = value;
        if (address == 16'h001A) no_page = value;
      end
      if (model.uncertain > 0) begin
        if (good + no_page != 32'(model.good_packets + model.uncertain) || no_page == 0) begin
          fail($sformatf("port %0d: GOOD_PACKETS %0d and DROP_NO_PAGE %0d, expected %0d together with at least one drop", port, good,
                         no_page, model.good_packets + model.uncertain));
        end
      end
      foreach (env.cameras[i]) begin
        if (env.cameras[i].port == port && env.cameras[i].generation == env.generation && env.cameras[i].context_index >= 0) begin
          reg_read(node, 16'(16'h0104 + 16 * env.cameras[i].context_index), value);
        end
      end
    endtask

    // An uncontended read takes six cycles, so the longest one after any payload is six
    task check_top_counters();
      bit [31:0] value;
      bit [31:0] counters[9];
      reg_read(NODE_TOP, 16'h0002, value);
      for (int address = 16'h0010; address <= 16'h0018; address++) begin
        reg_read(NODE_TOP, 16'(address), counters[address - 16'h0010]);
      end
      check_racing(counters);
      if (env.payload_bytes > 0) begin
        reg_check(NODE_TOP, 16'h0008, 6);
      end
    endtask

    // Drops that a release in flight may have turned into NOT_OPEN: each is counted once, as one or the other.
    // The design is quiet, so every such packet has been decided and the model takes the counts it read.
    function void check_racing(bit [31:0] counters[9]);
      top_model top;
      int extra;
      int total;
      int wanted;
      top = env.model.top;
      if (top.racing_total() == 0) begin
        return;
      end
      extra = int'(counters[TOP_NOT_OPEN]) - top.counters[TOP_NOT_OPEN];
      if (extra < 0 || extra > top.racing_total()) begin
        fail($sformatf("NOT_OPEN is %0d; the model expects %0d and at most %0d more from releases in flight",
                       counters[TOP_NOT_OPEN], top.counters[TOP_NOT_OPEN], top.racing_total()));
      end
      total = extra;
      wanted = 0;
      foreach (counters[i]) begin
        if (i != TOP_NOT_OPEN && top.racing[i] > 0 && !(i == TOP_DUPLICATES && top.duplicates_unknown)) begin
          if (int'(counters[i]) > top.counters[i] || int'(counters[i]) < top.counters[i] - top.racing[i]) begin
            fail($sformatf("top counter %0d is %0d; the model expects %0d, or down to %0d with releases in flight", i,
                           counters[i], top.counters[i], top.counters[i] - top.racing[i]));
          end
          total += int'(counters[i]);
          wanted += top.counters[i];
        end
      end
      if (!top.duplicates_unknown && total != wanted) begin
        fail($sformatf("%0d packets raced a release; NOT_OPEN and the drop counters account for %0d", wanted, total));
      end
      foreach (counters[i]) begin
        if (top.racing[i] > 0 || i == TOP_NOT_OPEN) begin
          top.counters[i] = int'(counters[i]);
        end
        top.racing[i] = 0;
      end
    endfunction

    task check_all_counters();
      wait_quiet();
      if (verbose) begin
        note("quiet, reading the counters");
      end
      for (int k = 0; k < 4; k++) begin
        check_port_counters(k);
      end
      check_top_counters();
    endtask

    function void expect_requests(camera source, int first[$], int last[$]);
      string seen;
      seen = "";
      foreach (source.request_first[i]) begin
        seen = {seen, $sformatf(" %0d-%0d", source.request_first[i], source.request_last[i])};
      end
      if (source.request_first.size() != first.size()) begin
        fail($sformatf("camera %0d got %0d requests (%s), expected %0d", source.index, source.request_first.size(), seen, first.size()));
        return;
      end
      foreach (first[i]) begin
        if (source.request_first[i] != first[i] || source.request_last[i] != last[i]) begin
          fail($sformatf("camera %0d requests%s; request %0d should be %0d-%0d", source.index, seen, i, first[i], last[i]));
        end
      end
    endfunction

    // Resets

    task core_reset_assert();
      @(negedge pins.core_clk);
      pins.core_rst_n = 1'b0;
      env.core_reset_falls(core_cycle + 1);
    endtask

    task core_reset_release();
      @(negedge pins.core_clk);
      pins.core_rst_n = 1'b1;
      env.core_reset_rises(core_cycle + 1);
    endtask

    // Release between two ring edges, and a ring access that starts on the next one
    task core_reset_release_with(ring_request request);
      @(negedge pins.ring_clk);
      pins.core_rst_n = 1'b1;
      env.core_reset_rises(core_cycle + 1);
      env.ring_queue.push_back(request);
      while (!request.done) begin
        @(negedge pins.ring_clk);
      end
    endtask

    task wait_left_reset();
      longint deadline;
      deadline = core_cycle + 3000;
      while (!env.core_left_reset && core_cycle < deadline) begin
        @(negedge pins.core_clk);
      end
      if (!env.core_left_reset) begin
        fail("the design did not leave the core reset");
      end
    endtask

    task startup();
      bit [31:0] value;
      env.hold_aw = 1;
      env.hold_w = 1;
      env.hold_resend = 1;

      // The sequencers take the core reset only once idle or at the drain bound, so a four-state start needs a
      // falling edge of core_rst_n with the clock running to clear the bound's counter
      pins.core_rst_n = 1'b1;
      repeat (4) @(negedge pins.core_clk);
      pins.core_rst_n = 1'b0;
      env.ring_reset_request = 1;
      repeat (10) @(negedge pins.ring_clk);
      env.ring_reset_request = 0;
      repeat (2) @(negedge pins.ring_clk);
      env.ring_judge = 1;

      // The ring answers for the core domain while it is in reset
      reg_access(NODE_TOP, 0, 16'h0002, 0, value, STATUS_IN_RESET);
      reg_access(0, 0, 16'h0000, 0, value, STATUS_IN_RESET);

      // Longer than the sequencers' drain bound, with nothing ready, so that they leave an unknown start state
      while (core_cycle < 1150) begin
        @(negedge pins.core_clk);
      end
      core_reset_release();
      wait_left_reset();
      env.hold_aw = 0;
      env.hold_w = 0;
      env.hold_resend = 0;
      send_flush();
    endtask

    // Runs

    task test_workload();
      camera sources[$];
      camera on_port[$];
      block_t blocks[$];
      longint offered[4];
      real lowest;
      real share;
      bit [31:0] latency;
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 3; i++) begin
          sources.push_back(env.add_camera(k, 1452));
          sources[$].udp_checksum = (i != 1);
        end
        configure_port(k);
        choose_seed(k);
      end
      configure_top(0, 103, 1000, 20000);
      foreach (sources[i]) begin
        configure_camera(sources[i], 2, 2, 0);
        for (int n = 0; n < 2; n++) begin
          blocks.push_back(sources[i].add_block(block_id(sources[i].index, n), 2800, 2, 8));
        end
      end

      // Back-to-back frames at wire timing on every port
      for (int k = 0; k < 4; k++) begin
        env.wire_timing[k] = 1;
        offered[k] = 0;
        on_port.delete();
        foreach (sources[i]) begin
          if (sources[i].port == k) begin
            on_port.push_back(sources[i]);
            foreach (sources[i].blocks[n]) begin
              offered[k] += sources[i].blocks[n].total_bytes();
            end
          end
        end
        interleave(on_port, 0);
        interleave(on_port, 1);
      end
      wait_released(blocks, 120000);
      wait_quiet();

      // Payload delivered against payload offered, lowest port
      lowest = 1000.0;
      for (int k = 0; k < 4; k++) begin
        share = 100.0 * real'(env.payload_bytes_by_port[k]) / real'(offered[k]);
        if (share < lowest) begin
          lowest = share;
        end
      end
      $display("FIGURE line_rate_pct %0.2f", lowest);
      if (lowest < 100.0) begin
        fail($sformatf("line rate %0.2f%% of the payload offered", lowest));
      end
      reg_read(NODE_TOP, 16'h0008, latency);
      $display("FIGURE read_latency_cycles %0d", latency);
      if (latency == 0 || latency > 7) begin
        fail($sformatf("READ_LATENCY is %0d; the bound is 7", latency));
      end
      check_all_counters();
    endtask

    task test_loss();
      camera early_loss;
      camera holes;
      camera tail;
      camera disabled;
      camera spread;
      camera marking;
      block_t blocks[$];
      int lose[$];
      int none[$];
      int first[$];
      int last[$];
      early_loss = env.add_camera(0, 512);
      holes = env.add_camera(1, 256);
      tail = env.add_camera(2, 512);
      marking = env.add_camera(2, 512);
      disabled = env.add_camera(3, 512);
      spread = env.add_camera(3, 4);
      for (int k = 0; k < 4; k++) begin
        configure_port(k);
      end
      choose_seed(2);
      choose_seed(3);
      configure_top(1, 10, 150, 3000);
      configure_camera(early_loss, 2, 2);
      configure_camera(spread, 1, 1);
      configure_camera(holes, 3, 3);
      configure_camera(tail, 3, 3);
      configure_camera(marking, 1, 1);
      configure_camera(disabled, 2, 2);

      // Loss at the end of a block with the next block already started
      blocks.push_back(early_loss.add_block(block_id(early_loss.index, 1), 512, 10, 8));
      blocks.push_back(early_loss.add_block(block_id(early_loss.index, 2), 512, 10, 8));
      lose = '{9, 10};
      send_block(early_loss, blocks[0], lose, none);
      send_whole(early_loss, blocks[1]);

      // Several holes in one block
      blocks.push_back(holes.add_block(block_id(holes.index, 1), 256, 30, 8));
      lose = '{3, 7, 8, 15, 22, 29};
      send_block(holes, blocks[2], lose, none);

      // Last packets and trailer lost, no next block
      blocks.push_back(tail.add_block(block_id(tail.index, 1), 512, 6, 8));
      lose = '{5, 6, 7};
      send_block(tail, blocks[3], lose, none);

      // Two holes in different rows of the bitmap. The camera answers nothing until it is asked for the second
      // hole, which a round finds only by scanning on from the pointer past the first hole through a row with no
      // clear bit.
      spread.answer = 0;
      blocks.push_back(spread.add_block(block_id(spread.index, 1), 4, 130, 8));
      lose = '{5, 100};
      send_block(spread, blocks[4], lose, none);
      resent_with_status(marking, blocks);
      begin
        longint deadline;
        deadline = core_cycle + 40000;
        while (!listed(100, spread.request_first) && core_cycle < deadline) begin
          wait_cycles(8);
        end
        if (!listed(100, spread.request_first)) begin
          fail("no request for packet 100 while packet 5 was missing");
        end
      end
      spread.answer = 1;

      wait_released(blocks, 200000);
      first = '{9};
      last = '{10};
      expect_requests(early_loss, first, last);
      first = '{3, 7, 15, 22, 29};
      last = '{3, 8, 15, 22, 29};
      expect_requests(holes, first, last);

      // Rounds come every RESEND_TIMEOUT ticks, and a round takes a few cycles of its own
      for (int i = 1; i < holes.request_cycle.size(); i++) begin
        longint apart;
        longint rounds;
        apart = holes.request_cycle[i] - holes.request_cycle[i - 1];
        rounds = (apart + 750) / 1500;
        if (rounds == 0 || apart < rounds * 1500 - 10 || apart > rounds * 1580) begin
          fail($sformatf("requests %0d cycles apart, not a whole number of 1500-cycle rounds", apart));
        end
      end
      first = '{5};
      last = '{7};
      expect_requests(tail, first, last);
      first = '{3};
      last = '{3};
      expect_requests(marking, first, last);
      foreach (spread.request_first[i]) begin
        if (spread.request_first[i] != spread.request_last[i] || spread.request_first[i] != 5 && spread.request_first[i] != 100) begin
          fail($sformatf("camera %0d asked for packets %0d to %0d; only packets 5 and 100 are missing", spread.index,
                         spread.request_first[i], spread.request_last[i]));
        end
      end

      // Timed-out releases: the window checks and sweeps right after the base jumps
      reg_write(NODE_TOP, 16'h0005, 32'd400);
      jump_cases(tail, holes);

      // Resend off: the block times out, and the next one starts after its trailer
      reg_write(NODE_TOP, 16'h0000, 32'h0);
      blocks.delete();
      blocks.push_back(disabled.add_block(block_id(disabled.index, 1), 512, 4, 8));
      blocks[0].expect_status = 1;
      lose = '{4};
      send_block(disabled, blocks[0], lose, none);
      wait_released(blocks, 60000);

      // The block times out BLOCK_TIMEOUT ticks after its last new packet, the trailer
      if (verbose) begin
        note($sformatf("timed out %0d cycles after the trailer", blocks[0].released_cycle - blocks[0].marked_cycle[blocks[0].expected + 1]));
      end
      if (blocks[0].released_cycle - blocks[0].marked_cycle[blocks[0].expected + 1] < 400 * 10 - 10
          || blocks[0].released_cycle - blocks[0].marked_cycle[blocks[0].expected + 1] > 400 * 10 + 300) begin
        fail($sformatf("block released %0d cycles after its trailer; the timeout is 4000 cycles",
                       blocks[0].released_cycle - blocks[0].marked_cycle[blocks[0].expected + 1]));
      end
      blocks.push_back(disabled.add_block(block_id(disabled.index, 2), 512, 4, 8));
      send_whole(disabled, blocks[1]);
      wait_released(blocks, 60000);
      if (disabled.requests_seen != 0) begin
        fail("resend request sent while resend was disabled");
      end
      check_all_counters();
    endtask

    // A camera that answers with status GEV_STATUS_PACKET_RESEND and flags 0x0001; the resent packet is taken as
    // with status 0, so the block is released complete
    function void resent_with_status(camera source, ref block_t blocks[$]);
      int lose[$];
      int none[$];
      source.resent_status = 16'h0100;
      source.resent_flags = 16'h0001;
      blocks.push_back(source.add_block(block_id(source.index, 1), 512, 6, 8));
      lose = '{3};
      send_block(source, blocks[blocks.size() - 1], lose, none);
    endfunction

    task test_duplicates();
      camera doubled;
      camera late;
      block_t blocks[$];
      int lose[$];
      int twice[$];
      int first[$];
      int last[$];
      int alias_id;
      camera stale;
      camera twin;
      doubled = env.add_camera(0, 256);
      late = env.add_camera(1, 4);
      stale = env.add_camera(2, 256);
      twin = env.add_camera(3, 4);
      for (int k = 0; k < 4; k++) begin
        configure_port(k);
      end
      configure_top(1, 10, 150, 3000, 0);
      configure_camera(doubled, 1, 1);
      configure_camera(late, 2, 2);
      configure_camera(stale, 2, 2);
      configure_camera(twin, 2, 2);

      // One packet twice, held back by the host so that both descriptors meet at the top
      blocks.push_back(twin.add_block(block_id(twin.index, 1), 4, 4, 8));
      env.send_packet(twin, blocks[0], 0);
      while (!blocks[0].leader_recorded && error_count < error_limit) begin
        wait_cycles(16);
      end
      env.hold_aw = 1;
      env.hold_w = 1;
      env.send_packet(twin, blocks[0], 1);
      env.send_packet(twin, blocks[0], 1);
      wait_sent(5000);
      wait_cycles(100);
      env.hold_aw = 0;
      env.hold_w = 0;
      for (int packet_id = 2; packet_id <= 5; packet_id++) begin
        env.send_packet(twin, blocks[0], packet_id);
      end
      wait_released(blocks, 20000);
      blocks.delete();

      // A copy of packet 1 right behind the trailer that completes the block, while slow B responses hold the
      // block's release at the top. The copy reaches the top before the release, so it counts as a duplicate.
      env.b_delay = 400;
      blocks.push_back(twin.add_block(block_id(twin.index, 2), 4, 2, 8));
      send_whole(twin, blocks[0]);
      env.send_packet(twin, blocks[0], 1);
      wait_released(blocks, 20000);
      env.b_delay = 6;
      blocks.delete();

      // Duplicates behind a hole and a loss later in the block
      blocks.push_back(doubled.add_block(block_id(doubled.index, 1), 256, 12, 8));
      lose = '{2, 9};
      twice = '{3, 6, 13};
      send_block(doubled, blocks[0], lose, twice);

      // A second reply for packet 5 after the window base moved past it
      blocks.push_back(late.add_block(block_id(late.index, 1), 4, 20, 8));
      lose = '{5, 12};
      twice.delete();
      send_block(late, blocks[1], lose, twice);
      wait_until_requested(late, 1, 60000);
      env.queue_frame(late.port, late_copy(late, blocks[1], 5, 700));
      wait_released(blocks, 120000);
      first = '{2, 9};
      last = '{2, 9};
      expect_requests(doubled, first, last);
      first = '{5, 12};
      last = '{5, 12};
      expect_requests(late, first, last);

      // The number that the late copy would alias, W above it, must count as new; the block then times out
      reg_write(NODE_TOP, 16'h0005, 32'd400);

      // A leader of a block that timed out comes again: it is stale and opens nothing
      stale.answer = 0;
      blocks.push_back(stale.add_block(block_id(stale.index, 1), 256, 2, 8));
      blocks[2].expect_status = 1;
      env.send_packet(stale, blocks[2], 0);

      late.answer = 0;
      blocks.push_back(late.add_block(block_id(late.index, 2), 4, WINDOW + 10, 8));
      blocks[3].expect_status = 1;
      alias_id = 4 + WINDOW - blocks[1].expected;
      env.send_packet(late, blocks[3], 0);
      for (int packet_id = alias_id - 1; packet_id <= alias_id + 1; packet_id++) begin
        env.send_packet(late, blocks[3], packet_id);
      end
      wait_released(blocks, 60000);
      if (blocks[3].counted != 3) begin
        fail($sformatf("the packets around number W + 4 counted %0d times, expected 3", blocks[3].counted));
      end
      env.send_packet(stale, blocks[2], 0);
      stale.answer = 1;
      blocks.push_back(stale.add_block(block_id(stale.index, 2), 256, 2, 8));
      send_whole(stale, blocks[4]);
      wait_released(blocks, 20000);
      check_all_counters();
    endtask

    // A block released by timeout with packets of the next one already received, and a packet
    // W above the old base that arrives right after the jump
    task jump_cases(camera sweep, camera ahead);
      block_t blocks[$];
      longint deadline;
      bit sweep_sent;
      bit ahead_sent;
      frame keep_alive;
      sweep_sent = 0;
      ahead_sent = 0;
      sweep.answer = 0;
      ahead.answer = 0;
      blocks.push_back(sweep.add_block(block_id(sweep.index, 2), 512, 2, 8));
      blocks.push_back(sweep.add_block(block_id(sweep.index, 3), 512, 2, 8));
      blocks.push_back(ahead.add_block(block_id(ahead.index, 2), 256, 2, 8));
      blocks.push_back(ahead.add_block(block_id(ahead.index, 3), 256, WINDOW + 176, 8));
      blocks[0].expect_status = 1;
      blocks[2].expect_status = 1;
      blocks[3].expect_status = 1;
      env.send_packet(sweep, blocks[0], 0);
      env.send_packet(sweep, blocks[0], 1);
      env.send_packet(sweep, blocks[0], 3);
      env.send_packet(sweep, blocks[1], 0);
      env.send_packet(sweep, blocks[1], 1);
      env.send_packet(ahead, blocks[2], 0);
      env.send_packet(ahead, blocks[3], 0);
      keep_alive = ahead.packet(blocks[3], 1);
      keep_alive.not_before = core_cycle + 2000;
      env.queue_frame(ahead.port, keep_alive);
      deadline = core_cycle + 60000;
      while (!(sweep_sent && ahead_sent) && core_cycle < deadline) begin
        @(negedge pins.core_clk);
        if (blocks[0].released && !sweep_sent) begin
          env.send_packet(sweep, blocks[1], 2);
          env.send_packet(sweep, blocks[1], 3);
          sweep_sent = 1;
        end
        if (blocks[2].released && !ahead_sent) begin
          env.send_packet(ahead, blocks[3], WINDOW);
          ahead_sent = 1;
        end
      end
      wait_released(blocks, 60000);
      if (blocks[1].counted != 3 || blocks[3].counted != 2) begin
        fail($sformatf("after the jumps the next blocks counted %0d and %0d packets, expected 3 and 2", blocks[1].counted,
                       blocks[3].counted));
      end
      foreach (sweep.request_block[i]) begin
        if (sweep.request_block[i] == blocks[0].id && sweep.request_cycle[i] > blocks[0].released_cycle + 100) begin
          fail("resend request for a block after its timed-out release");
        end
      end
      sweep.answer = 1;
      ahead.answer = 1;
    endtask

    task wait_until_requested(camera source, int count, longint limit);
      longint deadline;
      deadline = core_cycle + limit;
      while (source.requests_seen < count && core_cycle < deadline) begin
        repeat (8) @(negedge pins.core_clk);
      end
      if (source.requests_seen < count) begin
        fail($sformatf("camera %0d: %0d requests seen, expected %0d", source.index, source.requests_seen, count));
      end
    endtask

    function frame late_copy(camera source, block_t block, int packet_id, int delay);
      frame result;
      result = source.packet(block, packet_id);
      result.resent = 1;
      result.not_before = core_cycle + delay;
      return result;
    endfunction

    task test_sources();
      camera first_camera;
      camera lossy;
      camera kept;
      camera collided;
      camera stranger;
      camera unset;
      camera pair[$];
      block_t blocks[$];
      int lose[$];
      int none[$];
      int first[$];
      int last[$];
      bit [19:0] seed;
      int old_context;
      bit [31:0] value;

      // Two cameras on one port, loss on the second
      first_camera = env.add_camera(0, 512);
      lossy = env.add_camera(0, 512);
      unset = env.add_camera(0, 256);
      stranger = env.add_camera(0, 256);
      stranger.unplaced = 1;
      configure_port(0);
      choose_seed(0);
      configure_top(1, 10, 300, 4000);
      configure_camera(first_camera, 1, 1);
      configure_camera(lossy, 1, 1);
      blocks.push_back(first_camera.add_block(block_id(first_camera.index, 1), 512, 6, 8));
      blocks.push_back(lossy.add_block(block_id(lossy.index, 1), 512, 6, 8));
      pair.push_back(first_camera);
      pair.push_back(lossy);
      for (int packet_id = 0; packet_id <= 7; packet_id++) begin
        env.send_packet(first_camera, blocks[0], packet_id);
        if (packet_id != 2 && packet_id != 5) begin
          env.send_packet(lossy, blocks[1], packet_id);
        end
      end

      // Two cameras whose tags collide under one seed
      kept = env.add_camera(2, 256);
      collided = env.add_camera(2, 256);
      seed = 20'h2_4680;
      while (context_of(kept.ip, kept.udp_port, seed) != context_of(collided.ip, collided.udp_port, seed)) begin
        collided.udp_port = collided.udp_port + 16'd1;
      end
      configure_port(2);
      reg_write(node_of_port(2), 16'h0005, {12'h0, seed});
      configure_camera(kept, 2, 2);
      blocks.push_back(kept.add_block(block_id(kept.index, 1), 256, 4, 8));
      blocks.push_back(collided.add_block(block_id(collided.index, 1), 256, 4, 8));
      collided.context_index = context_of(collided.ip, collided.udp_port, seed);
      send_whole(kept, blocks[2]);
      send_whole(collided, blocks[3]);

      // An unknown source, and a tag whose valid bit is 0
      configure_camera(unset, 1, 1, 1, 0);
      blocks.push_back(stranger.add_block(block_id(stranger.index, 1), 256, 2, 8));
      blocks.push_back(unset.add_block(block_id(unset.index, 1), 256, 2, 8));
      env.send_packet(stranger, blocks[4], 3);
      env.send_packet(unset, blocks[5], 0);

      wait_sent(60000);
      blocks.delete();
      blocks.push_back(first_camera.blocks[0]);
      blocks.push_back(lossy.blocks[0]);
      blocks.push_back(kept.blocks[0]);
      wait_released(blocks, 100000);
      if (collided.blocks[0].open_port || stranger.blocks[0].open_port || unset.blocks[0].open_port) begin
        fail("a block of an unmatched source was opened");
      end
      first = '{2, 5};
      last = '{2, 5};
      expect_requests(lossy, first, last);
      first.delete();
      last.delete();
      expect_requests(first_camera, first, last);
      wait_quiet();

      // A seed that separates them; both cameras move to their new contexts
      old_context = kept.context_index;
      do begin
        seed = seed + 20'h0_0F0F;
      end while (context_of(kept.ip, kept.udp_port, seed) == context_of(collided.ip, collided.udp_port, seed));
      reg_write(node_of_port(2), 16'h0005, {12'h0, seed});
      reg_write(node_of_port(2), 16'(16'h0101 + 16 * old_context), 32'h0);
      configure_camera(kept, 1, 1);
      configure_camera(collided, 1, 1);
      blocks.delete();
      blocks.push_back(kept.add_block(block_id(kept.index, 2), 256, 4, 8));
      blocks.push_back(collided.add_block(block_id(collided.index, 2), 256, 4, 8));
      pair.delete();
      pair.push_back(kept);
      pair.push_back(collided);
      interleave(pair, 1);
      wait_released(blocks, 60000);
      wait_quiet();

      leader_bursts();
      check_all_counters();
      reg_read(node_of_port(2), 16'(16'h0104 + 16 * old_context), value);
    endtask

    // Four cameras on each of ports 1 and 3, two of them with a block open. The host holds its writes, so the top
    // stops taking descriptors, and payload packets fill the way to it: seven on port 3, which reach as far as the
    // scatter engine, and then three on port 1. Four leaders then wait back to back on each port, each with an E of
    // its own, and none of them is dropped. Their payloads follow once the host takes writes again. Two stale
    // leaders on port 1 move its burst two entries on in the leader queue, so that between the two ports every
    // entry holds a waiting leader while a later one's E is computed.
    task leader_bursts();
      camera burst[2][$];
      block_t opened[2][$];
      block_t leading[2][$];
      block_t blocks[$];
      int port;

      // The idle rounds during the hold would ask for packets not sent yet
      reg_write(NODE_TOP, 16'h0000, 32'h0);
      for (int side = 0; side < 2; side++) begin
        port = 2 * side + 1;
        configure_port(port);
        for (int i = 0; i < 4; i++) begin
          burst[side].push_back(env.add_camera(port, 64));
        end
        choose_seed(port);
        foreach (burst[side][i]) begin
          configure_camera(burst[side][i], (i < 2) ? 2 : 1, (i < 2) ? 2 : 1, 0);
        end
        opened[side].push_back(burst[side][0].add_block(block_id(burst[side][0].index, 1), 64, 8, 8));
        opened[side].push_back(burst[side][1].add_block(block_id(burst[side][1].index, 1), 64, 1, 8));
        for (int i = 0; i < 4; i++) begin
          leading[side].push_back(burst[side][i].add_block(block_id(burst[side][i].index, 2), 64, 2 + i, 8));
        end
        env.send_packet(burst[side][0], opened[side][0], 0);
        env.send_packet(burst[side][1], opened[side][1], 0);
        if (port == 1) begin
          env.send_packet(burst[side][1], opened[side][1], 0);
          env.send_packet(burst[side][1], opened[side][1], 0);
        end
        blocks.push_back(opened[side][0]);
        blocks.push_back(opened[side][1]);
      end
      while (!(blocks[0].leader_recorded && blocks[1].leader_recorded && blocks[2].leader_recorded
               && blocks[3].leader_recorded) && error_count < error_limit) begin
        wait_cycles(16);
      end
      wait_sent(5000);
      env.hold_aw = 1;
      env.hold_w = 1;
      for (int side = 1; side >= 0; side--) begin
        for (int packet_id = 1; packet_id <= ((side == 1) ? 7 : 3); packet_id++) begin
          env.send_packet(burst[side][0], opened[side][0], packet_id);
        end
        wait_sent(5000);
      end
      for (int side = 0; side < 2; side++) begin
        foreach (leading[side][i]) begin
          env.send_packet(burst[side][i], leading[side][i], 0);
        end
      end
      wait_sent(5000);
      wait_cycles(400);
      env.hold_aw = 0;
      env.hold_w = 0;
      for (int side = 0; side < 2; side++) begin
        for (int packet_id = (side == 1) ? 8 : 4; packet_id <= 9; packet_id++) begin
          env.send_packet(burst[side][0], opened[side][0], packet_id);
        end
        env.send_packet(burst[side][1], opened[side][1], 1);
        env.send_packet(burst[side][1], opened[side][1], 2);
        foreach (leading[side][i]) begin
          for (int packet_id = 1; packet_id <= leading[side][i].expected + 1; packet_id++) begin
            env.send_packet(burst[side][i], leading[side][i], packet_id);
          end
          blocks.push_back(leading[side][i]);
        end
      end
      wait_released(blocks, 40000);
    endtask

    task test_boundaries();
      camera odd;
      camera aligned;
      camera twelve_bit;
      camera ignored;
      camera malformed;
      camera crowded;
      camera ahead;
      camera overtaken;
      camera strided;
      block_t newer;
      block_t older;
      block_t blocks[$];
      block_t waiting[$];
      int lose[$];
      int none[$];
      int first[$];
      int last[$];
      odd = env.add_camera(0, 1452);
      aligned = env.add_camera(0, 1000);
      twelve_bit = env.add_camera(0, 600);
      ahead = env.add_camera(0, 4);
      ignored = env.add_camera(1, 256);
      strided = env.add_camera(1, 16'hC0A4);
      malformed = env.add_camera(2, 256);
      overtaken = env.add_camera(2, 256);
      crowded = env.add_camera(3, 256);
      for (int k = 0; k < 4; k++) begin
        configure_port(k);
        choose_seed(k);
      end
      configure_top(1, 10, 150, 1000);
      configure_camera(odd, 1, 1);
      configure_camera(aligned, 1, 1);
      configure_camera(twelve_bit, 1, 1);
      configure_camera(ahead, 2, 2);
      configure_camera(ignored, 2, 2);
      configure_camera(malformed, 1, 1);
      configure_camera(overtaken, 2, 1);
      configure_camera(crowded, 4, 3);
      configure_camera(strided, 1, 1);

      blocks.push_back(odd.add_block(block_id(odd.index, 1), 6141, 1, 8));
      blocks.push_back(aligned.add_block(block_id(aligned.index, 1), 3001, 1, 8));
      blocks.push_back(twelve_bit.add_block(block_id(twelve_bit.index, 1), 100, 30, 12));

      // Packets at base + W and beyond while packet 1 is missing; the block times out
      ahead.answer = 0;
      blocks.push_back(ahead.add_block(block_id(ahead.index, 1), 4, WINDOW + 76, 8));
      blocks[3].expect_status = 1;
      for (int packet_id = 0; packet_id <= 5; packet_id++) begin
        if (packet_id != 1) begin
          env.send_packet(ahead, blocks[3], packet_id);
        end
      end
      for (int packet_id = WINDOW + 1; packet_id <= WINDOW + 4; packet_id++) begin
        env.send_packet(ahead, blocks[3], packet_id);
      end
      env.send_packet(ahead, blocks[3], WINDOW + 77);

      // Short last packets, every host byte checked, behind the sparse block on the same port
      send_whole(odd, blocks[0]);
      send_whole(aligned, blocks[1]);
      send_whole(twelve_bit, blocks[2]);

      // Late resend after the block timed out and its successor took the same packet ID
      ignored.answer = 0;
      blocks.push_back(ignored.add_block(block_id(ignored.index, 1), 256, 10, 8));
      blocks.push_back(ignored.add_block(block_id(ignored.index, 2), 256, 10, 8));
      blocks[4].expect_status = 1;
      lose = '{3};
      send_block(ignored, blocks[4], lose, none);

      // Payload ID 0, an ID above E and a trailer with the wrong ID
      blocks.push_back(malformed.add_block(block_id(malformed.index, 1), 256, 6, 8));
      for (int packet_id = 0; packet_id <= 6; packet_id++) begin
        env.send_packet(malformed, blocks[6], packet_id);
      end
      env.queue_frame(malformed.port, malformed_payload(malformed, blocks[6], 0));
      env.queue_frame(malformed.port, malformed_payload(malformed, blocks[6], 9));
      env.queue_frame(malformed.port, with_source(malformed.trailer(blocks[6], 5, malformed.spec()), malformed, blocks[6], 5));
      env.send_packet(malformed, blocks[6], 7);

      // A third leader while two blocks are open
      crowded.answer = 0;
      blocks.push_back(crowded.add_block(block_id(crowded.index, 1), 256, 6, 8));
      blocks.push_back(crowded.add_block(block_id(crowded.index, 2), 256, 6, 8));
      blocks.push_back(crowded.add_block(block_id(crowded.index, 3), 256, 6, 8));
      lose = '{2};
      send_block(crowded, blocks[7], lose, none);
      send_block(crowded, blocks[8], lose, none);
      send_whole(crowded, blocks[9]);

      // A payload size above 48 KB with packets of 100 bytes, each a whole payload size after the one before
      blocks.push_back(strided.add_block(block_id(strided.index, 1), 16'hC0A4, 3, 8));
      blocks[$].shorten(100);
      send_whole(strided, blocks[$]);

      // A leader that comes after a newer block's leader is stale, and so are its packets
      newer = overtaken.add_block(block_id(overtaken.index, 2), 256, 2, 8);
      older = overtaken.add_block(block_id(overtaken.index, 1), 256, 2, 8);
      env.send_packet(overtaken, newer, 0);
      env.send_packet(overtaken, newer, 1);
      env.send_packet(overtaken, older, 0);
      env.send_packet(overtaken, older, 1);
      env.send_packet(overtaken, newer, 2);
      env.send_packet(overtaken, newer, 3);

      // Successor of the ignored block, well after it
      wait_cycles(5000);
      send_whole(ignored, blocks[5]);
      wait_until_requested(crowded, 2, 40000);
      crowded.answer = 1;
      waiting.push_back(blocks[7]);
      waiting.push_back(blocks[8]);
      wait_released(waiting, 60000);
      if (blocks[9].open_port || !blocks[9].refused) begin
        fail("the third block was not refused");
      end

      // The third block again, with a resent leader while it is open
      send_frames_of(crowded, blocks[9], 1);
      waiting.delete();
      waiting.push_back(blocks[4]);
      waiting.push_back(blocks[5]);
      waiting.push_back(blocks[9]);
      wait_released(waiting, 80000);
      if (blocks[9].slot != 2) begin
        fail($sformatf("the third block opened on slot %0d, expected 2", blocks[9].slot));
      end

      // The late packet of the released block, and a block after the one that timed out at base + W
      env.send_packet(ignored, blocks[4], 3);
      blocks.push_back(newer);
      wait_released(blocks, 200000);
      if (older.open_port || older.leader_recorded) begin
        fail("a leader older than the context's newest block opened a block");
      end
      // Packet 1 alone, then from the pointer past it, up to base + W in a round without new packets
      if (ahead.request_first.size() < 3 || ahead.request_first[0] != 1 || ahead.request_last[0] != 1
          || ahead.request_first[1] != 6 || ahead.request_last[1] != 69 || ahead.request_first[2] != 70
          || ahead.request_last[2] != 133) begin
        fail("the sparse block's first requests are not for packet 1 alone, 6 to 69 and 70 to 133");
      end
      ahead.answer = 1;
      blocks.delete();
      blocks.push_back(ahead.add_block(block_id(ahead.index, 2), 4, 6, 8));
      send_whole(ahead, blocks[0]);
      wait_released(blocks, 20000);
      check_all_counters();
    endtask

    function frame malformed_payload(camera source, block_t block, int packet_id);
      frame result;
      result = source.payload(block, packet_id, block.payload_size, source.spec());
      result.source = source;
      result.block = block;
      result.generation = source.generation;
      return result;
    endfunction

    // A whole block, its leader sent twice
    function void send_frames_of(camera source, block_t block, int leader_copies);
      for (int i = 0; i < leader_copies; i++) begin
        env.send_packet(source, block, 0);
      end
      env.send_packet(source, block, 0);
      for (int packet_id = 1; packet_id <= block.expected + 1; packet_id++) begin
        env.send_packet(source, block, packet_id);
      end
    endfunction

    task test_errors();
      camera good;
      camera wide;
      camera empty;
      camera stranger;
      camera unset;
      camera starved;
      camera off_port;
      block_t block;
      block_t other;
      frame_spec header;
      frame item;
      u8 body[$];
      ring_request request;
      bit [31:0] value;

      // Reset values and field widths
      reg_check(0, 16'h0006, PAGES);
      reg_check(NODE_TOP, 16'h0003, 103);
      reg_check(NODE_TOP, 16'h0004, 1000);
      reg_check(NODE_TOP, 16'h0005, 20000);
      reg_check(NODE_TOP, 16'h0103, 3956);
      reg_check(NODE_TOP, 16'h0008, 0);
      reg_write(3, 16'h0001, 32'hFFFF_FFFF);
      reg_write(3, 16'h0005, 32'hFFFF_FFFF);
      reg_write(3, 16'h0102, 32'hFFFF_FFFF);
      reg_write(3, 16'h0103, 32'h7F);
      reg_write(4, 16'h0000, 32'hFFFF_FFFE);
      reg_write(NODE_TOP, 16'h0003, 32'hFFFF_FF0A);
      reg_write(NODE_TOP, 16'h0004, 32'hFFFF_0096);
      reg_write(NODE_TOP, 16'h0006, 32'hFFFF_FFFF);
      reg_write(NODE_TOP, 16'h0020, 32'hFFFF_FFFF);
      reg_write(NODE_TOP, 16'h0100, 32'hFFFF_FFFF);
      reg_check(3, 16'h0001, 32'h0000_FFFF);
      reg_check(3, 16'h0005, 32'h000F_FFFF);
      reg_check(3, 16'h0102, 32'h0000_FFFC);
      reg_check(3, 16'h0103, HOST_SLOTS);
      reg_check(4, 16'h0000, 32'h0);
      reg_check(NODE_TOP, 16'h0003, 32'h0A);
      reg_check(NODE_TOP, 16'h0004, 32'h96);
      reg_check(NODE_TOP, 16'h0006, 32'h3FF);
      reg_check(NODE_TOP, 16'h0020, 32'hFFFF);
      reg_check(NODE_TOP, 16'h0100, 32'hFFFF);

      // PAGE_INDEX moves on after a read of PAGE_DATA as after a write
      reg_write(NODE_TOP, 16'h0006, 32'd5);
      reg_write(NODE_TOP, 16'h0007, 32'h0ABC_DEF1);
      reg_check(NODE_TOP, 16'h0006, 6);
      reg_write(NODE_TOP, 16'h0006, 32'd5);
      reg_check(NODE_TOP, 16'h0007, 32'h0ABC_DEF1);
      reg_check(NODE_TOP, 16'h0006, 6);

      // Registers that do not exist, and a request that no node takes
      reg_read(0, 16'h0007, value);
      reg_read(1, 16'(16'h0100 + 16 * CONTEXTS), value);
      reg_read(3, 16'h0105, value);
      reg_read(NODE_TOP, 16'h0009, value);
      reg_read(NODE_TOP, 16'h0030, value);
      request = new(0, 0, 16'h0000, 0);
      request.hop = 6;
      ring_do(request);
      if (request.response_type != 0 || request.response_hop != 1 || request.response_address != 16'h0000) begin
        fail($sformatf("request with hop count 6 left the ring as type %0d hop %0d", request.response_type, request.response_hop));
      end

      // Five nodes of two ring cycles and the top's input register; the first byte goes out one edge after it is
      // driven and is sampled one edge late
      if (request.answered_cycle - request.started_cycle != 12) begin
        fail($sformatf("a request passed the ring in %0d cycles; five nodes of two cycles and one input register take 11",
                       request.answered_cycle - request.started_cycle - 1));
      end

      // Port 0 takes frames, port 1 stays disabled
      good = env.add_camera(0, 512);
      wide = env.add_camera(0, 2000);
      empty = env.add_camera(0, 512);
      starved = env.add_camera(3, 512);
      unset = env.add_camera(3, 512);
      stranger = env.add_camera(3, 512);
      stranger.unplaced = 1;
      off_port = env.add_camera(1, 512);
      configure_port(0);
      configure_port(1, 0);
      configure_port(3);
      choose_seed(0);
      choose_seed(3);
      configure_top(0, 10, 150, 3000);
      configure_camera(good, 1, 1, 0);
      configure_camera(wide, 0, 0, 0);
      empty.payload_size = 0;
      configure_camera(empty, 1, 0, 0);
      configure_camera(starved, 0, 0, 0);
      configure_camera(unset, 1, 0, 0, 0);
      empty.payload_size = 512;

      block = good.add_block(block_id(good.index, 1), 1541, 1, 8);

      // Frames at one beat a cycle, ending 100 cycles apart or more, which the parser takes without a drop
      env.wire_timing[0] = 0;
      env.frame_gap[0] = 100;

      // Leader to broadcast, accepted
      header = good.spec();
      header.destination_mac = 48'hFFFF_FFFF_FFFF;
      item = good.leader(block, header);
      tag_frame(item, good, block, 0);
      env.queue_frame(0, item);

      // Disabled port
      other = off_port.add_block(block_id(off_port.index, 1), 512, 2, 8);
      env.send_packet(off_port, other, 0);
      env.send_packet(off_port, other, 1);

      // MAC error
      item = good.packet(block, 1);
      item.tuser = 1;
      env.queue_frame(0, item);

      // Ethernet
      header = good.spec();
      header.destination_mac = 48'h02_1E_55_00_00_1F;
      send_faulty(good, block, 1, header);
      header = good.spec();
      header.ethertype = 16'h86DD;
      send_faulty(good, block, 1, header);

      // IPv4
      header = good.spec();
      header.version_ihl = 8'h65;
      send_faulty(good, block, 1, header);
      header = good.spec();
      header.version_ihl = 8'h46;
      send_faulty(good, block, 1, header);
      header = good.spec();
      header.corrupt_ip_checksum = 1;
      send_faulty(good, block, 1, header);
      header = good.spec();
      header.flags_fragment = 16'h2000;
      send_faulty(good, block, 1, header);
      header = good.spec();
      header.flags_fragment = 16'h4001;
      send_faulty(good, block, 1, header);
      header = good.spec();
      header.protocol = 8'd6;
      send_faulty(good, block, 1, header);
      header = good.spec();
      header.destination_ip = env.port_ip[0] ^ 32'h0000_0100;
      send_faulty(good, block, 1, header);
      header = good.spec();
      header.destination_ip = env.port_ip[0] ^ 32'h0100_0000;
      send_faulty(good, block, 1, header);
      header = good.spec();
      header.total_length_override = 20;
      header.udp_length_override = 0;
      send_faulty(good, block, 1, header);
      header = good.spec();
      header.total_length_extra = 8;
      header.udp_length_override = 512 + 28 + 8;
      send_faulty(good, block, 1, header);

      // UDP
      header = good.spec();
      header.destination_port = env.port_udp[0] + 16'd1;
      send_faulty(good, block, 1, header);
      header = good.spec();
      header.udp_length_override = 512 + 28 + 2;
      send_faulty(good, block, 1, header);
      header = good.spec();
      header.udp_checksum = 1;
      header.corrupt_udp_checksum = 1;
      send_faulty(good, block, 1, header);

      // GVSP header
      send_gvsp(good, block, 16'h0001, 8'h83, 1, 512);
      send_gvsp(good, block, 16'h0000, 8'h03, 1, 512);
      send_gvsp(good, block, 16'h0000, 8'h84, 1, 512);
      send_gvsp(good, block, 16'h0000, 8'h80, 1, 512);
      body.delete();
      for (int i = 0; i < 12; i++) begin
        body.push_back(8'(i));
      end
      header = good.spec();
      header.padding = 6;
      item = header.assemble(body);
      tag_frame(item, good, block, 1);
      env.queue_frame(0, item);

      // Leaders the partition must refuse as GVSP
      send_leader(good, block, 1, 512, 4, 36);
      send_leader(good, block, 0, 65536, 1, 36);
      send_leader(good, block, 0, 0, 4, 36);
      send_leader(good, block, 0, 65535, 600, 36);
      send_leader(good, block, 0, 512, 4, 30);
      other = empty.add_block(block_id(empty.index, 1), 512, 2, 8);
      env.send_packet(empty, other, 0);

      // Payload longer than its context's size, and longer than 1,536 bytes
      env.queue_frame(0, with_source(good.payload(block, 2, 516, good.spec()), good, block, 2));
      other = wide.add_block(block_id(wide.index, 1), 2000, 2, 8);
      env.queue_frame(0, with_source(wide.payload(other, 1, 1600, wide.spec()), wide, other, 1));

      // No matching tag
      other = stranger.add_block(block_id(stranger.index, 1), 512, 2, 8);
      env.send_packet(stranger, other, 3);
      other = unset.add_block(block_id(unset.index, 1), 512, 2, 8);
      env.send_packet(unset, other, 0);

      // No credit, and blocks that are not open
      other = starved.add_block(block_id(starved.index, 1), 512, 2, 8);
      env.send_packet(starved, other, 0);
      env.send_packet(starved, other, 1);
      other = good.add_block(block_id(good.index, 99), 512, 2, 8);
      env.send_packet(good, other, 1);

      // The good block: a padded short packet, a checked UDP sum, all lanes of tkeep
      header = good.spec();
      header.udp_checksum = 1;
      item = good.payload(block, 1, 512, header);
      env.queue_frame(0, with_source(item, good, block, 1));
      header = good.spec();
      header.padding = 3;
      item = good.payload(block, 2, 512, header);
      env.queue_frame(0, with_source(item, good, block, 2));
      env.send_packet(good, block, 3);
      header = good.spec();
      header.padding = 7;
      header.udp_checksum = 1;
      item = good.payload(block, 4, 5, header);
      env.queue_frame(0, with_source(item, good, block, 4));
      env.send_packet(good, block, 5);
      wait_sent(80000);
      begin
        block_t waiting[$];
        waiting.push_back(block);
        wait_released(waiting, 40000);
      end

      // Every port enabled: short frames, and UDP sums short by one bit that is 1 in the good sum
      reg_write(node_of_port(1), 16'h0000, 32'h1);
      configure_port(2);
      for (int k = 0; k < 4; k++) begin
        camera sender;
        sender = env.add_camera(k, 512);
        sender.unplaced = 1;
        other = sender.add_block(block_id(sender.index, 1), 512, 8, 8);
        env.queue_frame(k, short_frame(sender, 4));
        env.queue_frame(k, short_frame(sender, 10));
        env.queue_frame(k, short_frame(sender, 16));
        env.queue_frame(k, short_sum_frame(sender, other, 12));
        env.queue_frame(k, short_sum_frame(sender, other, 3));
      end
      wait_sent(20000);
      short_after_payload();
      check_all_counters();
    endtask

    // Short frames 0, 1 and 2 idle cycles behind a 1,536-byte payload at one beat a cycle: each frame is decided
    // and counted alone, and the payload is written and its block released complete
    task short_after_payload();
      camera source;
      block_t block;
      block_t closed;
      block_t waiting[$];
      frame first[$];
      frame second[$];
      int wanted[$];
      int start;
      int packet_id;
      int idle;
      source = env.add_camera(2, 1536);
      choose_seed(2);
      configure_camera(source, 1, 1, 0);
      closed = source.add_block(block_id(source.index, 1), 1536, 1, 8);
      block = source.add_block(block_id(source.index, 2), 1536, 39, 8);
      env.wire_timing[2] = 0;
      env.frame_gap[2] = 100;
      env.send_packet(source, block, 0);
      wait_sent(2000);

      // A payload of a block that is not open, then the open block's payloads, each with a short frame behind it
      packet_id = 1;
      for (int gap = 0; gap < 3; gap++) begin
        start = first.size();
        first.push_back(source.packet(closed, 1));
        second.push_back(short_frame(source, 16 - 4 * gap));
        for (int length = 4; length <= 16; length++) begin
          first.push_back(source.packet(block, packet_id));
          second.push_back(short_frame(source, length));
          packet_id++;
        end

        // A frame gap of 1 sends the next frame's first beat right after the last one
        env.frame_gap[2] = gap + 1;
        for (int i = start; i < first.size(); i++) begin
          second[i].tuser = (i + gap) % 2;
          env.queue_frame(2, first[i]);
          env.queue_frame(2, second[i]);
          wanted.push_back(gap);
        end
        wait_sent(20000);
      end
      env.frame_gap[2] = 100;
      env.send_packet(source, block, block.expected + 1);
      waiting.push_back(block);
      wait_released(waiting, 20000);

      foreach (second[i]) begin
        idle = int'(second[i].taken_cycle - first[i].taken_cycle) - (second[i].data.size() + 3) / 4;
        if (idle != wanted[i]) begin
          fail($sformatf("bench: %s came %0d idle cycles after its payload, not %0d", second[i].label, idle, wanted[i]));
        end
      end
    endtask

    // The first bytes of a good frame's Ethernet header and beyond
    function frame short_frame(camera source, int length);
      frame_spec header;
      frame item;
      u8 body[$];
      header = source.spec();
      item = header.assemble(body);
      while (item.data.size() > length) begin
        void'(item.data.pop_back());
      end
      item.generation = source.generation;
      item.label = $sformatf("%0d-byte frame", length);
      return item;
    endfunction

    // A payload whose UDP checksum field has bit bit_number cleared where the good sum has it set
    function frame short_sum_frame(camera source, block_t block, int bit_number);
      frame_spec header;
      frame item;
      int at;
      at = (bit_number >= 8) ? 40 : 41;
      header = source.spec();
      header.udp_checksum = 1;
      for (int packet_id = 1; packet_id < 64; packet_id++) begin
        item = source.payload(block, packet_id, 64, header);
        if (item.data[at][bit_number % 8]) begin
          item.data[at][bit_number % 8] = 1'b0;
          return with_source(item, source, block, packet_id);
        end
      end
      fail("bench: no packet ID gives a UDP sum with that bit set");
      return with_source(item, source, block, 1);
    endfunction

    function frame with_source(frame item, camera source, block_t block, int packet_id);
      tag_frame(item, source, block, packet_id);
      return item;
    endfunction

    function void tag_frame(frame item, camera source, block_t block, int packet_id);
      item.source = source;
      item.block = block;
      item.packet_id = packet_id;
      item.generation = source.generation;
    endfunction

    function void send_faulty(camera source, block_t block, int packet_id, frame_spec header);
      frame item;
      item = source.payload(block, packet_id, block.length_of(packet_id), header);
      env.queue_frame(source.port, with_source(item, source, block, packet_id));
    endfunction

    function void send_gvsp(camera source, block_t block, bit [15:0] status, bit [7:0] ei_format, int packet_id, int length);
      u8 body[$];
      frame_spec header;
      frame item;
      camera::gvsp_header(body, status, ei_format, block.id, 32'(packet_id));
      for (int i = 0; i < length; i++) begin
        body.push_back(payload_byte(source.index, block.id, packet_id, i));
      end
      header = source.spec();
      item = header.assemble(body);
      env.queue_frame(source.port, with_source(item, source, block, packet_id));
    endfunction

    function void send_leader(camera source, block_t block, int packet_id, bit [31:0] width, bit [31:0] height, int length);
      u8 body[$];
      frame_spec header;
      frame item;
      camera::gvsp_header(body, 16'h0000, 8'h81, block.id, 32'(packet_id));
      put16(body, 16'h0000);
      put16(body, block.payload_type);
      put64(body, block.timestamp);
      put32(body, block.pixel_format);
      put32(body, width);
      put32(body, height);
      put32(body, block.offset_x);
      put32(body, block.offset_y);
      put16(body, block.padding_x);
      put16(body, block.padding_y);
      while (body.size() > 20 + length) begin
        void'(body.pop_back());
      end
      header = source.spec();
      item = header.assemble(body);
      env.queue_frame(source.port, with_source(item, source, block, packet_id));
    endfunction

    task test_exhaustion();
      camera credited;
      camera filler;
      camera topping;
      camera heavy[$];
      block_t blocks[$];
      block_t refused;
      bit [31:0] value;
      int slot_register;

      // Slot credit: a block opens only on a slot the driver returned. The payload size of 528 divides the block
      // exactly, so that a size read with any of its bits lost gives a larger E.
      credited = env.add_camera(0, 528);
      filler = env.add_camera(0, 1456);
      topping = env.add_camera(0, 1024);
      for (int k = 0; k < 4; k++) begin
        configure_port(k);
      end
      choose_seed(0, 0, 2);
      configure_top(1, 10, 150, 3000, 0);
      configure_camera(credited, 2, 3);
      slot_register = 16'h0103 + 16 * credited.context_index;
      blocks.push_back(credited.add_block(block_id(credited.index, 1), 528, 4, 8));
      blocks.push_back(credited.add_block(block_id(credited.index, 2), 528, 4, 8));
      send_whole(credited, blocks[0]);
      send_whole(credited, blocks[1]);
      wait_released(blocks, 40000);
      reg_check(0, 16'(slot_register), 0);
      refused = credited.add_block(block_id(credited.index, 3), 528, 4, 8);
      send_whole(credited, refused);
      wait_sent(20000);
      wait_quiet();
      if (!refused.refused || refused.open_port) begin
        fail("a block opened without slot credit");
      end
      reg_write(0, 16'(slot_register), 32'h1);
      reg_check(0, 16'(slot_register), 1);
      refused.refused = 0;
      send_whole(credited, refused);
      blocks.push_back(refused);
      wait_released(blocks, 40000);
      if (refused.slot != 2) begin
        fail($sformatf("block opened on slot %0d after the credit for slot 2", refused.slot));
      end
      reg_check(0, 16'(slot_register), 0);

      // Every page of port 0 in use at once. While the host holds its writes, ten payloads of three pages and then
      // one of two wait in the port, which takes the two highest pages last and has none left. The resend timeout
      // covers this stall and the next, so that no request asks for packets still in the buffers.
      blocks.delete();
      reg_write(NODE_TOP, 16'h0004, 32'd5000);
      configure_camera(filler, 1, 1);
      configure_camera(topping, 1, 1);
      blocks.push_back(filler.add_block(block_id(filler.index, 1), 1456, 10, 8));
      blocks.push_back(topping.add_block(block_id(topping.index, 1), 1024, 1, 8));
      env.send_packet(filler, blocks[0], 0);
      env.send_packet(topping, blocks[1], 0);
      while (!(blocks[0].leader_recorded && blocks[1].leader_recorded) && error_count < error_limit) begin
        wait_cycles(16);
      end
      env.hold_aw = 1;
      env.hold_w = 1;
      for (int packet_id = 1; packet_id <= 10; packet_id++) begin
        env.send_packet(filler, blocks[0], packet_id);
      end
      env.send_packet(topping, blocks[1], 1);
      wait_sent(20000);
      wait_cycles(200);
      reg_check(0, 16'h0006, 0);
      env.hold_aw = 0;
      env.hold_w = 0;

      // Trailers once the queue to the lookup has room again
      wait_quiet();
      env.send_packet(filler, blocks[0], 11);
      env.send_packet(topping, blocks[1], 2);
      wait_released(blocks, 40000);
      filler.unplaced = 1;
      topping.unplaced = 1;

      // Pages: the host stops taking writes while every port streams payload faster than line rate.
      blocks.delete();
      env.hold_aw = 1;
      env.hold_w = 1;
      // Port 3 starts first, so its buffer holds most of its pages, the high ones too, while the host waits.
      // Each camera sits on context 2 of its port; other runs ask for resends on contexts 0, 1 and 3. On port 0 it
      // takes over the credited camera's context with a block ID below that camera's newest, which its TAG_PORT
      // write has cleared. Its first frame is a payload ahead of the leader, which is dropped and still carries the
      // clear, so that the leader opens the block.
      credited.unplaced = 1;
      for (int k = 0; k < 4; k++) begin
        heavy.push_back(env.add_camera(3 - k, 1452));
        choose_seed(3 - k, 0, 2);
        configure_camera(heavy[k], 1, 1);
        blocks.push_back(heavy[k].add_block(block_id((k == 3) ? credited.index : heavy[k].index, 1), 1452, 14, 8));
        env.wire_timing[3 - k] = 0;
        env.model.ports[3 - k].pages_uncertain = 1;
        if (k == 3) begin
          env.send_packet(heavy[k], blocks[k], 1);
        end
        for (int packet_id = 0; packet_id <= blocks[k].expected; packet_id++) begin
          env.send_packet(heavy[k], blocks[k], packet_id);
        end
      end
      wait_sent(100000);
      wait_cycles(200);
      env.hold_aw = 0;
      env.hold_w = 0;

      // Rounds about as far apart as the replies to one request take on the wire, so few packets come twice
      reg_write(NODE_TOP, 16'h0004, 32'd600);

      // Trailers once the buffers have drained
      wait_quiet();
      for (int k = 0; k < 4; k++) begin
        env.wire_timing[k] = 1;
        env.send_packet(heavy[k], blocks[k], blocks[k].expected + 1);
      end
      wait_released(blocks, 300000);
      check_all_counters();
    endtask

    task test_backpressure();
      camera sources[$];
      block_t blocks[$];
      int lose[$];
      int none[$];
      for (int k = 0; k < 4; k++) begin
        configure_port(k);
        for (int i = 0; i < 2; i++) begin
          sources.push_back(env.add_camera(k, (i == 0) ? 1452 : 1024));
        end
        choose_seed(k, 0, 0);
      end
      configure_top(1, 10, 300, 8000);
      foreach (sources[i]) begin
        configure_camera(sources[i], 2, 2);
      end
      for (int k = 0; k < 4; k++) begin
        env.frame_gap[k] = 200;
      end
      env.aw_ready_percent = 60;
      env.w_ready_percent = 70;
      env.b_ready_percent = 70;
      env.b_delay = 4;
      env.b_delay_spread = 30;
      env.error_percent = 5;
      env.resend_ready_percent = 40;
      for (int n = 0; n < 2; n++) begin
        for (int k = 0; k < 4; k++) begin
          for (int packet_id = 0; packet_id <= 5; packet_id++) begin
            for (int i = 2 * k; i < 2 * k + 2; i++) begin
              if (packet_id == 0) begin
                blocks.push_back(sources[i].add_block(block_id(sources[i].index, n), sources[i].payload_size, 4, 8));
              end
              if (packet_id != 1 + (i + n) % 4 && !(packet_id == 5 && (i + n) % 3 == 0)) begin
                env.send_packet(sources[i], sources[i].blocks[n], packet_id);
              end
            end
          end
        end
      end
      // Page table accesses while the scatter engine reads it: entries in use read back, later slots written
      wait_cycles(6000);
      foreach (sources[i]) begin
        reg_write(NODE_TOP, 16'h0006, 32'(sources[i].stream * HOST_SLOTS));
        reg_check(NODE_TOP, 16'h0007, env.page_entry(sources[i].stream, 0));
        reg_check(NODE_TOP, 16'h0007, env.page_entry(sources[i].stream, 1));
        reg_write(NODE_TOP, 16'h0007, env.page_entry(sources[i].stream, 2));
      end
      wait_released(blocks, 400000);
      if (env.errors_injected == 0) begin
        fail("no error response was given");
      end
      env.aw_ready_percent = 100;
      env.w_ready_percent = 100;
      env.b_ready_percent = 100;
      env.error_percent = 0;
      env.resend_ready_percent = 100;
      wait_quiet();
      resend_hold_phase(sources[0], sources[2]);
      check_all_counters();
    endtask

    // A request that waits for resend_tready holds up no release. While the sink holds tready low with one port's
    // request offered, a camera on another port sends three whole blocks, the third only once the first is released,
    // because both entries of its context are held until then.
    task resend_hold_phase(camera waiting, camera other);
      block_t held;
      block_t blocks[$];
      block_t first[$];
      int lose[$];
      int none[$];
      int requests;
      longint deadline;
      if (verbose) begin
        note("resend hold phase");
      end
      for (int k = 0; k < 4; k++) begin
        env.frame_gap[k] = 0;
      end

      // Credit and host buffer slots 2 to 4 of the other camera, slot 2 of the waiting one
      reg_write(node_of_port(waiting.port), 16'(16'h0103 + 16 * waiting.context_index), 32'd1);
      reg_write(node_of_port(other.port), 16'(16'h0103 + 16 * other.context_index), 32'd3);
      reg_write(NODE_TOP, 16'h0006, 32'(waiting.stream * HOST_SLOTS + 2));
      reg_write(NODE_TOP, 16'h0007, env.page_entry(waiting.stream, 2));
      reg_write(NODE_TOP, 16'h0006, 32'(other.stream * HOST_SLOTS + 2));
      for (int slot = 2; slot < 5; slot++) begin
        reg_write(NODE_TOP, 16'h0007, env.page_entry(other.stream, slot));
      end
      reg_write(NODE_TOP, 16'h0004, 32'd30);
      env.hold_resend = 1;
      held = waiting.add_block(block_id(waiting.index, 2), 256, 8, 8);
      lose = '{2};
      send_block(waiting, held, lose, none);
      deadline = core_cycle + 6000;
      while (!env.resend_offered && core_cycle < deadline) begin
        wait_cycles(8);
      end
      if (!env.resend_offered) begin
        fail("no request offered while resend_tready is held low");
      end
      requests = waiting.requests_seen;

      for (int n = 2; n < 5; n++) begin
        blocks.push_back(other.add_block(block_id(other.index, n), 256, 4, 8));
      end
      first.push_back(blocks[0]);
      send_whole(other, blocks[0]);
      send_whole(other, blocks[1]);
      wait_released(first, 3000);
      send_whole(other, blocks[2]);
      wait_released(blocks, 3000);
      if (!env.resend_offered || env.resend_frame_open || waiting.requests_seen != requests) begin
        fail("the request did not wait for resend_tready while the other port's blocks were released");
      end

      // The request goes once tready rises, and the camera's answer completes the held block
      env.hold_resend = 0;
      blocks.push_back(held);
      wait_released(blocks, 20000);
      if (verbose) begin
        note("resend hold phase done");
      end
    endtask

    // Timeouts of the largest value, and a block timeout that passes while the walk is held for longer than 65,536
    // ticks. With TICK_CYCLES 1 the walk comes to each stream every few ticks. The run takes about 160,000 cycles.
    task test_timeouts();
      camera late;
      camera asked;
      camera stalled;
      camera holder;
      block_t blocks[$];
      block_t stalled_block;
      block_t holder_block;
      frame leader;
      int lose[$];
      int none[$];
      int first[$];
      int last[$];
      longint apart;
      longint trailer_cycle;
      longint hold_end;
      late = env.add_camera(0, 512);
      asked = env.add_camera(1, 512);
      stalled = env.add_camera(2, 512);
      holder = env.add_camera(3, 512);
      for (int k = 0; k < 4; k++) begin
        configure_port(k);
      end
      configure_top(1, 1, 65535, 65535);
      configure_camera(late, 2, 2);
      configure_camera(asked, 1, 1);
      configure_camera(stalled, 1, 1);
      configure_camera(holder, 1, 1);

      // A block with a hole that nobody answers times out 65,535 ticks after its last packet. Another block, with
      // one new packet every 15,000 cycles, never times out, and its hole is asked for 65,535 ticks after its leader.
      late.answer = 0;
      blocks.push_back(late.add_block(block_id(late.index, 1), 512, 6, 8));
      blocks[0].expect_status = 1;
      lose = '{3};
      send_block(late, blocks[0], lose, none);
      blocks.push_back(asked.add_block(block_id(asked.index, 1), 512, 12, 8));
      leader = asked.packet(blocks[1], 0);
      env.queue_frame(asked.port, leader);
      env.send_packet(asked, blocks[1], 1);
      env.send_packet(asked, blocks[1], 3);
      for (int packet_id = 4; packet_id <= 8; packet_id++) begin
        wait_cycles(15000);
        env.send_packet(asked, blocks[1], packet_id);
      end
      wait_sent(2000);

      if (!blocks[0].released) begin
        fail("no block timeout of 65,535 ticks within 75,000 cycles");
      end else begin
        apart = blocks[0].released_cycle - blocks[0].marked_cycle[blocks[0].expected + 1];
        if (verbose) begin
          note($sformatf("timed out %0d cycles after the trailer", apart));
        end
        if (apart < 65535 - 10 || apart > 65535 + 300) begin
          fail($sformatf("block released %0d cycles after its trailer; the timeout is 65,535 cycles", apart));
        end
      end
      if (asked.request_cycle.size() == 0) begin
        fail("no request within 75,000 cycles for a resend timeout of 65,535 ticks");
      end else begin
        apart = asked.request_cycle[0] - leader.taken_cycle;
        if (verbose) begin
          note($sformatf("first request %0d cycles after the leader", apart));
        end
        if (apart < 65535 || apart > 65535 + 400) begin
          fail($sformatf("first request %0d cycles after the leader; the timeout is 65,535 cycles", apart));
        end
      end

      // The rest of the second block, and a whole block behind the timed-out one, which the context can now take
      for (int packet_id = 9; packet_id <= blocks[1].expected + 1; packet_id++) begin
        env.send_packet(asked, blocks[1], packet_id);
      end
      blocks.push_back(late.add_block(block_id(late.index, 2), 512, 4, 8));
      send_whole(late, blocks[2]);
      wait_released(blocks, 20000);
      first = '{2};
      last = '{2};
      expect_requests(asked, first, last);

      // A completion record that waits for its B responses holds the walk for 67,500 cycles. A block of another
      // stream whose timeout of 20,000 ticks passed meanwhile is released as soon as the walk comes back.
      reg_write(NODE_TOP, 16'h0000, 32'h0);
      reg_write(NODE_TOP, 16'h0005, 32'd20000);
      stalled_block = stalled.add_block(block_id(stalled.index, 1), 512, 6, 8);
      stalled_block.expect_status = 1;
      send_block(stalled, stalled_block, lose, none);
      wait_sent(10000);
      while (!stalled_block.marked[stalled_block.expected + 1] && error_count < error_limit) begin
        wait_cycles(8);
      end
      trailer_cycle = stalled_block.marked_cycle[stalled_block.expected + 1];
      wait_cycles(1500);
      env.b_ready_percent = 0;
      holder_block = holder.add_block(block_id(holder.index, 1), 512, 4, 8);
      send_whole(holder, holder_block);
      hold_end = trailer_cycle + 67500;
      while (core_cycle < hold_end) begin
        wait_cycles(16);
      end
      if (stalled_block.released || holder_block.released) begin
        fail("a block was released while the B responses were held");
      end
      env.b_ready_percent = 100;
      blocks.delete();
      blocks.push_back(stalled_block);
      blocks.push_back(holder_block);
      wait_released(blocks, 3000);
      if (verbose) begin
        note($sformatf("timed out %0d cycles after the trailer, %0d after the hold", stalled_block.released_cycle - trailer_cycle,
                       stalled_block.released_cycle - hold_end));
      end
      check_all_counters();
    endtask

    // Release race: a late copy of a complete block's only payload packet, swept in time across the block's
    // release. Packets of a released block are dropped at the partition, so the later the copy ends with
    // respect to the release, the further along it is counted: a duplicate at the top (rank 0), NOT_OPEN at
    // the top (rank 1) or DROP_NOT_OPEN at the partition (rank 2). Ranks must not fall as the copy comes later.
    longint race_anchor;
    longint race_lead[$];
    int race_rank[$];
    bit [31:0] race_counts[3];

    // Counters read as they are, without the model
    task read_raw(int node, bit [15:0] address, output bit [31:0] value);
      ring_request request;
      request = new(node, 0, address, 0);
      ring_do(request);
      value = request.read_data;
      if (request.status != STATUS_DONE) begin
        fail($sformatf("ring read of %h at node %0d: status %0d", address, node, request.status));
      end
    endtask

    task race_trial(camera source, int number, int offset, output int rank);
      block_t blocks[$];
      frame copy;
      bit [31:0] counts[3];
      int moved;
      context_model found;
      configure_camera(source, 1, 1, 0);
      while (core_cycle < race_anchor) begin
        @(negedge pins.core_clk);
      end
      blocks.push_back(source.add_block(block_id(source.index, number), source.payload_size, 1, 8));
      send_whole(source, blocks[0]);
      copy = source.packet(blocks[0], 1);
      copy.not_before = race_anchor + offset;
      env.queue_frame(source.port, copy);
      wait_released(blocks, 20000);
      wait_quiet();

      // Exactly one of the three counters moves for the copy
      read_raw(node_of_port(source.port), 16'(16'h0010 + DROP_NOT_OPEN), counts[2]);
      read_raw(NODE_TOP, 16'(16'h0010 + TOP_NOT_OPEN), counts[1]);
      read_raw(NODE_TOP, 16'(16'h0010 + TOP_DUPLICATES), counts[0]);
      rank = -1;
      moved = 0;
      foreach (counts[i]) begin
        if (counts[i] != race_counts[i]) begin
          moved += int'(counts[i] - race_counts[i]);
          rank = i;
        end
        race_counts[i] = counts[i];
      end
      if (moved != 1) begin
        fail($sformatf("block %0d: the copy moved the counters by %0d in all, expected 1", number, moved));
      end

      // The model follows the design's count, as for other packets that race a release
      found = env.model.ports[source.port].contexts[source.context_index];
      if (copy.outcome == ACCEPTED && rank == 2) begin
        env.model.ports[source.port].good_packets--;
        found.rx_packets--;
      end else if (copy.outcome == DROP_NOT_OPEN && rank != 2) begin
        env.model.ports[source.port].good_packets++;
        found.rx_packets++;
      end
      env.model.ports[source.port].drops[DROP_NOT_OPEN] = int'(counts[2]);
      env.model.top.counters[TOP_NOT_OPEN] = int'(counts[1]);
      env.model.top.counters[TOP_DUPLICATES] = int'(counts[0]);
      foreach (env.model.top.racing[i]) begin
        env.model.top.racing[i] = 0;
      end

      // Lead of the completion record over the copy's last beat
      race_lead.push_back(blocks[0].released_cycle - copy.taken_cycle);
      race_rank.push_back(rank);
      if (verbose) begin
        note($sformatf("block %0d: copy at offset %0d, lead %0d, rank %0d", number, offset, race_lead[$], rank));
      end
      race_anchor = blocks[0].released_cycle + 2000;
    endtask

    task test_release_race();
      camera source;
      int number;
      int early;
      int late;
      int middle;
      int rank;
      bit resolved;
      source = env.add_camera(0, 8);
      configure_port(0);
      configure_top(0, 10, 1000, 60000, 0);
      env.wire_timing[0] = 0;
      env.beat_gap[0] = 1;
      env.frame_gap[0] = 4;
      foreach (race_counts[i]) begin
        race_counts[i] = 0;
      end
      race_anchor = core_cycle + 200;
      number = 1;

      // The first block sets the pace of the others, which start a fixed time after each release
      race_trial(source, number++, 1000, rank);

      // Bisection for the first offset at which the partition drops the copy
      early = 100;
      late = 1000;
      while (late - early > 1 && error_count < error_limit) begin
        middle = (early + late) / 2;
        race_trial(source, number++, middle, rank);
        if (rank == 2) begin
          late = middle;
        end else begin
          early = middle;
        end
      end

      // Every offset close to the boundary
      for (int offset = late - 6; offset <= late + 3; offset++) begin
        race_trial(source, number++, offset, rank);
      end

      // Ranks against the lead, and a boundary found to one cycle
      resolved = 0;
      foreach (race_lead[a]) begin
        foreach (race_lead[b]) begin
          if (race_lead[a] > race_lead[b] && race_rank[a] > race_rank[b]) begin
            fail($sformatf("a copy %0d cycles ahead of the completion record has rank %0d, one %0d cycles ahead rank %0d",
                           race_lead[a], race_rank[a], race_lead[b], race_rank[b]));
          end
          if (race_lead[a] == race_lead[b] + 1 && race_rank[a] < 2 && race_rank[b] == 2) begin
            resolved = 1;
          end
        end
      end
      if (!resolved) begin
        fail("no two copies one cycle apart fall on both sides of the partition's release");
      end
      check_all_counters();
    endtask

    // Traffic that keeps every port busy through a reset
    // Blocks on every camera in turn. Packet 2 is lost in each camera's block lossy, counted from 0.
    function void stream_blocks(camera sources[$], int count, int first_number, int lossy, int packets = 5);
      int lose[$];
      int none[$];
      block_t block;
      for (int n = 0; n < count; n++) begin
        foreach (sources[i]) begin
          block = sources[i].add_block(block_id(sources[i].index, first_number + n), sources[i].payload_size, packets, 8);
          lose.delete();
          if (n == lossy) begin
            lose.push_back(2);
          end
          send_block(sources[i], block, lose, none);
        end
      end
    endfunction

    function void current_blocks(camera sources[$], ref block_t blocks[$]);
      blocks.delete();
      foreach (sources[i]) begin
        foreach (sources[i].blocks[n]) begin
          if (sources[i].blocks[n].generation == env.generation) begin
            blocks.push_back(sources[i].blocks[n]);
          end
        end
      end
    endfunction

    task configure_all(camera sources[$], int resend_timeout, int block_timeout, int credit, bit resend = 1,
                       bit port_sources = 0);
      for (int k = 0; k < 4; k++) begin
        configure_port(k);
        choose_seed(k, 0, 3);
      end
      configure_top(resend, 10, resend_timeout, block_timeout, port_sources);
      foreach (sources[i]) begin
        configure_camera(sources[i], credit, credit, resend);
      end
    endtask

    task test_core_reset();
      camera sources[$];
      block_t blocks[$];
      ring_request request;
      int status;
      bit [31:0] value;
      int credit_register;
      bit known;
      for (int k = 0; k < 4; k++) begin
        sources.push_back(env.add_camera(k, (k == 0) ? 512 : 1452));
      end
      configure_all(sources, 400, 5000, 3, 1, 1);

      // A request frame and a long burst both held by the host side when the reset comes
      env.stall_resend_after_beats = 5;
      stream_blocks(sources, 3, 1, 0);
      begin
        longint deadline;
        deadline = core_cycle + 200000;
        while (!env.stall_resend_active && core_cycle < deadline) begin
          @(negedge pins.core_clk);
        end
        env.stall_w_minimum_length = 16;
        env.stall_w_after_beats = 3;
        while (!env.stall_w_active && core_cycle < deadline) begin
          @(negedge pins.core_clk);
        end
        if (!(env.stall_resend_active && env.stall_w_active)) begin
          fail("the resend frame and the burst were not both held");
        end
      end
      if (env.ring_accesses[0] % 2 == 0) begin
        reg_read(0, 16'h0000, value);
      end
      core_reset_assert();
      wait_cycles(20);
      env.stall_resend_active = 0;
      env.stall_w_active = 0;
      reg_access(NODE_TOP, 0, 16'h0002, 0, value, STATUS_IN_RESET);
      reg_access(3, 0, 16'h0010, 0, value, STATUS_IN_RESET);
      reg_access(1, 1, 16'h0003, 32'hC0A8_FFFF, value, STATUS_IN_RESET);
      for (int k = 0; k < 4; k++) begin
        env.mac_queue[k].delete();
      end
      env.later.delete();
      if (env.resend_truncated == 0 || env.drained_beats == 0) begin
        fail($sformatf("the reset ended %0d resend frames and sent %0d W beats without strobes; the held frame and burst need both",
                       env.resend_truncated, env.drained_beats));
      end

      // A ring access in the first ring cycle after the reset ends
      credit_register = 16'h0100 + 16 * (CONTEXTS - 1) + 3;
      request = new(0, 1, 16'(credit_register), 32'd5);
      core_reset_release_with(request);
      status = request.status;
      if (status != STATUS_DONE && status != STATUS_IN_RESET) begin
        fail($sformatf("ring access after the core reset: status %0d", status));
      end
      wait_left_reset();
      send_flush();
      if (status == STATUS_DONE) begin
        void'(env.model.access(0, 1, 16'(credit_register), 32'd5, value, known));
      end
      reg_check(0, 16'(credit_register), (request.status == STATUS_DONE) ? 5 : 0);

      // Everything again after the reset, with the ports' source fields back at 0 in resend frames
      configure_all(sources, 400, 5000, 2);
      stream_blocks(sources, 2, 10, 1);
      current_blocks(sources, blocks);
      wait_released(blocks, 200000);
      check_all_counters();

      // A short reset while idle, then an access to the top's node in the first cycle
      if (env.ring_accesses[NODE_TOP] % 2 == 0) begin
        reg_read(NODE_TOP, 16'h0000, value);
      end
      core_reset_assert();
      wait_cycles(12);
      request = new(NODE_TOP, 1, 16'h0007, 32'h0000_ABCD);
      core_reset_release_with(request);
      if (request.status != STATUS_DONE && request.status != STATUS_IN_RESET) begin
        fail($sformatf("ring access after the core reset: status %0d", request.status));
      end
      wait_left_reset();
      send_flush();
      if (request.status == STATUS_DONE) begin
        void'(env.model.access(NODE_TOP, 1, 16'h0007, 32'h0000_ABCD, value, known));
      end
      reg_check(NODE_TOP, 16'h0006, (request.status == STATUS_DONE) ? 1 : 0);
      configure_all(sources, 400, 5000, 1, 0);
      stream_blocks(sources, 1, 20, -1, 2);
      current_blocks(sources, blocks);
      wait_released(blocks, 100000);
      check_all_counters();

      // A configuration write that waits for the end of a long frame when a short reset comes gets status 1 and is
      // not done later. Every reset restarts the node's toggles, so this write is the node's second access after the
      // first reset below, and the second reset clears an acknowledge that then equals the request.
      core_reset_assert();
      wait_cycles(3);
      core_reset_release();
      wait_left_reset();
      send_flush();
      reg_read(0, 16'h0000, value);
      env.queue_frame(0, long_frame());
      while (!env.driver_busy[0]) begin
        @(negedge pins.core_clk);
      end
      wait_cycles(20);
      request = new(0, 1, 16'h0005, 32'h0001_2345);
      env.ring_queue.push_back(request);
      repeat (40) @(negedge pins.ring_clk);
      core_reset_assert();
      wait_cycles(3);
      core_reset_release();
      while (!request.done) begin
        @(negedge pins.ring_clk);
      end
      if (request.status != STATUS_IN_RESET) begin
        fail($sformatf("a configuration write waiting for a frame boundary at a core reset got status %0d", request.status));
      end
      wait_left_reset();
      send_flush();
      reg_check(0, 16'h0005, 0);
      cut_writes(node_of_port(3), 16'h0003, 32'hC0A8_0B35, 0);
      cut_writes(NODE_TOP, 16'h0004, 32'd777, 1000);
      cut_burst(1);
      cut_leaders(2);
    endtask

    // Short core resets that fall 44 to 74 core cycles after the last beat of a short leader, one trial every three
    // cycles. The port sends the leader's 13 descriptor words to the top about 55 cycles after that beat, so some
    // resets land among them, and the reset must drop the whole descriptor. One sent again afterwards would open a
    // block in the reset top, whose leader record would be written to the record area at its reset address.
    task cut_leaders(int port);
      camera source;
      block_t block;
      source = env.add_camera(port, 1024);
      for (int delay = 44; delay <= 74; delay += 3) begin
        configure_port(port);
        choose_seed(port, 0, 3);
        configure_camera(source, 1, 1, 0);
        block = source.add_block(block_id(source.index, 40 + delay), source.payload_size, 4, 8);
        env.send_packet(source, block, 0);
        wait_sent(2000);

        wait_cycles(delay);
        core_reset_assert();
        wait_cycles(4);
        core_reset_release();
        for (int k = 0; k < 4; k++) begin
          env.mac_queue[k].delete();
        end
        env.later.delete();

        wait_left_reset();
        send_flush();
        wait_cycles(100);
        if (env.record_bursts != 0) begin
          fail($sformatf("%0d records written after a core reset %0d cycles after a leader", env.record_bursts, delay));
        end
      end
    endtask

    // A burst of 192 beats from a 1,536-byte packet, taken by the host in about 30% of cycles, is cut after its fifth
    // beat: by both resets falling together for 6 ring cycles, or by a short core reset alone with a ring reset while
    // the sequencers finish. The offered beat must stay, and within the drain bound every remaining beat must come
    // with strobes at 0 and the burst's response must be taken.
    task cut_burst(bit together);
      camera sources[$];
      burst_t cut;
      longint deadline;
      int beats_before;
      int drained_before;
      sources.push_back(env.add_camera(0, 1536));
      configure_all(sources, 400, 5000, 1, 0);
      env.w_ready_percent = 30;
      stream_blocks(sources, 1, 1, -1, 2);
      cut = null;
      deadline = core_cycle + 20000;
      while (cut == null && core_cycle < deadline) begin
        @(negedge pins.core_clk);
        if (env.aw_bursts.size() > 0 && env.aw_bursts[0].length == 192 && env.aw_bursts[0].beats >= 5) begin
          cut = env.aw_bursts[0];
        end
      end
      if (cut == null) begin
        fail("no burst of 192 beats reached its fifth beat");
        return;
      end

      if (together) begin
        @(negedge pins.ring_clk);
        env.ring_reset_request = 1;
        @(posedge pins.ring_clk);
        pins.core_rst_n = 1'b0;
        env.core_reset_falls(core_cycle + 1);
        beats_before = cut.beats;
        drained_before = env.drained_beats;
        repeat (5) @(negedge pins.ring_clk);
        env.ring_reset_request = 0;
        @(posedge pins.ring_clk);
        pins.core_rst_n = 1'b1;
        env.core_reset_rises(core_cycle + 1);
      end else begin
        core_reset_assert();
        beats_before = cut.beats;
        drained_before = env.drained_beats;
        wait_cycles(8);
        core_reset_release();
        wait_cycles(30);
        env.ring_reset_request = 1;
        repeat (6) @(negedge pins.ring_clk);
        env.ring_reset_request = 0;
      end
      for (int k = 0; k < 4; k++) begin
        env.mac_queue[k].delete();
      end
      env.later.delete();

      wait_left_reset();
      deadline = core_cycle + DRAIN_LIMIT;
      while (env.top_draining && core_cycle < deadline) begin
        @(negedge pins.core_clk);
      end
      note($sformatf("burst cut after %0d beats, then %0d beats without strobes", beats_before,
                     env.drained_beats - drained_before));
      if (beats_before < 5 || beats_before > 7) begin
        fail($sformatf("the reset came after %0d beats of the burst, not 5 to 7", beats_before));
      end
      if (cut.beats != cut.length || env.drained_beats - drained_before < cut.length - beats_before - RESET_TAKES) begin
        fail($sformatf("the cut burst got %0d of its %0d beats, %0d of them without strobes after the reset", cut.beats,
                       cut.length, env.drained_beats - drained_before));
      end
      if (env.b_queue.size() != 0) begin
        fail($sformatf("%0d B responses not taken after the cut burst", env.b_queue.size()));
      end
      env.w_ready_percent = 100;
      send_flush();
    endtask

    // Short core resets, of 4 to 6 cycles, that fall once a write is wholly inside its node, one core cycle later in
    // each trial. That is 8 + 2 * hop ring cycles after its first byte entered ring_in.
    // The write is either made before the reset, which then clears it, or answered with status 1 and not made, so
    // the register reads its reset value afterwards. A write made again after the reset would show.
    task cut_writes(int node, bit [15:0] address, bit [31:0] data, bit [31:0] reset_value);
      ring_request request;
      for (int delay = 0; delay < 16; delay++) begin
        request = new(node, 1, address, data);
        env.ring_queue.push_back(request);
        while (env.ring_queue.size() != 0 || env.ring_cycle < request.started_cycle + 8 + 2 * request.hop) begin
          @(negedge pins.ring_clk);
        end
        wait_cycles(delay);
        core_reset_assert();
        wait_cycles(3 + delay % 3);
        core_reset_release();
        while (!request.done) begin
          @(negedge pins.ring_clk);
        end
        if (request.status != STATUS_DONE && request.status != STATUS_IN_RESET) begin
          fail($sformatf("write cut by a short core reset at node %0d: status %0d", node, request.status));
        end
        wait_left_reset();
        send_flush();
        reg_check(node, address, reset_value);
        reg_check(node, 16'h0000, 0);
      end
    endtask

    // A frame to no port's address, of 1,400 bytes unless given
    function frame long_frame(int length = 1400);
      frame_spec header;
      u8 body[$];
      frame result;
      header = new();
      for (int i = 0; i < length; i++) begin
        body.push_back(8'(i));
      end
      result = header.assemble(body);
      result.generation = env.generation;
      result.label = "long frame";
      return result;
    endfunction

    task test_ring_reset();
      camera sources[$];
      block_t blocks[$];
      ring_request request;
      bit [31:0] value;
      longint deadline;
      for (int k = 0; k < 4; k++) begin
        sources.push_back(env.add_camera(k, 1024));
      end
      configure_all(sources, 400, 5000, 3);
      stream_blocks(sources, 3, 1, 2);

      // Reset in the middle of a request frame
      wait_cycles(3000);
      if (env.ring_accesses[4] % 2 == 0) begin
        reg_read(4, 16'h0000, value);
      end
      request = new(4, 0, 16'h0003, 0);
      request.cut_after = 3;
      ring_do(request);
      env.ring_reset_request = 1;
      repeat (8) @(negedge pins.ring_clk);

      // Released with an access in its first cycle, taken exactly once
      request = new(4, 1, 16'(16'h0103 + 16 * (CONTEXTS - 1)), 32'd3);
      env.ring_queue.push_back(request);
      env.ring_reset_request = 0;
      while (!request.done) begin
        @(negedge pins.ring_clk);
      end
      check_ring_done(request, 4);

      // Reset while a response leaves the ring
      wait_cycles(2000);
      reg_write(NODE_TOP, 16'h0006, 32'd100);
      request = new(NODE_TOP, 0, 16'h0003, 0);
      env.ring_response_started = 0;
      env.ring_queue.push_back(request);
      deadline = env.ring_cycle + 400;
      while (!env.ring_response_started && env.ring_cycle < deadline) begin
        @(negedge pins.ring_clk);
      end
      env.ring_reset_request = 1;
      repeat (6) @(negedge pins.ring_clk);
      request = new(NODE_TOP, 1, 16'h0007, 32'h0000_5A5A);
      env.ring_queue.push_back(request);
      env.ring_reset_request = 0;
      while (!request.done) begin
        @(negedge pins.ring_clk);
      end
      check_ring_done(request, NODE_TOP);

      // Reset while the access is inside a node
      wait_cycles(2000);
      request = new(1, 0, 16'h0004, 0);
      request.cut_after = 7;
      ring_do(request);
      repeat (2) @(negedge pins.ring_clk);
      env.ring_reset_request = 1;
      repeat (5) @(negedge pins.ring_clk);
      env.ring_reset_request = 0;
      repeat (2) @(negedge pins.ring_clk);

      // A write that starts while the ring reset is held and goes on after its release is lost, and no node answers
      env.ring_reset_request = 1;
      repeat (4) @(negedge pins.ring_clk);
      request = new(4, 1, 16'h0003, ~env.port_ip[3]);
      request.through_reset = 1;
      env.ring_queue.push_back(request);
      repeat (2) @(negedge pins.ring_clk);
      env.ring_reset_request = 0;
      while (!request.done) begin
        @(negedge pins.ring_clk);
      end
      repeat (40) @(negedge pins.ring_clk);

      // The core kept running on its configuration
      reg_check(NODE_TOP, 16'h0006, 101);
      reg_read(4, 16'(16'h0103 + 16 * (CONTEXTS - 1)), value);
      for (int k = 0; k < 4; k++) begin
        reg_check(node_of_port(k), 16'h0003, env.port_ip[k]);
      end
      current_blocks(sources, blocks);
      wait_released(blocks, 300000);
      check_all_counters();
      held_write_at_ring_reset(3);
      cut_burst(0);
    endtask

    // A ring reset cuts a configuration write that waits for the end of a long frame, sent at one beat a cycle. A read
    // that follows, with data in its request, must write nothing. The cut write may be made or not.
    task held_write_at_ring_reset(int port);
      ring_request request;
      bit [31:0] value;
      int node;
      node = node_of_port(port);
      env.wire_timing[port] = 0;
      env.queue_frame(port, long_frame(6000));
      while (!env.driver_busy[port]) begin
        @(negedge pins.core_clk);
      end
      wait_cycles(20);
      request = new(node, 1, 16'h0003, ~env.port_ip[port]);
      env.ring_queue.push_back(request);
      repeat (30) @(negedge pins.ring_clk);
      if (request.done) begin
        fail("a configuration write was answered before the end of the frame");
      end
      env.ring_reset_request = 1;
      repeat (6) @(negedge pins.ring_clk);
      env.ring_reset_request = 0;
      request = new(node, 0, 16'h0004, 32'h0000_BEEF);
      ring_do(request);
      if (request.status != STATUS_DONE || request.read_data != {16'h0, env.port_udp[port]}) begin
        fail($sformatf("read of UDP_PORT after a ring reset: status %0d, data %h", request.status, request.read_data));
      end
      while (env.driver_busy[port] || env.mac_queue[port].size() != 0) begin
        @(negedge pins.core_clk);
      end
      env.wire_timing[port] = 1;
      wait_cycles(20);
      reg_check(node, 16'h0004, {16'h0, env.port_udp[port]});
      read_raw(node, 16'h0003, value);
      if (value != env.port_ip[port] && value != ~env.port_ip[port]) begin
        fail($sformatf("IP_ADDRESS reads %h after a write cut by a ring reset", value));
      end
      reg_write(node, 16'h0003, env.port_ip[port]);
    endtask

    // The first access after a ring reset is done exactly once
    task check_ring_done(ring_request request, int node);
      bit [31:0] value;
      bit known;
      if (request.status != STATUS_DONE || request.response_address != request.address) begin
        fail($sformatf("first access after the ring reset: status %0d", request.status));
        return;
      end
      void'(env.model.access(node, 1, request.address, request.data, value, known));
    endtask

    // The test mode's memory path: with test_mode high and scan_en low, a read of a memory returns the
    // last word written to it, and the macro still stores every write. The page table is the memory
    // that the ring reads, so each pattern is written to one entry and read back from another. Test mode
    // is entered once in mid-run and once under reset.
    task test_test_mode();
      bit [31:0] patterns[$] = '{32'h8000_0001, 32'h7fff_fffe, 32'ha5a5_5a5a, 32'h5a5a_a5a5, 32'h0000_0000,
                                 32'hffff_ffff};
      bit [31:0] value;
      foreach (patterns[k]) begin
        reg_write(NODE_TOP, 16'h0006, 32'(k));
        reg_write(NODE_TOP, 16'h0007, ~patterns[k]);
      end
      pins.test_mode = 1'b1;
      wait_cycles(4);
      foreach (patterns[k]) begin
        reg_write(NODE_TOP, 16'h0006, 32'(100 + k));
        reg_write(NODE_TOP, 16'h0007, patterns[k]);
        // Entry k holds the complement; the read must give the word just written
        reg_write(NODE_TOP, 16'h0006, 32'(k));
        read_raw(NODE_TOP, 16'h0007, value);
        if (value != patterns[k]) begin
          fail($sformatf("test mode: page table entry %0d reads %h, expected the last write %h", k, value,
                         patterns[k]));
        end
      end
      pins.test_mode = 1'b0;
      wait_cycles(4);
      // Out of test mode the macro answers again, with what each write stored
      foreach (patterns[k]) begin
        reg_write(NODE_TOP, 16'h0006, 32'(k));
        reg_check(NODE_TOP, 16'h0007, ~patterns[k]);
        reg_write(NODE_TOP, 16'h0006, 32'(100 + k));
        reg_check(NODE_TOP, 16'h0007, patterns[k]);
      end

      // Entered again as a chip test enters it, with test_mode changed only while both resets are low.
      // The macro keeps its words across the resets.
      reset_into_test_mode(1'b1);
      foreach (patterns[k]) begin
        reg_write(NODE_TOP, 16'h0006, 32'(200 + k));
        reg_write(NODE_TOP, 16'h0007, patterns[k]);
        reg_write(NODE_TOP, 16'h0006, 32'(k));
        read_raw(NODE_TOP, 16'h0007, value);
        if (value != patterns[k]) begin
          fail($sformatf("test mode after reset: page table entry %0d reads %h, expected the last write %h", k,
                         value, patterns[k]));
        end
      end
      reset_into_test_mode(1'b0);
      foreach (patterns[k]) begin
        reg_write(NODE_TOP, 16'h0006, 32'(k));
        reg_check(NODE_TOP, 16'h0007, ~patterns[k]);
        reg_write(NODE_TOP, 16'h0006, 32'(200 + k));
        reg_check(NODE_TOP, 16'h0007, patterns[k]);
      end
    endtask

    // Both resets held low across a change of test_mode, as a chip test enters and leaves scan mode
    task reset_into_test_mode(bit value);
      env.ring_judge = 0;
      core_reset_assert();
      env.ring_reset_request = 1;
      repeat (4) @(negedge pins.ring_clk);
      pins.test_mode = value;
      env.reset_bypassed = value;
      repeat (4) @(negedge pins.ring_clk);
      env.ring_reset_request = 0;
      repeat (2) @(negedge pins.ring_clk);
      env.ring_judge = 1;
      core_reset_release();
      wait_left_reset();
    endtask

    task run(string test);
      startup();
      case (test)
        "workload": test_workload();
        "loss": test_loss();
        "duplicates": test_duplicates();
        "sources": test_sources();
        "boundaries": test_boundaries();
        "errors": test_errors();
        "exhaustion": test_exhaustion();
        "backpressure": test_backpressure();
        "timeouts": test_timeouts();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "release_race": test_release_race();
        "test_mode": test_test_mode();
        default: fail($sformatf("no run named %s", test));
      endcase
      wait_quiet();
    endtask
  endclass

endpackage
