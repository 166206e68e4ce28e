# Picture of a placement
set level $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/macro_list.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
if {$level eq "sre_top"} {
  read_lef [file dirname $::env(FLOW_BUILD)]/sre_port/views/sre_port.lef
}
read_def $::env(FLOW_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Nets/Signal" visible false
save_image -width 1600 $::env(FLOW_PNG)
