VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 60000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 FS DO 416 BY 1 STEP 480 0 ;
COMPONENTS 185 ;
    - u_scrub0.count\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) FS ;
    - u_scrub0.count\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 26880 11340 ) FS ;
    - u_scrub0.count\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 43680 11340 ) FS ;
    - DECAP_1 sg13g2_decap_8 + SOURCE DIST + PLACED ( 60480 11340 ) FS ;
    - DECAP_2 sg13g2_decap_8 + SOURCE DIST + PLACED ( 64320 11340 ) FS ;
    - DECAP_3 sg13g2_decap_8 + SOURCE DIST + PLACED ( 68160 11340 ) FS ;
    - DECAP_4 sg13g2_decap_8 + SOURCE DIST + PLACED ( 72000 11340 ) FS ;
    - DECAP_5 sg13g2_decap_8 + SOURCE DIST + PLACED ( 75840 11340 ) FS ;
    - DECAP_6 sg13g2_decap_8 + SOURCE DIST + PLACED ( 79680 11340 ) FS ;
    - DECAP_7 sg13g2_decap_8 + SOURCE DIST + PLACED ( 83520 11340 ) FS ;
    - DECAP_8 sg13g2_decap_8 + SOURCE DIST + PLACED ( 87360 11340 ) FS ;
    - DECAP_9 sg13g2_decap_8 + SOURCE DIST + PLACED ( 91200 11340 ) FS ;
    - DECAP_10 sg13g2_decap_8 + SOURCE DIST + PLACED ( 95040 11340 ) FS ;
    - DECAP_11 sg13g2_decap_8 + SOURCE DIST + PLACED ( 98880 11340 ) FS ;
    - DECAP_12 sg13g2_decap_8 + SOURCE DIST + PLACED ( 102720 11340 ) FS ;
    - FILLER_1 sg13g2_fill_1 + SOURCE DIST + PLACED ( 106560 11340 ) FS ;
    - FILLER_2 sg13g2_fill_1 + SOURCE DIST + PLACED ( 107040 11340 ) FS ;
    - FILLER_3 sg13g2_fill_1 + SOURCE DIST + PLACED ( 107520 11340 ) FS ;
    - FILLER_4 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108000 11340 ) FS ;
    - FILLER_5 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108480 11340 ) FS ;
    - FILLER_6 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108960 11340 ) FS ;
    - FILLER_7 sg13g2_fill_1 + SOURCE DIST + PLACED ( 109440 11340 ) FS ;
    - u_scrub0.count\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 109920 11340 ) FS ;
    - u_scrub0.count\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 126720 11340 ) FS ;
    - u_scrub0.count\[6\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 143520 11340 ) FS ;
    - u_scrub0.count\[7\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 160320 11340 ) FS ;
    - u_scrub0.count\[8\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 177120 11340 ) FS ;
    - u_scrub0.count\[9\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 15120 ) N ;
    - u_scrub0.count\[10\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 26880 15120 ) N ;
    - u_scrub0.count\[11\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 43680 15120 ) N ;
    - FILLER_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 60480 15120 ) N ;
    - FILLER_9 sg13g2_fill_8 + SOURCE DIST + PLACED ( 64320 15120 ) N ;
    - FILLER_10 sg13g2_fill_8 + SOURCE DIST + PLACED ( 68160 15120 ) N ;
    - FILLER_11 sg13g2_fill_8 + SOURCE DIST + PLACED ( 72000 15120 ) N ;
    - FILLER_12 sg13g2_fill_8 + SOURCE DIST + PLACED ( 75840 15120 ) N ;
    - FILLER_13 sg13g2_fill_8 + SOURCE DIST + PLACED ( 79680 15120 ) N ;
    - FILLER_14 sg13g2_fill_8 + SOURCE DIST + PLACED ( 83520 15120 ) N ;
    - FILLER_15 sg13g2_fill_8 + SOURCE DIST + PLACED ( 87360 15120 ) N ;
    - FILLER_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 91200 15120 ) N ;
    - FILLER_17 sg13g2_fill_8 + SOURCE DIST + PLACED ( 95040 15120 ) N ;
    - FILLER_18 sg13g2_fill_8 + SOURCE DIST + PLACED ( 98880 15120 ) N ;
    - FILLER_19 sg13g2_fill_8 + SOURCE DIST + PLACED ( 102720 15120 ) N ;
    - FILLER_20 sg13g2_fill_1 + SOURCE DIST + PLACED ( 106560 15120 ) N ;
    - FILLER_21 sg13g2_fill_1 + SOURCE DIST + PLACED ( 107040 15120 ) N ;
    - FILLER_22 sg13g2_fill_1 + SOURCE DIST + PLACED ( 107520 15120 ) N ;
    - FILLER_23 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108000 15120 ) N ;
    - FILLER_24 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108480 15120 ) N ;
    - FILLER_25 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108960 15120 ) N ;
    - FILLER_26 sg13g2_fill_1 + SOURCE DIST + PLACED ( 109440 15120 ) N ;
    - u_scrub0.count\[12\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 109920 15120 ) N ;
    - u_scrub0.count\[13\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 126720 15120 ) N ;
    - u_scrub0.count\[14\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 143520 15120 ) N ;
    - u_scrub0.count\[15\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 160320 15120 ) N ;
    - u_scrub0.count\[16\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 177120 15120 ) N ;
    - u_scrub0.count\[17\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 18900 ) FS ;
    - u_scrub0.count\[18\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 26880 18900 ) FS ;
    - u_scrub0.count\[19\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 43680 18900 ) FS ;
    - FILLER_27 sg13g2_fill_8 + SOURCE DIST + PLACED ( 60480 18900 ) FS ;
    - FILLER_28 sg13g2_fill_8 + SOURCE DIST + PLACED ( 64320 18900 ) FS ;
    - FILLER_29 sg13g2_fill_8 + SOURCE DIST + PLACED ( 68160 18900 ) FS ;
    - FILLER_30 sg13g2_fill_8 + SOURCE DIST + PLACED ( 72000 18900 ) FS ;
    - FILLER_31 sg13g2_fill_8 + SOURCE DIST + PLACED ( 75840 18900 ) FS ;
    - FILLER_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 79680 18900 ) FS ;
    - FILLER_33 sg13g2_fill_8 + SOURCE DIST + PLACED ( 83520 18900 ) FS ;
    - FILLER_34 sg13g2_fill_8 + SOURCE DIST + PLACED ( 87360 18900 ) FS ;
    - FILLER_35 sg13g2_fill_8 + SOURCE DIST + PLACED ( 91200 18900 ) FS ;
    - FILLER_36 sg13g2_fill_8 + SOURCE DIST + PLACED ( 95040 18900 ) FS ;
    - FILLER_37 sg13g2_fill_8 + SOURCE DIST + PLACED ( 98880 18900 ) FS ;
    - FILLER_38 sg13g2_fill_8 + SOURCE DIST + PLACED ( 102720 18900 ) FS ;
    - FILLER_39 sg13g2_fill_1 + SOURCE DIST + PLACED ( 106560 18900 ) FS ;
    - FILLER_40 sg13g2_fill_1 + SOURCE DIST + PLACED ( 107040 18900 ) FS ;
    - FILLER_41 sg13g2_fill_1 + SOURCE DIST + PLACED ( 107520 18900 ) FS ;
    - FILLER_42 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108000 18900 ) FS ;
    - FILLER_43 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108480 18900 ) FS ;
    - FILLER_44 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108960 18900 ) FS ;
    - FILLER_45 sg13g2_fill_1 + SOURCE DIST + PLACED ( 109440 18900 ) FS ;
    - u_scrub0.count\[20\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 109920 18900 ) FS ;
    - u_scrub0.count\[21\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 126720 18900 ) FS ;
    - u_scrub0.count\[22\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 143520 18900 ) FS ;
    - u_scrub0.count\[23\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 160320 18900 ) FS ;
    - u_scrub0.count\[24\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 177120 18900 ) FS ;
    - u_scrub0.count\[25\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 22680 ) N ;
    - u_scrub0.count\[26\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 26880 22680 ) N ;
    - u_scrub0.count\[27\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 43680 22680 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 60480 22680 ) N ;
    - ANTENNA_2 sg13g2_antennanp + PLACED ( 61920 22680 ) N ;
    - DECAP_13 sg13g2_decap_8 + SOURCE DIST + PLACED ( 63360 22680 ) N ;
    - DECAP_14 sg13g2_decap_8 + SOURCE DIST + PLACED ( 67200 22680 ) N ;
    - DECAP_15 sg13g2_decap_8 + SOURCE DIST + PLACED ( 71040 22680 ) N ;
    - DECAP_16 sg13g2_decap_8 + SOURCE DIST + PLACED ( 74880 22680 ) N ;
    - DECAP_17 sg13g2_decap_8 + SOURCE DIST + PLACED ( 78720 22680 ) N ;
    - DECAP_18 sg13g2_decap_8 + SOURCE DIST + PLACED ( 82560 22680 ) N ;
    - DECAP_19 sg13g2_decap_8 + SOURCE DIST + PLACED ( 86400 22680 ) N ;
    - DECAP_20 sg13g2_decap_8 + SOURCE DIST + PLACED ( 90240 22680 ) N ;
    - DECAP_21 sg13g2_decap_8 + SOURCE DIST + PLACED ( 94080 22680 ) N ;
    - DECAP_22 sg13g2_decap_8 + SOURCE DIST + PLACED ( 97920 22680 ) N ;
    - DECAP_23 sg13g2_decap_8 + SOURCE DIST + PLACED ( 101760 22680 ) N ;
    - DECAP_24 sg13g2_decap_8 + SOURCE DIST + PLACED ( 105600 22680 ) N ;
    - FILLER_46 sg13g2_fill_1 + SOURCE DIST + PLACED ( 109440 22680 ) N ;
    - u_scrub0.count\[28\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 109920 22680 ) N ;
    - u_scrub0.count\[29\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 126720 22680 ) N ;
    - u_scrub0.count\[30\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 143520 22680 ) N ;
    - u_scrub0.count\[31\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 160320 22680 ) N ;
    - u_scrub0.count\[32\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 177120 22680 ) N ;
    - u_scrub0.count\[33\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 26460 ) FS ;
    - u_scrub0.count\[34\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 26880 26460 ) FS ;
    - u_scrub0.count\[35\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 43680 26460 ) FS ;
    - FILLER_47 sg13g2_fill_8 + SOURCE DIST + PLACED ( 60480 26460 ) FS ;
    - FILLER_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 64320 26460 ) FS ;
    - FILLER_49 sg13g2_fill_8 + SOURCE DIST + PLACED ( 68160 26460 ) FS ;
    - FILLER_50 sg13g2_fill_8 + SOURCE DIST + PLACED ( 72000 26460 ) FS ;
    - FILLER_51 sg13g2_fill_8 + SOURCE DIST + PLACED ( 75840 26460 ) FS ;
    - FILLER_52 sg13g2_fill_8 + SOURCE DIST + PLACED ( 79680 26460 ) FS ;
    - FILLER_53 sg13g2_fill_8 + SOURCE DIST + PLACED ( 83520 26460 ) FS ;
    - FILLER_54 sg13g2_fill_8 + SOURCE DIST + PLACED ( 87360 26460 ) FS ;
    - FILLER_55 sg13g2_fill_8 + SOURCE DIST + PLACED ( 91200 26460 ) FS ;
    - FILLER_56 sg13g2_fill_8 + SOURCE DIST + PLACED ( 95040 26460 ) FS ;
    - FILLER_57 sg13g2_fill_8 + SOURCE DIST + PLACED ( 98880 26460 ) FS ;
    - FILLER_58 sg13g2_fill_8 + SOURCE DIST + PLACED ( 102720 26460 ) FS ;
    - FILLER_59 sg13g2_fill_1 + SOURCE DIST + PLACED ( 106560 26460 ) FS ;
    - FILLER_60 sg13g2_fill_1 + SOURCE DIST + PLACED ( 107040 26460 ) FS ;
    - FILLER_61 sg13g2_fill_1 + SOURCE DIST + PLACED ( 107520 26460 ) FS ;
    - FILLER_62 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108000 26460 ) FS ;
    - FILLER_63 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108480 26460 ) FS ;
    - FILLER_64 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108960 26460 ) FS ;
    - FILLER_65 sg13g2_fill_1 + SOURCE DIST + PLACED ( 109440 26460 ) FS ;
    - u_scrub0.count\[36\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 109920 26460 ) FS ;
    - u_scrub0.count\[37\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 126720 26460 ) FS ;
    - u_scrub0.count\[38\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 143520 26460 ) FS ;
    - u_scrub0.count\[39\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 160320 26460 ) FS ;
    - u_scrub0.count\[40\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 177120 26460 ) FS ;
    - u_scrub0.count\[41\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 30240 ) N ;
    - u_scrub0.count\[42\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 26880 30240 ) N ;
    - u_scrub0.count\[43\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 43680 30240 ) N ;
    - FILLER_66 sg13g2_fill_8 + SOURCE DIST + PLACED ( 60480 30240 ) N ;
    - FILLER_67 sg13g2_fill_8 + SOURCE DIST + PLACED ( 64320 30240 ) N ;
    - FILLER_68 sg13g2_fill_8 + SOURCE DIST + PLACED ( 68160 30240 ) N ;
    - FILLER_69 sg13g2_fill_8 + SOURCE DIST + PLACED ( 72000 30240 ) N ;
    - FILLER_70 sg13g2_fill_8 + SOURCE DIST + PLACED ( 75840 30240 ) N ;
    - FILLER_71 sg13g2_fill_8 + SOURCE DIST + PLACED ( 79680 30240 ) N ;
    - FILLER_72 sg13g2_fill_8 + SOURCE DIST + PLACED ( 83520 30240 ) N ;
    - FILLER_73 sg13g2_fill_8 + SOURCE DIST + PLACED ( 87360 30240 ) N ;
    - FILLER_74 sg13g2_fill_8 + SOURCE DIST + PLACED ( 91200 30240 ) N ;
    - FILLER_75 sg13g2_fill_8 + SOURCE DIST + PLACED ( 95040 30240 ) N ;
    - FILLER_76 sg13g2_fill_8 + SOURCE DIST + PLACED ( 98880 30240 ) N ;
    - FILLER_77 sg13g2_fill_8 + SOURCE DIST + PLACED ( 102720 30240 ) N ;
    - FILLER_78 sg13g2_fill_1 + SOURCE DIST + PLACED ( 106560 30240 ) N ;
    - FILLER_79 sg13g2_fill_1 + SOURCE DIST + PLACED ( 107040 30240 ) N ;
    - FILLER_80 sg13g2_fill_1 + SOURCE DIST + PLACED ( 107520 30240 ) N ;
    - FILLER_81 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108000 30240 ) N ;
    - FILLER_82 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108480 30240 ) N ;
    - FILLER_83 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108960 30240 ) N ;
    - FILLER_84 sg13g2_fill_1 + SOURCE DIST + PLACED ( 109440 30240 ) N ;
    - u_scrub0.count\[44\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 109920 30240 ) N ;
    - u_scrub0.count\[45\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 126720 30240 ) N ;
    - u_scrub0.count\[46\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 143520 30240 ) N ;
    - u_scrub0.count\[47\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 160320 30240 ) N ;
    - u_scrub0.count\[48\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 177120 30240 ) N ;
    - u_scrub0.count\[49\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 34020 ) FS ;
    - u_scrub0.count\[50\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 26880 34020 ) FS ;
    - u_scrub0.count\[51\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 43680 34020 ) FS ;
    - DECAP_25 sg13g2_decap_8 + SOURCE DIST + PLACED ( 60480 34020 ) FS ;
    - DECAP_26 sg13g2_decap_8 + SOURCE DIST + PLACED ( 64320 34020 ) FS ;
    - DECAP_27 sg13g2_decap_8 + SOURCE DIST + PLACED ( 68160 34020 ) FS ;
    - DECAP_28 sg13g2_decap_8 + SOURCE DIST + PLACED ( 72000 34020 ) FS ;
    - DECAP_29 sg13g2_decap_8 + SOURCE DIST + PLACED ( 75840 34020 ) FS ;
    - DECAP_30 sg13g2_decap_8 + SOURCE DIST + PLACED ( 79680 34020 ) FS ;
    - DECAP_31 sg13g2_decap_8 + SOURCE DIST + PLACED ( 83520 34020 ) FS ;
    - DECAP_32 sg13g2_decap_8 + SOURCE DIST + PLACED ( 87360 34020 ) FS ;
    - DECAP_33 sg13g2_decap_8 + SOURCE DIST + PLACED ( 91200 34020 ) FS ;
    - DECAP_34 sg13g2_decap_8 + SOURCE DIST + PLACED ( 95040 34020 ) FS ;
    - DECAP_35 sg13g2_decap_8 + SOURCE DIST + PLACED ( 98880 34020 ) FS ;
    - DECAP_36 sg13g2_decap_8 + SOURCE DIST + PLACED ( 102720 34020 ) FS ;
    - FILLER_85 sg13g2_fill_1 + SOURCE DIST + PLACED ( 106560 34020 ) FS ;
    - FILLER_86 sg13g2_fill_1 + SOURCE DIST + PLACED ( 107040 34020 ) FS ;
    - FILLER_87 sg13g2_fill_1 + SOURCE DIST + PLACED ( 107520 34020 ) FS ;
    - FILLER_88 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108000 34020 ) FS ;
    - FILLER_89 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108480 34020 ) FS ;
    - FILLER_90 sg13g2_fill_1 + SOURCE DIST + PLACED ( 108960 34020 ) FS ;
    - FILLER_91 sg13g2_fill_1 + SOURCE DIST + PLACED ( 109440 34020 ) FS ;
    - u_scrub0.count\[52\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 109920 34020 ) FS ;
    - u_scrub0.count\[53\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 126720 34020 ) FS ;
    - u_scrub0.count\[54\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 143520 34020 ) FS ;
    - u_scrub0.count\[55\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 160320 34020 ) FS ;
    - u_scrub0.count\[56\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 177120 34020 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
