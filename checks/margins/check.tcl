# Checkpoint margin check

set period 9.52
set stages {place 0.10 cts 0.06 route_global 0.03}
set selftest [expr {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST)}]

# Read the open items, so that a listed miss is printed as pending and does not fail
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(margins_[^\s:]+)\s} $line -> key]} { lappend pending $key }
    }
    close $channel
}
set pending_misses 0

# Hold the latest record of each stage to its share of the period
#
# The flow appends a line at every run of a stage, so the latest lines must stand in
# stage order. A later placement than clock tree means the clock tree line is stale.
proc check_margins {lines} {
    set failures 0
    set latest {}
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq ""} continue
        set fields [split $line \t]
        set slack ""
        foreach field [lrange $fields 1 end] {
            if {[regexp {^setup_wns (\S+)$} $field -> value] && [string is double -strict $value]} { set slack $value }
        }
        if {$slack eq ""} {
            puts "checkpoint-margin: FAIL line $number is not a checkpoint record: $line"
            incr failures
            continue
        }
        dict set latest [lindex $fields 0] [list $number $slack]
    }

    set previous 0
    foreach {stage share} $::stages {
        set margin [expr {$share * $::period}]
        if {![dict exists $latest $stage]} {
            puts "checkpoint-margin: FAIL no record of $stage"
            incr failures
            continue
        }
        lassign [dict get $latest $stage] number slack
        if {$number < $previous} {
            puts "checkpoint-margin: FAIL the $stage record (line $number) is older than the stage before it"
            incr failures
        }
        set previous $number
        set verdict [expr {$slack >= $margin ? "pass" : "FAIL"}]
        if {$slack < $margin && !$::selftest && "margins_$stage" in $::pending} {
            set verdict "FAIL (pending)"
            incr ::pending_misses
        } elseif {$slack < $margin} {
            incr failures
        }
        puts [format "checkpoint-margin: %-13s setup slack %6.3f ns  limit >= %.3f ns (%2.0f%% of %.2f ns)  %s" \
            $stage $slack $margin [expr {100 * $share}] $::period $verdict]
    }
    return $failures
}

if {!$selftest} {
    set path $::env(CHECK_CHECKPOINTS)
    puts "checkpoint-margin: reading $path"
    if {[catch {open $path r} channel]} {
        puts "checkpoint-margin: FAIL cannot read $path"
        exit 1
    }
    set lines [split [read $channel] \n]
    close $channel
    if {[check_margins $lines]} {
        puts "checkpoint-margin: checks failed"
        exit 1
    }
    if {$pending_misses} {
        puts "checkpoint-margin: $pending_misses misses pending, no other miss"
    } else {
        puts "checkpoint-margin: all checks passed"
    }
    exit 0
}

# Damage a passing set of records, one fault at a time, and expect a failure each time
set faults 0
set caught 0
proc expect_failure {fault lines} {
    incr ::faults
    puts "checkpoint-margin: self-test, $fault"
    if {[check_margins $lines]} { incr ::caught } else { puts "checkpoint-margin: self-test missed: $fault" }
}
set lines [list \
    "place\tsetup_wns 0.953\tsetup_tns 0.00\thold_wns 0.020" \
    "cts\tsetup_wns 0.572\tsetup_tns 0.00\thold_wns 0.100" \
    "route_global\tsetup_wns 0.286\tsetup_tns 0.00\thold_wns 0.100" \
    "route_detail\tsetup_wns 0.250\tsetup_tns 0.00\thold_wns 0.100"]
puts "checkpoint-margin: self-test, records just inside every margin"
if {[check_margins $lines]} {
    puts "checkpoint-margin: self-test failed on records that pass"
    exit 1
}

# Lower the clock tree slack just below its margin
expect_failure "clock tree slack 1 ps under 6%" [lreplace $lines 1 1 [string map {0.572 0.570} [lindex $lines 1]]]

# Drop the global route record
expect_failure "no global route record" [lreplace $lines 2 2]

# Add a placement record after the others
expect_failure "a placement record newer than the clock tree" [concat $lines [lrange $lines 0 0]]

# Garble a slack
expect_failure "a slack that is not a number" [lreplace $lines 0 0 [string map {0.953 0.95.3} [lindex $lines 0]]]

puts "checkpoint-margin: self-test caught $caught of $faults faults"
if {$caught != $faults} { exit 1 }
puts "checkpoint-margin: self-test passed"
