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

# Keep the draft's wires for the detailed route to go on from
proc keep_draft_route {} {
    end_trial -keep
}
