VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdisp_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 187488 134784 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3392 BY 1 STEP 54 0 ;
ROW ROW_482 asap7sc7p5t 2160 132300 N DO 3392 BY 1 STEP 54 0 ;
TRACKS X 116 DO 2342 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 1684 STEP 80 LAYER Pad ;
TRACKS X 116 DO 2342 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 1684 STEP 80 LAYER M9 ;
TRACKS X 116 DO 2342 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 1684 STEP 80 LAYER M8 ;
TRACKS X 16 DO 2930 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2106 STEP 64 LAYER M7 ;
TRACKS X 60 DO 3905 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 2106 STEP 64 LAYER M6 ;
TRACKS X 12 DO 3906 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2808 STEP 48 LAYER M5 ;
TRACKS X 45 DO 5207 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2808 STEP 48 LAYER M4 ;
TRACKS X 9 DO 5208 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 3744 STEP 36 LAYER M3 ;
TRACKS X 9 DO 5208 STEP 36 LAYER M2 ;
TRACKS X 9 DO 5208 STEP 36 LAYER M2 ;
TRACKS X 9 DO 5208 STEP 36 LAYER M2 ;
TRACKS X 9 DO 5208 STEP 36 LAYER M2 ;
TRACKS X 9 DO 5208 STEP 36 LAYER M2 ;
TRACKS X 9 DO 5208 STEP 36 LAYER M2 ;
TRACKS X 9 DO 5208 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 500 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 499 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 499 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 499 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 499 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 499 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 499 STEP 270 LAYER M2 ;
TRACKS X 9 DO 5208 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 3744 STEP 36 LAYER M1 ;
VIAS 25 ;
    - via1_2_183168_18_1_5088_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 5088  ;
    - via1_2_24354_18_1_676_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 676  ;
    - via1_2_73872_18_1_2052_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 2052  ;
    - via1_2_10800_18_1_300_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 300  ;
    - via1_2_73710_18_1_2047_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 2047  ;
    - via1_2_17658_18_1_490_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 490  ;
    - via1_2_20628_18_1_573_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 573  ;
    - via1_2_4860_18_1_135_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 135  ;
    - via1_2_27324_18_1_759_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 759  ;
    - VIA23_1_2_114_114 + RECT M2 ( -71 -9 ) ( 71 9 ) + RECT M3 ( -66 -14 ) ( 66 14 ) + RECT V2 ( 48 -9 ) ( 66 9 ) + RECT V2 ( -66 -9 ) ( -48 9 ) ;
    - VIA34_1_2_114_114 + RECT M3 ( -71 -17 ) ( 71 17 ) + RECT M4 ( -77 -12 ) ( 77 12 ) + RECT V3 ( 48 -12 ) ( 66 12 ) + RECT V3 ( -66 -12 ) ( -48 12 ) ;
    - VIA45_1_2_114_114 + RECT M4 ( -80 -12 ) ( 80 12 ) + RECT M5 ( -69 -23 ) ( 69 23 ) + RECT V4 ( 45 -12 ) ( 69 12 ) + RECT V4 ( -69 -12 ) ( -45 12 ) ;
    - via5_6_24_32_1_1_114_114 + VIARULE M6_M5 + CUTSIZE 24 32  + LAYERS M5 V5 M6  + CUTSPACING 90 82  + ENCLOSURE 11 11 11 11  ;
    - via6_7_800_54_1_2_114_114 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 82 82  + ENCLOSURE 11 0 0 11  + ROWCOL 1 2  ;
    - via7_8_800_54_1_2_114_114 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 82 82  + ENCLOSURE 0 0 11 0  + ROWCOL 1 2  ;
    - via8_9_800_49_1_2_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 0 323 20  + ROWCOL 1 2  ;
    - via6_7_800_96_1_2_114_114 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 82 82  + ENCLOSURE 11 0 0 11  + ROWCOL 1 2  ;
    - via7_8_800_96_1_2_114_114 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 82 82  + ENCLOSURE 0 0 11 0  + ROWCOL 1 2  ;
    - via8_9_800_96_1_2_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 0 323 20  + ROWCOL 1 2  ;
    - via6_7_568_96_1_2_114_114 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 82 82  + ENCLOSURE 11 0 0 11  + ROWCOL 1 2  ;
    - via7_8_568_96_1_2_114_114 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 82 82  + ENCLOSURE 0 0 11 0  + ROWCOL 1 2  ;
    - via8_9_568_96_1_2_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 0 207 20  + ROWCOL 1 2  ;
    - via6_7_126_96_1_1_114_114 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 82 82  + ENCLOSURE 11 0 0 11  ;
    - via7_8_126_96_1_1_114_114 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 82 82  + ENCLOSURE 0 0 11 0  ;
    - via8_9_126_96_1_1_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 0 43 20  ;
END VIAS
COMPONENTS 9 ;
    - u_live_0/u_macro fakeregfile_128x64 + FIXED ( 133164 32400 ) N ;
    - u_live_1/u_macro fakeregfile_128x64 + FIXED ( 148554 32400 ) N ;
    - u_live_2/u_macro fakeregfile_128x64 + FIXED ( 133164 66960 ) N ;
    - u_live_3/u_macro fakeregfile_128x64 + FIXED ( 148554 66960 ) N ;
    - u_nonce/u_macro fakeram7_64x256 + FIXED ( 120000 40000 ) N ;
    - u_shadow_0/u_macro fakeregfile_128x64 + FIXED ( 27594 32400 ) N ;
    - u_shadow_1/u_macro fakeregfile_128x64 + FIXED ( 48924 32400 ) N ;
    - u_shadow_2/u_macro fakeregfile_128x64 + FIXED ( 27594 66960 ) FN ;
    - u_shadow_3/u_macro fakeregfile_128x64 + FIXED ( 48924 66960 ) N ;
END COMPONENTS
PINS 11 ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30732 42 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90828 42 ) N ;
    - east_valid + NET east_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 187446 133740 ) N ;
    - east_verdict[0] + NET east_verdict[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 187446 133836 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33804 134742 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 112524 134742 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99372 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99468 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 101004 42 ) N ;
    - west_ready + NET west_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5484 ) N ;
    - west_valid + NET west_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -42 -12 ) ( 42 12 )
        + PLACED ( 90000 134784 ) S ;
END PINS
NETS 11 ;
    - axi_awvalid ( PIN axi_awvalid ) ;
    - clk_core ( PIN clk_core ) ;
    - east_valid ( PIN east_valid ) ;
    - east_verdict[0] ( PIN east_verdict[0] ) ;
    - req_valid ( PIN req_valid ) ;
    - rsp_valid ( PIN rsp_valid ) ;
    - scan_en ( PIN scan_en ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - west_ready ( PIN west_ready ) ;
    - west_valid ( PIN west_valid ) ;
END NETS
SPECIALNETS 1 ;
    - VSS + ROUTED M5 24 + SHAPE STRIPE ( 52092 28038 ) ( 52092 61722 )
      + USE GROUND ;
END SPECIALNETS
END DESIGN
