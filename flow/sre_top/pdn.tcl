# Power grid of the top level
source flow/setup.tcl
open_stage 4_pins

set block [ord::get_db_block]
set core_left [expr {[[$block getCoreArea] xMin] / 1e3}]
set core_bottom [expr {[[$block getCoreArea] yMin] / 1e3}]
set partition_top [expr {$south_band_height + [[[ord::get_db] findMaster $partition_cell] getHeight] / 1e3}]

# Supplies of cells, SRAMs and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core: Metal1 rails, and TopMetal1 straps on the partitions' pitch and offset as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_first - $core_left}] -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -starts_with POWER -extend_to_boundary

# A pair of Metal5 straps along the north edge, above the last row, joins the partitions' straps to each
# other and to the top's. Over rows, a Metal5 strap cuts the rails under and near it off from the
# TopMetal1 above (pdngen's channel repair fails there).
set core_top [expr {[[$block getCoreArea] yMax] / 1e3}]
add_pdn_stripe -grid core -layer Metal5 -width $join_strap_width -pitch $join_strap_pitch \
  -offset [expr {$core_top - $core_bottom + $join_clearance}] -spacing $join_strap_spacing \
  -number_of_straps 1 -starts_with POWER -allow_out_of_core
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins, joined to the TopMetal1 straps above
define_pdn_grid -name srams -macro -cells [list $page_table_macro $bitmap_macro] \
  -halo [list $macro_halo_x $macro_halo_y] -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_first -starts_with POWER
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# Global x of a partition's vertical TopMetal1 pin shapes on one net
proc partition_straps {inst net} {
  lassign [$inst getLocation] x0 y0
  set width [[$inst getMaster] getWidth]
  set orient [$inst getOrient]
  require {$orient in {R0 MY}} "[$inst getName] is $orient"
  set xs {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend xs [expr {$orient eq "R0" ? $x0 + $x : $x0 + $width - $x}]
      }
    }
  }
  return [lsort -unique -integer $xs]
}

# pdngen stops the top's straps short of each partition's edge. A stub of strap closes each gap, where the
# partition has a pin strap of the same net at the same place, which the pattern's symmetry under MY
# ensures for the mirrored copies too.
set partitions_placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_cell} {
    lappend partitions_placed $inst
  }
}
set gap_limit 5000
set stubs 0
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set swire [lindex [$supply getSWires] 0]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  foreach inst $partitions_placed {
    set edge [$inst getBBox]
    set pins [partition_straps $inst $net]
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer || [$wire getDY] < [$wire getDX]} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {$x <= [$edge xMin] || $x >= [$edge xMax]} {
        continue
      }
      if {[$wire yMin] > [$edge yMax] && [$wire yMin] - [$edge yMax] < $gap_limit} {
        set from [$edge yMax]
        set to [$wire yMin]
      } elseif {[$wire yMax] < [$edge yMin] && [$edge yMin] - [$wire yMax] < $gap_limit} {
        set from [$wire yMax]
        set to [$edge yMin]
      } else {
        continue
      }
      require {$x in $pins} "$net strap at x [expr {$x / 1e3}] meets no $net strap of [$inst getName]"
      odb::dbSBox_create $swire $layer [$wire xMin] $from [$wire xMax] $to STRIPE
      incr stubs
    }
  }
}
puts "power grid: $stubs stubs join the top's TopMetal1 straps to the partitions' supply pins"

# Every supply shape, pin and rail in one piece on each net
foreach net {VDD VSS} {
  require {[check_power_grid -net $net]} "the grid of $net is not in one piece"
}

save_stage 5_pdn
