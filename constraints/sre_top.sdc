# Top level sre_top, for the modes func and shift (SIGNOFF_MODE)

# The flow reads this file with SIGNOFF_MODE=flow: clocks and budgets of func, with test_mode and scan_en left
# free so that placement and repair also see the scan and test paths (their hold above all).
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "sre_top.sdc: unknown mode $mode"
}

# Clocks
set core_period 9.708
if {$mode eq "shift"} {
  set core_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Test controls
if {$mode eq "func"} {
  # Function: scan muxes, clock gate test enables, reset bypasses and SRAM test registers are off.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan shift: the tester holds test_mode and scan_en high for the whole load and unload.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# The neighbouring blocks of the chip drive our inputs through an sg13g2_buf_4 and the clocks through an
# sg13g2_buf_8, the strongest that the kit's fan-out rule allows there. An output drives about 100 um of
# chip wire (0.17 fF/um) and one buffer input (3.5 fF), so 20 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk ring_clk}]
set_load 0.02 [all_outputs]

# Port budgets
# The specification's budgets, counted from the mean clock arrival at the port registers. Scan ports get
# 12 ns of the 40 ns shift cycle for the chip's decompressor and compactor, and in func, where the chains
# are idle, the MAC stream's budget. Test controls are timed only in the flow, from the clock edge, as
# they hold still through a test pattern and are timed only so that repair sizes their trees.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# MAC streams
set mac_inputs [get_ports -filter "direction == input" {mac*}]
set mac_outputs [get_ports -filter "direction == output" {mac*}]
set_input_delay {*}$core_outside -max 3.9 $mac_inputs
set_input_delay {*}$core_outside -min 0.0 $mac_inputs
set_output_delay {*}$core_outside -max 3.9 $mac_outputs
set_output_delay {*}$core_outside -min 0.0 $mac_outputs

# Resend stream
set resend_inputs [get_ports -filter "direction == input" {resend_*}]
set resend_outputs [get_ports -filter "direction == output" {resend_*}]
set_input_delay {*}$core_outside -max 4.4 $resend_inputs
set_input_delay {*}$core_outside -min 0.0 $resend_inputs
set_output_delay {*}$core_outside -max 4.4 $resend_outputs
set_output_delay {*}$core_outside -min 0.0 $resend_outputs

# AXI4 master
set axi_inputs [get_ports -filter "direction == input" {axi_*}]
set axi_outputs [get_ports -filter "direction == output" {axi_*}]
set_input_delay {*}$core_outside -max 4.9 $axi_inputs
set_input_delay {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max 4.9 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# Hold margin at the core inputs, in the flow only
# Flat timing takes the mean clock arrival over the partitions' registers as well, and on routing_6 that put
# the reference 0.085 ns later at the fast corner than the top alone sees it. Repair therefore holds these
# inputs against 0.1 ns less.
if {$mode eq "flow"} {
  set core_inputs [get_ports -filter "direction == input" {mac* resend_* axi_* scan_in*}]
  set_input_delay {*}$core_outside -min -0.1 $core_inputs
}

# Register ring
set_input_delay {*}$ring_outside -max 18.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 18.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan
set scan_budget 3.9
if {$mode eq "shift"} {
  set scan_budget 12.0
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Test controls
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 0.0 [get_ports {test_mode scan_en}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en}]
}

# Resets
# Both resets are asynchronous to either clock. In function they reach only the reset synchronizers of
# each level, in test mode every register through the bypass. They are bounded at one core period in
# function and the flow: the partition keeps half of it from its pin, and the other half covers the top's
# route of up to 4 mm to the far partitions. In shift, where the tester changes them only between
# patterns, the bound is one shift period, shared alike.
set reset_bound 9.708
if {$mode eq "shift"} {
  set reset_bound 40.0
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Hold is not checked on them, as they are asynchronous and bounded above.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring and core crossings
if {$mode ne "shift"} {
  # Each ring node, the top's and the partitions', passes one access at a time by a request flag and an
  # acknowledge flag, each through a two-flop synchronizer, with address and data held stable meanwhile. A
  # bound of one core period keeps the held bus settled before the flag leaves the second stage.
  set_max_delay 9.708 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_max_delay 9.708 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # Hold is not checked across the crossing, which the bound above keeps.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
