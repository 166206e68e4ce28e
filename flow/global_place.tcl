# Global placement
source flow/setup.tcl
open_stage 5_pdn

global_placement -density $place_density -timing_driven -routability_driven

save_stage 6_gpl
