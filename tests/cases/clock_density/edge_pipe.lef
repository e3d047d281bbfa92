# Abstract of the small pipe of straddle.def
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO edge_pipe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN edge_pipe 0 0 ;
  SIZE 40 BY 30 ;
  SYMMETRY X Y ;
  PIN tclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.988 29.916 20.012 30 ;
    END
  END tclk
END edge_pipe

END LIBRARY
