VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN truncated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 0 ) ( 200000 120000 ) ( 120000 120000 ) ( 120000 200000 ) ( 0 200000 ) ;
COMPONENTS 5 ;
- _1_ sg13g2_nand2_1 + PLACED ( 9600 7560 ) N ;
END COMPONENTS
END DESIGN
