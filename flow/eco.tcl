# ECO on the finished layout: setup, hold, slew and load repaired on extracted wires, and the nets that
# the repair touched routed again. Writes build/LEVEL/eco/.
source flow/setup.tcl
source flow/corners.tcl
source flow/extract.tcl
source flow/reroute.tcl
set ::clock_tree_built 1
open_stage_corners final/$level

set eco $build/eco
set reports $build/reports
file mkdir $eco $reports

# Fillers out of the way of new cells
remove_fillers

# Repair
# Sign-off's own parasitics serve the first round where FLOW_SPEF_DIR names its folder, else our extraction.
set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1]
if {[info exists ::env(FLOW_SPEF_DIR)]} {
  set spef_files {slow slow_1p08V_125C fast fast_1p32V_m40C}
  foreach scene $scenes {
    read_spef -corner $scene $::env(FLOW_SPEF_DIR)/[dict get $spef_files [lindex [split $scene _] end]].spef
  }
  repair_in_rounds eco $eco/$level.spef $route_args 1
} else {
  repair_in_rounds eco $eco/$level.spef $route_args
}
check_antennas -report_file $reports/eco_antenna.rpt

# Fill
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $eco/$level.odb
write_def $eco/$level.def
write_verilog $eco/$level.v

# Timing on extracted wires
extract_layout $eco/$level.spef $scenes
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 \
  > $reports/eco_setup.rpt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -digits 3 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_stage eco
