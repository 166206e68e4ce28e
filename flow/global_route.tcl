# Global route, repair on the routes and antenna diodes
source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_stage_corners 9_cts

set reports $build/reports
file mkdir $reports

# Diodes at hardened partitions
# A partition's abstract states no antenna values, so the check can't see the gates inside it that our
# wires charge, nor count its drivers on our gates. A diode goes beside each partition input and beside
# each gate that a partition output drives.
set diode_cell sg13g2_antennanp
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set partition_diodes 0
proc add_diode {net iterm} {
  global block diode_master partition_diodes
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master "partition_antenna_$partition_diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr partition_diodes
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $macro_names} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          add_diode $net $sink
        }
      }
    }
  }
}
if {$partition_diodes > 0} {
  global_connect
  detailed_placement
  puts "global route: $partition_diodes diodes at the partitions' pins"
}

# Capacity
# Metal2 carries the cells' pin access, and crowding it slows the detailed router most, so global routes
# leave it 70% of its tracks, and Metal4 90%. The horizontal layers keep all of theirs, as the SRAM
# channels' mouths need every one. TopMetal1's share is the level's own.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0
set_global_routing_layer_adjustment TopMetal1 $top_metal_adjustment

# The detailed router could not follow the routes planned in the strip between a macro and the die edge
# beside it, and took the nets up to 2.7 mm round the die instead, so no global route runs there.
set die [$block getDieArea]
set strip_limit 20.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set strips {}
  if {([$box xMin] - [$die xMin]) / 1e3 < $strip_limit} {
    lappend strips [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {([$die xMax] - [$box xMax]) / 1e3 < $strip_limit} {
    lappend strips [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
  }
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x1 <= $x0} {
      continue
    }
    foreach layer {Metal2 Metal4} {
      set_global_routing_region_adjustment [list [expr {$x0 / 1e3}] [expr {$y0 / 1e3}] [expr {$x1 / 1e3}] [expr {$y1 / 1e3}]] \
        -layer $layer -adjustment 1.0
    }
  }
}

global_route -congestion_report_file $reports/10_grt_congestion.rpt -allow_congestion -verbose

# Repair on the routes
# Slew keeps half of each limit in hand: at the end of a 1.7 mm route to an SRAM address pin, sign-off
# read 0.63 ns of slew where our timer read 0.34 ns. Load keeps 20%, since sign-off reads the slow corner
# with 12% more wire capacitance, and no wire runs over 1 mm without a buffer.
estimate_parasitics -global_routing
report_stage 10_grt_routed
set hold_margin 0.05
set slew_margin 50
set load_margin 20
set longest_wire 1000
repair_design -slew_margin $slew_margin -cap_margin $load_margin -max_wire_length $longest_wire
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/10_grt_congestion_repair.rpt

# Antennas
# Diodes go in where a net's wire breaks the ratio; 10% of margin covers the detailed route's detours.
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
