# Layout stage runner for laypnr
#
# Run as: tclsh tools/layout.tcl STAGE SCRIPT LOG
# Runs one stage script, keeps its log and run time, and fails on messages that show a
# constraint matching nothing, an unconstrained endpoint or a dropped exception.

lassign $argv stage script log
set started [clock milliseconds]
set status [catch {exec laypnr -exit $script >& $log} result]
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# Record the run time
set channel [open [file join [file dirname $log] times.tsv] a]
puts $channel [format "%s\t%.1f s\t%s" $stage $seconds [expr {$status ? "failed" : "done"}]]
close $channel

# Scan the log for what the flow must not pass over
set channel [open $log r]
set text [read $channel]
close $channel
set faults {}
foreach {code meaning} {
    STA-0349 "an instance in the constraints matches nothing"
    STA-0363 "a pin in the constraints matches nothing"
    STA-0364 "a net in the constraints matches nothing"
    STA-0366 "a port in the constraints matches nothing"
    STA-0367 "a clock in the constraints matches nothing"
    STA-0471 "an exception does nothing"
} {
    foreach line [regexp -all -inline -line "^.*$code.*$" $text] {
        lappend faults "$meaning: $line"
    }
}
# Allow only the unread inputs that the sign-off configuration lists
#
# The timer names an input port that drives nothing as an unconstrained endpoint once the
# clocks are propagated, in the singular form when it is the only one.
set unread_inputs {}
if {[file exists signoff/edc.toml]} {
    set channel [open signoff/edc.toml r]
    set blocks [split [string map [list "\n\[\[" \x01] [read $channel]] \x01]
    close $channel
    foreach block $blocks {
        if {![string match {allow]]*} $block] || ![regexp -line {^what\s*=\s*"unread_input"} $block]} continue
        foreach names [regexp -all -inline -line {^names\s*=\s*(.*)$} $block] {
            foreach {whole name} [regexp -all -inline {"([^"]*)"} $names] { lappend unread_inputs $name }
        }
    }
}
set lines [split $text \n]
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![regexp {unconstrained endpoints?\M} $line]} continue
    if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $line -> count]} {
        lappend faults "unconstrained endpoints: $line"
        continue
    }
    set named 0
    while {$named < $count && [regexp {^\s+(\S+)\s*$} [lindex $lines [expr {$index + 1}]] -> name]} {
        incr index
        incr named
        if {$name ni $unread_inputs} { lappend faults "unconstrained endpoint: $name" }
    }
    if {$named < $count} { lappend faults "unconstrained endpoints: $line, [expr {$count - $named}] not named" }
}
foreach line [regexp -all -inline -line {^Error: .*$} $text] {
    lappend faults "script error: $line"
}

puts [format "layout: %s took %.1f s, log in %s" $stage $seconds $log]
if {$status || [llength $faults]} {
    foreach fault $faults { puts stderr "layout: $stage: $fault" }
    if {$status && ![llength $faults]} { puts stderr "layout: $stage: laypnr failed, see $log" }
    exit 1
}
