VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 0 ) ( 200000 120000 ) ( 120000 120000 ) ( 120000 200000 ) ( 0 200000 ) ;
COMPONENTS 70 ;
- hold0 sg13g2_dlygate4sd3_1 + PLACED ( 9600 7560 ) N ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 13440 7560 ) N ;
- hold2 sg13g2_dlygate4sd3_1 + PLACED ( 17280 7560 ) N ;
- hold3 sg13g2_dlygate4sd3_1 + PLACED ( 21120 7560 ) N ;
- hold4 sg13g2_dlygate4sd3_1 + PLACED ( 24960 7560 ) N ;
- hold5 sg13g2_dlygate4sd3_1 + PLACED ( 28800 7560 ) N ;
- hold6 sg13g2_dlygate4sd3_1 + PLACED ( 32640 7560 ) N ;
- hold7 sg13g2_dlygate4sd3_1 + PLACED ( 36480 7560 ) N ;
- hold8 sg13g2_dlygate4sd3_1 + PLACED ( 40320 7560 ) N ;
- hold9 sg13g2_dlygate4sd3_1 + PLACED ( 44160 7560 ) N ;
- _0_ sg13g2_nand2_1 + PLACED ( 48000 7560 ) N ;
- _1_ sg13g2_nand2_1 + PLACED ( 51840 7560 ) N ;
- _2_ sg13g2_nand2_1 + PLACED ( 55680 7560 ) N ;
- _3_ sg13g2_nand2_1 + PLACED ( 59520 7560 ) N ;
- _4_ sg13g2_nand2_1 + PLACED ( 63360 7560 ) N ;
- _5_ sg13g2_nand2_1 + PLACED ( 67200 7560 ) N ;
- _6_ sg13g2_nand2_1 + PLACED ( 71040 7560 ) N ;
- _7_ sg13g2_nand2_1 + PLACED ( 74880 7560 ) N ;
- _8_ sg13g2_nand2_1 + PLACED ( 78720 7560 ) N ;
- _9_ sg13g2_nand2_1 + PLACED ( 82560 7560 ) N ;
- _10_ sg13g2_nand2_1 + PLACED ( 86400 7560 ) N ;
- _11_ sg13g2_nand2_1 + PLACED ( 90240 7560 ) N ;
- _12_ sg13g2_nand2_1 + PLACED ( 94080 7560 ) N ;
- _13_ sg13g2_nand2_1 + PLACED ( 97920 7560 ) N ;
- _14_ sg13g2_nand2_1 + PLACED ( 101760 7560 ) N ;
- _15_ sg13g2_nand2_1 + PLACED ( 105600 7560 ) N ;
- _16_ sg13g2_nand2_1 + PLACED ( 109440 7560 ) N ;
- _17_ sg13g2_nand2_1 + PLACED ( 113280 7560 ) N ;
- _18_ sg13g2_nand2_1 + PLACED ( 117120 7560 ) N ;
- _19_ sg13g2_nand2_1 + PLACED ( 120960 7560 ) N ;
- _20_ sg13g2_nand2_1 + PLACED ( 124800 7560 ) N ;
- _21_ sg13g2_nand2_1 + PLACED ( 128640 7560 ) N ;
- _22_ sg13g2_nand2_1 + PLACED ( 132480 7560 ) N ;
- _23_ sg13g2_nand2_1 + PLACED ( 136320 7560 ) N ;
- _24_ sg13g2_nand2_1 + PLACED ( 140160 7560 ) N ;
- _25_ sg13g2_nand2_1 + PLACED ( 144000 7560 ) N ;
- _26_ sg13g2_nand2_1 + PLACED ( 147840 7560 ) N ;
- _27_ sg13g2_nand2_1 + PLACED ( 151680 7560 ) N ;
- _28_ sg13g2_nand2_1 + PLACED ( 155520 7560 ) N ;
- _29_ sg13g2_nand2_1 + PLACED ( 159360 7560 ) N ;
- _30_ sg13g2_nand2_1 + PLACED ( 9600 11340 ) N ;
- _31_ sg13g2_nand2_1 + PLACED ( 13440 11340 ) N ;
- _32_ sg13g2_nand2_1 + PLACED ( 17280 11340 ) N ;
- _33_ sg13g2_nand2_1 + PLACED ( 21120 11340 ) N ;
- _34_ sg13g2_nand2_1 + PLACED ( 24960 11340 ) N ;
- _35_ sg13g2_nand2_1 + PLACED ( 28800 11340 ) N ;
- _36_ sg13g2_nand2_1 + PLACED ( 32640 11340 ) N ;
- _37_ sg13g2_nand2_1 + PLACED ( 36480 11340 ) N ;
- _38_ sg13g2_nand2_1 + PLACED ( 40320 11340 ) N ;
- _39_ sg13g2_nand2_1 + PLACED ( 44160 11340 ) N ;
- _40_ sg13g2_nand2_1 + PLACED ( 48000 11340 ) N ;
- _41_ sg13g2_nand2_1 + PLACED ( 51840 11340 ) N ;
- _42_ sg13g2_nand2_1 + PLACED ( 55680 11340 ) N ;
- _43_ sg13g2_nand2_1 + PLACED ( 59520 11340 ) N ;
- _44_ sg13g2_nand2_1 + PLACED ( 63360 11340 ) N ;
- _45_ sg13g2_nand2_1 + PLACED ( 67200 11340 ) N ;
- _46_ sg13g2_nand2_1 + PLACED ( 71040 11340 ) N ;
- _47_ sg13g2_nand2_1 + PLACED ( 74880 11340 ) N ;
- _48_ sg13g2_nand2_1 + PLACED ( 78720 11340 ) N ;
- _49_ sg13g2_nand2_1 + PLACED ( 82560 11340 ) N ;
- _50_ sg13g2_nand2_1 + PLACED ( 86400 11340 ) N ;
- _51_ sg13g2_nand2_1 + PLACED ( 90240 11340 ) N ;
- _52_ sg13g2_nand2_1 + PLACED ( 94080 11340 ) N ;
- _53_ sg13g2_nand2_1 + PLACED ( 97920 11340 ) N ;
- _54_ sg13g2_nand2_1 + PLACED ( 101760 11340 ) N ;
- _55_ sg13g2_nand2_1 + PLACED ( 105600 11340 ) N ;
- _56_ sg13g2_nand2_1 + PLACED ( 109440 11340 ) N ;
- _57_ sg13g2_nand2_1 + PLACED ( 113280 11340 ) N ;
- _58_ sg13g2_nand2_1 + PLACED ( 117120 11340 ) N ;
- _59_ sg13g2_nand2_1 + PLACED ( 120960 11340 ) N ;
END COMPONENTS
END DESIGN
