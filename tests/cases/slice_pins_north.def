VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shaper_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212328 117180 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 3912 BY 1 STEP 54 0 ;
PINS 2 ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 106164 117138 ) S ;
    - deq_valid + NET deq_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 106212 42 ) N ;
END PINS
END DESIGN
