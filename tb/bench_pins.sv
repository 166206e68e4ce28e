// Clocks, the core reset and the test mode pin, as the runs see them
interface bench_pins;
  logic core_clk;
  logic ring_clk;
  logic core_rst_n = 1'b1;
  logic test_mode = 1'b0;
endinterface
