# Scan chains stitched by location after global placement
source flow/setup.tcl
open_stage 6_gpl

set db [ord::get_db]
set block [ord::get_db_block]
set latch_master [$db findMaster $lockup_latch]
set tie_master [$db findMaster [lindex $tie_high_cell 0]]
set tie_pin [lindex $tie_high_cell 1]

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    require {$driver ne ""} "the clock of [[$iterm getInst] getName] has no driver"
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    require {$input ne "NULL"} "the clock of [[$iterm getInst] getName] passes [[$driver getMaster] getName]"
    set net [$input getNet]
  }
  error "the clock of [[$iterm getInst] getName] runs through over 64 cells"
}

# A flop that must not end a chain: a synchronizer's first stage, or one whose output is a port already
proc bad_end {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::first_stage_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  set net [[$inst findITerm Q] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

# Scan flops with their clock and place
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  require {$clock in $chain_clock_order} "[$inst getName] is clocked by $clock"
  lassign [$inst getLocation] x y
  lappend flops [list [$inst getName] $clock $x $y]
}
set flop_count [llength $flops]
require {$flop_count >= $chain_count} "$flop_count scan flops for $chain_count chains"

# Columns of equal count from west to east, each run north along its west half and back south along its
# east half, so that it starts and ends by its pins on the south edge. Ring flops lead each chain.
set flops [lsort -integer -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set column [lrange $flops $start [expr {$end - 1}]]
  set half [expr {[llength $column] / 2}]
  set up [lsort -integer -index 3 [lrange $column 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 3 [lrange $column $half end]]
  set order {}
  foreach clock $chain_clock_order {
    foreach flop [concat $up $down] {
      if {[lindex $flop 1] eq $clock} {
        lappend order $flop
      }
    }
  }

  # Move a bad last flop forward, past the nearest flop of its clock that may end the chain
  set last [expr {[llength $order] - 1}]
  for {set other [expr {$last - 1}]} {$other >= 0 && [bad_end [$block findInst [lindex $order $last 0]]]} {incr other -1} {
    if {[lindex $order $other 1] eq [lindex $order $last 1] && ![bad_end [$block findInst [lindex $order $other 0]]]} {
      set moved [lindex $order $other]
      set order [lreplace $order $other $other [lindex $order $last]]
      set order [lreplace $order $last $last $moved]
    }
  }
  require {![bad_end [$block findInst [lindex $order $last 0]]]} "chain $chain has no flop that may end it"
  lappend chains $order
  set start $end
}

# A synchronizer's first stage may feed its second stage alone, so the chain runs from one straight to the
# other. A second stage in another chain trades places with a flop of the same clock from this one.
proc first_stage {name} {
  foreach pattern $::first_stage_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc second_stage {block name} {
  set net [[[$block findInst $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "D"
        && [[[$term getInst] getMaster] getName] eq $::scan_flop} {
      return [$term getInst]
    }
  }
  return ""
}

proc find_flop {chains name} {
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set position [lsearch -exact -index 0 [lindex $chains $chain] $name]
    if {$position >= 0} {
      return [list $chain $position]
    }
  }
  return {}
}

set pinned {}
set pairs {}
foreach order $chains {
  foreach flop $order {
    set name [lindex $flop 0]
    if {[first_stage [string map {\\ {}} $name]]} {
      set second [second_stage $block $name]
      if {$second ne ""} {
        lappend pairs [list $name [$second getName]]
        lappend pinned $name [$second getName]
      }
    }
  }
}
foreach pair $pairs {
  lassign $pair first second
  lassign [find_flop $chains $first] chain position
  lassign [find_flop $chains $second] other other_position
  set order [lindex $chains $chain]
  if {[lindex $order [expr {$position + 1}] 0] eq $second} {
    continue
  }
  set second_flop [lindex $chains $other $other_position]
  if {$other != $chain} {
    set swap -1
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
      set flop [lindex $order $index]
      if {[lindex $flop 1] eq [lindex $second_flop 1] && [lindex $flop 0] ni $pinned} {
        set swap $index
        break
      }
    }
    require {$swap >= 0} "chain $chain has no flop to trade for $second"
    set other_order [lreplace [lindex $chains $other] $other_position $other_position [lindex $order $swap]]
    set chains [lreplace $chains $other $other $other_order]
    set order [lreplace $order $swap $swap]
  } else {
    set order [lreplace $order $other_position $other_position]
  }
  set position [lsearch -exact -index 0 $order $first]
  set order [linsert $order [expr {$position + 1}] $second_flop]
  set chains [lreplace $chains $chain $chain $order]
}
foreach pair $pairs {
  lassign $pair first second
  lassign [find_flop $chains $first] chain position
  require {[lindex $chains $chain [expr {$position + 1}] 0] eq $second} "$first is not followed by $second"
}
foreach order $chains {
  require {![bad_end [$block findInst [lindex $order end 0]]]} "a chain ends on [lindex $order end 0]"
}
puts "scan stitch: [llength $pairs] synchronizers, each first stage followed by its second"

# A new net of a unique name
proc new_net {name} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findNet "${name}_$index"] ne "NULL"} {
    incr index
  }
  odb::dbNet_create $block "${name}_$index"
}

# The net behind an output pin, made if the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net "[$inst getName]_$pin"]
  }
  $iterm getNet
}

# Takes an output port off its old driver and removes the tie and buffers that then drive nothing
proc free_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set input_net "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set input_net [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Stitch
set latches 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  require {$in_port ne "NULL" && $out_port ne "NULL"} "chain $chain has no scan_in or scan_out port"
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in_$chain"]
    $in_port connect $net
  }

  set previous ""
  foreach flop $order {
    lassign $flop name clock x y
    set inst [$block findInst $name]

    # A lockup latch, open while the launching clock is low, where the chain passes to another clock
    if {$previous ne "" && [lindex $previous 1] ne $clock} {
      set launch [$block findInst [lindex $previous 0]]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie $tie_pin]
      set net [output_net $latch Q]
      incr latches
    }

    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
    set previous $flop
  }

  free_port $out_port
  $out_port connect $net
  lappend lengths [llength $order]
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
require {$longest - $shortest <= 1} "chains of $shortest to $longest flops"
puts "scan stitch: $flop_count flops in $chain_count chains of $shortest to $longest, $latches lockup latches"

save_stage 7_stitch
