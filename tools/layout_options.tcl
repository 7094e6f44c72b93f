# Options of laypnr's own for the flow's stages

# Bound the tree builder's skew and sink slew
#
# laypnr's clock_tree_synthesis takes -max_skew and -max_slew, which OpenROAD's does not.
# Without the skew bound it spends skew on timing.
proc clock_tree_limits {} {
    list -max_skew $::cts_max_skew -max_slew $::cts_max_slew
}

# Stop a detailed route that does not converge
#
# laypnr's detailed_route takes -droute_time_limit (seconds), which OpenROAD's does not.
proc route_time_limit {} {
    list -droute_time_limit $::route_time_limit
}
