# Slew and load ECO on the routed layout

set checkpoint_in 8_route_detail
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Extract both corners, the slow scenes by the maximum rules and the fast ones by the minimum
proc read_extraction {name} {
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $::rcx_rules.$rules.calibre
        write_spef $::flow_dir/${name}_$corner.spef
        foreach scene [list $corner shift_$corner] {
            read_spef -corner $scene $::flow_dir/${name}_$corner.spef
        }
    }
}

source flow/repair_routed.tcl
file delete $flow_dir/eco_touched.txt

# Route what the edits touched, and call the router again from its own wires while it leaves
# violations, at most `calls` times in all
#
# In the second ECO round of final-5 the router stopped after four of its rounds with 7
# shorts at the south-west corner of strip store SRAM u_a1, where it reported that a
# further call goes on from those wires, and the next round's extraction refused the
# layout (runs/route-5.rst).
proc late_clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp -line {^\(clk \^\) r (\S+):(\S+) } $text -> early late] || ![string is double -strict $late]} {
        return ""
    }
    return $late
}

proc eco_route {calls} {
    set report $::flow_dir/eco_drc.rpt
    for {set call 1} {$call <= $calls} {incr call} {
        file delete $report
        detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 \
            {*}[route_time_limit] -verbose 1
        if {![file readable $report]} { error "eco: the router wrote no violation report $report" }
        set channel [open $report r]
        set count [regexp -all -line {^violation type:} [read $channel]]
        close $channel
        puts "eco: detailed route call $call leaves $count violations"
        if {!$count} return
    }
}
set eco_route_calls 3

# Take out the delay cells of SRAM clock pins that arrive after every register
#
# The tree stage balances the SRAM clock pins on placement estimates, which miss the way
# that tree nets run round the SRAM rows to the gaps. On run fc-7 sign-off's extraction put
# the clk1 pins of the four strip banks in column 4 at 4.42 to 4.47 ns, each behind one of
# those delay cells, against 3.67 to 4.12 ns at the registers, which took the skew over
# all sinks to 0.85 ns.
read_extraction eco_clock
set register_latest 0.0
set sram_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [late_clock_arrival $pin]
    if {$arrival eq ""} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_arrivals $pin $arrival
    } else {
        set register_latest [expr {max($register_latest, $arrival)}]
    }
}
set late_delay_cells {}
foreach {pin arrival} $sram_arrivals {
    if {$arrival <= $register_latest} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] ne $cts_delay_cell || ![string match *clock_delay* [$cell getName]]} continue
    puts [format "eco: %s arrives at %.3f ns, after the latest register at %.3f ns, behind %s" \
        [get_full_name $pin] $arrival $register_latest [$cell getName]]
    lappend late_delay_cells [$cell getName]
}
if {[llength $late_delay_cells]} {
    remove_fillers
    set states_before [instance_states $block]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
    remove_buffers {*}$late_delay_cells
    foreach name $late_delay_cells {
        if {[$block findInst $name] ne "NULL"} { error "eco: delay cell $name was not taken out" }
    }
    clear_changed_wires $block $states_before eco
    eco_route $eco_route_calls
    filler_placement $fill_cells
}
puts "eco: [llength $late_delay_cells] delay cells taken out of SRAM clock branches"

# Move each late leaf buffer to the nearest final tree node of its own gate and sense
#
# The tree builder groups leaves by place and not by the macros between them. On run
# r30-5 one branch net of the line store's read gate fed three leaves in the street and a
# fourth 520 um north, past line store SRAM buf3: 0.30 pF of wire, and sign-off's
# extraction put all 42 registers of the four leaves at 4.49 to 4.56 ns against the 4.5 ns
# limit, while a final node of the same gate and sense stood 45 um from the fourth leaf.
# A leaf moves where its latest register is later than the limit less eco_leaf_late and a
# node of the same clock gate, with the same count of inversions below it, lies within
# eco_leaf_reach of the leaf, drives fewer than eco_leaf_loads cells and arrives at least
# eco_leaf_gain earlier than the leaf's own node.
proc clock_cell {inst} {
    regexp {__clk(buf|inv)_} [[$inst getMaster] getName]
}

proc clock_chain {inst} {
    set inversions [string match *__clkinv_* [[$inst getMaster] getName]]
    set current $inst
    while {1} {
        set pin [$current findITerm A]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return [list - $inversions] }
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} { return [list [[$pin getNet] getName] $inversions] }
        set current [$driver getInst]
        if {![clock_cell $current]} { return [list [$current getName] $inversions] }
        incr inversions [string match *__clkinv_* [[$current getMaster] getName]]
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc late_output_arrival {inst} {
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
    }
    if {$pin eq ""} { return "" }
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    set late {}
    foreach {line edge value} [regexp -all -inline -line {^\(clk \^\) ([rf]) \S+:(\S+) } $text] { lappend late $value }
    if {![llength $late]} { return "" }
    return [tcl::mathfunc::max {*}$late]
}

if {[llength $late_delay_cells]} { read_extraction eco_clock }
set dbu [$block getDefUnits]
set leaf_limit [expr {$clock_insertion_limit - $eco_leaf_late}]
set leaf_latest {}
foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![clock_cell [$driver getInst]]} continue
    set arrival [late_clock_arrival $pin]
    if {$arrival eq ""} continue
    set leaf [[$driver getInst] getName]
    if {![dict exists $leaf_latest $leaf] || $arrival > [dict get $leaf_latest $leaf]} { dict set leaf_latest $leaf $arrival }
}
set final_nodes {}
dict for {leaf latest} $leaf_latest {
    set input [[[$block findInst $leaf] findITerm A] getNet]
    set node [[$input getFirstOutput] getInst]
    if {[clock_cell $node]} { dict set final_nodes [$node getName] 1 }
}
set moves {}
dict for {leaf latest} $leaf_latest {
    if {$latest <= $leaf_limit} continue
    set leaf_inst [$block findInst $leaf]
    set leaf_pin [$leaf_inst findITerm A]
    set node [[[$leaf_pin getNet] getFirstOutput] getInst]
    if {![clock_cell $node]} continue
    set chain [clock_chain $node]
    set node_arrival [late_output_arrival $node]
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    set best ""
    set best_distance [expr {$eco_leaf_reach * $dbu}]
    foreach name [dict keys $final_nodes] {
        if {$name eq [$node getName]} continue
        set other [$block findInst $name]
        lassign [$other getLocation] x y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance >= $best_distance} continue
        if {[llength [[output_net $other] getITerms]] > $eco_leaf_loads} continue
        if {[clock_chain $other] ne $chain} continue
        set arrival [late_output_arrival $other]
        if {$arrival eq "" || $arrival > $node_arrival - $eco_leaf_gain} continue
        set best $other
        set best_distance $distance
    }
    if {$best eq ""} {
        puts [format "eco: leaf %s at %.3f ns has no nearer node of gate %s" $leaf $latest [lindex $chain 0]]
        continue
    }
    lappend moves [list $leaf_pin [output_net $best]]
    puts [format "eco: leaf %s at %.3f ns moves from %s (%.3f ns) to %s (%.3f ns), %.1f um away" $leaf $latest \
        [$node getName] $node_arrival [$best getName] [late_output_arrival $best] [expr {$best_distance / double($dbu)}]]
}
if {[llength $moves]} {
    remove_fillers
    set states_before [instance_states $block]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
    foreach move $moves {
        lassign $move leaf_pin net
        $leaf_pin disconnect
        $leaf_pin connect $net
    }
    clear_changed_wires $block $states_before eco
    eco_route $eco_route_calls
    filler_placement $fill_cells
}
puts "eco: [llength $moves] leaf buffers moved to nearer tree nodes"

# Delay each early leaf buffer towards the latest register
#
# With the late leaf moved on run r30-6, the leaves of the record queue's and record
# output's gates read 3.62 to 3.75 ns on the flow's extraction against 4.33 ns at the latest
# register, 0.70 ns of skew. Delay cells of cts_delay_cell go ahead of each leaf whose
# earliest register reads earlier than the latest sink, SRAM clock pins included, less
# eco_skew_aim, one for each cts_delay_step that it is early, at most cts_delay_cells_max,
# and never more than takes the leaf's own latest register past the latest sink.
read_extraction eco_skew
set leaf_earliest {}
set leaf_latest {}
set sink_latest 0.0
foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [late_clock_arrival $pin]
    if {$arrival eq ""} continue
    set sink_latest [expr {max($sink_latest, $arrival)}]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![clock_cell [$driver getInst]]} continue
    set leaf [[$driver getInst] getName]
    if {![dict exists $leaf_earliest $leaf] || $arrival < [dict get $leaf_earliest $leaf]} { dict set leaf_earliest $leaf $arrival }
    if {![dict exists $leaf_latest $leaf] || $arrival > [dict get $leaf_latest $leaf]} { dict set leaf_latest $leaf $arrival }
}
set early_target [expr {$sink_latest - $eco_skew_aim}]
set delays {}
dict for {leaf earliest} $leaf_earliest {
    if {$earliest >= $early_target} continue
    set count [expr {min($cts_delay_cells_max, int(ceil(($early_target - $earliest) / $cts_delay_step)))}]
    while {$count > 0 && [dict get $leaf_latest $leaf] + $count * $cts_delay_step > $sink_latest} { incr count -1 }
    if {!$count} continue
    dict set delays $leaf $count
    puts [format "eco: leaf %s at %.3f to %.3f ns takes %d delay cells, the latest sink at %.3f ns" $leaf $earliest \
        [dict get $leaf_latest $leaf] $count $sink_latest]
}
if {[dict size $delays]} {
    remove_fillers
    set states_before [instance_states $block]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
    unset_dont_use $cts_delay_cell
    dict for {leaf count} $delays {
        lassign [[$block findInst $leaf] getLocation] x y
        for {set cell 0} {$cell < $count} {incr cell} {
            set buffer [insert_buffer -buffer_cell $cts_delay_cell -load_pins [get_pins $leaf/A] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${leaf}_skew_delay \
                -net_name ${leaf}_skew_delay]
            set_dont_touch $buffer
        }
    }
    set_dont_use $cts_delay_cell
    detailed_placement
    check_placement
    clear_changed_wires $block $states_before eco
    eco_route $eco_route_calls
    filler_placement $fill_cells
}
puts "eco: [tcl::mathop::+ 0 {*}[dict values $delays]] delay cells ahead of [dict size $delays] early leaf buffers"

# Give each load behind a buffered tie cell a tie cell of its own
#
# The timer holds the net of a tie cell at its constant and times no slew on it, so the
# repairs put buffers on such a net for its length and never size them. On run l40-1 the
# global-route stage put six buffers behind one tie cell of synthesis, towards the D pins
# of u_cfg_sync.awake, u_reg_reset.stage1 and u_edge_locator.pair_lane[1][1], and
# sign-off read 1.18 ns of slew on the 390 um net of the fifth against the limit of
# 1.0 ns. A constant needs no buffer: every load behind such buffers takes a tie cell
# beside it, and the buffers with their antenna diodes are taken out. Loads on the tie
# cell's own net stay on it. Spare and revision tie cells drive no buffer and are left.
proc constant_chain {net inverted} {
    set sinks {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?(buf|inv)_} $master -> clock kind]} {
            lappend cells $inst
            set output [output_net $inst]
            if {$output eq "NULL"} continue
            lassign [constant_chain $output [expr {$inverted ^ ($kind eq "inv")}]] more_sinks more_cells
            lappend sinks {*}$more_sinks
            lappend cells {*}$more_cells
        } elseif {$master eq $::antenna_diode} {
            lappend cells $inst
        } else {
            lappend sinks [list $iterm $inverted]
        }
    }
    return [list $sinks $cells]
}

set tie_master [[ord::get_db] findMaster $spare_tie_master]
set tie_splits {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie_master} continue
    set name [$inst getName]
    if {[string match spare_* $name] || [string match *u_revision* $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        set chained {}
        set direct 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            set master [[$load_inst getMaster] getName]
            if {[regexp {__(clk)?(buf|inv)_} $master]} {
                lappend chained $load_inst
            } elseif {$master ne $antenna_diode} {
                incr direct
            }
        }
        if {![llength $chained]} continue
        set sinks {}
        set cells {}
        foreach buffer $chained {
            set kind [expr {[regexp {__(clk)?inv_} [[$buffer getMaster] getName]] ? 1 : 0}]
            lassign [constant_chain [output_net $buffer] $kind] more_sinks more_cells
            lappend sinks {*}$more_sinks
            lappend cells $buffer {*}$more_cells
        }
        lappend tie_splits [list $inst [[$iterm getMTerm] getName] $direct $sinks $cells]
        puts [format "eco: tie cell %s %s feeds %d loads through %d buffers and diodes" $name \
            [[$iterm getMTerm] getName] [llength $sinks] [llength $cells]]
    }
}
if {[llength $tie_splits]} {
    remove_fillers
    set states_before [instance_states $block]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
    set count 0
    foreach split $tie_splits {
        lassign $split tie port direct sinks cells
        foreach sink $sinks {
            lassign $sink pin inverted
            set level [expr {($port eq "HI") ^ $inverted ? "HI" : "LO"}]
            set tie_name [$tie getName]_load_$count
            set cell [odb::dbInst_create $block $tie_master $tie_name]
            $cell setLocation {*}[[$pin getInst] getLocation]
            $cell setPlacementStatus PLACED
            set constant [odb::dbNet_create $block ${tie_name}_net]
            [$cell findITerm $level] connect $constant
            $pin disconnect
            $pin connect $constant
            incr count
        }
        set tie_net [[$tie findITerm $port] getNet]
        set nets [lmap cell $cells { output_net $cell }]
        if {!$direct} {
            foreach iterm [$tie_net getITerms] {
                if {[$iterm isInputSignal]} { lappend cells [$iterm getInst] }
            }
            lappend cells $tie
            lappend nets $tie_net
        }
        foreach cell [lsort -unique $cells] { odb::dbInst_destroy $cell }
        foreach net [lsort -unique $nets] {
            if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
        }
    }

    # Legalize the new tie cells with every other cell locked
    set_placement_padding -masters $spare_tie_master -left 1 -right 1
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [$inst getMaster] eq $tie_master && [string match *_load_* [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    clear_changed_wires $block $states_before eco
    eco_route $eco_route_calls
    filler_placement $fill_cells
}
puts "eco: [llength $tie_splits] buffered tie nets given a tie cell at each load"

# Repair in rounds, each on the wires that the round before routed
#
# New routes round the repaired cells can take a pin over a limit again: with a 20% margin,
# 11 of 334 pins came out of the first round's routes up to 22% over (run release-1), and
# in a congested part 134 rerouted nets took 22 other pins over, up to 2.6 ns. The pins
# near a limit are therefore repaired on the draft before the detailed route, and a round
# here runs only while a pin is within eco_trigger_margin of a limit, up to three rounds.
set eco_rounds 3
set margins [dict create slew $eco_slew_margin capacitance $eco_cap_margin fanout 0]
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {

    # Find the pins near a limit on the routed wires
    #
    # Fanout does not depend on the wires, so it is held to the limit itself.
    read_extraction eco_start
    set targets [limit_violators $margins $flow_dir/eco.targets_$eco_round.rpt eco]
    set over [llength [lmap row $targets { if {[lindex $row 5] >= $eco_trigger_margin / 100.0 * [lindex $row 3]} continue; set row }]]
    set setup_before [worst_slack -max]
    set hold_before [worst_slack -min]
    puts [format "eco: round %d, %d pin checks within %g%% of a slew or %g%% of a load limit, %d within %g%%, setup %.3f ns, hold %.3f ns before the edits" \
        $eco_round [llength $targets] $eco_slew_margin $eco_cap_margin $over $eco_trigger_margin $setup_before $hold_before]
    foreach row [lrange $targets 0 19] { puts "eco: target [join $row { }]" }
    if {!$over} {
        puts "eco: nothing to fix in round $eco_round"
        break
    }

    # Take out the fill, repair on the extracted wires and clear the wires of what changed
    remove_fillers
    repair_on_wires $block $targets $eco_slew_margin $eco_cap_margin $setup_before $hold_before eco

    # Route the touched nets again
    eco_route $eco_route_calls

    # Repair antennas that the new wires break, and route again
    for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
        set antenna_nets [check_antennas -report_file $flow_dir/eco_antenna_routed.rpt]
        puts "eco: $antenna_nets nets break the antenna rules after routing round $round"
        if {!$antenna_nets} break
        repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_ratio_margin
        eco_route $eco_route_calls
    }

    # Fill the empty sites again
    filler_placement $fill_cells
}

# Join every supply pin, fill cells included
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
if {$unconnected} { error "eco: $unconnected supply pins are not connected" }

# Check the layout with the router's checker, by rule and layer
drt::check_drc -output_file $flow_dir/eco_drc_final.rpt
set channel [open $flow_dir/eco_drc_final.rpt r]
set report [read $channel]
close $channel
set violations {}
foreach entry [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
    if {![regexp {^\s*([^\n]+)\n} $entry -> rule] || ![regexp {on Layer (\S+)} $entry -> layer]} {
        error "eco: unparsed violation in $flow_dir/eco_drc_final.rpt: [string range $entry 0 200]"
    }
    dict incr violations "flow-eco-drc/[string map {{ } _} [string trim $rule]]/$layer"
}

# Find signal nets with pins but no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set opens [check_wiring]
set antenna_nets [check_antennas -report_file $flow_dir/eco_antenna.rpt]

# Stop on what signoff/pending does not list
set faults {}
dict for {key count} $violations {
    puts "eco: $count violations of $key"
    if {![pending $key]} { lappend faults "$count x $key" }
}
foreach name $unrouted {
    if {![pending "flow-eco-unrouted/$name"]} { lappend faults "unrouted net $name" }
}
if {$opens && ![pending flow-eco-opens]} { lappend faults "$opens wiring faults from check_wiring" }
set channel [open $flow_dir/eco_antenna.rpt r]
set antenna_names [lmap {whole name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] { set name }]
close $channel
if {[llength $antenna_names] != $antenna_nets} {
    lappend faults "$antenna_nets antenna nets counted, [llength $antenna_names] named in $flow_dir/eco_antenna.rpt"
}
foreach name $antenna_names {
    if {![pending "flow-eco-antenna/$name"]} { lappend faults "antenna rule broken on net $name" }
}
puts [format "eco: %d router violations, %d unrouted nets, %d wiring faults, %d antenna nets" \
    [tcl::mathop::+ 0 {*}[dict values $violations]] [llength $unrouted] $opens $antenna_nets]
if {[llength $faults]} {
    error "eco: [llength $faults] faults not in signoff/pending: [join [lrange $faults 0 9] {; }]"
}

# Extract again and report the pins left near or over a limit
report_wire_length -summary -detailed_route
read_extraction 8_eco
set left [limit_violators $margins $flow_dir/eco.limits.rpt eco]
set faults {}
foreach row $left {
    lassign $row scene kind pin limit value slack
    if {$slack < 0 && ![pending "flow-eco-$kind/$pin"]} { dict set faults "flow-eco-$kind/$pin" "$value against $limit in $scene" }
}
puts "eco: [llength $left] pin checks left within the margins, see $flow_dir/eco.limits.rpt"
if {[dict size $faults]} {
    error "eco: [dict size $faults] limits broken on extracted wires and not in signoff/pending: [join [lrange [lmap {key text} $faults { set text "$key ($text)" }] 0 9] {; }]"
}
record_checkpoint eco $setup_margin_global_route

write_db $flow_dir/8_eco.odb
write_def $flow_dir/8_eco.def
