VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shaper_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212328 117180 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 3912 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 100000 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 102000 540 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 103000 540 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 104000 540 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 105000 540 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 106000 540 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 107000 540 ) N ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 100008 0 ) N ;
    - data_out + NET hold5_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 110016 0 ) N ;
END PINS
NETS 6 ;
    - data_in ( PIN data_in ) ( hold1 A ) ( hold2 A ) ( hold3 A ) ( hold4 A ) ( hold5 A ) + USE SIGNAL ;
    - hold2_out ( hold2 Y ) + USE SIGNAL ;
    - hold3_out ( hold3 Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - rebuffer1_out ( rebuffer1 Y ) ( flop_a SI ) + USE SIGNAL ;
    - hold4_out ( hold4 Y ) ( flop_a SE ) + USE SIGNAL ;
    - hold5_out ( hold5 Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
