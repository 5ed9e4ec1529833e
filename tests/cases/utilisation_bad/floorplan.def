# A core of 8.64 x 8.64 um at 60% to start, which the check must refuse
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdisp_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 12960 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 123 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 6210 2160 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 8910 2160 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 3510 2430 ) FS ;
    - flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 4860 2430 ) FS ;
    - flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 6210 2430 ) FS ;
    - flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 7560 2430 ) FS ;
    - flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 8910 2430 ) FS ;
    - flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 3510 2700 ) N ;
    - flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
    - flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 6210 2700 ) N ;
    - flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 7560 2700 ) N ;
    - flop_17 SDFHx1_ASAP7_75t_R + PLACED ( 8910 2700 ) N ;
    - flop_18 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2970 ) FS ;
    - flop_19 SDFHx1_ASAP7_75t_R + PLACED ( 3510 2970 ) FS ;
    - flop_20 SDFHx1_ASAP7_75t_R + PLACED ( 4860 2970 ) FS ;
    - flop_21 SDFHx1_ASAP7_75t_R + PLACED ( 6210 2970 ) FS ;
    - flop_22 SDFHx1_ASAP7_75t_R + PLACED ( 7560 2970 ) FS ;
    - flop_23 SDFHx1_ASAP7_75t_R + PLACED ( 8910 2970 ) FS ;
    - flop_24 SDFHx1_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - flop_25 SDFHx1_ASAP7_75t_R + PLACED ( 3510 3240 ) N ;
    - flop_26 SDFHx1_ASAP7_75t_R + PLACED ( 4860 3240 ) N ;
    - flop_27 SDFHx1_ASAP7_75t_R + PLACED ( 6210 3240 ) N ;
    - flop_28 SDFHx1_ASAP7_75t_R + PLACED ( 7560 3240 ) N ;
    - flop_29 SDFHx1_ASAP7_75t_R + PLACED ( 8910 3240 ) N ;
    - flop_30 SDFHx1_ASAP7_75t_R + PLACED ( 2160 3510 ) FS ;
    - flop_31 SDFHx1_ASAP7_75t_R + PLACED ( 3510 3510 ) FS ;
    - flop_32 SDFHx1_ASAP7_75t_R + PLACED ( 4860 3510 ) FS ;
    - flop_33 SDFHx1_ASAP7_75t_R + PLACED ( 6210 3510 ) FS ;
    - flop_34 SDFHx1_ASAP7_75t_R + PLACED ( 7560 3510 ) FS ;
    - flop_35 SDFHx1_ASAP7_75t_R + PLACED ( 8910 3510 ) FS ;
    - flop_36 SDFHx1_ASAP7_75t_R + PLACED ( 2160 3780 ) N ;
    - flop_37 SDFHx1_ASAP7_75t_R + PLACED ( 3510 3780 ) N ;
    - flop_38 SDFHx1_ASAP7_75t_R + PLACED ( 4860 3780 ) N ;
    - flop_39 SDFHx1_ASAP7_75t_R + PLACED ( 6210 3780 ) N ;
    - flop_40 SDFHx1_ASAP7_75t_R + PLACED ( 7560 3780 ) N ;
    - flop_41 SDFHx1_ASAP7_75t_R + PLACED ( 8910 3780 ) N ;
    - flop_42 SDFHx1_ASAP7_75t_R + PLACED ( 2160 4050 ) FS ;
    - flop_43 SDFHx1_ASAP7_75t_R + PLACED ( 3510 4050 ) FS ;
    - flop_44 SDFHx1_ASAP7_75t_R + PLACED ( 4860 4050 ) FS ;
    - flop_45 SDFHx1_ASAP7_75t_R + PLACED ( 6210 4050 ) FS ;
    - flop_46 SDFHx1_ASAP7_75t_R + PLACED ( 7560 4050 ) FS ;
    - flop_47 SDFHx1_ASAP7_75t_R + PLACED ( 8910 4050 ) FS ;
    - flop_48 SDFHx1_ASAP7_75t_R + PLACED ( 2160 4320 ) N ;
    - flop_49 SDFHx1_ASAP7_75t_R + PLACED ( 3510 4320 ) N ;
    - flop_50 SDFHx1_ASAP7_75t_R + PLACED ( 4860 4320 ) N ;
    - flop_51 SDFHx1_ASAP7_75t_R + PLACED ( 6210 4320 ) N ;
    - flop_52 SDFHx1_ASAP7_75t_R + PLACED ( 7560 4320 ) N ;
    - flop_53 SDFHx1_ASAP7_75t_R + PLACED ( 8910 4320 ) N ;
    - flop_54 SDFHx1_ASAP7_75t_R + PLACED ( 2160 4590 ) FS ;
    - flop_55 SDFHx1_ASAP7_75t_R + PLACED ( 3510 4590 ) FS ;
    - flop_56 SDFHx1_ASAP7_75t_R + PLACED ( 4860 4590 ) FS ;
    - flop_57 SDFHx1_ASAP7_75t_R + PLACED ( 6210 4590 ) FS ;
    - flop_58 SDFHx1_ASAP7_75t_R + PLACED ( 7560 4590 ) FS ;
    - flop_59 SDFHx1_ASAP7_75t_R + PLACED ( 8910 4590 ) FS ;
    - flop_60 SDFHx1_ASAP7_75t_R + PLACED ( 2160 4860 ) N ;
    - flop_61 SDFHx1_ASAP7_75t_R + PLACED ( 3510 4860 ) N ;
    - flop_62 SDFHx1_ASAP7_75t_R + PLACED ( 4860 4860 ) N ;
    - flop_63 SDFHx1_ASAP7_75t_R + PLACED ( 6210 4860 ) N ;
    - flop_64 SDFHx1_ASAP7_75t_R + PLACED ( 7560 4860 ) N ;
    - flop_65 SDFHx1_ASAP7_75t_R + PLACED ( 8910 4860 ) N ;
    - flop_66 SDFHx1_ASAP7_75t_R + PLACED ( 2160 5130 ) FS ;
    - flop_67 SDFHx1_ASAP7_75t_R + PLACED ( 3510 5130 ) FS ;
    - flop_68 SDFHx1_ASAP7_75t_R + PLACED ( 4860 5130 ) FS ;
    - flop_69 SDFHx1_ASAP7_75t_R + PLACED ( 6210 5130 ) FS ;
    - flop_70 SDFHx1_ASAP7_75t_R + PLACED ( 7560 5130 ) FS ;
    - flop_71 SDFHx1_ASAP7_75t_R + PLACED ( 8910 5130 ) FS ;
    - flop_72 SDFHx1_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
    - flop_73 SDFHx1_ASAP7_75t_R + PLACED ( 3510 5400 ) N ;
    - flop_74 SDFHx1_ASAP7_75t_R + PLACED ( 4860 5400 ) N ;
    - flop_75 SDFHx1_ASAP7_75t_R + PLACED ( 6210 5400 ) N ;
    - flop_76 SDFHx1_ASAP7_75t_R + PLACED ( 7560 5400 ) N ;
    - flop_77 SDFHx1_ASAP7_75t_R + PLACED ( 8910 5400 ) N ;
    - flop_78 SDFHx1_ASAP7_75t_R + PLACED ( 2160 5670 ) FS ;
    - flop_79 SDFHx1_ASAP7_75t_R + PLACED ( 3510 5670 ) FS ;
    - flop_80 SDFHx1_ASAP7_75t_R + PLACED ( 4860 5670 ) FS ;
    - flop_81 SDFHx1_ASAP7_75t_R + PLACED ( 6210 5670 ) FS ;
    - flop_82 SDFHx1_ASAP7_75t_R + PLACED ( 7560 5670 ) FS ;
    - flop_83 SDFHx1_ASAP7_75t_R + PLACED ( 8910 5670 ) FS ;
    - flop_84 SDFHx1_ASAP7_75t_R + PLACED ( 2160 5940 ) N ;
    - flop_85 SDFHx1_ASAP7_75t_R + PLACED ( 3510 5940 ) N ;
    - flop_86 SDFHx1_ASAP7_75t_R + PLACED ( 4860 5940 ) N ;
    - flop_87 SDFHx1_ASAP7_75t_R + PLACED ( 6210 5940 ) N ;
    - flop_88 SDFHx1_ASAP7_75t_R + PLACED ( 7560 5940 ) N ;
    - flop_89 SDFHx1_ASAP7_75t_R + PLACED ( 8910 5940 ) N ;
    - flop_90 SDFHx1_ASAP7_75t_R + PLACED ( 2160 6210 ) FS ;
    - flop_91 SDFHx1_ASAP7_75t_R + PLACED ( 3510 6210 ) FS ;
    - flop_92 SDFHx1_ASAP7_75t_R + PLACED ( 4860 6210 ) FS ;
    - flop_93 SDFHx1_ASAP7_75t_R + PLACED ( 6210 6210 ) FS ;
    - flop_94 SDFHx1_ASAP7_75t_R + PLACED ( 7560 6210 ) FS ;
    - flop_95 SDFHx1_ASAP7_75t_R + PLACED ( 8910 6210 ) FS ;
    - flop_96 SDFHx1_ASAP7_75t_R + PLACED ( 2160 6480 ) N ;
    - flop_97 SDFHx1_ASAP7_75t_R + PLACED ( 3510 6480 ) N ;
    - flop_98 SDFHx1_ASAP7_75t_R + PLACED ( 4860 6480 ) N ;
    - flop_99 SDFHx1_ASAP7_75t_R + PLACED ( 6210 6480 ) N ;
    - flop_100 SDFHx1_ASAP7_75t_R + PLACED ( 7560 6480 ) N ;
    - flop_101 SDFHx1_ASAP7_75t_R + PLACED ( 8910 6480 ) N ;
    - flop_102 SDFHx1_ASAP7_75t_R + PLACED ( 2160 6750 ) FS ;
    - flop_103 SDFHx1_ASAP7_75t_R + PLACED ( 3510 6750 ) FS ;
    - flop_104 SDFHx1_ASAP7_75t_R + PLACED ( 4860 6750 ) FS ;
    - flop_105 SDFHx1_ASAP7_75t_R + PLACED ( 6210 6750 ) FS ;
    - flop_106 SDFHx1_ASAP7_75t_R + PLACED ( 7560 6750 ) FS ;
    - flop_107 SDFHx1_ASAP7_75t_R + PLACED ( 8910 6750 ) FS ;
    - flop_108 SDFHx1_ASAP7_75t_R + PLACED ( 2160 7020 ) N ;
    - flop_109 SDFHx1_ASAP7_75t_R + PLACED ( 3510 7020 ) N ;
    - flop_110 SDFHx1_ASAP7_75t_R + PLACED ( 4860 7020 ) N ;
    - flop_111 SDFHx1_ASAP7_75t_R + PLACED ( 6210 7020 ) N ;
    - flop_112 SDFHx1_ASAP7_75t_R + PLACED ( 7560 7020 ) N ;
    - flop_113 SDFHx1_ASAP7_75t_R + PLACED ( 8910 7020 ) N ;
    - flop_114 SDFHx1_ASAP7_75t_R + PLACED ( 2160 7290 ) FS ;
    - flop_115 SDFHx1_ASAP7_75t_R + PLACED ( 3510 7290 ) FS ;
    - flop_116 SDFHx1_ASAP7_75t_R + PLACED ( 4860 7290 ) FS ;
    - flop_117 SDFHx1_ASAP7_75t_R + PLACED ( 6210 7290 ) FS ;
    - flop_118 SDFHx1_ASAP7_75t_R + PLACED ( 7560 7290 ) FS ;
    - flop_119 SDFHx1_ASAP7_75t_R + PLACED ( 8910 7290 ) FS ;
    - flop_120 SDFHx1_ASAP7_75t_R + PLACED ( 2160 7560 ) N ;
    - flop_121 SDFHx1_ASAP7_75t_R + PLACED ( 3510 7560 ) N ;
    - flop_122 SDFHx1_ASAP7_75t_R + PLACED ( 4860 7560 ) N ;
END COMPONENTS
END DESIGN
