# Slice checkpoint with a spare buffer that no step of the flow names, which the census must refuse
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tub_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
    - input1 BUFx3_ASAP7_75t_R + SOURCE TIMING + PLACED ( 864 540 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 1404 540 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1728 540 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - spare_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 2484 810 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3024 540 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 100 1080 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 10700 1080 ) N ;
END PINS
NETS 3 ;
    - a ( PIN a ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( _1_ A ) + USE SIGNAL ;
END NETS
END DESIGN
