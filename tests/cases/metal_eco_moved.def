VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 100000 270 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 4000 ) ( 21000 * )
      NEW M3 ( 21000 4000 ) ( * 12000 )
      NEW M2 ( 21000 4000 ) VIA23 ;
    - b ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 5000 9000 ) ( 15000 * ) ;
    - c ( u5 Y ) ( u6 A ) + USE SIGNAL
      + ROUTED M4 ( 3000 30000 ) ( 43000 * ) ;
END NETS
END DESIGN
