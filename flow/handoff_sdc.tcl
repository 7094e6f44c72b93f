# Stand-alone mode constraints for the hand-off

lassign $argv flow_dir corners
set modes [lrange $argv 2 end]
if {$flow_dir eq "" || [llength $corners] == 0 || [llength $modes] == 0} {
    puts stderr "handoff-sdc: usage: tclsh flow/handoff_sdc.tcl FLOW_DIR CORNERS MODE..."
    exit 2
}

proc fail {message} {
    puts stderr "handoff-sdc: $message"
    exit 1
}

# Read each register's clock arrival at every corner
set arrivals {}
foreach corner $corners {
    set path $flow_dir/handoff_clock_arrival_$corner.tsv
    if {![file exists $path]} { fail "no clock arrivals for $corner in $path" }
    set channel [open $path r]
    set rows [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $rows 0] ne "clock\tpin\tarrival_ns"} { fail "unexpected header in $path" }
    foreach row [lrange $rows 1 end] {
        set fields [split $row \t]
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} { fail "$path: cannot read '$row'" }
        lassign $fields clock pin arrival
        dict set arrivals $clock $pin $corner $arrival
    }
}

# Take each clock's mean arrival, and the register nearest it at every corner
#
# A reference pin follows the mean at each corner, where one number would hold at one
# corner only and would move hold at the others by the difference in insertion delay.
set references {}
dict for {clock pins} $arrivals {
    set means {}
    foreach corner $corners {
        set times [lmap {pin times} $pins { if {![dict exists $times $corner]} { fail "$pin has no arrival at $corner" }; dict get $times $corner }]
        dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set best ""
    set best_offset 0.0
    foreach pin [lsort [dict keys $pins]] {
        set offset 0.0
        foreach corner $corners {
            set offset [expr {max($offset, abs([dict get $pins $pin $corner] - [dict get $means $corner]))}]
        }
        if {$best eq "" || $offset < $best_offset} {
            set best $pin
            set best_offset $offset
        }
    }
    dict set references $clock [dict create pin $best offset $best_offset means $means count [dict size $pins]]
    puts [format "handoff-sdc: %s reference %s, at most %.1f ps from the mean over %d registers" \
        $clock $best [expr {$best_offset * 1000}] [dict size $pins]]
}

proc arrival_comment {clock} {
    set reference [dict get $::references $clock]
    set figures [lmap corner $::corners { format "%.3f ns at %s" [dict get $reference means $corner] $corner }]
    set text "$clock reaches its [dict get $reference count] registers at a mean of [join [lrange $figures 0 end-1] {, }] and [lindex $figures end]"
    append text " after the $clock pin. Its budgets count from [dict get $reference pin], the register nearest that mean"
    append text [format " at every corner, within %.0f ps." [expr {[dict get $reference offset] * 1000}]]
    regsub -all { (ns|ps)\M} $text "\u00a0\\1" text
    set lines {}
    set line "#"
    foreach word [split $text " "] {
        if {[string length "$line $word"] > 96} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    return [lmap line $lines { string map [list \u00a0 " "] $line }]
}

# Split a constraints file into commands, each with the comment lines right above it
proc read_commands {path} {
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel
    set commands {}
    set comments {}
    set command ""
    foreach line $lines {
        if {$command eq "" && [string match "#*" [string trim $line]]} {
            lappend comments $line
            continue
        }
        if {$command eq "" && [string trim $line] eq ""} {
            if {[llength $comments]} { lappend commands [list $comments ""] }
            set comments {}
            lappend commands [list {} ""]
            continue
        }
        append command $line \n
        if {[info complete $command]} {
            lappend commands [list $comments [string trimright $command \n]]
            set comments {}
            set command ""
        }
    }
    if {$command ne ""} { fail "$path ends inside a command" }
    return $commands
}

# Judge a condition as a routed block in its own sign-off, with the test inputs held
proc holds {condition} {
    set judge [interp create -safe]
    $judge eval {set ::clock_tree_built 1}
    set result [$judge eval [list expr $condition]]
    interp delete $judge
    return $result
}

# Write each mode's constraints with the reference pins in place of the helper's
foreach mode $modes {
    set source constraints/$mode.sdc
    set edges {}
    set out {}
    foreach entry [read_commands $source] {
        lassign $entry comments command
        if {$command eq ""} {
            lappend out {*}$comments
            if {![llength $comments]} { lappend out "" }
            continue
        }
        if {[regexp {^source\s+\S*/signoff/sdc\.tcl$} $command]} {
            lappend out {*}$comments
            continue
        }
        if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $command -> variable clock]} {
            if {![dict exists $references $clock]} { fail "$source: no arrivals of $clock" }
            set pin [dict get $references $clock pin]
            dict set edges $variable "-clock $clock -reference_pin \$${variable}_pin"
            lappend out {*}$comments {*}[arrival_comment $clock] "set ${variable}_pin \[get_pins {$pin}\]"
            continue
        }
        if {[regexp {^if\s+\{(.*)\}\s+\{\n(.*)\n\}$} $command -> condition body]} {
            if {![holds $condition]} continue
            set comments [lrange $comments 0 0]
            set command [join [lmap line [split $body \n] { regsub {^    } $line "" }] \n]
        }
        dict for {variable words} $edges {
            set command [string map [list "{*}\$$variable" $words] $command]
        }
        if {[regexp {\{\*\}\$|at_mean_arrival|mean_clock_arrival} $command]} {
            fail "$source: cannot write out '$command'"
        }
        lappend out {*}$comments $command
    }
    set title [lindex $out 0]
    set text [join [linsert [lrange $out 1 end] 0 $title "# Written by flow/handoff_sdc.tcl from $source and the routed layout"] \n]
    regsub -all {\n{3,}} $text "\n\n" text
    set path $flow_dir/handoff/edc_$mode.sdc
    set channel [open $path w]
    puts -nonewline $channel "[string trim $text]\n"
    close $channel
    puts "handoff-sdc: wrote $path"
}
