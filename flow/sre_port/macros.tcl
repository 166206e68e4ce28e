# Payload banks of the port partition
source flow/setup.tcl
open_stage 2_scan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1e3}]
set core_top [expr {[$core yMax] / 1e3}]

# The four banks, in the order of their names
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_macro} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
require {[llength $banks] == 4} "[llength $banks] instances of $bank_macro, where the plan has four banks"
set bank_height [expr {[[[$block findInst [lindex $banks 0]] getMaster] getHeight] / 1e3}]

# Stack from the north edge down: R0, pin channel, MX, gap, R0, pin channel, MX
set y $core_top
foreach name $banks orientation {R0 MX R0 MX} space_below [list $pin_channel $pair_gap $pin_channel 0] {
  set y [expr {$y - $bank_height}]
  place_macro -macro_name $name -location [list $core_left $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "macros: %s %s at (%.2f, %.2f)" $name $orientation $core_left $y]
  set y [expr {$y - $space_below}]
}

# Halos: no rows within them
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage 3_macros
