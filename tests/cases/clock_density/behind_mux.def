# Nine clock buffers in one 10 um square behind an and-or clock mux that
# chooses between tclk and pclk, as the bridge's mux does. The check must
# fail it. The check of commit 292b533 walked tclk alone and stopped at the
# mux, so it counted none of them and passed.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN behind_mux ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 20 ;
    - u_select INVx1_ASAP7_75t_R + PLACED ( 8000 20000 ) N ;
    - u_mux AO22x2_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 14000 16000 ) N ;
    - clkbuf_1 BUFx4_ASAP7_75t_R + PLACED ( 15500 16000 ) N ;
    - clkbuf_2 BUFx4_ASAP7_75t_R + PLACED ( 17000 16000 ) N ;
    - clkbuf_3 BUFx4_ASAP7_75t_R + PLACED ( 14000 17500 ) N ;
    - clkbuf_4 BUFx4_ASAP7_75t_R + PLACED ( 15500 17500 ) N ;
    - clkbuf_5 BUFx4_ASAP7_75t_R + PLACED ( 17000 17500 ) N ;
    - clkbuf_6 BUFx4_ASAP7_75t_R + PLACED ( 14000 19000 ) N ;
    - clkbuf_7 BUFx4_ASAP7_75t_R + PLACED ( 15500 19000 ) N ;
    - clkbuf_8 BUFx4_ASAP7_75t_R + PLACED ( 17000 19000 ) N ;
    - reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 16000 ) N ;
    - reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 25500 16000 ) N ;
    - reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 16000 ) N ;
    - reg_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 17500 ) N ;
    - reg_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 25500 17500 ) N ;
    - reg_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 17500 ) N ;
    - reg_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 19000 ) N ;
    - reg_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 25500 19000 ) N ;
    - reg_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 19000 ) N ;
END COMPONENTS
PINS 3 ;
    - tclk + NET tclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 39958 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 39958 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 39958 ) N ;
END PINS
NETS 14 ;
    - tclk ( PIN tclk ) ( u_mux A1 ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_mux B1 ) + USE CLOCK ;
    - test_mode ( PIN test_mode ) ( u_select A ) ( u_mux B2 ) ;
    - test_mode_n ( u_select Y ) ( u_mux A2 ) ;
    - bridge_clock ( u_mux Y ) ( clkbuf_0 A ) ( clkbuf_1 A ) ( clkbuf_2 A ) ( clkbuf_3 A ) ( clkbuf_4 A ) ( clkbuf_5 A ) ( clkbuf_6 A ) ( clkbuf_7 A ) ( clkbuf_8 A ) + USE CLOCK ;
    - bridge_clock_0 ( clkbuf_0 Y ) ( reg_0 CLK ) + USE CLOCK ;
    - bridge_clock_1 ( clkbuf_1 Y ) ( reg_1 CLK ) + USE CLOCK ;
    - bridge_clock_2 ( clkbuf_2 Y ) ( reg_2 CLK ) + USE CLOCK ;
    - bridge_clock_3 ( clkbuf_3 Y ) ( reg_3 CLK ) + USE CLOCK ;
    - bridge_clock_4 ( clkbuf_4 Y ) ( reg_4 CLK ) + USE CLOCK ;
    - bridge_clock_5 ( clkbuf_5 Y ) ( reg_5 CLK ) + USE CLOCK ;
    - bridge_clock_6 ( clkbuf_6 Y ) ( reg_6 CLK ) + USE CLOCK ;
    - bridge_clock_7 ( clkbuf_7 Y ) ( reg_7 CLK ) + USE CLOCK ;
    - bridge_clock_8 ( clkbuf_8 Y ) ( reg_8 CLK ) + USE CLOCK ;
END NETS
END DESIGN
