VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO shaper_slice
  CLASS BLOCK ;
  SIZE 212.328 BY 117.18 ;
  PIN enq_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 106.152 0 106.176 0.084 ;
    END
  END enq_valid
END shaper_slice
END LIBRARY
