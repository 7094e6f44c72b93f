# Worst paths through the change's spare cells

source flow/settings.tcl
proc fail {message} {
    puts "spare-paths: FAIL $message"
    exit 1
}

# Read the changed layout at the corner asked for
set corner $::env(CHECK_CORNER)
set library [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
set view [dict get {slow TT_1p8V_25C fast TT_1p8V_25C_fast} $corner]
read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach master $sram_masters {
    read_lef $kit_dir/sram/$master.lef
}
define_corners $corner
read_liberty -corner $corner $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
foreach master $sram_masters {
    read_liberty -corner $corner $kit_dir/sram/${master}_$view.lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {![file exists $::env(CHECK_SPEF)]} { fail "no parasitics file $::env(CHECK_SPEF)" }
read_spef -corner $corner $::env(CHECK_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Collect the output pins of the spare cells that the change uses
set channel [open $::env(CHECK_TABLE) r]
set outputs {}
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string match gate\t* $line] || $line eq ""} continue
    set spare [lindex [split $line \t] 2]
    foreach pin [get_pins -quiet $spare/*] {
        if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
    }
}
close $channel
if {![llength $outputs]} { fail "no output pin of a used spare found" }
puts "spare-paths: [llength $outputs] outputs of used spares"

# Report the worst late and early paths through them
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set path [lindex [find_timing_paths -through $outputs -path_delay $kind -group_path_count 1] 0]
if {$path eq ""} { fail "no path through the spares" }
set slack [get_property $path slack]
puts [format "spare-paths: worst %s slack through a spare cell at %s: %.3f ns" [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack]
report_checks -through $outputs -path_delay $kind -fields {slew cap fanout} -digits 3 > $::env(CHECK_REPORT)
puts "spare-paths: path in $::env(CHECK_REPORT)"
if {$slack < 0} { fail "negative slack through a spare cell" }
puts "spare-paths: pass"
