VERSION 5.8 ;
DESIGN umber_srr ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_pipe0 srr_pipe + FIXED ( 77760 291600 ) N ;
    - u_pipe1 srr_pipe + FIXED ( 77760 196560 ) N ;
    - u_pipe2 srr_pipe + FIXED ( 77760 100656 ) N ;
    - u_pipe3 srr_pipe + FIXED ( 77760 5184 ) N ;
END COMPONENTS
END DESIGN
