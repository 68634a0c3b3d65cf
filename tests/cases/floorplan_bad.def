# ============================================================================
# floorplan_bad.def : placed layout that breaks the floorplan targets
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN samphire_pue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 1000440 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 10080 986580 N DO 2042 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_row_buffer.u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 100320 600180 ) N ;
    - u_row_buffer.u_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 100320 380100 ) N ;
    - buffer_in_halo sg13g2_buf_1 + PLACED ( 95040 400680 ) N ;
    - core_flop sg13g2_sdfrbpq_1 + PLACED ( 20160 56700 ) N ;
    - readout_flop sg13g2_sdfrbpq_1 + PLACED ( 40320 56700 ) N ;
    - sync_first sg13g2_sdfrbpq_1 + PLACED ( 60480 56700 ) N ;
    - u_far_logic sg13g2_nand2_1 + PLACED ( 900480 911820 ) N ;
    - spare_00_inv_1 sg13g2_inv_1 + FIXED ( 20160 90720 ) N ;
    - spare_00_mux2_1 sg13g2_mux2_1 + FIXED ( 30240 90720 ) N ;
    - spare_00_tie_0 sg13g2_tiehi + FIXED ( 40320 90720 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 200000 ) E ;
    - readout_clk + NET readout_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 300000 ) E ;
    - scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 400000 ) E ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 500000 ) E ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 500000 0 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 900000 0 ) N ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) ( sync_first CLK ) ;
    - readout_clk ( PIN readout_clk ) ( readout_flop CLK ) ;
    - scan_in_0 ( PIN scan_in[0] ) ( core_flop SCD ) ;
    - chain_1 ( core_flop Q ) ( readout_flop SCD ) ;
    - chain_2 ( readout_flop Q ) ( sync_first D ) ( sync_first SCD ) ;
    - scan_out_0 ( sync_first Q ) ( PIN scan_out[0] ) ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( buffer_in_halo A ) ;
    - spare_00_tie_0 ( spare_00_tie_0 L_HI ) ( spare_00_mux2_1 A0 ) ( u_far_logic A ) ;
    - spare_used ( spare_00_inv_1 Y ) ( u_far_logic B ) ;
END NETS
END DESIGN
