# Repairs on a routed layout, and the nets that they touched routed again

# Each net's pins with their cells' masters, places and orientations
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Runs the repair script between the two halves of an incremental global route, takes the wires off every
# net whose pins changed or moved, and routes those again. Returns the number of nets routed again.
proc repair_routed {repair route_args} {
  set before [net_signatures]
  global_route -start_incremental
  uplevel 1 $repair
  detailed_placement

  set touched 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  global_route -end_incremental
  if {$touched > 0} {
    detailed_route {*}$route_args
  }
  puts "repair on routes: $touched nets routed again"
  return $touched
}

# Rounds of repair on the extracted layout, three at most, until a round touches nothing, as nets routed
# again can take new detours. Slew keeps half of each limit in hand as before the route, load 5%, as the
# extraction carries each corner's capacitance. Hold keeps 20 ps: 50 ps took 150 buffers for a single end
# that missed. With loaded set, the first round times the parasitics already read.
proc repair_in_rounds {stage spef route_args {loaded 0}} {
  global scenes
  set ::hold_margin 0.02
  set ::slew_margin 50
  set ::load_margin 5
  for {set round 1} {$round <= 3} {incr round} {
    if {$round > 1 || !$loaded} {
      extract_layout $spef $scenes
    }
    report_stage ${stage}_round$round
    set touched [repair_routed {
      repair_design -slew_margin $::slew_margin -cap_margin $::load_margin
      repair_timing -setup
      repair_timing -hold -hold_margin $::hold_margin
    } $route_args]
    if {$touched == 0} {
      break
    }
  }
}
