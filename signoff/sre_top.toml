# Top level with its four port partitions
include = "signoff/sre_top.limits.toml"
design = "design.json"

# The whole die of 13 mm2 and 157,000 cells, read flat, takes several times a block's tool time
patience = 3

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

# The kit's extra rules on a die of 13 mm2 take over an hour; they are left out as at a release, and the
# partitions, which hold most of the logic, run them in their own sign-off
[decks]
extra_rules = false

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

# Scan structure and fixed AXI4 fields
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ring_clk flops to core_clk flops"

[[allow]]
what = "constant_output"
names = ["axi_awburst[*]", "axi_awid[*]", "axi_awsize[*]"]
reason = "the interface fixes the write bursts as INCR of 8-byte beats with ID 0"

[[allow]]
what = "unread_input"
names = ["axi_bid[*]"]
reason = "every write uses ID 0, so the response ID carries nothing"

# Clock-domain crossings of the ring node and the reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_stop.acknowledge_flag", "u_ring_node.u_stop.core_alive", "u_ring_node.u_stop.link_ring", "u_ring_node.u_stop.request_flag"]
reason = "the ring node's request and acknowledge flags and its link flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_stop.result_data", "u_ring_node.u_stop.result_status"]
to = ["u_ring_node.u_stop.frame"]
reason = "the core side loads the answer as it raises the acknowledge flag, which the ring side takes through its synchronizer before it loads the frame, and changes it only at the next access, which starts after the ring side has lowered the request. The answer has no reset, so a core reset leaves it as it is"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_stop.frame"]
to = ["u_ring_node.u_stop.access_address", "u_ring_node.u_stop.access_data", "u_ring_node.u_stop.access_write"]
reason = "the ring side holds address and data while the request flag is raised. The core side loads them once for each raising, after its synchronizer shows the flag, and after a core reset it starts no access until the ring side has seen the link down, which lowers the flag"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset.stage"]
modes = ["func"]
reason = "the ring reset enters the ring node through a reset synchronizer that asserts and releases on its clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage"]
modes = ["func"]
reason = "the core reset enters the core reset controller through its reset synchronizer, which asserts and releases on core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["g_port[*].u_port.core_rst_n", "g_port[*].u_port.ring_rst_n"]
modes = ["func"]
reason = "each partition takes both resets raw and synchronizes them inside, where its own run lists its reset synchronizers"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
to = ["g_port[*].u_port.scan_in*"]
reason = "scan data into the partitions' chains, read only while scan_en is high in the shift mode"
