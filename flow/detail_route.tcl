# Detailed route, antennas, and repair on extracted wires
source flow/setup.tcl
source flow/corners.tcl
source flow/extract.tcl
source flow/reroute.tcl
set ::clock_tree_built 1
open_stage_corners 10_grt

set reports $build/reports
file mkdir $reports
set route_args [list -output_drc $reports/11_drt_drc.rpt -verbose 1]

detailed_route {*}$route_args

# Antennas that the router's own repair left get diodes and another route
set diode_cell sg13g2_antennanp
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/11_drt_antenna.rpt] > 0} {incr round} {
  repair_antennas $diode_cell -ratio_margin 10
  detailed_placement
  detailed_route {*}$route_args
}

# Repair on extracted wires
# The global route's estimate misses the detours of long nets round the SRAMs, so slew and load are
# repaired again on the extracted layout, and so are setup and hold.
repair_in_rounds 11_drt $build/11_drt.spef $route_args
check_antennas -report_file $reports/11_drt_antenna.rpt

save_stage 11_drt

# Timing on extracted wires
extract_layout $build/11_drt.spef $scenes
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 \
  > $reports/11_drt_setup.rpt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -digits 3 > $reports/11_drt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_drt_electrical.rpt
report_stage 11_drt
