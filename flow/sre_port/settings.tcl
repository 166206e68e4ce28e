# Settings of the port partition, by stage

# Floorplan
# The core holds cells and SRAMs at 52% once the tree and repair have added their 15%. The partition's
# width is a whole number of grid pitches plus 47.04 um, so that two partitions side by side leave a
# channel of 20.16 um with both origins on the pitch. Its height makes the whole die about 4:1, with the
# corridor and south band of the plan and the top region's area from the top's last floorplan (placement_2;
# the plan had about 1.4 mm2).
set utilization 0.52
set growth 0.15

# The outline was frozen at the RTL freeze, 19 grid pitches wide and 459 rows high. Later RTL changes keep it,
# and the floorplan fails if the cells no longer fit it within a point of the planned utilization.
set frozen_pitches 19
set frozen_rows 459
set core_margin_x 10.08
set core_margin_y 11.34
set channel_width 20.16
set die_aspect 4.0
set top_region_area 4354559
set top_side_margin 0.0
set corridor_height 102.06
set south_band_height 30.24

# Routing layers and tracks
set signal_layers Metal2-TopMetal1
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Macros
# Four payload banks in two facing pairs: R0 above, MX below, so that each pair's pin edges face a shared
# channel of 16 rows that holds the bank data registers. The pairs stack in the north-west corner, 3.78 um
# apart to keep the macros' edge shapes clear of each other.
set bank_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set pin_channel 60.48
set pair_gap 3.78
set macro_halo_x 5.04
set macro_halo_y 3.78

# Pins
# Every north pin lies over the east column, east of the SRAM stack (plus its halo and 10 um). West to
# east in R0: buffer read, descriptors, pages and release, ring, then clocks, resets and test controls,
# which face the top region. MAC pins sit under the SRAM stack, where the parser is, and the scan pins
# spread along the rest of the south edge.
set north_layer Metal4
set south_layer Metal4
set north_clearance 10.08
set north_groups {
  {rd_rsp_data[*] rd_rsp_valid rd_req_addr[*] rd_req_valid}
  {desc_data[*] desc_last desc_valid desc_ready}
  {free_page[*] free_valid release_context[*] release_valid}
  {ring_in_data[*] ring_in_valid ring_out_data[*] ring_out_valid}
  {core_clk ring_clk core_rst_n ring_rst_n test_mode scan_en}
}
set mac_pins {mac_tdata[*] mac_tkeep[*] mac_tlast mac_tuser mac_tvalid mac_tready}
set pin_pitch_min 1.92

# Power grid
# TopMetal1 straps are the supply pins, on the top's pitch of 67.2 um with VSS half a pitch after VDD.
# The first VDD strap sits half of the partition's width modulo the pitch (23.52 um) from the origin, so
# the pattern maps onto itself under MY. Metal5 straps over each SRAM cross its Metal4 supply pins, with a
# VDD strap in both the periphery band (VDD!) and the array (VDDARRAY!) in either orientation.
set strap_pitch 67.2
set strap_width 2.2
set strap_first 23.52
set macro_strap_pitch 25.2
set macro_strap_width 2.0
set macro_strap_first 6.0
set rail_width 0.44

# Global route
# TopMetal1 wires need 3.28 um from centre to centre on tracks 2.28 um apart. The SRAM stack can be
# crossed upright on TopMetal1 alone, though, and with 30% of its tracks taken off the global route left
# 304 tracks of overflow there, where the detailed router closed with all of them counted.
set top_metal_adjustment 0

# Placement
# Endpoints that only the reset bound times: the reset synchronizers' first stages
set place_density 0.62
set reset_endpoints {*.stage?0?*}

# Scan chains
# Registers on ring_clk lead each chain, so that a chain changes clock at most once, from ring_clk to
# core_clk, through a lockup latch. No chain may end on a synchronizer's first stage.
set chain_count 16
set lockup_latch sg13g2_dllrq_1
set chain_clock_order {ring_clk core_clk}
set first_stage_patterns {*.first_stage* *.stage?0?*}
