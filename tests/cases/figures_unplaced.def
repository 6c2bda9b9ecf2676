VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shaper_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212328 117180 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 3912 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - first_q SDFHx1_ASAP7_75t_L + PLACED ( 100000 540 ) N ;
    - loose_buffer BUFx2_ASAP7_75t_L + UNPLACED ;
    - second_q SDFHx1_ASAP7_75t_L + PLACED ( 102000 540 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
