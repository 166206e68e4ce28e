# Cell choices shared by synthesis and the layout

# Every flip-flop is an sg13g2_dfrbp_1 until the scan swap makes it an sg13g2_sdfrbp_1 of the same pins
# and two more. Other flip-flops have no such twin. Clock gates and latches come only from the RTL's
# wrappers and the scan stitch.
set plain_flop sg13g2_dfrbp_1
set scan_flop sg13g2_sdfrbp_1
set dont_use_cells {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_sighold
}
set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell {sg13g2_tielo L_LO}
