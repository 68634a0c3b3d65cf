# ============================================================================
# floorplan_d1_bad.def : placed D1 layout that breaks its floorplan targets
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN samphire_pue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2500320 1202040 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5064 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 5064 BY 1 STEP 480 0 ;
ROW ROW_311 CoreSite 10080 1186920 FS DO 5064 BY 1 STEP 480 0 ;
COMPONENTS 20 ;
    - u_row_buffer.u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 410340 772000 ) N ;
    - u_row_buffer.u_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 410340 520000 ) FS ;
    - u_topdown.u_bank0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1300000 772000 ) E ;
    - u_topdown.u_bank1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1300000 520000 ) FS ;
    - u_relabel\[0\].u_stage.u_bank0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1900000 290000 ) N ;
    - u_relabel\[0\].u_stage.u_bank1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1900000 30000 ) FS ;
    - u_relabel\[1\].u_stage.u_bank0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1200000 290000 ) FS ;
    - u_relabel\[1\].u_stage.u_bank1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1200000 30000 ) N ;
    - u_relabel\[2\].u_stage.u_bank0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 700000 261340 ) N ;
    - u_relabel\[2\].u_stage.u_bank1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 700000 30000 ) FS ;
    - buffer_in_halo sg13g2_buf_1 + PLACED ( 1198080 600000 ) N ;
    - core_flop sg13g2_sdfrbpq_1 + PLACED ( 20160 56700 ) N ;
    - readout_flop sg13g2_sdfrbpq_1 + PLACED ( 40320 56700 ) N ;
    - sync_first sg13g2_sdfrbpq_1 + PLACED ( 60480 56700 ) N ;
    - u_far_logic sg13g2_nand2_1 + PLACED ( 2400480 1149120 ) N ;
    - spare_00_inv_1 sg13g2_inv_1 + FIXED ( 20160 90720 ) N ;
    - spare_00_mux2_1 sg13g2_mux2_1 + FIXED ( 30240 90720 ) N ;
    - spare_00_tie_0 sg13g2_tiehi + FIXED ( 40320 90720 ) N ;
END COMPONENTS
PINS 10 ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1000320 1201680 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1400160 360 ) N ;
    - m_axis_tdata[1] + NET m_axis_tdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 500160 360 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1500000 1201680 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 200160 1201680 ) N ;
    - s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 202560 1201680 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 583800 ) N ;
    - readout_clk + NET readout_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 587580 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 75600 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 79380 ) N ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) ( sync_first CLK ) ;
    - readout_clk ( PIN readout_clk ) ( readout_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SCD ) ;
    - chain_1 ( core_flop Q ) ( readout_flop SCD ) ;
    - chain_2 ( readout_flop Q ) ( sync_first D ) ( sync_first SCD ) ;
    - scan_out[0] ( sync_first Q ) ( PIN scan_out[0] ) ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( buffer_in_halo A ) ;
    - spare_00_tie_0 ( spare_00_tie_0 L_HI ) ( spare_00_mux2_1 A0 ) ( u_far_logic A ) ;
    - spare_used ( spare_00_inv_1 Y ) ( u_far_logic B ) ;
END NETS
END DESIGN
