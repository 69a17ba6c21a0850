VERSION 5.8 ;
DESIGN two_loads ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - input1 sg13g2_buf_4 + PLACED ( 1000 1000 ) N ;
    - input2 sg13g2_buf_4 + PLACED ( 2000 1000 ) N ;
    - logic1 sg13g2_nand2_1 + PLACED ( 3000 1000 ) N ;
    - diode1 sg13g2_antennanp + PLACED ( 4000 1000 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 10000 0 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 20000 0 ) N ;
END PINS
NETS 2 ;
    - a ( PIN a ) ( input1 A ) ( diode1 A ) + USE SIGNAL
      + ROUTED Metal4 ( 10000 0 ) ( 10000 1000 ) ;
    - b ( PIN b ) ( input2 A )
      ( logic1 A ) + USE SIGNAL ;
END NETS
END DESIGN
