# Hand-off views of the routed block

source flow/settings.tcl
set_thread_count $threads
set corner $::env(HANDOFF_CORNER)
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

# Read the one corner of this session
#
# Each corner's view is written in a session of its own, because with both corners loaded
# the fast view takes the slow corner's clock-to-output and hides hold at the next level.
set corners {
    slow {library ss_100C_1v60 sram TT_1p8V_25C rules max mode func}
    fast {library ff_n40C_1v95 sram TT_1p8V_25C_fast rules min mode shift}
}
dict with corners $corner {}
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
foreach master $sram_masters {
    read_liberty $kit_dir/sram/${master}_$sram.lib
}
read_db $flow_dir/final/edc.odb

# Extract the routed wires with the kit's rules of this corner
extract_parasitics -ext_model_file $rcx_rules.$rules.calibre
write_spef $handoff_dir/edc_$library.spef
read_spef $handoff_dir/edc_$library.spef

# Read the functional constraints without the port drivers
#
# The timing model would count a port's driving cell into every arc from that port, so the
# drivers are left to the design that instantiates the block.
set channel [open constraints/func.sdc r]
set constraints [read $channel]
close $channel
set kept [lmap line [split $constraints \n] { if {[string match set_driving_cell* $line]} continue; set line }]
set model_sdc $flow_dir/handoff_model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
write_timing_model -library_name edc_top_$library -cell_name edc_top $handoff_dir/edc_top_$library.lib

# Write one mode's constraints as the design reads them, scan inputs held by case analysis
read_sdc -mode $mode constraints/$mode.sdc
write_sdc -mode $mode $handoff_dir/edc_$mode.sdc

# Write the block abstract and the netlists once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/edc_top.lef
    file copy -force $flow_dir/final/edc.v $flow_dir/final/edc_power.v $flow_dir/final/edc.gds $handoff_dir
}
foreach file [glob $handoff_dir/*] {
    puts [format "handoff: %-40s %d bytes" [file tail $file] [file size $file]]
}
