# Clock tree edits: gates beside their sinks, and a direct trunk from the clock port

# Clone each clock gate whose sinks spread wider than one tile, one gate per tile of sinks
#
# A gate's sinks are split by a grid of tiles of at most `tile` um over their bounding box.
# A group of fewer than `least` sinks joins the group whose centre is nearest. The original
# gate keeps the largest group; each other group gets a copy of the gate on a net of its
# own, with the same clock, enable and test-enable nets. Each gate is put at the centre of
# its group, for detailed placement to legalize. Returns the number of gates added.
proc clone_clock_gates {block tile least} {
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
        set xs [lmap sink $sinks { lindex $sink 1 }]
        set ys [lmap sink $sinks { lindex $sink 2 }]
        set x0 [tcl::mathfunc::min {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set width [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - $y0}]
        set columns [expr {max(1, int(ceil($width / $tile)))}]
        set rows [expr {max(1, int(ceil($height / $tile)))}]
        if {$columns * $rows == 1} continue

        # Group the sinks by tile
        set groups {}
        foreach sink $sinks {
            lassign $sink iterm x y
            set column [expr {$columns == 1 ? 0 : min($columns - 1, int(($x - $x0) / ($width / $columns)))}]
            set row [expr {$rows == 1 ? 0 : min($rows - 1, int(($y - $y0) / ($height / $rows)))}]
            dict lappend groups $column,$row $sink
        }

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
