# Libraries, constraints and checkpoints shared by the stages

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/macro_list.tcl
source flow/cells.tcl
source flow/$level/settings.tcl

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_libs [dict create \
  slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typical $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

# The partition's abstract, for the top
set block_dir [file join [file dirname $build] sre_port views]
set block_lefs {}
if {$level eq "sre_top"} {
  set block_lefs [list $block_dir/sre_port.lef]
}

proc read_libraries {role} {
  global cell_libs block_dir level
  read_liberty [dict get $cell_libs $role]
  foreach lib [macro_libs $role] {
    read_liberty $lib
  }
  if {$level eq "sre_top"} {
    read_liberty $block_dir/sre_port_[dict get {slow slow typical typ fast fast} $role].lib
  }
}

proc read_constraints {} {
  global level platform dont_use_cells
  set ::env(SIGNOFF_MODE) flow
  read_sdc constraints/$level.sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
  }
}

# Opens the checkpoint of an earlier stage at the slow corner
proc open_stage {name} {
  global build
  read_db $build/$name.odb
  read_libraries slow
  read_constraints
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# Stops the stage with a message when a condition of the plan fails
proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "$::level: $message"
  }
}
