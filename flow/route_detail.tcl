# Detailed route, fill and supply connections

set checkpoint_in 7_route_global
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Repair slew and load on the extracted draft before routing in detail
#
# The draft's wires, which the global-route stage keeps, came within 10% of the routed
# capacitance for 97% of the nets over 40 fF. Repaired only after the detailed route, the
# first ECO round's 134 rerouted nets took 22 other pins over the slew limit, up to 2.6 ns
# (its second round then did not converge), so the pins that the draft shows near a limit
# are repaired here, where the detailed route below takes up the changes.
source flow/repair_routed.tcl
file delete $flow_dir/route_detail_touched.txt
foreach corner {slow fast} {
    foreach scene [list $corner shift_$corner] {
        read_spef -corner $scene $flow_dir/7_route_global_$corner.spef
    }
}
set margins [dict create slew $eco_slew_margin capacitance $eco_cap_margin fanout 0]
set targets [limit_violators $margins $flow_dir/route_detail.targets.rpt route_detail]
set over [llength [lmap row $targets { if {[lindex $row 5] >= 0} continue; set row }]]
puts [format "route_detail: %d pin checks within %g%% of a slew or %g%% of a load limit on the draft, %d over it" \
    [llength $targets] $eco_slew_margin $eco_cap_margin $over]
if {[llength $targets]} {
    repair_on_wires $block $targets $eco_slew_margin $eco_cap_margin [worst_slack -max] [worst_slack -min] route_detail
}

# Route on the global guides, within met1 to met4
#
# The time limit stops a route that does not converge, and leaves its violations to the
# checks below.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $flow_dir/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    {*}[route_time_limit] -verbose 1

# Repair the antennas that the routed wires still break, and route the changed nets again
set antenna_nets [check_antennas -report_file $flow_dir/antenna_routed.rpt]
puts "route_detail: $antenna_nets nets break the antenna rules after routing"
if {$antenna_nets} {
    repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_ratio_margin
    detailed_route -output_drc $flow_dir/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        {*}[route_time_limit] -verbose 1
}

# Fill the empty sites and join every supply pin, fill cells included
filler_placement $fill_cells
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VPWR -inst_pattern {.*u_macro} -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern {.*u_macro} -pin_pattern {^vssd1$} -ground
global_connect
check_placement

# Count supply pins left off their nets
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { error "route_detail: $unconnected supply pins are not connected" }

# Check the final layout with the router's checker, by rule and layer
drt::check_drc -output_file $flow_dir/route_drc_final.rpt
set channel [open $flow_dir/route_drc_final.rpt r]
set report [read $channel]
close $channel
set violations {}
foreach entry [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
    if {![regexp {^\s*([^\n]+)\n} $entry -> rule] || ![regexp {on Layer (\S+)} $entry -> layer]} {
        error "route_detail: unparsed violation in $flow_dir/route_drc_final.rpt: [string range $entry 0 200]"
    }
    dict incr violations "flow-route-drc/[string map {{ } _} [string trim $rule]]/$layer"
}

# Find signal nets with pins but no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set opens [check_wiring]
set antenna_nets [check_antennas -report_file $flow_dir/antenna_detail.rpt]

# Stop on what signoff/pending does not list
set faults {}
dict for {key count} $violations {
    puts "route_detail: $count violations of $key"
    if {![pending $key]} { lappend faults "$count x $key" }
}
foreach name $unrouted {
    if {![pending "flow-route-unrouted/$name"]} { lappend faults "unrouted net $name" }
}
if {$opens && ![pending flow-route-opens]} { lappend faults "$opens wiring faults from check_wiring" }
set channel [open $flow_dir/antenna_detail.rpt r]
set antenna_names [lmap {whole name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] { set name }]
close $channel
if {[llength $antenna_names] != $antenna_nets} {
    lappend faults "$antenna_nets antenna nets counted, [llength $antenna_names] named in $flow_dir/antenna_detail.rpt"
}
foreach name $antenna_names {
    if {![pending "flow-route-antenna/$name"]} { lappend faults "antenna rule broken on net $name" }
}
puts [format "route_detail: %d router violations, %d unrouted nets, %d wiring faults, %d antenna nets" \
    [tcl::mathop::+ 0 {*}[dict values $violations]] [llength $unrouted] $opens $antenna_nets]
if {[llength $faults]} {
    error "route_detail: [llength $faults] faults not in signoff/pending: [join [lrange $faults 0 9] {; }]"
}

# Record the routed figures on extracted wires
#
# Estimates from the global routes read the strip processor's worst path 0.7 ns better than
# extraction of the same routes did, so the routed checkpoint is taken from extraction, the
# slow corners by the maximum rules and the fast ones by the minimum.
report_wire_length -summary -detailed_route
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rcx_rules.$rules.calibre
    write_spef $flow_dir/8_route_detail_$corner.spef
    foreach scene [list $corner shift_$corner] {
        read_spef -corner $scene $flow_dir/8_route_detail_$corner.spef
    }
}

# Report the pins over a slew or load limit
report_check_types -max_slew -max_capacitance -violators > $flow_dir/route_detail.limits.rpt
set channel [open $flow_dir/route_detail.limits.rpt r]
set limit_rows [regexp -all -line {VIOLATED} [read $channel]]
close $channel
puts "route_detail: $limit_rows slew and load violations over all scenes on extracted wires, see $flow_dir/route_detail.limits.rpt"
record_checkpoint route_detail $setup_margin_global_route

write_db $flow_dir/8_route_detail.odb
write_def $flow_dir/8_route_detail.def
