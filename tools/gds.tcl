# GDS of a finished level by the router's own stream-out, with the layouts of the cells, SRAMs and partitions
source flow/setup.tcl
set result $::env(FLOW_RESULT)
read_db $build/$result/$level.odb

set layouts [list $platform/gds/sg13g2_stdcell.gds]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $masters} {
    lappend masters $master
    if {$master in $macro_names} {
      lappend layouts $sram_dir/gds/$master.gds
    } else {
      lappend layouts [file join [file dirname $build] $master final $master.gds]
    }
  }
}

# The SRAMs' layouts hold empty placeholder cells of their bit kit
write_gds -tech $platform/sg13g2.lyt -cells $layouts -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_.*} $build/$result/$level.gds
