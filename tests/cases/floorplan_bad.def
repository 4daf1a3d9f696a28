# Floorplan of rrm with two deliberate misses for the floorplan check: bank 2 of slice 0
# is not flipped, and axi_rdata[7] lies on the north edge. Only the macros, one pin of each
# group and the M8 and M9 supply straps are kept.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 194724 131220 ) ;
ROW ROW_1_5 asap7sc7p5t 131436 2430 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_2_5 asap7sc7p5t 131436 2700 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_3_5 asap7sc7p5t 131436 2970 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_4_5 asap7sc7p5t 131436 3240 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_5_5 asap7sc7p5t 131436 3510 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_6_5 asap7sc7p5t 131436 3780 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_7_5 asap7sc7p5t 131436 4050 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_8_5 asap7sc7p5t 131436 4320 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_9_5 asap7sc7p5t 131436 4590 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_10_5 asap7sc7p5t 131436 4860 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_11_5 asap7sc7p5t 131436 5130 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_12_5 asap7sc7p5t 131436 5400 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_13_5 asap7sc7p5t 131436 5670 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_14_5 asap7sc7p5t 131436 5940 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_15_5 asap7sc7p5t 131436 6210 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_16_5 asap7sc7p5t 131436 6480 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_17_5 asap7sc7p5t 131436 6750 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_18_5 asap7sc7p5t 131436 7020 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_19_5 asap7sc7p5t 131436 7290 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_20_5 asap7sc7p5t 131436 7560 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_21_5 asap7sc7p5t 131436 7830 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_22_5 asap7sc7p5t 131436 8100 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_23_5 asap7sc7p5t 131436 8370 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_24_5 asap7sc7p5t 131436 8640 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_25_5 asap7sc7p5t 131436 8910 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_26_5 asap7sc7p5t 131436 9180 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_27_5 asap7sc7p5t 131436 9450 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_28_5 asap7sc7p5t 131436 9720 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_29_5 asap7sc7p5t 131436 9990 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_30_5 asap7sc7p5t 131436 10260 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_31_5 asap7sc7p5t 131436 10530 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_32_5 asap7sc7p5t 131436 10800 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_33_5 asap7sc7p5t 131436 11070 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_34_5 asap7sc7p5t 131436 11340 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_35_5 asap7sc7p5t 131436 11610 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_36_5 asap7sc7p5t 131436 11880 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_37_5 asap7sc7p5t 131436 12150 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_38_5 asap7sc7p5t 131436 12420 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_39_5 asap7sc7p5t 131436 12690 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_40_5 asap7sc7p5t 131436 12960 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_41_5 asap7sc7p5t 131436 13230 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_42_5 asap7sc7p5t 131436 13500 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_43_5 asap7sc7p5t 131436 13770 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_44_5 asap7sc7p5t 131436 14040 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_45_5 asap7sc7p5t 131436 14310 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_46_5 asap7sc7p5t 131436 14580 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_47_5 asap7sc7p5t 131436 14850 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_48_5 asap7sc7p5t 131436 15120 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_49_5 asap7sc7p5t 131436 15390 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_50_5 asap7sc7p5t 131436 15660 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_51_5 asap7sc7p5t 131436 15930 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_52_5 asap7sc7p5t 131436 16200 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_53_5 asap7sc7p5t 131436 16470 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_54_5 asap7sc7p5t 131436 16740 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_55_5 asap7sc7p5t 131436 17010 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_56_5 asap7sc7p5t 131436 17280 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_57_5 asap7sc7p5t 131436 17550 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_58_5 asap7sc7p5t 131436 17820 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_59_5 asap7sc7p5t 131436 18090 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_60_5 asap7sc7p5t 131436 18360 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_61_5 asap7sc7p5t 131436 18630 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_62_5 asap7sc7p5t 131436 18900 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_63_5 asap7sc7p5t 131436 19170 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_64_5 asap7sc7p5t 131436 19440 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_65_5 asap7sc7p5t 131436 19710 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_66_5 asap7sc7p5t 131436 19980 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_67_5 asap7sc7p5t 131436 20250 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_68_5 asap7sc7p5t 131436 20520 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_69_5 asap7sc7p5t 131436 20790 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_70_5 asap7sc7p5t 131436 21060 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_71_5 asap7sc7p5t 131436 21330 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_72_5 asap7sc7p5t 131436 21600 N DO 1132 BY 1 STEP 54 0 ;
ROW ROW_73_5 asap7sc7p5t 131436 21870 FS DO 1132 BY 1 STEP 54 0 ;
ROW ROW_396_6 asap7sc7p5t 164268 109080 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2160 35100 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2160 35370 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2160 35640 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2160 35910 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2160 36180 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2160 36450 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2160 36990 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2160 37260 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2160 37530 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 2160 37800 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 2160 38070 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 2160 38340 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 2160 38610 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2160 38880 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 2160 39150 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 2160 39420 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 2160 39690 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 2160 39960 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 2160 40230 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2160 40500 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 2160 40770 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2160 41040 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 2160 41310 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 2160 41580 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2160 41850 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 2160 42120 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 2160 42390 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 2160 42660 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 2160 42930 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2160 43200 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 2160 43470 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 2160 43740 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 2160 44010 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 2160 44280 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 2160 44550 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 2160 44820 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2160 45090 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2160 45360 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 2160 45630 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 2160 45900 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 2160 46170 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 2160 46440 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 2160 46710 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 2160 46980 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 2160 47250 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2160 47520 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 2160 47790 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 2160 48060 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 2160 48330 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 2160 48600 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 2160 48870 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 2160 49140 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 2160 49410 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 2160 49680 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 2160 49950 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 2160 50220 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 2160 50490 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 2160 50760 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 2160 51030 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 2160 51300 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 2160 51570 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 2160 51840 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 2160 52110 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 2160 52380 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 2160 52650 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 2160 52920 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 2160 53190 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 2160 53460 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 2160 53730 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 2160 54000 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 2160 54270 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 2160 54540 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 2160 54810 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 2160 55080 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 2160 55350 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 2160 55620 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 2160 55890 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 2160 56160 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 2160 56430 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 2160 56700 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 2160 56970 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 2160 57240 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 2160 57510 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 2160 57780 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 2160 58050 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 2160 58320 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 2160 58590 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 2160 58860 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 2160 59130 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 2160 59400 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 2160 59670 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 2160 59940 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 2160 60210 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 2160 60480 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 2160 60750 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 2160 61020 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 2160 61290 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 2160 61560 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 2160 61830 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 2160 62100 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 2160 62370 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 2160 62640 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 2160 62910 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 2160 63180 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 2160 63450 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 2160 63720 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 2160 63990 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 2160 64260 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 2160 64530 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 2160 64800 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 2160 65070 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 2160 65340 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 2160 65610 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 2160 65880 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 2160 66150 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 2160 66420 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 2160 66690 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 2160 66960 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 2160 67230 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 2160 67500 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 2160 67770 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 2160 68040 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 2160 68310 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 2160 68580 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 2160 68850 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 2160 69120 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 2160 69390 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 2160 69660 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 2160 69930 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 2160 70200 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 2160 70470 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 2160 70740 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 2160 71010 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 2160 71280 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 2160 71550 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 2160 71820 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 2160 72090 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 2160 72360 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 2160 72630 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 2160 72900 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 2160 73170 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 2160 73440 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 2160 73710 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 2160 73980 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 2160 74250 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 2160 74520 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 2160 74790 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 2160 75060 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 2160 75330 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 2160 75600 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 2160 75870 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 2160 76140 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 2160 76410 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 2160 76680 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 2160 76950 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 2160 77220 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 2160 77490 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 2160 77760 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 2160 78030 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 2160 78300 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 2160 78570 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 2160 78840 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 2160 79110 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 2160 79380 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 2160 79650 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 2160 79920 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 2160 80190 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 2160 80460 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 2160 80730 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 2160 81000 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 2160 81270 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 2160 81540 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 2160 81810 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 2160 82080 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 2160 82350 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 2160 82620 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 2160 82890 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 2160 83160 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 2160 83430 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 2160 83700 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 2160 83970 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 2160 84240 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 2160 84510 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 2160 84780 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 2160 85050 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 2160 85320 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 2160 85590 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 2160 85860 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 2160 86130 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 2160 86400 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 2160 86670 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 2160 86940 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 2160 87210 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 2160 87480 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 2160 87750 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 2160 88020 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 2160 88290 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 2160 88560 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 2160 88830 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 2160 89100 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 2160 89370 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 2160 89640 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 2160 89910 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 2160 90180 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 2160 90450 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 2160 90720 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 2160 90990 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 2160 91260 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 2160 91530 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 2160 91800 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 2160 92070 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 2160 92340 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 2160 92610 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 2160 92880 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 2160 93150 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 2160 93420 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 2160 93690 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 2160 93960 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 2160 94230 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 2160 94500 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 2160 94770 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 2160 95040 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 2160 95310 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 2160 95580 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 2160 95850 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 2160 96120 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 2160 96390 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 2160 96660 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 2160 96930 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 2160 97200 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 2160 97470 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 2160 97740 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 2160 98010 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 2160 98280 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 2160 98550 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 2160 98820 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 2160 99090 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 2160 99360 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 2160 99630 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 2160 99900 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t 2160 100170 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t 2160 100440 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t 2160 100710 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 2160 100980 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 2160 101250 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 2160 101520 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 2160 101790 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 2160 102060 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 2160 102330 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t 2160 102600 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_373 asap7sc7p5t 2160 102870 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_374 asap7sc7p5t 2160 103140 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 2160 103410 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 2160 103680 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t 2160 103950 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_378 asap7sc7p5t 2160 104220 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 2160 104490 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t 2160 104760 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_381 asap7sc7p5t 2160 105030 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_382 asap7sc7p5t 2160 105300 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 2160 105570 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t 2160 105840 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_385 asap7sc7p5t 2160 106110 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_386 asap7sc7p5t 2160 106380 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t 2160 106650 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_388 asap7sc7p5t 2160 106920 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 2160 107190 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t 2160 107460 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 2160 107730 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 2160 108000 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_393 asap7sc7p5t 2160 108270 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_394 asap7sc7p5t 2160 108540 N DO 3526 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t 2160 108810 FS DO 3526 BY 1 STEP 54 0 ;
ROW ROW_397_6 asap7sc7p5t 164268 109350 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_398_6 asap7sc7p5t 164268 109620 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_399_6 asap7sc7p5t 164268 109890 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_400_6 asap7sc7p5t 164268 110160 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_401_6 asap7sc7p5t 164268 110430 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_402_6 asap7sc7p5t 164268 110700 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_403_6 asap7sc7p5t 164268 110970 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_404_6 asap7sc7p5t 164268 111240 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_405_6 asap7sc7p5t 164268 111510 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_406_6 asap7sc7p5t 164268 111780 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_407_6 asap7sc7p5t 164268 112050 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_408_6 asap7sc7p5t 164268 112320 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_409_6 asap7sc7p5t 164268 112590 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_410_6 asap7sc7p5t 164268 112860 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_411_6 asap7sc7p5t 164268 113130 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_412_6 asap7sc7p5t 164268 113400 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_413_6 asap7sc7p5t 164268 113670 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_414_6 asap7sc7p5t 164268 113940 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_415_6 asap7sc7p5t 164268 114210 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_416_6 asap7sc7p5t 164268 114480 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_417_6 asap7sc7p5t 164268 114750 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_418_6 asap7sc7p5t 164268 115020 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_419_6 asap7sc7p5t 164268 115290 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_420_6 asap7sc7p5t 164268 115560 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_421_6 asap7sc7p5t 164268 115830 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_422_6 asap7sc7p5t 164268 116100 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_423_6 asap7sc7p5t 164268 116370 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_424_6 asap7sc7p5t 164268 116640 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_425_6 asap7sc7p5t 164268 116910 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_426_6 asap7sc7p5t 164268 117180 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_427_6 asap7sc7p5t 164268 117450 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_428_6 asap7sc7p5t 164268 117720 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_429_6 asap7sc7p5t 164268 117990 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_430_6 asap7sc7p5t 164268 118260 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_431_6 asap7sc7p5t 164268 118530 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_432_6 asap7sc7p5t 164268 118800 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_433_6 asap7sc7p5t 164268 119070 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_434_6 asap7sc7p5t 164268 119340 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_435_6 asap7sc7p5t 164268 119610 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_436_6 asap7sc7p5t 164268 119880 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_437_6 asap7sc7p5t 164268 120150 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_438_6 asap7sc7p5t 164268 120420 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_439_6 asap7sc7p5t 164268 120690 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_440_6 asap7sc7p5t 164268 120960 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_441_6 asap7sc7p5t 164268 121230 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_442_6 asap7sc7p5t 164268 121500 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_443_6 asap7sc7p5t 164268 121770 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_444_6 asap7sc7p5t 164268 122040 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_445_6 asap7sc7p5t 164268 122310 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_446_6 asap7sc7p5t 164268 122580 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_447_6 asap7sc7p5t 164268 122850 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_448_6 asap7sc7p5t 164268 123120 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_449_6 asap7sc7p5t 164268 123390 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_450_6 asap7sc7p5t 164268 123660 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_451_6 asap7sc7p5t 164268 123930 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_452_6 asap7sc7p5t 164268 124200 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_453_6 asap7sc7p5t 164268 124470 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_454_6 asap7sc7p5t 164268 124740 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_455_6 asap7sc7p5t 164268 125010 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_456_6 asap7sc7p5t 164268 125280 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_457_6 asap7sc7p5t 164268 125550 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_458_6 asap7sc7p5t 164268 125820 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_459_6 asap7sc7p5t 164268 126090 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_460_6 asap7sc7p5t 164268 126360 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_461_6 asap7sc7p5t 164268 126630 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_462_6 asap7sc7p5t 164268 126900 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_463_6 asap7sc7p5t 164268 127170 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_464_6 asap7sc7p5t 164268 127440 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_465_6 asap7sc7p5t 164268 127710 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_466_6 asap7sc7p5t 164268 127980 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_467_6 asap7sc7p5t 164268 128250 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_468_6 asap7sc7p5t 164268 128520 N DO 524 BY 1 STEP 54 0 ;
ROW ROW_469_6 asap7sc7p5t 164268 128790 FS DO 524 BY 1 STEP 54 0 ;
ROW ROW_0_5 asap7sc7p5t 131436 2160 N DO 1132 BY 1 STEP 54 0 ;
TRACKS X 116 DO 2433 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 1639 STEP 80 LAYER Pad ;
TRACKS X 116 DO 2433 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 1639 STEP 80 LAYER M9 ;
TRACKS X 116 DO 2433 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 1639 STEP 80 LAYER M8 ;
TRACKS X 16 DO 3043 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2050 STEP 64 LAYER M7 ;
TRACKS X 60 DO 4056 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 2050 STEP 64 LAYER M6 ;
TRACKS X 12 DO 4057 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2734 STEP 48 LAYER M5 ;
TRACKS X 45 DO 5408 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2734 STEP 48 LAYER M4 ;
TRACKS X 9 DO 5409 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 3645 STEP 36 LAYER M3 ;
TRACKS X 9 DO 5409 STEP 36 LAYER M2 ;
TRACKS X 9 DO 5409 STEP 36 LAYER M2 ;
TRACKS X 9 DO 5409 STEP 36 LAYER M2 ;
TRACKS X 9 DO 5409 STEP 36 LAYER M2 ;
TRACKS X 9 DO 5409 STEP 36 LAYER M2 ;
TRACKS X 9 DO 5409 STEP 36 LAYER M2 ;
TRACKS X 9 DO 5409 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 486 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 486 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 486 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 486 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 486 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 486 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 485 STEP 270 LAYER M2 ;
TRACKS X 9 DO 5409 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 3645 STEP 36 LAYER M1 ;
COMPONENTS 9 ;
    - u_context_store.u_ram sram_128x64_1clk + FIXED ( 133596 111240 ) N + HALO 2160 2160 2160 2160 ;
    - u_slice0.u_bank0 sram_128x64_2clk + FIXED ( 2268 2160 ) FS + HALO 2160 2160 2160 2160 ;
    - u_slice0.u_bank1 sram_128x64_2clk + FIXED ( 35100 2160 ) FS + HALO 2160 2160 2160 2160 ;
    - u_slice0.u_bank2 sram_128x64_2clk + FIXED ( 67932 2160 ) N + HALO 2160 2160 2160 2160 ;
    - u_slice0.u_bank3 sram_128x64_2clk + FIXED ( 100764 2160 ) FS + HALO 2160 2160 2160 2160 ;
    - u_slice1.u_bank0 sram_128x64_2clk + FIXED ( 2268 111240 ) N + HALO 2160 2160 2160 2160 ;
    - u_slice1.u_bank1 sram_128x64_2clk + FIXED ( 35100 111240 ) N + HALO 2160 2160 2160 2160 ;
    - u_slice1.u_bank2 sram_128x64_2clk + FIXED ( 67932 111240 ) N + HALO 2160 2160 2160 2160 ;
    - u_slice1.u_bank3 sram_128x64_2clk + FIXED ( 100764 111240 ) N + HALO 2160 2160 2160 2160 ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -63459 ) ( 800 63459 )
        + LAYER M9 ( -22400 -63459 ) ( -20800 63459 )
        + LAYER M9 ( -44000 -63459 ) ( -42400 63459 )
        + LAYER M9 ( -65600 -63459 ) ( -64000 63459 )
        + LAYER M9 ( -87200 -63459 ) ( -85600 63459 )
        + LAYER M9 ( -108800 -63459 ) ( -107200 63459 )
        + LAYER M9 ( -130400 -63459 ) ( -128800 63459 )
        + LAYER M9 ( -152000 -63459 ) ( -150400 63459 )
        + LAYER M9 ( -173600 -63459 ) ( -172000 63459 )
        + FIXED ( 191160 65610 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -63459 ) ( 800 63459 )
        + LAYER M9 ( -22400 -63459 ) ( -20800 63459 )
        + LAYER M9 ( -44000 -63459 ) ( -42400 63459 )
        + LAYER M9 ( -65600 -63459 ) ( -64000 63459 )
        + LAYER M9 ( -87200 -63459 ) ( -85600 63459 )
        + LAYER M9 ( -108800 -63459 ) ( -107200 63459 )
        + LAYER M9 ( -130400 -63459 ) ( -128800 63459 )
        + LAYER M9 ( -152000 -63459 ) ( -150400 63459 )
        + LAYER M9 ( -173600 -63459 ) ( -172000 63459 )
        + FIXED ( 180360 65610 ) N ;
    - aclk + NET aclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 134220 42 ) N ;
    - axi_rdata[7] + NET axi_rdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 150012 131185 ) N ;
    - axi_rvalid + NET axi_rvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 194682 128844 ) N ;
    - ch0_valid + NET ch0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 45420 ) N ;
    - ch1_valid + NET ch1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 88908 ) N ;
    - csr_req + NET csr_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 178128 131185 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 161872 131185 ) N ;
END PINS
BLOCKAGES 9 ;
    - PLACEMENT RECT ( 108 0 ) ( 32940 22140 ) ;
    - PLACEMENT RECT ( 108 109080 ) ( 32940 131220 ) ;
    - PLACEMENT RECT ( 32940 0 ) ( 65772 22140 ) ;
    - PLACEMENT RECT ( 32940 109080 ) ( 65772 131220 ) ;
    - PLACEMENT RECT ( 65772 0 ) ( 98604 22140 ) ;
    - PLACEMENT RECT ( 65772 109080 ) ( 98604 131220 ) ;
    - PLACEMENT RECT ( 98604 0 ) ( 131436 22140 ) ;
    - PLACEMENT RECT ( 98604 109080 ) ( 131436 131220 ) ;
    - PLACEMENT RECT ( 131436 109080 ) ( 164268 131220 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 191160 2151 ) ( 191160 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 169560 2151 ) ( 169560 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 147960 2151 ) ( 147960 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 126360 2151 ) ( 126360 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 104760 2151 ) ( 104760 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 83160 2151 ) ( 83160 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 61560 2151 ) ( 61560 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 39960 2151 ) ( 39960 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 18360 2151 ) ( 18360 129069 )
      NEW M8 1600 + SHAPE STRIPE ( 168760 126360 ) ( 191960 126360 )
      NEW M8 1600 + SHAPE STRIPE ( 142992 18360 ) ( 191960 18360 )
      NEW M8 1600 + SHAPE STRIPE ( 2592 104760 ) ( 191960 104760 )
      NEW M8 1600 + SHAPE STRIPE ( 2592 83160 ) ( 191960 83160 )
      NEW M8 1600 + SHAPE STRIPE ( 2592 61560 ) ( 191960 61560 )
      NEW M8 1600 + SHAPE STRIPE ( 2592 39960 ) ( 191960 39960 )
      ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 180360 2151 ) ( 180360 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 158760 2151 ) ( 158760 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 137160 2151 ) ( 137160 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 115560 2151 ) ( 115560 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 93960 2151 ) ( 93960 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 72360 2151 ) ( 72360 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 50760 2151 ) ( 50760 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 29160 2151 ) ( 29160 129069 )
      NEW M9 1600 + SHAPE STRIPE ( 7560 2151 ) ( 7560 129069 )
      NEW M8 1600 + SHAPE STRIPE ( 175200 115560 ) ( 186120 115560 )
      NEW M8 1600 + SHAPE STRIPE ( 136360 7560 ) ( 186120 7560 )
      NEW M8 1600 + SHAPE STRIPE ( 2400 93960 ) ( 186120 93960 )
      NEW M8 1600 + SHAPE STRIPE ( 2400 72360 ) ( 186120 72360 )
      NEW M8 1600 + SHAPE STRIPE ( 2400 50760 ) ( 186120 50760 )
      NEW M8 1600 + SHAPE STRIPE ( 2400 29160 ) ( 186120 29160 )
      ;
END SPECIALNETS
END DESIGN
