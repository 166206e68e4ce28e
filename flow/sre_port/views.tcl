# The partition's views for the top: its abstract and the Liberty of one corner (FLOW_CORNER)
source flow/setup.tcl
source flow/extract.tcl

set corner $::env(FLOW_CORNER)
set views $build/views
file mkdir $views
read_db $build/final/$level.odb
read_libraries $corner

# The top's tree drives the clock pins itself, so a driving cell here would be counted into every arc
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

# Extracted wires of the routed partition, so that the arcs carry its real clock tree
extract_layout $views/$level.spef
set file_corner [dict get {slow slow typical typ fast fast} $corner]
write_timing_model -library_name ${level}_$file_corner -cell_name $level $views/${level}_$file_corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
