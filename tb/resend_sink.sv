// Resend stream sink: collects PACKETRESEND frames and hands them to the cameras
module resend_sink (
  input  logic        clock,
  input  logic [31:0] tdata,
  input  logic [3:0]  tkeep,
  input  logic        tlast,
  input  logic [1:0]  tdest,
  input  logic        tvalid,
  output logic        tready
);
  timeunit 1ns;
  timeprecision 1ps;

  import sre_frame_pkg::*;
  import sre_env_pkg::*;

  u8 bytes[$];
  int beats = 0;
  int destination = 0;
  longint frame_presented_cycle = 0;
  longint beat_presented_cycle = 0;
  bit waiting = 0;
  logic [31:0] held_tdata = 0;
  logic [3:0] held_tkeep = 0;
  logic held_tlast = 0;
  logic [1:0] held_tdest = 0;

  initial begin
    tready = 1'b0;
  end

  always @(posedge clock) begin
    if (env.judge) begin
      if ($isunknown(tvalid) || tvalid && $isunknown({tkeep, tlast, tdest})) begin
        fail("resend stream unknown");
      end else begin
        if (waiting && (!tvalid || tdata !== held_tdata || tkeep != held_tkeep || tlast != held_tlast || tdest != held_tdest)) begin
          fail("resend beat changed before it was accepted");
        end
        if (tvalid && !waiting) begin
          beat_presented_cycle = core_cycle;
          if (!env.resend_frame_open) begin
            frame_presented_cycle = core_cycle;
          end
        end
        if (tvalid && tready) begin
          env.last_activity = core_cycle;

          // First beat
          if (!env.resend_frame_open) begin
            bytes.delete();
            beats = 0;
            destination = int'(tdest);
            env.resend_frame_open = 1;
            if (env.reset_draining() && frame_presented_cycle >= env.reset_fall_cycle + RESET_TAKES) begin
              fail("resend frame started during a core reset");
            end
          end
          if (int'(tdest) != destination) begin
            fail("tdest changed within a resend frame");
          end

          // A frame that the core reset cut must end with one beat, tlast 1 and tkeep 0001
          if (env.reset_draining() && beat_presented_cycle >= env.reset_fall_cycle + RESET_TAKES
              && frame_presented_cycle < env.reset_fall_cycle + RESET_TAKES) begin
            if (!tlast || tkeep != 4'b0001) begin
              fail($sformatf("resend frame cut by the core reset went on with tlast %0d tkeep %b", tlast, tkeep));
            end
            if (tlast) begin
              env.resend_frame_open = 0;
              env.resend_truncated++;
            end
          end else begin
            if (!tlast && tkeep != 4'b1111) begin
              fail($sformatf("resend beat %0d has tkeep %b", beats, tkeep));
            end
            for (int lane = 0; lane < 4; lane++) begin
              if (tkeep[lane]) begin
                bytes.push_back(tdata[8 * lane +: 8]);
              end
            end
            beats++;
            if (env.stall_resend_after_beats >= 0 && beats == env.stall_resend_after_beats) begin
              env.stall_resend_active = 1;
              env.stall_resend_after_beats = -1;
            end
            if (tlast) begin
              env.resend_frame_open = 0;
              if (beats != 18 || tkeep != 4'b0011) begin
                fail($sformatf("resend frame of %0d beats, last tkeep %b", beats, tkeep));
              end else begin
                env.resend_frame(destination, bytes, frame_presented_cycle);
              end
            end else if (beats >= 18) begin
              fail("resend frame longer than 18 beats");
            end
          end
        end
        waiting = tvalid && !tready;
        held_tdata = tdata;
        held_tkeep = tkeep;
        held_tlast = tlast;
        held_tdest = tdest;
      end
    end
    env.resend_offered = (tvalid === 1'b1);
    tready <= !env.hold_resend && !env.stall_resend_active && env.random.chance(env.resend_ready_percent);
  end

endmodule
