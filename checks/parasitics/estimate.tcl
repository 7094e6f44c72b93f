# Global-route parasitic estimate

proc fail {message} {
    puts "parasitics-estimate: FAIL $message"
    exit 1
}

# Find the slow-corner parasitics that the flow timed the global-route checkpoint with
#
# The global-route stage writes them beside its database, from an extracted draft of the
# detailed route, so they are taken as they are rather than estimated again here.
set source [file rootname $::env(CHECK_ODB)]_slow.spef
if {![file readable $source]} { fail "no checkpoint parasitics $source beside $::env(CHECK_ODB)" }
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# List the signal nets of the database, and those of them that join two pins or more
set signal_nets {}
set wanted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [string map {\\ {}} [$net getName]]
    dict set signal_nets $name 1
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set wanted $name 1
}
puts "parasitics-estimate: [dict size $wanted] signal nets of two pins or more in $::env(CHECK_ODB)"

# Read the net names of the parasitics file
puts "parasitics-estimate: reading $source"
set channel [open $source r]
set design ""
set names {}
set found {}
set in_map 0
while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} continue
    if {[regexp {^\*DESIGN "(.*)"} $line -> design]} continue
    if {$line eq "*NAME_MAP"} {
        set in_map 1
    } elseif {[string match {\*D_NET *} $line]} {
        set in_map 0
        if {[scan $line {*D_NET %s %f} key total] != 2} { fail "unparsed line in $source: $line" }
        if {[dict exists $names $key]} { set key [dict get $names $key] }
        dict set found [string map {\\ {}} $key] 1
    } elseif {$in_map && [string is digit -strict [string index $line 1]]} {
        if {[scan $line {%s %s} key name] != 2} { fail "unparsed name map line in $source: $line" }
        dict set names $key $name
    } else {
        set in_map 0
    }
}
close $channel

# Stop on parasitics of another design or of another netlist
if {$design ne [$block getName]} { fail "$source is of design '$design', the database of [$block getName]" }
set strangers [lmap name [dict keys $found] { if {[dict exists $signal_nets $name]} continue; set name }]
if {[llength $strangers]} {
    fail "[llength $strangers] nets of $source are not signal nets of the database, among them [lindex $strangers 0]"
}
set missing [lmap name [dict keys $wanted] { if {[dict exists $found $name]} continue; set name }]
if {[llength $missing]} {
    fail "[llength $missing] signal nets of the database have no parasitics in $source, among them [lindex $missing 0]"
}
puts "parasitics-estimate: $source covers those [dict size $wanted] nets"

# Copy the file for the comparison
file mkdir [file dirname $::env(CHECK_ESTIMATE)]
file copy -force $source $::env(CHECK_ESTIMATE)
puts "parasitics-estimate: wrote $::env(CHECK_ESTIMATE)"
