# Clock trees, then repair of setup and hold at both corners
source flow/setup.tcl
source flow/corners.tcl
open_stage_corners 8_dpl

# Trees of core_clk and ring_clk
# The kit's fan-out limit of 8 binds clock nets too, so no cluster of sinks is larger. Buffers of every
# drive strength, where the builder alone keeps to the smallest family, took the partition's tree from
# nine levels to eight and 120 ps off its latency. At the top each partition's clock pin is a sink whose
# view gives the insertion delay inside it, and the tree reaches it along the corridor, balanced to that
# delay against the top's own registers.
set cluster_size 8
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -sink_clustering_size $cluster_size -buf_list $tree_buffers {*}$::clock_tree_options
estimate_parasitics -placement
detailed_placement

set reports $build/reports
file mkdir $reports
report_clock_latency > $reports/9_cts_latency.rpt
report_clock_skew > $reports/9_cts_skew.rpt
report_clock_skew -hold >> $reports/9_cts_skew.rpt

# Port budgets now count from the tree's mean arrival
read_constraints_after_tree
estimate_parasitics -placement
report_stage 9_cts_tree

# Repair
# Hold keeps 50 ps in hand for the step from estimated to extracted wires. Slew and load keep 20% below
# their limits, since sign-off reads the slow corner with the extraction's largest capacitance.
set hold_margin 0.05
set electrical_margin 20
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 \
  > $reports/9_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/9_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_cts_electrical.rpt
report_stage 9_cts

save_stage 9_cts
