VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vcap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 619200 472500 ) ;
ROW ROW_0 CoreSite 9600 11340 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 15120 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 9600 18900 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 9600 22680 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 9600 26460 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 9600 30240 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 9600 34020 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 9600 37800 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 9600 41580 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 9600 45360 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 9600 49140 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 9600 52920 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 9600 56700 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 9600 60480 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 9600 64260 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 9600 68040 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 9600 71820 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 9600 75600 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 9600 79380 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 9600 83160 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 9600 86940 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 9600 90720 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 9600 94500 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 9600 98280 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 9600 102060 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 9600 105840 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 9600 109620 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 9600 113400 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 9600 117180 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 9600 120960 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 9600 124740 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 9600 128520 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 9600 132300 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 9600 136080 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 9600 139860 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 9600 143640 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 9600 147420 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 9600 151200 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 9600 154980 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 9600 158760 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 9600 162540 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 9600 166320 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 9600 170100 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 9600 173880 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 9600 177660 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 9600 181440 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 9600 185220 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 9600 189000 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 9600 192780 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 9600 196560 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 9600 200340 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 9600 204120 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 9600 207900 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 9600 211680 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 9600 215460 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 9600 219240 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 9600 223020 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 9600 226800 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 9600 230580 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 9600 234360 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 9600 238140 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 9600 241920 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 9600 245700 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 9600 249480 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 9600 253260 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 9600 257040 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_67_1 CoreSite 9600 264600 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_68_1 CoreSite 9600 268380 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_69_1 CoreSite 9600 272160 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_70_1 CoreSite 9600 275940 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_71_1 CoreSite 9600 279720 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_72_1 CoreSite 9600 283500 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_73_1 CoreSite 9600 287280 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_74_1 CoreSite 9600 291060 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_75_1 CoreSite 9600 294840 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_76_1 CoreSite 9600 298620 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_77_1 CoreSite 9600 302400 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_78_1 CoreSite 9600 306180 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_79_1 CoreSite 9600 309960 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_80_1 CoreSite 9600 313740 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_81_1 CoreSite 9600 317520 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_82_1 CoreSite 9600 321300 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_83_1 CoreSite 9600 325080 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_84_1 CoreSite 9600 328860 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_85_1 CoreSite 9600 332640 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_86_1 CoreSite 9600 336420 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_87_1 CoreSite 9600 340200 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_88_1 CoreSite 9600 343980 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_89_1 CoreSite 9600 347760 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_90_1 CoreSite 9600 351540 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_91_1 CoreSite 9600 355320 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_92_1 CoreSite 9600 359100 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_93_1 CoreSite 9600 362880 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_94_1 CoreSite 9600 366660 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_95_1 CoreSite 9600 370440 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_96_1 CoreSite 9600 374220 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_97_1 CoreSite 9600 378000 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_98_1 CoreSite 9600 381780 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_99_1 CoreSite 9600 385560 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_100_1 CoreSite 9600 389340 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_101_1 CoreSite 9600 393120 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_102_1 CoreSite 9600 396900 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_103_1 CoreSite 9600 400680 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_104_1 CoreSite 9600 404460 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_105_1 CoreSite 9600 408240 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_106_1 CoreSite 9600 412020 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_107_1 CoreSite 9600 415800 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_108_1 CoreSite 9600 419580 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_109_1 CoreSite 9600 423360 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_110_1 CoreSite 9600 427140 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_111_1 CoreSite 9600 430920 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_112_1 CoreSite 9600 434700 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_113_1 CoreSite 9600 438480 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_114_1 CoreSite 9600 442260 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_115_1 CoreSite 9600 446040 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_116_1 CoreSite 9600 449820 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_117_1 CoreSite 9600 453600 FS DO 198 BY 1 STEP 480 0 ;
ROW ROW_118_1 CoreSite 9600 457380 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_66_1 CoreSite 9600 260820 N DO 198 BY 1 STEP 480 0 ;
ROW ROW_66_2 CoreSite 531360 260820 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_67_2 CoreSite 531360 264600 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_68_2 CoreSite 531360 268380 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_69_2 CoreSite 531360 272160 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_70_2 CoreSite 531360 275940 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_71_2 CoreSite 531360 279720 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_72_2 CoreSite 531360 283500 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_73_2 CoreSite 531360 287280 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_74_2 CoreSite 531360 291060 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_75_2 CoreSite 531360 294840 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_76_2 CoreSite 531360 298620 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_77_2 CoreSite 531360 302400 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_78_2 CoreSite 531360 306180 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_79_2 CoreSite 531360 309960 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_80_2 CoreSite 531360 313740 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_81_2 CoreSite 531360 317520 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_82_2 CoreSite 531360 321300 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_83_2 CoreSite 531360 325080 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_84_2 CoreSite 531360 328860 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_85_2 CoreSite 531360 332640 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_86_2 CoreSite 531360 336420 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_87_2 CoreSite 531360 340200 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_88_2 CoreSite 531360 343980 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_89_2 CoreSite 531360 347760 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_90_2 CoreSite 531360 351540 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_91_2 CoreSite 531360 355320 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_92_2 CoreSite 531360 359100 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_93_2 CoreSite 531360 362880 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_94_2 CoreSite 531360 366660 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_95_2 CoreSite 531360 370440 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_96_2 CoreSite 531360 374220 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_97_2 CoreSite 531360 378000 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_98_2 CoreSite 531360 381780 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_99_2 CoreSite 531360 385560 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_100_2 CoreSite 531360 389340 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_101_2 CoreSite 531360 393120 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_102_2 CoreSite 531360 396900 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_103_2 CoreSite 531360 400680 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_104_2 CoreSite 531360 404460 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_105_2 CoreSite 531360 408240 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_106_2 CoreSite 531360 412020 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_107_2 CoreSite 531360 415800 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_108_2 CoreSite 531360 419580 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_109_2 CoreSite 531360 423360 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_110_2 CoreSite 531360 427140 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_111_2 CoreSite 531360 430920 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_112_2 CoreSite 531360 434700 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_113_2 CoreSite 531360 438480 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_114_2 CoreSite 531360 442260 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_115_2 CoreSite 531360 446040 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_116_2 CoreSite 531360 449820 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_117_2 CoreSite 531360 453600 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_118_2 CoreSite 531360 457380 N DO 163 BY 1 STEP 480 0 ;
COMPONENTS 265 ;
    - spare_0_0_and2_0 sg13g2_and2_1 + FIXED ( 77280 86940 ) N ;
    - spare_0_0_and2_1 sg13g2_and2_1 + FIXED ( 79680 86940 ) N ;
    - spare_0_0_buf4 sg13g2_buf_4 + FIXED ( 93120 86940 ) N ;
    - spare_0_0_flop_0 sg13g2_dfrbpq_1 + FIXED ( 69600 83160 ) FS ;
    - spare_0_0_flop_1 sg13g2_dfrbpq_1 + FIXED ( 86400 83160 ) FS ;
    - spare_0_0_inv sg13g2_inv_1 + FIXED ( 91680 86940 ) N ;
    - spare_0_0_mux2 sg13g2_mux2_1 + FIXED ( 86880 86940 ) N ;
    - spare_0_0_nand2_0 sg13g2_nand2_1 + FIXED ( 69600 86940 ) N ;
    - spare_0_0_nand2_1 sg13g2_nand2_1 + FIXED ( 71520 86940 ) N ;
    - spare_0_0_nor2_0 sg13g2_nor2_1 + FIXED ( 73440 86940 ) N ;
    - spare_0_0_nor2_1 sg13g2_nor2_1 + FIXED ( 75360 86940 ) N ;
    - spare_0_0_or2_0 sg13g2_or2_1 + FIXED ( 82080 86940 ) N ;
    - spare_0_0_or2_1 sg13g2_or2_1 + FIXED ( 84480 86940 ) N ;
    - spare_0_0_tiehi sg13g2_tiehi + FIXED ( 82560 83160 ) FS ;
    - spare_0_0_tielo sg13g2_tielo + FIXED ( 84480 83160 ) FS ;
    - spare_0_1_and2_0 sg13g2_and2_1 + FIXED ( 77280 234360 ) FS ;
    - spare_0_1_and2_1 sg13g2_and2_1 + FIXED ( 79680 234360 ) FS ;
    - spare_0_1_buf4 sg13g2_buf_4 + FIXED ( 93120 234360 ) FS ;
    - spare_0_1_flop_0 sg13g2_dfrbpq_1 + FIXED ( 69600 230580 ) N ;
    - spare_0_1_flop_1 sg13g2_dfrbpq_1 + FIXED ( 86400 230580 ) N ;
    - spare_0_1_inv sg13g2_inv_1 + FIXED ( 91680 234360 ) FS ;
    - spare_0_1_mux2 sg13g2_mux2_1 + FIXED ( 86880 234360 ) FS ;
    - spare_0_1_nand2_0 sg13g2_nand2_1 + FIXED ( 69600 234360 ) FS ;
    - spare_0_1_nand2_1 sg13g2_nand2_1 + FIXED ( 71520 234360 ) FS ;
    - spare_0_1_nor2_0 sg13g2_nor2_1 + FIXED ( 73440 234360 ) FS ;
    - spare_0_1_nor2_1 sg13g2_nor2_1 + FIXED ( 75360 234360 ) FS ;
    - spare_0_1_or2_0 sg13g2_or2_1 + FIXED ( 82080 234360 ) FS ;
    - spare_0_1_or2_1 sg13g2_or2_1 + FIXED ( 84480 234360 ) FS ;
    - spare_0_1_tiehi sg13g2_tiehi + FIXED ( 82560 230580 ) N ;
    - spare_0_1_tielo sg13g2_tielo + FIXED ( 84480 230580 ) N ;
    - spare_0_2_and2_0 sg13g2_and2_1 + FIXED ( 77280 385560 ) FS ;
    - spare_0_2_and2_1 sg13g2_and2_1 + FIXED ( 79680 385560 ) FS ;
    - spare_0_2_buf4 sg13g2_buf_4 + FIXED ( 105280 393120 ) FS ;
    - spare_0_2_flop_0 sg13g2_dfrbpq_1 + FIXED ( 69600 381780 ) N ;
    - spare_0_2_flop_1 sg13g2_dfrbpq_1 + FIXED ( 86400 381780 ) N ;
    - spare_0_2_inv sg13g2_inv_1 + FIXED ( 105280 385560 ) FS ;
    - spare_0_2_mux2 sg13g2_mux2_1 + FIXED ( 86880 385560 ) FS ;
    - spare_0_2_nand2_0 sg13g2_nand2_1 + FIXED ( 69600 385560 ) FS ;
    - spare_0_2_nand2_1 sg13g2_nand2_1 + FIXED ( 71520 385560 ) FS ;
    - spare_0_2_nor2_0 sg13g2_nor2_1 + FIXED ( 73440 385560 ) FS ;
    - spare_0_2_nor2_1 sg13g2_nor2_1 + FIXED ( 75360 385560 ) FS ;
    - spare_0_2_or2_0 sg13g2_or2_1 + FIXED ( 82080 385560 ) FS ;
    - spare_0_2_or2_1 sg13g2_or2_1 + FIXED ( 84480 385560 ) FS ;
    - spare_0_2_tiehi sg13g2_tiehi + FIXED ( 82560 381780 ) N ;
    - spare_0_2_tielo sg13g2_tielo + FIXED ( 84480 381780 ) N ;
    - spare_1_0_and2_0 sg13g2_and2_1 + FIXED ( 227520 86940 ) N ;
    - spare_1_0_and2_1 sg13g2_and2_1 + FIXED ( 229920 86940 ) N ;
    - spare_1_0_buf4 sg13g2_buf_4 + FIXED ( 243360 86940 ) N ;
    - spare_1_0_flop_0 sg13g2_dfrbpq_1 + FIXED ( 219840 83160 ) FS ;
    - spare_1_0_flop_1 sg13g2_dfrbpq_1 + FIXED ( 236640 83160 ) FS ;
    - spare_1_0_inv sg13g2_inv_1 + FIXED ( 241920 86940 ) N ;
    - spare_1_0_mux2 sg13g2_mux2_1 + FIXED ( 237120 86940 ) N ;
    - spare_1_0_nand2_0 sg13g2_nand2_1 + FIXED ( 219840 86940 ) N ;
    - spare_1_0_nand2_1 sg13g2_nand2_1 + FIXED ( 221760 86940 ) N ;
    - spare_1_0_nor2_0 sg13g2_nor2_1 + FIXED ( 223680 86940 ) N ;
    - spare_1_0_nor2_1 sg13g2_nor2_1 + FIXED ( 225600 86940 ) N ;
    - spare_1_0_or2_0 sg13g2_or2_1 + FIXED ( 232320 86940 ) N ;
    - spare_1_0_or2_1 sg13g2_or2_1 + FIXED ( 234720 86940 ) N ;
    - spare_1_0_tiehi sg13g2_tiehi + FIXED ( 232800 83160 ) FS ;
    - spare_1_0_tielo sg13g2_tielo + FIXED ( 234720 83160 ) FS ;
    - spare_1_1_and2_0 sg13g2_and2_1 + FIXED ( 227520 234360 ) FS ;
    - spare_1_1_and2_1 sg13g2_and2_1 + FIXED ( 229920 234360 ) FS ;
    - spare_1_1_buf4 sg13g2_buf_4 + FIXED ( 243360 234360 ) FS ;
    - spare_1_1_flop_0 sg13g2_dfrbpq_1 + FIXED ( 219840 230580 ) N ;
    - spare_1_1_flop_1 sg13g2_dfrbpq_1 + FIXED ( 236640 230580 ) N ;
    - spare_1_1_inv sg13g2_inv_1 + FIXED ( 241920 234360 ) FS ;
    - spare_1_1_mux2 sg13g2_mux2_1 + FIXED ( 237120 234360 ) FS ;
    - spare_1_1_nand2_0 sg13g2_nand2_1 + FIXED ( 219840 234360 ) FS ;
    - spare_1_1_nand2_1 sg13g2_nand2_1 + FIXED ( 221760 234360 ) FS ;
    - spare_1_1_nor2_0 sg13g2_nor2_1 + FIXED ( 223680 234360 ) FS ;
    - spare_1_1_nor2_1 sg13g2_nor2_1 + FIXED ( 225600 234360 ) FS ;
    - spare_1_1_or2_0 sg13g2_or2_1 + FIXED ( 232320 234360 ) FS ;
    - spare_1_1_or2_1 sg13g2_or2_1 + FIXED ( 234720 234360 ) FS ;
    - spare_1_1_tiehi sg13g2_tiehi + FIXED ( 232800 230580 ) N ;
    - spare_1_1_tielo sg13g2_tielo + FIXED ( 234720 230580 ) N ;
    - spare_2_0_and2_0 sg13g2_and2_1 + FIXED ( 377280 86940 ) N ;
    - spare_2_0_and2_1 sg13g2_and2_1 + FIXED ( 379680 86940 ) N ;
    - spare_2_0_buf4 sg13g2_buf_4 + FIXED ( 393120 86940 ) N ;
    - spare_2_0_flop_0 sg13g2_dfrbpq_1 + FIXED ( 369600 83160 ) FS ;
    - spare_2_0_inv sg13g2_inv_1 + FIXED ( 391680 86940 ) N ;
    - spare_2_0_mux2 sg13g2_mux2_1 + FIXED ( 386880 86940 ) N ;
    - spare_2_0_nand2_0 sg13g2_nand2_1 + FIXED ( 369600 86940 ) N ;
    - spare_2_0_nand2_1 sg13g2_nand2_1 + FIXED ( 371520 86940 ) N ;
    - spare_2_0_nor2_0 sg13g2_nor2_1 + FIXED ( 373440 86940 ) N ;
    - spare_2_0_nor2_1 sg13g2_nor2_1 + FIXED ( 375360 86940 ) N ;
    - spare_2_0_or2_0 sg13g2_or2_1 + FIXED ( 382080 86940 ) N ;
    - spare_2_0_or2_1 sg13g2_or2_1 + FIXED ( 384480 86940 ) N ;
    - spare_2_0_tiehi sg13g2_tiehi + FIXED ( 382560 83160 ) FS ;
    - spare_2_0_tielo sg13g2_tielo + FIXED ( 384480 83160 ) FS ;
    - spare_2_1_and2_0 sg13g2_and2_1 + FIXED ( 377280 234360 ) FS ;
    - spare_2_1_and2_1 sg13g2_and2_1 + FIXED ( 379680 234360 ) FS ;
    - spare_2_1_buf4 sg13g2_buf_4 + FIXED ( 393120 234360 ) FS ;
    - spare_2_1_flop_0 sg13g2_dfrbpq_1 + FIXED ( 369600 230580 ) N ;
    - spare_2_1_flop_1 sg13g2_dfrbpq_1 + FIXED ( 386400 230580 ) N ;
    - spare_2_1_inv sg13g2_inv_1 + FIXED ( 391680 234360 ) FS ;
    - spare_2_1_mux2 sg13g2_mux2_1 + FIXED ( 386880 234360 ) FS ;
    - spare_2_1_nand2_0 sg13g2_nand2_1 + FIXED ( 369600 234360 ) FS ;
    - spare_2_1_nand2_1 sg13g2_nand2_1 + FIXED ( 371520 234360 ) FS ;
    - spare_2_1_nor2_0 sg13g2_nor2_1 + FIXED ( 373440 234360 ) FS ;
    - spare_2_1_nor2_1 sg13g2_nor2_1 + FIXED ( 375360 234360 ) FS ;
    - spare_2_1_or2_0 sg13g2_or2_1 + FIXED ( 382080 234360 ) FS ;
    - spare_2_1_or2_1 sg13g2_or2_1 + FIXED ( 384480 234360 ) FS ;
    - spare_2_1_tiehi sg13g2_tiehi + FIXED ( 382560 230580 ) N ;
    - spare_2_1_tielo sg13g2_tielo + FIXED ( 384480 230580 ) N ;
    - spare_3_0_and2_0 sg13g2_and2_1 + FIXED ( 527520 86940 ) N ;
    - spare_3_0_and2_1 sg13g2_and2_1 + FIXED ( 529920 86940 ) N ;
    - spare_3_0_buf4 sg13g2_buf_4 + FIXED ( 543360 86940 ) N ;
    - spare_3_0_flop_0 sg13g2_dfrbpq_1 + FIXED ( 519840 83160 ) FS ;
    - spare_3_0_flop_1 sg13g2_dfrbpq_1 + FIXED ( 536640 83160 ) FS ;
    - spare_3_0_inv sg13g2_inv_1 + FIXED ( 541920 86940 ) N ;
    - spare_3_0_mux2 sg13g2_mux2_1 + FIXED ( 537120 86940 ) N ;
    - spare_3_0_nand2_0 sg13g2_nand2_1 + FIXED ( 519840 86940 ) N ;
    - spare_3_0_nand2_1 sg13g2_nand2_1 + FIXED ( 521760 86940 ) N ;
    - spare_3_0_nor2_0 sg13g2_nor2_1 + FIXED ( 523680 86940 ) N ;
    - spare_3_0_nor2_1 sg13g2_nor2_1 + FIXED ( 525600 86940 ) N ;
    - spare_3_0_or2_0 sg13g2_or2_1 + FIXED ( 532320 86940 ) N ;
    - spare_3_0_or2_1 sg13g2_or2_1 + FIXED ( 534720 86940 ) N ;
    - spare_3_0_tiehi sg13g2_tiehi + FIXED ( 532800 83160 ) FS ;
    - spare_3_0_tielo sg13g2_tielo + FIXED ( 534720 83160 ) FS ;
    - spare_3_1_and2_0 sg13g2_and2_1 + FIXED ( 527520 234360 ) FS ;
    - spare_3_1_and2_1 sg13g2_and2_1 + FIXED ( 529920 234360 ) FS ;
    - spare_3_1_buf4 sg13g2_buf_4 + FIXED ( 543360 234360 ) FS ;
    - spare_3_1_flop_0 sg13g2_dfrbpq_1 + FIXED ( 519840 230580 ) N ;
    - spare_3_1_flop_1 sg13g2_dfrbpq_1 + FIXED ( 536640 230580 ) N ;
    - spare_3_1_inv sg13g2_inv_1 + FIXED ( 541920 234360 ) FS ;
    - spare_3_1_mux2 sg13g2_mux2_1 + FIXED ( 537120 234360 ) FS ;
    - spare_3_1_nand2_0 sg13g2_nand2_1 + FIXED ( 519840 234360 ) FS ;
    - spare_3_1_nand2_1 sg13g2_nand2_1 + FIXED ( 521760 234360 ) FS ;
    - spare_3_1_nor2_0 sg13g2_nor2_1 + FIXED ( 523680 234360 ) FS ;
    - spare_3_1_nor2_1 sg13g2_nor2_1 + FIXED ( 525600 234360 ) FS ;
    - spare_3_1_or2_0 sg13g2_or2_1 + FIXED ( 532320 234360 ) FS ;
    - spare_3_1_or2_1 sg13g2_or2_1 + FIXED ( 534720 234360 ) FS ;
    - spare_3_1_tiehi sg13g2_tiehi + FIXED ( 532800 230580 ) N ;
    - spare_3_1_tielo sg13g2_tielo + FIXED ( 534720 230580 ) N ;
    - spare_3_2_and2_0 sg13g2_and2_1 + FIXED ( 539040 385560 ) FS ;
    - spare_3_2_and2_1 sg13g2_and2_1 + FIXED ( 541440 385560 ) FS ;
    - spare_3_2_buf4 sg13g2_buf_4 + FIXED ( 554880 385560 ) FS ;
    - spare_3_2_flop_0 sg13g2_dfrbpq_1 + FIXED ( 531360 381780 ) N ;
    - spare_3_2_flop_1 sg13g2_dfrbpq_1 + FIXED ( 548160 381780 ) N ;
    - spare_3_2_inv sg13g2_inv_1 + FIXED ( 553440 385560 ) FS ;
    - spare_3_2_mux2 sg13g2_mux2_1 + FIXED ( 548640 385560 ) FS ;
    - spare_3_2_nand2_0 sg13g2_nand2_1 + FIXED ( 531360 385560 ) FS ;
    - spare_3_2_nand2_1 sg13g2_nand2_1 + FIXED ( 533280 385560 ) FS ;
    - spare_3_2_nor2_0 sg13g2_nor2_1 + FIXED ( 535200 385560 ) FS ;
    - spare_3_2_nor2_1 sg13g2_nor2_1 + FIXED ( 537120 385560 ) FS ;
    - spare_3_2_or2_0 sg13g2_or2_1 + FIXED ( 543840 385560 ) FS ;
    - spare_3_2_or2_1 sg13g2_or2_1 + FIXED ( 546240 385560 ) FS ;
    - spare_3_2_tiehi sg13g2_tiehi + FIXED ( 544320 381780 ) N ;
    - spare_3_2_tielo sg13g2_tielo + FIXED ( 546240 381780 ) N ;
    - spare_mbist_0_and2_0 sg13g2_and2_1 + FIXED ( 234720 211680 ) FS ;
    - spare_mbist_0_and2_1 sg13g2_and2_1 + FIXED ( 237120 211680 ) FS ;
    - spare_mbist_0_buf4 sg13g2_buf_4 + FIXED ( 250560 211680 ) FS ;
    - spare_mbist_0_flop_0 sg13g2_dfrbpq_1 + FIXED ( 227040 207900 ) N ;
    - spare_mbist_0_flop_1 sg13g2_dfrbpq_1 + FIXED ( 243840 207900 ) N ;
    - spare_mbist_0_inv sg13g2_inv_1 + FIXED ( 249120 211680 ) FS ;
    - spare_mbist_0_mux2 sg13g2_mux2_1 + FIXED ( 244320 211680 ) FS ;
    - spare_mbist_0_nand2_0 sg13g2_nand2_1 + FIXED ( 227040 211680 ) FS ;
    - spare_mbist_0_nand2_1 sg13g2_nand2_1 + FIXED ( 228960 211680 ) FS ;
    - spare_mbist_0_nor2_0 sg13g2_nor2_1 + FIXED ( 230880 211680 ) FS ;
    - spare_mbist_0_nor2_1 sg13g2_nor2_1 + FIXED ( 232800 211680 ) FS ;
    - spare_mbist_0_or2_0 sg13g2_or2_1 + FIXED ( 239520 211680 ) FS ;
    - spare_mbist_0_or2_1 sg13g2_or2_1 + FIXED ( 241920 211680 ) FS ;
    - spare_mbist_0_tiehi sg13g2_tiehi + FIXED ( 240000 207900 ) N ;
    - spare_mbist_0_tielo sg13g2_tielo + FIXED ( 241920 207900 ) N ;
    - spare_mbist_1_and2_0 sg13g2_and2_1 + FIXED ( 234720 162540 ) N ;
    - spare_mbist_1_and2_1 sg13g2_and2_1 + FIXED ( 237120 162540 ) N ;
    - spare_mbist_1_buf4 sg13g2_buf_4 + FIXED ( 250560 162540 ) N ;
    - spare_mbist_1_flop_0 sg13g2_dfrbpq_1 + FIXED ( 227040 158760 ) FS ;
    - spare_mbist_1_flop_1 sg13g2_dfrbpq_1 + FIXED ( 243840 158760 ) FS ;
    - spare_mbist_1_inv sg13g2_inv_1 + FIXED ( 249120 162540 ) N ;
    - spare_mbist_1_mux2 sg13g2_mux2_1 + FIXED ( 244320 162540 ) N ;
    - spare_mbist_1_nand2_0 sg13g2_nand2_1 + FIXED ( 227040 162540 ) N ;
    - spare_mbist_1_nand2_1 sg13g2_nand2_1 + FIXED ( 228960 162540 ) N ;
    - spare_mbist_1_nor2_0 sg13g2_nor2_1 + FIXED ( 230880 162540 ) N ;
    - spare_mbist_1_nor2_1 sg13g2_nor2_1 + FIXED ( 232800 162540 ) N ;
    - spare_mbist_1_or2_0 sg13g2_or2_1 + FIXED ( 239520 162540 ) N ;
    - spare_mbist_1_or2_1 sg13g2_or2_1 + FIXED ( 241920 162540 ) N ;
    - spare_mbist_1_tiehi sg13g2_tiehi + FIXED ( 240000 158760 ) FS ;
    - spare_mbist_1_tielo sg13g2_tielo + FIXED ( 241920 158760 ) FS ;
    - spare_mbist_2_and2_0 sg13g2_and2_1 + FIXED ( 304800 211680 ) FS ;
    - spare_mbist_2_and2_1 sg13g2_and2_1 + FIXED ( 307200 211680 ) FS ;
    - spare_mbist_2_buf4 sg13g2_buf_4 + FIXED ( 320640 211680 ) FS ;
    - spare_mbist_2_flop_0 sg13g2_dfrbpq_1 + FIXED ( 297120 207900 ) N ;
    - spare_mbist_2_flop_1 sg13g2_dfrbpq_1 + FIXED ( 313920 207900 ) N ;
    - spare_mbist_2_inv sg13g2_inv_1 + FIXED ( 319200 211680 ) FS ;
    - spare_mbist_2_mux2 sg13g2_mux2_1 + FIXED ( 314400 211680 ) FS ;
    - spare_mbist_2_nand2_0 sg13g2_nand2_1 + FIXED ( 297120 211680 ) FS ;
    - spare_mbist_2_nand2_1 sg13g2_nand2_1 + FIXED ( 299040 211680 ) FS ;
    - spare_mbist_2_nor2_0 sg13g2_nor2_1 + FIXED ( 300960 211680 ) FS ;
    - spare_mbist_2_nor2_1 sg13g2_nor2_1 + FIXED ( 302880 211680 ) FS ;
    - spare_mbist_2_or2_0 sg13g2_or2_1 + FIXED ( 309600 211680 ) FS ;
    - spare_mbist_2_or2_1 sg13g2_or2_1 + FIXED ( 312000 211680 ) FS ;
    - spare_mbist_2_tiehi sg13g2_tiehi + FIXED ( 310080 207900 ) N ;
    - spare_mbist_2_tielo sg13g2_tielo + FIXED ( 312000 207900 ) N ;
    - spare_regs_0_and2_0 sg13g2_and2_1 + FIXED ( 515040 113400 ) FS ;
    - spare_regs_0_and2_1 sg13g2_and2_1 + FIXED ( 517440 113400 ) FS ;
    - spare_regs_0_buf4 sg13g2_buf_4 + FIXED ( 530880 113400 ) FS ;
    - spare_regs_0_flop_0 sg13g2_dfrbpq_1 + FIXED ( 507360 109620 ) N ;
    - spare_regs_0_flop_1 sg13g2_dfrbpq_1 + FIXED ( 524160 109620 ) N ;
    - spare_regs_0_inv sg13g2_inv_1 + FIXED ( 529440 113400 ) FS ;
    - spare_regs_0_mux2 sg13g2_mux2_1 + FIXED ( 524640 113400 ) FS ;
    - spare_regs_0_nand2_0 sg13g2_nand2_1 + FIXED ( 507360 113400 ) FS ;
    - spare_regs_0_nand2_1 sg13g2_nand2_1 + FIXED ( 509280 113400 ) FS ;
    - spare_regs_0_nor2_0 sg13g2_nor2_1 + FIXED ( 511200 113400 ) FS ;
    - spare_regs_0_nor2_1 sg13g2_nor2_1 + FIXED ( 513120 113400 ) FS ;
    - spare_regs_0_or2_0 sg13g2_or2_1 + FIXED ( 519840 113400 ) FS ;
    - spare_regs_0_or2_1 sg13g2_or2_1 + FIXED ( 522240 113400 ) FS ;
    - spare_regs_0_tiehi sg13g2_tiehi + FIXED ( 520320 109620 ) N ;
    - spare_regs_0_tielo sg13g2_tielo + FIXED ( 522240 109620 ) N ;
    - spare_regs_1_and2_0 sg13g2_and2_1 + FIXED ( 515040 64260 ) N ;
    - spare_regs_1_and2_1 sg13g2_and2_1 + FIXED ( 517440 64260 ) N ;
    - spare_regs_1_buf4 sg13g2_buf_4 + FIXED ( 530880 64260 ) N ;
    - spare_regs_1_flop_0 sg13g2_dfrbpq_1 + FIXED ( 507360 60480 ) FS ;
    - spare_regs_1_flop_1 sg13g2_dfrbpq_1 + FIXED ( 524160 60480 ) FS ;
    - spare_regs_1_inv sg13g2_inv_1 + FIXED ( 529440 64260 ) N ;
    - spare_regs_1_mux2 sg13g2_mux2_1 + FIXED ( 524640 64260 ) N ;
    - spare_regs_1_nand2_0 sg13g2_nand2_1 + FIXED ( 507360 64260 ) N ;
    - spare_regs_1_nand2_1 sg13g2_nand2_1 + FIXED ( 509280 64260 ) N ;
    - spare_regs_1_nor2_0 sg13g2_nor2_1 + FIXED ( 511200 64260 ) N ;
    - spare_regs_1_nor2_1 sg13g2_nor2_1 + FIXED ( 513120 64260 ) N ;
    - spare_regs_1_or2_0 sg13g2_or2_1 + FIXED ( 519840 64260 ) N ;
    - spare_regs_1_or2_1 sg13g2_or2_1 + FIXED ( 522240 64260 ) N ;
    - spare_regs_1_tiehi sg13g2_tiehi + FIXED ( 520320 60480 ) FS ;
    - spare_regs_1_tielo sg13g2_tielo + FIXED ( 522240 60480 ) FS ;
    - spare_regs_2_and2_0 sg13g2_and2_1 + FIXED ( 515040 162540 ) N ;
    - spare_regs_2_and2_1 sg13g2_and2_1 + FIXED ( 517440 162540 ) N ;
    - spare_regs_2_buf4 sg13g2_buf_4 + FIXED ( 530880 162540 ) N ;
    - spare_regs_2_flop_0 sg13g2_dfrbpq_1 + FIXED ( 507360 158760 ) FS ;
    - spare_regs_2_flop_1 sg13g2_dfrbpq_1 + FIXED ( 524160 158760 ) FS ;
    - spare_regs_2_inv sg13g2_inv_1 + FIXED ( 529440 162540 ) N ;
    - spare_regs_2_mux2 sg13g2_mux2_1 + FIXED ( 524640 162540 ) N ;
    - spare_regs_2_nand2_0 sg13g2_nand2_1 + FIXED ( 507360 162540 ) N ;
    - spare_regs_2_nand2_1 sg13g2_nand2_1 + FIXED ( 509280 162540 ) N ;
    - spare_regs_2_nor2_0 sg13g2_nor2_1 + FIXED ( 511200 162540 ) N ;
    - spare_regs_2_nor2_1 sg13g2_nor2_1 + FIXED ( 513120 162540 ) N ;
    - spare_regs_2_or2_0 sg13g2_or2_1 + FIXED ( 519840 162540 ) N ;
    - spare_regs_2_or2_1 sg13g2_or2_1 + FIXED ( 522240 162540 ) N ;
    - spare_regs_2_tiehi sg13g2_tiehi + FIXED ( 520320 158760 ) FS ;
    - spare_regs_2_tielo sg13g2_tielo + FIXED ( 522240 158760 ) FS ;
    - spare_regs_3_and2_0 sg13g2_and2_1 + FIXED ( 444960 113400 ) FS ;
    - spare_regs_3_and2_1 sg13g2_and2_1 + FIXED ( 447360 113400 ) FS ;
    - spare_regs_3_buf4 sg13g2_buf_4 + FIXED ( 460800 113400 ) FS ;
    - spare_regs_3_flop_0 sg13g2_dfrbpq_1 + FIXED ( 437280 109620 ) N ;
    - spare_regs_3_flop_1 sg13g2_dfrbpq_1 + FIXED ( 454080 109620 ) N ;
    - spare_regs_3_inv sg13g2_inv_1 + FIXED ( 459360 113400 ) FS ;
    - spare_regs_3_mux2 sg13g2_mux2_1 + FIXED ( 454560 113400 ) FS ;
    - spare_regs_3_nand2_0 sg13g2_nand2_1 + FIXED ( 437280 113400 ) FS ;
    - spare_regs_3_nand2_1 sg13g2_nand2_1 + FIXED ( 439200 113400 ) FS ;
    - spare_regs_3_nor2_0 sg13g2_nor2_1 + FIXED ( 441120 113400 ) FS ;
    - spare_regs_3_nor2_1 sg13g2_nor2_1 + FIXED ( 443040 113400 ) FS ;
    - spare_regs_3_or2_0 sg13g2_or2_1 + FIXED ( 449760 113400 ) FS ;
    - spare_regs_3_or2_1 sg13g2_or2_1 + FIXED ( 452160 113400 ) FS ;
    - spare_regs_3_tiehi sg13g2_tiehi + FIXED ( 450240 109620 ) N ;
    - spare_regs_3_tielo sg13g2_tielo + FIXED ( 452160 109620 ) N ;
    - u_fifo_0.u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 109600 269820 ) N ;
    - u_mbist.addr_q_0 sg13g2_sdfrbpq_1 + PLACED ( 233600 211340 ) N ;
    - u_mbist.addr_q_1 sg13g2_sdfrbpq_1 + PLACED ( 245600 211340 ) N ;
    - u_mbist.fail_q sg13g2_sdfrbpq_1 + PLACED ( 257600 211340 ) N ;
    - u_mbist.state_q_0 sg13g2_sdfrbpq_1 + PLACED ( 209600 211340 ) N ;
    - u_mbist.state_q_1 sg13g2_sdfrbpq_1 + PLACED ( 221600 211340 ) N ;
    - u_regs.base_q_0 sg13g2_sdfrbpq_1 + PLACED ( 501600 111340 ) N ;
    - u_regs.base_q_1 sg13g2_sdfrbpq_1 + PLACED ( 513600 111340 ) N ;
    - u_regs.enable_q sg13g2_sdfrbpq_1 + PLACED ( 489600 111340 ) N ;
    - u_regs.irq_q sg13g2_sdfrbpq_1 + PLACED ( 537600 111340 ) N ;
    - u_regs.stride_q sg13g2_sdfrbpq_1 + PLACED ( 525600 111340 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + PARTIAL 30.000000 RECT ( 109600 249820 ) ( 526240 269820 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 39 ;
    - core_clk ( PIN core_clk ) ( spare_3_0_flop_0 CLK ) ( u_regs.stride_q CLK ) ( u_regs.irq_q CLK ) ( u_regs.enable_q CLK ) ( u_regs.base_q_1 CLK ) ( u_regs.base_q_0 CLK )
      ( u_mbist.state_q_1 CLK ) ( u_mbist.state_q_0 CLK ) ( u_mbist.fail_q CLK ) ( u_mbist.addr_q_1 CLK ) ( u_mbist.addr_q_0 CLK ) + USE CLOCK ;
    - eco_enable ( u_regs.enable_q D ) ( spare_1_0_inv Y ) + USE SIGNAL ;
    - eco_scan ( u_regs.irq_q SCD ) ( spare_1_0_flop_1 Q ) + USE SIGNAL ;
    - spare_0_0_high ( spare_0_0_flop_1 RESET_B ) ( spare_0_0_tiehi L_HI ) ( spare_0_0_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_0_0_low ( spare_0_0_buf4 A ) ( spare_0_0_inv A ) ( spare_0_0_mux2 S ) ( spare_0_0_mux2 A1 ) ( spare_0_0_mux2 A0 ) ( spare_0_0_or2_1 A ) ( spare_0_0_or2_1 B )
      ( spare_0_0_or2_0 A ) ( spare_0_0_or2_0 B ) ( spare_0_0_and2_1 B ) ( spare_0_0_and2_1 A ) ( spare_0_0_and2_0 B ) ( spare_0_0_and2_0 A ) ( spare_0_0_nor2_1 B ) ( spare_0_0_nor2_1 A )
      ( spare_0_0_nor2_0 B ) ( spare_0_0_nor2_0 A ) ( spare_0_0_nand2_1 B ) ( spare_0_0_nand2_1 A ) ( spare_0_0_nand2_0 B ) ( spare_0_0_nand2_0 A ) ( spare_0_0_flop_1 CLK ) ( spare_0_0_flop_1 D )
      ( spare_0_0_tielo L_LO ) ( spare_0_0_flop_0 CLK ) ( spare_0_0_flop_0 D ) + USE SIGNAL ;
    - spare_0_1_high ( spare_0_1_flop_1 RESET_B ) ( spare_0_1_tiehi L_HI ) ( spare_0_1_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_0_1_low ( spare_0_1_buf4 A ) ( spare_0_1_inv A ) ( spare_0_1_mux2 S ) ( spare_0_1_mux2 A1 ) ( spare_0_1_mux2 A0 ) ( spare_0_1_or2_1 A ) ( spare_0_1_or2_1 B )
      ( spare_0_1_or2_0 A ) ( spare_0_1_or2_0 B ) ( spare_0_1_and2_1 B ) ( spare_0_1_and2_1 A ) ( spare_0_1_and2_0 B ) ( spare_0_1_and2_0 A ) ( spare_0_1_nor2_1 B ) ( spare_0_1_nor2_1 A )
      ( spare_0_1_nor2_0 B ) ( spare_0_1_nor2_0 A ) ( spare_0_1_nand2_1 B ) ( spare_0_1_nand2_1 A ) ( spare_0_1_nand2_0 B ) ( spare_0_1_nand2_0 A ) ( spare_0_1_flop_1 CLK ) ( spare_0_1_flop_1 D )
      ( spare_0_1_tielo L_LO ) ( spare_0_1_flop_0 CLK ) ( spare_0_1_flop_0 D ) + USE SIGNAL ;
    - spare_0_2_high ( spare_0_2_flop_1 RESET_B ) ( spare_0_2_tiehi L_HI ) ( spare_0_2_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_0_2_low ( spare_0_2_buf4 A ) ( spare_0_2_inv A ) ( spare_0_2_mux2 S ) ( spare_0_2_mux2 A1 ) ( spare_0_2_mux2 A0 ) ( spare_0_2_or2_1 A ) ( spare_0_2_or2_1 B )
      ( spare_0_2_or2_0 A ) ( spare_0_2_or2_0 B ) ( spare_0_2_and2_1 B ) ( spare_0_2_and2_1 A ) ( spare_0_2_and2_0 B ) ( spare_0_2_and2_0 A ) ( spare_0_2_nor2_1 B ) ( spare_0_2_nor2_1 A )
      ( spare_0_2_nor2_0 B ) ( spare_0_2_nor2_0 A ) ( spare_0_2_nand2_1 B ) ( spare_0_2_nand2_1 A ) ( spare_0_2_nand2_0 B ) ( spare_0_2_nand2_0 A ) ( spare_0_2_flop_1 CLK ) ( spare_0_2_flop_1 D )
      ( spare_0_2_tielo L_LO ) ( spare_0_2_flop_0 CLK ) ( spare_0_2_flop_0 D ) + USE SIGNAL ;
    - spare_1_0_high ( spare_1_0_flop_1 RESET_B ) ( spare_1_0_tiehi L_HI ) ( spare_1_0_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_1_0_low ( spare_1_0_buf4 A ) ( spare_1_0_inv A ) ( spare_1_0_mux2 S ) ( spare_1_0_mux2 A1 ) ( spare_1_0_mux2 A0 ) ( spare_1_0_or2_1 A ) ( spare_1_0_or2_1 B )
      ( spare_1_0_or2_0 A ) ( spare_1_0_or2_0 B ) ( spare_1_0_and2_1 B ) ( spare_1_0_and2_1 A ) ( spare_1_0_and2_0 B ) ( spare_1_0_and2_0 A ) ( spare_1_0_nor2_1 B ) ( spare_1_0_nor2_1 A )
      ( spare_1_0_nor2_0 B ) ( spare_1_0_nor2_0 A ) ( spare_1_0_nand2_1 B ) ( spare_1_0_nand2_1 A ) ( spare_1_0_nand2_0 B ) ( spare_1_0_nand2_0 A ) ( spare_1_0_flop_1 CLK ) ( spare_1_0_flop_1 D )
      ( spare_1_0_tielo L_LO ) ( spare_1_0_flop_0 CLK ) ( spare_1_0_flop_0 D ) + USE SIGNAL ;
    - spare_1_1_high ( spare_1_1_flop_1 RESET_B ) ( spare_1_1_tiehi L_HI ) ( spare_1_1_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_1_1_low ( spare_1_1_buf4 A ) ( spare_1_1_inv A ) ( spare_1_1_mux2 S ) ( spare_1_1_mux2 A1 ) ( spare_1_1_mux2 A0 ) ( spare_1_1_or2_1 A ) ( spare_1_1_or2_1 B )
      ( spare_1_1_or2_0 A ) ( spare_1_1_or2_0 B ) ( spare_1_1_and2_1 B ) ( spare_1_1_and2_1 A ) ( spare_1_1_and2_0 B ) ( spare_1_1_and2_0 A ) ( spare_1_1_nor2_1 B ) ( spare_1_1_nor2_1 A )
      ( spare_1_1_nor2_0 B ) ( spare_1_1_nor2_0 A ) ( spare_1_1_nand2_1 B ) ( spare_1_1_nand2_1 A ) ( spare_1_1_nand2_0 B ) ( spare_1_1_nand2_0 A ) ( spare_1_1_flop_1 CLK ) ( spare_1_1_flop_1 D )
      ( spare_1_1_tielo L_LO ) ( spare_1_1_flop_0 CLK ) ( spare_1_1_flop_0 D ) + USE SIGNAL ;
    - spare_2_0_high ( spare_2_0_tiehi L_HI ) ( spare_2_0_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_2_0_low ( spare_2_0_buf4 A ) ( spare_2_0_inv A ) ( spare_2_0_mux2 S ) ( spare_2_0_mux2 A1 ) ( spare_2_0_mux2 A0 ) ( spare_2_0_or2_1 A ) ( spare_2_0_or2_1 B )
      ( spare_2_0_or2_0 A ) ( spare_2_0_or2_0 B ) ( spare_2_0_and2_1 B ) ( spare_2_0_and2_1 A ) ( spare_2_0_and2_0 B ) ( spare_2_0_and2_0 A ) ( spare_2_0_nor2_1 B ) ( spare_2_0_nor2_1 A )
      ( spare_2_0_nor2_0 B ) ( spare_2_0_nor2_0 A ) ( spare_2_0_nand2_1 B ) ( spare_2_0_nand2_1 A ) ( spare_2_0_nand2_0 B ) ( spare_2_0_nand2_0 A ) ( spare_2_0_tielo L_LO ) ( spare_2_0_flop_0 CLK )
      ( spare_2_0_flop_0 D ) + USE SIGNAL ;
    - spare_2_1_high ( spare_2_1_flop_1 RESET_B ) ( spare_2_1_tiehi L_HI ) ( spare_2_1_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_2_1_low ( spare_2_1_buf4 A ) ( spare_2_1_inv A ) ( spare_2_1_mux2 S ) ( spare_2_1_mux2 A1 ) ( spare_2_1_mux2 A0 ) ( spare_2_1_or2_1 A ) ( spare_2_1_or2_1 B )
      ( spare_2_1_or2_0 A ) ( spare_2_1_or2_0 B ) ( spare_2_1_and2_1 B ) ( spare_2_1_and2_1 A ) ( spare_2_1_and2_0 B ) ( spare_2_1_and2_0 A ) ( spare_2_1_nor2_1 B ) ( spare_2_1_nor2_1 A )
      ( spare_2_1_nor2_0 B ) ( spare_2_1_nor2_0 A ) ( spare_2_1_nand2_1 B ) ( spare_2_1_nand2_1 A ) ( spare_2_1_nand2_0 B ) ( spare_2_1_nand2_0 A ) ( spare_2_1_flop_1 CLK ) ( spare_2_1_flop_1 D )
      ( spare_2_1_tielo L_LO ) ( spare_2_1_flop_0 CLK ) ( spare_2_1_flop_0 D ) + USE SIGNAL ;
    - spare_3_0_high ( spare_3_0_flop_1 RESET_B ) ( spare_3_0_tiehi L_HI ) ( spare_3_0_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_3_0_low ( spare_3_0_buf4 A ) ( spare_3_0_inv A ) ( spare_3_0_mux2 S ) ( spare_3_0_mux2 A1 ) ( spare_3_0_mux2 A0 ) ( spare_3_0_or2_1 A ) ( spare_3_0_or2_1 B )
      ( spare_3_0_or2_0 A ) ( spare_3_0_or2_0 B ) ( spare_3_0_and2_1 B ) ( spare_3_0_and2_1 A ) ( spare_3_0_and2_0 B ) ( spare_3_0_and2_0 A ) ( spare_3_0_nor2_1 B ) ( spare_3_0_nor2_1 A )
      ( spare_3_0_nor2_0 B ) ( spare_3_0_nor2_0 A ) ( spare_3_0_nand2_1 B ) ( spare_3_0_nand2_1 A ) ( spare_3_0_nand2_0 B ) ( spare_3_0_nand2_0 A ) ( spare_3_0_flop_1 CLK ) ( spare_3_0_flop_1 D )
      ( spare_3_0_tielo L_LO ) ( spare_3_0_flop_0 D ) + USE SIGNAL ;
    - spare_3_1_high ( spare_3_1_flop_1 RESET_B ) ( spare_3_1_tiehi L_HI ) ( spare_3_1_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_3_1_low ( spare_3_1_buf4 A ) ( spare_3_1_inv A ) ( spare_3_1_mux2 S ) ( spare_3_1_mux2 A1 ) ( spare_3_1_mux2 A0 ) ( spare_3_1_or2_1 A ) ( spare_3_1_or2_1 B )
      ( spare_3_1_or2_0 A ) ( spare_3_1_or2_0 B ) ( spare_3_1_and2_1 B ) ( spare_3_1_and2_1 A ) ( spare_3_1_and2_0 B ) ( spare_3_1_and2_0 A ) ( spare_3_1_nor2_1 B ) ( spare_3_1_nor2_1 A )
      ( spare_3_1_nor2_0 B ) ( spare_3_1_nor2_0 A ) ( spare_3_1_nand2_1 A ) ( spare_3_1_nand2_0 B ) ( spare_3_1_nand2_0 A ) ( spare_3_1_flop_1 CLK ) ( spare_3_1_flop_1 D ) ( spare_3_1_tielo L_LO )
      ( spare_3_1_flop_0 CLK ) ( spare_3_1_flop_0 D ) + USE SIGNAL ;
    - spare_3_2_high ( spare_3_2_flop_1 RESET_B ) ( spare_3_2_tiehi L_HI ) ( spare_3_2_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_3_2_low ( spare_3_2_buf4 A ) ( spare_3_2_inv A ) ( spare_3_2_mux2 S ) ( spare_3_2_mux2 A1 ) ( spare_3_2_mux2 A0 ) ( spare_3_2_or2_1 A ) ( spare_3_2_or2_1 B )
      ( spare_3_2_or2_0 A ) ( spare_3_2_or2_0 B ) ( spare_3_2_and2_1 B ) ( spare_3_2_and2_1 A ) ( spare_3_2_and2_0 B ) ( spare_3_2_and2_0 A ) ( spare_3_2_nor2_1 B ) ( spare_3_2_nor2_1 A )
      ( spare_3_2_nor2_0 B ) ( spare_3_2_nor2_0 A ) ( spare_3_2_nand2_1 B ) ( spare_3_2_nand2_1 A ) ( spare_3_2_nand2_0 B ) ( spare_3_2_nand2_0 A ) ( spare_3_2_flop_1 CLK ) ( spare_3_2_flop_1 D )
      ( spare_3_2_tielo L_LO ) ( spare_3_2_flop_0 CLK ) ( spare_3_2_flop_0 D ) + USE SIGNAL ;
    - spare_mbist_0_high ( spare_mbist_0_flop_1 RESET_B ) ( spare_mbist_0_tiehi L_HI ) ( spare_mbist_0_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_mbist_0_low ( spare_mbist_0_buf4 A ) ( spare_mbist_0_inv A ) ( spare_mbist_0_mux2 S ) ( spare_mbist_0_mux2 A1 ) ( spare_mbist_0_mux2 A0 ) ( spare_mbist_0_or2_1 A ) ( spare_mbist_0_or2_1 B )
      ( spare_mbist_0_or2_0 A ) ( spare_mbist_0_or2_0 B ) ( spare_mbist_0_and2_1 B ) ( spare_mbist_0_and2_1 A ) ( spare_mbist_0_and2_0 B ) ( spare_mbist_0_and2_0 A ) ( spare_mbist_0_nor2_1 B ) ( spare_mbist_0_nor2_1 A )
      ( spare_mbist_0_nor2_0 B ) ( spare_mbist_0_nor2_0 A ) ( spare_mbist_0_nand2_1 B ) ( spare_mbist_0_nand2_1 A ) ( spare_mbist_0_nand2_0 B ) ( spare_mbist_0_nand2_0 A ) ( spare_mbist_0_flop_1 CLK ) ( spare_mbist_0_flop_1 D )
      ( spare_mbist_0_tielo L_LO ) ( spare_mbist_0_flop_0 CLK ) ( spare_mbist_0_flop_0 D ) + USE SIGNAL ;
    - spare_mbist_1_high ( spare_mbist_1_flop_1 RESET_B ) ( spare_mbist_1_tiehi L_HI ) ( spare_mbist_1_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_mbist_1_low ( spare_mbist_1_buf4 A ) ( spare_mbist_1_inv A ) ( spare_mbist_1_mux2 S ) ( spare_mbist_1_mux2 A1 ) ( spare_mbist_1_mux2 A0 ) ( spare_mbist_1_or2_1 A ) ( spare_mbist_1_or2_1 B )
      ( spare_mbist_1_or2_0 A ) ( spare_mbist_1_or2_0 B ) ( spare_mbist_1_and2_1 B ) ( spare_mbist_1_and2_1 A ) ( spare_mbist_1_and2_0 B ) ( spare_mbist_1_and2_0 A ) ( spare_mbist_1_nor2_1 B ) ( spare_mbist_1_nor2_1 A )
      ( spare_mbist_1_nor2_0 B ) ( spare_mbist_1_nor2_0 A ) ( spare_mbist_1_nand2_1 B ) ( spare_mbist_1_nand2_1 A ) ( spare_mbist_1_nand2_0 B ) ( spare_mbist_1_nand2_0 A ) ( spare_mbist_1_flop_1 CLK ) ( spare_mbist_1_flop_1 D )
      ( spare_mbist_1_tielo L_LO ) ( spare_mbist_1_flop_0 CLK ) ( spare_mbist_1_flop_0 D ) + USE SIGNAL ;
    - spare_mbist_2_high ( spare_mbist_2_flop_1 RESET_B ) ( spare_mbist_2_tiehi L_HI ) ( spare_mbist_2_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_mbist_2_low ( spare_mbist_2_buf4 A ) ( spare_mbist_2_inv A ) ( spare_mbist_2_mux2 S ) ( spare_mbist_2_mux2 A1 ) ( spare_mbist_2_mux2 A0 ) ( spare_mbist_2_or2_1 A ) ( spare_mbist_2_or2_1 B )
      ( spare_mbist_2_or2_0 A ) ( spare_mbist_2_or2_0 B ) ( spare_mbist_2_and2_1 B ) ( spare_mbist_2_and2_1 A ) ( spare_mbist_2_and2_0 B ) ( spare_mbist_2_and2_0 A ) ( spare_mbist_2_nor2_1 B ) ( spare_mbist_2_nor2_1 A )
      ( spare_mbist_2_nor2_0 B ) ( spare_mbist_2_nor2_0 A ) ( spare_mbist_2_nand2_1 B ) ( spare_mbist_2_nand2_1 A ) ( spare_mbist_2_nand2_0 B ) ( spare_mbist_2_nand2_0 A ) ( spare_mbist_2_flop_1 CLK ) ( spare_mbist_2_flop_1 D )
      ( spare_mbist_2_tielo L_LO ) ( spare_mbist_2_flop_0 CLK ) ( spare_mbist_2_flop_0 D ) + USE SIGNAL ;
    - spare_mbist_3_high + USE SIGNAL ;
    - spare_mbist_3_low + USE SIGNAL ;
    - spare_regs_0_high ( spare_regs_0_flop_1 RESET_B ) ( spare_regs_0_tiehi L_HI ) ( spare_regs_0_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_regs_0_low ( spare_regs_0_buf4 A ) ( spare_regs_0_inv A ) ( spare_regs_0_mux2 S ) ( spare_regs_0_mux2 A1 ) ( spare_regs_0_mux2 A0 ) ( spare_regs_0_or2_1 A ) ( spare_regs_0_or2_1 B )
      ( spare_regs_0_or2_0 A ) ( spare_regs_0_or2_0 B ) ( spare_regs_0_and2_1 B ) ( spare_regs_0_and2_1 A ) ( spare_regs_0_and2_0 B ) ( spare_regs_0_and2_0 A ) ( spare_regs_0_nor2_1 B ) ( spare_regs_0_nor2_1 A )
      ( spare_regs_0_nor2_0 B ) ( spare_regs_0_nor2_0 A ) ( spare_regs_0_nand2_1 B ) ( spare_regs_0_nand2_1 A ) ( spare_regs_0_nand2_0 B ) ( spare_regs_0_nand2_0 A ) ( spare_regs_0_flop_1 CLK ) ( spare_regs_0_flop_1 D )
      ( spare_regs_0_tielo L_LO ) ( spare_regs_0_flop_0 CLK ) ( spare_regs_0_flop_0 D ) + USE SIGNAL ;
    - spare_regs_1_high ( spare_regs_1_flop_1 RESET_B ) ( spare_regs_1_tiehi L_HI ) ( spare_regs_1_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_regs_1_low ( spare_regs_1_buf4 A ) ( spare_regs_1_inv A ) ( spare_regs_1_mux2 S ) ( spare_regs_1_mux2 A1 ) ( spare_regs_1_mux2 A0 ) ( spare_regs_1_or2_1 A ) ( spare_regs_1_or2_1 B )
      ( spare_regs_1_or2_0 A ) ( spare_regs_1_or2_0 B ) ( spare_regs_1_and2_1 B ) ( spare_regs_1_and2_1 A ) ( spare_regs_1_and2_0 B ) ( spare_regs_1_and2_0 A ) ( spare_regs_1_nor2_1 B ) ( spare_regs_1_nor2_1 A )
      ( spare_regs_1_nor2_0 B ) ( spare_regs_1_nor2_0 A ) ( spare_regs_1_nand2_1 B ) ( spare_regs_1_nand2_1 A ) ( spare_regs_1_nand2_0 B ) ( spare_regs_1_nand2_0 A ) ( spare_regs_1_flop_1 CLK ) ( spare_regs_1_flop_1 D )
      ( spare_regs_1_tielo L_LO ) ( spare_regs_1_flop_0 CLK ) ( spare_regs_1_flop_0 D ) + USE SIGNAL ;
    - spare_regs_2_high ( spare_regs_2_flop_1 RESET_B ) ( spare_regs_2_tiehi L_HI ) ( spare_regs_2_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_regs_2_low ( spare_regs_2_buf4 A ) ( spare_regs_2_inv A ) ( spare_regs_2_mux2 S ) ( spare_regs_2_mux2 A1 ) ( spare_regs_2_mux2 A0 ) ( spare_regs_2_or2_1 A ) ( spare_regs_2_or2_1 B )
      ( spare_regs_2_or2_0 A ) ( spare_regs_2_or2_0 B ) ( spare_regs_2_and2_1 B ) ( spare_regs_2_and2_1 A ) ( spare_regs_2_and2_0 B ) ( spare_regs_2_and2_0 A ) ( spare_regs_2_nor2_1 B ) ( spare_regs_2_nor2_1 A )
      ( spare_regs_2_nor2_0 B ) ( spare_regs_2_nor2_0 A ) ( spare_regs_2_nand2_1 B ) ( spare_regs_2_nand2_1 A ) ( spare_regs_2_nand2_0 B ) ( spare_regs_2_nand2_0 A ) ( spare_regs_2_flop_1 CLK ) ( spare_regs_2_flop_1 D )
      ( spare_regs_2_tielo L_LO ) ( spare_regs_2_flop_0 CLK ) ( spare_regs_2_flop_0 D ) + USE SIGNAL ;
    - spare_regs_3_high ( spare_regs_3_flop_1 RESET_B ) ( spare_regs_3_tiehi L_HI ) ( spare_regs_3_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_regs_3_low ( spare_regs_3_buf4 A ) ( spare_regs_3_inv A ) ( spare_regs_3_mux2 S ) ( spare_regs_3_mux2 A1 ) ( spare_regs_3_mux2 A0 ) ( spare_regs_3_or2_1 A ) ( spare_regs_3_or2_1 B )
      ( spare_regs_3_or2_0 A ) ( spare_regs_3_or2_0 B ) ( spare_regs_3_and2_1 B ) ( spare_regs_3_and2_1 A ) ( spare_regs_3_and2_0 B ) ( spare_regs_3_and2_0 A ) ( spare_regs_3_nor2_1 B ) ( spare_regs_3_nor2_1 A )
      ( spare_regs_3_nor2_0 B ) ( spare_regs_3_nor2_0 A ) ( spare_regs_3_nand2_1 B ) ( spare_regs_3_nand2_1 A ) ( spare_regs_3_nand2_0 B ) ( spare_regs_3_nand2_0 A ) ( spare_regs_3_flop_1 CLK ) ( spare_regs_3_flop_1 D )
      ( spare_regs_3_tielo L_LO ) ( spare_regs_3_flop_0 CLK ) ( spare_regs_3_flop_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
