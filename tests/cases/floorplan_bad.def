VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 3000000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 86940 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 90720 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 94500 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 98280 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 105840 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 109620 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 113400 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 117180 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 120960 N DO 833 BY 1 STEP 480 0 ;
COMPONENTS 187 ;
    - u_bank0.u_strip0.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 600000 1200000 ) E ;
    - u_bank0.u_strip1.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1000000 1500000 ) FS ;
    - u_bank1.u_strip0.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 600000 300000 ) FS ;
    - u_bank1.u_strip1.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1000000 350000 ) FS ;
    - inside_halo sg13g2_inv_1 + PLACED ( 700000 495000 ) N ;
    - packed_0 sg13g2_dfrbp_1 + PLACED ( 10080 11340 ) N ;
    - packed_1 sg13g2_dfrbp_1 + PLACED ( 24000 11340 ) N ;
    - packed_2 sg13g2_dfrbp_1 + PLACED ( 37920 11340 ) N ;
    - packed_3 sg13g2_dfrbp_1 + PLACED ( 51840 11340 ) N ;
    - packed_4 sg13g2_dfrbp_1 + PLACED ( 65760 11340 ) N ;
    - packed_5 sg13g2_dfrbp_1 + PLACED ( 79680 11340 ) N ;
    - packed_6 sg13g2_dfrbp_1 + PLACED ( 93600 11340 ) N ;
    - packed_7 sg13g2_dfrbp_1 + PLACED ( 10080 15120 ) N ;
    - packed_8 sg13g2_dfrbp_1 + PLACED ( 24000 15120 ) N ;
    - packed_9 sg13g2_dfrbp_1 + PLACED ( 37920 15120 ) N ;
    - packed_10 sg13g2_dfrbp_1 + PLACED ( 51840 15120 ) N ;
    - packed_11 sg13g2_dfrbp_1 + PLACED ( 65760 15120 ) N ;
    - packed_12 sg13g2_dfrbp_1 + PLACED ( 79680 15120 ) N ;
    - packed_13 sg13g2_dfrbp_1 + PLACED ( 93600 15120 ) N ;
    - packed_14 sg13g2_dfrbp_1 + PLACED ( 10080 18900 ) N ;
    - packed_15 sg13g2_dfrbp_1 + PLACED ( 24000 18900 ) N ;
    - packed_16 sg13g2_dfrbp_1 + PLACED ( 37920 18900 ) N ;
    - packed_17 sg13g2_dfrbp_1 + PLACED ( 51840 18900 ) N ;
    - packed_18 sg13g2_dfrbp_1 + PLACED ( 65760 18900 ) N ;
    - packed_19 sg13g2_dfrbp_1 + PLACED ( 79680 18900 ) N ;
    - packed_20 sg13g2_dfrbp_1 + PLACED ( 93600 18900 ) N ;
    - packed_21 sg13g2_dfrbp_1 + PLACED ( 10080 22680 ) N ;
    - packed_22 sg13g2_dfrbp_1 + PLACED ( 24000 22680 ) N ;
    - packed_23 sg13g2_dfrbp_1 + PLACED ( 37920 22680 ) N ;
    - packed_24 sg13g2_dfrbp_1 + PLACED ( 51840 22680 ) N ;
    - packed_25 sg13g2_dfrbp_1 + PLACED ( 65760 22680 ) N ;
    - packed_26 sg13g2_dfrbp_1 + PLACED ( 79680 22680 ) N ;
    - packed_27 sg13g2_dfrbp_1 + PLACED ( 93600 22680 ) N ;
    - packed_28 sg13g2_dfrbp_1 + PLACED ( 10080 26460 ) N ;
    - packed_29 sg13g2_dfrbp_1 + PLACED ( 24000 26460 ) N ;
    - packed_30 sg13g2_dfrbp_1 + PLACED ( 37920 26460 ) N ;
    - packed_31 sg13g2_dfrbp_1 + PLACED ( 51840 26460 ) N ;
    - packed_32 sg13g2_dfrbp_1 + PLACED ( 65760 26460 ) N ;
    - packed_33 sg13g2_dfrbp_1 + PLACED ( 79680 26460 ) N ;
    - packed_34 sg13g2_dfrbp_1 + PLACED ( 93600 26460 ) N ;
    - packed_35 sg13g2_dfrbp_1 + PLACED ( 10080 30240 ) N ;
    - packed_36 sg13g2_dfrbp_1 + PLACED ( 24000 30240 ) N ;
    - packed_37 sg13g2_dfrbp_1 + PLACED ( 37920 30240 ) N ;
    - packed_38 sg13g2_dfrbp_1 + PLACED ( 51840 30240 ) N ;
    - packed_39 sg13g2_dfrbp_1 + PLACED ( 65760 30240 ) N ;
    - packed_40 sg13g2_dfrbp_1 + PLACED ( 79680 30240 ) N ;
    - packed_41 sg13g2_dfrbp_1 + PLACED ( 93600 30240 ) N ;
    - packed_42 sg13g2_dfrbp_1 + PLACED ( 10080 34020 ) N ;
    - packed_43 sg13g2_dfrbp_1 + PLACED ( 24000 34020 ) N ;
    - packed_44 sg13g2_dfrbp_1 + PLACED ( 37920 34020 ) N ;
    - packed_45 sg13g2_dfrbp_1 + PLACED ( 51840 34020 ) N ;
    - packed_46 sg13g2_dfrbp_1 + PLACED ( 65760 34020 ) N ;
    - packed_47 sg13g2_dfrbp_1 + PLACED ( 79680 34020 ) N ;
    - packed_48 sg13g2_dfrbp_1 + PLACED ( 93600 34020 ) N ;
    - packed_49 sg13g2_dfrbp_1 + PLACED ( 10080 37800 ) N ;
    - packed_50 sg13g2_dfrbp_1 + PLACED ( 24000 37800 ) N ;
    - packed_51 sg13g2_dfrbp_1 + PLACED ( 37920 37800 ) N ;
    - packed_52 sg13g2_dfrbp_1 + PLACED ( 51840 37800 ) N ;
    - packed_53 sg13g2_dfrbp_1 + PLACED ( 65760 37800 ) N ;
    - packed_54 sg13g2_dfrbp_1 + PLACED ( 79680 37800 ) N ;
    - packed_55 sg13g2_dfrbp_1 + PLACED ( 93600 37800 ) N ;
    - packed_56 sg13g2_dfrbp_1 + PLACED ( 10080 41580 ) N ;
    - packed_57 sg13g2_dfrbp_1 + PLACED ( 24000 41580 ) N ;
    - packed_58 sg13g2_dfrbp_1 + PLACED ( 37920 41580 ) N ;
    - packed_59 sg13g2_dfrbp_1 + PLACED ( 51840 41580 ) N ;
    - packed_60 sg13g2_dfrbp_1 + PLACED ( 65760 41580 ) N ;
    - packed_61 sg13g2_dfrbp_1 + PLACED ( 79680 41580 ) N ;
    - packed_62 sg13g2_dfrbp_1 + PLACED ( 93600 41580 ) N ;
    - packed_63 sg13g2_dfrbp_1 + PLACED ( 10080 45360 ) N ;
    - packed_64 sg13g2_dfrbp_1 + PLACED ( 24000 45360 ) N ;
    - packed_65 sg13g2_dfrbp_1 + PLACED ( 37920 45360 ) N ;
    - packed_66 sg13g2_dfrbp_1 + PLACED ( 51840 45360 ) N ;
    - packed_67 sg13g2_dfrbp_1 + PLACED ( 65760 45360 ) N ;
    - packed_68 sg13g2_dfrbp_1 + PLACED ( 79680 45360 ) N ;
    - packed_69 sg13g2_dfrbp_1 + PLACED ( 93600 45360 ) N ;
    - packed_70 sg13g2_dfrbp_1 + PLACED ( 10080 49140 ) N ;
    - packed_71 sg13g2_dfrbp_1 + PLACED ( 24000 49140 ) N ;
    - packed_72 sg13g2_dfrbp_1 + PLACED ( 37920 49140 ) N ;
    - packed_73 sg13g2_dfrbp_1 + PLACED ( 51840 49140 ) N ;
    - packed_74 sg13g2_dfrbp_1 + PLACED ( 65760 49140 ) N ;
    - packed_75 sg13g2_dfrbp_1 + PLACED ( 79680 49140 ) N ;
    - packed_76 sg13g2_dfrbp_1 + PLACED ( 93600 49140 ) N ;
    - packed_77 sg13g2_dfrbp_1 + PLACED ( 10080 52920 ) N ;
    - packed_78 sg13g2_dfrbp_1 + PLACED ( 24000 52920 ) N ;
    - packed_79 sg13g2_dfrbp_1 + PLACED ( 37920 52920 ) N ;
    - packed_80 sg13g2_dfrbp_1 + PLACED ( 51840 52920 ) N ;
    - packed_81 sg13g2_dfrbp_1 + PLACED ( 65760 52920 ) N ;
    - packed_82 sg13g2_dfrbp_1 + PLACED ( 79680 52920 ) N ;
    - packed_83 sg13g2_dfrbp_1 + PLACED ( 93600 52920 ) N ;
    - packed_84 sg13g2_dfrbp_1 + PLACED ( 10080 56700 ) N ;
    - packed_85 sg13g2_dfrbp_1 + PLACED ( 24000 56700 ) N ;
    - packed_86 sg13g2_dfrbp_1 + PLACED ( 37920 56700 ) N ;
    - packed_87 sg13g2_dfrbp_1 + PLACED ( 51840 56700 ) N ;
    - packed_88 sg13g2_dfrbp_1 + PLACED ( 65760 56700 ) N ;
    - packed_89 sg13g2_dfrbp_1 + PLACED ( 79680 56700 ) N ;
    - packed_90 sg13g2_dfrbp_1 + PLACED ( 93600 56700 ) N ;
    - packed_91 sg13g2_dfrbp_1 + PLACED ( 10080 60480 ) N ;
    - packed_92 sg13g2_dfrbp_1 + PLACED ( 24000 60480 ) N ;
    - packed_93 sg13g2_dfrbp_1 + PLACED ( 37920 60480 ) N ;
    - packed_94 sg13g2_dfrbp_1 + PLACED ( 51840 60480 ) N ;
    - packed_95 sg13g2_dfrbp_1 + PLACED ( 65760 60480 ) N ;
    - packed_96 sg13g2_dfrbp_1 + PLACED ( 79680 60480 ) N ;
    - packed_97 sg13g2_dfrbp_1 + PLACED ( 93600 60480 ) N ;
    - packed_98 sg13g2_dfrbp_1 + PLACED ( 10080 64260 ) N ;
    - packed_99 sg13g2_dfrbp_1 + PLACED ( 24000 64260 ) N ;
    - packed_100 sg13g2_dfrbp_1 + PLACED ( 37920 64260 ) N ;
    - packed_101 sg13g2_dfrbp_1 + PLACED ( 51840 64260 ) N ;
    - packed_102 sg13g2_dfrbp_1 + PLACED ( 65760 64260 ) N ;
    - packed_103 sg13g2_dfrbp_1 + PLACED ( 79680 64260 ) N ;
    - packed_104 sg13g2_dfrbp_1 + PLACED ( 93600 64260 ) N ;
    - packed_105 sg13g2_dfrbp_1 + PLACED ( 10080 68040 ) N ;
    - packed_106 sg13g2_dfrbp_1 + PLACED ( 24000 68040 ) N ;
    - packed_107 sg13g2_dfrbp_1 + PLACED ( 37920 68040 ) N ;
    - packed_108 sg13g2_dfrbp_1 + PLACED ( 51840 68040 ) N ;
    - packed_109 sg13g2_dfrbp_1 + PLACED ( 65760 68040 ) N ;
    - packed_110 sg13g2_dfrbp_1 + PLACED ( 79680 68040 ) N ;
    - packed_111 sg13g2_dfrbp_1 + PLACED ( 93600 68040 ) N ;
    - packed_112 sg13g2_dfrbp_1 + PLACED ( 10080 71820 ) N ;
    - packed_113 sg13g2_dfrbp_1 + PLACED ( 24000 71820 ) N ;
    - packed_114 sg13g2_dfrbp_1 + PLACED ( 37920 71820 ) N ;
    - packed_115 sg13g2_dfrbp_1 + PLACED ( 51840 71820 ) N ;
    - packed_116 sg13g2_dfrbp_1 + PLACED ( 65760 71820 ) N ;
    - packed_117 sg13g2_dfrbp_1 + PLACED ( 79680 71820 ) N ;
    - packed_118 sg13g2_dfrbp_1 + PLACED ( 93600 71820 ) N ;
    - packed_119 sg13g2_dfrbp_1 + PLACED ( 10080 75600 ) N ;
    - packed_120 sg13g2_dfrbp_1 + PLACED ( 24000 75600 ) N ;
    - packed_121 sg13g2_dfrbp_1 + PLACED ( 37920 75600 ) N ;
    - packed_122 sg13g2_dfrbp_1 + PLACED ( 51840 75600 ) N ;
    - packed_123 sg13g2_dfrbp_1 + PLACED ( 65760 75600 ) N ;
    - packed_124 sg13g2_dfrbp_1 + PLACED ( 79680 75600 ) N ;
    - packed_125 sg13g2_dfrbp_1 + PLACED ( 93600 75600 ) N ;
    - packed_126 sg13g2_dfrbp_1 + PLACED ( 10080 79380 ) N ;
    - packed_127 sg13g2_dfrbp_1 + PLACED ( 24000 79380 ) N ;
    - packed_128 sg13g2_dfrbp_1 + PLACED ( 37920 79380 ) N ;
    - packed_129 sg13g2_dfrbp_1 + PLACED ( 51840 79380 ) N ;
    - packed_130 sg13g2_dfrbp_1 + PLACED ( 65760 79380 ) N ;
    - packed_131 sg13g2_dfrbp_1 + PLACED ( 79680 79380 ) N ;
    - packed_132 sg13g2_dfrbp_1 + PLACED ( 93600 79380 ) N ;
    - packed_133 sg13g2_dfrbp_1 + PLACED ( 10080 83160 ) N ;
    - packed_134 sg13g2_dfrbp_1 + PLACED ( 24000 83160 ) N ;
    - packed_135 sg13g2_dfrbp_1 + PLACED ( 37920 83160 ) N ;
    - packed_136 sg13g2_dfrbp_1 + PLACED ( 51840 83160 ) N ;
    - packed_137 sg13g2_dfrbp_1 + PLACED ( 65760 83160 ) N ;
    - packed_138 sg13g2_dfrbp_1 + PLACED ( 79680 83160 ) N ;
    - packed_139 sg13g2_dfrbp_1 + PLACED ( 93600 83160 ) N ;
    - packed_140 sg13g2_dfrbp_1 + PLACED ( 10080 86940 ) N ;
    - packed_141 sg13g2_dfrbp_1 + PLACED ( 24000 86940 ) N ;
    - packed_142 sg13g2_dfrbp_1 + PLACED ( 37920 86940 ) N ;
    - packed_143 sg13g2_dfrbp_1 + PLACED ( 51840 86940 ) N ;
    - packed_144 sg13g2_dfrbp_1 + PLACED ( 65760 86940 ) N ;
    - packed_145 sg13g2_dfrbp_1 + PLACED ( 79680 86940 ) N ;
    - packed_146 sg13g2_dfrbp_1 + PLACED ( 93600 86940 ) N ;
    - packed_147 sg13g2_dfrbp_1 + PLACED ( 10080 90720 ) N ;
    - packed_148 sg13g2_dfrbp_1 + PLACED ( 24000 90720 ) N ;
    - packed_149 sg13g2_dfrbp_1 + PLACED ( 37920 90720 ) N ;
    - packed_150 sg13g2_dfrbp_1 + PLACED ( 51840 90720 ) N ;
    - packed_151 sg13g2_dfrbp_1 + PLACED ( 65760 90720 ) N ;
    - packed_152 sg13g2_dfrbp_1 + PLACED ( 79680 90720 ) N ;
    - packed_153 sg13g2_dfrbp_1 + PLACED ( 93600 90720 ) N ;
    - packed_154 sg13g2_dfrbp_1 + PLACED ( 10080 94500 ) N ;
    - packed_155 sg13g2_dfrbp_1 + PLACED ( 24000 94500 ) N ;
    - packed_156 sg13g2_dfrbp_1 + PLACED ( 37920 94500 ) N ;
    - packed_157 sg13g2_dfrbp_1 + PLACED ( 51840 94500 ) N ;
    - packed_158 sg13g2_dfrbp_1 + PLACED ( 65760 94500 ) N ;
    - packed_159 sg13g2_dfrbp_1 + PLACED ( 79680 94500 ) N ;
    - packed_160 sg13g2_dfrbp_1 + PLACED ( 93600 94500 ) N ;
    - packed_161 sg13g2_dfrbp_1 + PLACED ( 10080 98280 ) N ;
    - packed_162 sg13g2_dfrbp_1 + PLACED ( 24000 98280 ) N ;
    - packed_163 sg13g2_dfrbp_1 + PLACED ( 37920 98280 ) N ;
    - packed_164 sg13g2_dfrbp_1 + PLACED ( 51840 98280 ) N ;
    - packed_165 sg13g2_dfrbp_1 + PLACED ( 65760 98280 ) N ;
    - packed_166 sg13g2_dfrbp_1 + PLACED ( 79680 98280 ) N ;
    - packed_167 sg13g2_dfrbp_1 + PLACED ( 93600 98280 ) N ;
    - packed_168 sg13g2_dfrbp_1 + PLACED ( 10080 102060 ) N ;
    - packed_169 sg13g2_dfrbp_1 + PLACED ( 24000 102060 ) N ;
    - packed_170 sg13g2_dfrbp_1 + PLACED ( 37920 102060 ) N ;
    - packed_171 sg13g2_dfrbp_1 + PLACED ( 51840 102060 ) N ;
    - packed_172 sg13g2_dfrbp_1 + PLACED ( 65760 102060 ) N ;
    - packed_173 sg13g2_dfrbp_1 + PLACED ( 79680 102060 ) N ;
    - packed_174 sg13g2_dfrbp_1 + PLACED ( 93600 102060 ) N ;
    - packed_175 sg13g2_dfrbp_1 + PLACED ( 10080 105840 ) N ;
    - packed_176 sg13g2_dfrbp_1 + PLACED ( 24000 105840 ) N ;
    - packed_177 sg13g2_dfrbp_1 + PLACED ( 37920 105840 ) N ;
    - packed_178 sg13g2_dfrbp_1 + PLACED ( 51840 105840 ) N ;
    - packed_179 sg13g2_dfrbp_1 + PLACED ( 65760 105840 ) N ;
    - packed_180 sg13g2_dfrbp_1 + PLACED ( 79680 105840 ) N ;
    - packed_181 sg13g2_dfrbp_1 + PLACED ( 93600 105840 ) N ;
END COMPONENTS
PINS 3 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1500000 2999800 ) N ;
    - tdo + NET tdo + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1500000 200 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 200 1500000 ) N ;
END PINS
END DESIGN
