# umber_srr modes

# the Liberty files of one corner, as setup.tcl reads them
proc corner_libraries {corner} {
    upvar #0 platform platform vt_flavours vt_flavours macros macros blocks blocks views views
    set tag [dict get {slow SS typical TT fast FF} $corner]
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
    return $files
}

# read one mode's constraints, seen from that mode's scenes alone
# A mode's port budgets count from the register nearest the mean clock
# arrival, which the constraints pick over every scene of the session. Over
# the scenes of other modes they can pick a pclk flop, which tclk reaches
# through the bridge clock mux only in scan shift, so the session's scenes
# are narrowed to the mode's own while its constraints are read.
proc read_mode {mode} {
    rename ::sta::scenes ::sta::every_scene
    proc ::sta::scenes {} {
        set mode [sta::cmd_mode_name]
        lmap scene [::sta::every_scene] {
            if {[sta::scene_mode_name $scene] ne $mode} continue
            set scene
        }
    }
    catch {read_sdc -mode $mode [dict get $::mode_sdcs $mode]} result options
    rename ::sta::scenes {}
    rename ::sta::every_scene ::sta::scenes
    return -options $options $result
}

# read the constraints of every mode
# The functional mode keeps the session's own scenes, and the scan shift and
# memory test modes get a scene at each corner, so that every repair keeps the
# setup and hold of all three modes, as sign-off times them. The functional
# mode stays the mode of later commands and reports. The scenes stand before
# the constraints, so that each mode's budgets count from its own registers.
# Call it once a session, after the tree is built.
proc read_modes {} {
    upvar #0 platform platform
    foreach mode {func bist shift} {
        set_mode $mode
    }
    foreach corner {slow fast} {
        foreach mode {bist shift} {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    foreach mode {func bist shift} {
        read_mode $mode
    }
    set_mode func
    source $platform/setRC.tcl
}

# one line for each scene: worst setup and hold slack, total negative slack
proc scene_summary {} {
    set lines {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        if {$name in {slow fast}} {
            set name func_$name
        }
        lappend lines [format "%s: worst setup slack %.2f ps, worst hold slack %.2f ps, total negative setup slack %.2f ps" \
            $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    }
    return $lines
}

# the worst slack over every scene, in ps
proc worst_slack {min_max} {
    set worst 1e9
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]])}]
    }
    return $worst
}
