# ==============================================================================
# quarter_crowded.def      Small L with all cells in NW
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;

COMPONENTS 600 ;
    - cell0 INVx1_ASAP7_75t_L + PLACED ( 1000 10000 ) N ;
    - cell1 INVx1_ASAP7_75t_L + PLACED ( 1810 10000 ) N ;
    - cell2 INVx1_ASAP7_75t_L + PLACED ( 2620 10000 ) N ;
    - cell3 INVx1_ASAP7_75t_L + PLACED ( 3430 10000 ) N ;
    - cell4 INVx1_ASAP7_75t_L + PLACED ( 4240 10000 ) N ;
    - cell5 INVx1_ASAP7_75t_L + PLACED ( 5050 10000 ) N ;
    - cell6 INVx1_ASAP7_75t_L + PLACED ( 5860 10000 ) N ;
    - cell7 INVx1_ASAP7_75t_L + PLACED ( 6670 10000 ) N ;
    - cell8 INVx1_ASAP7_75t_L + PLACED ( 7480 10000 ) N ;
    - cell9 INVx1_ASAP7_75t_L + PLACED ( 8290 10000 ) N ;
    - cell10 INVx1_ASAP7_75t_L + PLACED ( 9100 10000 ) N ;
    - cell11 INVx1_ASAP7_75t_L + PLACED ( 9910 10000 ) N ;
    - cell12 INVx1_ASAP7_75t_L + PLACED ( 10720 10000 ) N ;
    - cell13 INVx1_ASAP7_75t_L + PLACED ( 11530 10000 ) N ;
    - cell14 INVx1_ASAP7_75t_L + PLACED ( 12340 10000 ) N ;
    - cell15 INVx1_ASAP7_75t_L + PLACED ( 13150 10000 ) N ;
    - cell16 INVx1_ASAP7_75t_L + PLACED ( 13960 10000 ) N ;
    - cell17 INVx1_ASAP7_75t_L + PLACED ( 14770 10000 ) N ;
    - cell18 INVx1_ASAP7_75t_L + PLACED ( 15580 10000 ) N ;
    - cell19 INVx1_ASAP7_75t_L + PLACED ( 16390 10000 ) N ;
    - cell20 INVx1_ASAP7_75t_L + PLACED ( 1000 10270 ) N ;
    - cell21 INVx1_ASAP7_75t_L + PLACED ( 1810 10270 ) N ;
    - cell22 INVx1_ASAP7_75t_L + PLACED ( 2620 10270 ) N ;
    - cell23 INVx1_ASAP7_75t_L + PLACED ( 3430 10270 ) N ;
    - cell24 INVx1_ASAP7_75t_L + PLACED ( 4240 10270 ) N ;
    - cell25 INVx1_ASAP7_75t_L + PLACED ( 5050 10270 ) N ;
    - cell26 INVx1_ASAP7_75t_L + PLACED ( 5860 10270 ) N ;
    - cell27 INVx1_ASAP7_75t_L + PLACED ( 6670 10270 ) N ;
    - cell28 INVx1_ASAP7_75t_L + PLACED ( 7480 10270 ) N ;
    - cell29 INVx1_ASAP7_75t_L + PLACED ( 8290 10270 ) N ;
    - cell30 INVx1_ASAP7_75t_L + PLACED ( 9100 10270 ) N ;
    - cell31 INVx1_ASAP7_75t_L + PLACED ( 9910 10270 ) N ;
    - cell32 INVx1_ASAP7_75t_L + PLACED ( 10720 10270 ) N ;
    - cell33 INVx1_ASAP7_75t_L + PLACED ( 11530 10270 ) N ;
    - cell34 INVx1_ASAP7_75t_L + PLACED ( 12340 10270 ) N ;
    - cell35 INVx1_ASAP7_75t_L + PLACED ( 13150 10270 ) N ;
    - cell36 INVx1_ASAP7_75t_L + PLACED ( 13960 10270 ) N ;
    - cell37 INVx1_ASAP7_75t_L + PLACED ( 14770 10270 ) N ;
    - cell38 INVx1_ASAP7_75t_L + PLACED ( 15580 10270 ) N ;
    - cell39 INVx1_ASAP7_75t_L + PLACED ( 16390 10270 ) N ;
    - cell40 INVx1_ASAP7_75t_L + PLACED ( 1000 10540 ) N ;
    - cell41 INVx1_ASAP7_75t_L + PLACED ( 1810 10540 ) N ;
    - cell42 INVx1_ASAP7_75t_L + PLACED ( 2620 10540 ) N ;
    - cell43 INVx1_ASAP7_75t_L + PLACED ( 3430 10540 ) N ;
    - cell44 INVx1_ASAP7_75t_L + PLACED ( 4240 10540 ) N ;
    - cell45 INVx1_ASAP7_75t_L + PLACED ( 5050 10540 ) N ;
    - cell46 INVx1_ASAP7_75t_L + PLACED ( 5860 10540 ) N ;
    - cell47 INVx1_ASAP7_75t_L + PLACED ( 6670 10540 ) N ;
    - cell48 INVx1_ASAP7_75t_L + PLACED ( 7480 10540 ) N ;
    - cell49 INVx1_ASAP7_75t_L + PLACED ( 8290 10540 ) N ;
    - cell50 INVx1_ASAP7_75t_L + PLACED ( 9100 10540 ) N ;
    - cell51 INVx1_ASAP7_75t_L + PLACED ( 9910 10540 ) N ;
    - cell52 INVx1_ASAP7_75t_L + PLACED ( 10720 10540 ) N ;
    - cell53 INVx1_ASAP7_75t_L + PLACED ( 11530 10540 ) N ;
    - cell54 INVx1_ASAP7_75t_L + PLACED ( 12340 10540 ) N ;
    - cell55 INVx1_ASAP7_75t_L + PLACED ( 13150 10540 ) N ;
    - cell56 INVx1_ASAP7_75t_L + PLACED ( 13960 10540 ) N ;
    - cell57 INVx1_ASAP7_75t_L + PLACED ( 14770 10540 ) N ;
    - cell58 INVx1_ASAP7_75t_L + PLACED ( 15580 10540 ) N ;
    - cell59 INVx1_ASAP7_75t_L + PLACED ( 16390 10540 ) N ;
    - cell60 INVx1_ASAP7_75t_L + PLACED ( 1000 10810 ) N ;
    - cell61 INVx1_ASAP7_75t_L + PLACED ( 1810 10810 ) N ;
    - cell62 INVx1_ASAP7_75t_L + PLACED ( 2620 10810 ) N ;
    - cell63 INVx1_ASAP7_75t_L + PLACED ( 3430 10810 ) N ;
    - cell64 INVx1_ASAP7_75t_L + PLACED ( 4240 10810 ) N ;
    - cell65 INVx1_ASAP7_75t_L + PLACED ( 5050 10810 ) N ;
    - cell66 INVx1_ASAP7_75t_L + PLACED ( 5860 10810 ) N ;
    - cell67 INVx1_ASAP7_75t_L + PLACED ( 6670 10810 ) N ;
    - cell68 INVx1_ASAP7_75t_L + PLACED ( 7480 10810 ) N ;
    - cell69 INVx1_ASAP7_75t_L + PLACED ( 8290 10810 ) N ;
    - cell70 INVx1_ASAP7_75t_L + PLACED ( 9100 10810 ) N ;
    - cell71 INVx1_ASAP7_75t_L + PLACED ( 9910 10810 ) N ;
    - cell72 INVx1_ASAP7_75t_L + PLACED ( 10720 10810 ) N ;
    - cell73 INVx1_ASAP7_75t_L + PLACED ( 11530 10810 ) N ;
    - cell74 INVx1_ASAP7_75t_L + PLACED ( 12340 10810 ) N ;
    - cell75 INVx1_ASAP7_75t_L + PLACED ( 13150 10810 ) N ;
    - cell76 INVx1_ASAP7_75t_L + PLACED ( 13960 10810 ) N ;
    - cell77 INVx1_ASAP7_75t_L + PLACED ( 14770 10810 ) N ;
    - cell78 INVx1_ASAP7_75t_L + PLACED ( 15580 10810 ) N ;
    - cell79 INVx1_ASAP7_75t_L + PLACED ( 16390 10810 ) N ;
    - cell80 INVx1_ASAP7_75t_L + PLACED ( 1000 11080 ) N ;
    - cell81 INVx1_ASAP7_75t_L + PLACED ( 1810 11080 ) N ;
    - cell82 INVx1_ASAP7_75t_L + PLACED ( 2620 11080 ) N ;
    - cell83 INVx1_ASAP7_75t_L + PLACED ( 3430 11080 ) N ;
    - cell84 INVx1_ASAP7_75t_L + PLACED ( 4240 11080 ) N ;
    - cell85 INVx1_ASAP7_75t_L + PLACED ( 5050 11080 ) N ;
    - cell86 INVx1_ASAP7_75t_L + PLACED ( 5860 11080 ) N ;
    - cell87 INVx1_ASAP7_75t_L + PLACED ( 6670 11080 ) N ;
    - cell88 INVx1_ASAP7_75t_L + PLACED ( 7480 11080 ) N ;
    - cell89 INVx1_ASAP7_75t_L + PLACED ( 8290 11080 ) N ;
    - cell90 INVx1_ASAP7_75t_L + PLACED ( 9100 11080 ) N ;
    - cell91 INVx1_ASAP7_75t_L + PLACED ( 9910 11080 ) N ;
    - cell92 INVx1_ASAP7_75t_L + PLACED ( 10720 11080 ) N ;
    - cell93 INVx1_ASAP7_75t_L + PLACED ( 11530 11080 ) N ;
    - cell94 INVx1_ASAP7_75t_L + PLACED ( 12340 11080 ) N ;
    - cell95 INVx1_ASAP7_75t_L + PLACED ( 13150 11080 ) N ;
    - cell96 INVx1_ASAP7_75t_L + PLACED ( 13960 11080 ) N ;
    - cell97 INVx1_ASAP7_75t_L + PLACED ( 14770 11080 ) N ;
    - cell98 INVx1_ASAP7_75t_L + PLACED ( 15580 11080 ) N ;
    - cell99 INVx1_ASAP7_75t_L + PLACED ( 16390 11080 ) N ;
    - cell100 INVx1_ASAP7_75t_L + PLACED ( 1000 11350 ) N ;
    - cell101 INVx1_ASAP7_75t_L + PLACED ( 1810 11350 ) N ;
    - cell102 INVx1_ASAP7_75t_L + PLACED ( 2620 11350 ) N ;
    - cell103 INVx1_ASAP7_75t_L + PLACED ( 3430 11350 ) N ;
    - cell104 INVx1_ASAP7_75t_L + PLACED ( 4240 11350 ) N ;
    - cell105 INVx1_ASAP7_75t_L + PLACED ( 5050 11350 ) N ;
    - cell106 INVx1_ASAP7_75t_L + PLACED ( 5860 11350 ) N ;
    - cell107 INVx1_ASAP7_75t_L + PLACED ( 6670 11350 ) N ;
    - cell108 INVx1_ASAP7_75t_L + PLACED ( 7480 11350 ) N ;
    - cell109 INVx1_ASAP7_75t_L + PLACED ( 8290 11350 ) N ;
    - cell110 INVx1_ASAP7_75t_L + PLACED ( 9100 11350 ) N ;
    - cell111 INVx1_ASAP7_75t_L + PLACED ( 9910 11350 ) N ;
    - cell112 INVx1_ASAP7_75t_L + PLACED ( 10720 11350 ) N ;
    - cell113 INVx1_ASAP7_75t_L + PLACED ( 11530 11350 ) N ;
    - cell114 INVx1_ASAP7_75t_L + PLACED ( 12340 11350 ) N ;
    - cell115 INVx1_ASAP7_75t_L + PLACED ( 13150 11350 ) N ;
    - cell116 INVx1_ASAP7_75t_L + PLACED ( 13960 11350 ) N ;
    - cell117 INVx1_ASAP7_75t_L + PLACED ( 14770 11350 ) N ;
    - cell118 INVx1_ASAP7_75t_L + PLACED ( 15580 11350 ) N ;
    - cell119 INVx1_ASAP7_75t_L + PLACED ( 16390 11350 ) N ;
    - cell120 INVx1_ASAP7_75t_L + PLACED ( 1000 11620 ) N ;
    - cell121 INVx1_ASAP7_75t_L + PLACED ( 1810 11620 ) N ;
    - cell122 INVx1_ASAP7_75t_L + PLACED ( 2620 11620 ) N ;
    - cell123 INVx1_ASAP7_75t_L + PLACED ( 3430 11620 ) N ;
    - cell124 INVx1_ASAP7_75t_L + PLACED ( 4240 11620 ) N ;
    - cell125 INVx1_ASAP7_75t_L + PLACED ( 5050 11620 ) N ;
    - cell126 INVx1_ASAP7_75t_L + PLACED ( 5860 11620 ) N ;
    - cell127 INVx1_ASAP7_75t_L + PLACED ( 6670 11620 ) N ;
    - cell128 INVx1_ASAP7_75t_L + PLACED ( 7480 11620 ) N ;
    - cell129 INVx1_ASAP7_75t_L + PLACED ( 8290 11620 ) N ;
    - cell130 INVx1_ASAP7_75t_L + PLACED ( 9100 11620 ) N ;
    - cell131 INVx1_ASAP7_75t_L + PLACED ( 9910 11620 ) N ;
    - cell132 INVx1_ASAP7_75t_L + PLACED ( 10720 11620 ) N ;
    - cell133 INVx1_ASAP7_75t_L + PLACED ( 11530 11620 ) N ;
    - cell134 INVx1_ASAP7_75t_L + PLACED ( 12340 11620 ) N ;
    - cell135 INVx1_ASAP7_75t_L + PLACED ( 13150 11620 ) N ;
    - cell136 INVx1_ASAP7_75t_L + PLACED ( 13960 11620 ) N ;
    - cell137 INVx1_ASAP7_75t_L + PLACED ( 14770 11620 ) N ;
    - cell138 INVx1_ASAP7_75t_L + PLACED ( 15580 11620 ) N ;
    - cell139 INVx1_ASAP7_75t_L + PLACED ( 16390 11620 ) N ;
    - cell140 INVx1_ASAP7_75t_L + PLACED ( 1000 11890 ) N ;
    - cell141 INVx1_ASAP7_75t_L + PLACED ( 1810 11890 ) N ;
    - cell142 INVx1_ASAP7_75t_L + PLACED ( 2620 11890 ) N ;
    - cell143 INVx1_ASAP7_75t_L + PLACED ( 3430 11890 ) N ;
    - cell144 INVx1_ASAP7_75t_L + PLACED ( 4240 11890 ) N ;
    - cell145 INVx1_ASAP7_75t_L + PLACED ( 5050 11890 ) N ;
    - cell146 INVx1_ASAP7_75t_L + PLACED ( 5860 11890 ) N ;
    - cell147 INVx1_ASAP7_75t_L + PLACED ( 6670 11890 ) N ;
    - cell148 INVx1_ASAP7_75t_L + PLACED ( 7480 11890 ) N ;
    - cell149 INVx1_ASAP7_75t_L + PLACED ( 8290 11890 ) N ;
    - cell150 INVx1_ASAP7_75t_L + PLACED ( 9100 11890 ) N ;
    - cell151 INVx1_ASAP7_75t_L + PLACED ( 9910 11890 ) N ;
    - cell152 INVx1_ASAP7_75t_L + PLACED ( 10720 11890 ) N ;
    - cell153 INVx1_ASAP7_75t_L + PLACED ( 11530 11890 ) N ;
    - cell154 INVx1_ASAP7_75t_L + PLACED ( 12340 11890 ) N ;
    - cell155 INVx1_ASAP7_75t_L + PLACED ( 13150 11890 ) N ;
    - cell156 INVx1_ASAP7_75t_L + PLACED ( 13960 11890 ) N ;
    - cell157 INVx1_ASAP7_75t_L + PLACED ( 14770 11890 ) N ;
    - cell158 INVx1_ASAP7_75t_L + PLACED ( 15580 11890 ) N ;
    - cell159 INVx1_ASAP7_75t_L + PLACED ( 16390 11890 ) N ;
    - cell160 INVx1_ASAP7_75t_L + PLACED ( 1000 12160 ) N ;
    - cell161 INVx1_ASAP7_75t_L + PLACED ( 1810 12160 ) N ;
    - cell162 INVx1_ASAP7_75t_L + PLACED ( 2620 12160 ) N ;
    - cell163 INVx1_ASAP7_75t_L + PLACED ( 3430 12160 ) N ;
    - cell164 INVx1_ASAP7_75t_L + PLACED ( 4240 12160 ) N ;
    - cell165 INVx1_ASAP7_75t_L + PLACED ( 5050 12160 ) N ;
    - cell166 INVx1_ASAP7_75t_L + PLACED ( 5860 12160 ) N ;
    - cell167 INVx1_ASAP7_75t_L + PLACED ( 6670 12160 ) N ;
    - cell168 INVx1_ASAP7_75t_L + PLACED ( 7480 12160 ) N ;
    - cell169 INVx1_ASAP7_75t_L + PLACED ( 8290 12160 ) N ;
    - cell170 INVx1_ASAP7_75t_L + PLACED ( 9100 12160 ) N ;
    - cell171 INVx1_ASAP7_75t_L + PLACED ( 9910 12160 ) N ;
    - cell172 INVx1_ASAP7_75t_L + PLACED ( 10720 12160 ) N ;
    - cell173 INVx1_ASAP7_75t_L + PLACED ( 11530 12160 ) N ;
    - cell174 INVx1_ASAP7_75t_L + PLACED ( 12340 12160 ) N ;
    - cell175 INVx1_ASAP7_75t_L + PLACED ( 13150 12160 ) N ;
    - cell176 INVx1_ASAP7_75t_L + PLACED ( 13960 12160 ) N ;
    - cell177 INVx1_ASAP7_75t_L + PLACED ( 14770 12160 ) N ;
    - cell178 INVx1_ASAP7_75t_L + PLACED ( 15580 12160 ) N ;
    - cell179 INVx1_ASAP7_75t_L + PLACED ( 16390 12160 ) N ;
    - cell180 INVx1_ASAP7_75t_L + PLACED ( 1000 12430 ) N ;
    - cell181 INVx1_ASAP7_75t_L + PLACED ( 1810 12430 ) N ;
    - cell182 INVx1_ASAP7_75t_L + PLACED ( 2620 12430 ) N ;
    - cell183 INVx1_ASAP7_75t_L + PLACED ( 3430 12430 ) N ;
    - cell184 INVx1_ASAP7_75t_L + PLACED ( 4240 12430 ) N ;
    - cell185 INVx1_ASAP7_75t_L + PLACED ( 5050 12430 ) N ;
    - cell186 INVx1_ASAP7_75t_L + PLACED ( 5860 12430 ) N ;
    - cell187 INVx1_ASAP7_75t_L + PLACED ( 6670 12430 ) N ;
    - cell188 INVx1_ASAP7_75t_L + PLACED ( 7480 12430 ) N ;
    - cell189 INVx1_ASAP7_75t_L + PLACED ( 8290 12430 ) N ;
    - cell190 INVx1_ASAP7_75t_L + PLACED ( 9100 12430 ) N ;
    - cell191 INVx1_ASAP7_75t_L + PLACED ( 9910 12430 ) N ;
    - cell192 INVx1_ASAP7_75t_L + PLACED ( 10720 12430 ) N ;
    - cell193 INVx1_ASAP7_75t_L + PLACED ( 11530 12430 ) N ;
    - cell194 INVx1_ASAP7_75t_L + PLACED ( 12340 12430 ) N ;
    - cell195 INVx1_ASAP7_75t_L + PLACED ( 13150 12430 ) N ;
    - cell196 INVx1_ASAP7_75t_L + PLACED ( 13960 12430 ) N ;
    - cell197 INVx1_ASAP7_75t_L + PLACED ( 14770 12430 ) N ;
    - cell198 INVx1_ASAP7_75t_L + PLACED ( 15580 12430 ) N ;
    - cell199 INVx1_ASAP7_75t_L + PLACED ( 16390 12430 ) N ;
    - cell200 INVx1_ASAP7_75t_L + PLACED ( 1000 12700 ) N ;
    - cell201 INVx1_ASAP7_75t_L + PLACED ( 1810 12700 ) N ;
    - cell202 INVx1_ASAP7_75t_L + PLACED ( 2620 12700 ) N ;
    - cell203 INVx1_ASAP7_75t_L + PLACED ( 3430 12700 ) N ;
    - cell204 INVx1_ASAP7_75t_L + PLACED ( 4240 12700 ) N ;
    - cell205 INVx1_ASAP7_75t_L + PLACED ( 5050 12700 ) N ;
    - cell206 INVx1_ASAP7_75t_L + PLACED ( 5860 12700 ) N ;
    - cell207 INVx1_ASAP7_75t_L + PLACED ( 6670 12700 ) N ;
    - cell208 INVx1_ASAP7_75t_L + PLACED ( 7480 12700 ) N ;
    - cell209 INVx1_ASAP7_75t_L + PLACED ( 8290 12700 ) N ;
    - cell210 INVx1_ASAP7_75t_L + PLACED ( 9100 12700 ) N ;
    - cell211 INVx1_ASAP7_75t_L + PLACED ( 9910 12700 ) N ;
    - cell212 INVx1_ASAP7_75t_L + PLACED ( 10720 12700 ) N ;
    - cell213 INVx1_ASAP7_75t_L + PLACED ( 11530 12700 ) N ;
    - cell214 INVx1_ASAP7_75t_L + PLACED ( 12340 12700 ) N ;
    - cell215 INVx1_ASAP7_75t_L + PLACED ( 13150 12700 ) N ;
    - cell216 INVx1_ASAP7_75t_L + PLACED ( 13960 12700 ) N ;
    - cell217 INVx1_ASAP7_75t_L + PLACED ( 14770 12700 ) N ;
    - cell218 INVx1_ASAP7_75t_L + PLACED ( 15580 12700 ) N ;
    - cell219 INVx1_ASAP7_75t_L + PLACED ( 16390 12700 ) N ;
    - cell220 INVx1_ASAP7_75t_L + PLACED ( 1000 12970 ) N ;
    - cell221 INVx1_ASAP7_75t_L + PLACED ( 1810 12970 ) N ;
    - cell222 INVx1_ASAP7_75t_L + PLACED ( 2620 12970 ) N ;
    - cell223 INVx1_ASAP7_75t_L + PLACED ( 3430 12970 ) N ;
    - cell224 INVx1_ASAP7_75t_L + PLACED ( 4240 12970 ) N ;
    - cell225 INVx1_ASAP7_75t_L + PLACED ( 5050 12970 ) N ;
    - cell226 INVx1_ASAP7_75t_L + PLACED ( 5860 12970 ) N ;
    - cell227 INVx1_ASAP7_75t_L + PLACED ( 6670 12970 ) N ;
    - cell228 INVx1_ASAP7_75t_L + PLACED ( 7480 12970 ) N ;
    - cell229 INVx1_ASAP7_75t_L + PLACED ( 8290 12970 ) N ;
    - cell230 INVx1_ASAP7_75t_L + PLACED ( 9100 12970 ) N ;
    - cell231 INVx1_ASAP7_75t_L + PLACED ( 9910 12970 ) N ;
    - cell232 INVx1_ASAP7_75t_L + PLACED ( 10720 12970 ) N ;
    - cell233 INVx1_ASAP7_75t_L + PLACED ( 11530 12970 ) N ;
    - cell234 INVx1_ASAP7_75t_L + PLACED ( 12340 12970 ) N ;
    - cell235 INVx1_ASAP7_75t_L + PLACED ( 13150 12970 ) N ;
    - cell236 INVx1_ASAP7_75t_L + PLACED ( 13960 12970 ) N ;
    - cell237 INVx1_ASAP7_75t_L + PLACED ( 14770 12970 ) N ;
    - cell238 INVx1_ASAP7_75t_L + PLACED ( 15580 12970 ) N ;
    - cell239 INVx1_ASAP7_75t_L + PLACED ( 16390 12970 ) N ;
    - cell240 INVx1_ASAP7_75t_L + PLACED ( 1000 13240 ) N ;
    - cell241 INVx1_ASAP7_75t_L + PLACED ( 1810 13240 ) N ;
    - cell242 INVx1_ASAP7_75t_L + PLACED ( 2620 13240 ) N ;
    - cell243 INVx1_ASAP7_75t_L + PLACED ( 3430 13240 ) N ;
    - cell244 INVx1_ASAP7_75t_L + PLACED ( 4240 13240 ) N ;
    - cell245 INVx1_ASAP7_75t_L + PLACED ( 5050 13240 ) N ;
    - cell246 INVx1_ASAP7_75t_L + PLACED ( 5860 13240 ) N ;
    - cell247 INVx1_ASAP7_75t_L + PLACED ( 6670 13240 ) N ;
    - cell248 INVx1_ASAP7_75t_L + PLACED ( 7480 13240 ) N ;
    - cell249 INVx1_ASAP7_75t_L + PLACED ( 8290 13240 ) N ;
    - cell250 INVx1_ASAP7_75t_L + PLACED ( 9100 13240 ) N ;
    - cell251 INVx1_ASAP7_75t_L + PLACED ( 9910 13240 ) N ;
    - cell252 INVx1_ASAP7_75t_L + PLACED ( 10720 13240 ) N ;
    - cell253 INVx1_ASAP7_75t_L + PLACED ( 11530 13240 ) N ;
    - cell254 INVx1_ASAP7_75t_L + PLACED ( 12340 13240 ) N ;
    - cell255 INVx1_ASAP7_75t_L + PLACED ( 13150 13240 ) N ;
    - cell256 INVx1_ASAP7_75t_L + PLACED ( 13960 13240 ) N ;
    - cell257 INVx1_ASAP7_75t_L + PLACED ( 14770 13240 ) N ;
    - cell258 INVx1_ASAP7_75t_L + PLACED ( 15580 13240 ) N ;
    - cell259 INVx1_ASAP7_75t_L + PLACED ( 16390 13240 ) N ;
    - cell260 INVx1_ASAP7_75t_L + PLACED ( 1000 13510 ) N ;
    - cell261 INVx1_ASAP7_75t_L + PLACED ( 1810 13510 ) N ;
    - cell262 INVx1_ASAP7_75t_L + PLACED ( 2620 13510 ) N ;
    - cell263 INVx1_ASAP7_75t_L + PLACED ( 3430 13510 ) N ;
    - cell264 INVx1_ASAP7_75t_L + PLACED ( 4240 13510 ) N ;
    - cell265 INVx1_ASAP7_75t_L + PLACED ( 5050 13510 ) N ;
    - cell266 INVx1_ASAP7_75t_L + PLACED ( 5860 13510 ) N ;
    - cell267 INVx1_ASAP7_75t_L + PLACED ( 6670 13510 ) N ;
    - cell268 INVx1_ASAP7_75t_L + PLACED ( 7480 13510 ) N ;
    - cell269 INVx1_ASAP7_75t_L + PLACED ( 8290 13510 ) N ;
    - cell270 INVx1_ASAP7_75t_L + PLACED ( 9100 13510 ) N ;
    - cell271 INVx1_ASAP7_75t_L + PLACED ( 9910 13510 ) N ;
    - cell272 INVx1_ASAP7_75t_L + PLACED ( 10720 13510 ) N ;
    - cell273 INVx1_ASAP7_75t_L + PLACED ( 11530 13510 ) N ;
    - cell274 INVx1_ASAP7_75t_L + PLACED ( 12340 13510 ) N ;
    - cell275 INVx1_ASAP7_75t_L + PLACED ( 13150 13510 ) N ;
    - cell276 INVx1_ASAP7_75t_L + PLACED ( 13960 13510 ) N ;
    - cell277 INVx1_ASAP7_75t_L + PLACED ( 14770 13510 ) N ;
    - cell278 INVx1_ASAP7_75t_L + PLACED ( 15580 13510 ) N ;
    - cell279 INVx1_ASAP7_75t_L + PLACED ( 16390 13510 ) N ;
    - cell280 INVx1_ASAP7_75t_L + PLACED ( 1000 13780 ) N ;
    - cell281 INVx1_ASAP7_75t_L + PLACED ( 1810 13780 ) N ;
    - cell282 INVx1_ASAP7_75t_L + PLACED ( 2620 13780 ) N ;
    - cell283 INVx1_ASAP7_75t_L + PLACED ( 3430 13780 ) N ;
    - cell284 INVx1_ASAP7_75t_L + PLACED ( 4240 13780 ) N ;
    - cell285 INVx1_ASAP7_75t_L + PLACED ( 5050 13780 ) N ;
    - cell286 INVx1_ASAP7_75t_L + PLACED ( 5860 13780 ) N ;
    - cell287 INVx1_ASAP7_75t_L + PLACED ( 6670 13780 ) N ;
    - cell288 INVx1_ASAP7_75t_L + PLACED ( 7480 13780 ) N ;
    - cell289 INVx1_ASAP7_75t_L + PLACED ( 8290 13780 ) N ;
    - cell290 INVx1_ASAP7_75t_L + PLACED ( 9100 13780 ) N ;
    - cell291 INVx1_ASAP7_75t_L + PLACED ( 9910 13780 ) N ;
    - cell292 INVx1_ASAP7_75t_L + PLACED ( 10720 13780 ) N ;
    - cell293 INVx1_ASAP7_75t_L + PLACED ( 11530 13780 ) N ;
    - cell294 INVx1_ASAP7_75t_L + PLACED ( 12340 13780 ) N ;
    - cell295 INVx1_ASAP7_75t_L + PLACED ( 13150 13780 ) N ;
    - cell296 INVx1_ASAP7_75t_L + PLACED ( 13960 13780 ) N ;
    - cell297 INVx1_ASAP7_75t_L + PLACED ( 14770 13780 ) N ;
    - cell298 INVx1_ASAP7_75t_L + PLACED ( 15580 13780 ) N ;
    - cell299 INVx1_ASAP7_75t_L + PLACED ( 16390 13780 ) N ;
    - cell300 INVx1_ASAP7_75t_L + PLACED ( 1000 14050 ) N ;
    - cell301 INVx1_ASAP7_75t_L + PLACED ( 1810 14050 ) N ;
    - cell302 INVx1_ASAP7_75t_L + PLACED ( 2620 14050 ) N ;
    - cell303 INVx1_ASAP7_75t_L + PLACED ( 3430 14050 ) N ;
    - cell304 INVx1_ASAP7_75t_L + PLACED ( 4240 14050 ) N ;
    - cell305 INVx1_ASAP7_75t_L + PLACED ( 5050 14050 ) N ;
    - cell306 INVx1_ASAP7_75t_L + PLACED ( 5860 14050 ) N ;
    - cell307 INVx1_ASAP7_75t_L + PLACED ( 6670 14050 ) N ;
    - cell308 INVx1_ASAP7_75t_L + PLACED ( 7480 14050 ) N ;
    - cell309 INVx1_ASAP7_75t_L + PLACED ( 8290 14050 ) N ;
    - cell310 INVx1_ASAP7_75t_L + PLACED ( 9100 14050 ) N ;
    - cell311 INVx1_ASAP7_75t_L + PLACED ( 9910 14050 ) N ;
    - cell312 INVx1_ASAP7_75t_L + PLACED ( 10720 14050 ) N ;
    - cell313 INVx1_ASAP7_75t_L + PLACED ( 11530 14050 ) N ;
    - cell314 INVx1_ASAP7_75t_L + PLACED ( 12340 14050 ) N ;
    - cell315 INVx1_ASAP7_75t_L + PLACED ( 13150 14050 ) N ;
    - cell316 INVx1_ASAP7_75t_L + PLACED ( 13960 14050 ) N ;
    - cell317 INVx1_ASAP7_75t_L + PLACED ( 14770 14050 ) N ;
    - cell318 INVx1_ASAP7_75t_L + PLACED ( 15580 14050 ) N ;
    - cell319 INVx1_ASAP7_75t_L + PLACED ( 16390 14050 ) N ;
    - cell320 INVx1_ASAP7_75t_L + PLACED ( 1000 14320 ) N ;
    - cell321 INVx1_ASAP7_75t_L + PLACED ( 1810 14320 ) N ;
    - cell322 INVx1_ASAP7_75t_L + PLACED ( 2620 14320 ) N ;
    - cell323 INVx1_ASAP7_75t_L + PLACED ( 3430 14320 ) N ;
    - cell324 INVx1_ASAP7_75t_L + PLACED ( 4240 14320 ) N ;
    - cell325 INVx1_ASAP7_75t_L + PLACED ( 5050 14320 ) N ;
    - cell326 INVx1_ASAP7_75t_L + PLACED ( 5860 14320 ) N ;
    - cell327 INVx1_ASAP7_75t_L + PLACED ( 6670 14320 ) N ;
    - cell328 INVx1_ASAP7_75t_L + PLACED ( 7480 14320 ) N ;
    - cell329 INVx1_ASAP7_75t_L + PLACED ( 8290 14320 ) N ;
    - cell330 INVx1_ASAP7_75t_L + PLACED ( 9100 14320 ) N ;
    - cell331 INVx1_ASAP7_75t_L + PLACED ( 9910 14320 ) N ;
    - cell332 INVx1_ASAP7_75t_L + PLACED ( 10720 14320 ) N ;
    - cell333 INVx1_ASAP7_75t_L + PLACED ( 11530 14320 ) N ;
    - cell334 INVx1_ASAP7_75t_L + PLACED ( 12340 14320 ) N ;
    - cell335 INVx1_ASAP7_75t_L + PLACED ( 13150 14320 ) N ;
    - cell336 INVx1_ASAP7_75t_L + PLACED ( 13960 14320 ) N ;
    - cell337 INVx1_ASAP7_75t_L + PLACED ( 14770 14320 ) N ;
    - cell338 INVx1_ASAP7_75t_L + PLACED ( 15580 14320 ) N ;
    - cell339 INVx1_ASAP7_75t_L + PLACED ( 16390 14320 ) N ;
    - cell340 INVx1_ASAP7_75t_L + PLACED ( 1000 14590 ) N ;
    - cell341 INVx1_ASAP7_75t_L + PLACED ( 1810 14590 ) N ;
    - cell342 INVx1_ASAP7_75t_L + PLACED ( 2620 14590 ) N ;
    - cell343 INVx1_ASAP7_75t_L + PLACED ( 3430 14590 ) N ;
    - cell344 INVx1_ASAP7_75t_L + PLACED ( 4240 14590 ) N ;
    - cell345 INVx1_ASAP7_75t_L + PLACED ( 5050 14590 ) N ;
    - cell346 INVx1_ASAP7_75t_L + PLACED ( 5860 14590 ) N ;
    - cell347 INVx1_ASAP7_75t_L + PLACED ( 6670 14590 ) N ;
    - cell348 INVx1_ASAP7_75t_L + PLACED ( 7480 14590 ) N ;
    - cell349 INVx1_ASAP7_75t_L + PLACED ( 8290 14590 ) N ;
    - cell350 INVx1_ASAP7_75t_L + PLACED ( 9100 14590 ) N ;
    - cell351 INVx1_ASAP7_75t_L + PLACED ( 9910 14590 ) N ;
    - cell352 INVx1_ASAP7_75t_L + PLACED ( 10720 14590 ) N ;
    - cell353 INVx1_ASAP7_75t_L + PLACED ( 11530 14590 ) N ;
    - cell354 INVx1_ASAP7_75t_L + PLACED ( 12340 14590 ) N ;
    - cell355 INVx1_ASAP7_75t_L + PLACED ( 13150 14590 ) N ;
    - cell356 INVx1_ASAP7_75t_L + PLACED ( 13960 14590 ) N ;
    - cell357 INVx1_ASAP7_75t_L + PLACED ( 14770 14590 ) N ;
    - cell358 INVx1_ASAP7_75t_L + PLACED ( 15580 14590 ) N ;
    - cell359 INVx1_ASAP7_75t_L + PLACED ( 16390 14590 ) N ;
    - cell360 INVx1_ASAP7_75t_L + PLACED ( 1000 14860 ) N ;
    - cell361 INVx1_ASAP7_75t_L + PLACED ( 1810 14860 ) N ;
    - cell362 INVx1_ASAP7_75t_L + PLACED ( 2620 14860 ) N ;
    - cell363 INVx1_ASAP7_75t_L + PLACED ( 3430 14860 ) N ;
    - cell364 INVx1_ASAP7_75t_L + PLACED ( 4240 14860 ) N ;
    - cell365 INVx1_ASAP7_75t_L + PLACED ( 5050 14860 ) N ;
    - cell366 INVx1_ASAP7_75t_L + PLACED ( 5860 14860 ) N ;
    - cell367 INVx1_ASAP7_75t_L + PLACED ( 6670 14860 ) N ;
    - cell368 INVx1_ASAP7_75t_L + PLACED ( 7480 14860 ) N ;
    - cell369 INVx1_ASAP7_75t_L + PLACED ( 8290 14860 ) N ;
    - cell370 INVx1_ASAP7_75t_L + PLACED ( 9100 14860 ) N ;
    - cell371 INVx1_ASAP7_75t_L + PLACED ( 9910 14860 ) N ;
    - cell372 INVx1_ASAP7_75t_L + PLACED ( 10720 14860 ) N ;
    - cell373 INVx1_ASAP7_75t_L + PLACED ( 11530 14860 ) N ;
    - cell374 INVx1_ASAP7_75t_L + PLACED ( 12340 14860 ) N ;
    - cell375 INVx1_ASAP7_75t_L + PLACED ( 13150 14860 ) N ;
    - cell376 INVx1_ASAP7_75t_L + PLACED ( 13960 14860 ) N ;
    - cell377 INVx1_ASAP7_75t_L + PLACED ( 14770 14860 ) N ;
    - cell378 INVx1_ASAP7_75t_L + PLACED ( 15580 14860 ) N ;
    - cell379 INVx1_ASAP7_75t_L + PLACED ( 16390 14860 ) N ;
    - cell380 INVx1_ASAP7_75t_L + PLACED ( 1000 15130 ) N ;
    - cell381 INVx1_ASAP7_75t_L + PLACED ( 1810 15130 ) N ;
    - cell382 INVx1_ASAP7_75t_L + PLACED ( 2620 15130 ) N ;
    - cell383 INVx1_ASAP7_75t_L + PLACED ( 3430 15130 ) N ;
    - cell384 INVx1_ASAP7_75t_L + PLACED ( 4240 15130 ) N ;
    - cell385 INVx1_ASAP7_75t_L + PLACED ( 5050 15130 ) N ;
    - cell386 INVx1_ASAP7_75t_L + PLACED ( 5860 15130 ) N ;
    - cell387 INVx1_ASAP7_75t_L + PLACED ( 6670 15130 ) N ;
    - cell388 INVx1_ASAP7_75t_L + PLACED ( 7480 15130 ) N ;
    - cell389 INVx1_ASAP7_75t_L + PLACED ( 8290 15130 ) N ;
    - cell390 INVx1_ASAP7_75t_L + PLACED ( 9100 15130 ) N ;
    - cell391 INVx1_ASAP7_75t_L + PLACED ( 9910 15130 ) N ;
    - cell392 INVx1_ASAP7_75t_L + PLACED ( 10720 15130 ) N ;
    - cell393 INVx1_ASAP7_75t_L + PLACED ( 11530 15130 ) N ;
    - cell394 INVx1_ASAP7_75t_L + PLACED ( 12340 15130 ) N ;
    - cell395 INVx1_ASAP7_75t_L + PLACED ( 13150 15130 ) N ;
    - cell396 INVx1_ASAP7_75t_L + PLACED ( 13960 15130 ) N ;
    - cell397 INVx1_ASAP7_75t_L + PLACED ( 14770 15130 ) N ;
    - cell398 INVx1_ASAP7_75t_L + PLACED ( 15580 15130 ) N ;
    - cell399 INVx1_ASAP7_75t_L + PLACED ( 16390 15130 ) N ;
    - cell400 INVx1_ASAP7_75t_L + PLACED ( 1000 15400 ) N ;
    - cell401 INVx1_ASAP7_75t_L + PLACED ( 1810 15400 ) N ;
    - cell402 INVx1_ASAP7_75t_L + PLACED ( 2620 15400 ) N ;
    - cell403 INVx1_ASAP7_75t_L + PLACED ( 3430 15400 ) N ;
    - cell404 INVx1_ASAP7_75t_L + PLACED ( 4240 15400 ) N ;
    - cell405 INVx1_ASAP7_75t_L + PLACED ( 5050 15400 ) N ;
    - cell406 INVx1_ASAP7_75t_L + PLACED ( 5860 15400 ) N ;
    - cell407 INVx1_ASAP7_75t_L + PLACED ( 6670 15400 ) N ;
    - cell408 INVx1_ASAP7_75t_L + PLACED ( 7480 15400 ) N ;
    - cell409 INVx1_ASAP7_75t_L + PLACED ( 8290 15400 ) N ;
    - cell410 INVx1_ASAP7_75t_L + PLACED ( 9100 15400 ) N ;
    - cell411 INVx1_ASAP7_75t_L + PLACED ( 9910 15400 ) N ;
    - cell412 INVx1_ASAP7_75t_L + PLACED ( 10720 15400 ) N ;
    - cell413 INVx1_ASAP7_75t_L + PLACED ( 11530 15400 ) N ;
    - cell414 INVx1_ASAP7_75t_L + PLACED ( 12340 15400 ) N ;
    - cell415 INVx1_ASAP7_75t_L + PLACED ( 13150 15400 ) N ;
    - cell416 INVx1_ASAP7_75t_L + PLACED ( 13960 15400 ) N ;
    - cell417 INVx1_ASAP7_75t_L + PLACED ( 14770 15400 ) N ;
    - cell418 INVx1_ASAP7_75t_L + PLACED ( 15580 15400 ) N ;
    - cell419 INVx1_ASAP7_75t_L + PLACED ( 16390 15400 ) N ;
    - cell420 INVx1_ASAP7_75t_L + PLACED ( 1000 15670 ) N ;
    - cell421 INVx1_ASAP7_75t_L + PLACED ( 1810 15670 ) N ;
    - cell422 INVx1_ASAP7_75t_L + PLACED ( 2620 15670 ) N ;
    - cell423 INVx1_ASAP7_75t_L + PLACED ( 3430 15670 ) N ;
    - cell424 INVx1_ASAP7_75t_L + PLACED ( 4240 15670 ) N ;
    - cell425 INVx1_ASAP7_75t_L + PLACED ( 5050 15670 ) N ;
    - cell426 INVx1_ASAP7_75t_L + PLACED ( 5860 15670 ) N ;
    - cell427 INVx1_ASAP7_75t_L + PLACED ( 6670 15670 ) N ;
    - cell428 INVx1_ASAP7_75t_L + PLACED ( 7480 15670 ) N ;
    - cell429 INVx1_ASAP7_75t_L + PLACED ( 8290 15670 ) N ;
    - cell430 INVx1_ASAP7_75t_L + PLACED ( 9100 15670 ) N ;
    - cell431 INVx1_ASAP7_75t_L + PLACED ( 9910 15670 ) N ;
    - cell432 INVx1_ASAP7_75t_L + PLACED ( 10720 15670 ) N ;
    - cell433 INVx1_ASAP7_75t_L + PLACED ( 11530 15670 ) N ;
    - cell434 INVx1_ASAP7_75t_L + PLACED ( 12340 15670 ) N ;
    - cell435 INVx1_ASAP7_75t_L + PLACED ( 13150 15670 ) N ;
    - cell436 INVx1_ASAP7_75t_L + PLACED ( 13960 15670 ) N ;
    - cell437 INVx1_ASAP7_75t_L + PLACED ( 14770 15670 ) N ;
    - cell438 INVx1_ASAP7_75t_L + PLACED ( 15580 15670 ) N ;
    - cell439 INVx1_ASAP7_75t_L + PLACED ( 16390 15670 ) N ;
    - cell440 INVx1_ASAP7_75t_L + PLACED ( 1000 15940 ) N ;
    - cell441 INVx1_ASAP7_75t_L + PLACED ( 1810 15940 ) N ;
    - cell442 INVx1_ASAP7_75t_L + PLACED ( 2620 15940 ) N ;
    - cell443 INVx1_ASAP7_75t_L + PLACED ( 3430 15940 ) N ;
    - cell444 INVx1_ASAP7_75t_L + PLACED ( 4240 15940 ) N ;
    - cell445 INVx1_ASAP7_75t_L + PLACED ( 5050 15940 ) N ;
    - cell446 INVx1_ASAP7_75t_L + PLACED ( 5860 15940 ) N ;
    - cell447 INVx1_ASAP7_75t_L + PLACED ( 6670 15940 ) N ;
    - cell448 INVx1_ASAP7_75t_L + PLACED ( 7480 15940 ) N ;
    - cell449 INVx1_ASAP7_75t_L + PLACED ( 8290 15940 ) N ;
    - cell450 INVx1_ASAP7_75t_L + PLACED ( 9100 15940 ) N ;
    - cell451 INVx1_ASAP7_75t_L + PLACED ( 9910 15940 ) N ;
    - cell452 INVx1_ASAP7_75t_L + PLACED ( 10720 15940 ) N ;
    - cell453 INVx1_ASAP7_75t_L + PLACED ( 11530 15940 ) N ;
    - cell454 INVx1_ASAP7_75t_L + PLACED ( 12340 15940 ) N ;
    - cell455 INVx1_ASAP7_75t_L + PLACED ( 13150 15940 ) N ;
    - cell456 INVx1_ASAP7_75t_L + PLACED ( 13960 15940 ) N ;
    - cell457 INVx1_ASAP7_75t_L + PLACED ( 14770 15940 ) N ;
    - cell458 INVx1_ASAP7_75t_L + PLACED ( 15580 15940 ) N ;
    - cell459 INVx1_ASAP7_75t_L + PLACED ( 16390 15940 ) N ;
    - cell460 INVx1_ASAP7_75t_L + PLACED ( 1000 16210 ) N ;
    - cell461 INVx1_ASAP7_75t_L + PLACED ( 1810 16210 ) N ;
    - cell462 INVx1_ASAP7_75t_L + PLACED ( 2620 16210 ) N ;
    - cell463 INVx1_ASAP7_75t_L + PLACED ( 3430 16210 ) N ;
    - cell464 INVx1_ASAP7_75t_L + PLACED ( 4240 16210 ) N ;
    - cell465 INVx1_ASAP7_75t_L + PLACED ( 5050 16210 ) N ;
    - cell466 INVx1_ASAP7_75t_L + PLACED ( 5860 16210 ) N ;
    - cell467 INVx1_ASAP7_75t_L + PLACED ( 6670 16210 ) N ;
    - cell468 INVx1_ASAP7_75t_L + PLACED ( 7480 16210 ) N ;
    - cell469 INVx1_ASAP7_75t_L + PLACED ( 8290 16210 ) N ;
    - cell470 INVx1_ASAP7_75t_L + PLACED ( 9100 16210 ) N ;
    - cell471 INVx1_ASAP7_75t_L + PLACED ( 9910 16210 ) N ;
    - cell472 INVx1_ASAP7_75t_L + PLACED ( 10720 16210 ) N ;
    - cell473 INVx1_ASAP7_75t_L + PLACED ( 11530 16210 ) N ;
    - cell474 INVx1_ASAP7_75t_L + PLACED ( 12340 16210 ) N ;
    - cell475 INVx1_ASAP7_75t_L + PLACED ( 13150 16210 ) N ;
    - cell476 INVx1_ASAP7_75t_L + PLACED ( 13960 16210 ) N ;
    - cell477 INVx1_ASAP7_75t_L + PLACED ( 14770 16210 ) N ;
    - cell478 INVx1_ASAP7_75t_L + PLACED ( 15580 16210 ) N ;
    - cell479 INVx1_ASAP7_75t_L + PLACED ( 16390 16210 ) N ;
    - cell480 INVx1_ASAP7_75t_L + PLACED ( 1000 16480 ) N ;
    - cell481 INVx1_ASAP7_75t_L + PLACED ( 1810 16480 ) N ;
    - cell482 INVx1_ASAP7_75t_L + PLACED ( 2620 16480 ) N ;
    - cell483 INVx1_ASAP7_75t_L + PLACED ( 3430 16480 ) N ;
    - cell484 INVx1_ASAP7_75t_L + PLACED ( 4240 16480 ) N ;
    - cell485 INVx1_ASAP7_75t_L + PLACED ( 5050 16480 ) N ;
    - cell486 INVx1_ASAP7_75t_L + PLACED ( 5860 16480 ) N ;
    - cell487 INVx1_ASAP7_75t_L + PLACED ( 6670 16480 ) N ;
    - cell488 INVx1_ASAP7_75t_L + PLACED ( 7480 16480 ) N ;
    - cell489 INVx1_ASAP7_75t_L + PLACED ( 8290 16480 ) N ;
    - cell490 INVx1_ASAP7_75t_L + PLACED ( 9100 16480 ) N ;
    - cell491 INVx1_ASAP7_75t_L + PLACED ( 9910 16480 ) N ;
    - cell492 INVx1_ASAP7_75t_L + PLACED ( 10720 16480 ) N ;
    - cell493 INVx1_ASAP7_75t_L + PLACED ( 11530 16480 ) N ;
    - cell494 INVx1_ASAP7_75t_L + PLACED ( 12340 16480 ) N ;
    - cell495 INVx1_ASAP7_75t_L + PLACED ( 13150 16480 ) N ;
    - cell496 INVx1_ASAP7_75t_L + PLACED ( 13960 16480 ) N ;
    - cell497 INVx1_ASAP7_75t_L + PLACED ( 14770 16480 ) N ;
    - cell498 INVx1_ASAP7_75t_L + PLACED ( 15580 16480 ) N ;
    - cell499 INVx1_ASAP7_75t_L + PLACED ( 16390 16480 ) N ;
    - cell500 INVx1_ASAP7_75t_L + PLACED ( 1000 16750 ) N ;
    - cell501 INVx1_ASAP7_75t_L + PLACED ( 1810 16750 ) N ;
    - cell502 INVx1_ASAP7_75t_L + PLACED ( 2620 16750 ) N ;
    - cell503 INVx1_ASAP7_75t_L + PLACED ( 3430 16750 ) N ;
    - cell504 INVx1_ASAP7_75t_L + PLACED ( 4240 16750 ) N ;
    - cell505 INVx1_ASAP7_75t_L + PLACED ( 5050 16750 ) N ;
    - cell506 INVx1_ASAP7_75t_L + PLACED ( 5860 16750 ) N ;
    - cell507 INVx1_ASAP7_75t_L + PLACED ( 6670 16750 ) N ;
    - cell508 INVx1_ASAP7_75t_L + PLACED ( 7480 16750 ) N ;
    - cell509 INVx1_ASAP7_75t_L + PLACED ( 8290 16750 ) N ;
    - cell510 INVx1_ASAP7_75t_L + PLACED ( 9100 16750 ) N ;
    - cell511 INVx1_ASAP7_75t_L + PLACED ( 9910 16750 ) N ;
    - cell512 INVx1_ASAP7_75t_L + PLACED ( 10720 16750 ) N ;
    - cell513 INVx1_ASAP7_75t_L + PLACED ( 11530 16750 ) N ;
    - cell514 INVx1_ASAP7_75t_L + PLACED ( 12340 16750 ) N ;
    - cell515 INVx1_ASAP7_75t_L + PLACED ( 13150 16750 ) N ;
    - cell516 INVx1_ASAP7_75t_L + PLACED ( 13960 16750 ) N ;
    - cell517 INVx1_ASAP7_75t_L + PLACED ( 14770 16750 ) N ;
    - cell518 INVx1_ASAP7_75t_L + PLACED ( 15580 16750 ) N ;
    - cell519 INVx1_ASAP7_75t_L + PLACED ( 16390 16750 ) N ;
    - cell520 INVx1_ASAP7_75t_L + PLACED ( 1000 17020 ) N ;
    - cell521 INVx1_ASAP7_75t_L + PLACED ( 1810 17020 ) N ;
    - cell522 INVx1_ASAP7_75t_L + PLACED ( 2620 17020 ) N ;
    - cell523 INVx1_ASAP7_75t_L + PLACED ( 3430 17020 ) N ;
    - cell524 INVx1_ASAP7_75t_L + PLACED ( 4240 17020 ) N ;
    - cell525 INVx1_ASAP7_75t_L + PLACED ( 5050 17020 ) N ;
    - cell526 INVx1_ASAP7_75t_L + PLACED ( 5860 17020 ) N ;
    - cell527 INVx1_ASAP7_75t_L + PLACED ( 6670 17020 ) N ;
    - cell528 INVx1_ASAP7_75t_L + PLACED ( 7480 17020 ) N ;
    - cell529 INVx1_ASAP7_75t_L + PLACED ( 8290 17020 ) N ;
    - cell530 INVx1_ASAP7_75t_L + PLACED ( 9100 17020 ) N ;
    - cell531 INVx1_ASAP7_75t_L + PLACED ( 9910 17020 ) N ;
    - cell532 INVx1_ASAP7_75t_L + PLACED ( 10720 17020 ) N ;
    - cell533 INVx1_ASAP7_75t_L + PLACED ( 11530 17020 ) N ;
    - cell534 INVx1_ASAP7_75t_L + PLACED ( 12340 17020 ) N ;
    - cell535 INVx1_ASAP7_75t_L + PLACED ( 13150 17020 ) N ;
    - cell536 INVx1_ASAP7_75t_L + PLACED ( 13960 17020 ) N ;
    - cell537 INVx1_ASAP7_75t_L + PLACED ( 14770 17020 ) N ;
    - cell538 INVx1_ASAP7_75t_L + PLACED ( 15580 17020 ) N ;
    - cell539 INVx1_ASAP7_75t_L + PLACED ( 16390 17020 ) N ;
    - cell540 INVx1_ASAP7_75t_L + PLACED ( 1000 17290 ) N ;
    - cell541 INVx1_ASAP7_75t_L + PLACED ( 1810 17290 ) N ;
    - cell542 INVx1_ASAP7_75t_L + PLACED ( 2620 17290 ) N ;
    - cell543 INVx1_ASAP7_75t_L + PLACED ( 3430 17290 ) N ;
    - cell544 INVx1_ASAP7_75t_L + PLACED ( 4240 17290 ) N ;
    - cell545 INVx1_ASAP7_75t_L + PLACED ( 5050 17290 ) N ;
    - cell546 INVx1_ASAP7_75t_L + PLACED ( 5860 17290 ) N ;
    - cell547 INVx1_ASAP7_75t_L + PLACED ( 6670 17290 ) N ;
    - cell548 INVx1_ASAP7_75t_L + PLACED ( 7480 17290 ) N ;
    - cell549 INVx1_ASAP7_75t_L + PLACED ( 8290 17290 ) N ;
    - cell550 INVx1_ASAP7_75t_L + PLACED ( 9100 17290 ) N ;
    - cell551 INVx1_ASAP7_75t_L + PLACED ( 9910 17290 ) N ;
    - cell552 INVx1_ASAP7_75t_L + PLACED ( 10720 17290 ) N ;
    - cell553 INVx1_ASAP7_75t_L + PLACED ( 11530 17290 ) N ;
    - cell554 INVx1_ASAP7_75t_L + PLACED ( 12340 17290 ) N ;
    - cell555 INVx1_ASAP7_75t_L + PLACED ( 13150 17290 ) N ;
    - cell556 INVx1_ASAP7_75t_L + PLACED ( 13960 17290 ) N ;
    - cell557 INVx1_ASAP7_75t_L + PLACED ( 14770 17290 ) N ;
    - cell558 INVx1_ASAP7_75t_L + PLACED ( 15580 17290 ) N ;
    - cell559 INVx1_ASAP7_75t_L + PLACED ( 16390 17290 ) N ;
    - cell560 INVx1_ASAP7_75t_L + PLACED ( 1000 17560 ) N ;
    - cell561 INVx1_ASAP7_75t_L + PLACED ( 1810 17560 ) N ;
    - cell562 INVx1_ASAP7_75t_L + PLACED ( 2620 17560 ) N ;
    - cell563 INVx1_ASAP7_75t_L + PLACED ( 3430 17560 ) N ;
    - cell564 INVx1_ASAP7_75t_L + PLACED ( 4240 17560 ) N ;
    - cell565 INVx1_ASAP7_75t_L + PLACED ( 5050 17560 ) N ;
    - cell566 INVx1_ASAP7_75t_L + PLACED ( 5860 17560 ) N ;
    - cell567 INVx1_ASAP7_75t_L + PLACED ( 6670 17560 ) N ;
    - cell568 INVx1_ASAP7_75t_L + PLACED ( 7480 17560 ) N ;
    - cell569 INVx1_ASAP7_75t_L + PLACED ( 8290 17560 ) N ;
    - cell570 INVx1_ASAP7_75t_L + PLACED ( 9100 17560 ) N ;
    - cell571 INVx1_ASAP7_75t_L + PLACED ( 9910 17560 ) N ;
    - cell572 INVx1_ASAP7_75t_L + PLACED ( 10720 17560 ) N ;
    - cell573 INVx1_ASAP7_75t_L + PLACED ( 11530 17560 ) N ;
    - cell574 INVx1_ASAP7_75t_L + PLACED ( 12340 17560 ) N ;
    - cell575 INVx1_ASAP7_75t_L + PLACED ( 13150 17560 ) N ;
    - cell576 INVx1_ASAP7_75t_L + PLACED ( 13960 17560 ) N ;
    - cell577 INVx1_ASAP7_75t_L + PLACED ( 14770 17560 ) N ;
    - cell578 INVx1_ASAP7_75t_L + PLACED ( 15580 17560 ) N ;
    - cell579 INVx1_ASAP7_75t_L + PLACED ( 16390 17560 ) N ;
    - cell580 INVx1_ASAP7_75t_L + PLACED ( 1000 17830 ) N ;
    - cell581 INVx1_ASAP7_75t_L + PLACED ( 1810 17830 ) N ;
    - cell582 INVx1_ASAP7_75t_L + PLACED ( 2620 17830 ) N ;
    - cell583 INVx1_ASAP7_75t_L + PLACED ( 3430 17830 ) N ;
    - cell584 INVx1_ASAP7_75t_L + PLACED ( 4240 17830 ) N ;
    - cell585 INVx1_ASAP7_75t_L + PLACED ( 5050 17830 ) N ;
    - cell586 INVx1_ASAP7_75t_L + PLACED ( 5860 17830 ) N ;
    - cell587 INVx1_ASAP7_75t_L + PLACED ( 6670 17830 ) N ;
    - cell588 INVx1_ASAP7_75t_L + PLACED ( 7480 17830 ) N ;
    - cell589 INVx1_ASAP7_75t_L + PLACED ( 8290 17830 ) N ;
    - cell590 INVx1_ASAP7_75t_L + PLACED ( 9100 17830 ) N ;
    - cell591 INVx1_ASAP7_75t_L + PLACED ( 9910 17830 ) N ;
    - cell592 INVx1_ASAP7_75t_L + PLACED ( 10720 17830 ) N ;
    - cell593 INVx1_ASAP7_75t_L + PLACED ( 11530 17830 ) N ;
    - cell594 INVx1_ASAP7_75t_L + PLACED ( 12340 17830 ) N ;
    - cell595 INVx1_ASAP7_75t_L + PLACED ( 13150 17830 ) N ;
    - cell596 INVx1_ASAP7_75t_L + PLACED ( 13960 17830 ) N ;
    - cell597 INVx1_ASAP7_75t_L + PLACED ( 14770 17830 ) N ;
    - cell598 INVx1_ASAP7_75t_L + PLACED ( 15580 17830 ) N ;
    - cell599 INVx1_ASAP7_75t_L + PLACED ( 16390 17830 ) N ;
END COMPONENTS

END DESIGN
