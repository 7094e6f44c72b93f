# Global route, antenna repair and timing repair

set checkpoint_in 6_cts
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Give li1 tracks, which the router looks up for pin access though no net is routed there
set li1 [[ord::get_db_tech] findLayer li1]
set dbu [$block getDefUnits]
make_tracks li1 -x_offset [expr {[$li1 getOffsetX] / double($dbu)}] -x_pitch [expr {[$li1 getPitchX] / double($dbu)}] \
    -y_offset [expr {[$li1 getOffsetY] / double($dbu)}] -y_pitch [expr {[$li1 getPitchY] / double($dbu)}]

# Keep tie cells apart from their neighbours, and a site free on the left of each and2_0
#
# An o21ai_0 abutting an and2_0 on its right broke npc.2 at four places in the route-2 GDS.
# The padding holds from the legalization of the repairs below on.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# Route signals on met1 to met4, the clock trunks on met3 and met4
#
# A fixed count of congestion rounds turns off the early end, which stopped a trial run at
# 4 tracks of overflow after 24 rounds that no longer gained. Overflow left after the
# rounds is counted after the repairs below, and stops the stage there unless
# signoff/pending lists it.
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $flow_dir/congestion.rpt
global_route -allow_congestion -guide_file $flow_dir/route.guide -congestion_report_file $flow_dir/congestion.rpt \
    -congestion_iterations $congestion_rounds -verbose

# Repair slew, load and timing on global-route parasitics
#
# Slew and load are repaired here with a margin, because the timing repair after the
# placement and the tree strings buffers along long wires that no later step checks.
# Estimates by layer RC alone read the slews of long nets a median 1.45 times, and up to
# 2.4 times, lower than extraction of the routed nets did. Estimates by the kit's maximum
# extraction rules came within 11% for nine nets in ten, so these rules price the wires
# from here on, and the slew margin covers that spread. They read setup about 0.35 ns worse
# than extraction on this die.
#
# Ports get their buffers here too, so that no port meets logic directly. Buffered at
# placement, they moved the registers enough that the tree came out 0.3 ns more skewed.
# The layout tool's own command for rule-based estimates stands in the hook that
# ESTIMATE_HOOK names.
source $::env(ESTIMATE_HOOK)
estimate_parasitics -global_routing
global_route -start_incremental
buffer_ports -inputs

# Drive the outputs with buf_4, which keeps the block's timing model closer to flat timing.
# On commit 4e2d7b4's layout, with buf_1 at the ports, the model read pix_tready's early
# clock-to-output 101 ps later than flat timing at ss, and 71 ps with buf_4 swapped in.
set port_output_buffer sky130_fd_sc_hd__buf_4
buffer_ports -outputs -buffer_cell $port_output_buffer
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin [expr {$setup_margin_global_route * $core_period}]
set hold_cells [lmap cell $kit_dont_use_repair { if {$cell in $kit_dont_use_hold} continue; set cell }]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
check_placement

# Repair setup again where the end of the incremental session routed nets round congestion
#
# With the 94cae17 RTL, rerouting round the strip banks took the strip B read data path from
# +0.54 ns after the repair to -0.70 ns.
estimate_parasitics -global_routing
if {[worst_slack -max] < $setup_margin_global_route * $core_period} {
    global_route -start_incremental
    repair_timing -setup -setup_margin [expr {$setup_margin_global_route * $core_period}]
    detailed_placement
    global_route -end_incremental
    check_placement
}

# Repair antennas with diodes once the cells of every repair stand, keeping a margin below the allowed ratios
repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_ratio_margin -diode_only
set antenna_violations [check_antennas -report_file $flow_dir/antenna_global.rpt]
puts "route_global: $antenna_violations nets break the antenna rules after repair"
check_placement

# Fail on any gcell edge left over capacity, which the router lets pass with a warning
#
# The congestion report is written again by the last incremental route and lists one
# entry for each edge over capacity. The router writes none when no edge is over, and the
# report of an earlier run was deleted before the first route, so a missing report
# counts as none.
set overflow_edges 0
if {[file exists $flow_dir/congestion.rpt]} {
    set channel [open $flow_dir/congestion.rpt r]
    set overflow_edges [regexp -all {violation type:} [read $channel]]
    close $channel
}
puts "route_global: $overflow_edges gcell edges over capacity after the last route"
if {$overflow_edges && ![pending flow-route-overflow]} {
    error "route_global: global routing ends with overflow on $overflow_edges gcell edges, see $flow_dir/congestion.rpt"
}

# Report the global-route wire length by layer
report_wire_length -summary -global_route

# Route a draft of the detailed route from the layer RC estimates that the next stage starts from
#
# On the route-3 layout, estimates from the global routes came within 10% of the extracted
# capacitance for only 55% to 74% of the long nets on each layer, and for no more than 71%
# on met1 and 64% on met2 even when given the detailed routes themselves. Drafts of two
# rounds, extracted, came within 10% for 91% to 95%. The layer RC ends the estimates by
# rules, so that the draft weighs slack as the detailed-route stage does and takes the same
# first rounds. The draft's own commands stand in the hook that ESTIMATE_HOOK names.
source $kit_dir/rc_slow.tcl
source $kit_dir/rc_fast.tcl
estimate_parasitics -global_routing
begin_draft_route $draft_route_rounds -bottom_routing_layer met1 -top_routing_layer met4

# Keep the draft's wires, so that the detailed route goes on from the wires that the
# checkpoint is timed on
#
# On release-1 the draft was taken back and the detailed route started anew. Its routes
# then differed from the draft's by more than 10% of capacitance for 6% to 14% of the long
# nets on each layer (median 0.97 of the routed capacitance), and the estimates came within
# 10% of sign-off's extraction for only 78% to 88% of them. The detailed router loads sound
# wires that are already in the design and routes the rest, so it now finishes the draft.
keep_draft_route
write_def $flow_dir/7_route_global.def

# Extract the draft at both corners with the open extractor, as sign-off extracts the
# routed layout
#
# The router's own extraction of final-4's routed layout, on the same wires and rules,
# came within 10% of sign-off's for only 91.7% to 95.3% of the long met4 nets (median
# 0.958 to 0.971, by engine), and its extraction of the draft reached 88.1% there. The
# open extractor on the same draft came within 10% for 98.4%, 97.3%, 99.1% and 97.1% on
# met1 to met4 (runs/route-5.rst).
set lefs [list $kit_dir/sky130_fd_sc_hd__nom.tlef $kit_dir/sky130_fd_sc_hd.lef]
foreach master $sram_masters {
    lappend lefs $kit_dir/sram/$master.lef
}
foreach {corner rules} {slow max fast min} {
    set spef $flow_dir/7_route_global_$corner.spef
    set log $flow_dir/7_route_global_extract_$corner.log
    if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$flow_dir/7_route_global.def \
            EXTRACT_RULES=$rcx_rules.$rules.calibre EXTRACT_SPEF=$spef \
            openroad -no_init -exit flow/extract.tcl >& $log} result]} {
        error "route_global: the extraction of the $corner corner failed ($result), see $log"
    }
    foreach scene [list $corner shift_$corner] {
        read_spef -corner $scene $spef
    }
}

# Record the checkpoint, and the slew and load left after the diodes, on the extracted draft
report_check_types -max_slew -max_capacitance -violators > $flow_dir/route_global.limits.rpt
record_checkpoint route_global $setup_margin_global_route

write_db $flow_dir/7_route_global.odb
