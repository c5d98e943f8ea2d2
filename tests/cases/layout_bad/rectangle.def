VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rectangle ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 20 ;
- _0_ sg13g2_nand2_1 + PLACED ( 9600 7560 ) N ;
- _1_ sg13g2_nand2_1 + PLACED ( 13440 7560 ) N ;
- _2_ sg13g2_nand2_1 + PLACED ( 17280 7560 ) N ;
- _3_ sg13g2_nand2_1 + PLACED ( 21120 7560 ) N ;
- _4_ sg13g2_nand2_1 + PLACED ( 24960 7560 ) N ;
- _5_ sg13g2_nand2_1 + PLACED ( 28800 7560 ) N ;
- _6_ sg13g2_nand2_1 + PLACED ( 32640 7560 ) N ;
- _7_ sg13g2_nand2_1 + PLACED ( 36480 7560 ) N ;
- _8_ sg13g2_nand2_1 + PLACED ( 40320 7560 ) N ;
- _9_ sg13g2_nand2_1 + PLACED ( 44160 7560 ) N ;
- _10_ sg13g2_nand2_1 + PLACED ( 48000 7560 ) N ;
- _11_ sg13g2_nand2_1 + PLACED ( 51840 7560 ) N ;
- _12_ sg13g2_nand2_1 + PLACED ( 55680 7560 ) N ;
- _13_ sg13g2_nand2_1 + PLACED ( 59520 7560 ) N ;
- _14_ sg13g2_nand2_1 + PLACED ( 63360 7560 ) N ;
- _15_ sg13g2_nand2_1 + PLACED ( 67200 7560 ) N ;
- _16_ sg13g2_nand2_1 + PLACED ( 71040 7560 ) N ;
- _17_ sg13g2_nand2_1 + PLACED ( 74880 7560 ) N ;
- _18_ sg13g2_nand2_1 + PLACED ( 78720 7560 ) N ;
- _19_ sg13g2_nand2_1 + PLACED ( 82560 7560 ) N ;
END COMPONENTS
END DESIGN
