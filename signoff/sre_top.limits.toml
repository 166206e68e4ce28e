# Top level of the stream reassembly engine: shared logic and four port partitions.
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic is about 15,000 cells; synthesis settings alone move the count by half.
cells = 30000

[limits]
# The 3% static drop per rail is shared with the port partitions, whose drop adds to this one.
ir_drop_pct = 1.0

[routing]
# TopMetal2 belongs to the chip grid.
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Scan shift, both clocks from the tester at 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Port budgets in functional mode, counted from the mean clock arrival at the port registers
[[timing.port]]
name = "mac*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "resend_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

# Throughput and read latency, from the FIGURE lines of the testbench's workload run
[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 7
