# Parasitic estimate check

source flow/settings.tcl
set selftest [expr {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST)}]
set least_length 200.0
set tolerance 0.10
set least_share 0.90

proc fail {message} {
    puts "parasitics-check: FAIL $message"
    exit 1
}

# Read the open items, so that a listed miss is printed as pending and does not fail
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(parasitics_[^\s:]+)\s} $line -> key]} { lappend pending $key }
    }
    close $channel
}
set pending_misses 0

# Read the total capacitance of each net from a SPEF file, by unescaped name
proc read_spef_totals {path} {
    puts "parasitics-check: reading $path"
    if {[catch {open $path r} channel]} { fail "cannot read $path" }
    set names {}
    set totals {}
    set in_map 0
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] ne "*"} continue
        if {$line eq "*NAME_MAP"} {
            set in_map 1
        } elseif {[string match {\*D_NET *} $line]} {
            set in_map 0
            if {[scan $line {*D_NET %s %f} key total] != 2} { fail "unparsed line in $path: $line" }
            if {[dict exists $names $key]} { set key [dict get $names $key] }
            dict set totals [string map {\\ {}} $key] $total
        } elseif {$in_map && [string is digit -strict [string index $line 1]]} {
            if {[scan $line {%s %s} key name] != 2} { fail "unparsed name map line in $path: $line" }
            dict set names $key $name
        } else {
            set in_map 0
        }
    }
    close $channel
    if {![dict size $totals]} { fail "no nets in $path" }
    puts "parasitics-check: [dict size $totals] nets in $path"
    return $totals
}

# Read the routed layout
puts "parasitics-check: reading $::env(CHECK_DEF)"
read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach master $sram_masters {
    read_lef $kit_dir/sram/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Measure each signal net's routed length on each layer
#
# A segment's box runs half a width past each end, so its length is its long side less
# its short side.
puts "parasitics-check: measuring routed length by layer"
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set long_nets {}
set layout_nets {}
foreach net [$block getNets] {
    dict set layout_nets [string map {\\ {}} [$net getName]] 1
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set lengths {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set dx [$shape getDX]
            set dy [$shape getDY]
            dict incr lengths [[$path_shape cget -layer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
        }
    }
    set total [expr {[tcl::mathop::+ 0 {*}[dict values $lengths]] / $dbu}]
    if {$total <= $least_length} continue
    set layer [lindex [lsort -integer -decreasing -stride 2 -index 1 $lengths] 0]
    set name [string map {\\ {}} [$net getName]]
    lappend long_nets $name $layer
    dict set net_lengths $name $total
}
if {![llength $long_nets]} { fail "no net longer than $least_length um in $::env(CHECK_DEF)" }
puts "parasitics-check: [expr {[llength $long_nets] / 2}] nets longer than $least_length um"

# Compare the estimate with the extraction for each long net, by its main layer
#
# A long net that the estimate lacks counts as outside the tolerance. One that the
# extraction lacks stops the check, because the extraction must cover the whole layout.
proc compare {estimates extracted} {
    set failures 0
    set counts {}
    set within {}
    set ratios {}
    set unestimated 0
    foreach {name layer} $::long_nets {
        if {![dict exists $extracted $name]} { fail "no extracted capacitance for $name" }
        dict incr counts $layer
        dict incr within $layer 0
        if {![dict exists $estimates $name]} {
            incr unestimated
            continue
        }
        set ratio [expr {[dict get $estimates $name] / [dict get $extracted $name]}]
        dict lappend ratios $layer $ratio
        if {abs($ratio - 1.0) <= $::tolerance} { dict incr within $layer }
    }
    puts "parasitics-check: $unestimated long nets have no estimate"
    foreach layer [lsort [dict keys $counts]] {
        set count [dict get $counts $layer]
        set share [expr {double([dict get $within $layer]) / $count}]
        set median "-"
        if {[dict exists $ratios $layer]} {
            set sorted [lsort -real [dict get $ratios $layer]]
            set median [format %.3f [lindex $sorted [expr {[llength $sorted] / 2}]]]
        }
        set verdict pass
        if {$share < $::least_share && !$::selftest && "parasitics_$layer" in $::pending} {
            set verdict "FAIL (pending)"
            incr ::pending_misses
        } elseif {$share < $::least_share} {
            set verdict FAIL
            incr failures
        }
        puts [format "parasitics-check: %-5s %6d nets, %6d within 10%%, %5.1f%%  limit >= %.0f%%  median estimate/extracted %s  %s" \
            $layer $count [dict get $within $layer] [expr {100 * $share}] [expr {100 * $::least_share}] $median $verdict]
    }
    return $failures
}

set extracted [read_spef_totals $::env(CHECK_EXTRACTED)]

# Stop on an extraction of another layout
set strangers [lmap name [dict keys $extracted] { if {[dict exists $layout_nets $name]} continue; set name }]
if {[llength $strangers]} {
    fail "[llength $strangers] extracted nets are not in the layout, among them [lindex $strangers 0]"
}

if {!$selftest} {
    set estimates [read_spef_totals $::env(CHECK_ESTIMATE)]
    set failures [compare $estimates $extracted]

    # Write the table of long nets
    if {[info exists ::env(CHECK_TABLE)]} {
        set channel [open $::env(CHECK_TABLE) w]
        puts $channel "net\tlayer\tlength_um\testimate_pf\textracted_pf"
        foreach {name layer} $long_nets {
            set estimate [expr {[dict exists $estimates $name] ? [dict get $estimates $name] : "-"}]
            puts $channel [format "%s\t%s\t%.1f\t%s\t%s" $name $layer [dict get $net_lengths $name] $estimate [dict get $extracted $name]]
        }
        close $channel
        puts "parasitics-check: wrote $::env(CHECK_TABLE)"
    }

    if {$failures} {
        puts "parasitics-check: checks failed"
        exit 1
    }
    if {$pending_misses} {
        puts "parasitics-check: $pending_misses misses pending, no other miss"
    } else {
        puts "parasitics-check: all checks passed"
    }
    exit 0
}

# Compare the extraction with copies of itself, and expect only the damaged ones to fail
set faults 0
set caught 0
foreach scale {1.0 1.09} {
    puts "parasitics-check: self-test, the extraction against itself times $scale"
    if {[compare [dict map {name total} $extracted { expr {$total * $scale} }] $extracted]} {
        puts "parasitics-check: self-test failed on inputs within the tolerance"
        exit 1
    }
}

proc expect_failure {fault estimates extracted} {
    incr ::faults
    puts "parasitics-check: self-test, $fault"
    if {[compare $estimates $extracted]} { incr ::caught } else { puts "parasitics-check: self-test missed: $fault" }
}

# Raise every extracted capacitance by 12%
set raised [dict map {name total} $extracted { expr {$total * 1.12} }]
expect_failure "the extraction against itself raised by 12%" $raised $extracted

# Drop the estimates of every fifth long net
set thinned $extracted
set index 0
foreach {name layer} $long_nets {
    if {[incr index] % 5 == 0} { dict unset thinned $name }
}
expect_failure "the extraction against itself less every fifth long net" $thinned $extracted

puts "parasitics-check: self-test caught $caught of $faults faults"
if {$caught != $faults} { exit 1 }
puts "parasitics-check: self-test passed"
