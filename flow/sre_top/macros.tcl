# Partitions and SRAMs of the top level
source flow/setup.tcl
open_stage 2_scan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1e3}]
set core_bottom [expr {[[$block getCoreArea] yMin] / 1e3}]

# Instances by their names in the plan
proc instance {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "sre_top: no instance $name"
}
proc instances_of {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found $inst
    }
  }
  return $found
}

# Partitions: two R0 from the west edge, two MY from the east edge, all on the grid pitch
set partition_width [expr {[[[$block findInst [[lindex [instances_of $partition_cell] 0] getName]] getMaster] getWidth] / 1e3}]
set positions [list 0.0 [expr {$partition_width + $channel_width}] \
  [expr {$die_width - 2 * $partition_width - $channel_width}] [expr {$die_width - $partition_width}]]
foreach {name orientation} $partitions x $positions {
  set inst [instance $name]
  place_macro -macro_name [$inst getName] -location [list $x $south_band_height] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %s %s at (%.2f, %.2f)" $name $orientation $x $south_band_height]
}

# SRAMs centred in the top region: the page table under the corridor, the bitmap over its band
set region_left [expr {2 * $partition_width + $channel_width}]
set region_right [expr {$die_width - 2 * $partition_width - $channel_width}]
set partition_top [expr {$south_band_height + [[[lindex [instances_of $partition_cell] 0] getMaster] getHeight] / 1e3}]
foreach cell [list $page_table_macro $bitmap_macro] {
  set srams [instances_of $cell]
  require {[llength $srams] == 1} "[llength $srams] instances of $cell, where the plan has one"
  set inst [lindex $srams 0]
  set width [expr {[[$inst getMaster] getWidth] / 1e3}]
  set height [expr {[[$inst getMaster] getHeight] / 1e3}]
  require {$width + 2 * $macro_halo_x < $region_right - $region_left} "$cell does not fit the top region"
  set x [expr {round(($region_left + $region_right - $width) / 2 / $track_pitch_x) * $track_pitch_x}]
  if {$cell eq $page_table_macro} {
    set y [expr {$partition_top - $height}]
  } else {
    set y [expr {$core_bottom + $bitmap_band}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %s R0 at (%.2f, %.2f)" [$inst getName] $x $y]
}

# Halos: no rows within them
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage 3_macros
