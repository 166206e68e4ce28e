// A copy of the descriptor builder whose busy flag has no reset, so desc_valid must stay unknown.
// Descriptor words to the top, one in each cycle after the ready pin
// register held 1. A leader's fields are read from the oldest entry of the
// leader queue, which is freed once the last word is out.
module descriptor_builder
  import sre_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic                      desc_ready,
  output logic                      desc_valid,
  output logic                      desc_last,
  output logic [31:0]               desc_data,

  input  logic                      descriptor_valid,
  input  logic [1:0]                descriptor_type,
  input  logic [CONTEXT_BITS-1:0]   descriptor_context,
  input  logic                      descriptor_previous,
  input  logic [1:0]                descriptor_page_count,
  input  logic [14:0]               descriptor_pages,
  input  logic [HOST_SLOT_BITS-1:0] descriptor_slot,
  input  logic [31:0]               descriptor_packet_id,
  input  logic [15:2]               descriptor_payload_size,
  input  logic [10:0]               descriptor_length,
  input  logic [63:0]               descriptor_block_id,
  input  logic [15:0]               descriptor_expected,
  output logic                      descriptor_ready,

  input  logic [15:0]               leader_payload_type,
  input  logic [63:0]               leader_timestamp,
  input  logic [31:0]               leader_pixel_format,
  input  logic [31:0]               leader_size_x,
  input  logic [31:0]               leader_size_y,
  input  logic [31:0]               leader_offset_x,
  input  logic [31:0]               leader_offset_y,
  input  logic [31:0]               leader_padding,
  output logic                      leader_done
);

  logic                      ready;
  logic                      active;
  logic [3:0]                word;
  logic [3:0]                last_word;
  logic                      load_clock;
  logic [1:0]                held_type;
  logic [CONTEXT_BITS-1:0]   held_context;
  logic                      held_previous;
  logic [1:0]                held_page_count;
  logic [14:0]               held_pages;
  logic [HOST_SLOT_BITS-1:0] held_slot;
  logic [31:0]               held_packet_id;
  logic [15:2]               held_payload_size;
  logic [10:0]               held_length;
  logic [63:0]               held_block_id;
  logic [15:0]               held_expected;
  logic [31:0]               first_word;
  logic [31:0]               word_data;

  assign descriptor_ready = !active;

  // Ready pin register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= desc_ready;
    end
  end

  // Held descriptor
  clock_gate u_load_gate (
    .clock       (clock),
    .enable      (descriptor_valid),
    .scan_en     (scan_en),
    .gated_clock (load_clock)
  );

  always_ff @(posedge load_clock) begin
    held_type <= descriptor_type;
    held_context <= descriptor_context;
    held_previous <= descriptor_previous;
    held_page_count <= descriptor_page_count;
    held_pages <= descriptor_pages;
    held_slot <= descriptor_slot;
    held_packet_id <= descriptor_packet_id;
    held_payload_size <= descriptor_payload_size;
    held_length <= descriptor_length;
    held_block_id <= descriptor_block_id;
    held_expected <= descriptor_expected;
  end

  always_comb begin
    case (held_type)
      DESC_LEADER: last_word = 4'd12;
      DESC_PAYLOAD: last_word = 4'd2;
      default: last_word = 4'd1;
    endcase
  end

  // Word sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word <= '0;
      leader_done <= 1'b0;
    end else begin
      leader_done <= 1'b0;
      if (descriptor_valid) begin
        active <= 1'b1;
        word <= '0;
      end else if (active && ready) begin
        if (word == last_word) begin
          active <= 1'b0;
          leader_done <= held_type == DESC_LEADER;
        end else begin
          word <= word + 4'd1;
        end
      end
    end
  end

  // Word contents
  always_comb begin
    first_word = '0;
    first_word[31:30] = held_type;
    first_word[29:26] = 4'(held_context);
    first_word[25] = held_previous;
    first_word[24:23] = held_page_count;
    first_word[22:17] = 6'(held_slot);
    first_word[14:0] = held_pages;
  end

  always_comb begin
    word_data = first_word;
    if (held_type == DESC_LEADER) begin
      case (word)
        4'd1: word_data = held_block_id[63:32];
        4'd2: word_data = held_block_id[31:0];
        4'd3: word_data = {16'd0, held_expected};
        4'd4: word_data = leader_timestamp[63:32];
        4'd5: word_data = leader_timestamp[31:0];
        4'd6: word_data = leader_pixel_format;
        4'd7: word_data = leader_size_x;
        4'd8: word_data = leader_size_y;
        4'd9: word_data = leader_offset_x;
        4'd10: word_data = leader_offset_y;
        4'd11: word_data = leader_padding;
        4'd12: word_data = {16'd0, leader_payload_type};
        default: word_data = first_word;
      endcase
    end else if (word == 4'd1) begin
      word_data = held_packet_id;
    end else if (word == 4'd2) begin
      word_data = {held_payload_size, 2'd0, 5'd0, held_length};
    end
  end

  // Output pin registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      desc_valid <= 1'b0;
      desc_last <= 1'b0;
      desc_data <= '0;
    end else begin
      desc_valid <= active && ready;
      desc_last <= active && ready && (word == last_word);
      if (active && ready) begin
        desc_data <= word_data;
      end
    end
  end

endmodule
