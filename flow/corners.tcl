# Both corners in one session, for the stages from the clock tree on

set corners {slow fast}

# Opens the checkpoint of an earlier stage with both corners, behind the tree with its constraints
proc open_stage_corners {name} {
  global build cell_libs block_dir level corners
  read_db $build/$name.odb
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [dict get $cell_libs $corner]
    foreach lib [macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
    if {$level eq "sre_top"} {
      read_liberty -corner $corner $block_dir/sre_port_$corner.lib
    }
  }
  if {[info exists ::clock_tree_built]} {
    read_constraints_after_tree
  } else {
    read_constraints
  }
}

# The constraints again once the tree stands: clocks propagated, port budgets from the mean arrival.
# SRAM inputs get 0.1 ns of hold in hand beyond the SDC's 50 ps, as hold into this kit's SRAMs has
# failed after extraction with less.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set sram_clocks [get_pins -quiet -hierarchical */A_CLK]
  if {[llength $sram_clocks] > 0} {
    set_clock_uncertainty -hold [expr {0.05 + 0.1}] $sram_clocks
  }
}

# Slack of each corner, cells and area, written to reports/STAGE.txt and printed
proc report_stage {stage} {
  global build corners level
  set reports $build/reports
  file mkdir $reports
  set lines [list "level $level" "stage $stage"]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {kind min_max} {setup max hold min} {
      lappend lines [format "%s_wns_%s_ns %.3f" $kind $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]]
      lappend lines [format "%s_tns_%s_ns %.3f" $kind $corner \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
    }
  }
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  lappend lines "cells $cells" [format "cell_area_um2 %.0f" $area]
  set summary [open $reports/$stage.txt w]
  foreach line $lines {
    puts $summary $line
    puts $line
  }
  close $summary
}
