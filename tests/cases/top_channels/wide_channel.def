VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN umber_srr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 215892 383940 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3918 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 381510 FS DO 3918 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_pipe0 srr_pipe + FIXED ( 77760 287712 ) N ;
    - u_pipe1 srr_pipe + FIXED ( 77760 187488 ) N ;
    - u_pipe2 srr_pipe + FIXED ( 77760 99360 ) N ;
    - u_pipe3 srr_pipe + FIXED ( 77760 5184 ) N ;
END COMPONENTS
END DESIGN
