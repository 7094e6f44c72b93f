# Repairs on routed or drafted wires, shared by the detailed-route and ECO stages

# List the pins within a share of their slew, load or fanout limit in every scene
#
# The timer lists every pin that has a limit, worst slack first, so a list as long as the
# row cap may have been cut and fails.
proc limit_violators {margins report label} {
    set row_cap 1000000
    set rows {}
    foreach scene {slow fast shift_slow shift_fast} {
        foreach {kind check} {slew max_slew capacitance max_capacitance fanout max_fanout} {
            set file $::flow_dir/${label}_$check.rpt
            report_check_types -scenes $scene -$check -max_count $row_cap -digits 4 -no_line_splits > $file
            set channel [open $file r]
            set lines [split [read $channel] \n]
            close $channel
            set count 0
            foreach line $lines {
                if {[regexp {^\s*$|^max (slew|capacitance|fanout)$|^Pin\s|^-+$} $line]} continue
                if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
                    error "$label: unparsed line in the $kind report of scene $scene: $line"
                }
                incr count
                if {$slack < [dict get $margins $kind] / 100.0 * $limit} {
                    lappend rows [list $scene $kind $pin $limit $value $slack]
                }
            }
            if {$count == 0 || $count >= $row_cap} {
                error "$label: the $kind report of scene $scene lists $count pins, see $file"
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
            puts [format "repair: %s from %s to %s, slew on %s from %.3f to %.3f ns (aim %.3f)" \
                $name $master [get_property $inst ref_name] [get_full_name $net] $before $worst $aim]
        }
    }
    return $resized
}

# Repair the pins near a limit on the wires whose parasitics are loaded, and clear the wires
# of what changed
#
# The targets come from limit_violators. Drivers are upsized first, then the repair buffers
# and resizes within the margins inside an incremental global route, gives back only the
# setup or hold that the edits took, legalizes the new and resized cells with every other
# cell locked, destroys the wires of every net whose pins changed, and ends the incremental
# route, which gives those nets guides. Routing them is the caller's. Returns the number of
# nets touched.
proc repair_on_wires {block targets slew_margin cap_margin setup_before hold_before label} {
    set states_before [instance_states $block]

    # Upsize the drivers of slow nets on their extracted wires, then repair the rest
    set upsized [upsize_slow_drivers $targets $slew_margin]
    puts "$label: $upsized drivers upsized on extracted wires"
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    global_route -start_incremental

    # Resize drivers and buffer nets within the margins
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin

    # Give back setup or hold that the edits took
    #
    # Only the loss is repaired, down to the slack before the edits or the stage margin,
    # whichever is less, so that the repair does not take on paths it did not touch.
    set setup_target [tcl::mathfunc::min $setup_before [expr {$::setup_margin_global_route * $::core_period}]]
    set setup_after [worst_slack -max]
    puts [format "$label: setup %.3f ns after the edits, repaired below %.3f ns" $setup_after $setup_target]
    if {$setup_after < $setup_target} {
        repair_timing -setup -setup_margin $setup_target
    }
    set hold_target [tcl::mathfunc::min $hold_before $::hold_margin]
    set hold_after [worst_slack -min]
    puts [format "$label: hold %.3f ns after the edits, repaired below %.3f ns" $hold_after $hold_target]
    if {$hold_after < $hold_target} {
        set hold_cells [lmap cell $::kit_dont_use_repair { if {$cell in $::kit_dont_use_hold} continue; set cell }]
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
    return [clear_changed_wires $block $states_before $label]
}

# Clear the wires that the edits since states_before made stale, and end the incremental route
proc clear_changed_wires {block states_before label} {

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
    puts "$label: $changed cells added, removed, resized or moved and $reconnected reconnected, on [dict size $touched] nets, $destroyed wires destroyed"

    # List the nets given to the router, so that the record can tell its detours on others
    set channel [open $::flow_dir/${label}_touched.txt a]
    puts $channel [join [dict keys $touched] \n]
    close $channel
    global_route -end_incremental
    return [dict size $touched]
}
