// Collects descriptors from the four partitions and hands them on whole, in round-robin order.
// Each port has an input register and an 8-word FIFO, and desc_ready stays 1 while both together have room for
// four more words, which covers the words already on their way. A port whose FIFO holds the first word of a
// descriptor takes part in the round robin, and its words are then copied into the descriptor registers as they
// arrive, up to the last one.
module descriptor_arbiter (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,

  // partitions
  input  logic [3:0]       desc_valid,
  input  logic [3:0]       desc_last,
  input  logic [3:0][31:0] desc_data,
  output logic [3:0]       desc_ready,

  // whole descriptor
  output logic             descriptor_valid,
  output logic [1:0]       descriptor_port,
  output logic [12:0][31:0] descriptor_words,
  input  logic             descriptor_done
);

  localparam int DEPTH = 8;
  localparam int READY_ROOM = 4;

  typedef enum logic [1:0] {
    ARBITER_IDLE,
    ARBITER_COLLECT,
    ARBITER_HOLD
  } arbiter_state_t;

  logic [3:0]       input_valid;
  logic [3:0]       input_last;
  logic [3:0][31:0] input_data;
  logic [3:0]       fifo_pop;
  logic [3:0][32:0] fifo_head;
  logic [3:0][3:0]  fifo_count;
  logic [3:0]       fifo_empty;
  arbiter_state_t   state;
  logic [1:0]       port;
  logic [1:0]       last_port;
  logic [1:0]       chosen;
  logic             choose;
  logic [3:0]       word_index;
  logic [32:0]      word;
  logic             word_take;

  // Per-port input register and FIFO
  for (genvar index = 0; index < 4; index++) begin : g_port
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        input_valid[index] <= 1'b0;
        input_last[index] <= 1'b0;
        input_data[index] <= '0;
      end else begin
        input_valid[index] <= desc_valid[index];
        input_last[index] <= desc_last[index];
        input_data[index] <= desc_data[index];
      end
    end

    sync_fifo #(
      .WIDTH(33),
      .DEPTH(DEPTH)
    ) u_fifo (
      .clock    (clock),
      .reset_n  (reset_n),
      .scan_en  (scan_en),
      .push     (input_valid[index]),
      .push_data({input_last[index], input_data[index]}),
      .pop      (fifo_pop[index]),
      .head_data(fifo_head[index]),
      .empty    (fifo_empty[index]),
      .full     (),
      .count    (fifo_count[index])
    );

    // Ready while the input register and FIFO have room for four words
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        desc_ready[index] <= 1'b0;
      end else begin
        desc_ready[index] <= (32'(fifo_count[index]) + 32'(input_valid[index])) <= (DEPTH - READY_ROOM);
      end
    end
  end

  // Round robin from the port after the last one served
  always_comb begin
    chosen = last_port;
    choose = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (!fifo_empty[2'(last_port + 2'(step))]) begin
        chosen = 2'(last_port + 2'(step));
        choose = 1'b1;
      end
    end
  end

  assign word = fifo_head[port];
  assign word_take = (state == ARBITER_COLLECT) && !fifo_empty[port];

  always_comb begin
    fifo_pop = '0;
    if (word_take) begin
      fifo_pop[port] = 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= ARBITER_IDLE;
      port <= '0;
      last_port <= 2'd3;
      word_index <= '0;
    end else begin
      case (state)
        ARBITER_IDLE: begin
          if (choose) begin
            state <= ARBITER_COLLECT;
            port <= chosen;
            last_port <= chosen;
            word_index <= '0;
          end
        end
        ARBITER_COLLECT: begin
          if (word_take) begin
            word_index <= word_index + 1'b1;
            if (word[32]) begin
              state <= ARBITER_HOLD;
            end
          end
        end
        default: begin
          if (descriptor_done) begin
            state <= ARBITER_IDLE;
          end
        end
      endcase
    end
  end

  // Descriptor registers, one clock gate per word
  for (genvar index = 0; index < 13; index++) begin : g_word
    logic word_clock;
    logic [31:0] value;

    clock_gate u_gate (
      .clock      (clock),
      .enable     (word_take && (word_index == 4'(index))),
      .scan_en    (scan_en),
      .gated_clock(word_clock)
    );

    always_ff @(posedge word_clock) begin
      value <= word[31:0];
    end

    assign descriptor_words[index] = value;
  end

  assign descriptor_valid = (state == ARBITER_HOLD);
  assign descriptor_port = port;

endmodule
