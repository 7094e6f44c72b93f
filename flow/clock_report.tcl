# Clock tree figures

# Report insertion delay and skew of each clock at the slow corner, over every sink
#
# Sinks are the register clock pins and the SRAM clock pins, each counted once. Latency is
# the late arrival of the rising edge at the sink, with the late derate. Stages count the
# cells between the clock port and the sink, clock gates included. The slew is the worst
# at any sink, and the branch slew the worst at any load of a net that a clock buffer or
# inverter drives, the tree's inner nets with their leaves.
proc report_clock_tree {stage} {
    set block [ord::get_db_block]
    set macro_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {clk0 clk1} {
            dict set macro_pins [$inst getName]/$name 1
        }
    }
    set channel [open $::flow_dir/clock_tree.tsv a]
    set misses {}
    foreach clock {clk reg_clk} {
        set sinks {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            dict set sinks [get_full_name $pin] $pin
        }
        dict for {name flag} $macro_pins {
            set pin [get_pins $name]
            if {$clock in [clock_names $pin]} { dict set sinks $name $pin }
        }
        set latencies {}
        set macro_latencies {}
        set register_latencies {}
        set stages {}
        set slew 0.0
        set slew_pin ""
        dict for {name pin} $sinks {
            set latency [late_arrival $pin $clock]
            lappend latencies $latency
            lappend stages [clock_stages [sta::sta_to_db_pin $pin]]
            set pin_slew [get_property $pin slew_max]
            if {$pin_slew > $slew} {
                set slew $pin_slew
                set slew_pin $name
            }
            if {[dict exists $macro_pins $name]} {
                lappend macro_latencies $latency
            } else {
                lappend register_latencies $latency
            }
        }
        if {![llength $latencies]} { error "clock_tree: no sinks found for $clock" }
        set latest [tcl::mathfunc::max {*}$latencies]
        set earliest [tcl::mathfunc::min {*}$latencies]
        set skew [expr {$latest - $earliest}]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set line [format "%s\t%s\tsinks %d\tmacro_sinks %d\tinsertion %.3f\tmean %.3f\tearliest %.3f\tskew %.3f\tregisters %s\tmacro_latency %s\tstages %d..%d\tslew %.3f" \
            $stage $clock [llength $latencies] [llength $macro_latencies] $latest $mean $earliest $skew \
            [latency_range $register_latencies] [latency_range $macro_latencies] \
            [tcl::mathfunc::min {*}$stages] [tcl::mathfunc::max {*}$stages] $slew]
        puts "clock_tree: $line"
        puts [format "clock_tree: %s %s worst sink slew %.3f ns at %s" $stage $clock $slew $slew_pin]
        puts $channel $line
        if {$latest > $::clock_insertion_limit || $skew > $::clock_skew_limit || $slew > $::clock_slew_limit} {
            lappend misses [format "%s insertion %.3f ns, skew %.3f ns, slew %.3f ns" $clock $latest $skew $slew]
        }
    }
    set branch_slew 0.0
    set branch_pin -
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__clk(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
        lassign [worst_load_slew $net] slew pin
        if {$slew > $branch_slew} {
            set branch_slew $slew
            set branch_pin $pin
        }
    }
    set line [format "%s\tbranches\tslew %.3f\tat %s" $stage $branch_slew $branch_pin]
    puts "clock_tree: $line"
    puts $channel $line
    if {$branch_slew > $::cts_branch_slew} {
        lappend misses [format "branch slew %.3f ns at %s" $branch_slew $branch_pin]
    }
    close $channel
    return $misses
}

# The worst slew at the loads of a net at any corner, and the pin that has it
proc worst_load_slew {net} {
    set worst 0.0
    set worst_pin -
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [clock_pin_name $iterm]
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    return [list $worst $worst_pin]
}

# The timing name of an instance pin, its brackets escaped
proc clock_pin_name {iterm} {
    string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc latency_range {latencies} {
    if {![llength $latencies]} { return "-" }
    return [format "%.3f..%.3f" [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# Count the cells from a clock pin back to the port, through the clock input of each
proc clock_stages {iterm} {
    set count 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "clock_tree: [[$iterm getInst] getName] has a clock pin on no net" }
        if {[llength [$net getBTerms]]} { return $count }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "clock_tree: clock net [$net getName] has no driver" }
        incr count
        set iterm NULL
        foreach input [[$driver getInst] getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[[$input getNet] getSigType] eq "CLOCK"} {
                set iterm $input
                break
            }
        }
        if {$iterm eq "NULL" || $count > 100} {
            error "clock_tree: no clock input on [[$driver getInst] getName], [$net getName] is not traced to a port"
        }
    }
}

# Name the clocks that reach a pin
proc clock_names {pin} {
    set names {}
    with_output_to_variable text [list report_arrival -scene slow $pin]
    foreach {whole name} [regexp -all -inline -line {^\((\S+) \^\) r } $text] { lappend names $name }
    return $names
}

# Read the late arrival of the clock's rising edge at a pin in the slow corner
proc late_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+) " $text -> early late] || ![string is double -strict $late]} {
        error "clock_tree: no arrival of $clock at [get_full_name $pin]"
    }
    return $late
}
