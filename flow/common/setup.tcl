# Libraries and corners

set_thread_count $threads

# read the slow and fast corners, or the one that FLOW_CORNER names
# Setup is timed at SS (0.63 V, 100 C) and hold at FF as well. The memories
# have one typical view, which serves every corner.
set corner_libraries {slow SS fast FF}
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
    set corner_libraries [list $corner [dict get {slow SS typical TT fast FF} $corner]]
}
define_corners {*}[dict keys $corner_libraries]

foreach {corner tag} $corner_libraries {
    set files {}
    foreach vt $vt_flavours {
        set prefix $platform/lib/NLDM/asap7sc7p5t
        lappend files ${prefix}_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        lappend files ${prefix}_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        lappend files ${prefix}_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        lappend files ${prefix}_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        lappend files ${prefix}_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    foreach macro $macros {
        lappend files $views/$macro.lib
    }
    foreach block $blocks {
        lappend files $views/$block.$corner.lib
    }
    foreach file $files {
        read_liberty -corner $corner $file
    }
}

# keep the cells that synthesis bars out of repair
set base_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
if {[info exists dont_use_cells]} {
    lappend base_dont_use {*}$dont_use_cells
}
set_dont_use $base_dont_use

# read the physical views, when a stage starts from a netlist
proc read_physical_views {} {
    upvar #0 platform platform vt_flavours vt_flavours macros macros blocks blocks views views
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    foreach block $blocks {
        read_lef $views/$block.lef
    }
}

# read the constraints and wire values, after the design
proc read_timing {} {
    upvar #0 sdc sdc platform platform
    read_sdc $sdc
    source $platform/setRC.tcl
}

# save a finished stage as database and DEF
proc save_stage {stage} {
    upvar #0 build build
    file mkdir $build
    write_db $build/$stage.odb
    write_def $build/$stage.def
    puts "stage $stage saved in $build"
}

# time the routed wires
# Extraction hands its result to the timer through a parasitics file.
proc read_routed_parasitics {spef} {
    upvar #0 platform platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# repair hold to a margin, with the settings' delay cells where they name them
# The delay cells are freed for hold repair alone, since their weak outputs
# would slow the paths that setup and slew repair buffer.
proc repair_hold {margin} {
    upvar #0 hold_cells hold_cells
    if {[info exists hold_cells]} {
        unset_dont_use [get_lib_cells $hold_cells]
    }
    repair_timing -hold -hold_margin $margin
    if {[info exists hold_cells]} {
        set_dont_use [get_lib_cells $hold_cells]
    }
}

# keep the tree builder to the settings' clock cells, where they name them
# Buffers of one Vt keep the tree's balance at every corner, since the
# flavours speed up by different shares from SS to FF.
proc bar_clock_flavours {} {
    upvar #0 clock_dont_use cells
    if {[info exists cells]} {
        set_dont_use $cells
    }
}

proc free_clock_flavours {} {
    upvar #0 clock_dont_use cells base_dont_use base
    if {[info exists cells]} {
        unset_dont_use $cells
        set_dont_use $base
    }
}
