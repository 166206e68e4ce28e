# Both corners and both modes in one session, for the stages from the clock tree on

# Scan shift clocks ring_clk and core_clk from one tester clock, so hold between the two is checked there,
# and the flow's own mode leaves those paths out. Repair and reports therefore see the shift mode too, at
# both corners, beside the flow mode.
set corners {slow fast}
set scenes {slow fast shift_slow shift_fast}

# Opens the checkpoint of an earlier stage with both corners and modes, behind the tree with its constraints
proc open_stage_corners {name} {
  global build cell_libs block_dir level corners
  read_db $build/$name.odb
  define_corners {*}$corners
  set libraries {}
  foreach corner $corners {
    dict set libraries $corner [list [dict get $cell_libs $corner] {*}[macro_libs $corner]]
    if {$level eq "sre_top"} {
      dict lappend libraries $corner $block_dir/sre_port_$corner.lib
    }
    foreach lib [dict get $libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }

  set_mode flow
  read_mode_constraints flow
  read_mode_constraints shift
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [dict get $libraries $corner]
  }
  set_mode flow
}

# One mode's constraints. Once the tree stands, clocks are propagated and port budgets count from the
# mean arrival, and SRAM inputs get 0.1 ns of hold in hand beyond the SDC's 50 ps, as hold into this
# kit's SRAMs has failed after extraction with less.
proc read_mode_constraints {mode} {
  global level
  set_mode $mode
  if {$mode eq "flow"} {
    read_constraints
  } else {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc constraints/$level.sdc
    set ::env(SIGNOFF_MODE) flow
  }
  set sram_clocks [get_pins -quiet -hierarchical */A_CLK]
  if {[info exists ::clock_tree_built] && [llength $sram_clocks] > 0} {
    set_clock_uncertainty -hold [expr {0.05 + 0.1}] $sram_clocks
  }
}


# Both modes again once the tree stands
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_mode_constraints flow
  read_mode_constraints shift
  set_mode flow
}

# Slack of each mode and corner, cells and area, written to reports/STAGE.txt and printed
proc report_stage {stage} {
  global build scenes level
  set reports $build/reports
  file mkdir $reports
  set lines [list "level $level" "stage $stage"]
  foreach name $scenes {
    set scene [sta::find_scene $name]
    set label [expr {[string match shift_* $name] ? $name : "flow_$name"}]
    foreach {kind min_max} {setup max hold min} {
      lappend lines [format "%s_wns_%s_ns %.3f" $kind $label [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]]
      lappend lines [format "%s_tns_%s_ns %.3f" $kind $label \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
    }
  }
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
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
