# Read-back of one corner's netlist, parasitics, mode constraints and timing model

set handoff_dir $::env(HANDOFF_DIR)
set kit_dir $::env(KIT_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set corner_label "$corner $mode:"
proc say {text} { puts "views-check: $::corner_label $text" }
proc fail {message} {
    say "FAIL $message"
    exit 1
}

# Link the routed netlist at this corner
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $kit_dir/sram/${master}_TT_1p8V_25C.lib
}
read_verilog $handoff_dir/edc.v
link_design edc_top

# Annotate every net that has a load from the corner's SPEF
#
# Outputs that drive nothing, such as unused SRAM read bits and tie cell halves, have no
# net in the SPEF and are left out.
read_spef $handoff_dir/edc_$corner.spef
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} { fail "no annotation summary from the SPEF read" }
set unannotated {}
set floating 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [[get_pins $name] net]
    if {$net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr floating
        continue
    }
    lappend unannotated $name
}
if {[llength $unannotated]} { fail "[llength $unannotated] drivers of loaded nets unannotated from edc_$corner.spef, the first [lindex $unannotated 0]" }
if {$floating + [llength $unannotated] != $listed} { fail "read [expr {$floating + [llength $unannotated]}] of $listed unannotated drivers" }
say "every loaded net annotated from edc_$corner.spef, $floating outputs drive nothing"

# Time the mode's stand-alone constraints
read_sdc $handoff_dir/edc_$mode.sdc
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set untimed {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} { lappend untimed $name }
}
if {[llength $untimed]} { fail "[llength $untimed] unconstrained endpoints, the first [lindex $untimed 0]" }
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
say [format "setup slack %.3f ns, hold slack %.3f ns" $setup $hold]

# Hold the timing model's pins to the netlist's ports
read_liberty $handoff_dir/edc_top_$corner.lib
set model_pins {}
foreach pin [get_lib_pins edc_top_$corner/edc_top/*] {
    dict set model_pins [get_full_name $pin] [get_property $pin direction]
}
set ports 0
set buses {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $model_pins $name]} { fail "the model has no pin $name" }
    if {[dict get $model_pins $name] ne [get_property $port direction]} { fail "$name is [dict get $model_pins $name] in the model" }
    dict unset model_pins $name
    if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} { dict set buses $bus 1 }
    incr ports
}
dict for {name direction} $model_pins {
    if {![dict exists $buses $name]} { fail "the model has a pin $name that the netlist lacks" }
}
say "the model edc_top_$corner has the $ports ports of the netlist"
say "all checks passed"
