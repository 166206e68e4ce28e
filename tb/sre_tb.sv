// Top-level testbench of sre_top
module sre_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sre_frame_pkg::*;
  import sre_model_pkg::*;
  import sre_env_pkg::*;
  import sre_test_pkg::*;

  // Clocks and resets, shared with the runs
  bench_pins pins ();
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n;

  assign pins.core_clk = core_clk;
  assign pins.ring_clk = ring_clk;

  // The core reset and test mode reach the design through a process that copies each edge of the runs'
  // pins, not a continuous assignment. With a continuous assignment, Verilator 5.046 folded the top
  // netlist's test_mode & core_rst_n into a variable that read the interface directly and was computed
  // only at time zero, so the netlist never saw test_mode rise (Sign-off of the top, run 8). Both pins
  // start at the values that bench_pins gives them, so no edge falls at time zero.
  logic test_mode = 1'b0;
  always @(posedge pins.core_rst_n or negedge pins.core_rst_n) core_rst_n <= pins.core_rst_n;
  always @(posedge pins.test_mode or negedge pins.test_mode) test_mode <= pins.test_mode;
  logic scan_en = 1'b0;
  logic [79:0] scan_in = 80'h0;
  logic [79:0] scan_out;

  // MAC streams
  logic [31:0] mac_tdata [4];
  logic [3:0] mac_tkeep [4];
  logic mac_tlast [4];
  logic mac_tuser [4];
  logic mac_tvalid [4];
  logic mac_tready [4];

  // Resend stream
  logic [31:0] resend_tdata;
  logic [3:0] resend_tkeep;
  logic resend_tlast;
  logic [1:0] resend_tdest;
  logic resend_tvalid;
  logic resend_tready;

  // AXI4 write channels
  logic [43:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awid;
  logic axi_awvalid;
  logic axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic [3:0] axi_bid;
  logic axi_bvalid;
  logic axi_bready;

  // Register ring
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  real core_period = 9.708;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.3f ns", core_period);
    end
    env.core_period = core_period;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The ring clock is asynchronous to the core clock
  initial begin
    #7.1;
    forever begin
      #20.0;
      ring_clk = ~ring_clk;
    end
  end

  // Counted on the falling edge, so that every process on the rising edge reads one value
  always @(negedge core_clk) begin
    core_cycle++;
    env.tick();
  end

  sre_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mac0_tdata     (mac_tdata[0]),
    .mac0_tkeep     (mac_tkeep[0]),
    .mac0_tlast     (mac_tlast[0]),
    .mac0_tuser     (mac_tuser[0]),
    .mac0_tvalid    (mac_tvalid[0]),
    .mac0_tready    (mac_tready[0]),
    .mac1_tdata     (mac_tdata[1]),
    .mac1_tkeep     (mac_tkeep[1]),
    .mac1_tlast     (mac_tlast[1]),
    .mac1_tuser     (mac_tuser[1]),
    .mac1_tvalid    (mac_tvalid[1]),
    .mac1_tready    (mac_tready[1]),
    .mac2_tdata     (mac_tdata[2]),
    .mac2_tkeep     (mac_tkeep[2]),
    .mac2_tlast     (mac_tlast[2]),
    .mac2_tuser     (mac_tuser[2]),
    .mac2_tvalid    (mac_tvalid[2]),
    .mac2_tready    (mac_tready[2]),
    .mac3_tdata     (mac_tdata[3]),
    .mac3_tkeep     (mac_tkeep[3]),
    .mac3_tlast     (mac_tlast[3]),
    .mac3_tuser     (mac_tuser[3]),
    .mac3_tvalid    (mac_tvalid[3]),
    .mac3_tready    (mac_tready[3]),
    .resend_tdata   (resend_tdata),
    .resend_tkeep   (resend_tkeep),
    .resend_tlast   (resend_tlast),
    .resend_tdest   (resend_tdest),
    .resend_tvalid  (resend_tvalid),
    .resend_tready  (resend_tready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awid       (axi_awid),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bid        (axi_bid),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  for (genvar k = 0; k < 4; k++) begin : g_mac
    mac_driver #(.PORT(k)) u_driver (
      .clock  (core_clk),
      .tdata  (mac_tdata[k]),
      .tkeep  (mac_tkeep[k]),
      .tlast  (mac_tlast[k]),
      .tuser  (mac_tuser[k]),
      .tvalid (mac_tvalid[k]),
      .tready (mac_tready[k])
    );
  end

  axi_slave u_axi (
    .clock   (core_clk),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awid    (axi_awid),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bresp   (axi_bresp),
    .bid     (axi_bid),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready)
  );

  resend_sink u_resend (
    .clock  (core_clk),
    .tdata  (resend_tdata),
    .tkeep  (resend_tkeep),
    .tlast  (resend_tlast),
    .tdest  (resend_tdest),
    .tvalid (resend_tvalid),
    .tready (resend_tready)
  );

  ring_controller u_ring (
    .clock     (ring_clk),
    .reset_n   (ring_rst_n),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid),
    .out_data  (ring_out_data),
    .out_valid (ring_out_valid)
  );

  // Run selection, watchdog and verdict

  initial begin : watchdog
    #2500us;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge core_clk) begin
    if (error_count >= error_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin : run
    string test;
    test_runner runner;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($test$plusargs("verbose")) begin
      verbose = 1;
    end
    void'($value$plusargs("error_limit=%d", error_limit));
    $display("test %s, %0d streams per port", test, CONTEXTS);
    runner = new(pins);
    runner.run(test);
    env.final_checks();
    $display("%0d frames taken, %0d payload bytes checked, %0d resend frames, %0d records, core cycle %0d",
             env.frames_sent[0] + env.frames_sent[1] + env.frames_sent[2] + env.frames_sent[3], env.payload_bytes,
             env.resend_frames, env.model.top.record_count, core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
