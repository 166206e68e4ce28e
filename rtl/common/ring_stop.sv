// Register ring stop, used by the ring node of each level.
// A request with hop count 0 is collected, handed to the core domain, and
// answered in its place; other requests pass with the hop count less one and
// responses pass unchanged, two ring cycles after they came in. The access
// crosses by a request flag and an acknowledge flag, raised and lowered in
// turn, each through a synchronizer. The link between the sides is held down
// while either side is in reset, so that no access is replayed or reported
// done by a reset.
module ring_stop (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_CORE_RESET = 3'd1;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd2;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_COLLECT,
    RING_ISSUE,
    RING_WAIT,
    RING_SEND
  } ring_state_t;

  // Ring domain
  logic [7:0]  in_data;
  logic        in_valid;
  logic        in_valid_before;
  logic        tracking;
  logic        aligned;
  logic [2:0]  position;
  logic        taking;
  logic        take_now;
  logic        header_request;
  logic [2:0]  header_hop;
  ring_state_t ring_state;
  logic [55:0] frame;
  logic [2:0]  send_count;
  logic        core_alive_ring;
  logic        link_ring;
  logic        ring_handshake_reset_n;
  logic        request_flag;
  logic        acknowledge_sync;

  // Core domain
  logic        link_core;
  logic [1:0]  link_samples;
  logic        core_alive;
  logic        core_run;
  logic        core_handshake_reset_n;
  logic        request_sync;
  logic        acknowledge_flag;
  logic        core_start;
  logic        core_busy;
  logic [31:0] result_data;
  logic [2:0]  result_status;

  // Ring pin registers. They run through a ring reset, so that a frame whose
  // first byte is registered in the cycle the reset is released is seen whole.
  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    in_valid <= ring_in_valid;
    in_valid_before <= in_valid;
  end

  // Frame tracking: after a ring reset the first byte seen may sit inside a
  // frame, so frames are tracked from the first byte that follows a gap.
  assign aligned = tracking || !in_valid_before;
  assign header_request = !in_data[7];
  assign header_hop = in_data[5:3];
  assign take_now = in_valid && aligned && (position == 3'd0) && header_request
                    && (header_hop == 3'd0) && (ring_state == RING_IDLE);

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      tracking <= 1'b0;
      position <= 3'd0;
      taking <= 1'b0;
    end else begin
      if (aligned || !in_valid) begin
        tracking <= 1'b1;
      end

      if (in_valid && aligned) begin
        if (position == 3'd6) begin
          position <= 3'd0;
        end else begin
          position <= position + 3'd1;
        end
      end

      if (take_now) begin
        taking <= 1'b1;
      end else if (in_valid && (position == 3'd6)) begin
        taking <= 1'b0;
      end
    end
  end

  // Link to the core side
  synchronizer u_core_alive_sync (
    .clock    (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (core_alive),
    .data_out (core_alive_ring)
  );

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      link_ring <= 1'b0;
    end else begin
      link_ring <= core_alive_ring;
    end
  end

  assign ring_handshake_reset_n = test_mode ? ring_reset_n : link_ring;

  synchronizer u_acknowledge_sync (
    .clock    (ring_clk),
    .reset_n  (ring_handshake_reset_n),
    .data_in  (acknowledge_flag),
    .data_out (acknowledge_sync)
  );

  // The request is raised only once the previous acknowledge has fallen, and
  // lowered when the answer is loaded or the link drops, which withdraws it
  always_ff @(posedge ring_clk or negedge ring_handshake_reset_n) begin
    if (!ring_handshake_reset_n) begin
      request_flag <= 1'b0;
    end else if (!link_ring) begin
      request_flag <= 1'b0;
    end else if ((ring_state == RING_ISSUE) && !acknowledge_sync) begin
      request_flag <= 1'b1;
    end else if ((ring_state == RING_WAIT) && acknowledge_sync) begin
      request_flag <= 1'b0;
    end
  end

  // Access sequence
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_state <= RING_IDLE;
      send_count <= 3'd0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (take_now) begin
            ring_state <= RING_COLLECT;
          end
        end

        RING_COLLECT: begin
          if (in_valid && (position == 3'd6)) begin
            ring_state <= RING_ISSUE;
          end
        end

        RING_ISSUE: begin
          if (!link_ring) begin
            ring_state <= RING_SEND;
          end else if (!acknowledge_sync) begin
            ring_state <= RING_WAIT;
          end
        end

        RING_WAIT: begin
          if (!link_ring || acknowledge_sync) begin
            ring_state <= RING_SEND;
          end
        end

        RING_SEND: begin
          if (send_count == 3'd6) begin
            ring_state <= RING_IDLE;
            send_count <= 3'd0;
          end else begin
            send_count <= send_count + 3'd1;
          end
        end

        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // Frame register: collects the request, then holds and sends the response
  always_ff @(posedge ring_clk) begin
    if ((take_now || taking) && in_valid) begin
      frame <= {frame[47:0], in_data};
    end else if (((ring_state == RING_ISSUE) || (ring_state == RING_WAIT)) && !link_ring) begin
      frame[55:48] <= {1'b1, frame[54:51], STATUS_CORE_RESET};
      if (!frame[54]) begin
        frame[31:0] <= '0;
      end
    end else if ((ring_state == RING_WAIT) && acknowledge_sync) begin
      frame[55:48] <= {1'b1, frame[54:51], result_status};
      if (!frame[54]) begin
        frame[31:0] <= result_data;
      end
    end else if (ring_state == RING_SEND) begin
      frame <= {frame[47:0], 8'h00};
    end
  end

  // Ring output registers
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
    end else if (ring_state == RING_SEND) begin
      ring_out_data <= frame[55:48];
      ring_out_valid <= 1'b1;
    end else if (in_valid && aligned && !take_now && !taking) begin
      if ((position == 3'd0) && header_request) begin
        ring_out_data <= {in_data[7:6], header_hop - 3'd1, in_data[2:0]};
      end else begin
        ring_out_data <= in_data;
      end
      ring_out_valid <= 1'b1;
    end else begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
    end
  end

  // Core link. The synchronizer is cleared by the core reset, so its output
  // is read only once it holds a sample taken after the reset. The core side
  // then comes up only after the ring side has seen it down, which withdraws
  // any request that was open at the reset.
  synchronizer u_link_sync (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (link_ring),
    .data_out (link_core)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      link_samples <= 2'b00;
      core_alive <= 1'b0;
      core_run <= 1'b0;
    end else begin
      link_samples <= {link_samples[0], 1'b1};
      core_alive <= core_alive || (link_samples[1] && !link_core);
      core_run <= core_alive && link_core && (core_run || !core_busy);
    end
  end

  assign core_handshake_reset_n = test_mode ? core_reset_n : core_run;

  synchronizer u_request_sync (
    .clock    (core_clk),
    .reset_n  (core_handshake_reset_n),
    .data_in  (request_flag),
    .data_out (request_sync)
  );

  // Core access. An access keeps the core side busy until the node answers,
  // also when the link drops on a ring reset, and the link comes up again only
  // once it is answered. So the held address and data are not reloaded while a
  // node still acts on them.
  assign core_start = core_run && !core_busy && request_sync && !acknowledge_flag;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_valid <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      access_valid <= core_start;
      if (core_start) begin
        core_busy <= 1'b1;
      end else if (response_valid) begin
        core_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_handshake_reset_n) begin
    if (!core_handshake_reset_n) begin
      acknowledge_flag <= 1'b0;
    end else if (core_busy && response_valid && core_run) begin
      acknowledge_flag <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_flag <= 1'b0;
    end
  end

  // Answer, held from the acknowledge until the next access. It has no reset,
  // so that a core reset cannot change it while the ring side loads it.
  always_ff @(posedge core_clk) begin
    if (core_busy && response_valid) begin
      result_data <= response_data;
      result_status <= response_error ? STATUS_NO_REGISTER : STATUS_DONE;
    end
  end

  // Access held from the ring side, taken while the request is raised
  always_ff @(posedge core_clk) begin
    if (core_start) begin
      access_write <= frame[54];
      access_address <= frame[47:32];
      access_data <= frame[31:0];
    end
  end

  // The ring side loads the answer two ring edges after its synchronizer first
  // took the acknowledge, and the answer must not change in between
  assert property (@(posedge ring_clk) disable iff (ring_reset_n !== 1'b1)
                   ((ring_state == RING_WAIT) && link_ring && acknowledge_sync)
                   |-> ((result_data == $past(result_data, 2)) && (result_status == $past(result_status, 2))
                        && $stable(result_data) && $stable(result_status)))
    else $error("ring_stop: the answer changed while the ring side loaded it");

endmodule
