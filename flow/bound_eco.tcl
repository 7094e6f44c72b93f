# Release 3.1 change in metal

set checkpoint_in 0_release
source flow/setup.tcl
if {![info exists ::env(CHANGE_OPTIONS_HOOK)] || ![file readable $::env(CHANGE_OPTIONS_HOOK)]} {
    error "bound_eco: CHANGE_OPTIONS_HOOK names no readable file; run the stage through make"
}
source $::env(CHANGE_OPTIONS_HOOK)
source flow/repair_routed.tcl
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set masters_before [lsort [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] }]]

# Find registers by name, whatever suffix synthesis gave the cell
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} { dict set registers $register $inst }
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc register_net {name} {
    set key [db_name $name]
    if {![dict exists $::registers $key]} { error "bound_eco: no register $name in the release database" }
    set net [[[dict get $::registers $key] findITerm Q] getNet]
    if {$net eq "NULL"} { error "bound_eco: register $name drives no net" }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Evaluate the small combinational cones between the window registers and line_end
#
# Only the kinds below are known; a net behind any other cell counts as another signal.
set cell_functions {
    inv {Y {!$A}} buf {X {$A}} clkbuf {X {$A}}
    and2 {X {$A && $B}} and3 {X {$A && $B && $C}} and4 {X {$A && $B && $C && $D}}
    nand2 {Y {!($A && $B)}} nand3 {Y {!($A && $B && $C)}} nand4 {Y {!($A && $B && $C && $D)}}
    or2 {X {$A || $B}} or3 {X {$A || $B || $C}} or4 {X {$A || $B || $C || $D}}
    nor2 {Y {!($A || $B)}} nor3 {Y {!($A || $B || $C)}} nor4 {Y {!($A || $B || $C || $D)}}
    xor2 {X {$A != $B}} xnor2 {Y {$A == $B}}
}

proc cell_kind {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} name
    regsub {_[0-9]+$} $name {} kind
    return $kind
}

proc net_value {net values} {
    set name [$net getName]
    if {[dict exists $values $name]} { return [dict get $values $name] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error other }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {![dict exists $::cell_functions $kind]} { error other }
    lassign [dict get $::cell_functions $kind] output expression
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        if {$input eq "NULL"} { error other }
        set [[$iterm getMTerm] getName] [net_value $input $values]
    }
    return [expr $expression]
}

# Find the net that tells a window's last tested word from word 63
#
# The window registers feed a few gates, and the comparison is the net whose cone reads
# all six bits and nothing else, and that is low only when every bit is set. Where repair
# buffered that net, the first of the copies is taken, so that the copies follow it.
set test_bits [lmap bit {0 1 2 3 4 5} { register_net "u_strip_proc.window_test_last\[$bit\]" }]
set front $test_bits
set seen {}
for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set out [$output getNet]
                if {$out eq "NULL" || [dict exists $seen [$out getName]]} continue
                dict set seen [$out getName] $out
                lappend next $out
            }
        }
    }
    set front $next
}
set differs {}
set equals {}
dict for {name net} $seen {
    set table {}
    if {[catch {
        for {set word 0} {$word < 64} {incr word} {
            set values {}
            foreach bit {0 1 2 3 4 5} bit_net $test_bits { dict set values [$bit_net getName] [expr {($word >> $bit) & 1}] }
            lappend table [net_value $net $values]
        }
    } message]} {
        if {$message ne "other"} { error "bound_eco: $message" }
        continue
    }
    set high [llength [lsearch -all $table 1]]
    if {$high == 63 && [lindex $table 63] == 0} { lappend differs $net }
    if {$high == 1 && [lindex $table 63] == 1} { lappend equals $net }
}
if {[llength $equals]} {
    error "bound_eco: the window's last word is also compared as equal to 63 on [lmap net $equals { $net getName }]"
}
set roots {}
foreach net $differs {
    set inst [[$net getFirstOutput] getInst]
    set copy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] in $differs} { set copy 1 }
    }
    if {!$copy} { lappend roots $net }
}
if {[llength $roots] != 1} {
    error "bound_eco: [llength $roots] comparisons of the window's last word with 63, one expected"
}
set last_differs [lindex $roots 0]
set compare_inst [[$last_differs getFirstOutput] getInst]
puts "bound_eco: the last word differs from 63 on [$last_differs getName], driven by [$compare_inst getName]"

# Take the inverted bound bit from the inverter of box_word_last[9] nearest the comparison
set bound_bit [register_net "u_strip_proc.box_word_last\[9\]"]
set bound_low ""
set best 1e30
set compare_place [centre $compare_inst]
foreach iterm [$bound_bit getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[cell_kind $inst] ne "inv"} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    foreach load [$out getITerms] {
        if {![$load isInputSignal]} continue
        set gap [distance [centre [$load getInst]] $compare_place]
        if {$gap < $best} {
            set best $gap
            set bound_low $out
        }
    }
}
if {$bound_low eq ""} { error "bound_eco: no inverter of box_word_last\[9\] found" }
puts [format "bound_eco: the inverted bound bit is %s, with a load %.1f um from the comparison" [$bound_low getName] [expr {$best / $dbu}]]

# Place the two gates on free spares near the comparison and its loads
#
# The window's last word now differs from 63 only while the bound bit is clear: a NAND of
# the comparison and the inverted bound bit, and an inverter, take over its loads.
set aim_insts [list $compare_inst]
foreach iterm [$last_differs getITerms] {
    if {[$iterm isInputSignal]} { lappend aim_insts [$iterm getInst] }
}
set points [lmap inst $aim_insts { centre $inst }]
set aim [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]]

set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_(.+)_(\d+)$} [$inst getName] -> group kind index]} continue
    if {$kind eq "tie"} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[$iterm getNet] ne "NULL"} { set free 0 }
    }
    if {$free} { dict lappend spares $kind $inst }
}

proc nearest_spare {kind aim} {
    set best ""
    set best_gap 1e30
    foreach inst [dict get $::spares $kind] {
        set gap [distance [centre $inst] $aim]
        if {$gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "bound_eco: no free spare $kind" }
    return $best
}

set mask_gate [nearest_spare nand2_1 $aim]
set mask_invert [nearest_spare inv_2 [centre $mask_gate]]
set assigned [dict create bound_mask $mask_gate bound_differs $mask_invert]
dict for {name inst} $assigned {
    puts [format "bound_eco: %s on %s, %.1f um from the aim" $name [$inst getName] [expr {[distance [centre $inst] $aim] / $dbu}]]
}

# Plan the connections and the nets whose wiring changes
set loads [lmap iterm [$last_differs getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
set changed_nets [dict create [$last_differs getName] $last_differs [$bound_low getName] $bound_low]
foreach inst [dict values $assigned] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} { dict set changed_nets [$net getName] $net }
    }
}
set new_net_names {eco31_bound_mask eco31_bound_differs}

# Give the revision field its new value by moving each changed bit's loads to the tie
# cell's other output
set revision 0x31
set revision_moves {}
for {set bit 0} {$bit < 8} {incr bit} {
    set tie [$block findInst [db_name "u_reg_file.u_revision.u_bit\[$bit\].u_tie"]]
    if {$tie eq "NULL"} { error "bound_eco: no revision tie cell for bit $bit" }
    set high [[$tie findITerm HI] getNet]
    set low [[$tie findITerm LO] getNet]
    set high_loads [expr {$high eq "NULL" ? 0 : [llength [$high getITerms]] - 1}]
    set low_loads [expr {$low eq "NULL" ? 0 : [llength [$low getITerms]] - 1}]
    if {($high_loads > 0) == ($low_loads > 0)} { error "bound_eco: revision bit $bit drives from both or neither output" }
    set value [expr {($revision >> $bit) & 1}]
    if {$value == ($high_loads > 0)} continue
    set from [expr {$value ? $low : $high}]
    set to [expr {$value ? $high : $low}]
    if {$to eq "NULL"} { error "bound_eco: revision bit $bit has no net on its other output" }
    dict set changed_nets [$from getName] $from
    dict set changed_nets [$to getName] $to
    lappend revision_moves $bit $tie $from $to
    puts "bound_eco: revision bit $bit moves from [expr {$value ? "LO" : "HI"}] to [expr {$value ? "HI" : "LO"}] of [$tie getName]"
}
puts "bound_eco: [dict size $changed_nets] release nets change, [llength $new_net_names] nets are new"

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

# Connect the spares and route the change, holding every other net
#
# The first attempt keeps every other net's wires as fixed metal, so that none of them
# moves. Where the router then leaves a pin shut in or a violation, the attempt is undone
# and the second one leaves those wires to the router, which moves neighbours as it needs.
set net_holds {}
foreach net [$block getNets] { dict set net_holds [$net getName] [$net isDoNotTouch] }
set inst_holds {}
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { lappend inst_holds $inst } }
set report $flow_dir/bound_eco_drc.rpt
foreach attempt {fixed free} {
    layout_attempt_begin
    set held 0
    set fixed_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $changed_nets [$net getName]]} continue
        $net setDoNotTouch 1
        if {$attempt eq "fixed" && [$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED"} {
            $net setWireType FIXED
            lappend fixed_nets $net
        }
        incr held
    }
    puts "bound_eco: attempt $attempt, $held untouched nets held"

    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
    foreach net [dict values $changed_nets] { $net setDoNotTouch 0 }
    foreach inst [dict values $assigned] { $inst setDoNotTouch 0 }
    foreach iterm $loads { [$iterm getInst] setDoNotTouch 0 }
    foreach {bit tie from to} $revision_moves {
        $tie setDoNotTouch 0
        foreach iterm [$from getITerms] { [$iterm getInst] setDoNotTouch 0 }
    }

    set mask_net [odb::dbNet_create $block eco31_bound_mask]
    set differs_net [odb::dbNet_create $block eco31_bound_differs]
    foreach {iterm net} [list \
        [$mask_gate findITerm A] $last_differs [$mask_gate findITerm B] $bound_low [$mask_gate findITerm Y] $mask_net \
        [$mask_invert findITerm A] $mask_net [$mask_invert findITerm Y] $differs_net] {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $differs_net
    }
    foreach {bit tie from to} $revision_moves {
        foreach iterm [$from getITerms] {
            if {[$iterm getInst] eq $tie} continue
            $iterm disconnect
            $iterm connect $to
        }
    }
    foreach net [concat [dict values $changed_nets] [list $mask_net $differs_net]] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    foreach net [list $mask_net $differs_net] {
        if {[$net getFirstOutput] eq "NULL"} { error "bound_eco: new net [$net getName] has no driver" }
        if {[llength [$net getITerms]] < 2} { error "bound_eco: new net [$net getName] has no load" }
    }
    global_route -end_incremental

    # Call the router again from its own wires while it leaves violations
    set violations -1
    set shut {}
    for {set call 1} {$call <= 3} {incr call} {
        file delete $report
        set shut [route_metal_only -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 \
            {*}[route_time_limit] -verbose 1]
        if {[llength $shut]} {
            puts "bound_eco: [join $shut {, }] has no way in past the held wires"
            break
        }
        if {![file readable $report]} { error "bound_eco: the router wrote no violation report $report" }
        set channel [open $report r]
        set violations [regexp -all -line {^violation type:} [read $channel]]
        close $channel
        puts "bound_eco: detailed route call $call leaves $violations violations"
        if {!$violations} break
    }
    if {$attempt eq "free" || (![llength $shut] && !$violations)} {
        layout_attempt_keep
        break
    }
    layout_attempt_undo
}
if {[llength $shut]} { error "bound_eco: [join $shut {, }] has no way in" }
foreach net $fixed_nets { $net setWireType ROUTED }
puts "bound_eco: routed in attempt $attempt"

# Keep the used spares and every changed net under don't-touch for the stages after
foreach inst $inst_holds { $inst setDoNotTouch 1 }
dict for {name inst} $assigned { $inst setDoNotTouch 1 }
foreach net [$block getNets] {
    set name [$net getName]
    $net setDoNotTouch [expr {[dict exists $net_holds $name] ? [dict get $net_holds $name] : 1}]
}

# Stop on a cell that was added, removed, moved, flipped or resized
set masters_after [lsort [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] }]]
if {$masters_after ne $masters_before} {
    error "bound_eco: the cells changed"
}

# Check the routing, the limits and the timing on the extracted wires
read_extraction 8_eco
set left [limit_violators [dict create slew 0 capacitance 0 fanout 0] $flow_dir/bound_eco.limits.rpt bound_eco]
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set opens [wiring_faults]
set antenna_nets [check_antennas -report_file $flow_dir/bound_eco_antenna.rpt]
puts [format "bound_eco: %d router violations, %d unrouted nets, %d wiring faults, %d antenna nets, %d pin checks over a limit" \
    $violations [llength $unrouted] $opens $antenna_nets [llength $left]]
set faults {}
if {$violations} { lappend faults "$violations router violations" }
if {[llength $unrouted]} { lappend faults "unrouted nets [lrange $unrouted 0 9]" }
if {$opens} { lappend faults "$opens wiring faults" }
if {$antenna_nets} { lappend faults "$antenna_nets antenna nets" }
foreach row $left { lappend faults "limit [join $row { }]" }

# List the nets of the change, which alone may differ from the release's wiring
set channel [open $flow_dir/bound_eco_nets.txt w]
foreach name [lsort [concat [dict keys $changed_nets] $new_net_names]] { puts $channel $name }
close $channel

# Write the assignment table: gate, spare, group and the legs to the cells that it reads and drives
proc pin_distance {a b} {
    return [expr {[distance [centre $a] [centre $b]] / $::dbu}]
}
set channel [open $flow_dir/bound_eco_assignment.tsv w]
puts $channel "# Generated by flow/bound_eco.tcl: each gate of the release 3.1 change, the spare cell that it uses, and its legs (distance between cell centres, um)"
puts $channel [join {gate kind spare group x_um y_um input_leg_um output_leg_um output_wire_um output_slack_ns} \t]
dict for {name inst} $assigned {
    regexp {^spare_g(\d+)_} [$inst getName] -> group
    set input_leg 0.0
    set output_leg 0.0
    set output_wire 0.0
    set output_slack ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load getInst] eq $inst} continue
                set output_leg [expr {max($output_leg, [pin_distance $inst [$load getInst]])}]
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} { set output_wire [expr {[$wire getLength] / double($dbu)}] }
            if {[catch {get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max} slack]} {
                error "bound_eco: no setup slack for [$inst getName]: $slack"
            }
            set output_slack [format %.3f $slack]
        } else {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} { set input_leg [expr {max($input_leg, [pin_distance $inst [$driver getInst]])}] }
        }
    }
    lassign [centre $inst] x y
    puts $channel [join [list $name [[$inst getMaster] getName] [$inst getName] $group \
        [format %.1f [expr {$x / $dbu}]] [format %.1f [expr {$y / $dbu}]] [format %.1f $input_leg] [format %.1f $output_leg] \
        [format %.1f $output_wire] $output_slack] \t]
}
close $channel

record_checkpoint bound_eco $setup_margin_global_route
write_db $flow_dir/8_eco.odb
write_def $flow_dir/8_eco.def
if {[llength $faults]} {
    error "bound_eco: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
