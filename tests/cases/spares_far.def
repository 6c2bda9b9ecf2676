VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 10800 ) ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - spare_c00_reg0 SDFHx1_ASAP7_75t_L + FIXED ( 9504 4860 ) N ;
    - spare_c00_inv0 INVx1_ASAP7_75t_L + FIXED ( 10854 4860 ) N ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 11016 4860 ) N ;
    - spare_c00_nand20 NAND2x1_ASAP7_75t_L + FIXED ( 9720 5130 ) FS ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 10044 5130 ) FS ;
    - spare_c01_reg0 SDFHx1_ASAP7_75t_L + FIXED ( 39528 4860 ) N ;
    - spare_c01_inv0 INVx1_ASAP7_75t_L + FIXED ( 40878 4860 ) N ;
    - spare_c01_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 41040 4860 ) N ;
    - spare_c01_nand20 NAND2x1_ASAP7_75t_L + FIXED ( 39744 5130 ) FS ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_L + FIXED ( 40068 5130 ) FS ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 20034 4860 ) N ;
    - and_a AND2x2_ASAP7_75t_L + PLACED ( 80028 4860 ) N ;
    - clkbuf_leaf BUFx4f_ASAP7_75t_L + PLACED ( 25002 5130 ) FS ;
    - scan_en_buf BUFx2_ASAP7_75t_L + PLACED ( 25974 5130 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 30024 4860 ) N ;
    - tap_east TAPCELL_ASAP7_75t_L + FIXED ( 95040 4860 ) N ;
END COMPONENTS
PINS 5 ;
    - sched_clk + NET sched_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 25056 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 26016 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 21504 0 ) N ;
    - scan_in[0] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 19968 0 ) N ;
    - scan_out[0] + NET spare_c01_reg0_scan + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 42048 0 ) N ;
END PINS
NETS 13 ;
    - sched_clk ( PIN sched_clk ) ( clkbuf_leaf A ) + USE CLOCK ;
    - clk_leaf ( clkbuf_leaf Y ) ( flop_a CLK ) ( spare_c00_reg0 CLK ) ( spare_c01_reg0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( scan_en_buf A ) + USE SIGNAL ;
    - scan_en_leaf ( scan_en_buf Y ) ( flop_a SE ) ( spare_c00_reg0 SE ) ( spare_c01_reg0 SE ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( and_a B ) + USE SIGNAL ;
    - and_a_y ( and_a Y ) ( flop_a D ) + USE SIGNAL ;
    - flop_a_qn ( flop_a QN ) ( and_a A ) ( spare_c00_reg0 SI ) + USE SIGNAL ;
    - spare_c00_reg0_scan ( spare_c00_reg0 QN ) ( hold1 A ) + USE SIGNAL ;
    - hold1_out ( hold1 Y ) ( spare_c01_reg0 SI ) + USE SIGNAL ;
    - spare_c01_reg0_scan ( spare_c01_reg0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_c00_lo ( spare_c00_tielo L ) ( spare_c00_inv0 A ) ( spare_c00_nand20 A ) ( spare_c00_nand20 B )
      ( spare_c00_reg0 D ) + USE SIGNAL ;
    - spare_c01_lo ( spare_c01_tielo L ) ( spare_c01_inv0 A ) ( spare_c01_nand20 A ) ( spare_c01_nand20 B )
      ( spare_c01_reg0 D ) + USE SIGNAL ;
END NETS
END DESIGN
