# A top of ten regular cells and four copies of slvt_pipe.def. The flat die
# holds 12 SLVT cells of 34, 35.3%, over the limit, so the flat count must fail
# it. With the pipe counted once, as a count of the two layouts side by side
# would take it, the share is 3 of 16 and passes.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN four_pipes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 14 ;
    - u_pipe0 slvt_pipe + FIXED ( 2000 2000 ) N ;
    - u_pipe1 slvt_pipe + FIXED ( 2000 14000 ) N ;
    - u_pipe2 slvt_pipe + FIXED ( 2000 26000 ) N ;
    - u_pipe3 slvt_pipe + FIXED ( 2000 38000 ) FS ;
    - regular_0 INVx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - regular_1 INVx1_ASAP7_75t_R + PLACED ( 21080 1080 ) N ;
    - regular_2 INVx1_ASAP7_75t_R + PLACED ( 22160 1080 ) N ;
    - regular_3 INVx1_ASAP7_75t_R + PLACED ( 23240 1080 ) N ;
    - regular_4 INVx1_ASAP7_75t_R + PLACED ( 24320 1080 ) N ;
    - regular_5 INVx1_ASAP7_75t_R + PLACED ( 25400 1080 ) N ;
    - regular_6 INVx1_ASAP7_75t_R + PLACED ( 26480 1080 ) N ;
    - regular_7 INVx1_ASAP7_75t_R + PLACED ( 27560 1080 ) N ;
    - regular_8 INVx1_ASAP7_75t_R + PLACED ( 28640 1080 ) N ;
    - regular_9 INVx1_ASAP7_75t_R + PLACED ( 29720 1080 ) N ;
END COMPONENTS
END DESIGN
