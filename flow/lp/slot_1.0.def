# Outline, rows and macros of release 1.0's final DEF, written by make lp-slot
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nleq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 161028 107190 ) ;
ROW ROW_1_2 asap7sc7p5t 12906 2430 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_2_2 asap7sc7p5t 12906 2700 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_3_2 asap7sc7p5t 12906 2970 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_4_2 asap7sc7p5t 12906 3240 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_5_2 asap7sc7p5t 12906 3510 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_6_2 asap7sc7p5t 12906 3780 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_7_2 asap7sc7p5t 12906 4050 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_8_2 asap7sc7p5t 12906 4320 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_9_2 asap7sc7p5t 12906 4590 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_10_2 asap7sc7p5t 12906 4860 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_11_2 asap7sc7p5t 12906 5130 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_12_2 asap7sc7p5t 12906 5400 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_13_2 asap7sc7p5t 12906 5670 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_14_2 asap7sc7p5t 12906 5940 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_15_2 asap7sc7p5t 12906 6210 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_16_2 asap7sc7p5t 12906 6480 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_17_2 asap7sc7p5t 12906 6750 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_18_2 asap7sc7p5t 12906 7020 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_19_2 asap7sc7p5t 12906 7290 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_20_2 asap7sc7p5t 12906 7560 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_21_2 asap7sc7p5t 12906 7830 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_22_2 asap7sc7p5t 12906 8100 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_23_2 asap7sc7p5t 12906 8370 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_24_2 asap7sc7p5t 12906 8640 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_25_2 asap7sc7p5t 12906 8910 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_26_2 asap7sc7p5t 12906 9180 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_27_2 asap7sc7p5t 12906 9450 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_28_2 asap7sc7p5t 12906 9720 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_29_2 asap7sc7p5t 12906 9990 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_30_2 asap7sc7p5t 12906 10260 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_31_2 asap7sc7p5t 12906 10530 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_32_2 asap7sc7p5t 12906 10800 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_33_2 asap7sc7p5t 12906 11070 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_34_2 asap7sc7p5t 12906 11340 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_35_2 asap7sc7p5t 12906 11610 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_36_2 asap7sc7p5t 12906 11880 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_37_2 asap7sc7p5t 12906 12150 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_38_2 asap7sc7p5t 12906 12420 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_39_2 asap7sc7p5t 12906 12690 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_40_2 asap7sc7p5t 12906 12960 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_41_2 asap7sc7p5t 12906 13230 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_42_2 asap7sc7p5t 12906 13500 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_43_2 asap7sc7p5t 12906 13770 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_44_2 asap7sc7p5t 12906 14040 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_45_2 asap7sc7p5t 12906 14310 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_46_2 asap7sc7p5t 12906 14580 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_47_2 asap7sc7p5t 12906 14850 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_48_2 asap7sc7p5t 12906 15120 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_49_2 asap7sc7p5t 12906 15390 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_50_2 asap7sc7p5t 12906 15660 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_51_2 asap7sc7p5t 12906 15930 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_52_2 asap7sc7p5t 12906 16200 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_53_2 asap7sc7p5t 12906 16470 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_54_2 asap7sc7p5t 12906 16740 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_55_2 asap7sc7p5t 12906 17010 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_56_2 asap7sc7p5t 12906 17280 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_57_2 asap7sc7p5t 12906 17550 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_58_2 asap7sc7p5t 12906 17820 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_59_2 asap7sc7p5t 12906 18090 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_60_2 asap7sc7p5t 12906 18360 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_61_2 asap7sc7p5t 12906 18630 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_62_2 asap7sc7p5t 12906 18900 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_63_2 asap7sc7p5t 12906 19170 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_64_2 asap7sc7p5t 12906 19440 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_65_2 asap7sc7p5t 12906 19710 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_66_2 asap7sc7p5t 12906 19980 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_67_2 asap7sc7p5t 12906 20250 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_68_2 asap7sc7p5t 12906 20520 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_69_2 asap7sc7p5t 12906 20790 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_70_2 asap7sc7p5t 12906 21060 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_71_2 asap7sc7p5t 12906 21330 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_72_2 asap7sc7p5t 12906 21600 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_73_2 asap7sc7p5t 12906 21870 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_74_2 asap7sc7p5t 12906 22140 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_75_2 asap7sc7p5t 12906 22410 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_76_2 asap7sc7p5t 12906 22680 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_77_2 asap7sc7p5t 12906 22950 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_78_2 asap7sc7p5t 12906 23220 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_79_2 asap7sc7p5t 12906 23490 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_80_2 asap7sc7p5t 12906 23760 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_81_2 asap7sc7p5t 12906 24030 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_82_2 asap7sc7p5t 12906 24300 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_83_2 asap7sc7p5t 12906 24570 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_84_2 asap7sc7p5t 12906 24840 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_85_2 asap7sc7p5t 12906 25110 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_86_2 asap7sc7p5t 12906 25380 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_87_2 asap7sc7p5t 12906 25650 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_88_2 asap7sc7p5t 12906 25920 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_89_2 asap7sc7p5t 12906 26190 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_90_2 asap7sc7p5t 12906 26460 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_91_2 asap7sc7p5t 12906 26730 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_92_2 asap7sc7p5t 12906 27000 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_93_2 asap7sc7p5t 12906 27270 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_94_2 asap7sc7p5t 12906 27540 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_95_2 asap7sc7p5t 12906 27810 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_96_2 asap7sc7p5t 12906 28080 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_97_2 asap7sc7p5t 12906 28350 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_98_2 asap7sc7p5t 12906 28620 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_99_2 asap7sc7p5t 12906 28890 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_100_2 asap7sc7p5t 12906 29160 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_101_2 asap7sc7p5t 12906 29430 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_102_2 asap7sc7p5t 12906 29700 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_103_2 asap7sc7p5t 12906 29970 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_104_2 asap7sc7p5t 12906 30240 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_105_2 asap7sc7p5t 12906 30510 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_106_2 asap7sc7p5t 12906 30780 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_107_2 asap7sc7p5t 12906 31050 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_108_1 asap7sc7p5t 3456 31320 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_109_1 asap7sc7p5t 3456 31590 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_110_1 asap7sc7p5t 3456 31860 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_111_1 asap7sc7p5t 3456 32130 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_112_1 asap7sc7p5t 3456 32400 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_113_1 asap7sc7p5t 3456 32670 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_114_1 asap7sc7p5t 3456 32940 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_115_1 asap7sc7p5t 3456 33210 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_116_1 asap7sc7p5t 3456 33480 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_117_1 asap7sc7p5t 3456 33750 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_118_1 asap7sc7p5t 3456 34020 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_119_1 asap7sc7p5t 3456 34290 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_120_1 asap7sc7p5t 3456 34560 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_121_1 asap7sc7p5t 3456 34830 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_122_1 asap7sc7p5t 3456 35100 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_123_1 asap7sc7p5t 3456 35370 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_124_1 asap7sc7p5t 3456 35640 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_125_1 asap7sc7p5t 3456 35910 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_126_1 asap7sc7p5t 3456 36180 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_127_1 asap7sc7p5t 3456 36450 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_128_1 asap7sc7p5t 3456 36720 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_129_1 asap7sc7p5t 3456 36990 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_130_1 asap7sc7p5t 3456 37260 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_131_1 asap7sc7p5t 3456 37530 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_132_1 asap7sc7p5t 3456 37800 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_133_1 asap7sc7p5t 3456 38070 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_134_1 asap7sc7p5t 3456 38340 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_135_1 asap7sc7p5t 3456 38610 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_136_1 asap7sc7p5t 3456 38880 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_137_1 asap7sc7p5t 3456 39150 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_138_1 asap7sc7p5t 3456 39420 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_139_1 asap7sc7p5t 3456 39690 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_140_1 asap7sc7p5t 3456 39960 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_141_1 asap7sc7p5t 3456 40230 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_142_1 asap7sc7p5t 3456 40500 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_143_1 asap7sc7p5t 3456 40770 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_144_1 asap7sc7p5t 3456 41040 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_145_1 asap7sc7p5t 3456 41310 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_146_1 asap7sc7p5t 3456 41580 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_147_1 asap7sc7p5t 3456 41850 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_148_1 asap7sc7p5t 3456 42120 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_149_1 asap7sc7p5t 3456 42390 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_150_1 asap7sc7p5t 3456 42660 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_151_1 asap7sc7p5t 3456 42930 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_152_1 asap7sc7p5t 3456 43200 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_153_1 asap7sc7p5t 3456 43470 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_154_1 asap7sc7p5t 3456 43740 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_155_1 asap7sc7p5t 3456 44010 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_156_1 asap7sc7p5t 3456 44280 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_157_1 asap7sc7p5t 3456 44550 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_158_1 asap7sc7p5t 3456 44820 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_159_1 asap7sc7p5t 3456 45090 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_221_1 asap7sc7p5t 3456 61830 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 3456 45360 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 3456 45630 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 3456 45900 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 3456 46170 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 3456 46440 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 3456 46710 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 3456 46980 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 3456 47250 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 3456 47520 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 3456 47790 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 3456 48060 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 3456 48330 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 3456 48600 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 3456 48870 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 3456 49140 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 3456 49410 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 3456 49680 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 3456 49950 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 3456 50220 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 3456 50490 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 3456 50760 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 3456 51030 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 3456 51300 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 3456 51570 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 3456 51840 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 3456 52110 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 3456 52380 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 3456 52650 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 3456 52920 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 3456 53190 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 3456 53460 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 3456 53730 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 3456 54000 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 3456 54270 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 3456 54540 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 3456 54810 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 3456 55080 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 3456 55350 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 3456 55620 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 3456 55890 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 3456 56160 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 3456 56430 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 3456 56700 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 3456 56970 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 3456 57240 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 3456 57510 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 3456 57780 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 3456 58050 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 3456 58320 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 3456 58590 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 3456 58860 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 3456 59130 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 3456 59400 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 3456 59670 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 3456 59940 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 3456 60210 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 3456 60480 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 3456 60750 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 3456 61020 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 3456 61290 FS DO 2854 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 3456 61560 N DO 2854 BY 1 STEP 54 0 ;
ROW ROW_222_1 asap7sc7p5t 3456 62100 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_223_1 asap7sc7p5t 3456 62370 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_224_1 asap7sc7p5t 3456 62640 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_225_1 asap7sc7p5t 3456 62910 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_226_1 asap7sc7p5t 3456 63180 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_227_1 asap7sc7p5t 3456 63450 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_228_1 asap7sc7p5t 3456 63720 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_229_1 asap7sc7p5t 3456 63990 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_230_1 asap7sc7p5t 3456 64260 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_231_1 asap7sc7p5t 3456 64530 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_232_1 asap7sc7p5t 3456 64800 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_233_1 asap7sc7p5t 3456 65070 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_234_1 asap7sc7p5t 3456 65340 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_235_1 asap7sc7p5t 3456 65610 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_236_1 asap7sc7p5t 3456 65880 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_237_1 asap7sc7p5t 3456 66150 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_238_1 asap7sc7p5t 3456 66420 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_239_1 asap7sc7p5t 3456 66690 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_240_1 asap7sc7p5t 3456 66960 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_241_1 asap7sc7p5t 3456 67230 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_242_1 asap7sc7p5t 3456 67500 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_243_1 asap7sc7p5t 3456 67770 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_244_1 asap7sc7p5t 3456 68040 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_245_1 asap7sc7p5t 3456 68310 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_246_1 asap7sc7p5t 3456 68580 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_247_1 asap7sc7p5t 3456 68850 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_248_1 asap7sc7p5t 3456 69120 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_249_1 asap7sc7p5t 3456 69390 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_250_1 asap7sc7p5t 3456 69660 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_251_1 asap7sc7p5t 3456 69930 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_252_1 asap7sc7p5t 3456 70200 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_253_1 asap7sc7p5t 3456 70470 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_254_1 asap7sc7p5t 3456 70740 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_255_1 asap7sc7p5t 3456 71010 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_256_1 asap7sc7p5t 3456 71280 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_257_1 asap7sc7p5t 3456 71550 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_258_1 asap7sc7p5t 3456 71820 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_259_1 asap7sc7p5t 3456 72090 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_260_1 asap7sc7p5t 3456 72360 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_261_1 asap7sc7p5t 3456 72630 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_262_1 asap7sc7p5t 3456 72900 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_263_1 asap7sc7p5t 3456 73170 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_264_1 asap7sc7p5t 3456 73440 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_265_1 asap7sc7p5t 3456 73710 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_266_1 asap7sc7p5t 3456 73980 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_267_1 asap7sc7p5t 3456 74250 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_268_1 asap7sc7p5t 3456 74520 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_269_1 asap7sc7p5t 3456 74790 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_270_1 asap7sc7p5t 3456 75060 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_271_1 asap7sc7p5t 3456 75330 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_272_1 asap7sc7p5t 3456 75600 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_273_2 asap7sc7p5t 12906 75870 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_274_2 asap7sc7p5t 12906 76140 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_275_2 asap7sc7p5t 12906 76410 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_276_2 asap7sc7p5t 12906 76680 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_277_2 asap7sc7p5t 12906 76950 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_278_2 asap7sc7p5t 12906 77220 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_279_2 asap7sc7p5t 12906 77490 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_280_2 asap7sc7p5t 12906 77760 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_281_2 asap7sc7p5t 12906 78030 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_282_2 asap7sc7p5t 12906 78300 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_283_2 asap7sc7p5t 12906 78570 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_284_2 asap7sc7p5t 12906 78840 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_285_2 asap7sc7p5t 12906 79110 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_286_2 asap7sc7p5t 12906 79380 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_287_2 asap7sc7p5t 12906 79650 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_288_2 asap7sc7p5t 12906 79920 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_289_2 asap7sc7p5t 12906 80190 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_290_2 asap7sc7p5t 12906 80460 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_291_2 asap7sc7p5t 12906 80730 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_292_2 asap7sc7p5t 12906 81000 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_293_2 asap7sc7p5t 12906 81270 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_294_2 asap7sc7p5t 12906 81540 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_295_2 asap7sc7p5t 12906 81810 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_296_2 asap7sc7p5t 12906 82080 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_297_2 asap7sc7p5t 12906 82350 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_298_2 asap7sc7p5t 12906 82620 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_299_2 asap7sc7p5t 12906 82890 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_300_2 asap7sc7p5t 12906 83160 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_301_2 asap7sc7p5t 12906 83430 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_302_2 asap7sc7p5t 12906 83700 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_303_2 asap7sc7p5t 12906 83970 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_304_2 asap7sc7p5t 12906 84240 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_305_2 asap7sc7p5t 12906 84510 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_306_2 asap7sc7p5t 12906 84780 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_307_2 asap7sc7p5t 12906 85050 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_308_2 asap7sc7p5t 12906 85320 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_309_2 asap7sc7p5t 12906 85590 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_310_2 asap7sc7p5t 12906 85860 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_311_2 asap7sc7p5t 12906 86130 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_312_2 asap7sc7p5t 12906 86400 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_313_2 asap7sc7p5t 12906 86670 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_314_2 asap7sc7p5t 12906 86940 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_315_2 asap7sc7p5t 12906 87210 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_316_2 asap7sc7p5t 12906 87480 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_317_2 asap7sc7p5t 12906 87750 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_318_2 asap7sc7p5t 12906 88020 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_319_2 asap7sc7p5t 12906 88290 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_320_2 asap7sc7p5t 12906 88560 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_321_2 asap7sc7p5t 12906 88830 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_322_2 asap7sc7p5t 12906 89100 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_323_2 asap7sc7p5t 12906 89370 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_324_2 asap7sc7p5t 12906 89640 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_325_2 asap7sc7p5t 12906 89910 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_326_2 asap7sc7p5t 12906 90180 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_327_2 asap7sc7p5t 12906 90450 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_328_2 asap7sc7p5t 12906 90720 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_329_2 asap7sc7p5t 12906 90990 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_330_2 asap7sc7p5t 12906 91260 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_331_2 asap7sc7p5t 12906 91530 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_332_2 asap7sc7p5t 12906 91800 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_333_2 asap7sc7p5t 12906 92070 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_334_2 asap7sc7p5t 12906 92340 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_335_2 asap7sc7p5t 12906 92610 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_336_2 asap7sc7p5t 12906 92880 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_337_2 asap7sc7p5t 12906 93150 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_338_2 asap7sc7p5t 12906 93420 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_339_2 asap7sc7p5t 12906 93690 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_340_2 asap7sc7p5t 12906 93960 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_341_2 asap7sc7p5t 12906 94230 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_342_2 asap7sc7p5t 12906 94500 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_343_2 asap7sc7p5t 12906 94770 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_344_2 asap7sc7p5t 12906 95040 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_345_2 asap7sc7p5t 12906 95310 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_346_2 asap7sc7p5t 12906 95580 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_347_2 asap7sc7p5t 12906 95850 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_348_2 asap7sc7p5t 12906 96120 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_349_2 asap7sc7p5t 12906 96390 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_350_2 asap7sc7p5t 12906 96660 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_351_2 asap7sc7p5t 12906 96930 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_352_2 asap7sc7p5t 12906 97200 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_353_2 asap7sc7p5t 12906 97470 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_354_2 asap7sc7p5t 12906 97740 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_355_2 asap7sc7p5t 12906 98010 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_356_2 asap7sc7p5t 12906 98280 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_357_2 asap7sc7p5t 12906 98550 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_358_2 asap7sc7p5t 12906 98820 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_359_2 asap7sc7p5t 12906 99090 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_360_2 asap7sc7p5t 12906 99360 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_361_2 asap7sc7p5t 12906 99630 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_362_2 asap7sc7p5t 12906 99900 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_363_2 asap7sc7p5t 12906 100170 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_364_2 asap7sc7p5t 12906 100440 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_365_2 asap7sc7p5t 12906 100710 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_366_2 asap7sc7p5t 12906 100980 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_367_2 asap7sc7p5t 12906 101250 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_368_2 asap7sc7p5t 12906 101520 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_369_2 asap7sc7p5t 12906 101790 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_370_2 asap7sc7p5t 12906 102060 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_371_2 asap7sc7p5t 12906 102330 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_372_2 asap7sc7p5t 12906 102600 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_373_2 asap7sc7p5t 12906 102870 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_374_2 asap7sc7p5t 12906 103140 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_375_2 asap7sc7p5t 12906 103410 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_376_2 asap7sc7p5t 12906 103680 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_377_2 asap7sc7p5t 12906 103950 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_378_2 asap7sc7p5t 12906 104220 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_379_2 asap7sc7p5t 12906 104490 FS DO 921 BY 1 STEP 54 0 ;
ROW ROW_380_2 asap7sc7p5t 12906 104760 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_0_2 asap7sc7p5t 12906 2160 N DO 921 BY 1 STEP 54 0 ;
ROW ROW_0_3 asap7sc7p5t 81540 2160 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_1_3 asap7sc7p5t 81540 2430 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_2_3 asap7sc7p5t 81540 2700 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_3_3 asap7sc7p5t 81540 2970 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_4_3 asap7sc7p5t 81540 3240 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_5_3 asap7sc7p5t 81540 3510 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_6_3 asap7sc7p5t 81540 3780 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_7_3 asap7sc7p5t 81540 4050 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_8_3 asap7sc7p5t 81540 4320 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_9_3 asap7sc7p5t 81540 4590 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_10_3 asap7sc7p5t 81540 4860 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_11_3 asap7sc7p5t 81540 5130 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_12_3 asap7sc7p5t 81540 5400 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_13_3 asap7sc7p5t 81540 5670 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_14_3 asap7sc7p5t 81540 5940 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_15_3 asap7sc7p5t 81540 6210 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_16_3 asap7sc7p5t 81540 6480 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_17_3 asap7sc7p5t 81540 6750 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_18_3 asap7sc7p5t 81540 7020 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_19_3 asap7sc7p5t 81540 7290 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_20_3 asap7sc7p5t 81540 7560 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_21_3 asap7sc7p5t 81540 7830 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_22_3 asap7sc7p5t 81540 8100 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_23_3 asap7sc7p5t 81540 8370 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_24_3 asap7sc7p5t 81540 8640 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_25_3 asap7sc7p5t 81540 8910 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_26_3 asap7sc7p5t 81540 9180 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_27_3 asap7sc7p5t 81540 9450 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_28_3 asap7sc7p5t 81540 9720 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_29_3 asap7sc7p5t 81540 9990 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_30_3 asap7sc7p5t 81540 10260 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_31_3 asap7sc7p5t 81540 10530 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_32_3 asap7sc7p5t 81540 10800 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_33_3 asap7sc7p5t 81540 11070 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_34_3 asap7sc7p5t 81540 11340 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_35_3 asap7sc7p5t 81540 11610 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_36_3 asap7sc7p5t 81540 11880 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_37_3 asap7sc7p5t 81540 12150 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_38_3 asap7sc7p5t 81540 12420 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_39_3 asap7sc7p5t 81540 12690 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_40_3 asap7sc7p5t 81540 12960 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_41_3 asap7sc7p5t 81540 13230 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_42_3 asap7sc7p5t 81540 13500 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_43_3 asap7sc7p5t 81540 13770 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_44_3 asap7sc7p5t 81540 14040 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_45_3 asap7sc7p5t 81540 14310 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_46_3 asap7sc7p5t 81540 14580 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_47_3 asap7sc7p5t 81540 14850 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_48_3 asap7sc7p5t 81540 15120 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_49_3 asap7sc7p5t 81540 15390 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_50_3 asap7sc7p5t 81540 15660 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_51_3 asap7sc7p5t 81540 15930 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_52_3 asap7sc7p5t 81540 16200 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_53_3 asap7sc7p5t 81540 16470 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_54_3 asap7sc7p5t 81540 16740 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_55_3 asap7sc7p5t 81540 17010 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_56_3 asap7sc7p5t 81540 17280 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_57_3 asap7sc7p5t 81540 17550 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_58_3 asap7sc7p5t 81540 17820 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_59_3 asap7sc7p5t 81540 18090 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_60_3 asap7sc7p5t 81540 18360 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_61_3 asap7sc7p5t 81540 18630 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_62_3 asap7sc7p5t 81540 18900 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_63_3 asap7sc7p5t 81540 19170 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_64_3 asap7sc7p5t 81540 19440 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_65_3 asap7sc7p5t 81540 19710 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_66_3 asap7sc7p5t 81540 19980 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_67_3 asap7sc7p5t 81540 20250 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_68_3 asap7sc7p5t 81540 20520 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_69_3 asap7sc7p5t 81540 20790 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_70_3 asap7sc7p5t 81540 21060 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_71_3 asap7sc7p5t 81540 21330 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_72_3 asap7sc7p5t 81540 21600 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_73_3 asap7sc7p5t 81540 21870 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_74_3 asap7sc7p5t 81540 22140 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_75_3 asap7sc7p5t 81540 22410 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_76_3 asap7sc7p5t 81540 22680 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_77_3 asap7sc7p5t 81540 22950 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_78_3 asap7sc7p5t 81540 23220 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_79_3 asap7sc7p5t 81540 23490 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_80_3 asap7sc7p5t 81540 23760 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_81_3 asap7sc7p5t 81540 24030 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_82_3 asap7sc7p5t 81540 24300 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_83_3 asap7sc7p5t 81540 24570 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_84_3 asap7sc7p5t 81540 24840 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_85_3 asap7sc7p5t 81540 25110 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_86_3 asap7sc7p5t 81540 25380 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_87_3 asap7sc7p5t 81540 25650 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_88_3 asap7sc7p5t 81540 25920 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_89_3 asap7sc7p5t 81540 26190 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_90_3 asap7sc7p5t 81540 26460 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_91_3 asap7sc7p5t 81540 26730 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_92_3 asap7sc7p5t 81540 27000 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_93_3 asap7sc7p5t 81540 27270 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_94_3 asap7sc7p5t 81540 27540 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_95_3 asap7sc7p5t 81540 27810 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_96_3 asap7sc7p5t 81540 28080 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_97_3 asap7sc7p5t 81540 28350 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_98_3 asap7sc7p5t 81540 28620 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_99_3 asap7sc7p5t 81540 28890 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_100_3 asap7sc7p5t 81540 29160 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_101_3 asap7sc7p5t 81540 29430 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_102_3 asap7sc7p5t 81540 29700 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_103_3 asap7sc7p5t 81540 29970 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_104_3 asap7sc7p5t 81540 30240 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_105_3 asap7sc7p5t 81540 30510 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_106_3 asap7sc7p5t 81540 30780 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_107_3 asap7sc7p5t 81540 31050 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_108_2 asap7sc7p5t 81540 31320 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_109_2 asap7sc7p5t 81540 31590 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_110_2 asap7sc7p5t 81540 31860 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_111_2 asap7sc7p5t 81540 32130 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_112_2 asap7sc7p5t 81540 32400 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_113_2 asap7sc7p5t 81540 32670 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_114_2 asap7sc7p5t 81540 32940 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_115_2 asap7sc7p5t 81540 33210 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_116_2 asap7sc7p5t 81540 33480 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_117_2 asap7sc7p5t 81540 33750 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_118_2 asap7sc7p5t 81540 34020 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_119_2 asap7sc7p5t 81540 34290 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_120_2 asap7sc7p5t 81540 34560 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_121_2 asap7sc7p5t 81540 34830 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_122_2 asap7sc7p5t 81540 35100 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_123_2 asap7sc7p5t 81540 35370 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_124_2 asap7sc7p5t 81540 35640 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_125_2 asap7sc7p5t 81540 35910 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_126_2 asap7sc7p5t 81540 36180 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_127_2 asap7sc7p5t 81540 36450 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_128_2 asap7sc7p5t 81540 36720 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_129_2 asap7sc7p5t 81540 36990 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_130_2 asap7sc7p5t 81540 37260 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_131_2 asap7sc7p5t 81540 37530 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_132_2 asap7sc7p5t 81540 37800 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_133_2 asap7sc7p5t 81540 38070 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_134_2 asap7sc7p5t 81540 38340 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_135_2 asap7sc7p5t 81540 38610 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_136_2 asap7sc7p5t 81540 38880 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_137_2 asap7sc7p5t 81540 39150 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_138_2 asap7sc7p5t 81540 39420 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_139_2 asap7sc7p5t 81540 39690 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_140_2 asap7sc7p5t 81540 39960 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_141_2 asap7sc7p5t 81540 40230 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_142_2 asap7sc7p5t 81540 40500 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_143_2 asap7sc7p5t 81540 40770 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_144_2 asap7sc7p5t 81540 41040 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_145_2 asap7sc7p5t 81540 41310 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_146_2 asap7sc7p5t 81540 41580 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_147_2 asap7sc7p5t 81540 41850 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_148_2 asap7sc7p5t 81540 42120 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_149_2 asap7sc7p5t 81540 42390 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_150_2 asap7sc7p5t 81540 42660 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_151_2 asap7sc7p5t 81540 42930 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_152_2 asap7sc7p5t 81540 43200 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_153_2 asap7sc7p5t 81540 43470 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_154_2 asap7sc7p5t 81540 43740 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_155_2 asap7sc7p5t 81540 44010 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_156_2 asap7sc7p5t 81540 44280 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_157_2 asap7sc7p5t 81540 44550 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_158_2 asap7sc7p5t 81540 44820 N DO 1408 BY 1 STEP 54 0 ;
ROW ROW_159_2 asap7sc7p5t 81540 45090 FS DO 1408 BY 1 STEP 54 0 ;
ROW ROW_221_3 asap7sc7p5t 98334 61830 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_222_3 asap7sc7p5t 98334 62100 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_223_3 asap7sc7p5t 98334 62370 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_224_3 asap7sc7p5t 98334 62640 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_225_3 asap7sc7p5t 98334 62910 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_226_3 asap7sc7p5t 98334 63180 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_227_3 asap7sc7p5t 98334 63450 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_228_3 asap7sc7p5t 98334 63720 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_229_3 asap7sc7p5t 98334 63990 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_230_3 asap7sc7p5t 98334 64260 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_231_3 asap7sc7p5t 98334 64530 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_232_3 asap7sc7p5t 98334 64800 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_233_3 asap7sc7p5t 98334 65070 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_234_3 asap7sc7p5t 98334 65340 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_235_3 asap7sc7p5t 98334 65610 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_236_3 asap7sc7p5t 98334 65880 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_237_3 asap7sc7p5t 98334 66150 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_238_3 asap7sc7p5t 98334 66420 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_239_3 asap7sc7p5t 98334 66690 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_240_3 asap7sc7p5t 98334 66960 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_241_3 asap7sc7p5t 98334 67230 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_242_3 asap7sc7p5t 98334 67500 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_243_3 asap7sc7p5t 98334 67770 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_244_3 asap7sc7p5t 98334 68040 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_245_3 asap7sc7p5t 98334 68310 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_246_3 asap7sc7p5t 98334 68580 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_247_3 asap7sc7p5t 98334 68850 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_248_3 asap7sc7p5t 98334 69120 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_249_3 asap7sc7p5t 98334 69390 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_250_3 asap7sc7p5t 98334 69660 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_251_3 asap7sc7p5t 98334 69930 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_252_3 asap7sc7p5t 98334 70200 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_253_3 asap7sc7p5t 98334 70470 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_254_3 asap7sc7p5t 98334 70740 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_255_3 asap7sc7p5t 98334 71010 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_256_3 asap7sc7p5t 98334 71280 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_257_3 asap7sc7p5t 98334 71550 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_258_3 asap7sc7p5t 98334 71820 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_259_3 asap7sc7p5t 98334 72090 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_260_3 asap7sc7p5t 98334 72360 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_261_3 asap7sc7p5t 98334 72630 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_262_3 asap7sc7p5t 98334 72900 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_263_3 asap7sc7p5t 98334 73170 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_264_3 asap7sc7p5t 98334 73440 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_265_3 asap7sc7p5t 98334 73710 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_266_3 asap7sc7p5t 98334 73980 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_267_3 asap7sc7p5t 98334 74250 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_268_3 asap7sc7p5t 98334 74520 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_269_3 asap7sc7p5t 98334 74790 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_270_3 asap7sc7p5t 98334 75060 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_271_3 asap7sc7p5t 98334 75330 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_272_3 asap7sc7p5t 98334 75600 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_273_4 asap7sc7p5t 98334 75870 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_274_4 asap7sc7p5t 98334 76140 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_275_4 asap7sc7p5t 98334 76410 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_276_4 asap7sc7p5t 98334 76680 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_277_4 asap7sc7p5t 98334 76950 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_278_4 asap7sc7p5t 98334 77220 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_279_4 asap7sc7p5t 98334 77490 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_280_4 asap7sc7p5t 98334 77760 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_281_4 asap7sc7p5t 98334 78030 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_282_4 asap7sc7p5t 98334 78300 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_283_4 asap7sc7p5t 98334 78570 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_284_4 asap7sc7p5t 98334 78840 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_285_4 asap7sc7p5t 98334 79110 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_286_4 asap7sc7p5t 98334 79380 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_287_4 asap7sc7p5t 98334 79650 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_288_4 asap7sc7p5t 98334 79920 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_289_4 asap7sc7p5t 98334 80190 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_290_4 asap7sc7p5t 98334 80460 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_291_4 asap7sc7p5t 98334 80730 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_292_4 asap7sc7p5t 98334 81000 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_293_4 asap7sc7p5t 98334 81270 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_294_4 asap7sc7p5t 98334 81540 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_295_4 asap7sc7p5t 98334 81810 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_296_4 asap7sc7p5t 98334 82080 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_297_4 asap7sc7p5t 98334 82350 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_298_4 asap7sc7p5t 98334 82620 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_299_4 asap7sc7p5t 98334 82890 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_300_4 asap7sc7p5t 98334 83160 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_301_4 asap7sc7p5t 98334 83430 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_302_4 asap7sc7p5t 98334 83700 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_303_4 asap7sc7p5t 98334 83970 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_304_4 asap7sc7p5t 98334 84240 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_305_4 asap7sc7p5t 98334 84510 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_306_4 asap7sc7p5t 98334 84780 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_307_4 asap7sc7p5t 98334 85050 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_308_4 asap7sc7p5t 98334 85320 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_309_4 asap7sc7p5t 98334 85590 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_310_4 asap7sc7p5t 98334 85860 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_311_4 asap7sc7p5t 98334 86130 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_312_4 asap7sc7p5t 98334 86400 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_313_4 asap7sc7p5t 98334 86670 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_314_4 asap7sc7p5t 98334 86940 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_315_4 asap7sc7p5t 98334 87210 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_316_4 asap7sc7p5t 98334 87480 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_317_4 asap7sc7p5t 98334 87750 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_318_4 asap7sc7p5t 98334 88020 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_319_4 asap7sc7p5t 98334 88290 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_320_4 asap7sc7p5t 98334 88560 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_321_4 asap7sc7p5t 98334 88830 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_322_4 asap7sc7p5t 98334 89100 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_323_4 asap7sc7p5t 98334 89370 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_324_4 asap7sc7p5t 98334 89640 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_325_4 asap7sc7p5t 98334 89910 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_326_4 asap7sc7p5t 98334 90180 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_327_4 asap7sc7p5t 98334 90450 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_328_4 asap7sc7p5t 98334 90720 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_329_4 asap7sc7p5t 98334 90990 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_330_4 asap7sc7p5t 98334 91260 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_331_4 asap7sc7p5t 98334 91530 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_332_4 asap7sc7p5t 98334 91800 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_333_4 asap7sc7p5t 98334 92070 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_334_4 asap7sc7p5t 98334 92340 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_335_4 asap7sc7p5t 98334 92610 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_336_4 asap7sc7p5t 98334 92880 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_337_4 asap7sc7p5t 98334 93150 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_338_4 asap7sc7p5t 98334 93420 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_339_4 asap7sc7p5t 98334 93690 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_340_4 asap7sc7p5t 98334 93960 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_341_4 asap7sc7p5t 98334 94230 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_342_4 asap7sc7p5t 98334 94500 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_343_4 asap7sc7p5t 98334 94770 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_344_4 asap7sc7p5t 98334 95040 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_345_4 asap7sc7p5t 98334 95310 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_346_4 asap7sc7p5t 98334 95580 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_347_4 asap7sc7p5t 98334 95850 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_348_4 asap7sc7p5t 98334 96120 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_349_4 asap7sc7p5t 98334 96390 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_350_4 asap7sc7p5t 98334 96660 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_351_4 asap7sc7p5t 98334 96930 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_352_4 asap7sc7p5t 98334 97200 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_353_4 asap7sc7p5t 98334 97470 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_354_4 asap7sc7p5t 98334 97740 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_355_4 asap7sc7p5t 98334 98010 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_356_4 asap7sc7p5t 98334 98280 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_357_4 asap7sc7p5t 98334 98550 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_358_4 asap7sc7p5t 98334 98820 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_359_4 asap7sc7p5t 98334 99090 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_360_4 asap7sc7p5t 98334 99360 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_361_4 asap7sc7p5t 98334 99630 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_362_4 asap7sc7p5t 98334 99900 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_363_4 asap7sc7p5t 98334 100170 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_364_4 asap7sc7p5t 98334 100440 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_365_4 asap7sc7p5t 98334 100710 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_366_4 asap7sc7p5t 98334 100980 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_367_4 asap7sc7p5t 98334 101250 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_368_4 asap7sc7p5t 98334 101520 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_369_4 asap7sc7p5t 98334 101790 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_370_4 asap7sc7p5t 98334 102060 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_371_4 asap7sc7p5t 98334 102330 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_372_4 asap7sc7p5t 98334 102600 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_373_4 asap7sc7p5t 98334 102870 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_374_4 asap7sc7p5t 98334 103140 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_375_4 asap7sc7p5t 98334 103410 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_376_4 asap7sc7p5t 98334 103680 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_377_4 asap7sc7p5t 98334 103950 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_378_4 asap7sc7p5t 98334 104220 N DO 1097 BY 1 STEP 54 0 ;
ROW ROW_379_4 asap7sc7p5t 98334 104490 FS DO 1097 BY 1 STEP 54 0 ;
ROW ROW_380_4 asap7sc7p5t 98334 104760 N DO 1097 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_context_bank.g_ram\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 63720 63024 ) N + HALO 1080 1080 1080 1080 ;
    - u_context_bank.g_ram\[1\].u_ram.u_macro fakeram_256x64 + FIXED ( 80514 63024 ) FN + HALO 1080 1080 1080 1080 ;
    - u_context_bank.g_ram\[2\].u_ram.u_macro fakeram_256x64 + FIXED ( 63720 2160 ) N + HALO 1080 1080 1080 1080 ;
    - u_history.u_lane0.u_macro fakeregfile_64x64 + FIXED ( 3456 76992 ) FN + HALO 1080 1080 1080 1080 ;
    - u_history.u_lane1.u_macro fakeregfile_64x64 + FIXED ( 3456 2160 ) FN + HALO 1080 1080 1080 1080 ;
END COMPONENTS
END DESIGN
