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

# List the pins within a share of their slew, load or fanout limit in every scene
#
# The timer lists every pin that has a limit, worst slack first, so a list as long as the
# row cap may have been cut and fails.
proc limit_violators {margins report} {
    set row_cap 1000000
    set rows {}
    foreach scene {slow fast shift_slow shift_fast} {
        foreach {kind check} {slew max_slew capacitance max_capacitance fanout max_fanout} {
            set file $::flow_dir/eco_$check.rpt
            report_check_types -scenes $scene -$check -max_count $row_cap -digits 4 -no_line_splits > $file
            set channel [open $file r]
            set lines [split [read $channel] \n]
            close $channel
            set count 0
            foreach line $lines {
                if {[regexp {^\s*$|^max (slew|capacitance|fanout)$|^Pin\s|^-+$} $line]} continue
                if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
                    error "eco: unparsed line in the $kind report of scene $scene: $line"
                }
                incr count
                if {$slack < [dict get $margins $kind] / 100.0 * $limit} {
                    lappend rows [list $scene $kind $pin $limit $value $slack]
                }
            }
            if {$count == 0 || $count >= $row_cap} {
                error "eco: the $kind report of scene $scene lists $count pins, see $file"
            }
        }
    }
    set channel [open $report w]
    puts $channel [join [list scene kind pin limit value slack] \t]
    foreach row $rows { puts $channel [join $row \t] }
    close $channel
    return $rows
}

# Record each cell's master, place and signal net by pin, to find what the edits touched
proc instance_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                lappend nets ""
            } else {
                lappend nets [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# Upsize the drivers of nets whose extracted slew is within the margin of its limit
#
# The repair below times new and changed nets by its own wire estimate, which follows the
# shortest path. Routes that detour read far slower: on release-1 a nand2_2 drove 583 um of
# wire to a load 222 um away, 1.21 ns of slew on extraction against 0.28 ns estimated, and
# the repair left it. Here each such net's driver is stepped up its own family (same pins)
# while the net keeps its extracted wire, until the slew at every pin of the net is within
# the margin or the family has no larger cell. Clock cells, clock gates and SRAMs are left
# to the tree and the repair. Returns the number of cells resized.
proc upsize_slow_drivers {targets margin} {
    set resized 0
    set done {}
    foreach row $targets {
        lassign $row scene kind pin_name limit value slack
        if {$kind ne "slew" || $slack >= $margin / 100.0 * $limit} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {[dict exists $done $name]} continue
        dict set done $name 1
        set master [get_property $inst ref_name]
        if {[regexp {__(clkbuf|clkinv|s?dlclkp)_} $master] || ![regexp {^(.+)_(\d+)$} $master -> family size]} continue
        set in_family_barred [expr {$master in $::kit_dont_use_repair}]
        set candidates {}
        foreach cell [get_lib_cells -quiet ${family}_*] {
            set cell_name [get_name $cell]
            if {![regexp {_(\d+)$} $cell_name -> other] || $other <= $size} continue
            if {$cell_name in $::kit_dont_use_repair && !$in_family_barred} continue
            if {$cell_name in $candidates} continue
            lappend candidates $cell_name
        }
        set candidates [lsort -command [list apply {{a b} {
            regexp {_(\d+)$} $a -> x
            regexp {_(\d+)$} $b -> y
            expr {$x - $y}
        }}] $candidates]
        set aim [expr {(1.0 - $margin / 100.0) * $limit}]
        set pins [get_pins -of_objects $net]
        set before [tcl::mathfunc::max {*}[lmap p $pins { get_property $p slew_max }]]
        set worst $before
        foreach cell $candidates {
            if {![replace_cell $name $cell]} break
            set worst [tcl::mathfunc::max {*}[lmap p $pins { get_property $p slew_max }]]
            if {$worst <= $aim} break
        }
        if {[get_property $inst ref_name] ne $master} {
            incr resized
            puts [format "eco: %s from %s to %s, slew on %s from %.3f to %.3f ns (aim %.3f)" \
                $name $master [get_property $inst ref_name] [get_full_name $net] $before $worst $aim]
        }
    }
    return $resized
}

# Repair in rounds, each on the wires that the round before routed
#
# New routes round the repaired cells can take a pin over a limit again: with a 20% margin,
# 11 of 334 pins came out of the first round's routes up to 22% over (run release-1). Later
# rounds take only the pins still over a limit. Two rounds left four pins over on
# release-1, each on a net that the repair's estimate read below the margin, so the
# drivers are now upsized on extracted wires first, in up to three rounds.
set eco_rounds 3
set margins [dict create slew $eco_slew_margin capacitance $eco_cap_margin fanout 0]
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {

    # Find the pins near a limit on the routed wires
    #
    # Fanout does not depend on the wires, so it is held to the limit itself.
    read_extraction eco_start
    set targets [limit_violators $margins $flow_dir/eco.targets_$eco_round.rpt]
    set over [llength [lmap row $targets { if {[lindex $row 5] >= 0} continue; set row }]]
    set setup_before [worst_slack -max]
    set hold_before [worst_slack -min]
    puts [format "eco: round %d, %d pin checks within %g%% of a slew or %g%% of a load limit, %d over it, setup %.3f ns, hold %.3f ns before the edits" \
        $eco_round [llength $targets] $eco_slew_margin $eco_cap_margin $over $setup_before $hold_before]
    foreach row [lrange $targets 0 19] { puts "eco: target [join $row { }]" }
    if {![llength $targets] || ($eco_round > 1 && !$over)} {
        puts "eco: nothing to fix in round $eco_round"
        break
    }

    # Take out the fill and open an incremental route
    remove_fillers
    set states_before [instance_states $block]

    # Upsize the drivers of slow nets on their extracted wires, then repair the rest
    set upsized [upsize_slow_drivers $targets $eco_slew_margin]
    puts "eco: $upsized drivers upsized on extracted wires in round $eco_round"
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental

    # Resize drivers and buffer nets within the margins
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

    # Give back setup or hold that the edits took
    #
    # Only the loss is repaired, down to the slack before the edits or the stage margin,
    # whichever is less, so that the ECO does not take on paths it did not touch.
    set setup_target [tcl::mathfunc::min $setup_before [expr {$setup_margin_global_route * $core_period}]]
    set setup_after [worst_slack -max]
    puts [format "eco: setup %.3f ns after the edits, repaired below %.3f ns" $setup_after $setup_target]
    if {$setup_after < $setup_target} {
        repair_timing -setup -setup_margin $setup_target
    }
    set hold_target [tcl::mathfunc::min $hold_before $hold_margin]
    set hold_after [worst_slack -min]
    puts [format "eco: hold %.3f ns after the edits, repaired below %.3f ns" $hold_after $hold_target]
    if {$hold_after < $hold_target} {
        set hold_cells [lmap cell $kit_dont_use_repair { if {$cell in $kit_dont_use_hold} continue; set cell }]
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $hold_target
        set_dont_use $hold_cells
    }

    # Legalize the new and resized cells with every other cell locked
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $states_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [dict get $states_before $name] master location orient
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    # Destroy the wires of every net whose pins were added, removed, resized, moved or reconnected
    #
    # A cell that only changed nets on some pins, such as an SRAM behind a new buffer, keeps
    # the wires on its other pins, its clock pin among them.
    set states_after [instance_states $block]
    set touched {}
    set changed 0
    set reconnected 0
    dict for {name state} $states_after {
        if {[dict exists $states_before $name]} {
            set previous [dict get $states_before $name]
            if {$previous eq $state} continue
            if {[lrange $previous 0 2] eq [lrange $state 0 2]} {
                foreach old [lindex $previous 3] new [lindex $state 3] {
                    if {$old ne $new} { dict set touched $old 1; dict set touched $new 1 }
                }
                incr reconnected
                continue
            }
            foreach net [lindex $previous 3] { dict set touched $net 1 }
        }
        incr changed
        foreach net [lindex $state 3] { dict set touched $net 1 }
    }
    dict for {name state} $states_before {
        if {[dict exists $states_after $name]} continue
        incr changed
        foreach net [lindex $state 3] { dict set touched $net 1 }
    }
    dict unset touched ""
    set destroyed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: $changed cells added, removed, resized or moved and $reconnected reconnected, on [dict size $touched] nets, $destroyed wires destroyed"

    # Route the touched nets again
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        {*}[route_time_limit] -verbose 1

    # Repair antennas that the new wires break, and route again
    for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
        set antenna_nets [check_antennas -report_file $flow_dir/eco_antenna_routed.rpt]
        puts "eco: $antenna_nets nets break the antenna rules after routing round $round"
        if {!$antenna_nets} break
        repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_ratio_margin
        detailed_route -output_drc $flow_dir/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
            {*}[route_time_limit] -verbose 1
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
set left [limit_violators $margins $flow_dir/eco.limits.rpt]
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
