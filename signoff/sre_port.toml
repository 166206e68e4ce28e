# Port partition, hardened once and tested where it stands in the top's bench
include = "signoff/sre_port.limits.toml"
design = "designs/sre_port.json"

[files]
synth = "build/sre_port/synth/sre_port.v"
def = "build/sre_port/final/sre_port.def"
gds = "build/sre_port/final/sre_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/sre_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sre_port.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's memories, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after global placement"
# Partition budgets, derived from the top's (see constraints/sre_port.sdc)
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_8"
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 12
[[timing.port]]
name = "mac_*"
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
[[timing.port]]
name = "rd_*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
[[timing.port]]
name = "desc_*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
[[timing.port]]
name = "free_*"
input_ns = [0.0, 6.0]
[[timing.port]]
name = "release_*"
input_ns = [0.0, 6.0]
[[timing.port]]
name = "ring_*"
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.4]
output_ns = [0.0, 12.4]

# Scan structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ring_clk flops to core_clk flops"

# Clock-domain crossings of the ring node and the reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_ring_stop.acknowledge_flag", "u_ring_node.u_ring_stop.core_alive", "u_ring_node.u_ring_stop.link_ring", "u_ring_node.u_ring_stop.request_flag"]
reason = "the ring node's request and acknowledge flags and its link flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_ring_stop.result_data", "u_ring_node.u_ring_stop.result_status"]
to = ["u_ring_node.u_ring_stop.frame"]
reason = "the core side loads the answer as it raises the acknowledge flag, which the ring side takes through its synchronizer before it loads the frame, and changes it only at the next access, which starts after the ring side has lowered the request. The answer has no reset, so a core reset leaves it as it is"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_ring_stop.frame"]
to = ["u_ring_node.u_ring_stop.access_address", "u_ring_node.u_ring_stop.access_data", "u_ring_node.u_ring_stop.access_write"]
reason = "the ring side holds address and data while the request flag is raised. The core side loads them once for each raising, after its synchronizer shows the flag, and after a core reset it starts no access until the ring side has seen the link down, which lowers the flag"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func"]
reason = "the ring reset enters through its reset synchronizer, which asserts and releases on ring_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "the core reset enters through its reset synchronizer, which asserts and releases on core_clk"
