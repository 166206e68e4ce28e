# Floorplan of the top level
source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $macro_lefs $block_lefs] {
  read_lef $lef
}
read_libraries slow
read_verilog $build/synth/$level.v
link_design sre_top
read_constraints

# The top's own cells, flip-flops counted as scan flip-flops, and its SRAMs
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
set cell_area 0.0
set sram_area 0.0
set partition_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getName] eq $partition_cell} {
    incr partition_count
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getName] eq $plain_flop} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
require {$partition_count == 4} "$partition_count instances of $partition_cell, where the plan has four"
set partition_master [$db findMaster $partition_cell]
set partition_width [expr {[$partition_master getWidth] / 1e3}]
set partition_height [expr {[$partition_master getHeight] / 1e3}]

# Top region: the top's own area at the planned use, over the partitions' height and the south band
set region_height [expr {$partition_height + $south_band_height}]
set region_area [expr {($cell_area * (1 + $growth) + $sram_area) / $utilization}]
set region_width [expr {max($top_region_least, $region_area / $region_height)}]
puts [format "floorplan: top cells %.0f um2 with scan, SRAMs %.0f um2, top region %.0f um2" \
  $cell_area $sram_area $region_area]

# West to east, each partition's origin on the pitch
set pair_width [expr {2 * $partition_width + $channel_width}]
set east_start [expr {ceil(($pair_width + $region_width) / $strap_pitch - 1e-6) * $strap_pitch}]
set die_width [expr {$east_start + $pair_width}]
set die_height [expr {$south_band_height + $partition_height + $corridor_height}]
set region_width [expr {$east_start - $pair_width}]
puts [format "floorplan: die %.2f x %.2f um (%.2f:1), partitions %.2f x %.2f um, top region %.2f um wide" \
  $die_width $die_height [expr {$die_width / $die_height}] $partition_width $partition_height $region_width]
require {abs(($partition_width + $channel_width) / $strap_pitch - round(($partition_width + $channel_width) / $strap_pitch)) < 1e-6} \
  "a partition $partition_width um wide leaves a channel other than $channel_width um between origins on the pitch"

# The partitions stand flush with the west and east edges, so the core spans the whole width. A strip
# without rows along the north edge holds the Metal5 straps that join the supply straps.
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $north_margin}]]

# Tracks on the cells' grid, TopMetal1 on its own pitch, none on TopMetal2
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layers

save_stage 1_floorplan
