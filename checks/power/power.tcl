# Idle standard-cell power check

source flow/settings.tcl
set failures 0

# Limits: the specification's idle share of full load, and sign-off's share of annotated pins
set idle_limit_pct 15.0
set annotation_min_pct 95.0

# Read the typical corner, as sign-off's power does
puts "power-check: reading the kit and $::env(POWER_DEF)"
read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master $sram_masters {
    read_lef $kit_dir/sram/$master.lef
    read_liberty $kit_dir/sram/${master}_TT_1p8V_25C.lib
}
read_def $::env(POWER_DEF)

# Time the clocks through the built tree
set clock_tree_built 1
read_sdc constraints/func.sdc

# Extract the routed wires
puts "power-check: extracting parasitics"
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules

# Run a report and return its text
proc report_text {command} {
    sta::redirect_string_begin
    eval $command
    return [sta::redirect_string_end]
}

# Read one window's activity and return the total of each power group in mW
proc window_power {name saif} {
    puts "power-check: reading the $name activity from $saif"
    set message [report_text [list read_saif -scope $::env(POWER_SCOPE) $saif]]

    # Count the pins that this file annotated, because pins that it misses keep the last file's activity
    set annotation [report_text report_activity_annotation]
    set pins 0
    foreach {row count} [regexp -all -inline -line {^\s*\w+\s+(\d+)\s*$} $annotation] {
        incr pins $count
    }
    if {![regexp {Annotated (\d+) pin activities} $message -> annotated] || $pins == 0} {
        error "power-check: no annotation count for $name:\n$message\n$annotation"
    }
    set share [expr {100.0 * $annotated / $pins}]
    set passed [expr {$share >= $::annotation_min_pct}]
    puts [format "power-check: %-8s %d of %d pins annotated (%.1f%%), at least %.0f%%  %s" $name $annotated \
        $pins $share $::annotation_min_pct [expr {$passed ? "pass" : "FAIL"}]]
    if {!$passed} { incr ::failures }

    # Take the groups of the power report
    set groups {}
    foreach line [split [report_text {report_power -digits 6}] \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
                 -> group internal switching leakage total]} {
            dict set groups $group [expr {1000.0 * $total}]
        }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group]} {
            error "power-check: no $group row in the power report for $name"
        }
    }
    dict set groups Cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] \
                                  + [dict get $groups Clock] + [dict get $groups Pad]}]
    puts [format "power-check: %-8s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAMs %.3f mW left out" \
        $name [dict get $groups Cells] [dict get $groups Sequential] [dict get $groups Combinational] \
        [dict get $groups Clock] [dict get $groups Macro]]
    return $groups
}

# Read both windows
set full [window_power workload $::env(POWER_WORKLOAD_SAIF)]
set idle [window_power idle $::env(POWER_IDLE_SAIF)]

# Compare idle with full load
set full_mw [dict get $full Cells]
set idle_mw [dict get $idle Cells]
if {$full_mw <= 0.0} {
    error "power-check: no standard-cell power at full load"
}
set ratio [expr {100.0 * $idle_mw / $full_mw}]
set passed [expr {$ratio <= $idle_limit_pct}]
puts [format "power-check: idle %.3f mW against full load %.3f mW: %.2f%%, limit %.0f%%  %s" $idle_mw $full_mw \
    $ratio $idle_limit_pct [expr {$passed ? "pass" : "FAIL"}]]
if {!$passed} { incr failures }

# Report
if {$failures > 0} {
    puts "power-check: FAIL ($failures)"
    exit 1
}
puts "power-check: PASS"
