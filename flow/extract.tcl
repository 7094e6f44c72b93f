# Extraction of a layout's wires by the open extractor, run by openroad
#
# Reads the kit's technology, cell and SRAM abstracts and the layout as DEF, extracts it
# with one corner's rules and writes the parasitics. The technology abstract gives the cut
# resistances.
foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF} {
    if {![info exists ::env($name)]} { error "extract: $name is not set" }
}
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
