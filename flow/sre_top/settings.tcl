# Settings of the top level, by stage

# Floorplan
# West to east: u_port0 and u_port1 (R0), the top region, u_port2 and u_port3 (MY). Each partition's origin
# lies on the grid pitch, which leaves 20.16 um channels between the pairs. A south band carries the MAC
# wires up to the partitions' pins, and the north corridor the buses, ring, clocks and test controls to the
# top region. The top region holds the top's own cells at 52% with the tree and repair, and at least the
# bitmap SRAM's width.
set utilization 0.52
set growth 0.15
set partition_cell sre_port
set partitions {
  g_port[0].u_port R0
  g_port[1].u_port R0
  g_port[2].u_port MY
  g_port[3].u_port MY
}
set channel_width 20.16
set south_band_height 30.24
set corridor_height 102.06
set top_region_least 850.08
set core_margin 3.78
set north_margin 15.12

# Routing layers and tracks
set signal_layers Metal2-TopMetal1
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Macros
# The page table sits north in the top region, right under the corridor, by the AXI4 pins, and faces its
# pins south to the scatter engine. The bitmap faces its pins south too, to a band of 32 rows by the
# resend pins that holds packet_bitmap and resend_generator.
set page_table_macro RM_IHPSG13_1P_1024x32_c2_bm_bist
set bitmap_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set bitmap_band 120.96
# The halo of 10.08 um also leaves no rows in the channels between partitions, which stay plain.
set macro_halo_x 10.08
set macro_halo_y 3.78

# Pins
# Partition pins on the south edge get a top pin straight below them. The top's own: resend stream and
# the top's scan chains south under the top region, AXI4 north above it, clocks, resets and test controls
# north in its middle, ring in on the west edge and out on the east edge, both in the corridor.
set north_layer Metal4
set south_layer Metal4
set side_layer Metal3
set pin_pitch 3.84
set resend_pins {resend_*}
set axi_pins {axi_*}
set control_pins {core_clk ring_clk core_rst_n ring_rst_n test_mode scan_en}
set ring_in_pins {ring_in_data[*] ring_in_valid}
set ring_out_pins {ring_out_data[*] ring_out_valid}

# Power grid
# The top's TopMetal1 straps continue the partitions' straps on the same pitch and offset, and a pair of
# Metal5 straps in a strip without rows along the north edge joins them.
set strap_pitch 67.2
set strap_width 2.2
set strap_first 23.52
set join_strap_pitch 30.24
set join_strap_width 2.0
set join_strap_spacing 1.78
set join_clearance 5.04
set macro_strap_pitch 25.2
set macro_strap_width 2.0
set macro_strap_first 6.0
set rail_width 0.44

# Global route
# TopMetal1 wires need 3.28 um from centre to centre on tracks 2.28 um apart, so the global route counts
# 70% of its tracks. With all of them, 147 routes crossed the bitmap SRAM on TopMetal1 and the detailed
# router left 66 violations over it.
set top_metal_adjustment 0.3

# Placement
# Endpoints that only the reset bound times: the reset synchronizers' first stages, and the partitions'
# reset pins, behind which their own synchronizers stand
set place_density 0.62
set reset_endpoints {*.stage?0?* */core_rst_n */ring_rst_n}

# Scan chains
set chain_count 16
set lockup_latch sg13g2_dllrq_1
set chain_clock_order {ring_clk core_clk}
set first_stage_patterns {*.first_stage* *.stage?0?*}
