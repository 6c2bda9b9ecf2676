VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shaper_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212328 126630 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 3912 BY 1 STEP 54 0 ;
END DESIGN
