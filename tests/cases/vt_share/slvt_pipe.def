# Small pipe of four_pipes.def, three of its six cells SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - low_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - low_1 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - low_2 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - regular_0 INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - regular_1 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - regular_2 NAND2x1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
END COMPONENTS
END DESIGN
