# Small pipe of straddle.def with five clock buffers near its north edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN edge_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 10 ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 19000 27000 ) N ;
    - clkbuf_1 BUFx4_ASAP7_75t_R + PLACED ( 20000 27000 ) N ;
    - clkbuf_2 BUFx4_ASAP7_75t_R + PLACED ( 21000 27000 ) N ;
    - clkbuf_3 BUFx4_ASAP7_75t_R + PLACED ( 22000 27000 ) N ;
    - clkbuf_4 BUFx4_ASAP7_75t_R + PLACED ( 23000 27000 ) N ;
    - reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 19000 20000 ) N ;
    - reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 21000 20000 ) N ;
    - reg_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 20000 ) N ;
    - reg_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 23000 20000 ) N ;
END COMPONENTS
PINS 1 ;
    - tclk + NET tclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 29958 ) N ;
END PINS
NETS 6 ;
    - tclk ( PIN tclk ) ( clkbuf_0 A ) ( clkbuf_1 A ) ( clkbuf_2 A ) ( clkbuf_3 A ) ( clkbuf_4 A ) + USE CLOCK ;
    - clk_0 ( clkbuf_0 Y ) ( reg_0 CLK ) + USE CLOCK ;
    - clk_1 ( clkbuf_1 Y ) ( reg_1 CLK ) + USE CLOCK ;
    - clk_2 ( clkbuf_2 Y ) ( reg_2 CLK ) + USE CLOCK ;
    - clk_3 ( clkbuf_3 Y ) ( reg_3 CLK ) + USE CLOCK ;
    - clk_4 ( clkbuf_4 Y ) ( reg_4 CLK ) + USE CLOCK ;
END NETS
END DESIGN
