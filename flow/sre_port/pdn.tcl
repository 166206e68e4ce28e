# Power grid of the port partition
source flow/setup.tcl
open_stage 4_pins

set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] dx] / 1e3}]
set core_left [expr {[[$block getCoreArea] xMin] / 1e3}]

# Supplies of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The pattern maps onto itself under MY only if the first VDD strap sits half of the width, modulo the
# pitch, from the origin.
set mirror_offset [expr {fmod($die_width, $strap_pitch) / 2}]
require {abs($mirror_offset - $strap_first) < 0.001} \
  "a die $die_width um wide puts the mirror axis of the straps at $mirror_offset, not $strap_first"

# Core: Metal1 rails, TopMetal1 straps to the die edge as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_first - $core_left}] -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins, joined to the TopMetal1 straps above
define_pdn_grid -name banks -macro -cells $bank_macro -halo [list $macro_halo_x $macro_halo_y] -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_first -starts_with POWER
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# Each strap where the top's grid has one of its net, and its mirror image under MY on the same net
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] eq "TopMetal1" && [$wire getDY] > [$wire getDX]} {
        lappend straps [list $net [expr {([$wire xMin] + [$wire xMax]) / 2e3}]]
      }
    }
  }
}
foreach strap $straps {
  lassign $strap net x
  set offset [expr {$x - $strap_first - ($net eq "VDD" ? 0.0 : $strap_pitch / 2)}]
  set deviation [expr {$offset - round($offset / $strap_pitch) * $strap_pitch}]
  require {abs($deviation) < 0.001} "$net strap at x $x is off the grid's pitch"
  set mirror [list $net [format %.3f [expr {$die_width - $x}]]]
  require {[lsearch -exact [lmap strap $straps {list [lindex $strap 0] [format %.3f [lindex $strap 1]]}] $mirror] >= 0} \
    "$net strap at x $x has no mirror image at [lindex $mirror 1]"
}
puts "power grid: [llength $straps] TopMetal1 straps on the pitch of $strap_pitch um, symmetric under MY"

# Every supply shape, pin and rail in one piece on each net
foreach net {VDD VSS} {
  require {[check_power_grid -net $net]} "the grid of $net is not in one piece"
}

save_stage 5_pdn
