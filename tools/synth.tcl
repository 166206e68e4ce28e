# Synthesis of one level by gatesyn: gatesyn tools/synth.tcl LEVEL BUILD THREADS RTL...
lassign $argv level build threads
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/macro_list.tcl
source flow/cells.tcl

set_thread_count $threads

# Libraries: the slow corner, SRAMs last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [macro_libs slow] {
  read_liberty $lib
}
if {$level eq "sre_top"} {
  read_liberty [file dirname $build]/sre_port/views/sre_port_slow.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Scan-ready cells
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high_cell -low $tie_low_cell

# Registers as written, with their polarity, so that the RTL checks and the equivalence proof pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $level {*}$sources
set ::env(SIGNOFF_MODE) flow
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Clock gates of the RTL stay, also where an enable is constant
set_dont_touch [get_cells -hierarchical *.u_cell]

synthesize
report_results
report_cell_usage > $build/synth/cells.rpt
write_netlist $build/synth/$level.v

# The constraints as read, beside the netlist
set copy [open $build/synth/$level.sdc w]
puts $copy "# Read by synthesis with SIGNOFF_MODE=flow"
set original [open constraints/$level.sdc]
puts -nonewline $copy [read $original]
close $original
close $copy
