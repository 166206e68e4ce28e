// Leaders on their way from the parser to the descriptor builder.
// The parser captures a leader's fields into the entry at the write pointer
// while the frame arrives, and the entry is kept when the frame passes. The
// expected count of each kept leader is computed in turn while earlier
// records are still being decided, and the stream lookup takes it when the
// leader reaches its head. An entry is freed, in leader order, when its
// descriptor is out or the lookup drops the leader.
module leader_queue (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  output logic        capture_ready,
  input  logic [4:0]  word_load,
  input  logic [63:0] word_data,
  input  logic        commit,
  input  logic [15:2] commit_payload_size,

  output logic        expected_ready,
  output logic [15:0] expected,
  output logic        expected_ok,
  input  logic        expected_taken,

  input  logic        release_entry,
  output logic [15:0] leader_payload_type,
  output logic [63:0] leader_timestamp,
  output logic [31:0] leader_pixel_format,
  output logic [31:0] leader_size_x,
  output logic [31:0] leader_size_y,
  output logic [31:0] leader_offset_x,
  output logic [31:0] leader_offset_y,
  output logic [31:0] leader_padding
);

  localparam int ENTRIES = 4;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  // Pointers carry one bit above the index, so that full and empty differ
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] compute_pointer;
  logic [INDEX_BITS:0] take_pointer;
  logic [INDEX_BITS:0] read_pointer;
  logic [INDEX_BITS:0] used;
  logic                count_start;
  logic                count_done;
  logic                computing;
  logic [15:0]         count_value;
  logic                count_ok;

  assign used = write_pointer - read_pointer;
  assign capture_ready = used != (INDEX_BITS + 1)'(ENTRIES);
  assign count_start = !computing && (compute_pointer != write_pointer);
  assign expected_ready = take_pointer != compute_pointer;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      compute_pointer <= '0;
      take_pointer <= '0;
      read_pointer <= '0;
      computing <= 1'b0;
    end else begin
      if (commit) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (count_start) begin
        computing <= 1'b1;
      end else if (count_done) begin
        computing <= 1'b0;
        compute_pointer <= compute_pointer + 1'b1;
      end

      if (expected_taken) begin
        take_pointer <= take_pointer + 1'b1;
      end

      if (release_entry) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Entries, each word behind its own clock gate
  logic [ENTRIES-1:0][47:0] word0;
  logic [ENTRIES-1:0][63:0] word1;
  logic [ENTRIES-1:0][31:0] sizes;
  logic [ENTRIES-1:0][63:0] word3;
  logic [ENTRIES-1:0][31:0] word4;
  logic [ENTRIES-1:0][15:2] payload_size;
  logic [ENTRIES-1:0][15:0] count;
  logic [ENTRIES-1:0]       count_good;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        write_here;
    logic [6:0]  load;
    logic [6:0]  load_clock;
    logic [47:0] word0_register;
    logic [63:0] word1_register;
    logic [31:0] sizes_register;
    logic [63:0] word3_register;
    logic [31:0] word4_register;
    logic [15:2] payload_size_register;
    logic [15:0] count_register;
    logic        count_good_register;

    assign write_here = write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry);
    assign load[4:0] = write_here ? word_load : 5'd0;
    assign load[5] = write_here && commit;
    assign load[6] = count_done && (compute_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry));

    for (genvar field = 0; field < 7; field++) begin : g_gate
      clock_gate u_gate (
        .clock       (clock),
        .enable      (load[field]),
        .scan_en     (scan_en),
        .gated_clock (load_clock[field])
      );
    end

    always_ff @(posedge load_clock[0]) begin
      word0_register <= word_data[63:16];
    end

    always_ff @(posedge load_clock[1]) begin
      word1_register <= word_data;
    end

    // Only the low halves of size x and size y are kept: the parser drops a
    // leader whose high halves are not zero.
    always_ff @(posedge load_clock[2]) begin
      sizes_register <= {word_data[63:48], word_data[31:16]};
    end

    always_ff @(posedge load_clock[3]) begin
      word3_register <= word_data;
    end

    always_ff @(posedge load_clock[4]) begin
      word4_register <= word_data[31:0];
    end

    always_ff @(posedge load_clock[5]) begin
      payload_size_register <= commit_payload_size;
    end

    always_ff @(posedge load_clock[6]) begin
      count_register <= count_value;
      count_good_register <= count_ok;
    end

    assign word0[entry] = word0_register;
    assign word1[entry] = word1_register;
    assign sizes[entry] = sizes_register;
    assign word3[entry] = word3_register;
    assign word4[entry] = word4_register;
    assign payload_size[entry] = payload_size_register;
    assign count[entry] = count_register;
    assign count_good[entry] = count_good_register;
  end

  // Expected count, one leader at a time, from the low halves of size x and
  // size y and the bits per pixel byte of the pixel format
  logic [INDEX_BITS-1:0] compute_index;
  logic [15:0]           compute_size_x;
  logic [15:0]           compute_size_y;
  logic [7:0]            compute_bits_per_pixel;

  assign compute_index = compute_pointer[INDEX_BITS-1:0];
  assign compute_size_x = {sizes[compute_index][7:0], sizes[compute_index][15:8]};
  assign compute_size_y = {sizes[compute_index][23:16], sizes[compute_index][31:24]};
  assign compute_bits_per_pixel = word1[compute_index][47:40];

  expected_count u_expected_count (
    .clock          (clock),
    .reset_n        (reset_n),
    .start          (count_start),
    .size_x         (compute_size_x),
    .size_y         (compute_size_y),
    .bits_per_pixel (compute_bits_per_pixel),
    .payload_size   (payload_size[compute_index]),
    .done           (count_done),
    .count          (count_value),
    .count_ok       (count_ok)
  );

  assign expected = count[take_pointer[INDEX_BITS-1:0]];
  assign expected_ok = count_good[take_pointer[INDEX_BITS-1:0]];

  // Fields of the oldest leader, in wire order
  logic [INDEX_BITS-1:0] read_index;

  assign read_index = read_pointer[INDEX_BITS-1:0];

  function automatic logic [31:0] wire_order(input logic [31:0] bytes);
    return {bytes[7:0], bytes[15:8], bytes[23:16], bytes[31:24]};
  endfunction

  assign leader_payload_type = {word0[read_index][7:0], word0[read_index][15:8]};
  assign leader_timestamp = {wire_order(word0[read_index][47:16]), wire_order(word1[read_index][31:0])};
  assign leader_pixel_format = wire_order(word1[read_index][63:32]);
  assign leader_size_x = {16'd0, sizes[read_index][7:0], sizes[read_index][15:8]};
  assign leader_size_y = {16'd0, sizes[read_index][23:16], sizes[read_index][31:24]};
  assign leader_offset_x = wire_order(word3[read_index][31:0]);
  assign leader_offset_y = wire_order(word3[read_index][63:32]);
  assign leader_padding = wire_order(word4[read_index]);

endmodule
