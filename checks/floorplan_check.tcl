# Holds a placed DEF and the flow's settings to the floorplan and scan targets of its level
set level $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/macro_list.tcl
source flow/cells.tcl
source flow/$level/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
if {$level eq "sre_top"} {
  if {[info exists ::env(FLOW_BLOCK_LEF)]} {
    read_lef $::env(FLOW_BLOCK_LEF)
  } else {
    read_lef [file dirname $::env(FLOW_BUILD)]/sre_port/views/sre_port.lef
  }
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set failures 0
proc pass {topic text} {
  puts "floorplan check: pass $topic: $text"
}
proc fail {topic text} {
  puts "floorplan check: FAIL $topic: $text"
  incr ::failures
}
proc um {dbu} {
  expr {$dbu / 1e3}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Utilization: cells and macros over the core, with room left for the tree and repair. At the top, the
# partitions' area is taken off the core, and the corridor and bands, sized by their wires, leave no least
# figure. Fill and decap cells of a routed layout do not count.
set cell_area 0.0
set macro_area 0.0
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "sre_port"} {
    set core_area [expr {$core_area - $area}]
    lappend macros $inst
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {100 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100 * $utilization}]
set least [expr {$level eq "sre_port" ? $target - 10.0 : 0.0}]
if {$used > $target + 1.0 || $used < $least} {
  fail utilization [format "%.1f%% of the core, where the plan has %.0f%% after the tree and repair" $used $target]
} else {
  pass utilization [format "%.1f%% of the core (plan %.0f%% after the tree and repair)" $used $target]
}

# Keep-outs: no cell within a macro's halo
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo_x [expr {round($macro_halo_x * 1e3)}]
    set halo_y [expr {round($macro_halo_y * 1e3)}]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend intruders "[$inst getName] in the halo of [$macro getName]"
    }
  }
}
if {[llength $intruders] > 0} {
  fail keep-outs "[llength $intruders] cells, first [lindex $intruders 0]"
} else {
  pass keep-outs "no cell within $macro_halo_x x $macro_halo_y um of a macro"
}

# Routing layers: nothing on TopMetal2, which the chip grid owns
set on_top_metal2 {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend on_top_metal2 "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend on_top_metal2 "supply wire of [$net getName]"
      }
    }
  }
}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "TopMetal2"} {
    lappend on_top_metal2 "tracks"
  }
}
if {[llength $on_top_metal2] > 0 || [lindex [split $signal_layers -] end] ne "TopMetal1"} {
  fail layers "TopMetal2 holds [lindex $on_top_metal2 0], signal layers $signal_layers"
} else {
  pass layers "signals on $signal_layers, nothing on TopMetal2"
}

# Grid: TopMetal1 straps on the pitch, VSS half a pitch after VDD, the pattern its own mirror image
set straps {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    continue
  }
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1" && [$wire getDY] > [$wire getDX]} {
        lappend straps [list $net [format %.3f [um [expr {([$wire xMin] + [$wire xMax]) / 2.0}]]]]
      }
    }
  }
}
set die_left [um [$die xMin]]
set die_width [um [$die dx]]
set grid_faults {}
foreach strap $straps {
  lassign $strap net x
  set offset [expr {$x - $die_left - $strap_first - ($net eq "VDD" ? 0.0 : $strap_pitch / 2)}]
  if {abs($offset - round($offset / $strap_pitch) * $strap_pitch) > 0.001} {
    lappend grid_faults "$net strap at $x off the pitch"
  }
  if {$level eq "sre_port" && [list $net [format %.3f [expr {2 * $die_left + $die_width - $x}]]] ni $straps} {
    lappend grid_faults "$net strap at $x without a mirror image under MY"
  }
}
if {[llength $straps] == 0 || [llength $grid_faults] > 0} {
  fail grid "[llength $straps] TopMetal1 straps; [lindex $grid_faults 0]"
} else {
  pass grid "[llength $straps] TopMetal1 straps on the $strap_pitch um pitch, VSS at half a pitch"
}

# Port names that match patterns such as desc_data[*]
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $glob [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# The edge of the die that a port's pin lies on
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

if {$level eq "sre_port"} {
  # Banks: R0 over MX in two pairs, stacked flush into the north-west corner
  set banks {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $bank_macro} {
      lappend banks [list [$macro getName] [[$macro getBBox] yMax] $macro]
    }
  }
  set banks [lsort -integer -decreasing -index 1 $banks]
  set bank_faults {}
  set top [$core yMax]
  foreach bank $banks orientation {R0 MX R0 MX} space_below [list $pin_channel $pair_gap $pin_channel 0] {
    lassign $bank name y macro
    set box [$macro getBBox]
    if {[$macro getOrient] ne $orientation} {
      lappend bank_faults "$name is [$macro getOrient], not $orientation"
    }
    if {[$box xMin] != [$core xMin] || abs([$box yMax] - $top) > 5} {
      lappend bank_faults "$name is off the stack at ([um [$box xMin]], [um [$box yMin]])"
    }
    set top [expr {[$box yMin] - round($space_below * 1e3)}]
  }
  if {[llength $banks] != 4 || [llength $bank_faults] > 0} {
    fail macros "[llength $banks] banks; [lindex $bank_faults 0]"
  } else {
    pass macros "four banks R0, MX, R0, MX in the north-west corner, pin channels $pin_channel um"
  }

  # Pins: north ones over the east column, MAC and scan on the south edge, no other
  set stack_right [$core xMin]
  foreach bank $banks {
    set stack_right [expr {max($stack_right, [[[lindex $bank 2] getBBox] xMax])}]
  }
  set east_column [expr {$stack_right + round($macro_halo_x * 1e3)}]
  set north [ports_of [concat {*}$north_groups]]
  set south [ports_of [concat $mac_pins {scan_in[*] scan_out[*]}]]
  set pin_faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set side [pin_side $bterm]
    if {$name in $north} {
      if {$side ne "north"} {
        lappend pin_faults "$name is on the $side edge, not the north"
      } elseif {[[[lindex [$bterm getBPins] 0] getBBox] xMin] < $east_column} {
        lappend pin_faults "$name lies over the SRAM stack at x [um [[[lindex [$bterm getBPins] 0] getBBox] xMin]], west of [um $east_column]"
      }
    } elseif {$name in $south} {
      if {$side ne "south"} {
        lappend pin_faults "$name is on the $side edge, not the south"
      }
    } else {
      lappend pin_faults "$name has no side in the plan"
    }
  }
  if {[llength $pin_faults] > 0} {
    fail pins "[llength $pin_faults] misplaced, first: [lindex $pin_faults 0]"
  } else {
    pass pins "[llength $north] north pins east of x [um $east_column], [llength $south] south pins"
  }
}

if {$level eq "sre_top"} {
  # Partitions: R0, R0, MY, MY from west to east, origins on the grid pitch, plain channels between pairs
  set placed [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] xMin] $inst}]]
  set partition_faults {}
  foreach item $placed orientation {R0 R0 MY MY} {
    set inst [lindex $item 1]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      lappend partition_faults "[$inst getName] is [$inst getOrient], not $orientation"
    }
    set pitches [expr {[um [$box xMin]] / $strap_pitch}]
    if {abs($pitches - round($pitches)) > 1e-6} {
      lappend partition_faults "[$inst getName] has its origin off the pitch at x [um [$box xMin]]"
    }
    if {[um [expr {[$die yMax] - [$box yMax]}]] < $corridor_height - 0.01} {
      lappend partition_faults "[$inst getName] leaves a corridor under $corridor_height um"
    }
  }
  foreach {west east} {0 1 2 3} {
    set channel [um [expr {[[[lindex $placed $east 1] getBBox] xMin] - [[[lindex $placed $west 1] getBBox] xMax]}]]
    if {$channel > 30.0 || $channel < 0} {
      lappend partition_faults "the channel between partitions [expr {$west}] and [expr {$east}] is $channel um"
    }
  }
  if {[llength $placed] != 4 || [llength $partition_faults] > 0} {
    fail partitions "[llength $placed] partitions; [lindex $partition_faults 0]"
  } else {
    pass partitions "R0, R0, MY, MY on the $strap_pitch um pitch, channels of $channel_width um, corridor $corridor_height um"
  }

  # SRAMs in the top region: page table north, bitmap south
  set region_left [[[lindex $placed 1 1] getBBox] xMax]
  set region_right [[[lindex $placed 2 1] getBBox] xMin]
  set sram_faults {}
  set sram_y {}
  foreach macro $macros {
    set cell [[$macro getMaster] getName]
    if {$cell ni [list $page_table_macro $bitmap_macro]} {
      continue
    }
    set box [$macro getBBox]
    if {[$box xMin] < $region_left || [$box xMax] > $region_right} {
      lappend sram_faults "[$macro getName] outside the top region"
    }
    dict set sram_y $cell [$box yMin]
  }
  if {[dict size $sram_y] != 2 || [dict get $sram_y $page_table_macro] <= [dict get $sram_y $bitmap_macro]} {
    lappend sram_faults "the page table is not north of the bitmap"
  }
  if {[llength $sram_faults] > 0} {
    fail macros [lindex $sram_faults 0]
  } else {
    pass macros "page table north and bitmap south in the top region"
  }

  # Pins: MAC and partition scan pins south under their partitions, the top's own on their sides
  set pin_faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set side [pin_side $bterm]
    set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    set expected ""
    if {$name in [ports_of $ring_in_pins]} {
      set expected west
    } elseif {$name in [ports_of $ring_out_pins]} {
      set expected east
    } elseif {$name in [ports_of [concat $axi_pins $control_pins]]} {
      set expected north
      if {$x < $region_left || $x > $region_right} {
        lappend pin_faults "$name lies outside the top region's span"
      }
    } elseif {$name in [ports_of [concat $resend_pins {mac*} {scan_in[*] scan_out[*]}]]} {
      set expected south
    }
    if {$expected eq ""} {
      lappend pin_faults "$name has no side in the plan"
    } elseif {$side ne $expected} {
      lappend pin_faults "$name is on the $side edge, not the $expected"
    }
  }
  if {[llength $pin_faults] > 0} {
    fail pins "[llength $pin_faults] misplaced, first: [lindex $pin_faults 0]"
  } else {
    pass pins "ring in west and out east, AXI4 and controls north, MAC, resend and scan south"
  }
}

# Scan chains, traced from each scan_in port through SCD or a lockup latch to the scan_out port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        foreach pin {CLK A} {
          if {[$driver findITerm $pin] ne "NULL"} {
            set next [[$driver findITerm $pin] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}
# Scan inputs behind a net, through buffers and inverters, and the ports that it reaches. Repair after
# the stitch can put an inverter pair into a chain, so each load and port is listed with its inversion.
proc chain_loads {net} {
  set loads {}
  set ports {}
  set inverted {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net parity]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
      if {$parity} {
        lappend inverted [$bterm getName]
      }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      set next ""
      if {($cell eq $::scan_flop && $pin eq "SCD") || ($cell eq $::lockup_latch && $pin eq "D")} {
        lappend loads $inst
        if {$parity} {
          lappend inverted [$inst getName]
        }
      } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
        set next $parity
      } elseif {[string match sg13g2_inv_* $cell]} {
        set next [expr {!$parity}]
      }
      if {$next ne ""} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet] $next
          }
        }
      }
    }
  }
  list $loads $ports $inverted
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    incr scan_total
  }
}
set chain_faults {}
set lengths {}
set latches 0
set latched ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set net [$port getNet]
  set length 0
  set clock ""
  set last ""
  while {1} {
    lassign [chain_loads $net] loads ports inverted
    if {[llength $inverted] > 0} {
      lappend chain_faults "chain $chain inverts between [expr {$last eq "" ? "its port" : [$last getName]}] and [lindex $inverted 0]"
    }
    if {[llength $loads] != 1} {
      if {[llength $loads] > 1} {
        lappend chain_faults "chain $chain forks after [expr {$last eq "" ? "its port" : [$last getName]}]"
      } elseif {"scan_out\[$chain\]" ni $ports} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
      }
      break
    }
    set next [lindex $loads 0]
    if {[[$next getMaster] getName] eq $lockup_latch} {
      incr latches
      set latched [clock_port [$next findITerm GATE_N]]
    } else {
      set flop_clock [clock_port [$next findITerm CLK]]
      if {$clock ne "" && $flop_clock ne $clock && $latched ne $clock} {
        lappend chain_faults "chain $chain passes from $clock to $flop_clock at [$next getName] without a lockup latch"
      }
      set clock $flop_clock
      set latched ""
      set last $next
      incr length
    }
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL" || $length > $scan_total} {
      lappend chain_faults "chain $chain breaks after [$next getName]"
      break
    }
  }
  if {$last ne ""} {
    foreach pattern $first_stage_patterns {
      if {[string match $pattern [string map {\\ {}} [$last getName]]]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
      }
    }
  }
  lappend lengths $length
}
set stitched [tcl::mathop::+ 0 {*}$lengths]
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend chain_faults "lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
if {$stitched != $scan_total} {
  lappend chain_faults "$stitched of $scan_total scan flops are on a chain"
}
if {[llength $chain_faults] > 0} {
  fail scan "[llength $chain_faults] faults, first: [lindex $chain_faults 0]"
} else {
  pass scan "$chain_count chains of $lengths flops, $latches lockup latches"
}

if {$failures > 0} {
  puts "floorplan check: $failures targets missed in $::env(FLOW_DEF)"
  exit 1
}
puts "floorplan check: all targets met in $::env(FLOW_DEF)"
