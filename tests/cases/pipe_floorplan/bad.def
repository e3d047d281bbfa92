VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srr_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130410 82350 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2375 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 81000 FS DO 2375 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - bank0 fakeregfile_128x64 + FIXED ( 20000 10000 ) N ;
    - bank1 fakeregfile_128x64 + FIXED ( 48360 10000 ) N ;
    - bank2 fakeregfile_128x64 + FIXED ( 76720 10000 ) N ;
    - bank3 fakeregfile_128x64 + FIXED ( 105080 10000 ) N ;
    - near_bank INVx1_ASAP7_75t_R + PLACED ( 28500 10000 ) N ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - qin_data[0] + NET qin_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 82308 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 82308 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14000 82308 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 16000 82308 ) N ;
END PINS
NETS 4 ;
    - qin_data[0] ( PIN qin_data[0] ) ( near_bank A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - chain ( first QN ) ( second SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) + USE SIGNAL ;
END NETS
END DESIGN
