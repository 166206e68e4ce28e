// Scan shift through every chain of a level's netlist
`timescale 1ns / 10ps

module scan_shift_tb;

  // CHAINS, LONGEST and LENGTH, traced from the netlist
  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 20.0;
  localparam int CYCLES = LONGEST + 256;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // Both scan clocks from one tester clock, 25 MHz
  always #(HALF_PERIOD) begin
    core_clk = !core_clk;
    ring_clk = !ring_clk;
  end

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Shift
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[cycle][chain] = state[chain][31];
      end
      scan_in = sent[cycle];
      @(posedge core_clk);
      @(negedge core_clk);
      seen[cycle] = scan_out;
    end

    check_chains();
    $finish;
  end

  // A bit sent before clock k leaves after clock k + LENGTH - 1; before that the chain still shows its unknown start
  task automatic check_chains();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = LENGTH[chain];
      int first_known = -1;
      int first_wrong = -1;
      int right_bits = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (first_known < 0 && !$isunknown(seen[cycle][chain])) begin
          first_known = cycle;
        end
        if (cycle >= length - 1) begin
          if (seen[cycle][chain] === sent[cycle - length + 1][chain]) begin
            right_bits++;
          end else if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end

      if (first_wrong < 0 && first_known == length - 1) begin
        $display("SCAN chain %0d: %0d flops, %0d bits out after exactly %0d clocks", chain, length, right_bits, length);
      end else begin
        failed++;
        $error("SCAN chain %0d: %0d flops, first known output after %0d clocks, first wrong bit at clock %0d, %0d of %0d bits right; %s",
               chain, length, first_known + 1, first_wrong + 1, right_bits, CYCLES - length + 1, delay_found(chain));
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d clocks", CHAINS, CYCLES);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
  endtask

  // The delay at which the output does follow the input, if any, to tell a wrong length from a broken chain
  function automatic string delay_found(int chain);
    for (int delay = 1; delay < CYCLES - 32; delay++) begin
      bit alike = 1'b1;
      for (int cycle = delay - 1; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - delay + 1][chain]) begin
          alike = 1'b0;
          break;
        end
      end
      if (alike) begin
        return $sformatf("the output follows the input after %0d clocks", delay);
      end
    end
    return "the output follows the input at no delay";
  endfunction

endmodule
