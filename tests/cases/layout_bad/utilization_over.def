VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 0 ) ( 200000 120000 ) ( 120000 120000 ) ( 120000 200000 ) ( 0 200000 ) ;
COMPONENTS 400 ;
- flop0 sg13g2_sdfrbpq_1 + PLACED ( 9600 7560 ) N ;
- flop1 sg13g2_sdfrbpq_1 + PLACED ( 13440 7560 ) N ;
- flop2 sg13g2_sdfrbpq_1 + PLACED ( 17280 7560 ) N ;
- flop3 sg13g2_sdfrbpq_1 + PLACED ( 21120 7560 ) N ;
- flop4 sg13g2_sdfrbpq_1 + PLACED ( 24960 7560 ) N ;
- flop5 sg13g2_sdfrbpq_1 + PLACED ( 28800 7560 ) N ;
- flop6 sg13g2_sdfrbpq_1 + PLACED ( 32640 7560 ) N ;
- flop7 sg13g2_sdfrbpq_1 + PLACED ( 36480 7560 ) N ;
- flop8 sg13g2_sdfrbpq_1 + PLACED ( 40320 7560 ) N ;
- flop9 sg13g2_sdfrbpq_1 + PLACED ( 44160 7560 ) N ;
- flop10 sg13g2_sdfrbpq_1 + PLACED ( 48000 7560 ) N ;
- flop11 sg13g2_sdfrbpq_1 + PLACED ( 51840 7560 ) N ;
- flop12 sg13g2_sdfrbpq_1 + PLACED ( 55680 7560 ) N ;
- flop13 sg13g2_sdfrbpq_1 + PLACED ( 59520 7560 ) N ;
- flop14 sg13g2_sdfrbpq_1 + PLACED ( 63360 7560 ) N ;
- flop15 sg13g2_sdfrbpq_1 + PLACED ( 67200 7560 ) N ;
- flop16 sg13g2_sdfrbpq_1 + PLACED ( 71040 7560 ) N ;
- flop17 sg13g2_sdfrbpq_1 + PLACED ( 74880 7560 ) N ;
- flop18 sg13g2_sdfrbpq_1 + PLACED ( 78720 7560 ) N ;
- flop19 sg13g2_sdfrbpq_1 + PLACED ( 82560 7560 ) N ;
- flop20 sg13g2_sdfrbpq_1 + PLACED ( 86400 7560 ) N ;
- flop21 sg13g2_sdfrbpq_1 + PLACED ( 90240 7560 ) N ;
- flop22 sg13g2_sdfrbpq_1 + PLACED ( 94080 7560 ) N ;
- flop23 sg13g2_sdfrbpq_1 + PLACED ( 97920 7560 ) N ;
- flop24 sg13g2_sdfrbpq_1 + PLACED ( 101760 7560 ) N ;
- flop25 sg13g2_sdfrbpq_1 + PLACED ( 105600 7560 ) N ;
- flop26 sg13g2_sdfrbpq_1 + PLACED ( 109440 7560 ) N ;
- flop27 sg13g2_sdfrbpq_1 + PLACED ( 113280 7560 ) N ;
- flop28 sg13g2_sdfrbpq_1 + PLACED ( 117120 7560 ) N ;
- flop29 sg13g2_sdfrbpq_1 + PLACED ( 120960 7560 ) N ;
- flop30 sg13g2_sdfrbpq_1 + PLACED ( 124800 7560 ) N ;
- flop31 sg13g2_sdfrbpq_1 + PLACED ( 128640 7560 ) N ;
- flop32 sg13g2_sdfrbpq_1 + PLACED ( 132480 7560 ) N ;
- flop33 sg13g2_sdfrbpq_1 + PLACED ( 136320 7560 ) N ;
- flop34 sg13g2_sdfrbpq_1 + PLACED ( 140160 7560 ) N ;
- flop35 sg13g2_sdfrbpq_1 + PLACED ( 144000 7560 ) N ;
- flop36 sg13g2_sdfrbpq_1 + PLACED ( 147840 7560 ) N ;
- flop37 sg13g2_sdfrbpq_1 + PLACED ( 151680 7560 ) N ;
- flop38 sg13g2_sdfrbpq_1 + PLACED ( 155520 7560 ) N ;
- flop39 sg13g2_sdfrbpq_1 + PLACED ( 159360 7560 ) N ;
- flop40 sg13g2_sdfrbpq_1 + PLACED ( 9600 11340 ) N ;
- flop41 sg13g2_sdfrbpq_1 + PLACED ( 13440 11340 ) N ;
- flop42 sg13g2_sdfrbpq_1 + PLACED ( 17280 11340 ) N ;
- flop43 sg13g2_sdfrbpq_1 + PLACED ( 21120 11340 ) N ;
- flop44 sg13g2_sdfrbpq_1 + PLACED ( 24960 11340 ) N ;
- flop45 sg13g2_sdfrbpq_1 + PLACED ( 28800 11340 ) N ;
- flop46 sg13g2_sdfrbpq_1 + PLACED ( 32640 11340 ) N ;
- flop47 sg13g2_sdfrbpq_1 + PLACED ( 36480 11340 ) N ;
- flop48 sg13g2_sdfrbpq_1 + PLACED ( 40320 11340 ) N ;
- flop49 sg13g2_sdfrbpq_1 + PLACED ( 44160 11340 ) N ;
- flop50 sg13g2_sdfrbpq_1 + PLACED ( 48000 11340 ) N ;
- flop51 sg13g2_sdfrbpq_1 + PLACED ( 51840 11340 ) N ;
- flop52 sg13g2_sdfrbpq_1 + PLACED ( 55680 11340 ) N ;
- flop53 sg13g2_sdfrbpq_1 + PLACED ( 59520 11340 ) N ;
- flop54 sg13g2_sdfrbpq_1 + PLACED ( 63360 11340 ) N ;
- flop55 sg13g2_sdfrbpq_1 + PLACED ( 67200 11340 ) N ;
- flop56 sg13g2_sdfrbpq_1 + PLACED ( 71040 11340 ) N ;
- flop57 sg13g2_sdfrbpq_1 + PLACED ( 74880 11340 ) N ;
- flop58 sg13g2_sdfrbpq_1 + PLACED ( 78720 11340 ) N ;
- flop59 sg13g2_sdfrbpq_1 + PLACED ( 82560 11340 ) N ;
- flop60 sg13g2_sdfrbpq_1 + PLACED ( 86400 11340 ) N ;
- flop61 sg13g2_sdfrbpq_1 + PLACED ( 90240 11340 ) N ;
- flop62 sg13g2_sdfrbpq_1 + PLACED ( 94080 11340 ) N ;
- flop63 sg13g2_sdfrbpq_1 + PLACED ( 97920 11340 ) N ;
- flop64 sg13g2_sdfrbpq_1 + PLACED ( 101760 11340 ) N ;
- flop65 sg13g2_sdfrbpq_1 + PLACED ( 105600 11340 ) N ;
- flop66 sg13g2_sdfrbpq_1 + PLACED ( 109440 11340 ) N ;
- flop67 sg13g2_sdfrbpq_1 + PLACED ( 113280 11340 ) N ;
- flop68 sg13g2_sdfrbpq_1 + PLACED ( 117120 11340 ) N ;
- flop69 sg13g2_sdfrbpq_1 + PLACED ( 120960 11340 ) N ;
- flop70 sg13g2_sdfrbpq_1 + PLACED ( 124800 11340 ) N ;
- flop71 sg13g2_sdfrbpq_1 + PLACED ( 128640 11340 ) N ;
- flop72 sg13g2_sdfrbpq_1 + PLACED ( 132480 11340 ) N ;
- flop73 sg13g2_sdfrbpq_1 + PLACED ( 136320 11340 ) N ;
- flop74 sg13g2_sdfrbpq_1 + PLACED ( 140160 11340 ) N ;
- flop75 sg13g2_sdfrbpq_1 + PLACED ( 144000 11340 ) N ;
- flop76 sg13g2_sdfrbpq_1 + PLACED ( 147840 11340 ) N ;
- flop77 sg13g2_sdfrbpq_1 + PLACED ( 151680 11340 ) N ;
- flop78 sg13g2_sdfrbpq_1 + PLACED ( 155520 11340 ) N ;
- flop79 sg13g2_sdfrbpq_1 + PLACED ( 159360 11340 ) N ;
- flop80 sg13g2_sdfrbpq_1 + PLACED ( 9600 15120 ) N ;
- flop81 sg13g2_sdfrbpq_1 + PLACED ( 13440 15120 ) N ;
- flop82 sg13g2_sdfrbpq_1 + PLACED ( 17280 15120 ) N ;
- flop83 sg13g2_sdfrbpq_1 + PLACED ( 21120 15120 ) N ;
- flop84 sg13g2_sdfrbpq_1 + PLACED ( 24960 15120 ) N ;
- flop85 sg13g2_sdfrbpq_1 + PLACED ( 28800 15120 ) N ;
- flop86 sg13g2_sdfrbpq_1 + PLACED ( 32640 15120 ) N ;
- flop87 sg13g2_sdfrbpq_1 + PLACED ( 36480 15120 ) N ;
- flop88 sg13g2_sdfrbpq_1 + PLACED ( 40320 15120 ) N ;
- flop89 sg13g2_sdfrbpq_1 + PLACED ( 44160 15120 ) N ;
- flop90 sg13g2_sdfrbpq_1 + PLACED ( 48000 15120 ) N ;
- flop91 sg13g2_sdfrbpq_1 + PLACED ( 51840 15120 ) N ;
- flop92 sg13g2_sdfrbpq_1 + PLACED ( 55680 15120 ) N ;
- flop93 sg13g2_sdfrbpq_1 + PLACED ( 59520 15120 ) N ;
- flop94 sg13g2_sdfrbpq_1 + PLACED ( 63360 15120 ) N ;
- flop95 sg13g2_sdfrbpq_1 + PLACED ( 67200 15120 ) N ;
- flop96 sg13g2_sdfrbpq_1 + PLACED ( 71040 15120 ) N ;
- flop97 sg13g2_sdfrbpq_1 + PLACED ( 74880 15120 ) N ;
- flop98 sg13g2_sdfrbpq_1 + PLACED ( 78720 15120 ) N ;
- flop99 sg13g2_sdfrbpq_1 + PLACED ( 82560 15120 ) N ;
- flop100 sg13g2_sdfrbpq_1 + PLACED ( 86400 15120 ) N ;
- flop101 sg13g2_sdfrbpq_1 + PLACED ( 90240 15120 ) N ;
- flop102 sg13g2_sdfrbpq_1 + PLACED ( 94080 15120 ) N ;
- flop103 sg13g2_sdfrbpq_1 + PLACED ( 97920 15120 ) N ;
- flop104 sg13g2_sdfrbpq_1 + PLACED ( 101760 15120 ) N ;
- flop105 sg13g2_sdfrbpq_1 + PLACED ( 105600 15120 ) N ;
- flop106 sg13g2_sdfrbpq_1 + PLACED ( 109440 15120 ) N ;
- flop107 sg13g2_sdfrbpq_1 + PLACED ( 113280 15120 ) N ;
- flop108 sg13g2_sdfrbpq_1 + PLACED ( 117120 15120 ) N ;
- flop109 sg13g2_sdfrbpq_1 + PLACED ( 120960 15120 ) N ;
- flop110 sg13g2_sdfrbpq_1 + PLACED ( 124800 15120 ) N ;
- flop111 sg13g2_sdfrbpq_1 + PLACED ( 128640 15120 ) N ;
- flop112 sg13g2_sdfrbpq_1 + PLACED ( 132480 15120 ) N ;
- flop113 sg13g2_sdfrbpq_1 + PLACED ( 136320 15120 ) N ;
- flop114 sg13g2_sdfrbpq_1 + PLACED ( 140160 15120 ) N ;
- flop115 sg13g2_sdfrbpq_1 + PLACED ( 144000 15120 ) N ;
- flop116 sg13g2_sdfrbpq_1 + PLACED ( 147840 15120 ) N ;
- flop117 sg13g2_sdfrbpq_1 + PLACED ( 151680 15120 ) N ;
- flop118 sg13g2_sdfrbpq_1 + PLACED ( 155520 15120 ) N ;
- flop119 sg13g2_sdfrbpq_1 + PLACED ( 159360 15120 ) N ;
- flop120 sg13g2_sdfrbpq_1 + PLACED ( 9600 18900 ) N ;
- flop121 sg13g2_sdfrbpq_1 + PLACED ( 13440 18900 ) N ;
- flop122 sg13g2_sdfrbpq_1 + PLACED ( 17280 18900 ) N ;
- flop123 sg13g2_sdfrbpq_1 + PLACED ( 21120 18900 ) N ;
- flop124 sg13g2_sdfrbpq_1 + PLACED ( 24960 18900 ) N ;
- flop125 sg13g2_sdfrbpq_1 + PLACED ( 28800 18900 ) N ;
- flop126 sg13g2_sdfrbpq_1 + PLACED ( 32640 18900 ) N ;
- flop127 sg13g2_sdfrbpq_1 + PLACED ( 36480 18900 ) N ;
- flop128 sg13g2_sdfrbpq_1 + PLACED ( 40320 18900 ) N ;
- flop129 sg13g2_sdfrbpq_1 + PLACED ( 44160 18900 ) N ;
- flop130 sg13g2_sdfrbpq_1 + PLACED ( 48000 18900 ) N ;
- flop131 sg13g2_sdfrbpq_1 + PLACED ( 51840 18900 ) N ;
- flop132 sg13g2_sdfrbpq_1 + PLACED ( 55680 18900 ) N ;
- flop133 sg13g2_sdfrbpq_1 + PLACED ( 59520 18900 ) N ;
- flop134 sg13g2_sdfrbpq_1 + PLACED ( 63360 18900 ) N ;
- flop135 sg13g2_sdfrbpq_1 + PLACED ( 67200 18900 ) N ;
- flop136 sg13g2_sdfrbpq_1 + PLACED ( 71040 18900 ) N ;
- flop137 sg13g2_sdfrbpq_1 + PLACED ( 74880 18900 ) N ;
- flop138 sg13g2_sdfrbpq_1 + PLACED ( 78720 18900 ) N ;
- flop139 sg13g2_sdfrbpq_1 + PLACED ( 82560 18900 ) N ;
- flop140 sg13g2_sdfrbpq_1 + PLACED ( 86400 18900 ) N ;
- flop141 sg13g2_sdfrbpq_1 + PLACED ( 90240 18900 ) N ;
- flop142 sg13g2_sdfrbpq_1 + PLACED ( 94080 18900 ) N ;
- flop143 sg13g2_sdfrbpq_1 + PLACED ( 97920 18900 ) N ;
- flop144 sg13g2_sdfrbpq_1 + PLACED ( 101760 18900 ) N ;
- flop145 sg13g2_sdfrbpq_1 + PLACED ( 105600 18900 ) N ;
- flop146 sg13g2_sdfrbpq_1 + PLACED ( 109440 18900 ) N ;
- flop147 sg13g2_sdfrbpq_1 + PLACED ( 113280 18900 ) N ;
- flop148 sg13g2_sdfrbpq_1 + PLACED ( 117120 18900 ) N ;
- flop149 sg13g2_sdfrbpq_1 + PLACED ( 120960 18900 ) N ;
- flop150 sg13g2_sdfrbpq_1 + PLACED ( 124800 18900 ) N ;
- flop151 sg13g2_sdfrbpq_1 + PLACED ( 128640 18900 ) N ;
- flop152 sg13g2_sdfrbpq_1 + PLACED ( 132480 18900 ) N ;
- flop153 sg13g2_sdfrbpq_1 + PLACED ( 136320 18900 ) N ;
- flop154 sg13g2_sdfrbpq_1 + PLACED ( 140160 18900 ) N ;
- flop155 sg13g2_sdfrbpq_1 + PLACED ( 144000 18900 ) N ;
- flop156 sg13g2_sdfrbpq_1 + PLACED ( 147840 18900 ) N ;
- flop157 sg13g2_sdfrbpq_1 + PLACED ( 151680 18900 ) N ;
- flop158 sg13g2_sdfrbpq_1 + PLACED ( 155520 18900 ) N ;
- flop159 sg13g2_sdfrbpq_1 + PLACED ( 159360 18900 ) N ;
- flop160 sg13g2_sdfrbpq_1 + PLACED ( 9600 22680 ) N ;
- flop161 sg13g2_sdfrbpq_1 + PLACED ( 13440 22680 ) N ;
- flop162 sg13g2_sdfrbpq_1 + PLACED ( 17280 22680 ) N ;
- flop163 sg13g2_sdfrbpq_1 + PLACED ( 21120 22680 ) N ;
- flop164 sg13g2_sdfrbpq_1 + PLACED ( 24960 22680 ) N ;
- flop165 sg13g2_sdfrbpq_1 + PLACED ( 28800 22680 ) N ;
- flop166 sg13g2_sdfrbpq_1 + PLACED ( 32640 22680 ) N ;
- flop167 sg13g2_sdfrbpq_1 + PLACED ( 36480 22680 ) N ;
- flop168 sg13g2_sdfrbpq_1 + PLACED ( 40320 22680 ) N ;
- flop169 sg13g2_sdfrbpq_1 + PLACED ( 44160 22680 ) N ;
- flop170 sg13g2_sdfrbpq_1 + PLACED ( 48000 22680 ) N ;
- flop171 sg13g2_sdfrbpq_1 + PLACED ( 51840 22680 ) N ;
- flop172 sg13g2_sdfrbpq_1 + PLACED ( 55680 22680 ) N ;
- flop173 sg13g2_sdfrbpq_1 + PLACED ( 59520 22680 ) N ;
- flop174 sg13g2_sdfrbpq_1 + PLACED ( 63360 22680 ) N ;
- flop175 sg13g2_sdfrbpq_1 + PLACED ( 67200 22680 ) N ;
- flop176 sg13g2_sdfrbpq_1 + PLACED ( 71040 22680 ) N ;
- flop177 sg13g2_sdfrbpq_1 + PLACED ( 74880 22680 ) N ;
- flop178 sg13g2_sdfrbpq_1 + PLACED ( 78720 22680 ) N ;
- flop179 sg13g2_sdfrbpq_1 + PLACED ( 82560 22680 ) N ;
- flop180 sg13g2_sdfrbpq_1 + PLACED ( 86400 22680 ) N ;
- flop181 sg13g2_sdfrbpq_1 + PLACED ( 90240 22680 ) N ;
- flop182 sg13g2_sdfrbpq_1 + PLACED ( 94080 22680 ) N ;
- flop183 sg13g2_sdfrbpq_1 + PLACED ( 97920 22680 ) N ;
- flop184 sg13g2_sdfrbpq_1 + PLACED ( 101760 22680 ) N ;
- flop185 sg13g2_sdfrbpq_1 + PLACED ( 105600 22680 ) N ;
- flop186 sg13g2_sdfrbpq_1 + PLACED ( 109440 22680 ) N ;
- flop187 sg13g2_sdfrbpq_1 + PLACED ( 113280 22680 ) N ;
- flop188 sg13g2_sdfrbpq_1 + PLACED ( 117120 22680 ) N ;
- flop189 sg13g2_sdfrbpq_1 + PLACED ( 120960 22680 ) N ;
- flop190 sg13g2_sdfrbpq_1 + PLACED ( 124800 22680 ) N ;
- flop191 sg13g2_sdfrbpq_1 + PLACED ( 128640 22680 ) N ;
- flop192 sg13g2_sdfrbpq_1 + PLACED ( 132480 22680 ) N ;
- flop193 sg13g2_sdfrbpq_1 + PLACED ( 136320 22680 ) N ;
- flop194 sg13g2_sdfrbpq_1 + PLACED ( 140160 22680 ) N ;
- flop195 sg13g2_sdfrbpq_1 + PLACED ( 144000 22680 ) N ;
- flop196 sg13g2_sdfrbpq_1 + PLACED ( 147840 22680 ) N ;
- flop197 sg13g2_sdfrbpq_1 + PLACED ( 151680 22680 ) N ;
- flop198 sg13g2_sdfrbpq_1 + PLACED ( 155520 22680 ) N ;
- flop199 sg13g2_sdfrbpq_1 + PLACED ( 159360 22680 ) N ;
- flop200 sg13g2_sdfrbpq_1 + PLACED ( 9600 26460 ) N ;
- flop201 sg13g2_sdfrbpq_1 + PLACED ( 13440 26460 ) N ;
- flop202 sg13g2_sdfrbpq_1 + PLACED ( 17280 26460 ) N ;
- flop203 sg13g2_sdfrbpq_1 + PLACED ( 21120 26460 ) N ;
- flop204 sg13g2_sdfrbpq_1 + PLACED ( 24960 26460 ) N ;
- flop205 sg13g2_sdfrbpq_1 + PLACED ( 28800 26460 ) N ;
- flop206 sg13g2_sdfrbpq_1 + PLACED ( 32640 26460 ) N ;
- flop207 sg13g2_sdfrbpq_1 + PLACED ( 36480 26460 ) N ;
- flop208 sg13g2_sdfrbpq_1 + PLACED ( 40320 26460 ) N ;
- flop209 sg13g2_sdfrbpq_1 + PLACED ( 44160 26460 ) N ;
- flop210 sg13g2_sdfrbpq_1 + PLACED ( 48000 26460 ) N ;
- flop211 sg13g2_sdfrbpq_1 + PLACED ( 51840 26460 ) N ;
- flop212 sg13g2_sdfrbpq_1 + PLACED ( 55680 26460 ) N ;
- flop213 sg13g2_sdfrbpq_1 + PLACED ( 59520 26460 ) N ;
- flop214 sg13g2_sdfrbpq_1 + PLACED ( 63360 26460 ) N ;
- flop215 sg13g2_sdfrbpq_1 + PLACED ( 67200 26460 ) N ;
- flop216 sg13g2_sdfrbpq_1 + PLACED ( 71040 26460 ) N ;
- flop217 sg13g2_sdfrbpq_1 + PLACED ( 74880 26460 ) N ;
- flop218 sg13g2_sdfrbpq_1 + PLACED ( 78720 26460 ) N ;
- flop219 sg13g2_sdfrbpq_1 + PLACED ( 82560 26460 ) N ;
- flop220 sg13g2_sdfrbpq_1 + PLACED ( 86400 26460 ) N ;
- flop221 sg13g2_sdfrbpq_1 + PLACED ( 90240 26460 ) N ;
- flop222 sg13g2_sdfrbpq_1 + PLACED ( 94080 26460 ) N ;
- flop223 sg13g2_sdfrbpq_1 + PLACED ( 97920 26460 ) N ;
- flop224 sg13g2_sdfrbpq_1 + PLACED ( 101760 26460 ) N ;
- flop225 sg13g2_sdfrbpq_1 + PLACED ( 105600 26460 ) N ;
- flop226 sg13g2_sdfrbpq_1 + PLACED ( 109440 26460 ) N ;
- flop227 sg13g2_sdfrbpq_1 + PLACED ( 113280 26460 ) N ;
- flop228 sg13g2_sdfrbpq_1 + PLACED ( 117120 26460 ) N ;
- flop229 sg13g2_sdfrbpq_1 + PLACED ( 120960 26460 ) N ;
- flop230 sg13g2_sdfrbpq_1 + PLACED ( 124800 26460 ) N ;
- flop231 sg13g2_sdfrbpq_1 + PLACED ( 128640 26460 ) N ;
- flop232 sg13g2_sdfrbpq_1 + PLACED ( 132480 26460 ) N ;
- flop233 sg13g2_sdfrbpq_1 + PLACED ( 136320 26460 ) N ;
- flop234 sg13g2_sdfrbpq_1 + PLACED ( 140160 26460 ) N ;
- flop235 sg13g2_sdfrbpq_1 + PLACED ( 144000 26460 ) N ;
- flop236 sg13g2_sdfrbpq_1 + PLACED ( 147840 26460 ) N ;
- flop237 sg13g2_sdfrbpq_1 + PLACED ( 151680 26460 ) N ;
- flop238 sg13g2_sdfrbpq_1 + PLACED ( 155520 26460 ) N ;
- flop239 sg13g2_sdfrbpq_1 + PLACED ( 159360 26460 ) N ;
- flop240 sg13g2_sdfrbpq_1 + PLACED ( 9600 30240 ) N ;
- flop241 sg13g2_sdfrbpq_1 + PLACED ( 13440 30240 ) N ;
- flop242 sg13g2_sdfrbpq_1 + PLACED ( 17280 30240 ) N ;
- flop243 sg13g2_sdfrbpq_1 + PLACED ( 21120 30240 ) N ;
- flop244 sg13g2_sdfrbpq_1 + PLACED ( 24960 30240 ) N ;
- flop245 sg13g2_sdfrbpq_1 + PLACED ( 28800 30240 ) N ;
- flop246 sg13g2_sdfrbpq_1 + PLACED ( 32640 30240 ) N ;
- flop247 sg13g2_sdfrbpq_1 + PLACED ( 36480 30240 ) N ;
- flop248 sg13g2_sdfrbpq_1 + PLACED ( 40320 30240 ) N ;
- flop249 sg13g2_sdfrbpq_1 + PLACED ( 44160 30240 ) N ;
- flop250 sg13g2_sdfrbpq_1 + PLACED ( 48000 30240 ) N ;
- flop251 sg13g2_sdfrbpq_1 + PLACED ( 51840 30240 ) N ;
- flop252 sg13g2_sdfrbpq_1 + PLACED ( 55680 30240 ) N ;
- flop253 sg13g2_sdfrbpq_1 + PLACED ( 59520 30240 ) N ;
- flop254 sg13g2_sdfrbpq_1 + PLACED ( 63360 30240 ) N ;
- flop255 sg13g2_sdfrbpq_1 + PLACED ( 67200 30240 ) N ;
- flop256 sg13g2_sdfrbpq_1 + PLACED ( 71040 30240 ) N ;
- flop257 sg13g2_sdfrbpq_1 + PLACED ( 74880 30240 ) N ;
- flop258 sg13g2_sdfrbpq_1 + PLACED ( 78720 30240 ) N ;
- flop259 sg13g2_sdfrbpq_1 + PLACED ( 82560 30240 ) N ;
- flop260 sg13g2_sdfrbpq_1 + PLACED ( 86400 30240 ) N ;
- flop261 sg13g2_sdfrbpq_1 + PLACED ( 90240 30240 ) N ;
- flop262 sg13g2_sdfrbpq_1 + PLACED ( 94080 30240 ) N ;
- flop263 sg13g2_sdfrbpq_1 + PLACED ( 97920 30240 ) N ;
- flop264 sg13g2_sdfrbpq_1 + PLACED ( 101760 30240 ) N ;
- flop265 sg13g2_sdfrbpq_1 + PLACED ( 105600 30240 ) N ;
- flop266 sg13g2_sdfrbpq_1 + PLACED ( 109440 30240 ) N ;
- flop267 sg13g2_sdfrbpq_1 + PLACED ( 113280 30240 ) N ;
- flop268 sg13g2_sdfrbpq_1 + PLACED ( 117120 30240 ) N ;
- flop269 sg13g2_sdfrbpq_1 + PLACED ( 120960 30240 ) N ;
- flop270 sg13g2_sdfrbpq_1 + PLACED ( 124800 30240 ) N ;
- flop271 sg13g2_sdfrbpq_1 + PLACED ( 128640 30240 ) N ;
- flop272 sg13g2_sdfrbpq_1 + PLACED ( 132480 30240 ) N ;
- flop273 sg13g2_sdfrbpq_1 + PLACED ( 136320 30240 ) N ;
- flop274 sg13g2_sdfrbpq_1 + PLACED ( 140160 30240 ) N ;
- flop275 sg13g2_sdfrbpq_1 + PLACED ( 144000 30240 ) N ;
- flop276 sg13g2_sdfrbpq_1 + PLACED ( 147840 30240 ) N ;
- flop277 sg13g2_sdfrbpq_1 + PLACED ( 151680 30240 ) N ;
- flop278 sg13g2_sdfrbpq_1 + PLACED ( 155520 30240 ) N ;
- flop279 sg13g2_sdfrbpq_1 + PLACED ( 159360 30240 ) N ;
- flop280 sg13g2_sdfrbpq_1 + PLACED ( 9600 34020 ) N ;
- flop281 sg13g2_sdfrbpq_1 + PLACED ( 13440 34020 ) N ;
- flop282 sg13g2_sdfrbpq_1 + PLACED ( 17280 34020 ) N ;
- flop283 sg13g2_sdfrbpq_1 + PLACED ( 21120 34020 ) N ;
- flop284 sg13g2_sdfrbpq_1 + PLACED ( 24960 34020 ) N ;
- flop285 sg13g2_sdfrbpq_1 + PLACED ( 28800 34020 ) N ;
- flop286 sg13g2_sdfrbpq_1 + PLACED ( 32640 34020 ) N ;
- flop287 sg13g2_sdfrbpq_1 + PLACED ( 36480 34020 ) N ;
- flop288 sg13g2_sdfrbpq_1 + PLACED ( 40320 34020 ) N ;
- flop289 sg13g2_sdfrbpq_1 + PLACED ( 44160 34020 ) N ;
- flop290 sg13g2_sdfrbpq_1 + PLACED ( 48000 34020 ) N ;
- flop291 sg13g2_sdfrbpq_1 + PLACED ( 51840 34020 ) N ;
- flop292 sg13g2_sdfrbpq_1 + PLACED ( 55680 34020 ) N ;
- flop293 sg13g2_sdfrbpq_1 + PLACED ( 59520 34020 ) N ;
- flop294 sg13g2_sdfrbpq_1 + PLACED ( 63360 34020 ) N ;
- flop295 sg13g2_sdfrbpq_1 + PLACED ( 67200 34020 ) N ;
- flop296 sg13g2_sdfrbpq_1 + PLACED ( 71040 34020 ) N ;
- flop297 sg13g2_sdfrbpq_1 + PLACED ( 74880 34020 ) N ;
- flop298 sg13g2_sdfrbpq_1 + PLACED ( 78720 34020 ) N ;
- flop299 sg13g2_sdfrbpq_1 + PLACED ( 82560 34020 ) N ;
- flop300 sg13g2_sdfrbpq_1 + PLACED ( 86400 34020 ) N ;
- flop301 sg13g2_sdfrbpq_1 + PLACED ( 90240 34020 ) N ;
- flop302 sg13g2_sdfrbpq_1 + PLACED ( 94080 34020 ) N ;
- flop303 sg13g2_sdfrbpq_1 + PLACED ( 97920 34020 ) N ;
- flop304 sg13g2_sdfrbpq_1 + PLACED ( 101760 34020 ) N ;
- flop305 sg13g2_sdfrbpq_1 + PLACED ( 105600 34020 ) N ;
- flop306 sg13g2_sdfrbpq_1 + PLACED ( 109440 34020 ) N ;
- flop307 sg13g2_sdfrbpq_1 + PLACED ( 113280 34020 ) N ;
- flop308 sg13g2_sdfrbpq_1 + PLACED ( 117120 34020 ) N ;
- flop309 sg13g2_sdfrbpq_1 + PLACED ( 120960 34020 ) N ;
- flop310 sg13g2_sdfrbpq_1 + PLACED ( 124800 34020 ) N ;
- flop311 sg13g2_sdfrbpq_1 + PLACED ( 128640 34020 ) N ;
- flop312 sg13g2_sdfrbpq_1 + PLACED ( 132480 34020 ) N ;
- flop313 sg13g2_sdfrbpq_1 + PLACED ( 136320 34020 ) N ;
- flop314 sg13g2_sdfrbpq_1 + PLACED ( 140160 34020 ) N ;
- flop315 sg13g2_sdfrbpq_1 + PLACED ( 144000 34020 ) N ;
- flop316 sg13g2_sdfrbpq_1 + PLACED ( 147840 34020 ) N ;
- flop317 sg13g2_sdfrbpq_1 + PLACED ( 151680 34020 ) N ;
- flop318 sg13g2_sdfrbpq_1 + PLACED ( 155520 34020 ) N ;
- flop319 sg13g2_sdfrbpq_1 + PLACED ( 159360 34020 ) N ;
- flop320 sg13g2_sdfrbpq_1 + PLACED ( 9600 37800 ) N ;
- flop321 sg13g2_sdfrbpq_1 + PLACED ( 13440 37800 ) N ;
- flop322 sg13g2_sdfrbpq_1 + PLACED ( 17280 37800 ) N ;
- flop323 sg13g2_sdfrbpq_1 + PLACED ( 21120 37800 ) N ;
- flop324 sg13g2_sdfrbpq_1 + PLACED ( 24960 37800 ) N ;
- flop325 sg13g2_sdfrbpq_1 + PLACED ( 28800 37800 ) N ;
- flop326 sg13g2_sdfrbpq_1 + PLACED ( 32640 37800 ) N ;
- flop327 sg13g2_sdfrbpq_1 + PLACED ( 36480 37800 ) N ;
- flop328 sg13g2_sdfrbpq_1 + PLACED ( 40320 37800 ) N ;
- flop329 sg13g2_sdfrbpq_1 + PLACED ( 44160 37800 ) N ;
- flop330 sg13g2_sdfrbpq_1 + PLACED ( 48000 37800 ) N ;
- flop331 sg13g2_sdfrbpq_1 + PLACED ( 51840 37800 ) N ;
- flop332 sg13g2_sdfrbpq_1 + PLACED ( 55680 37800 ) N ;
- flop333 sg13g2_sdfrbpq_1 + PLACED ( 59520 37800 ) N ;
- flop334 sg13g2_sdfrbpq_1 + PLACED ( 63360 37800 ) N ;
- flop335 sg13g2_sdfrbpq_1 + PLACED ( 67200 37800 ) N ;
- flop336 sg13g2_sdfrbpq_1 + PLACED ( 71040 37800 ) N ;
- flop337 sg13g2_sdfrbpq_1 + PLACED ( 74880 37800 ) N ;
- flop338 sg13g2_sdfrbpq_1 + PLACED ( 78720 37800 ) N ;
- flop339 sg13g2_sdfrbpq_1 + PLACED ( 82560 37800 ) N ;
- flop340 sg13g2_sdfrbpq_1 + PLACED ( 86400 37800 ) N ;
- flop341 sg13g2_sdfrbpq_1 + PLACED ( 90240 37800 ) N ;
- flop342 sg13g2_sdfrbpq_1 + PLACED ( 94080 37800 ) N ;
- flop343 sg13g2_sdfrbpq_1 + PLACED ( 97920 37800 ) N ;
- flop344 sg13g2_sdfrbpq_1 + PLACED ( 101760 37800 ) N ;
- flop345 sg13g2_sdfrbpq_1 + PLACED ( 105600 37800 ) N ;
- flop346 sg13g2_sdfrbpq_1 + PLACED ( 109440 37800 ) N ;
- flop347 sg13g2_sdfrbpq_1 + PLACED ( 113280 37800 ) N ;
- flop348 sg13g2_sdfrbpq_1 + PLACED ( 117120 37800 ) N ;
- flop349 sg13g2_sdfrbpq_1 + PLACED ( 120960 37800 ) N ;
- flop350 sg13g2_sdfrbpq_1 + PLACED ( 124800 37800 ) N ;
- flop351 sg13g2_sdfrbpq_1 + PLACED ( 128640 37800 ) N ;
- flop352 sg13g2_sdfrbpq_1 + PLACED ( 132480 37800 ) N ;
- flop353 sg13g2_sdfrbpq_1 + PLACED ( 136320 37800 ) N ;
- flop354 sg13g2_sdfrbpq_1 + PLACED ( 140160 37800 ) N ;
- flop355 sg13g2_sdfrbpq_1 + PLACED ( 144000 37800 ) N ;
- flop356 sg13g2_sdfrbpq_1 + PLACED ( 147840 37800 ) N ;
- flop357 sg13g2_sdfrbpq_1 + PLACED ( 151680 37800 ) N ;
- flop358 sg13g2_sdfrbpq_1 + PLACED ( 155520 37800 ) N ;
- flop359 sg13g2_sdfrbpq_1 + PLACED ( 159360 37800 ) N ;
- flop360 sg13g2_sdfrbpq_1 + PLACED ( 9600 41580 ) N ;
- flop361 sg13g2_sdfrbpq_1 + PLACED ( 13440 41580 ) N ;
- flop362 sg13g2_sdfrbpq_1 + PLACED ( 17280 41580 ) N ;
- flop363 sg13g2_sdfrbpq_1 + PLACED ( 21120 41580 ) N ;
- flop364 sg13g2_sdfrbpq_1 + PLACED ( 24960 41580 ) N ;
- flop365 sg13g2_sdfrbpq_1 + PLACED ( 28800 41580 ) N ;
- flop366 sg13g2_sdfrbpq_1 + PLACED ( 32640 41580 ) N ;
- flop367 sg13g2_sdfrbpq_1 + PLACED ( 36480 41580 ) N ;
- flop368 sg13g2_sdfrbpq_1 + PLACED ( 40320 41580 ) N ;
- flop369 sg13g2_sdfrbpq_1 + PLACED ( 44160 41580 ) N ;
- flop370 sg13g2_sdfrbpq_1 + PLACED ( 48000 41580 ) N ;
- flop371 sg13g2_sdfrbpq_1 + PLACED ( 51840 41580 ) N ;
- flop372 sg13g2_sdfrbpq_1 + PLACED ( 55680 41580 ) N ;
- flop373 sg13g2_sdfrbpq_1 + PLACED ( 59520 41580 ) N ;
- flop374 sg13g2_sdfrbpq_1 + PLACED ( 63360 41580 ) N ;
- flop375 sg13g2_sdfrbpq_1 + PLACED ( 67200 41580 ) N ;
- flop376 sg13g2_sdfrbpq_1 + PLACED ( 71040 41580 ) N ;
- flop377 sg13g2_sdfrbpq_1 + PLACED ( 74880 41580 ) N ;
- flop378 sg13g2_sdfrbpq_1 + PLACED ( 78720 41580 ) N ;
- flop379 sg13g2_sdfrbpq_1 + PLACED ( 82560 41580 ) N ;
- flop380 sg13g2_sdfrbpq_1 + PLACED ( 86400 41580 ) N ;
- flop381 sg13g2_sdfrbpq_1 + PLACED ( 90240 41580 ) N ;
- flop382 sg13g2_sdfrbpq_1 + PLACED ( 94080 41580 ) N ;
- flop383 sg13g2_sdfrbpq_1 + PLACED ( 97920 41580 ) N ;
- flop384 sg13g2_sdfrbpq_1 + PLACED ( 101760 41580 ) N ;
- flop385 sg13g2_sdfrbpq_1 + PLACED ( 105600 41580 ) N ;
- flop386 sg13g2_sdfrbpq_1 + PLACED ( 109440 41580 ) N ;
- flop387 sg13g2_sdfrbpq_1 + PLACED ( 113280 41580 ) N ;
- flop388 sg13g2_sdfrbpq_1 + PLACED ( 117120 41580 ) N ;
- flop389 sg13g2_sdfrbpq_1 + PLACED ( 120960 41580 ) N ;
- flop390 sg13g2_sdfrbpq_1 + PLACED ( 124800 41580 ) N ;
- flop391 sg13g2_sdfrbpq_1 + PLACED ( 128640 41580 ) N ;
- flop392 sg13g2_sdfrbpq_1 + PLACED ( 132480 41580 ) N ;
- flop393 sg13g2_sdfrbpq_1 + PLACED ( 136320 41580 ) N ;
- flop394 sg13g2_sdfrbpq_1 + PLACED ( 140160 41580 ) N ;
- flop395 sg13g2_sdfrbpq_1 + PLACED ( 144000 41580 ) N ;
- flop396 sg13g2_sdfrbpq_1 + PLACED ( 147840 41580 ) N ;
- flop397 sg13g2_sdfrbpq_1 + PLACED ( 151680 41580 ) N ;
- flop398 sg13g2_sdfrbpq_1 + PLACED ( 155520 41580 ) N ;
- flop399 sg13g2_sdfrbpq_1 + PLACED ( 159360 41580 ) N ;
END COMPONENTS
END DESIGN
