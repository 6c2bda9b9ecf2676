VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shaper_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212328 117180 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 3912 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_flow_ctx_sram_0.u_macro fakeram_256x128 + FIXED ( 540 32640 ) N ;
    - u_flow_ctx_sram_1.u_macro fakeram_256x128 + FIXED ( 38260 32640 ) N ;
END COMPONENTS
END DESIGN
