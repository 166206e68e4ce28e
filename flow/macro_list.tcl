# SRAM macros that the flow may place

set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_names {}
foreach lef [lsort [glob $sram_dir/lef/RM_IHPSG13_1P_*.lef]] {
  lappend macro_names [file rootname [file tail $lef]]
}

# The memory release withdrew the 1024x64. Without its LEF and Liberty no netlist that instantiates it links.
set withdrawn_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
set macro_names [lsearch -all -inline -not -exact $macro_names $withdrawn_macro]

set macro_lefs {}
foreach name $macro_names {
  lappend macro_lefs $sram_dir/lef/$name.lef
}

# Liberty of each macro at the slow, typical or fast corner
proc macro_libs {role} {
  global macro_names sram_dir
  set corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $role]
  set libs {}
  foreach name $macro_names {
    lappend libs $sram_dir/lib/${name}_$corner.lib
  }
  return $libs
}
