VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shaper_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212328 117180 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 3912 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - first_q SDFHx1_ASAP7_75t_SL + PLACED ( 100000 2700 ) N ;
    - second_q SDFHx1_ASAP7_75t_SL + PLACED ( 102000 2700 ) N ;
    - spare_q DFFHQNx1_ASAP7_75t_L + PLACED ( 104000 2700 ) N ;
    - gate_buffer BUFx2_ASAP7_75t_SL + PLACED ( 106000 2700 ) N ;
END COMPONENTS
PINS 4 ;
    - sched_clk + NET sched_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 105000 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 105100 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 105200 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 105300 42 ) N ;
END PINS
NETS 5 ;
    - sched_clk ( PIN sched_clk ) ( first_q CLK ) ( spare_q CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( gate_buffer A ) + USE SIGNAL ;
    - rst_buffered ( gate_buffer Y ) ( second_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_q SI ) + USE SIGNAL ;
    - chain_1 ( first_q QN ) ( second_q SI ) + USE SIGNAL ;
    - scan_out[0] ( second_q QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
