# Global route, repair on the routes and antenna diodes
source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_stage_corners 9_cts

set reports $build/reports
file mkdir $reports

# Capacity
# Metal2 carries the cells' pin access, and crowding it slows the detailed router most, so global routes
# leave it 60% of its tracks. TopMetal1 keeps all of its own, as the supply straps already take 40%, and
# the SRAM stack can be crossed upright on it alone.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0

global_route -congestion_report_file $reports/10_grt_congestion.rpt -allow_congestion -verbose

# Repair on the routes
estimate_parasitics -global_routing
report_stage 10_grt_routed
set hold_margin 0.05
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/10_grt_congestion_repair.rpt

# Antennas
# Diodes go in where a net's wire breaks the ratio; 10% of margin covers the detailed route's detours.
set diode_cell sg13g2_antennanp
global_route -start_incremental
repair_antennas $diode_cell -ratio_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/10_grt_congestion_antenna.rpt
check_placement -verbose
check_antennas -report_file $reports/10_grt_antenna.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 \
  > $reports/10_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/10_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_grt_electrical.rpt
report_stage 10_grt

save_stage 10_grt
