# A level's constraints of one mode (FLOW_MODE), written out with the budgets resolved to numbers
source flow/setup.tcl

set mode $::env(FLOW_MODE)
read_db $build/final/$level.odb
read_libraries slow
source $platform/setRC.tcl

# The budgets count from the mean clock arrival at the port registers, so the slow corner's parasitics
# are read before the constraints that measure it
read_spef $build/final/${level}_slow.spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
write_sdc -digits 4 $build/views/${level}_$mode.sdc
