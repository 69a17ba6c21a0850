VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 601020 ) ;
ROW ROW_0 CoreSite 17760 18900 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 17760 90720 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 17760 300510 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_state.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 17760 18900 ) N ;
    - u_flop0 sg13g2_sdfrbpq_1 + PLACED ( 820320 90720 ) N ;
    - u_flop1 sg13g2_dfrbpq_1 + PLACED ( 900000 300510 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1000220 500000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1000220 510000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 400000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -100 -100 ) ( 100 100 ) + PLACED ( 1000220 520000 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) ;
    - scan_en ( PIN scan_en ) ( u_flop0 SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop0 Q ) ( u_flop1 D ) ;
END NETS
END DESIGN
