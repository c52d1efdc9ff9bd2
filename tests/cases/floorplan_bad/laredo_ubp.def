# Doctored top floorplan for the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN laredo_ubp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3776880 2517480 ) ;
ROW ROW_0 CoreSite 0 1142820 N DO 7868 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_part0 ubp_part + FIXED ( 0 0 ) N ;
    - u_part1 ubp_part + FIXED ( 1913440 0 ) N ;
    - u_part2 ubp_part + FIXED ( 0 1387260 ) N ;
    - u_part3 ubp_part + FIXED ( 1903440 1387260 ) FS ;
    - u_stage0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2240 1142820 ) FS ;
    - u_stage1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1086720 1142820 ) FS ;
    - u_pos.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1905680 1142820 ) FS ;
    - u_wgt.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2990160 1142820 ) N ;
    - u_ctrl.state_q sg13g2_sdfrbpq_1 + PLACED ( 1500000 1350000 ) N ;
    - u_regs.ack_q sg13g2_sdfrbpq_1 + PLACED ( 1600000 1350000 ) N ;
    - u_ahb.req_q sg13g2_sdfrbpq_1 + PLACED ( 1700000 1350000 ) N ;
    - u_ingest.beat_q sg13g2_sdfrbpq_1 + PLACED ( 2000000 1338000 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -1640 ) ( 820 1640 ) + FIXED ( 1888480 1640 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -1640 ) ( 820 1640 ) + FIXED ( 1856560 1640 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -1640 ) ( 820 1640 ) + FIXED ( 1934080 1640 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 1943200 1000 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -1640 ) ( 820 1640 ) + FIXED ( 1947760 1640 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -1640 ) ( 820 1640 ) + FIXED ( 1952320 1640 ) N ;
    - scan_out[8] + NET chain_8_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -1640 ) ( 820 1640 ) + FIXED ( 1956880 1640 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -1640 ) ( 820 1640 ) + FIXED ( 1961440 1640 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -1640 ) ( 820 1640 ) + FIXED ( 2500000 1640 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -8000 -8000 ) ( 8000 8000 ) + FIXED ( 378000 2507480 ) N
      + PORT + LAYER TopMetal2 ( -8000 -8000 ) ( 8000 8000 ) + FIXED ( 1133000 2507480 ) N
      + PORT + LAYER TopMetal2 ( -8000 -8000 ) ( 8000 8000 ) + FIXED ( 1888000 2507480 ) N
      + PORT + LAYER TopMetal2 ( -8000 -8000 ) ( 8000 8000 ) + FIXED ( 2644000 2507480 ) N
      + PORT + LAYER TopMetal2 ( -8000 -8000 ) ( 8000 8000 ) + FIXED ( 3399000 2507480 ) N ;
    - VDD_BP + NET VDD_BP + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -8000 -8000 ) ( 8000 8000 ) + FIXED ( 378000 2487480 ) N
      + PORT + LAYER TopMetal2 ( -8000 -8000 ) ( 8000 8000 ) + FIXED ( 1133000 2487480 ) N
      + PORT + LAYER TopMetal2 ( -8000 -8000 ) ( 8000 8000 ) + FIXED ( 1888000 2487480 ) N
      + PORT + LAYER TopMetal2 ( -8000 -8000 ) ( 8000 8000 ) + FIXED ( 2644000 2487480 ) N
      + PORT + LAYER TopMetal2 ( -8000 -8000 ) ( 8000 8000 ) + FIXED ( 3399000 2487480 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 16000 + SHAPE STRIPE ( 0 2507480 ) ( 3776880 * ) ;
    - VDD_BP ( * VDD_BP ) + USE POWER
      + ROUTED TopMetal2 16000 + SHAPE STRIPE ( 0 2487480 ) ( 3776880 * ) ;
END SPECIALNETS
NETS 10 ;
    - clk ( PIN clk ) ( u_ctrl.state_q CLK ) ( u_regs.ack_q CLK ) ( u_ingest.beat_q CLK ) ;
    - hclk ( PIN hclk ) ( u_ahb.req_q CLK ) ;
    - scan_en ( PIN scan_en ) ( u_ctrl.state_q SCE ) ( u_regs.ack_q SCE ) ( u_ahb.req_q SCE ) ( u_ingest.beat_q SCE ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_ctrl.state_q SCD ) ;
    - chain_8_0 ( u_ctrl.state_q Q ) ( u_ahb.req_q SCD ) ;
    - chain_8_1 ( u_ahb.req_q Q ) ( PIN scan_out[8] ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_regs.ack_q SCD ) ;
    - chain_9_0 ( u_regs.ack_q Q ) ;
    - scan_in[10] ( PIN scan_in[10] ) ;
    - m_axis_tdata[0] ( PIN m_axis_tdata[0] ) ;
END NETS
END DESIGN
