VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 320 BY 1 STEP 54 0 ;
TRACKS X 116 DO 269 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 269 STEP 80 LAYER Pad ;
TRACKS X 116 DO 269 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 269 STEP 80 LAYER M9 ;
TRACKS X 116 DO 269 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 269 STEP 80 LAYER M8 ;
TRACKS X 16 DO 338 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 338 STEP 64 LAYER M7 ;
TRACKS X 60 DO 449 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 338 STEP 64 LAYER M6 ;
TRACKS X 12 DO 450 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 450 STEP 48 LAYER M5 ;
TRACKS X 45 DO 599 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 450 STEP 48 LAYER M4 ;
TRACKS X 9 DO 600 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 600 STEP 36 LAYER M3 ;
TRACKS X 9 DO 600 STEP 36 LAYER M2 ;
TRACKS X 9 DO 600 STEP 36 LAYER M2 ;
TRACKS X 9 DO 600 STEP 36 LAYER M2 ;
TRACKS X 9 DO 600 STEP 36 LAYER M2 ;
TRACKS X 9 DO 600 STEP 36 LAYER M2 ;
TRACKS X 9 DO 600 STEP 36 LAYER M2 ;
TRACKS X 9 DO 600 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 79 STEP 270 LAYER M2 ;
TRACKS X 9 DO 600 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 600 STEP 36 LAYER M1 ;
COMPONENTS 32 ;
    - clock_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 8046 18630 ) FS ;
    - clock_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 7614 18360 ) N ;
    - clock_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 7776 17820 ) N ;
    - clock_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 7884 18360 ) N ;
    - clock_delay_4 BUFx2_ASAP7_75t_R + PLACED ( 7722 18090 ) FS ;
    - clock_delay_5 BUFx2_ASAP7_75t_R + PLACED ( 8154 18360 ) N ;
    - clock_delay_6 BUFx2_ASAP7_75t_R + PLACED ( 8046 17820 ) N ;
    - clock_delay_7 BUFx2_ASAP7_75t_R + PLACED ( 8370 17820 ) N ;
    - east_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 18630 ) FS ;
    - east_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 18090 ) FS ;
    - east_reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 10422 19170 ) FS ;
    - east_reg_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 10314 18360 ) N ;
    - inner_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 8262 18900 ) N ;
    - inner_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 11394 18360 ) N ;
    - inner_reg_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 12258 17820 ) N ;
    - inner_reg_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 9828 17550 ) FS ;
    - inner_reg_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 9072 18090 ) FS ;
    - inner_reg_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 12474 18090 ) FS ;
    - inner_reg_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 12474 18360 ) N ;
    - inner_reg_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 10098 17820 ) N ;
    - inner_reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 11178 17820 ) N ;
    - inner_reg_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 8910 17820 ) N ;
    - inner_reg_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 7992 18090 ) FS ;
    - inner_reg_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 12096 17550 ) FS ;
    - inner_reg_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 11394 18090 ) FS ;
    - inner_reg_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 9342 17280 ) N ;
    - inner_reg_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 8586 18360 ) N ;
    - inner_reg_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 12366 18630 ) FS ;
    - west_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 8100 19170 ) FS ;
    - west_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 18630 ) FS ;
    - west_reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 10476 18900 ) N ;
    - west_reg_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 18630 ) FS ;
END COMPONENTS
PINS 9 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10380 21558 ) N ;
    - east_data[0] + NET east_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10572 21558 ) N ;
    - east_data[1] + NET east_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10860 21558 ) N ;
    - east_data[2] + NET east_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10956 21558 ) N ;
    - east_data[3] + NET east_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11052 21558 ) N ;
    - west_data[0] + NET west_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10668 21558 ) N ;
    - west_data[1] + NET west_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11148 21558 ) N ;
    - west_data[2] + NET west_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10764 21558 ) N ;
    - west_data[3] + NET west_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10476 21558 ) N ;
END PINS
NETS 37 ;
    - clk_core ( PIN clk_core ) ( west_reg_3 CLK ) ( west_reg_2 CLK ) ( west_reg_1 CLK ) ( west_reg_0 CLK ) ( east_reg_3 CLK ) ( east_reg_2 CLK )
      ( east_reg_1 CLK ) ( east_reg_0 CLK ) ( clock_delay_0 A ) + USE SIGNAL ;
    - east_data[0] ( PIN east_data[0] ) ( east_reg_0 QN ) + USE SIGNAL ;
    - east_data[1] ( PIN east_data[1] ) ( east_reg_1 QN ) + USE SIGNAL ;
    - east_data[2] ( PIN east_data[2] ) ( east_reg_2 QN ) + USE SIGNAL ;
    - east_data[3] ( PIN east_data[3] ) ( east_reg_3 QN ) + USE SIGNAL ;
    - inner_q[0] ( inner_reg_4 D ) ( inner_reg_0 QN ) + USE SIGNAL ;
    - inner_q[10] ( inner_reg_14 D ) ( inner_reg_10 QN ) + USE SIGNAL ;
    - inner_q[11] ( inner_reg_15 D ) ( inner_reg_11 QN ) + USE SIGNAL ;
    - inner_q[12] ( inner_reg_12 QN ) ( east_reg_0 D ) + USE SIGNAL ;
    - inner_q[13] ( inner_reg_13 QN ) ( east_reg_1 D ) + USE SIGNAL ;
    - inner_q[14] ( inner_reg_14 QN ) ( east_reg_2 D ) + USE SIGNAL ;
    - inner_q[15] ( inner_reg_15 QN ) ( east_reg_3 D ) + USE SIGNAL ;
    - inner_q[1] ( inner_reg_5 D ) ( inner_reg_1 QN ) + USE SIGNAL ;
    - inner_q[2] ( inner_reg_6 D ) ( inner_reg_2 QN ) + USE SIGNAL ;
    - inner_q[3] ( inner_reg_7 D ) ( inner_reg_3 QN ) + USE SIGNAL ;
    - inner_q[4] ( inner_reg_8 D ) ( inner_reg_4 QN ) + USE SIGNAL ;
    - inner_q[5] ( inner_reg_9 D ) ( inner_reg_5 QN ) + USE SIGNAL ;
    - inner_q[6] ( inner_reg_6 QN ) ( inner_reg_10 D ) + USE SIGNAL ;
    - inner_q[7] ( inner_reg_7 QN ) ( inner_reg_11 D ) + USE SIGNAL ;
    - inner_q[8] ( inner_reg_8 QN ) ( inner_reg_12 D ) + USE SIGNAL ;
    - inner_q[9] ( inner_reg_9 QN ) ( inner_reg_13 D ) + USE SIGNAL ;
    - late_clock[1] ( clock_delay_1 A ) ( clock_delay_0 Y ) + USE SIGNAL ;
    - late_clock[2] ( clock_delay_2 A ) ( clock_delay_1 Y ) + USE SIGNAL ;
    - late_clock[3] ( clock_delay_3 A ) ( clock_delay_2 Y ) + USE SIGNAL ;
    - late_clock[4] ( clock_delay_4 A ) ( clock_delay_3 Y ) + USE SIGNAL ;
    - late_clock[5] ( clock_delay_5 A ) ( clock_delay_4 Y ) + USE SIGNAL ;
    - late_clock[6] ( clock_delay_6 A ) ( clock_delay_5 Y ) + USE SIGNAL ;
    - late_clock[7] ( clock_delay_7 A ) ( clock_delay_6 Y ) + USE SIGNAL ;
    - late_clock[8] ( inner_reg_9 CLK ) ( inner_reg_8 CLK ) ( inner_reg_7 CLK ) ( inner_reg_6 CLK ) ( inner_reg_5 CLK ) ( inner_reg_4 CLK ) ( inner_reg_3 CLK )
      ( inner_reg_2 CLK ) ( inner_reg_15 CLK ) ( inner_reg_14 CLK ) ( inner_reg_13 CLK ) ( inner_reg_12 CLK ) ( inner_reg_11 CLK ) ( inner_reg_10 CLK ) ( inner_reg_1 CLK )
      ( inner_reg_0 CLK ) ( clock_delay_7 Y ) + USE SIGNAL ;
    - west_data[0] ( PIN west_data[0] ) ( west_reg_0 D ) + USE SIGNAL ;
    - west_data[1] ( PIN west_data[1] ) ( west_reg_1 D ) + USE SIGNAL ;
    - west_data[2] ( PIN west_data[2] ) ( west_reg_2 D ) + USE SIGNAL ;
    - west_data[3] ( PIN west_data[3] ) ( west_reg_3 D ) + USE SIGNAL ;
    - west_q[0] ( west_reg_0 QN ) ( inner_reg_0 D ) + USE SIGNAL ;
    - west_q[1] ( west_reg_1 QN ) ( inner_reg_1 D ) + USE SIGNAL ;
    - west_q[2] ( west_reg_2 QN ) ( inner_reg_2 D ) + USE SIGNAL ;
    - west_q[3] ( west_reg_3 QN ) ( inner_reg_3 D ) + USE SIGNAL ;
END NETS
END DESIGN
