VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bb_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1273920 880000 ) ;
COMPONENTS 2 ;
    - u_chstate.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 17760 498960 ) FS ;
    - u_tapsum0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 17760 279720 ) N ;
END COMPONENTS
END DESIGN
