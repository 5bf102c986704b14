VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pmsc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300780 189000 ) ;
VIAS 2 ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via4_5_216_96_2_1_250_58 + VIARULE M5_M4widePWR0p864 + CUTSIZE 216 24  + LAYERS M4 V4 M5  + CUTSPACING 34 34  + ENCLOSURE 0 7 0 0  + ROWCOL 2 1  ;
END VIAS
COMPONENTS 1 ;
    - u_staging.g_macro\[1\].u_stage.u_macro fakeram_256x128 + FIXED ( 282980 7584 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 284532 6584 ) ( 284532 92584 )
      NEW M4 0 + SHAPE STRIPE ( 284532 8016 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 284532 8784 ) VIA45_1_2_58_58 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 216 + SHAPE STRIPE ( 284340 6584 ) ( 284340 92584 )
      NEW M4 0 + SHAPE STRIPE ( 284340 7632 ) via4_5_216_96_2_1_250_58
      NEW M4 0 + SHAPE STRIPE ( 284340 8400 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 299622 9168 ) VIA45 ;
END SPECIALNETS
END DESIGN
