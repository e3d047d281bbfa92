# Abstract of the small pipe of four_pipes.def
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO slvt_pipe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN slvt_pipe 0 0 ;
  SIZE 10 BY 10 ;
  SYMMETRY X Y ;
END slvt_pipe

END LIBRARY
