# Floorplan of the port partition
source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries slow
read_verilog $build/synth/$level.v
link_design sre_port
read_constraints

# Cell and SRAM area, with the flip-flops already counted as scan flip-flops
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $plain_flop} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * (1 + $growth) + $macro_area) / $utilization}]
puts [format "floorplan: %d flip-flops, cells %.0f um2 with scan, SRAMs %.0f um2, core %.0f um2" \
  $flop_count $cell_area $macro_area $core_area]

# Outline
# The top's die is four partitions, two channels and the top region wide, and a partition, the corridor
# and the south band tall. For a core of area A and height H at an aspect a of the die:
# a H^2 + (a h0 - w0) H - 4 A = 0, where h0 and w0 collect what is not core. The top region spans the
# partitions' height and the south band, so its width follows H; a few rounds settle both.
set h0 [expr {2 * $core_margin_y + $corridor_height + $south_band_height}]
set ideal_height [expr {sqrt($core_area)}]
for {set round 0} {$round < 8} {incr round} {
  set region_width [expr {$top_region_area / ($ideal_height + 2 * $core_margin_y + $south_band_height)}]
  set w0 [expr {8 * $core_margin_x + 2 * $channel_width + $region_width + 2 * $top_side_margin}]
  set b [expr {$die_aspect * $h0 - $w0}]
  set ideal_height [expr {(-$b + sqrt($b * $b + 16 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
}
set ideal_width [expr {$core_area / $ideal_height + 2 * $core_margin_x}]

# The width follows the grid pitch, the height whole rows. The frozen outline stands in for both.
set width_rest [expr {$strap_pitch - $channel_width}]
set pitches [expr {round(($ideal_width - $width_rest) / $strap_pitch)}]
set row_height 3.78
set rows [expr {int(ceil($core_area / ($pitches * $strap_pitch + $width_rest - 2 * $core_margin_x) / $row_height - 1e-6))}]
puts [format "floorplan: the cells ask for %d pitches and %d rows, the frozen outline has %d and %d" \
  $pitches $rows $frozen_pitches $frozen_rows]
set die_width [expr {$frozen_pitches * $strap_pitch + $width_rest}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$frozen_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
require {$core_area <= $core_width * $core_height * ($utilization + 0.01) / $utilization} \
  "the cells need [format %.0f $core_area] um2 of core at the planned utilization, more than the frozen outline gives"

set top_width [expr {4 * $die_width + 2 * $channel_width + $region_width + 2 * $top_side_margin}]
set top_height [expr {$die_height + $corridor_height + $south_band_height}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, planned utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area * (1 + $growth) + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: top die about %.0f x %.0f um (%.2f:1)" $top_width $top_height [expr {$top_width / $top_height}]]

# SRAM stack and the east column must fit
set bank_master [$db findMaster $bank_macro]
set bank_width [expr {[$bank_master getWidth] / 1e3}]
set bank_height [expr {[$bank_master getHeight] / 1e3}]
set stack_height [expr {4 * $bank_height + 2 * $pin_channel + $pair_gap}]
require {$core_width > $bank_width + 250} "core width $core_width leaves no east column beside the SRAM stack"
require {$core_height > $stack_height + 100} "core height $core_height leaves no south band under the SRAM stack"

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks on the cells' grid, TopMetal1 on its own pitch, none on TopMetal2
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layers

save_stage 1_floorplan
