// Resets of the ring stop alone, behind the partition's reset synchronizers, at every point of an access
module ring_stop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int KINDS = 8;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_reset_n;
  logic ring_reset_n;

  always #4.854 core_clk = !core_clk;

  initial begin
    #3.1;
    forever #20.0 ring_clk = !ring_clk;
  end

  reset_synchronizer #(.STAGES(3)) u_core_reset (
    .clock       (core_clk),
    .test_mode   (1'b0),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n)
  );

  reset_synchronizer #(.STAGES(2)) u_ring_reset (
    .clock       (ring_clk),
    .test_mode   (1'b0),
    .reset_n_in  (ring_rst_n),
    .reset_n_out (ring_reset_n)
  );

  logic [7:0]  in_data = 8'h00;
  logic        in_valid = 1'b0;
  logic [7:0]  out_data;
  logic        out_valid;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        response_valid;
  logic [31:0] response_data;

  ring_stop dut (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .test_mode      (1'b0),
    .ring_in_data   (in_data),
    .ring_in_valid  (in_valid),
    .ring_out_data  (out_data),
    .ring_out_valid (out_valid),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .response_valid (response_valid),
    .response_error (1'b0),
    .response_data  (response_data)
  );

  int errors = 0;

  task automatic error(string text);
    $display("ERROR at %0t: %s", $realtime, text);
    errors++;
  endtask

  // Node: answers an access after a set number of core cycles, with the address it then holds, as a port's
  // configuration write does
  int     latency = 1;
  int     made [65536];
  realtime made_time [65536];
  logic   holding;
  int     timer;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      holding <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      if (access_valid) begin
        if (holding) begin
          error($sformatf("access to %h while the node still holds one", access_address));
        end
        holding <= 1'b1;
        timer <= latency;
      end else if (holding && (timer == 0)) begin
        holding <= 1'b0;
        response_valid <= 1'b1;
        response_data <= {access_address, ~access_address};
        made[access_address]++;
        made_time[access_address] = $realtime;
      end else if (holding) begin
        timer <= timer - 1;
      end
    end
  end

  // Core reset as the node sees it
  realtime core_fall_time;

  always @(negedge core_reset_n) begin
    core_fall_time = $realtime;
  end

  // Responses
  logic [7:0] response [7];
  int         received = 0;
  bit         answered;

  always @(posedge ring_clk) begin
    if (out_valid) begin
      response[received] = out_data;
      received++;
      if (received == 7) begin
        answered = 1'b1;
        received = 0;
      end
    end else begin
      received = 0;
    end
  end

  // Request frame, hop count 0
  task automatic send(bit write, bit [15:0] address);
    logic [7:0] bytes [7];
    bytes[0] = {1'b0, write, 6'd0};
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    bytes[3] = 8'h5A;
    bytes[4] = 8'hA5;
    bytes[5] = 8'h0F;
    bytes[6] = 8'hF0;
    for (int index = 0; index < 7; index++) begin
      @(posedge ring_clk);
      in_valid <= 1'b1;
      in_data <= bytes[index];
    end
    @(posedge ring_clk);
    in_valid <= 1'b0;
    in_data <= 8'h00;
  endtask

  task automatic wait_answer(int limit);
    for (int cycle = 0; cycle < limit && !answered; cycle++) begin
      @(posedge ring_clk);
    end
  endtask

  // Resets of each kind: the core alone for 4, 5, 6 or 40 core cycles, the ring alone for 6 ring cycles, both
  // together, the ring falling 3 core cycles after the core, and the core 3 core cycles after the ring
  task automatic apply_reset(int kind);
    case (kind)
      0, 1, 2, 3: begin
        core_rst_n <= 1'b0;
        repeat ((kind == 3) ? 40 : 4 + kind) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      4: begin
        ring_rst_n <= 1'b0;
        repeat (6) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
      end
      5: begin
        core_rst_n <= 1'b0;
        ring_rst_n <= 1'b0;
        repeat (6) @(posedge ring_clk);
        core_rst_n <= 1'b1;
        ring_rst_n <= 1'b1;
      end
      6: begin
        core_rst_n <= 1'b0;
        repeat (3) @(posedge core_clk);
        ring_rst_n <= 1'b0;
        repeat (5) @(posedge core_clk);
        core_rst_n <= 1'b1;
        repeat (6) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
      end
      default: begin
        ring_rst_n <= 1'b0;
        repeat (3) @(posedge core_clk);
        core_rst_n <= 1'b0;
        repeat (5) @(posedge core_clk);
        core_rst_n <= 1'b1;
        repeat (6) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
      end
    endcase
  endtask

  int trials = 0;
  bit [15:0] next_address = 16'h0100;

  task automatic read_once(bit [15:0] address);
    answered = 1'b0;
    send(1'b0, address);
    wait_answer(400);
    if (!answered || response[0][2:0] != 3'd0 || {response[1], response[2]} != address
        || {response[3], response[4], response[5], response[6]} != {address, ~address} || made[address] != 1) begin
      error($sformatf("the read of %h gives status %0d, data %h, made %0d times", address, response[0][2:0],
                      {response[3], response[4], response[5], response[6]}, made[address]));
    end
    repeat (4) @(posedge ring_clk);
  endtask

  // One access under a reset that falls a given number of core cycles after the request starts, then a read. An
  // access must never be made twice, never be made after a core reset and answered with status 1, and never be
  // answered with status 0 unless made. An extra read before it changes how many accesses the stop has made since
  // the last reset, which a handshake that counts them would see.
  task automatic trial(int kind, int offset, int node_latency, bit write, bit extra);
    bit [15:0] address;
    bit [15:0] probe;
    bit [15:0] earlier;
    bit [2:0] status;
    bit core_kind;
    bit ring_kind;
    trials++;
    core_kind = (kind != 4);
    ring_kind = (kind >= 4);
    earlier = next_address;
    address = next_address + 16'd1;
    probe = next_address + 16'd2;
    next_address = next_address + 16'd3;
    latency = node_latency;
    if (extra) begin
      read_once(earlier);
    end
    core_fall_time = 0;
    answered = 1'b0;
    fork
      send(write, address);
      begin
        repeat (offset) @(posedge core_clk);
        apply_reset(kind);
      end
    join

    // An answer that a ring reset cut is lost
    wait_answer(ring_kind ? 2 : 400);
    status = response[0][2:0];

    // The access under the reset
    if (made[address] > 1) begin
      error($sformatf("kind %0d, offset %0d: access to %h made %0d times", kind, offset, address, made[address]));
    end
    if (!answered && !ring_kind) begin
      error($sformatf("kind %0d, offset %0d: access to %h not answered", kind, offset, address));
    end
    if (answered && ({response[1], response[2]} != address || response[0][7:6] != {1'b1, write})) begin
      error($sformatf("kind %0d, offset %0d: answer for %h to the access to %h", kind, offset,
                      {response[1], response[2]}, address));
    end
    if (answered && status == 3'd0) begin
      if (made[address] != 1) begin
        error($sformatf("kind %0d, offset %0d: access to %h answered with status 0 but not made", kind, offset,
                        address));
      end
      if (!write && {response[3], response[4], response[5], response[6]} != {address, ~address}) begin
        error($sformatf("kind %0d, offset %0d: read of %h gives %h", kind, offset, address,
                        {response[3], response[4], response[5], response[6]}));
      end
    end else if (answered && status == 3'd1) begin
      if (made[address] != 0 && core_kind && made_time[address] > core_fall_time) begin
        error($sformatf("kind %0d, offset %0d: access to %h made after the core reset and answered with status 1",
                        kind, offset, address));
      end
    end else if (answered) begin
      error($sformatf("kind %0d, offset %0d: access to %h answered with status %0d", kind, offset, address, status));
    end

    // A read after the reset is made once and answered normally. After a ring reset alone it reaches the node
    // while the node may still hold the access that the reset cut.
    repeat ((kind == 4) ? 2 : 40) @(posedge ring_clk);
    read_once(probe);
    if (made[address] > 1) begin
      error($sformatf("kind %0d, offset %0d: access to %h made again later", kind, offset, address));
    end
  endtask

  initial begin
    repeat (8) @(posedge ring_clk);
    core_rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (30) @(posedge ring_clk);

    // A node that answers at once, and one that holds the access for 200 core cycles
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int offset = 0; offset < 100; offset++) begin
        trial(kind, offset, 1, offset % 2, 1'b0);
        trial(kind, offset, 1, offset % 2, 1'b1);
      end
      for (int offset = 0; offset < 160; offset += 2) begin
        trial(kind, offset, 200, (offset / 2) % 2, 1'b0);
        trial(kind, offset, 200, (offset / 2) % 2, 1'b1);
      end
    end

    if (errors == 0) begin
      $display("RING STOP PASS: %0d trials", trials);
    end else begin
      $display("RING STOP FAIL: %0d errors in %0d trials", errors, trials);
    end
    $finish;
  end

endmodule
