VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shaper_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 663984 279990 ) ;
COMPONENTS 3 ;
    - u_slice_0 shaper_slice + FIRM ( 2700 162810 ) N ;
    - u_slice_1 shaper_slice + FIRM ( 235028 162810 ) N ;
    - u_slice_3 shaper_slice + FIRM ( 2700 2700 ) N ;
END COMPONENTS
END DESIGN
