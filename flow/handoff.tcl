# Hand-off views of the routed block

source flow/settings.tcl
set_thread_count $threads
set corner $::env(HANDOFF_CORNER)
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

# Read the one corner of this session
#
# Each corner's views are written in a session of their own, because with several corners
# loaded the fast model takes the slow corner's clock-to-output and hides hold misses in the
# chip. The SRAMs have a typical view only, which serves every corner.
set extraction_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![dict exists $extraction_rules $corner]} {
    error "handoff: unknown corner $corner, expected one of [dict keys $extraction_rules]"
}
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $kit_dir/sram/${master}_TT_1p8V_25C.lib
}
read_db $flow_dir/final/edc.odb

# Extract the routed wires by the kit's rules of this corner
extract_parasitics -ext_model_file $rcx_rules.[dict get $extraction_rules $corner].calibre
write_spef $handoff_dir/edc_$corner.spef
read_spef $handoff_dir/edc_$corner.spef

# Read the functional constraints without the port drivers
#
# The model would count a port's driving cell into every arc from that port, so the drivers
# are left to the design that instantiates the block.
set channel [open constraints/func.sdc r]
set constraints [read $channel]
close $channel
set kept {}
set drivers {}
foreach line [split $constraints \n] {
    if {[string match set_driving_cell* $line]} {
        lappend drivers $line
    } else {
        lappend kept $line
    }
}
set model_sdc $flow_dir/handoff_model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc

# Write the timing model, with the clock tree delays of clk and reg_clk in it
write_timing_model -library_name edc_top_$corner -cell_name edc_top $handoff_dir/edc_top_$corner.lib
puts "handoff: wrote edc_top_$corner.lib"

# Put the port drivers back for the clock arrivals that the mode constraints are timed with
foreach line $drivers {
    eval $line
}

# Record each register's clock arrival, midway between early and late
#
# The mode constraints count their port budgets from the mean of these arrivals, which
# leaves out the SRAMs and the clock gates. The mean must agree with the one that the
# constraints take from the layout.
set channel [open $flow_dir/handoff_clock_arrival_$corner.tsv w]
puts $channel "clock\tpin\tarrival_ns"
foreach clock {clk reg_clk} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set gates_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} { set gates_clock 1 }
        }
        if {$gates_clock} continue
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        puts $channel [format "%s\t%s\t%.6f" $clock [get_full_name $pin] $arrival]
        set total [expr {$total + $arrival}]
        incr count
    }
    if {!$count} { error "handoff: no register found on $clock" }
    set mean [expr {$total / $count}]
    set expected [mean_clock_arrival $clock]
    if {abs($mean - $expected) > 0.001} {
        error [format "handoff: mean arrival of %s is %.4f ns over %d registers, the constraints take %.4f ns" $clock $mean $count $expected]
    }
    puts [format "handoff: %s reaches %d registers at a mean of %.3f ns at %s" $clock $count $mean $corner]
}
close $channel

# Write the block abstract once, from the slow session
#
# Every layer that the block uses is blocked over the whole die here, and the abstract
# step that follows opens the pin access again.
if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $flow_dir/handoff_abstract.lef
    puts "handoff: wrote the abstract with every used layer blocked"
}
