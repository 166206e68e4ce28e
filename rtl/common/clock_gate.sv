// Integrated clock gate for a register bank with a common enable
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clock),
    .GATE (enable),
    .CLK  (clock),
    .SCE  (scan_en)
  );

endmodule
