// Reset synchronizer with synchronous assertion and release.
// The stages have no reset of their own, so both edges of the reset reach the
// flip-flops behind it on a clock edge. In test_mode the port drives them.
module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic test_mode,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clock) begin
    stage <= {stage[STAGES-2:0], reset_n_in};
  end

  assign reset_n_out = test_mode ? reset_n_in : stage[STAGES-1];

endmodule
