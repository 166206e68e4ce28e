# Pins of the top level on the sides of the plan
source flow/setup.tcl
open_stage 3_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / 1e3}]
set die_width [expr {[$die dx] / 1e3}]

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
proc on_track {x} {
  expr {round($x / $::track_pitch_x) * $::track_pitch_x}
}
proc place_row {names layer centre y} {
  set x [on_track [expr {$centre - $::pin_pitch * ([llength $names] - 1) / 2.0}]]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $::pin_pitch}]
  }
}

# Partition pins on the south edge: the top's port straight below
set below 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $partition_cell} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] == [[$inst getBBox] yMin]} {
      set x [on_track [expr {([$pin xMin] + [$pin xMax]) / 2e3}]]
      place_pin -pin_name [$bterm getName] -layer $south_layer -location [list $x 0] -force_to_die_boundary
      incr below
    }
  }
}
puts "pins: $below ports below partition pins"

# Top region
set partition_width [expr {[[[ord::get_db] findMaster $partition_cell] getWidth] / 1e3}]
set region_left [expr {2 * $partition_width + $channel_width}]
set region_right [expr {$die_width - 2 * $partition_width - $channel_width}]
set region_centre [expr {($region_left + $region_right) / 2}]

# South: resend stream in the middle, the top's own scan chains to either side
set resend [ports_of $resend_pins]
place_row $resend $south_layer $region_centre 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set half [expr {[llength $chains] / 2}]
set resend_half [expr {$pin_pitch * ([llength $resend] + 1) / 2.0}]
place_row [lrange $chains 0 [expr {$half - 1}]] $south_layer \
  [expr {$region_left + ($region_centre - $resend_half - $region_left) / 2}] 0
place_row [lrange $chains $half end] $south_layer \
  [expr {$region_right - ($region_right - $region_centre - $resend_half) / 2}] 0

# North: AXI4 over the top region, with clocks, resets and test controls in its middle
set axi [ports_of $axi_pins]
set axi_half [expr {[llength $axi] / 2}]
set north [concat [lrange $axi 0 [expr {$axi_half - 1}]] [ports_of $control_pins] [lrange $axi $axi_half end]]
require {$pin_pitch * [llength $north] < $region_right - $region_left} "[llength $north] north pins do not fit over the top region"
place_row $north $north_layer $region_centre $die_top

# Ring: in on the west edge, out on the east edge, both in the corridor
set partition_top [expr {$south_band_height + [[[ord::get_db] findMaster $partition_cell] getHeight] / 1e3}]
set corridor_centre [expr {($partition_top + $die_top) / 2}]
foreach {names x} [list [ports_of $ring_in_pins] 0 [ports_of $ring_out_pins] $die_width] {
  set y [expr {round(($corridor_centre - $pin_pitch * ([llength $names] - 1) / 2.0) / $track_pitch_y) * $track_pitch_y}]
  foreach name $names {
    place_pin -pin_name $name -layer $side_layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
  }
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
