// Builds one GVCP PACKETRESEND frame of 70 bytes and sends it as 18 beats on the resend stream.
// The IPv4 header checksum is summed and folded in the three cycles before the first beat. A request is taken in the
// cycle it is offered while building is 0, and the block ID is held from then on. The other request fields must stay
// still while building is 1. When the core reset stops this sequencer, an open frame is ended by one beat with tlast
// and tkeep 0001, and no new frame starts.
module resend_frame (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        reset_n,
  input  logic        sequencer_reset_n,
  input  logic        stop,

  // request
  input  logic        request_valid,
  input  logic [1:0]  request_port,
  input  logic [47:0] destination_mac,
  input  logic [31:0] destination_ip,
  input  logic [31:0] destination_udp,
  input  logic [47:0] source_mac,
  input  logic [31:0] source_ip,
  input  logic [15:0] source_udp,
  input  logic [31:0] first_id,
  input  logic [31:0] last_id,
  input  logic [63:0] block_id,
  output logic        request_accept,
  output logic        frame_sent,
  output logic        building,
  output logic        idle,

  // resend stream
  output logic [31:0] resend_tdata,
  output logic [3:0]  resend_tkeep,
  output logic        resend_tlast,
  output logic [1:0]  resend_tdest,
  output logic        resend_tvalid,
  input  logic        resend_tready
);

  localparam logic [4:0] LAST_BEAT = 5'd17;

  // Datapath side
  logic        preparing;
  logic [1:0]  prepare_step;
  logic [17:0] address_sum;
  logic [18:0] header_sum;
  logic [16:0] folded_sum;
  logic [15:0] checksum;
  logic [15:0] request_id;
  logic        frame_ready;
  logic        request_clock;
  logic [63:0] request_block_id;

  // Sequencer side
  logic        active;
  logic [4:0]  beat;
  logic        slot_free;
  logic        load_beat;
  logic        load_end;
  logic [7:0]  frame_byte [72];
  logic [31:0] beat_data;

  assign building = preparing || frame_ready || active;
  assign request_accept = request_valid && !building && !stop;

  // Header checksum over the fixed words, the identification and both addresses
  assign folded_sum = {1'b0, header_sum[15:0]} + {14'd0, header_sum[18:16]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      preparing <= 1'b0;
      prepare_step <= '0;
      frame_ready <= 1'b0;
      address_sum <= '0;
      header_sum <= '0;
      checksum <= '0;
      request_id <= 16'd1;
    end else begin
      if (request_accept) begin
        preparing <= 1'b1;
        prepare_step <= '0;
      end else if (preparing) begin
        prepare_step <= prepare_step + 1'b1;
        if (prepare_step == 2'd2) begin
          preparing <= 1'b0;
          frame_ready <= 1'b1;
        end
      end else if (frame_ready && !stop) begin
        frame_ready <= 1'b0;
      end

      // The addresses come through the stream select, so they are summed apart from the fixed words
      if (preparing && (prepare_step == 2'd0)) begin
        address_sum <= 18'(source_ip[31:16]) + 18'(source_ip[15:0]) + 18'(destination_ip[31:16])
                       + 18'(destination_ip[15:0]);
      end
      if (preparing && (prepare_step == 2'd1)) begin
        header_sum <= 19'h0c549 + 19'(request_id) + 19'(address_sum);
      end
      if (preparing && (prepare_step == 2'd2)) begin
        checksum <= ~(folded_sum[15:0] + 16'(folded_sum[16]));
      end

      if (frame_sent) begin
        request_id <= (request_id == 16'hffff) ? 16'd1 : request_id + 1'b1;
      end
    end
  end

  // Block ID of the request taken
  clock_gate u_request_gate (
    .clock      (clock),
    .enable     (request_accept),
    .scan_en    (scan_en),
    .gated_clock(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_block_id <= block_id;
  end

  // Frame bytes in wire order
  always_comb begin
    for (int index = 0; index < 72; index++) begin
      frame_byte[index] = 8'h00;
    end
    for (int index = 0; index < 6; index++) begin
      frame_byte[index] = destination_mac[47 - 8 * index -: 8];
      frame_byte[6 + index] = source_mac[47 - 8 * index -: 8];
    end
    frame_byte[12] = 8'h08;
    frame_byte[14] = 8'h45;
    frame_byte[17] = 8'd56;
    frame_byte[18] = request_id[15:8];
    frame_byte[19] = request_id[7:0];
    frame_byte[20] = 8'h40;
    frame_byte[22] = 8'd64;
    frame_byte[23] = 8'd17;
    frame_byte[24] = checksum[15:8];
    frame_byte[25] = checksum[7:0];
    for (int index = 0; index < 4; index++) begin
      frame_byte[26 + index] = source_ip[31 - 8 * index -: 8];
      frame_byte[30 + index] = destination_ip[31 - 8 * index -: 8];
      frame_byte[54 + index] = first_id[31 - 8 * index -: 8];
      frame_byte[58 + index] = last_id[31 - 8 * index -: 8];
    end
    frame_byte[34] = source_udp[15:8];
    frame_byte[35] = source_udp[7:0];
    frame_byte[36] = destination_udp[15:8];
    frame_byte[37] = destination_udp[7:0];
    frame_byte[39] = 8'd36;
    frame_byte[42] = 8'h42;
    frame_byte[43] = 8'h10;
    frame_byte[45] = 8'h40;
    frame_byte[47] = 8'd20;
    frame_byte[48] = request_id[15:8];
    frame_byte[49] = request_id[7:0];
    frame_byte[50] = destination_udp[31:24];
    frame_byte[51] = destination_udp[23:16];
    for (int index = 0; index < 8; index++) begin
      frame_byte[62 + index] = request_block_id[63 - 8 * index -: 8];
    end
  end

  always_comb begin
    beat_data = '0;
    for (int index = 0; index < 18; index++) begin
      if (beat == 5'(index)) begin
        beat_data = {frame_byte[4 * index + 3], frame_byte[4 * index + 2], frame_byte[4 * index + 1],
                     frame_byte[4 * index]};
      end
    end
  end

  // Output sequencer
  assign slot_free = !resend_tvalid || resend_tready;
  assign load_beat = active && !stop && slot_free;
  assign load_end = active && stop && slot_free;
  assign frame_sent = load_beat && (beat == LAST_BEAT);

  always_ff @(posedge clock or negedge sequencer_reset_n) begin
    if (!sequencer_reset_n) begin
      active <= 1'b0;
      beat <= '0;
      resend_tvalid <= 1'b0;
      resend_tdata <= '0;
      resend_tkeep <= '0;
      resend_tlast <= 1'b0;
      resend_tdest <= '0;
    end else begin
      if (frame_ready && !active && !stop) begin
        active <= 1'b1;
        beat <= '0;
      end else if (load_beat) begin
        beat <= beat + 1'b1;
        if (beat == LAST_BEAT) begin
          active <= 1'b0;
        end
      end else if (load_end) begin
        active <= 1'b0;
      end

      if (load_beat) begin
        resend_tvalid <= 1'b1;
        resend_tdata <= beat_data;
        resend_tkeep <= (beat == LAST_BEAT) ? 4'b0011 : 4'b1111;
        resend_tlast <= (beat == LAST_BEAT);
        resend_tdest <= request_port;
      end else if (load_end && (beat != 5'd0)) begin
        resend_tvalid <= 1'b1;
        resend_tdata <= '0;
        resend_tkeep <= 4'b0001;
        resend_tlast <= 1'b1;
      end else if (resend_tready) begin
        resend_tvalid <= 1'b0;
      end
    end
  end

  assign idle = !active && !resend_tvalid;

endmodule
