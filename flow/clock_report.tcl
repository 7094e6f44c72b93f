# Clock tree figures

# Report insertion delay and skew of each clock at the slow corner, over every sink
#
# Sinks are the register clock pins and the SRAM clock pins, each counted once. Latency is
# the late arrival of the rising edge at the sink, with the late derate.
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
        dict for {name pin} $sinks {
            set latency [late_arrival $pin $clock]
            lappend latencies $latency
            if {[dict exists $macro_pins $name]} { lappend macro_latencies $latency }
        }
        if {![llength $latencies]} { error "clock_tree: no sinks found for $clock" }
        set latest [tcl::mathfunc::max {*}$latencies]
        set earliest [tcl::mathfunc::min {*}$latencies]
        set skew [expr {$latest - $earliest}]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set macro_range "-"
        if {[llength $macro_latencies]} {
            set macro_range [format "%.3f..%.3f" [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
        }
        set line [format "%s\t%s\tsinks %d\tmacro_sinks %d\tinsertion %.3f\tmean %.3f\tearliest %.3f\tskew %.3f\tmacro_latency %s" \
            $stage $clock [llength $latencies] [llength $macro_latencies] $latest $mean $earliest $skew $macro_range]
        puts "clock_tree: $line"
        puts $channel $line
        if {$latest > $::clock_insertion_limit || $skew > $::clock_skew_limit} {
            lappend misses [format "%s insertion %.3f ns, skew %.3f ns" $clock $latest $skew]
        }
    }
    close $channel
    return $misses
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
