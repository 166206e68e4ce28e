// 256 x 64 single-port SRAM.
// In test_mode the read data comes from a register that holds the last write
// data, so that no unknown value from the macro reaches a scan flop.
module sram_256x64 (
  input  logic        clock,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic [63:0] test_data;
  logic        test_clock;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Test data register
  clock_gate u_test_gate (
    .clock       (clock),
    .enable      (select & write),
    .scan_en     (scan_en),
    .gated_clock (test_clock)
  );

  always_ff @(posedge test_clock) begin
    test_data <= write_data;
  end

  assign read_data = test_mode ? test_data : macro_data;

endmodule
