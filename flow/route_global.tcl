# Global route, antenna repair and timing repair

set checkpoint_in 6_cts
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# Give li1 tracks, which the router looks up for pin access though no net is routed there
set li1 [[ord::get_db_tech] findLayer li1]
set dbu [$block getDefUnits]
make_tracks li1 -x_offset [expr {[$li1 getOffsetX] / double($dbu)}] -x_pitch [expr {[$li1 getPitchX] / double($dbu)}] \
    -y_offset [expr {[$li1 getOffsetY] / double($dbu)}] -y_pitch [expr {[$li1 getPitchY] / double($dbu)}]

# Route signals on met1 to met4, the clock trunks on met3 and met4
#
# A fixed count of congestion rounds turns off the early end, which stopped a trial run at
# 4 tracks of overflow after 24 rounds that no longer gained.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[catch {global_route -guide_file $flow_dir/route.guide -congestion_report_file $flow_dir/congestion.rpt \
        -congestion_iterations $congestion_rounds -verbose} message]} {
    error "route_global: global routing ends with overflow ($message), see the final congestion table above and $flow_dir/congestion.rpt"
}

# Repair antennas with diodes, keeping a margin below the allowed ratios
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
set antenna_violations [check_antennas -report_file $flow_dir/antenna_global.rpt]
puts "route_global: $antenna_violations nets break the antenna rules after repair"

# Repair timing on global-route parasitics
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin [expr {$setup_margin_global_route * $core_period}]
set hold_cells [lmap cell $kit_dont_use_repair { if {$cell in $kit_dont_use_hold} continue; set cell }]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
check_placement

# Fail on any gcell edge left over capacity, which the router lets pass with a warning
#
# The congestion report is written again by the last incremental route and lists one
# entry for each edge over capacity.
set channel [open $flow_dir/congestion.rpt r]
set overflow_edges [regexp -all {violation type:} [read $channel]]
close $channel
puts "route_global: $overflow_edges gcell edges over capacity after the last route"
if {$overflow_edges && ![pending flow-route-overflow]} {
    error "route_global: global routing ends with overflow on $overflow_edges gcell edges, see $flow_dir/congestion.rpt"
}

# Record the checkpoint
estimate_parasitics -global_routing
report_wire_length -summary -global_route
record_checkpoint route_global $setup_margin_global_route

write_db $flow_dir/7_route_global.odb
write_def $flow_dir/7_route_global.def
