VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 N DO 208 BY 1 STEP 480 0 ;
COMPONENTS 117 ;
    - u_regs.value\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) FS ;
    - u_regs.value\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 26880 11340 ) FS ;
    - u_regs.value\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 43680 11340 ) FS ;
    - u_regs.value\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 60480 11340 ) FS ;
    - u_regs.value\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 77280 11340 ) FS ;
    - u_regs.value\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 15120 ) N ;
    - u_regs.value\[6\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 26880 15120 ) N ;
    - u_regs.value\[7\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 43680 15120 ) N ;
    - u_regs.value\[8\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 60480 15120 ) N ;
    - u_regs.value\[9\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 77280 15120 ) N ;
    - _1000_ sg13g2_nand2_1 + PLACED ( 10080 18900 ) FS ;
    - _1001_ sg13g2_nand2_1 + PLACED ( 12000 18900 ) FS ;
    - _1002_ sg13g2_nand2_1 + PLACED ( 13920 18900 ) FS ;
    - _1003_ sg13g2_nand2_1 + PLACED ( 15840 18900 ) FS ;
    - _1004_ sg13g2_nand2_1 + PLACED ( 17760 18900 ) FS ;
    - _1005_ sg13g2_nand2_1 + PLACED ( 19680 18900 ) FS ;
    - _1006_ sg13g2_nand2_1 + PLACED ( 21600 18900 ) FS ;
    - _1007_ sg13g2_nand2_1 + PLACED ( 23520 18900 ) FS ;
    - _1008_ sg13g2_nand2_1 + PLACED ( 25440 18900 ) FS ;
    - _1009_ sg13g2_nand2_1 + PLACED ( 27360 18900 ) FS ;
    - _1010_ sg13g2_nand2_1 + PLACED ( 29280 18900 ) FS ;
    - _1011_ sg13g2_nand2_1 + PLACED ( 31200 18900 ) FS ;
    - _1012_ sg13g2_nand2_1 + PLACED ( 33120 18900 ) FS ;
    - _1013_ sg13g2_nand2_1 + PLACED ( 35040 18900 ) FS ;
    - _1014_ sg13g2_nand2_1 + PLACED ( 36960 18900 ) FS ;
    - _1015_ sg13g2_nand2_1 + PLACED ( 38880 18900 ) FS ;
    - _1016_ sg13g2_nand2_1 + PLACED ( 40800 18900 ) FS ;
    - _1017_ sg13g2_nand2_1 + PLACED ( 42720 18900 ) FS ;
    - _1018_ sg13g2_nand2_1 + PLACED ( 44640 18900 ) FS ;
    - _1019_ sg13g2_nand2_1 + PLACED ( 46560 18900 ) FS ;
    - _1020_ sg13g2_nand2_1 + PLACED ( 10080 22680 ) N ;
    - _1021_ sg13g2_nand2_1 + PLACED ( 12000 22680 ) N ;
    - _1022_ sg13g2_nand2_1 + PLACED ( 13920 22680 ) N ;
    - _1023_ sg13g2_nand2_1 + PLACED ( 15840 22680 ) N ;
    - _1024_ sg13g2_nand2_1 + PLACED ( 17760 22680 ) N ;
    - _1025_ sg13g2_nand2_1 + PLACED ( 19680 22680 ) N ;
    - _1026_ sg13g2_nand2_1 + PLACED ( 21600 22680 ) N ;
    - _1027_ sg13g2_nand2_1 + PLACED ( 23520 22680 ) N ;
    - _1028_ sg13g2_nand2_1 + PLACED ( 25440 22680 ) N ;
    - _1029_ sg13g2_nand2_1 + PLACED ( 27360 22680 ) N ;
    - _1030_ sg13g2_nand2_1 + PLACED ( 29280 22680 ) N ;
    - _1031_ sg13g2_nand2_1 + PLACED ( 31200 22680 ) N ;
    - _1032_ sg13g2_nand2_1 + PLACED ( 33120 22680 ) N ;
    - _1033_ sg13g2_nand2_1 + PLACED ( 35040 22680 ) N ;
    - _1034_ sg13g2_nand2_1 + PLACED ( 36960 22680 ) N ;
    - _1035_ sg13g2_nand2_1 + PLACED ( 38880 22680 ) N ;
    - _1036_ sg13g2_nand2_1 + PLACED ( 40800 22680 ) N ;
    - _1037_ sg13g2_nand2_1 + PLACED ( 42720 22680 ) N ;
    - _1038_ sg13g2_nand2_1 + PLACED ( 44640 22680 ) N ;
    - _1039_ sg13g2_nand2_1 + PLACED ( 46560 22680 ) N ;
    - holdup_select sg13g2_nand2_1 + PLACED ( 10080 26460 ) FS ;
    - hold17 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 12000 26460 ) FS ;
    - rebuffer7 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 16320 26460 ) FS ;
    - FILLER_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 10080 30240 ) N ;
    - FILLER_1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 13920 30240 ) N ;
    - FILLER_2 sg13g2_fill_8 + SOURCE DIST + PLACED ( 17760 30240 ) N ;
    - FILLER_3 sg13g2_fill_8 + SOURCE DIST + PLACED ( 21600 30240 ) N ;
    - FILLER_4 sg13g2_fill_8 + SOURCE DIST + PLACED ( 25440 30240 ) N ;
    - FILLER_5 sg13g2_fill_8 + SOURCE DIST + PLACED ( 29280 30240 ) N ;
    - FILLER_6 sg13g2_fill_8 + SOURCE DIST + PLACED ( 33120 30240 ) N ;
    - FILLER_7 sg13g2_fill_8 + SOURCE DIST + PLACED ( 36960 30240 ) N ;
    - FILLER_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 40800 30240 ) N ;
    - FILLER_9 sg13g2_fill_8 + SOURCE DIST + PLACED ( 44640 30240 ) N ;
    - FILLER_10 sg13g2_fill_8 + SOURCE DIST + PLACED ( 48480 30240 ) N ;
    - FILLER_11 sg13g2_fill_8 + SOURCE DIST + PLACED ( 52320 30240 ) N ;
    - FILLER_12 sg13g2_fill_8 + SOURCE DIST + PLACED ( 56160 30240 ) N ;
    - FILLER_13 sg13g2_fill_8 + SOURCE DIST + PLACED ( 60000 30240 ) N ;
    - FILLER_14 sg13g2_fill_8 + SOURCE DIST + PLACED ( 63840 30240 ) N ;
    - FILLER_15 sg13g2_fill_8 + SOURCE DIST + PLACED ( 67680 30240 ) N ;
    - FILLER_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 71520 30240 ) N ;
    - FILLER_17 sg13g2_fill_8 + SOURCE DIST + PLACED ( 75360 30240 ) N ;
    - FILLER_18 sg13g2_fill_8 + SOURCE DIST + PLACED ( 79200 30240 ) N ;
    - FILLER_19 sg13g2_fill_8 + SOURCE DIST + PLACED ( 83040 30240 ) N ;
    - FILLER_20 sg13g2_fill_8 + SOURCE DIST + PLACED ( 10080 34020 ) FS ;
    - FILLER_21 sg13g2_fill_8 + SOURCE DIST + PLACED ( 13920 34020 ) FS ;
    - FILLER_22 sg13g2_fill_8 + SOURCE DIST + PLACED ( 17760 34020 ) FS ;
    - FILLER_23 sg13g2_fill_8 + SOURCE DIST + PLACED ( 21600 34020 ) FS ;
    - FILLER_24 sg13g2_fill_8 + SOURCE DIST + PLACED ( 25440 34020 ) FS ;
    - FILLER_25 sg13g2_fill_8 + SOURCE DIST + PLACED ( 29280 34020 ) FS ;
    - FILLER_26 sg13g2_fill_8 + SOURCE DIST + PLACED ( 33120 34020 ) FS ;
    - FILLER_27 sg13g2_fill_8 + SOURCE DIST + PLACED ( 36960 34020 ) FS ;
    - FILLER_28 sg13g2_fill_8 + SOURCE DIST + PLACED ( 40800 34020 ) FS ;
    - FILLER_29 sg13g2_fill_8 + SOURCE DIST + PLACED ( 44640 34020 ) FS ;
    - FILLER_30 sg13g2_fill_8 + SOURCE DIST + PLACED ( 48480 34020 ) FS ;
    - FILLER_31 sg13g2_fill_8 + SOURCE DIST + PLACED ( 52320 34020 ) FS ;
    - FILLER_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 56160 34020 ) FS ;
    - FILLER_33 sg13g2_fill_8 + SOURCE DIST + PLACED ( 60000 34020 ) FS ;
    - FILLER_34 sg13g2_fill_8 + SOURCE DIST + PLACED ( 63840 34020 ) FS ;
    - FILLER_35 sg13g2_fill_8 + SOURCE DIST + PLACED ( 67680 34020 ) FS ;
    - FILLER_36 sg13g2_fill_8 + SOURCE DIST + PLACED ( 71520 34020 ) FS ;
    - FILLER_37 sg13g2_fill_8 + SOURCE DIST + PLACED ( 75360 34020 ) FS ;
    - FILLER_38 sg13g2_fill_8 + SOURCE DIST + PLACED ( 79200 34020 ) FS ;
    - FILLER_39 sg13g2_fill_8 + SOURCE DIST + PLACED ( 83040 34020 ) FS ;
    - FILLER_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 10080 37800 ) N ;
    - FILLER_41 sg13g2_fill_8 + SOURCE DIST + PLACED ( 13920 37800 ) N ;
    - FILLER_42 sg13g2_fill_8 + SOURCE DIST + PLACED ( 17760 37800 ) N ;
    - FILLER_43 sg13g2_fill_8 + SOURCE DIST + PLACED ( 21600 37800 ) N ;
    - FILLER_44 sg13g2_fill_8 + SOURCE DIST + PLACED ( 25440 37800 ) N ;
    - FILLER_45 sg13g2_fill_8 + SOURCE DIST + PLACED ( 29280 37800 ) N ;
    - FILLER_46 sg13g2_fill_8 + SOURCE DIST + PLACED ( 33120 37800 ) N ;
    - FILLER_47 sg13g2_fill_8 + SOURCE DIST + PLACED ( 36960 37800 ) N ;
    - FILLER_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 40800 37800 ) N ;
    - FILLER_49 sg13g2_fill_8 + SOURCE DIST + PLACED ( 44640 37800 ) N ;
    - DECAP_0 sg13g2_decap_8 + PLACED ( 10080 41580 ) FS ;
    - DECAP_1 sg13g2_decap_8 + PLACED ( 13920 41580 ) FS ;
    - DECAP_2 sg13g2_decap_8 + PLACED ( 17760 41580 ) FS ;
    - DECAP_3 sg13g2_decap_8 + PLACED ( 21600 41580 ) FS ;
    - DECAP_4 sg13g2_decap_8 + PLACED ( 25440 41580 ) FS ;
    - DECAP_5 sg13g2_decap_8 + PLACED ( 29280 41580 ) FS ;
    - DECAP_6 sg13g2_decap_8 + PLACED ( 33120 41580 ) FS ;
    - DECAP_7 sg13g2_decap_8 + PLACED ( 36960 41580 ) FS ;
    - DECAP_8 sg13g2_decap_8 + PLACED ( 40800 41580 ) FS ;
    - DECAP_9 sg13g2_decap_8 + PLACED ( 44640 41580 ) FS ;
    - ANTENNA_0 sg13g2_antennanp + PLACED ( 10080 45360 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 11520 45360 ) N ;
    - ANTENNA_2 sg13g2_antennanp + PLACED ( 12960 45360 ) N ;
    - ANTENNA_3 sg13g2_antennanp + PLACED ( 14400 45360 ) N ;
END COMPONENTS
END DESIGN
