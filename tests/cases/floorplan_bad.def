VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pmsc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 296892 194400 ) ;
ROW ROW_0 asap7sc7p5t 1080 92340 FS DO 5458 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 92610 N DO 5458 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - g_slice_0 pmsc_slice + FIXED ( 1104 102178 ) N ;
    - g_slice_1 pmsc_slice + FIXED ( 135160 102178 ) N ;
    - g_slice_2 pmsc_slice + FIXED ( 1104 12150 ) FS ;
    - g_slice_3 pmsc_slice + FIXED ( 135160 12150 ) S ;
    - u_mode_table fakeram7_64x256 + FIXED ( 262562 146520 ) N ;
    - u_stage_0 fakeram_256x128 + FIXED ( 256000 12150 ) N ;
    - u_stage_1 fakeram_256x128 + FIXED ( 279092 12150 ) N ;
    - u_stray BUFx2_ASAP7_75t_R + PLACED ( 127980 92610 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 120012 0 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 40012 194400 ) S ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( g_slice_0 clk ) ( g_slice_1 clk ) ( g_slice_2 clk ) ( g_slice_3 clk ) ;
    - tdo ( PIN tdo ) ( u_stray Y ) ;
END NETS
END DESIGN
