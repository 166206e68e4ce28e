// MAC stream of one port, at 1000BASE-T wire timing or at a set beat rate
module mac_driver #(
  parameter int PORT = 0
) (
  input  logic        clock,
  output logic [31:0] tdata,
  output logic [3:0]  tkeep,
  output logic        tlast,
  output logic        tuser,
  output logic        tvalid,
  input  logic        tready
);
  timeunit 1ns;
  timeprecision 1ps;

  import sre_frame_pkg::*;
  import sre_env_pkg::*;

  frame current = null;
  int position = 0;
  real start_ns = 0.0;
  real wire_free_ns = 0.0;
  longint next_beat_cycle = 0;
  longint last_frame_cycle = 0;

  initial begin
    tdata = 32'h0;
    tkeep = 4'h0;
    tlast = 1'b0;
    tuser = 1'b0;
    tvalid = 1'b0;
  end

  // Wire time of a frame: preamble, frame, FCS and gap, one byte per 8 ns
  function automatic real wire_ns(int length);
    return 8.0 * (8 + ((length < 60) ? 60 : length) + 4 + 12);
  endfunction

  // The next beat's bytes have arrived by the coming edge
  function automatic bit beat_ready();
    int arrived;
    if (current == null) begin
      return 0;
    end
    if (env.wire_timing[PORT]) begin
      arrived = (position + 4 < current.data.size()) ? position + 4 : current.data.size();
      return $realtime + env.core_period >= start_ns + 8.0 * (8 + arrived);
    end
    return core_cycle + 1 >= next_beat_cycle;
  endfunction

  always @(posedge clock) begin
    env.check_tready(PORT, tready === 1'b1, $isunknown(tready));

    // Beat taken at this edge
    if (tvalid && tready === 1'b1) begin
      env.last_activity = core_cycle;
      position += 4;
      if (tlast) begin
        env.frame_taken(PORT, current);
        current = null;
        last_frame_cycle = core_cycle;
      end else begin
        next_beat_cycle = core_cycle + env.beat_gap[PORT];
      end
    end

    // Next frame
    if (current == null && env.mac_queue[PORT].size() > 0) begin
      current = env.mac_queue[PORT].pop_front();
      position = 0;
      if (env.wire_timing[PORT]) begin
        start_ns = ($realtime > wire_free_ns) ? $realtime : wire_free_ns;
        wire_free_ns = start_ns + wire_ns(current.data.size()) + env.frame_gap[PORT] * env.core_period;
      end else begin
        next_beat_cycle = (core_cycle > last_frame_cycle + env.frame_gap[PORT]) ? core_cycle : last_frame_cycle + env.frame_gap[PORT];
      end
    end
    env.driver_busy[PORT] = (current != null);

    // Beat for the next edge, held until taken
    if (tvalid && tready !== 1'b1) begin
      // held
    end else if (beat_ready()) begin
      tvalid <= 1'b1;
      tlast <= (position + 4 >= current.data.size());
      tuser <= (position + 4 >= current.data.size()) && current.tuser;
      for (int lane = 0; lane < 4; lane++) begin
        if (position + lane < current.data.size()) begin
          tdata[8 * lane +: 8] <= current.data[position + lane];
          tkeep[lane] <= 1'b1;
        end else begin
          tdata[8 * lane +: 8] <= 8'hA5 ^ 8'(lane);
          tkeep[lane] <= 1'b0;
        end
      end
    end else begin
      tvalid <= 1'b0;
      tlast <= 1'b0;
      tuser <= 1'b0;
      tkeep <= 4'h0;
      tdata <= 32'h0;
    end
  end

endmodule
