// AXI4 write slave with host memory checks and a protocol checker
module axi_slave (
  input  logic        clock,
  input  logic [43:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic [3:0]  awid,
  input  logic        awvalid,
  output logic        awready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic [3:0]  bid,
  output logic        bvalid,
  input  logic        bready
);
  timeunit 1ns;
  timeprecision 1ps;

  import sre_frame_pkg::*;
  import sre_env_pkg::*;

  // Transfers offered but not taken at the last edge, for the stability rules
  bit aw_waiting = 0;
  logic [43:0] held_awaddr = 0;
  logic [7:0] held_awlen = 0;
  logic [2:0] held_awsize = 0;
  logic [1:0] held_awburst = 0;
  bit w_waiting = 0;
  logic [63:0] held_wdata = 0;
  logic [7:0] held_wstrb = 0;
  logic held_wlast = 0;
  longint w_presented_cycle = 0;
  bit b_presenting = 0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bresp = 2'b00;
    bid = 4'h0;
    bvalid = 1'b0;
  end

  always @(posedge clock) begin
    if (env.judge) begin
      // Address channel
      if ($isunknown(awvalid) || awvalid && $isunknown({awaddr, awlen, awsize, awburst, awid})) begin
        fail("AW channel unknown");
      end else begin
        if (aw_waiting && (!awvalid || awaddr != held_awaddr || awlen != held_awlen || awsize != held_awsize || awburst != held_awburst)) begin
          fail("AW changed before it was accepted");
        end
        if (awvalid && !aw_waiting && env.reset_draining() && core_cycle >= env.reset_fall_cycle + RESET_TAKES) begin
          fail($sformatf("AW at %h started during a core reset", awaddr));
        end
        if (awvalid && awready) begin
          env.last_activity = core_cycle;
          env.axi_address(longint'(awaddr), int'(awlen), int'(awsize), int'(awburst), int'(awid));
        end
        aw_waiting = awvalid && !awready;
        held_awaddr = awaddr;
        held_awlen = awlen;
        held_awsize = awsize;
        held_awburst = awburst;
      end

      // Data channel
      if ($isunknown(wvalid) || wvalid && $isunknown({wstrb, wlast})) begin
        fail("W channel unknown");
      end else begin
        if (w_waiting && (!wvalid || wdata !== held_wdata || wstrb != held_wstrb || wlast != held_wlast)) begin
          fail("W beat changed before it was accepted");
        end
        if (wvalid && !w_waiting) begin
          w_presented_cycle = core_cycle;
        end
        if (wvalid && env.aw_bursts.size() == 0 && !awvalid) begin
          fail("W beat offered before its AW");
        end
        if (wvalid && wready) begin
          env.last_activity = core_cycle;
          env.axi_data(wdata, wstrb, wlast, env.reset_draining() && w_presented_cycle >= env.reset_fall_cycle + RESET_TAKES);
          if (env.stall_w_after_beats >= 0 && env.aw_bursts.size() > 0 && env.aw_bursts[0].length >= env.stall_w_minimum_length
              && env.aw_bursts[0].beats == env.stall_w_after_beats) begin
            env.stall_w_active = 1;
            env.stall_w_after_beats = -1;
          end
        end
        w_waiting = wvalid && !wready;
        held_wdata = wdata;
        held_wstrb = wstrb;
        held_wlast = wlast;
      end

      // Response channel
      if ($isunknown(bready)) begin
        fail("bready unknown");
      end else if (bvalid && bready) begin
        env.last_activity = core_cycle;
        env.axi_response_taken(env.b_queue.pop_front());
        b_presenting = 0;
      end
    end

    // Ready and response for the next edge
    awready <= !env.hold_aw && env.random.chance(env.aw_ready_percent);
    wready <= !env.hold_w && !env.stall_w_active && env.aw_bursts.size() > 0 && env.random.chance(env.w_ready_percent);
    if (!b_presenting && env.b_queue.size() > 0 && env.b_queue[0].response_due <= core_cycle
        && env.random.chance(env.b_ready_percent)) begin
      b_presenting = 1;
    end
    bvalid <= b_presenting;
    bresp <= b_presenting ? 2'(env.b_queue[0].response) : 2'b00;
    bid <= 4'h0;
  end

endmodule
