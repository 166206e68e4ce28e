# Schematic netlist of a routed level, from its DEF, for the kit's LVS runner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/macro_list.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lef $::env(LVS_BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(LVS_DEF)

# Pin order of every master
set masters [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl]
foreach name $macro_names {
  lappend masters $sram_dir/cdl/$name.cdl
}
lappend masters {*}$::env(LVS_BLOCK_CDLS)

# Physical-only cells too: decaps and antenna diodes are devices, and the deck flattens the empty fill cells
write_cdl -include_fillers -masters $masters $::env(LVS_CDL)
