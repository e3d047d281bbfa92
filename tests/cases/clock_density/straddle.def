# A 10 um square across the south edge of a mirrored pipe holds nine clock
# buffers, five in the pipe and four in the channel below it. The check must
# fail it on the flat layout (CHECK_PIPE_DEF=edge_pipe.def). Counted a level at
# a time, as the check of commit 292b533 did, the square holds four in this
# layout and five in edge_pipe.def, and passes. The pipe is placed FS, so its
# buffers near its own north edge land near its south edge here, and a
# placement that ignored the mirroring would pass as well.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN straddle ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
COMPONENTS 5 ;
    - u_pipe0 edge_pipe + FIXED ( 10000 10000 ) FS ;
    - clkbuf_channel_0 BUFx4_ASAP7_75t_R + PLACED ( 29000 6000 ) N ;
    - clkbuf_channel_1 BUFx4_ASAP7_75t_R + PLACED ( 30000 6000 ) N ;
    - clkbuf_channel_2 BUFx4_ASAP7_75t_R + PLACED ( 31000 6000 ) N ;
    - clkbuf_channel_3 BUFx4_ASAP7_75t_R + PLACED ( 32000 6000 ) N ;
END COMPONENTS
PINS 1 ;
    - tclk + NET tclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 49958 ) N ;
END PINS
NETS 2 ;
    - tclk ( PIN tclk ) ( clkbuf_channel_0 A ) ( clkbuf_channel_1 A ) ( clkbuf_channel_2 A ) ( clkbuf_channel_3 A ) + USE CLOCK ;
    - clk_pipe ( clkbuf_channel_0 Y ) ( u_pipe0 tclk ) + USE CLOCK ;
END NETS
END DESIGN
