# Estimates by extraction rules

# Forecast extraction from the kit's maximum rules, which sign-off extracts the slow corner with
#
# The rules hold for every corner, so the fast corner is estimated with them too, and its
# wire capacitance then comes out high, which makes hold look better there than it is.
# Source this after every set_layer_rc, since a later one ends estimates by rules.
set_extraction_rules_file $rcx_rules.max.calibre
