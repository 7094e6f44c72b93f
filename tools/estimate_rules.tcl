# Estimates by extraction rules

# Forecast extraction from the kit's maximum rules, which sign-off extracts the slow corner with
#
# The rules hold for every corner, so the fast corner is estimated with them too, and its
# wire capacitance then comes out high, which makes hold look better there than it is.
# Source this after every set_layer_rc, since a later one ends estimates by rules.
set_extraction_rules_file $rcx_rules.max.calibre

# Route a draft of the detailed route in a trial, so that its wires can be taken back
#
# The antenna cure and the exact solver are left out, because only the wires of the first
# rounds are wanted.
proc begin_draft_route {rounds args} {
    begin_trial
    detailed_route {*}$args -droute_end_iter $rounds -skip_antennas -quick
}

# Extract the draft, which still has shorts and opens
#
# The engine of e6c046fa is used, because on the routed layout of route-3 it came within
# 10% of sign-off's extraction for 98%, 98%, 94% and 93% of the nets over 200 um on met1
# to met4, where the default engine reached only 85% and 80% on met1 and met2.
proc extract_draft_route {rules} {
    set_extraction_version e6c046fa
    extract_parasitics -allow_connection_faults -ext_model_file $rules
}

# Take the draft back, wires and parasitics
proc end_draft_route {} {
    end_trial -undo
    set_extraction_version main
}

# Keep the draft's wires for the detailed route to go on from, and return to the main engine
proc keep_draft_route {} {
    end_trial -keep
    set_extraction_version main
}
