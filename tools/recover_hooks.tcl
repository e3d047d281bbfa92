# Router hooks of the recovery

# Trials of database edits: laypnr's begin_trial and end_trial take an edit
# back with its wiring, parasitics and constraints. A router without them
# needs its own undo here.
proc tool_trial_begin {} {
    begin_trial
}

proc tool_trial_keep {} {
    end_trial -keep
}

proc tool_trial_undo {} {
    end_trial -undo
}

# setup repair by cell size and Vt alone
proc tool_setup_size_vt_options {} {
    return [list -sequence {size vt_swap}]
}

# hold repair that pads only the ends under the margin, not those that meet
# it narrowly
proc tool_hold_missed_only_options {} {
    return [list -hold_missed_only]
}
