# Utilization, channels, cell and SRAM counts of a routed level
set level $::env(FLOW_LEVEL)
set figures_dir $::env(CHECK_OUT)
if {$level eq "sre_port"} {
  file delete $figures_dir/sre_port.figures
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/macro_list.tcl
source flow/$level/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
if {$level eq "sre_top"} {
  read_lef $::env(FLOW_BLOCK_LEF)
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set failures 0
proc pass {topic text} {
  puts "layout area $::level: PASS $topic: $text"
}
proc fail {topic text} {
  puts "layout area $::level: FAIL $topic: $text"
  incr ::failures
}
proc figure {topic text} {
  puts "layout area $::level: FIGURE $topic: $text"
}
proc um {dbu} {
  expr {$dbu / 1e3}
}
proc box_area {box} {
  expr {[um [$box dx]] * [um [$box dy]]}
}
proc short_name {inst} {
  if {[regexp {\[(\d+)\\?\]} [$inst getName] -> number]} {
    return u_port$number
  }
  return [$inst getName]
}

proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [$master getName]]}
}
proc instance_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Limits and estimates of the requirements
set utilization_target 52.0
set channel_limit 30.0
set planned_cells {sre_port 16000 sre_top 15000 total 79000}
set planned_srams 18

# Instances by class: fill and decap (CORE SPACER) and taps are not counted as cells, antenna diodes are
set cells 0
set diodes 0
set cell_area 0.0
set tap_area 0.0
set macros {}
set blocks {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unknown "[$inst getName] is not placed"
  } elseif {[$master getName] eq "sre_port"} {
    lappend blocks $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } elseif {$type eq "CORE_SPACER"} {
    continue
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match CORE* $type]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {$type eq "CORE_ANTENNACELL"} {
      incr diodes
    }
  } else {
    lappend unknown "[$inst getName] of class $type"
  }
}
if {[llength $unknown] > 0} {
  fail instances "[llength $unknown] instances not counted, first: [lindex $unknown 0]"
}
set macro_area 0.0
foreach macro $macros {
  set macro_area [expr {$macro_area + [box_area [$macro getBBox]]}]
}
set core [$block getCoreArea]
set core_area [box_area $core]

if {$level eq "sre_port"} {
  # Utilization as the plan sizes the core: cells and SRAMs over the core. The requirements give no
  # tolerance, so we hold the figure to within one point of the target, the margin above the target that
  # the floorplan check allows after placement.
  set used [expr {$core_area > 0 ? 100 * ($cell_area + $tap_area + $macro_area) / $core_area : 0.0}]
  set text [format "%.2f%% of the core (%.0f um2 of cells and %.0f um2 of SRAMs in %.0f um2), target %.0f%%" \
    $used $cell_area $macro_area $core_area $utilization_target]
  if {abs($used - $utilization_target) > 1.0} {
    fail utilization "$text, more than 1 point off"
  } else {
    pass utilization $text
  }

  # Cells alone over the core less the SRAMs and their halos, clipped to the core
  set blocked 0.0
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {max([um [$box xMin]] - $macro_halo_x, [um [$core xMin]])}]
    set y0 [expr {max([um [$box yMin]] - $macro_halo_y, [um [$core yMin]])}]
    set x1 [expr {min([um [$box xMax]] + $macro_halo_x, [um [$core xMax]])}]
    set y1 [expr {min([um [$box yMax]] + $macro_halo_y, [um [$core yMax]])}]
    set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
  }
  figure "cell utilization" [format "%.2f%% (cells over the core less %.0f um2 of SRAMs with %.2f x %.2f um halos)" \
    [expr {100 * $cell_area / ($core_area - $blocked)}] $blocked $macro_halo_x $macro_halo_y]

  # Cell area of the rebanking: the four bank data registers, and the read select in the fan-in of the
  # response register back to the bank registers and the forwarding register
  set bank_registers {}
  set response_registers {}
  foreach inst [$block getInsts] {
    if {![sequential $inst]} {
      continue
    }
    if {[string match {u_buffer.g_bank*.data_register*} [$inst getName]]} {
      lappend bank_registers $inst
    } elseif {[string match {u_buffer.rd_rsp_data*} [$inst getName]]} {
      lappend response_registers $inst
    }
  }
  if {[llength $bank_registers] != 256 || [llength $response_registers] != 64} {
    fail rebanking "[llength $bank_registers] bank register flops and [llength $response_registers] response register flops, not 256 and 64"
  } else {
    set select [dict create]
    set pending {}
    foreach register $response_registers {
      lappend pending [$register findITerm D]
    }
    while {[llength $pending] > 0} {
      set net [[lindex $pending end] getNet]
      set pending [lrange $pending 0 end-1]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || [sequential $inst] || [dict exists $select [$inst getName]]} {
          continue
        }
        dict set select [$inst getName] $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending $input
          }
        }
      }
    }
    figure "bank registers" [format "%d flops, %.0f um2" [llength $bank_registers] [instance_area $bank_registers]]
    figure "read select" [format "%d cells, %.0f um2" [dict size $select] [instance_area [dict values $select]]]
  }

  set summary [open $figures_dir/sre_port.figures w]
  puts $summary "cells $cells"
  puts $summary "srams [llength $macros]"
  close $summary
}

figure cells [format "%d placed cells, %d of them antenna diodes, %.0f um2, and %d SRAMs" \
  $cells $diodes $cell_area [llength $macros]]

if {$level eq "sre_top"} {
  # Channels: the gaps between neighbouring partitions. A gap that holds rows of the top is the top
  # region, and there only the strips without rows between it and the partitions count as channels.
  set placed {}
  foreach inst $blocks {
    lappend placed [list [[$inst getBBox] xMin] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set planned_partitions [dict size $partitions]
  if {[llength $blocks] != $planned_partitions} {
    fail partitions "[llength $blocks] placed, the plan has $planned_partitions"
  }
  for {set index 1} {$index < [llength $placed]} {incr index} {
    set west [lindex $placed [expr {$index - 1}] 1]
    set east [lindex $placed $index 1]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set name "[short_name $west] to [short_name $east]"
    set gap_x0 [$west_box xMax]
    set gap_x1 [$east_box xMin]
    set gap_y0 [expr {max([$west_box yMin], [$east_box yMin])}]
    set gap_y1 [expr {min([$west_box yMax], [$east_box yMax])}]
    if {$gap_y1 <= $gap_y0 || $gap_x1 < $gap_x0} {
      fail "channel $name" "the two partitions are not side by side"
      continue
    }

    # Rows of the top inside the gap
    set region_x0 ""
    set region_x1 ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > $gap_x0 && [$box xMin] < $gap_x1 && [$box yMax] > $gap_y0 && [$box yMin] < $gap_y1} {
        set x0 [expr {max([$box xMin], $gap_x0)}]
        set x1 [expr {min([$box xMax], $gap_x1)}]
        set region_x0 [expr {$region_x0 eq "" ? $x0 : min($region_x0, $x0)}]
        set region_x1 [expr {$region_x1 eq "" ? $x1 : max($region_x1, $x1)}]
      }
    }

    if {$region_x0 eq ""} {
      # A plain channel: no rows, and no cell inside it
      set width [um [expr {$gap_x1 - $gap_x0}]]
      set inside 0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $gap_x0 && [$box xMin] < $gap_x1 && [$box yMax] > $gap_y0 && [$box yMin] < $gap_y1} {
          incr inside
        }
      }
      set text [format "%.2f um wide, %d cells inside, limit %.0f um" $width $inside $channel_limit]
      if {$width > $channel_limit || $inside > 0} {
        fail "channel $name" $text
      } else {
        pass "channel $name" $text
      }
    } else {
      figure "top region" [format "%.2f um wide between %s and %s" [um [expr {$region_x1 - $region_x0}]] \
        [short_name $west] [short_name $east]]
      foreach {side strip} [list [short_name $west] [expr {$region_x0 - $gap_x0}] [short_name $east] [expr {$gap_x1 - $region_x1}]] {
        set text [format "%.2f um between %s and the top region's rows, limit %.0f um" [um $strip] $side $channel_limit]
        if {[um $strip] > $channel_limit} {
          fail "channel $side to top region" $text
        } else {
          pass "channel $side to top region" $text
        }
      }
    }
  }

  # Cells and SRAMs of the whole block, the partition's from its own run of this script
  set port_figures [file join $figures_dir sre_port.figures]
  if {![file readable $port_figures]} {
    fail cells "no figures of the partition in $port_figures"
  } else {
    set source [open $port_figures]
    set port [dict create {*}[read $source]]
    close $source
    if {![dict exists $port cells] || ![dict exists $port srams]} {
      fail cells "$port_figures lacks cells or srams"
    } else {
      set count [llength $blocks]
      set total [expr {$cells + $count * [dict get $port cells]}]
      set srams [expr {[llength $macros] + $count * [dict get $port srams]}]
      foreach {topic value planned} [list partition [dict get $port cells] [dict get $planned_cells sre_port] \
          top $cells [dict get $planned_cells sre_top] total $total [dict get $planned_cells total]] {
        figure "cells $topic" [format "%d, against about %d in the requirements (%.2f times), an estimate with no bound" \
          $value $planned [expr {double($value) / $planned}]]
      }
      set text "$srams, $count partitions of [dict get $port srams] and [llength $macros] in the top, $planned_srams in the requirements"
      if {$srams != $planned_srams} {
        fail srams $text
      } else {
        pass srams $text
      }
    }
  }
}

if {$failures > 0} {
  puts "layout area $level: $failures items missed in $::env(FLOW_DEF)"
  exit 1
}
puts "layout area $level: every item met in $::env(FLOW_DEF)"
