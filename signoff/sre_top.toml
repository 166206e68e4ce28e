# Top level with its four port partitions
include = "signoff/sre_top.limits.toml"
design = "design.json"

[files]
synth = "build/sre_top/synth/sre_top.v"
def = "build/sre_top/final/sre_top.def"
gds = "build/sre_top/final/sre_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/sre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sre_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "sre_port"
lef = "build/sre_port/views/sre_port.lef"
gds = "build/sre_port/final/sre_port.gds"
lib = { slow = "build/sre_port/views/sre_port_slow.lib", typical = "build/sre_port/views/sre_port_typ.lib", fast = "build/sre_port/views/sre_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after global placement"

# Drivers and loads at the block edge; scan budgets in both modes
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_8"
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
