# Place-and-route hooks

# Options that only laypnr's commands take. The flow scripts call these
# procedures, so another router runs them with no extra options.

# bound the skew that the tree builder may trade for slack
proc tool_clock_tree_options {skew_limit} {
    return [list -max_skew $skew_limit]
}

# aim the tree builder at a slew on the clock pins, in ps
proc tool_clock_tree_slew {slew} {
    return [list -max_slew $slew]
}
