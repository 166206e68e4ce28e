# Filler cells and the final database, netlist and timing
source flow/setup.tcl
source flow/corners.tcl
source flow/extract.tcl
set ::clock_tree_built 1
open_stage_corners 11_drt

set reports $build/reports
file mkdir $reports

# Fill
# Plain filler cells only: the kit's decap cells break rule M1.b beside some cells.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Final database, DEF and netlist
set final $build/final
file mkdir $final
write_db $final/$level.odb
write_def $final/$level.def
write_verilog $final/$level.v
save_stage 12_finish

# Timing on extracted wires
extract_layout $final/$level.spef $scenes
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 \
  > $reports/12_finish_setup.rpt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -digits 3 > $reports/12_finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_finish_electrical.rpt
report_clock_latency > $reports/12_finish_latency.rpt
report_stage 12_finish
