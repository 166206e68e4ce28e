VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sre_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1122240 1220940 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2296 BY 1 STEP 480 0 ;
ROW ROW_316 CoreSite 10080 1205820 FS DO 2296 BY 1 STEP 480 0 ;
COMPONENTS 20 ;
    - bank_0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1018260 ) N ;
    - bank_1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 766440 ) FS ;
    - bank_2 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 571320 ) N ;
    - bank_3 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 319500 ) FS ;
    - chain_flop_0 sg13g2_sdfrbp_1 + PLACED ( 820800 200340 ) N ;
    - chain_flop_1 sg13g2_sdfrbp_1 + PLACED ( 880800 200340 ) N ;
    - chain_flop_2 sg13g2_sdfrbp_1 + PLACED ( 940800 200340 ) N ;
    - chain_flop_3 sg13g2_sdfrbp_1 + PLACED ( 1000800 200340 ) N ;
    - chain_flop_4 sg13g2_sdfrbp_1 + PLACED ( 820800 260820 ) N ;
    - chain_flop_5 sg13g2_sdfrbp_1 + PLACED ( 880800 260820 ) N ;
    - chain_flop_6 sg13g2_sdfrbp_1 + PLACED ( 940800 260820 ) N ;
    - chain_flop_7 sg13g2_sdfrbp_1 + PLACED ( 1000800 260820 ) N ;
    - chain_flop_8 sg13g2_sdfrbp_1 + PLACED ( 820800 321300 ) N ;
    - chain_flop_9 sg13g2_sdfrbp_1 + PLACED ( 880800 321300 ) N ;
    - chain_flop_10 sg13g2_sdfrbp_1 + PLACED ( 940800 321300 ) N ;
    - chain_flop_11 sg13g2_sdfrbp_1 + PLACED ( 1000800 321300 ) N ;
    - chain_flop_12 sg13g2_sdfrbp_1 + PLACED ( 820800 381780 ) N ;
    - chain_flop_13 sg13g2_sdfrbp_1 + PLACED ( 880800 381780 ) N ;
    - chain_flop_14 sg13g2_sdfrbp_1 + PLACED ( 940800 381780 ) N ;
    - chain_flop_15 sg13g2_sdfrbp_1 + PLACED ( 1000800 381780 ) N ;
END COMPONENTS
PINS 36 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1100160 1220580 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 400320 1220580 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 40320 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 73440 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 106560 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 139680 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 172800 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 205920 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 239040 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 272160 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 305280 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 338400 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 371520 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 404640 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 437760 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 470880 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 504000 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 537120 360 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 570240 360 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 603360 360 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 636480 360 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 669600 360 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 702720 360 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 735840 360 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 768960 360 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 802080 360 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 835200 360 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 868320 360 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 901440 360 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 934560 360 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 967680 360 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1000800 360 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1033920 360 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1067040 360 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 2 ;
    - VDD
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 23520 0 ) ( 23520 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 90720 0 ) ( 90720 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 157920 0 ) ( 157920 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 225120 0 ) ( 225120 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 292320 0 ) ( 292320 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 359520 0 ) ( 359520 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 426720 0 ) ( 426720 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 493920 0 ) ( 493920 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 561120 0 ) ( 561120 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 628320 0 ) ( 628320 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 695520 0 ) ( 695520 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 762720 0 ) ( 762720 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 829920 0 ) ( 829920 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 897120 0 ) ( 897120 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 964320 0 ) ( 964320 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 1031520 0 ) ( 1031520 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 1098720 0 ) ( 1098720 1220940 )
      + USE POWER ;
    - VSS
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 57120 0 ) ( 57120 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 124320 0 ) ( 124320 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 191520 0 ) ( 191520 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 258720 0 ) ( 258720 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 325920 0 ) ( 325920 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 393120 0 ) ( 393120 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 460320 0 ) ( 460320 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 527520 0 ) ( 527520 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 594720 0 ) ( 594720 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 661920 0 ) ( 661920 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 729120 0 ) ( 729120 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 796320 0 ) ( 796320 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 863520 0 ) ( 863520 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 930720 0 ) ( 930720 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 997920 0 ) ( 997920 1220940 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 1065120 0 ) ( 1065120 1220940 )
      + USE GROUND ;
END SPECIALNETS
NETS 34 ;
    - core_clk ( PIN core_clk ) ( chain_flop_0 CLK ) ( chain_flop_1 CLK ) ( chain_flop_2 CLK ) ( chain_flop_3 CLK ) ( chain_flop_4 CLK ) ( chain_flop_5 CLK ) ( chain_flop_6 CLK ) ( chain_flop_7 CLK ) ( chain_flop_8 CLK ) ( chain_flop_9 CLK ) ( chain_flop_10 CLK ) ( chain_flop_11 CLK ) ( chain_flop_12 CLK ) ( chain_flop_13 CLK ) ( chain_flop_14 CLK ) ( chain_flop_15 CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop_0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_flop_0 Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_flop_1 SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain_flop_1 Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_flop_2 SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain_flop_2 Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_flop_3 SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain_flop_3 Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain_flop_4 SCD ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain_flop_4 Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain_flop_5 SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain_flop_5 Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain_flop_6 SCD ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain_flop_6 Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain_flop_7 SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain_flop_7 Q ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain_flop_8 SCD ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( chain_flop_8 Q ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain_flop_9 SCD ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( chain_flop_9 Q ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain_flop_10 SCD ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( chain_flop_10 Q ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain_flop_11 SCD ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( chain_flop_11 Q ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain_flop_12 SCD ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( chain_flop_12 Q ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain_flop_13 SCD ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( chain_flop_13 Q ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain_flop_14 SCD ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( chain_flop_14 Q ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain_flop_15 SCD ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( chain_flop_15 Q ) + USE SIGNAL ;
END NETS
END DESIGN
