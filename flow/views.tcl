# A level's views for the level above it or the chip: abstract, pin order and the Liberty of one corner (FLOW_CORNER)
source flow/setup.tcl
source flow/extract.tcl

set corner $::env(FLOW_CORNER)
set views $build/views
file mkdir $views
read_db $build/final/$level.odb
read_libraries $corner

# The tree above drives the clock pins itself, so a driving cell here would be counted into every arc
# of the view. The views are timed without the SDC's driving cells.
set source [open constraints/$level.sdc]
set text [read $source]
close $source
set undriven [open $views/$level.sdc w]
foreach line [split $text "\n"] {
  if {![string match "*set_driving_cell *" $line]} {
    puts $undriven $line
  }
}
close $undriven
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc $views/$level.sdc
source $platform/setRC.tcl

# Extracted wires of the routed level, so that the arcs carry its real clock tree
extract_layout $views/$level.spef
set file_corner [dict get {slow slow typical typ fast fast} $corner]
write_timing_model -library_name ${level}_$file_corner -cell_name $level $views/${level}_$file_corner.lib

# Abstract and pin order, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # Pin order
  # Each signal pin goes to the die edge that its shape touches, and is numbered along that edge from west
  # to east or from south to north.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  set edges {north {} south {} west {} east {}}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[$box yMax] == [$die yMax]} {
      set edge north
      set position $x
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set position $x
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
      set position $y
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set position $y
    } else {
      error "$level: pin [$bterm getName] does not touch the die edge"
    }
    dict lappend edges $edge [list $position [$bterm getName] $layer $x $y]
  }

  set order [open $views/${level}_pins.txt w]
  puts $order "# Pin order of $level, placed R0 on a die of [expr {[$die dx] / double($micron)}] x [expr {[$die dy] / double($micron)}] um"
  puts $order "# Written by flow/views.tcl from the routed database. Columns: edge, place along the edge, pin, layer,"
  puts $order "# centre x and y in um"
  foreach edge {north south west east} {
    set index 0
    foreach pin [lsort -integer -index 0 [dict get $edges $edge]] {
      lassign $pin position name layer x y
      incr index
      puts $order [format "%-5s %4d  %-28s %-9s %10.3f %10.3f" $edge $index $name $layer \
        [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    }
  }
  close $order
}
