VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gjovik_srx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1772820 ) ( 1728960 1772820 ) ( 1728960 1062180 ) ( 2659680 1062180 ) ( 2659680 0 ) ;
COMPONENTS 29 ;
    - u_slots.u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 9600 7560 ) FS ;
    - u_slots.u_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 9600 279720 ) N ;
    - u_slots.u_bank2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 9600 483840 ) FS ;
    - u_slots.u_bank3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 9600 756000 ) N ;
    - u_slots.u_bank4.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 914400 7560 ) FS ;
    - u_slots.u_bank5.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 914400 279720 ) N ;
    - u_slots.u_bank6.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 914400 483840 ) FS ;
    - u_slots.u_bank7.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 914400 756000 ) N ;
    - u_tracker.u_frame0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 159840 1300320 ) FS ;
    - u_tracker.u_frame1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 159840 1572480 ) N ;
    - u_tracker.u_frame2.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 616800 1300320 ) FS ;
    - u_tracker.u_frame3.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 616800 1572480 ) N ;
    - u_tracker.u_status.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 159840 1224720 ) N ;
    - u_unit0.state\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1800000 300000 ) N ;
    - u_unit0.state\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1800000 303780 ) N ;
    - u_unit1.state\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1820000 300000 ) N ;
    - u_unit1.state\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1820000 303780 ) N ;
    - u_unit2.state\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1840000 300000 ) N ;
    - u_unit2.state\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1840000 303780 ) N ;
    - u_unit3.state\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1860000 300000 ) N ;
    - u_unit3.state\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1860000 303780 ) N ;
    - u_unit4.state\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1880000 300000 ) N ;
    - u_unit4.state\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1880000 303780 ) N ;
    - u_unit5.state\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1900000 300000 ) N ;
    - u_unit5.state\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1900000 303780 ) N ;
    - u_unit6.state\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1920000 300000 ) N ;
    - u_unit6.state\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1920000 303780 ) N ;
    - u_unit7.state\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1940000 300000 ) N ;
    - u_unit7.state\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1940000 303780 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1500 -500000 ) ( 1500 500000 )
        + FIXED ( 500000 800000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1500 -500000 ) ( 1500 500000 )
        + FIXED ( 500000 800000 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + FIXED ( 0 1700000 ) N ;
    - lc_slot_start + NET lc_slot_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + FIXED ( 0 1600000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + FIXED ( 0 1200000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + FIXED ( 0 1100000 ) N ;
    - dsp_valid + NET dsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 850000 0 ) N ;
    - rf_clk + NET rf_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1728960 1112180 ) N ;
    - rf_i[0] + NET rf_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1778960 1062180 ) N ;
END PINS
END DESIGN
