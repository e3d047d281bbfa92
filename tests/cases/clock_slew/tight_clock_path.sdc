# Clock-path transition tightened below the routed trees
# Read after the mode's constraints at FF. The inputs of the top's trunk and
# branch buffers exceed 40 ps, so the check must fail.
set_max_transition -clock_path 40 [all_clocks]
