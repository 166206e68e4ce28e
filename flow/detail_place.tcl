# Port buffers, electrical repair and detailed placement
source flow/setup.tcl
open_stage 7_stitch

estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 8_dpl
