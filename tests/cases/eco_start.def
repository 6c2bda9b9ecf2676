VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 600 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - u_sram fakeram_256x64 + FIXED ( 20000 10000 ) FN ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
    - clkbuf_0_sched_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 810 ) FS ;
    - clkbuf_1_0__f_sched_clk BUFx4_ASAP7_75t_R + SOURCE TIMING
      + PLACED ( 4320 1080 ) N ;
    - u_logic/cell_0 NAND2x1_ASAP7_75t_SL + PLACED ( 6480 540 ) N ;
    - u_logic/cell_1 INVx2_ASAP7_75t_L + PLACED ( 7560 810 ) FS ;
    - u_logic/cell_2 AOI22x1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - u_logic/cell_3 DFFHQNx2_ASAP7_75t_L + PLACED ( 9720 1350 ) FS ;
    - u_logic/cell_4 BUFx4_ASAP7_75t_L + PLACED ( 10800 540 ) N ;
    - u_logic/cell_5 OAI21x1_ASAP7_75t_L + PLACED ( 11880 810 ) FS ;
    - u_logic/cell_6 NOR2x1_ASAP7_75t_SL + PLACED ( 12960 1080 ) N ;
    - u_logic/cell_7 NAND2x1_ASAP7_75t_SL + PLACED ( 14040 1350 ) FS ;
    - u_logic/cell_8 INVx2_ASAP7_75t_L + PLACED ( 15120 540 ) N ;
    - u_logic/cell_9 AOI22x1_ASAP7_75t_L + PLACED ( 16200 810 ) FS ;
    - u_logic/cell_10 DFFHQNx2_ASAP7_75t_L + PLACED ( 17280 1080 ) N ;
    - u_logic/cell_11 BUFx4_ASAP7_75t_L + PLACED ( 18360 1350 ) FS ;
    - u_logic/cell_12 OAI21x1_ASAP7_75t_L + PLACED ( 19440 540 ) N ;
    - u_logic/cell_13 NOR2x1_ASAP7_75t_SL + PLACED ( 20520 810 ) FS ;
    - u_logic/cell_14 NAND2x1_ASAP7_75t_SL + PLACED ( 21600 1080 ) N ;
    - u_logic/cell_15 INVx2_ASAP7_75t_L + PLACED ( 22680 1350 ) FS ;
    - u_logic/cell_16 AOI22x1_ASAP7_75t_L + PLACED ( 23760 540 ) N ;
    - u_logic/cell_17 DFFHQNx2_ASAP7_75t_L + PLACED ( 24840 810 ) FS ;
    - u_logic/cell_18 BUFx4_ASAP7_75t_L + PLACED ( 25920 1080 ) N ;
    - u_logic/cell_19 OAI21x1_ASAP7_75t_L + PLACED ( 27000 1350 ) FS ;
    - u_logic/cell_20 NOR2x1_ASAP7_75t_SL + PLACED ( 28080 540 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1080 540 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1134 540 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1188 540 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -12 ) ( 60 12 )
        + FIXED ( 10000 15000 ) N
      + PORT
        + LAYER M5 ( -60 -12 ) ( 60 12 )
        + FIXED ( 30000 15000 ) N ;
    - sched_clk + NET sched_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 0 15000 ) E ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 0 12000 ) E ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 40000 12000 ) W ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 ( 540 540 ) ( 39460 540 ) ;
END SPECIALNETS
NETS 4 ;
    - sched_clk ( PIN sched_clk )
      ( clkbuf_0_sched_clk A ) + USE CLOCK
      + ROUTED M4 ( 0 15000 ) ( 2200 * ) ;
    - clknet_0_sched_clk ( clkbuf_0_sched_clk Y ) ( clkbuf_1_0__f_sched_clk A ) + USE CLOCK ;
    - din ( PIN din ) ( u_logic/cell_0 A ) + USE SIGNAL ;
    - dout ( PIN dout ) ( u_logic/cell_20 Y ) + USE SIGNAL ;
END NETS
END DESIGN
