VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 0 ) ( 400000 300000 ) ( 0 300000 ) ;
COMPONENTS 71 ;
    - u_ram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 20000 20000 ) N + HOLD ;
    - _0_ sg13g2_nand2_1 + PLACED ( 200000 200000 ) FS ;
    - _1_ sg13g2_buf_1 + PLACED ( 203840 200000 ) N ;
    - _2_ sg13g2_inv_1 + PLACED ( 207680 200000 ) FS ;
    - _3_ sg13g2_sdfrbpq_1 + PLACED ( 211520 200000 ) N ;
    - _4_ sg13g2_nand2_1 + PLACED ( 215360 200000 ) FS ;
    - _5_ sg13g2_buf_1 + PLACED ( 219200 200000 ) N ;
    - _6_ sg13g2_inv_1 + PLACED ( 223040 200000 ) FS ;
    - _7_ sg13g2_sdfrbpq_1 + PLACED ( 226880 200000 ) N ;
    - _8_ sg13g2_nand2_1 + PLACED ( 230720 200000 ) FS ;
    - _9_ sg13g2_buf_1 + PLACED ( 234560 200000 ) N ;
    - _10_ sg13g2_inv_1 + PLACED ( 238400 200000 ) FS ;
    - _11_ sg13g2_sdfrbpq_1 + PLACED ( 242240 200000 ) N ;
    - _12_ sg13g2_nand2_1 + PLACED ( 246080 200000 ) FS ;
    - _13_ sg13g2_buf_1 + PLACED ( 249920 200000 ) N ;
    - _14_ sg13g2_inv_1 + PLACED ( 253760 200000 ) FS ;
    - _15_ sg13g2_sdfrbpq_1 + PLACED ( 257600 200000 ) N ;
    - _16_ sg13g2_nand2_1 + PLACED ( 261440 200000 ) FS ;
    - _17_ sg13g2_buf_1 + PLACED ( 265280 200000 ) N ;
    - _18_ sg13g2_inv_1 + PLACED ( 269120 200000 ) FS ;
    - _19_ sg13g2_sdfrbpq_1 + PLACED ( 272960 200000 ) N ;
    - _20_ sg13g2_nand2_1 + PLACED ( 200000 203780 ) FS ;
    - _21_ sg13g2_buf_1 + PLACED ( 203840 203780 ) N ;
    - _22_ sg13g2_inv_1 + PLACED ( 207680 203780 ) FS ;
    - _23_ sg13g2_sdfrbpq_1 + PLACED ( 211520 203780 ) N ;
    - _24_ sg13g2_nand2_1 + PLACED ( 215360 203780 ) FS ;
    - _25_ sg13g2_buf_1 + PLACED ( 219200 203780 ) N ;
    - _26_ sg13g2_inv_1 + PLACED ( 223040 203780 ) FS ;
    - _27_ sg13g2_sdfrbpq_1 + PLACED ( 226880 203780 ) N ;
    - _28_ sg13g2_nand2_1 + PLACED ( 230720 203780 ) FS ;
    - _29_ sg13g2_buf_1 + PLACED ( 234560 203780 ) N ;
    - _30_ sg13g2_inv_1 + PLACED ( 238400 203780 ) FS ;
    - _31_ sg13g2_sdfrbpq_1 + PLACED ( 242240 203780 ) N ;
    - _32_ sg13g2_nand2_1 + PLACED ( 246080 203780 ) FS ;
    - _33_ sg13g2_buf_1 + PLACED ( 249920 203780 ) N ;
    - _34_ sg13g2_inv_1 + PLACED ( 253760 203780 ) FS ;
    - _35_ sg13g2_sdfrbpq_1 + PLACED ( 257600 203780 ) N ;
    - _36_ sg13g2_nand2_1 + PLACED ( 261440 203780 ) FS ;
    - _37_ sg13g2_buf_1 + PLACED ( 265280 203780 ) N ;
    - _38_ sg13g2_inv_1 + PLACED ( 269120 203780 ) FS ;
    - _39_ sg13g2_sdfrbpq_1 + PLACED ( 272960 203780 ) N ;
    - _40_ sg13g2_nand2_1 + PLACED ( 200000 207560 ) FS ;
    - _41_ sg13g2_buf_1 + PLACED ( 203840 207560 ) N ;
    - _42_ sg13g2_inv_1 + PLACED ( 207680 207560 ) FS ;
    - _43_ sg13g2_sdfrbpq_1 + PLACED ( 211520 207560 ) N ;
    - _44_ sg13g2_nand2_1 + PLACED ( 215360 207560 ) FS ;
    - _45_ sg13g2_buf_1 + PLACED ( 219200 207560 ) N ;
    - _46_ sg13g2_inv_1 + PLACED ( 223040 207560 ) FS ;
    - _47_ sg13g2_sdfrbpq_1 + PLACED ( 226880 207560 ) N ;
    - _48_ sg13g2_nand2_1 + PLACED ( 230720 207560 ) FS ;
    - _49_ sg13g2_buf_1 + PLACED ( 234560 207560 ) N ;
    - _50_ sg13g2_inv_1 + PLACED ( 238400 207560 ) FS ;
    - _51_ sg13g2_sdfrbpq_1 + PLACED ( 242240 207560 ) N ;
    - _52_ sg13g2_nand2_1 + PLACED ( 246080 207560 ) FS ;
    - _53_ sg13g2_buf_1 + PLACED ( 249920 207560 ) N ;
    - _54_ sg13g2_inv_1 + PLACED ( 253760 207560 ) FS ;
    - _55_ sg13g2_sdfrbpq_1 + PLACED ( 257600 207560 ) N ;
    - _56_ sg13g2_nand2_1 + PLACED ( 261440 207560 ) FS ;
    - _57_ sg13g2_buf_1 + PLACED ( 265280 207560 ) N ;
    - _58_ sg13g2_inv_1 + PLACED ( 269120 207560 ) FS ;
    - _59_ sg13g2_sdfrbpq_1 + PLACED ( 272960 207560 ) N ;
    - FILLER_0 sg13g2_fill_2 + PLACED ( 200000 215120 ) N ;
    - FILLER_1 sg13g2_fill_2 + PLACED ( 201920 215120 ) N ;
    - FILLER_2 sg13g2_fill_2 + PLACED ( 203840 215120 ) N ;
    - FILLER_3 sg13g2_fill_2 + PLACED ( 205760 215120 ) N ;
    - FILLER_4 sg13g2_fill_2 + PLACED ( 207680 215120 ) N ;
    - FILLER_5 sg13g2_fill_2 + PLACED ( 209600 215120 ) N ;
    - FILLER_6 sg13g2_fill_2 + PLACED ( 211520 215120 ) N ;
    - FILLER_7 sg13g2_fill_2 + PLACED ( 213440 215120 ) N ;
    - FILLER_8 sg13g2_fill_2 + PLACED ( 215360 215120 ) N ;
    - FILLER_9 sg13g2_fill_2 + PLACED ( 217280 215120 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 30000 10000 ) ( 30000 290000 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 30000 10000 ) ( 30000 290000 )
      NEW Metal5 0 + SHAPE STRIPE ( 30000 150000 ) via5_6_3000_2000_1_3_840_840
      NEW Metal5 2000 + SHAPE STRIPE ( 150000 10000 ) ( 150000 290000 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 150000 10000 ) ( 150000 290000 )
      NEW Metal5 0 + SHAPE STRIPE ( 150000 150000 ) via5_6_3000_2000_1_3_840_840
      NEW Metal5 2000 + SHAPE STRIPE ( 270000 10000 ) ( 270000 290000 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 270000 10000 ) ( 270000 290000 )
      NEW Metal5 0 + SHAPE STRIPE ( 270000 150000 ) via5_6_3000_2000_1_3_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 200000 ) ( 390000 * )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 207560 ) ( 390000 * )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 215120 ) ( 390000 * ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 90000 10000 ) ( 90000 290000 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 90000 10000 ) ( 90000 290000 )
      NEW Metal5 0 + SHAPE STRIPE ( 90000 150000 ) via5_6_3000_2000_1_3_840_840
      NEW Metal5 2000 + SHAPE STRIPE ( 210000 10000 ) ( 210000 290000 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 210000 10000 ) ( 210000 290000 )
      NEW Metal5 0 + SHAPE STRIPE ( 210000 150000 ) via5_6_3000_2000_1_3_840_840
      NEW Metal5 2000 + SHAPE STRIPE ( 330000 10000 ) ( 330000 290000 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 330000 10000 ) ( 330000 290000 )
      NEW Metal5 0 + SHAPE STRIPE ( 330000 150000 ) via5_6_3000_2000_1_3_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 203780 ) ( 390000 * )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 211340 ) ( 390000 * )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 218900 ) ( 390000 * ) ;
END SPECIALNETS
END DESIGN
