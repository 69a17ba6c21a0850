# ===========================================================================
# unknown_cell.def : placed netlist with a cell of no class
# ===========================================================================
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 7 ;
    - clkbuf_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - _1_ sg13g2_inv_1 + PLACED ( 4800 0 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 9600 0 ) N ;
    - r\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 14400 0 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 0 3780 ) N ;
    - spare_and_0 sg13g2_and2_1 + PLACED ( 20000 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 3780 ) N ;
END COMPONENTS
END DESIGN
