# Global-route parasitic estimate

source flow/settings.tcl

# Read the global-route database at the slow corner
define_corners slow
read_liberty -corner slow $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master $sram_masters {
    read_liberty -corner slow $kit_dir/sram/${master}_TT_1p8V_25C.lib
}
read_db $::env(CHECK_ODB)

# Estimate from the global routes with the flow's layer RC and its estimate hook, and write the result
#
# The hook comes after the layer RC, because layer RC set later would take the place of
# the extraction rules that the hook may read.
source $kit_dir/rc_slow.tcl
if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} {
    puts "parasitics-estimate: sourcing $::env(ESTIMATE_HOOK)"
    source $::env(ESTIMATE_HOOK)
} else {
    puts "parasitics-estimate: layer RC alone, no estimate hook"
}
file mkdir [file dirname $::env(CHECK_ESTIMATE)]
estimate_parasitics -global_routing -spef_file $::env(CHECK_ESTIMATE)
puts "parasitics-estimate: wrote $::env(CHECK_ESTIMATE)"
