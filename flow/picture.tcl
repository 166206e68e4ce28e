# Picture of a placement or a routed layout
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
# A routed layout shows its signal wires, a placement only its cells and grid
set routed [expr {[info exists ::env(FLOW_SIGNALS)] && $::env(FLOW_SIGNALS)}]
gui::set_display_controls "Nets/Signal" visible $routed
gui::set_display_controls "Nets/Clock" visible $routed
# A routed picture stays small: 800 pixels wide at most and about 530 tall
set die [[ord::get_db_block] getDieArea]
set width [expr {$routed ? min(800, int(530.0 * [$die dx] / [$die dy])) : 1600}]
save_image -width $width $::env(FLOW_PNG)
