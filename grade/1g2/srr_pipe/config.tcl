# srr_pipe settings of the 1.2 GHz grade

set build build/1g2/srr_pipe
set views build/1g2/views
set sdc grade/1g2/constraints/srr_pipe.func.sdc

# libraries
# Super-low Vt cells share the footprints of the others, so setup closes
# without growing the fixed core.
set vt_flavours {R L SL}
set fill_cells {}
foreach vt $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# pins of release 1.2
set fixed_pins grade/1g2/pins/srr_pipe.pins

# hold repair
# Delay cells give a hold buffer's delay in under the area of BUFx2, and the
# core leaves only 81 um2 for growth.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# clock tree
# Each register file's clock pins hang on a buffer of the nearest leaf's
# size. The grade's nearest leaves were BUFx8, which drove the two pins at
# 107.9 ps at SS against the 100 ps clock-path limit, so the buffer is the
# strongest of the tree's.
set memory_clock_buffer BUFx12f_ASAP7_75t_R
