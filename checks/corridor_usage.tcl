# Global-route demand across the north corridor where it enters the top region from the west and the east
source flow/setup.tcl
read_db $env(CORRIDOR_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($unit)}]

# Partition outlines give the corridor's floor and the top region's edges
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_cell} {
    set box [$inst getBBox]
    lappend partitions [list [expr {[$box xMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] \
      [expr {[$box yMax] / double($unit)}]]
  }
}
if {[llength $partitions] != 4} {
  puts "corridor usage: FAIL [llength $partitions] partitions found, where the plan has four"
  exit 1
}
set partitions [lsort -real -index 0 $partitions]
set floor [tcl::mathfunc::max {*}[lmap p $partitions {lindex $p 2}]]
set cuts [list west [lindex $partitions 1 1] east [lindex $partitions 2 0]]

# Horizontal routing layers and their tracks over the corridor's height
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"
      && [$layer getRoutingLevel] >= 2 && [$layer getName] ne "TopMetal2"} {
    lappend layers [$layer getName]
  }
}
set height [expr {$die_top - $floor}]
set tracks 0
foreach name $layers {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  if {$grid eq "NULL"} {
    puts "corridor usage: FAIL no tracks on $name"
    exit 1
  }
  set count 0
  foreach y [$grid getGridY] {
    if {$y / double($unit) >= $floor && $y / double($unit) <= $die_top} {
      incr count
    }
  }
  set layer_tracks($name) $count
  incr tracks $count
}

# Nets whose guides cross each cut on a horizontal layer inside the corridor
set status 0
foreach {side x} $cuts {
  set crossing 0
  foreach name $layers {
    set used($name) 0
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set counted 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {$layer ni $layers} {
        continue
      }
      if {[$box xMin] / double($unit) < $x && [$box xMax] / double($unit) > $x
          && [$box yMin] / double($unit) >= $floor - 1.0} {
        incr used($layer)
        set counted 1
      }
    }
    incr crossing $counted
  }
  set used_tracks 0
  set detail {}
  foreach name $layers {
    incr used_tracks $used($name)
    lappend detail "$name $used($name) of $layer_tracks($name)"
  }
  if {$used_tracks == 0} {
    puts "corridor usage: FAIL no guide crosses the $side cut at x $x um; was the database routed?"
    set status 1
    continue
  }
  puts [format "corridor usage: %s cut at x %.2f um, corridor %.2f um high: %d nets, %d of %d tracks (%.0f%%), %s" \
    $side $x $height $crossing $used_tracks $tracks [expr {100.0 * $used_tracks / $tracks}] [join $detail ", "]]
}
exit $status
