# Port partition, hardened once and tested where it stands in the top's bench
include = "signoff/sre_port.limits.toml"
design = "designs/sre_port.json"

[files]
synth = "build/sre_port/synth/sre_port.v"
def = "build/sre_port/final/sre_port.def"
gds = "build/sre_port/final/sre_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/sre_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sre_port_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after global placement"
