# Pins of the port partition on the sides of the plan
source flow/setup.tcl
open_stage 3_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / 1e3}]
set die_bottom [expr {[$die yMin] / 1e3}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1e3}]
set core_right [expr {[$core xMax] / 1e3}]

# Port names that match the patterns, buses in index order
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $glob [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    require {[llength $matched] > 0} "no port matches $pattern"
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Centres on the tracks, from left to right at a whole number of tracks apart
proc place_row {names layer left pitch y} {
  set x $left
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
proc on_track {x} {
  expr {round($x / $::track_pitch_x) * $::track_pitch_x}
}

# East edge of the SRAM stack
set stack_right $core_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_macro} {
    set stack_right [expr {max($stack_right, [[$inst getBBox] xMax] / 1e3)}]
  }
}

# North: every pin over the east column
set north_left [expr {$stack_right + $macro_halo_x + $north_clearance}]
set north_right $core_right
set north_names {}
foreach group $north_groups {
  lappend north_names {*}[ports_of $group]
}
set north_pitch [expr {floor(($north_right - $north_left) / [llength $north_names] / $track_pitch_x) * $track_pitch_x}]
require {$north_pitch >= $pin_pitch_min} "[llength $north_names] north pins need more than the east column's [expr {$north_right - $north_left}] um"
set north_first [on_track [expr {$north_right - $north_pitch * ([llength $north_names] - 0.5)}]]
place_row $north_names $north_layer $north_first $north_pitch $die_top
puts [format "pins: %d north pins from x %.2f at %.2f um" [llength $north_names] $north_first $north_pitch]

# South: MAC pins centred under the SRAM stack, the scan pins in pairs spread along the rest of the edge
set mac_names [ports_of $mac_pins]
set mac_span [expr {$north_pitch * [llength $mac_names]}]
set mac_first [on_track [expr {($core_left + $stack_right - $mac_span) / 2}]]
place_row $mac_names $south_layer $mac_first $north_pitch $die_bottom

set scan_names {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set mac_gap [expr {2 * $north_pitch}]
set scan_step [expr {($core_right - $core_left - $mac_span - 2 * $mac_gap) / [llength $scan_names]}]
set position [expr {$scan_step / 2}]
foreach name $scan_names {
  set x [expr {$core_left + $position}]
  if {$x > $mac_first - $mac_gap} {
    set x [expr {$x + $mac_span + 2 * $mac_gap}]
  }
  place_pin -pin_name $name -layer $south_layer -location [list [on_track $x] $die_bottom] -force_to_die_boundary
  set position [expr {$position + $scan_step}]
}

# Every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
require {[llength $unplaced] == 0} "ports without a pin: $unplaced"

save_stage 4_pins
