VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_unreached ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 0 ) ( 200000 120000 ) ( 120000 120000 ) ( 120000 200000 ) ( 0 200000 ) ;
COMPONENTS 2 ;
- flop sg13g2_dfrbp_1 + PLACED ( 9600 7560 ) N ;
- buffer sg13g2_buf_1 + PLACED ( 13440 7560 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( buffer A ) ;
- d ( PIN d ) ( flop D ) ;
- q ( flop Q ) ;
END NETS
END DESIGN
