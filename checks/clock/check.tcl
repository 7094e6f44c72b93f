# Clock tree check

source flow/settings.tcl
set selftest [expr {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST)}]
set insertion_limit 4.5
set skew_limit 0.7
set sram_clock_pins 30

proc fail {message} {
    puts "clock-check: FAIL $message"
    exit 1
}

# Read the spare cells that a change in metal uses, whose flops must be clocked
set used_spares {}
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
    if {![file readable $::env(CHECK_USED)]} { fail "no change table $::env(CHECK_USED)" }
    set channel [open $::env(CHECK_USED) r]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        if {[string match spare_g* [lindex $fields 2]]} { dict set used_spares [lindex $fields 2] 1 }
    }
    close $channel
    if {![dict size $used_spares]} { fail "no spare cell in $::env(CHECK_USED)" }
    puts "clock-check: [dict size $used_spares] spare cells used by the change in $::env(CHECK_USED)"
}

# Read the open items, so that a listed miss is printed as pending and does not fail
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(clock_[^\s:]+)\s} $line -> key]} { lappend pending $key }
    }
    close $channel
}

proc figure {name value limit passed} {
    set ::values($name) $value
    set verdict [expr {$passed ? "pass" : "FAIL"}]
    if {!$passed && !$::selftest && "clock_$name" in $::pending} {
        set verdict "FAIL (pending)"
        set passed 1
        incr ::pending_misses
    }
    puts [format "clock-check: %-30s %-10s limit %-8s %s" $name $value $limit $verdict]
    if {!$passed} { lappend ::failed $name }
}

# Read the routed layout at the slow corner
puts "clock-check: reading $::env(CHECK_DEF)"
read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach master $sram_masters {
    read_lef $kit_dir/sram/$master.lef
}
define_corners slow
read_liberty -corner slow $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master $sram_masters {
    read_liberty -corner slow $kit_dir/sram/${master}_TT_1p8V_25C.lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Time the built tree under the committed constraints
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Take sign-off's extraction where it was given, else the flow's placement estimate
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} { fail "no parasitics file $spef" }
    puts "clock-check: parasitics extracted by sign-off, from $spef"
    read_spef -corner slow $spef

    # Stop on an extraction of another layout: a net partly annotated, or a clock net not at all
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> unannotated listed partial]} {
        fail "unparsed parasitic annotation report"
    }
    puts "clock-check: $unannotated drivers without parasitics, $partial partly annotated"
    if {$partial} { fail "$partial nets are partly annotated, so $spef is not of this layout" }
    foreach name [split [string trim $listed] \n] {
        set name [string map {[ \\[ ] \\]} [string trim $name]]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net eq ""} continue
        set db_net [sta::sta_to_db_net $net]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} { fail "clock net [get_full_name $net] has no parasitics in $spef" }
    }
} else {
    puts "clock-check: parasitics estimated from placement with the flow's slow-corner layer RC, since no extraction was given"
    source $kit_dir/rc_slow.tcl
    estimate_parasitics -placement
}

# List the SRAM clock pins from the layout
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk0 clk1} {
        if {[$inst findITerm $name] eq "NULL"} { fail "[$inst getName] has no pin $name" }
        dict set macro_pins [$inst getName]/$name 1
    }
}

# Read the late arrival of the clock's rising edge at a pin, or nothing
#
# The arrival includes the port's driving cell and the late derates of the constraints.
proc late_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+) " $text -> early late] || ![string is double -strict $late]} {
        return ""
    }
    return $late
}

proc check_clocks {} {
    set ::failed {}
    set ::pending_misses 0
    set clocked {}
    set missing {}
    set clocked_spares {}
    foreach clock {clk reg_clk} {
        puts "clock-check: timing the sinks of $clock"
        set arrivals {}
        set macro_sinks 0
        set macro_arrivals {}
        set register_arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set name [get_full_name $pin]
            set arrival [late_arrival $pin $clock]
            if {$arrival eq ""} {
                lappend missing $name
                continue
            }
            dict set arrivals $name $arrival
            dict set clocked $name 1
            if {[dict exists $::macro_pins $name]} {
                incr macro_sinks
                lappend macro_arrivals $arrival
            } else {
                lappend register_arrivals $arrival
            }
        }
        if {![dict size $arrivals]} { fail "no sinks found for $clock" }
        set order [lsort -real -stride 2 -index 1 $arrivals]
        lassign [lrange $order 0 1] earliest_pin earliest
        lassign [lrange $order end-1 end] latest_pin latest
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        puts [format "clock-check: %s has %d sinks, %d of them SRAM clock pins, mean arrival %.3f ns" \
            $clock [dict size $arrivals] $macro_sinks $mean]
        puts [format "clock-check: %s latest   %.3f ns at %s" $clock $latest $latest_pin]
        puts [format "clock-check: %s earliest %.3f ns at %s" $clock $earliest $earliest_pin]
        if {$clock eq "clk"} {
            foreach {group values} [list registers $register_arrivals "SRAM clock pins" $macro_arrivals] {
                if {![llength $values]} continue
                puts [format "clock-check: clk %s from %.3f to %.3f ns" $group [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
            }
            figure clk_sram_clock_pins $macro_sinks "== $::sram_clock_pins" [expr {$macro_sinks == $::sram_clock_pins}]
        }
        figure ${clock}_insertion_ns [format %.3f $latest] "<= $::insertion_limit" [expr {$latest <= $::insertion_limit}]
        figure ${clock}_skew_ns [format %.3f [expr {$latest - $earliest}]] "<= $::skew_limit" [expr {$latest - $earliest <= $::skew_limit}]
    }

    # Count the register and SRAM clock pins that neither clock reaches
    #
    # The spare flops are tied off, clock included, until a change in metal connects one, so
    # they are counted apart and must stay off every clock.
    set spares 0
    set used_flops 0
    set unclocked_used {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[string match $::spare_prefix* $name]} {
            if {[dict exists $::used_spares [lindex [split $name /] 0]]} {
                incr used_flops
                if {![dict exists $clocked $name]} { lappend unclocked_used $name }
                continue
            }
            incr spares
            if {[dict exists $clocked $name]} { lappend clocked_spares $name }
            continue
        }
        if {![dict exists $clocked $name] && $name ni $missing} { lappend missing $name }
    }
    puts "clock-check: $spares spare flop clock pins left out, tied off"
    figure clocked_spare_flops [llength $clocked_spares] "== 0" [expr {![llength $clocked_spares]}]
    if {[dict size $::used_spares]} {
        puts "clock-check: $used_flops flop clock pins of the change's spares timed among the sinks"
        figure unclocked_change_flops [llength $unclocked_used] "== 0" [expr {![llength $unclocked_used]}]
    }
    dict for {name flag} $::macro_pins {
        if {![dict exists $clocked $name] && $name ni $missing} { lappend missing $name }
    }
    foreach name [lrange $missing 0 9] {
        puts "clock-check: no clock arrives at $name"
    }
    figure unclocked_sinks [llength $missing] "== 0" [expr {![llength $missing]}]
    return $::failed
}

if {!$selftest} {
    if {[llength [check_clocks]]} {
        puts "clock-check: [llength $::failed] checks failed"
        exit 1
    }
    if {$pending_misses} {
        puts "clock-check: $pending_misses misses pending, no other miss"
    } else {
        puts "clock-check: all checks passed"
    }
    exit 0
}

# Damage the tree in memory, one fault at a time, and expect a figure that passed to fail
set faults 0
set caught 0
set clean_failures [check_clocks]
array set clean_values [array get values]

# A figure that already misses its limit counts as caught when the fault raises it by a
# fifth or more, since it cannot turn from pass to fail.
proc expect_failure {fault wanted} {
    incr ::faults
    puts "clock-check: self-test, $fault"
    set failed [check_clocks]
    if {$wanted in $::clean_failures} {
        set before $::clean_values($wanted)
        set after $::values($wanted)
        if {[string is double -strict $before] && [string is double -strict $after] && $after >= 1.2 * $before} {
            puts "clock-check: self-test, $wanted fails without the fault and rose from $before to $after"
            incr ::caught
        } else {
            puts "clock-check: self-test missed $wanted, which fails without the fault and went from $before to $after"
        }
    } elseif {$wanted in $failed} {
        incr ::caught
    } else {
        puts "clock-check: self-test missed $wanted: $fault"
    }
}

# Slow the driver of a clock's latest sink five times over
proc latest_leaf {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [late_arrival $pin $clock]
        if {$arrival ne ""} { lappend arrivals $pin $arrival }
    }
    set pin [lindex [lsort -real -stride 2 -index 1 $arrivals] end-1]
    return [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
}
foreach {clock wanted} {clk clk_insertion_ns reg_clk reg_clk_skew_ns} {
    set leaf [[latest_leaf $clock] getName]
    set_timing_derate -late 5.0 -cell_delay [get_cells $leaf]
    expect_failure "$leaf, the driver of the latest $clock sink, five times slower" $wanted
    set_timing_derate -late 1.05 -cell_delay [get_cells $leaf]
}

# Take one SRAM clock pin off its net
set sram_pin [[$block findInst [lindex [split [lindex [dict keys $macro_pins] 0] /] 0]] findITerm clk1]
set net [$sram_pin getNet]
$sram_pin disconnect
expect_failure "[[$sram_pin getInst] getName]/clk1 disconnected" clk_sram_clock_pins
$sram_pin connect $net

# Move one spare flop's clock pin from its tie net onto the clock of an SRAM pin
set spare [lindex [lmap inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    if {[dict exists $used_spares [$inst getName]]} continue
    set inst
}] 0]
set tie [[$spare findITerm CLK] getNet]
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $net
expect_failure "[$spare getName]/CLK on the clock net [$net getName]" clocked_spare_flops
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $tie

puts "clock-check: self-test caught $caught of $faults faults"
if {$caught != $faults} { exit 1 }
puts "clock-check: self-test passed"
