VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aux_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 2 ;
    - stack_v5 + RECT V5 ( -12 -16 ) ( 12 16 ) + RECT M5 ( -12 -42 ) ( 12 42 ) + RECT M6 ( -12 -27 ) ( 12 27 ) ;
    - stack_v5_thin + RECT V5 ( -12 -16 ) ( 12 16 ) + RECT M5 ( -12 -42 ) ( 12 42 ) + RECT M6 ( -12 -16 ) ( 12 16 ) ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 54 + SHAPE STRIPE ( 2000 5000 ) ( 2114 5000 )
      NEW M5 0 + SHAPE STRIPE ( 2000 5000 ) stack_v5
      NEW M5 0 + SHAPE STRIPE ( 2114 5000 ) stack_v5
      NEW M6 32 + SHAPE STRIPE ( 12000 5000 ) ( 12114 5000 )
      NEW M5 0 + SHAPE STRIPE ( 12000 5000 ) stack_v5_thin
      NEW M5 0 + SHAPE STRIPE ( 12114 5000 ) stack_v5_thin ;
END SPECIALNETS
NETS 2 ;
    - data ( PIN data ) + USE SIGNAL
      + ROUTED M6 ( 4000 3008 ) ( 4400 * )
      NEW M5 ( 4000 3008 ) VIA56
      NEW M5 ( 4400 3008 ) VIA56
      NEW M6 ( 9000 7008 ) ( 14000 * )
      NEW M5 ( 9000 7008 ) VIA56
      NEW M5 ( 14000 7008 ) VIA56 ;
    - clock ( PIN clock ) + USE CLOCK
      + ROUTED M6 ( 16000 2048 ) ( 18000 * )
      NEW M5 ( 16000 2048 ) VIA56
      NEW M5 TAPER ( 18000 2048 ) VIA56 ;
END NETS
END DESIGN
