VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pmsc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 8000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - flop0 SDFHx1_ASAP7_75t_SL + PLACED ( 2052 1080 ) N ;
    - flop1 SDFHx1_ASAP7_75t_SL + PLACED ( 30024 1080 ) N ;
    - flop2 SDFHx1_ASAP7_75t_SL + PLACED ( 2052 3510 ) FS ;
    - flop3 SDFHx1_ASAP7_75t_SL + PLACED ( 30024 3510 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 29970 1350 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 29970 3240 ) N ;
    - inverter INVx1_ASAP7_75t_SL + PLACED ( 3780 1080 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1200 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 3600 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 1200 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 3600 ) N ;
END PINS
NETS 11 ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 0 1200 ) ( 1200 * ) ;
    - link0 ( hold1 Y ) ( flop0 SI ) + USE SIGNAL
      + ROUTED M2 ( 1300 1200 ) ( 2500 * ) ;
    - chain0 ( flop0 QN ) ( hold2 A ) ( inverter A ) + USE SIGNAL
      + ROUTED M2 ( 3300 1200 ) ( 3900 * )
      NEW M3 ( 3400 1200 ) ( * 2000 )
      NEW M4 ( 3400 2000 ) ( 30000 * )
      NEW M3 ( 30000 2000 ) ( * 1400 ) ;
    - link1 ( hold2 Y ) ( flop1 SI ) + USE SIGNAL
      + ROUTED M2 ( 30100 1400 ) ( 30500 * ) ;
    - chain1 ( flop1 QN ) ( hold4 A ) + USE SIGNAL
      + ROUTED M3 ( 31300 1200 ) ( * 3300 ) ;
    - link2 ( hold4 Y ) ( flop3 SI ) + USE SIGNAL
      + ROUTED M2 ( 30100 3300 ) ( 30500 * ) ;
    - scan_out[0] ( flop3 QN ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M2 ( 31300 3600 ) ( 35000 * )
      NEW M3 ( 35000 3600 ) ( * 1200 )
      NEW M2 ( 35000 1200 ) ( 40000 * ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( hold3 A ) + USE SIGNAL
      + ROUTED M2 ( 0 3600 ) ( 1200 * ) ;
    - link3 ( hold3 Y ) ( flop2 SI ) + USE SIGNAL
      + ROUTED M2 ( 1300 3300 ) ( 2500 * ) ;
    - scan_out[1] ( flop2 QN ) ( PIN scan_out[1] ) + USE SIGNAL
      + ROUTED M4 ( 3300 3600 ) ( 40000 * ) ;
    - function ( inverter Y ) ( flop3 D ) + USE SIGNAL
      + ROUTED M2 ( 3900 1200 ) ( 4100 * ) ;
END NETS
END DESIGN
