# Port partition sre_port, for the modes func and shift (SIGNOFF_MODE)

# The flow reads this file with SIGNOFF_MODE=flow: clocks and budgets of func, with test_mode and scan_en left
# free so that placement and repair also see the scan and test paths (their hold above all).
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "sre_port.sdc: unknown mode $mode"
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
# Inputs come from the top's corridor repeaters, which are sg13g2_buf_4, and each clock from the last buffer
# of the top's tree, an sg13g2_buf_8. An output drives about 50 um of the top's wire (0.17 fF/um) and one
# repeater input (3.5 fF), so 12 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk ring_clk}]
set_load 0.012 [all_outputs]

# Port budgets
# Each budget is the outside's share of the cycle, counted from the mean clock arrival at the partition's
# registers. They are derived from the top's budgets and wires as follows.
#  - MAC stream: the top's 3.9 ns at its mac ports, plus 0.4 ns for the top's port buffer, the wire across
#    its south band to the partition pin above and the offset between the top's tree and ours: 4.3 ns.
#  - Interface to the top (buffer read, descriptors, pages, release): both ends are pin registers, so the
#    cycle less uncertainty (9.408 ns) is shared. The partition keeps 3.4 ns for its pin buffer and
#    register, and the top gets 6.0 ns for its own register and the corridor wire to the far partition
#    (about 2.3 mm of repeated wire). Input and output delays are then 6.0 ns.
#  - Ring: the top's 18 ns at its ring ports, plus up to 4 ns for the top's wire from the west edge to
#    u_port0 or from u_port3 to the east edge: 22 ns. A hop between two partitions then has
#    40 - 0.3 - 2 x 17.7 = 4.3 ns for its wire.
#  - Scan: in shift the top gives the chip 12 ns at its scan ports, and the partition adds 0.4 ns for the
#    wire across the south band. In func the chains are idle and take the MAC stream's budget.
#  - Test controls, in the flow only: none, as they hold still through a test pattern and are timed
#    only so that repair sizes their trees and mends hold behind them.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# MAC stream
set mac_inputs [get_ports {mac_tdata[*] mac_tkeep[*] mac_tlast mac_tuser mac_tvalid}]
set_input_delay {*}$core_outside -max 4.3 $mac_inputs
set_input_delay {*}$core_outside -min 0.0 $mac_inputs
set_output_delay {*}$core_outside -max 4.3 [get_ports mac_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports mac_tready]

# Interface to the top
set top_inputs [get_ports {rd_req_valid rd_req_addr[*] desc_ready free_valid free_page[*] release_valid release_context[*]}]
set top_outputs [get_ports {rd_rsp_valid rd_rsp_data[*] desc_valid desc_last desc_data[*]}]
set_input_delay {*}$core_outside -max 6.0 $top_inputs
set_input_delay {*}$core_outside -min 0.0 $top_inputs
set_output_delay {*}$core_outside -max 6.0 $top_outputs
set_output_delay {*}$core_outside -min 0.0 $top_outputs

# Register ring
set_input_delay {*}$ring_outside -max 22.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 22.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan
set scan_budget 4.3
if {$mode eq "shift"} {
  set scan_budget 12.4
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
# Both resets are asynchronous to either clock. In function they reach only reset synchronizers, in test
# mode every register through the bypass. They are bounded at half the core period in function and the
# flow, and at half the shift period in shift, where the tester changes them only between patterns.
set reset_bound 4.854
if {$mode eq "shift"} {
  set reset_bound 20.0
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Hold is not checked on them, as they are asynchronous and bounded above.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring and core crossings
if {$mode ne "shift"} {
  # The ring node passes one access at a time by a request flag and an acknowledge flag, each through a
  # two-flop synchronizer, with address and data held stable meanwhile. A bound of one core period keeps
  # the held bus settled before the flag leaves the second stage, in either direction.
  set_max_delay 9.708 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_max_delay 9.708 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # Hold is not checked across the crossing, which the bound above keeps.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
