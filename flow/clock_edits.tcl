# Clock tree edits: gates beside their sinks, and a direct trunk from the clock port

# Clone each clock gate whose sinks lie in groups far apart, one gate for each group
#
# A gate's sinks are put in square bins of `gap` um; bins that touch, corners included,
# join one group, so that groups lie at least `gap` um apart. A group of fewer than `least`
# sinks joins the group whose centre is nearest. The original gate keeps the largest group;
# each other group gets a copy of the gate on a net of its own, with the same clock, enable
# and test-enable nets. Each gate is put at the centre of its group, for detailed placement
# to legalize. Returns the number of gates added.
#
# A grid of tiles of 600 um in place of the groups (run clk-1) cloned 31 gates and spread
# the registers' arrivals from 0.18 to 0.48 ns (runs/clock-1.rst).
proc clone_clock_gates {block gap least} {
    set dbu [$block getDefUnits]
    set added 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {__s?dlclkp_} [$master getName]]} continue
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} continue

        # Sinks and their places
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        if {[llength $sinks] < 2} continue
        set x0 [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 1 }]]
        set y0 [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 2 }]]

        # Bin the sinks, and join bins that touch
        set bins {}
        foreach sink $sinks {
            lassign $sink iterm x y
            dict lappend bins [list [expr {int(($x - $x0) / $gap)}] [expr {int(($y - $y0) / $gap)}]] $sink
        }
        set groups {}
        set seen {}
        set index 0
        foreach bin [dict keys $bins] {
            if {[dict exists $seen $bin]} continue
            dict set seen $bin 1
            set stack [list $bin]
            while {[llength $stack]} {
                set stack [lassign $stack current]
                dict lappend groups $index {*}[dict get $bins $current]
                lassign $current column row
                foreach dc {-1 0 1} {
                    foreach dr {-1 0 1} {
                        set next [list [expr {$column + $dc}] [expr {$row + $dr}]]
                        if {[dict exists $bins $next] && ![dict exists $seen $next]} {
                            dict set seen $next 1
                            lappend stack $next
                        }
                    }
                }
            }
            incr index
        }
        if {[dict size $groups] == 1} continue

        # Merge small groups into the nearest large one
        set centres {}
        dict for {key members} $groups {
            set cx [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 1 }]] / [llength $members]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 2 }]] / [llength $members]}]
            dict set centres $key [list $cx $cy]
        }
        set large [lmap key [dict keys $groups] { if {[llength [dict get $groups $key]] < $least} continue; set key }]
        if {[llength $large] < 2} continue
        dict for {key members} $groups {
            if {$key in $large} continue
            lassign [dict get $centres $key] cx cy
            set best ""
            set best_distance Inf
            foreach other $large {
                lassign [dict get $centres $other] ox oy
                set distance [expr {abs($ox - $cx) + abs($oy - $cy)}]
                if {$distance < $best_distance} { set best $other; set best_distance $distance }
            }
            dict set groups $best [concat [dict get $groups $best] $members]
            dict unset groups $key
        }
        set keys [lsort -command [list apply {{groups a b} {
            expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
        }} $groups] [dict keys $groups]]

        # The original gate takes the largest group, copies the others
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
        set index 0
        foreach key $keys {
            set members [dict get $groups $key]
            set cx [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 1 }]] / [llength $members]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 2 }]] / [llength $members]}]
            if {$index == 0} {
                set gate $inst
            } else {
                set name "[$inst getName]_clone$index"
                set gate [odb::dbInst_create $block $master $name]
                foreach {pin input} $inputs {
                    if {$input ne "NULL"} { [$gate findITerm $pin] connect $input }
                }
                set gate_net [odb::dbNet_create $block "[$net getName]_clone$index"]
                $gate_net setSigType CLOCK
                [$gate findITerm GCLK] connect $gate_net
                foreach sink $members {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $gate_net
                }
                incr added
            }
            $gate setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
            $gate setPlacementStatus PLACED
            puts [format "clock_edits: %s drives %d sinks round (%.0f, %.0f) um" [$gate getName] [llength $members] $cx $cy]
            incr index
        }
    }
    return $added
}

# Drive the root buffers straight from the buffer at the clock port
#
# The tree builder buffers the wire from the port's buffer to the root buffers at the centre
# of the sinks as one more tree, with inverters every 300 to 400 um (1.14 ns from the port
# to the root's output on release-1, five cells for 1.1 mm). The wire's own delay is a few
# picoseconds, so that chain is taken out and the port's buffer drives the roots. Only a
# chain of clock buffers and inverters with an even count of inverters to every root is
# taken out; anything else is left as it is. Returns the number of cells taken out.
proc direct_port_trunk {block port root_pattern} {
    set port_net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} {
        puts "clock_edits: $port has [llength $loads] loads, trunk left as built"
        return 0
    }
    set first [[lindex $loads 0] getInst]
    if {![regexp {__clkbuf_} [[$first getMaster] getName]]} {
        puts "clock_edits: $port drives [[$first getMaster] getName], trunk left as built"
        return 0
    }
    set first_net [[$first findITerm X] getNet]
    set middle {}
    set roots {}
    set stack [list [list $first_net 0]]
    while {[llength $stack]} {
        set stack [lassign $stack entry]
        lassign $entry net inversions
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $root_pattern [$inst getName]]} {
                if {$inversions % 2} {
                    puts "clock_edits: [$inst getName] sits behind an odd count of inverters, trunk left as built"
                    return 0
                }
                lappend roots $iterm
            } elseif {[regexp {__clk(buf|inv)_} $master]} {
                set output [lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
                lappend middle $inst
                lappend stack [list [$output getNet] [expr {$inversions + [regexp {__clkinv_} $master]}]]
            } else {
                puts "clock_edits: [$inst getName] ($master) lies between the port and the roots, trunk left as built"
                return 0
            }
        }
    }
    if {![llength $roots]} {
        puts "clock_edits: no root matches $root_pattern, trunk left as built"
        return 0
    }
    foreach iterm $roots {
        $iterm disconnect
        $iterm connect $first_net
    }
    foreach inst $middle {
        set nets [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; $pin getNet }]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && $net ne $first_net} { odb::dbNet_destroy $net }
        }
    }
    puts "clock_edits: [$first getName] drives [llength $roots] root buffers, [llength $middle] cells taken out"
    return [llength $middle]
}

# Turn the port's buffer and the root buffers that it drives into inverters
#
# Each is a clock buffer of two inverting stages, and the root buffers see the slow edge of
# the long trunk wire. An inverter at each end keeps the clock's sense, since every path
# passes both, with one stage fewer at each. Only a trunk whose port buffer drives root
# buffers alone is changed. Returns the number of cells changed.
proc invert_trunk_ends {block port root_pattern cell} {
    set port_net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} { return 0 }
    set first [[lindex $loads 0] getInst]
    if {![regexp {__clkbuf_} [[$first getMaster] getName]]} { return 0 }
    set trunk [[$first findITerm X] getNet]
    set roots {}
    foreach iterm [$trunk getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp $root_pattern [$inst getName]] || ![regexp {__clkbuf_} [[$inst getMaster] getName]]} {
            puts "clock_edits: [$inst getName] on the trunk is no root buffer, trunk ends left as buffers"
            return 0
        }
        lappend roots $inst
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "clock_edits: no cell $cell" }
    set changed 0
    foreach inst [concat [list $first] $roots] {
        set name [$inst getName]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        lassign [$inst getLocation] x y
        odb::dbInst_destroy $inst
        set inverter [odb::dbInst_create $block $master $name]
        [$inverter findITerm A] connect $input
        [$inverter findITerm Y] connect $output
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        incr changed
    }
    puts "clock_edits: $changed trunk end buffers turned into $cell"
    return $changed
}

# Put a repeater on the far loads of a tree net while their slew is over a bound
#
# On final-4 the tree builder drove the 19 leaf buffers of the record output's gated clock
# from one clkbuf_16 at (2799, 955) um, two of them 1.5 mm off to the south-west, over a
# net span of 2.6 mm: 0.838 ns of slew at their inputs on placement estimates, 0.968 ns on
# the flow's extraction and 1.018 ns on sign-off's, against the 1 ns limit (runs/clock-1.rst).
# For each net driven by a clock buffer or inverter, while the worst slew at one of its
# loads is over `bound` ns on placement estimates, the loads within `span` um of the load
# farthest from the driver, repeaters aside, go to a new buffer of `cell`, put halfway
# between the driver and their centre. A net is left as it is, and named, when all its
# loads lie within `span` of the farthest one, or after four repeaters.
#
# The sharper edges make sinks below the net earlier, the one register that stayed on the
# driver by 0.56 ns on final-4's placement, which undoes the tree builder's balance. So the
# mean late arrival of the sinks below each load of the net, repeater or not, is taken back
# to what it was, by cells of `delay_cell` ahead of the load while the sinks are early by
# more than half a cell's delay, at most `delay_most` of them. A cell's delay is taken as
# `delay_step` ns until one has been measured at that load.
# Repeaters and delay cells are kept from timing repair like the SRAM pins' delay buffers,
# and their nets are marked as clock nets. Returns the number of cells added.
proc repeat_far_clock_loads {block bound span cell delay_cell delay_step delay_most} {
    set dbu [$block getDefUnits]
    set added 0
    estimate_parasitics -placement
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__clk(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
        if {[lindex [worst_load_slew $net] 0] <= $bound} continue

        # The sinks below the net and their arrivals before the repeaters
        set sinks [lsort -unique [concat {*}[lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            clock_subtree_sinks $iterm
        }]]]
        set clock [lindex [clock_names [get_pins [lindex $sinks 0]]] 0]
        set before {}
        foreach name $sinks { dict set before $name [late_arrival [get_pins $name] $clock] }

        # Repeaters on the far loads
        set repeaters {}
        while {[set worst [lindex [worst_load_slew $net] 0]] > $bound} {
            lassign [$driver getAvgXY] ok dx dy
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $repeaters} continue
                lassign [$iterm getAvgXY] ok x y
                lappend loads [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
            }
            if {![llength $loads]} {
                puts [format "clock_edits: %s left at %.3f ns of slew, it drives repeaters alone" [$net getName] $worst]
                break
            }
            lassign [lindex [lsort -real -decreasing -index 3 $loads] 0] far fx fy
            set group {}
            set sum_x 0.0
            set sum_y 0.0
            foreach load $loads {
                lassign $load iterm x y
                if {abs($x - $fx) + abs($y - $fy) > $span * $dbu} continue
                lappend group [get_pins [clock_pin_name $iterm]]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            if {([llength $group] == [llength $loads] && ![llength $repeaters]) || [llength $repeaters] >= 4} {
                puts [format "clock_edits: %s left at %.3f ns of slew after %d repeaters" [$net getName] $worst [llength $repeaters]]
                break
            }
            set x [expr {($dx + $sum_x / [llength $group]) / 2.0 / $dbu}]
            set y [expr {($dy + $sum_y / [llength $group]) / 2.0 / $dbu}]
            set buffer [insert_buffer -buffer_cell $cell -load_pins $group -location [list $x $y] \
                -buffer_name clock_repeater -net_name clock_repeater]
            [$far getNet] setSigType CLOCK
            lappend repeaters [get_full_name $buffer]
            incr added
            estimate_parasitics -placement
            puts [format "clock_edits: %s at %.3f ns of slew, %d loads moved to a repeater at (%.0f, %.0f) um, now %.3f ns" \
                [$net getName] $worst [llength $group] $x $y [lindex [worst_load_slew $net] 0]]
        }

        # Take the sinks below each load of the net back to their arrival
        set kept [lmap name $repeaters { get_cells $name }]
        foreach input [$net getITerms] {
            if {[$input isOutputSignal]} continue
            set name [[$input getInst] getName]
            set below [clock_subtree_sinks $input]
            set aim [mean_arrival $below $before $clock]
            set now [mean_arrival $below {} $clock]
            lassign [$input getAvgXY] ok x y
            set step $delay_step
            set cells 0
            set start $now
            set pin [get_pins [clock_pin_name $input]]
            while {$aim - $now > $step / 2 && $cells < $delay_most} {
                set delay [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name clock_delay -net_name clock_delay]
                lappend kept $delay
                [$input getNet] setSigType CLOCK
                incr cells
                incr added
                estimate_parasitics -placement
                set later [mean_arrival $below {} $clock]
                set step [expr {$later - $now}]
                set now $later
                if {$step <= 0.0} { error "clock_edits: a delay cell ahead of $name made its sinks no later" }
            }
            puts [format "clock_edits: %s drives %d sinks at %.3f ns on average, %.3f before the repeaters, %.3f with %d delay cells" \
                $name [llength $below] $start $aim $now $cells]
        }
        foreach inst $kept { set_dont_touch $inst }
    }
    return $added
}

# The clock pins below a load of a tree net, through clock buffers and inverters, by name
proc clock_subtree_sinks {iterm} {
    set inst [$iterm getInst]
    if {![regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} { return [list [clock_pin_name $iterm]] }
    set names {}
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        foreach load [[$pin getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            lappend names {*}[clock_subtree_sinks $load]
        }
    }
    return $names
}

# The mean late arrival of named pins, from a dictionary of arrivals or else timed now
proc mean_arrival {names arrivals clock} {
    set sum 0.0
    foreach name $names {
        if {[dict size $arrivals]} {
            set sum [expr {$sum + [dict get $arrivals $name]}]
        } else {
            set sum [expr {$sum + [late_arrival [get_pins $name] $clock]}]
        }
    }
    return [expr {$sum / max(1, [llength $names])}]
}
