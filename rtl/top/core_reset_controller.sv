// Orders the core reset of the top between its datapath and its two output sequencers.
// Two cycles after core_rst_n falls the sequencers stop taking work, and one cycle later the datapath is held in
// reset. Each sequencer is reset once it has finished what it started, or 1,024 cycles after the reset was asserted.
// The top leaves reset three cycles after core_rst_n rises, or once both sequencers are in reset, whichever is later.
module core_reset_controller (
  input  logic clock,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic axi_idle,
  input  logic resend_idle,
  output logic stop,
  output logic datapath_reset_n,
  output logic axi_reset_n,
  output logic resend_reset_n
);

  logic        core_sync_n;
  logic        request;
  logic        request_delayed;
  logic        asserted;
  logic        stopping;
  logic        datapath_reset;
  logic        axi_reset;
  logic        resend_reset;
  logic [10:0] drain_cycles;
  logic        drain_over;
  logic        leave;

  reset_synchronizer u_core_sync (
    .clock      (clock),
    .test_mode  (test_mode),
    .reset_n_in (core_rst_n),
    .reset_n_out(core_sync_n)
  );

  assign request = !core_sync_n;
  assign asserted = request && !request_delayed;
  assign drain_over = drain_cycles[10];
  assign leave = !request && !request_delayed && datapath_reset && axi_reset && resend_reset;

  always_ff @(posedge clock) begin
    request_delayed <= request;
    if (leave) begin
      stopping <= 1'b0;
      datapath_reset <= 1'b0;
      axi_reset <= 1'b0;
      resend_reset <= 1'b0;
    end else begin
      if (request) begin
        stopping <= 1'b1;
      end
      if (stopping) begin
        datapath_reset <= 1'b1;
      end
      if (stopping && (axi_idle || drain_over)) begin
        axi_reset <= 1'b1;
      end
      if (stopping && (resend_idle || drain_over)) begin
        resend_reset <= 1'b1;
      end
    end
  end

  // Drain bound
  // At power-up the sequencers drain whatever state they start in, and this counter runs out within 1,024 cycles
  // from any start value. A ring reset does not end a drain, because the AXI4 slave may still be running.
  always_ff @(posedge clock) begin
    if (asserted) begin
      drain_cycles <= '0;
    end else if (stopping && !drain_over) begin
      drain_cycles <= drain_cycles + 1'b1;
    end
  end

  // Scan test drives every reset from the port
  assign stop = stopping && !test_mode;
  assign datapath_reset_n = test_mode ? core_rst_n : !datapath_reset;
  assign axi_reset_n = test_mode ? core_rst_n : !axi_reset;
  assign resend_reset_n = test_mode ? core_rst_n : !resend_reset;

endmodule
