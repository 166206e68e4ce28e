// Register ring controller: one access at a time, and the ring reset
module ring_controller (
  input  logic       clock,
  output logic       reset_n,
  output logic [7:0] in_data,
  output logic       in_valid,
  input  logic [7:0] out_data,
  input  logic       out_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  import sre_frame_pkg::*;
  import sre_model_pkg::*;
  import sre_env_pkg::*;

  ring_request current = null;
  u8 request[7];
  u8 response[7];
  int sent = 0;
  int received = 0;
  int waited = 0;

  initial begin
    reset_n = 1'b0;
    in_data = 8'h0;
    in_valid = 1'b0;
  end

  always @(posedge clock) begin
    env.ring_cycle++;

    // Response bytes at this edge
    if (env.ring_judge) begin
      if (!reset_n) begin
        if (current != null && !current.through_reset) begin
          current.done = 1;
          current = null;
        end
        if (out_valid !== 1'b0 && env.ring_cycle >= env.ring_fall_cycle + 3) begin
          fail("ring_out_valid is not 0 during a ring reset");
        end
      end else if ($isunknown(out_valid)) begin
        fail("ring_out_valid unknown");
      end else if (out_valid) begin
        if (current == null || received >= 7) begin
          fail($sformatf("ring_out_valid with no access in flight (byte %h)", out_data));
        end else begin
          response[received] = out_data;
          if (received == 0) begin
            current.answered_cycle = env.ring_cycle;
          end
          received++;
          env.ring_response_started = 1;
          if (received == 7) begin
            current.response_type = int'(response[0][7:6]);
            current.response_hop = int'(response[0][5:3]);
            current.status = int'(response[0][2:0]);
            current.response_address = {response[1], response[2]};
            current.read_data = {response[3], response[4], response[5], response[6]};
            current.done = 1;
            current = null;
          end
        end
      end else if (current != null && received > 0) begin
        fail($sformatf("ring response broken after %0d bytes", received));
        current.done = 1;
        current = null;
      end else if (current != null && sent == 7) begin
        waited++;
        if (waited > 1000) begin
          fail($sformatf("no ring response to the access of %h at hop %0d", current.address, current.hop));
          current.done = 1;
          current = null;
        end
      end
    end

    // Ring reset for the next edge; a request may start on the same edge as the release
    if (env.ring_reset_request && reset_n) begin
      env.ring_fall_cycle = env.ring_cycle;
    end
    reset_n <= !env.ring_reset_request;
    env.ring_in_reset = env.ring_reset_request;

    // Next request byte, also while the reset is held for a request sent through it
    if (current == null && env.ring_queue.size() > 0 && (!env.ring_reset_request || env.ring_queue[0].through_reset)) begin
      current = env.ring_queue.pop_front();
      current.started_cycle = env.ring_cycle;
      request[0] = {current.write ? 2'd1 : 2'd0, 3'(current.hop), 3'd0};
      request[1] = current.address[15:8];
      request[2] = current.address[7:0];
      request[3] = current.data[31:24];
      request[4] = current.data[23:16];
      request[5] = current.data[15:8];
      request[6] = current.data[7:0];
      sent = 0;
      received = 0;
      waited = 0;
      if (current.hop < 5 && !current.through_reset) begin
        env.ring_accesses[current.hop]++;
      end
    end
    if (current != null && sent < 7 && (!env.ring_reset_request || current.through_reset)) begin
      if (current.cut_after >= 0 && sent == current.cut_after) begin
        current.done = 1;
        current = null;
        in_valid <= 1'b0;
        in_data <= 8'h0;
      end else begin
        in_valid <= 1'b1;
        in_data <= request[sent];
        sent++;

        // No node may answer a frame that was in flight at the release
        if (sent == 7 && current.through_reset) begin
          current.done = 1;
          current = null;
        end
      end
    end else begin
      in_valid <= 1'b0;
      in_data <= 8'h0;
    end
  end

endmodule
