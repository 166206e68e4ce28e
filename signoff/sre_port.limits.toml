# Port partition of the stream reassembly engine, hardened once and placed four times.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 16,000 cells; synthesis settings alone move the count by half.
cells = 32000

[limits]
# The 3% static drop per rail is shared with the top level, whose drop adds to this one.
ir_drop_pct = 2.0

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
