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
# repaired again on the extracted layout, and so are setup and hold. Slew keeps half of each limit in hand
# as before the route, load 5%, as the extraction now carries each corner's capacitance. Hold keeps 20 ps:
# 50 ps took 150 buffers for a single end that missed. Nets routed again can take new detours, so the
# layout is extracted and repaired again, three rounds at most, until a round touches nothing.
set hold_margin 0.02
set slew_margin 50
set load_margin 5
for {set round 1} {$round <= 3} {incr round} {
  extract_layout $build/11_drt.spef $scenes
  report_stage 11_drt_round$round
  set touched [repair_routed {
    repair_design -slew_margin $slew_margin -cap_margin $load_margin
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
  } $route_args]
  if {$touched == 0} {
    break
  }
}
check_antennas -report_file $reports/11_drt_antenna.rpt

save_stage 11_drt

# Timing on extracted wires
extract_layout $build/11_drt.spef $scenes
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 \
  > $reports/11_drt_setup.rpt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -digits 3 > $reports/11_drt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_drt_electrical.rpt
report_stage 11_drt
