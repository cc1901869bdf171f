VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO l_block
  CLASS BLOCK ;
  FOREIGN l_block 0 0 ;
  SIZE 40 BY 30 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 8.984 0.07 9.016 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 19.88 23.984 19.95 24.016 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 29.984 17.88 30.016 17.95 ;
    END
  END data_out
  OBS
    LAYER M1 ;
      RECT 0 0 40 30 ;
    LAYER M6 ;
      RECT 0 0 40 30 ;
  END
END l_block
END LIBRARY
