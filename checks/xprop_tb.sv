// Four-state check of one level's control outputs through its resets
`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_HALF = 4.854;
  localparam real RING_HALF = 20.0;
  localparam real RING_PHASE = 3.1;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic checking = 1'b0;
  int core_cycle = 0;

  always #(CORE_HALF) core_clk = !core_clk;

  // The ring clock is asynchronous to the core clock
  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  always @(posedge core_clk) core_cycle++;

`ifdef XPROP_TOP
  logic        mac0_tready;
  logic        mac1_tready;
  logic        mac2_tready;
  logic        mac3_tready;
  logic [3:0]  resend_tkeep;
  logic        resend_tlast;
  logic [1:0]  resend_tdest;
  logic        resend_tvalid;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic [3:0]  axi_awid;
  logic        axi_awvalid;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_bready;
  logic        ring_out_valid;

  // Ready inputs stand at 1 and valid inputs at 0, as from an idle MAC, host and ring controller
  sre_top dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .mac0_tdata    ('0),
    .mac0_tkeep    ('0),
    .mac0_tlast    (1'b0),
    .mac0_tuser    (1'b0),
    .mac0_tvalid   (1'b0),
    .mac0_tready   (mac0_tready),
    .mac1_tdata    ('0),
    .mac1_tkeep    ('0),
    .mac1_tlast    (1'b0),
    .mac1_tuser    (1'b0),
    .mac1_tvalid   (1'b0),
    .mac1_tready   (mac1_tready),
    .mac2_tdata    ('0),
    .mac2_tkeep    ('0),
    .mac2_tlast    (1'b0),
    .mac2_tuser    (1'b0),
    .mac2_tvalid   (1'b0),
    .mac2_tready   (mac2_tready),
    .mac3_tdata    ('0),
    .mac3_tkeep    ('0),
    .mac3_tlast    (1'b0),
    .mac3_tuser    (1'b0),
    .mac3_tvalid   (1'b0),
    .mac3_tready   (mac3_tready),
    .resend_tdata  (),
    .resend_tkeep  (resend_tkeep),
    .resend_tlast  (resend_tlast),
    .resend_tdest  (resend_tdest),
    .resend_tvalid (resend_tvalid),
    .resend_tready (1'b1),
    .axi_awaddr    (),
    .axi_awlen     (),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awid      (axi_awid),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b1),
    .axi_wdata     (),
    .axi_wstrb     (),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b1),
    .axi_bresp     (2'd0),
    .axi_bid       (4'd0),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .ring_in_data  ('0),
    .ring_in_valid (1'b0),
    .ring_out_data (),
    .ring_out_valid(ring_out_valid)
  );

  localparam int CONTROLS = 16;
  localparam string NAMES [CONTROLS] = '{"mac0_tready", "mac1_tready", "mac2_tready", "mac3_tready",
    "resend_tvalid", "resend_tlast", "resend_tkeep", "resend_tdest", "axi_awvalid", "axi_awsize", "axi_awburst",
    "axi_awid", "axi_wvalid", "axi_wlast", "axi_bready", "ring_out_valid"};
  logic [31:0] control [CONTROLS];
  assign control = '{32'(mac0_tready), 32'(mac1_tready), 32'(mac2_tready), 32'(mac3_tready),
    32'(resend_tvalid), 32'(resend_tlast), 32'(resend_tkeep), 32'(resend_tdest), 32'(axi_awvalid),
    32'(axi_awsize), 32'(axi_awburst), 32'(axi_awid), 32'(axi_wvalid), 32'(axi_wlast), 32'(axi_bready),
    32'(ring_out_valid)};
`else
  logic mac_tready;
  logic rd_rsp_valid;
  logic desc_valid;
  logic desc_last;
  logic ring_out_valid;

  // desc_ready stands at 1, as from a top whose descriptor FIFO has room
  sre_port dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .mac_tdata      ('0),
    .mac_tkeep      ('0),
    .mac_tlast      (1'b0),
    .mac_tuser      (1'b0),
    .mac_tvalid     (1'b0),
    .mac_tready     (mac_tready),
    .rd_req_valid   (1'b0),
    .rd_req_addr    ('0),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_data    (),
    .desc_valid     (desc_valid),
    .desc_last      (desc_last),
    .desc_data      (),
    .desc_ready     (1'b1),
    .free_valid     (1'b0),
    .free_page      ('0),
    .release_valid  (1'b0),
    .release_context('0),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (ring_out_valid)
  );

  localparam int CONTROLS = 5;
  localparam string NAMES [CONTROLS] = '{"mac_tready", "rd_rsp_valid", "desc_valid", "desc_last", "ring_out_valid"};
  logic [31:0] control [CONTROLS];
  assign control = '{32'(mac_tready), 32'(rd_rsp_valid), 32'(desc_valid), 32'(desc_last), 32'(ring_out_valid)};
`endif

  // First unknown sample of each output, and the phase it fell in
  int samples = 0;
  int first_unknown [CONTROLS];
  string unknown_phase [CONTROLS];
  string phase = "power-up reset";

  initial begin
    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
    end
  end

  task automatic sample();
    if (!checking) begin
      return;
    end
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[index]) && first_unknown[index] < 0) begin
        first_unknown[index] = core_cycle;
        unknown_phase[index] = phase;
      end
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge ring_clk) sample();

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Both resets low together from time 0, released apart; then each reset alone. The top's sequencers start unknown
  // and are reset by their drain bound, which counts from the fall of core_rst_n, so at the top core_rst_n falls
  // after a few cycles and the check starts once that bound has passed.
  initial begin
`ifdef XPROP_TOP
    core_rst_n = 1'b1;
    core_cycles(6);
    @(negedge core_clk) core_rst_n = 1'b0;
    core_cycles(1100);
`endif
    ring_cycles(5);
    checking = 1'b1;
    ring_cycles(5);
    #(1.3) core_rst_n = 1'b1;
    phase = "after power-up reset";
    ring_cycles(2);
    #(7.9) ring_rst_n = 1'b1;
    core_cycles(400);

    phase = "core reset alone";
    @(negedge core_clk) core_rst_n = 1'b0;
    core_cycles(8);
    #(2.2) core_rst_n = 1'b1;
    phase = "after core reset";
    core_cycles(400);

    phase = "ring reset alone";
    #(5.5) ring_rst_n = 1'b0;
    ring_cycles(5);
    #(11.1) ring_rst_n = 1'b1;
    phase = "after ring reset";
    ring_cycles(20);
    core_cycles(100);

    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (first_unknown[index] < 0) begin
        $display("XPROP %s: known in all %0d samples", NAMES[index], samples);
      end else begin
        failed++;
        $error("XPROP %s: unknown at core cycle %0d, %s", NAMES[index], first_unknown[index],
               unknown_phase[index]);
      end
    end
    if (failed == 0) begin
      $display("XPROP PASS %0d control outputs known through %0d core cycles", CONTROLS, core_cycle);
    end else begin
      $display("XPROP FAIL %0d of %0d control outputs unknown", failed, CONTROLS);
    end
  endtask

endmodule
