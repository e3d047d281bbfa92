# Recovery sessions of one corner

# the Liberty files of one corner, as setup.tcl reads them
proc recover_corner_libraries {corner} {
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
# Port budgets count from the register nearest the mean clock arrival, which
# the constraints pick over every scene of the session, so the scenes are
# narrowed to the mode's own while its file is read.
proc recover_read_mode {mode sdc} {
    rename ::sta::scenes ::sta::every_scene
    proc ::sta::scenes {} {
        set mode [sta::cmd_mode_name]
        lmap scene [::sta::every_scene] {
            if {[sta::scene_mode_name $scene] ne $mode} continue
            set scene
        }
    }
    catch {read_sdc -mode $mode $sdc} result options
    rename ::sta::scenes {}
    rename ::sta::every_scene ::sta::scenes
    return -options $options $result
}

# every mode at the session's one corner, as sign-off times them
# A session holds one corner only: with both loaded, the top's worst hold
# slack at the fast corner read 4.2 ps, where sign-off reads 12.4.
proc recover_read_modes {} {
    upvar #0 platform platform design design corner corner
    foreach mode {func bist shift} {
        set_mode $mode
    }
    foreach mode {bist shift} {
        define_scene ${mode}_$corner -mode $mode -liberty [recover_corner_libraries $corner]
    }
    foreach mode {func bist shift} {
        recover_read_mode $mode constraints/$design.$mode.sdc
    }
    set_mode func
    source $platform/setRC.tcl
}

# worst setup and hold slack of each scene
proc recover_scene_summary {} {
    set lines {}
    foreach scene [sta::scenes] {
        lappend lines [format "%s: worst setup slack %.2f ps, worst hold slack %.2f ps" [$scene name] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    return $lines
}

# the worst slack over every scene, in ps
proc recover_worst {min_max} {
    set worst 1e9
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]])}]
    }
    return $worst
}
