# Release 2.1 change in metal

# The stage reads release 2.0's final database as 0_release, connects spare cells to give the
# chip record's range fields as radial indices, routes only the nets that it changes, and
# writes 8_eco, which the final stage turns into the layout files. No cell is added, moved,
# removed or resized.
set checkpoint_in 0_release
source flow/setup.tcl
if {![info exists ::env(CHANGE_OPTIONS_HOOK)] || ![file readable $::env(CHANGE_OPTIONS_HOOK)]} {
    error "join_eco: CHANGE_OPTIONS_HOOK names no readable file; run the stage through make"
}
source $::env(CHANGE_OPTIONS_HOOK)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set grower u_strip_proc.u_region_grower
set report_dir $flow_dir
set masters_before [lsort [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] }]]

# Find registers by name, whatever suffix synthesis gave the cell
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} { dict set registers $register $inst }
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc register_inst {name} {
    set key [db_name $name]
    if {![dict exists $::registers $key]} { error "join_eco: no register $name in the release database" }
    return [dict get $::registers $key]
}

proc register_net {name} {
    set net [[[register_inst $name] findITerm Q] getNet]
    if {$net eq "NULL"} { error "join_eco: register $name drives no net" }
    return $net
}

# List the change gate by gate
#
# A net written =NAME is the output of release register NAME, @clock the strip processor's
# gated clock, and any other name a new net of the change.
set gates {}
proc gate {name kind args} {
    lappend ::gates [list $name $kind $args]
}

# Keep each side's window base, loaded from look_base three cycles after the row is compared
foreach side {first last} {
    gate ${side}_line_hit_flop sdfxtp_1 D ${side}_hit_next CLK @clock Q ${side}_hit
    gate ${side}_line_hit_drive buf_8 A ${side}_hit X ${side}_hit_far
    gate base_${side}_load sdfxtp_1 D ${side}_hit_far CLK @clock Q ${side}_load
    gate base_${side}_load_diode diode_2 DIODE ${side}_hit_far
    for {set bit 0} {$bit < 6} {incr bit} {
        gate base_${side}_select_$bit mux2_1 A0 base_${side}_$bit A1 "=$grower.look_base\[$bit\]" S ${side}_load X base_${side}_next_$bit
        gate base_${side}_$bit sdfxtp_1 D base_${side}_next_$bit CLK @clock Q base_${side}_$bit
    }
}

# Add the base to column bits 7:2 of each range field
#
# Carry 1 is a NAND and an inverter, and each later carry a multiplexer on the bit's
# propagate term, which passes the carry in where the two bits differ and either bit where
# they agree.
set field_records {first_low 88 first_high 80 last_low 72 last_high 64}
set field_outputs {}
foreach {field record_low} $field_records {
    set side [lindex [split $field _] 0]
    gate ${field}_sum_0 xor2_1 A base_${side}_0 B "=$grower.$field\[2\]" X ${field}_index_2
    gate ${field}_generate_n nand2_1 A base_${side}_0 B "=$grower.$field\[2\]" Y ${field}_generate_n
    gate ${field}_carry_1 inv_2 A ${field}_generate_n Y ${field}_carry_1
    for {set bit 1} {$bit < 6} {incr bit} {
        set column "=$grower.$field\[[expr {$bit + 2}]\]"
        gate ${field}_propagate_$bit xor2_1 A base_${side}_$bit B $column X ${field}_propagate_$bit
        gate ${field}_sum_$bit xor2_1 A ${field}_propagate_$bit B ${field}_carry_$bit X ${field}_index_[expr {$bit + 2}]
        if {$bit < 5} {
            gate ${field}_carry_[expr {$bit + 1}] mux2_1 A0 base_${side}_$bit A1 ${field}_carry_$bit S ${field}_propagate_$bit X ${field}_carry_[expr {$bit + 1}]
        }
    }
    for {set bit 2} {$bit < 8} {incr bit} {
        lappend field_outputs ${field}_index_$bit $field $bit [expr {$record_low + $bit}]
    }
}

# Find where each range field enters the record register
#
# The column register's output reaches the record register's input through the record
# multiplexer, possibly behind repair buffers. The pin of that multiplexer is taken over by
# the field's new net, and the register's other loads keep the column. Where synthesis
# shares an inverter of the column between the multiplexer and the grower's comparisons,
# the multiplexer's pin behind the inverter is taken over by the inverted field, from a
# NAND of the pool whose other input is tied high by its group's tie cell, since the join
# groups hold few inverters.
proc column_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $nets} { lappend nets $output }
        }
    }
    return $nets
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc record_entry {field bit record_bit} {
    set sources [column_nets [register_net "$::grower.$field\[$bit\]"]]
    set front [list [[register_inst "u_strip_proc.record_data\[$record_bit\]"] findITerm D]]
    set found {}
    set cone {}
    for {set depth 0} {$depth < 5 && [llength $front]} {incr depth} {
        set next {}
        foreach iterm $front {
            dict set cone [[$iterm getInst] getName] 1
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {$net in $sources} {
                lappend found $iterm
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend next $input }
            }
        }
        set front $next
    }
    if {[llength $found] != 1} {
        error "join_eco: [llength $found] pins in front of record_data\[$record_bit\] read $field\[$bit\], one expected"
    }
    set entry [lindex $found 0]
    set inst [$entry getInst]
    set loads {}
    foreach load [[output_net $inst] getITerms] {
        if {[$load isOutputSignal] || [[$load getInst] getMaster] eq "NULL"} continue
        if {[[[$load getInst] getMaster] getName] eq $::antenna_diode} continue
        lappend loads $load
    }
    set shared [lmap load $loads { if {[dict exists $cone [[$load getInst] getName]]} continue; set load }]
    if {![llength $shared]} { return [list $entry 0] }
    if {![string match sky130_fd_sc_hd__inv_* [[$inst getMaster] getName]]} {
        error "join_eco: [$inst getName] carries $field\[$bit\] to record_data\[$record_bit\] and to [llength $shared] other loads"
    }
    set inner [lmap load $loads { if {![dict exists $cone [[$load getInst] getName]]} continue; set load }]
    if {[llength $inner] != 1} {
        error "join_eco: inverter [$inst getName] of $field\[$bit\] has [llength $inner] loads in front of record_data\[$record_bit\], one expected"
    }
    return [list [lindex $inner 0] 1]
}

set record_pins {}
set inverted 0
foreach {net_name field bit record_bit} $field_outputs {
    lassign [record_entry $field $bit $record_bit] iterm invert
    if {$invert} {
        gate ${field}_invert_$bit nand2_1 A $net_name B ^high Y ${net_name}_n
        set net_name ${net_name}_n
        incr inverted
    }
    dict set record_pins $net_name $iterm
}
puts "join_eco: [dict size $record_pins] record multiplexer pins taken over, $inverted of them behind a shared inverter"
puts "join_eco: [llength $gates] gates in the change"

# Find the leaf buffers of the strip processor's gated clock
set gate_net [[[$block findInst u_strip_proc.u_clock_gate.u_cell] findITerm GCLK] getNet]
set leaf_nets {}
foreach net [$block getNets] {
    if {[string match "clknet_leaf_*_[$gate_net getName]" [$net getName]]} { lappend leaf_nets $net }
}
if {![llength $leaf_nets]} { error "join_eco: no leaf net of [$gate_net getName] found" }

# Collect the free spare cells by kind
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_(.+)_(\d+)$} [$inst getName] -> group kind index]} continue
    if {$kind eq "tie"} continue
    dict lappend spares $kind $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Place each gate of the change on a free spare of its kind
#
# Each adder aims at the mean place of its range register and record register bits, and
# the base registers at the mean of their side's two fields, so that the adders' carry
# chains and the base registers that feed them share the join groups. The two comparisons
# of a line bit share a general group near the three registers that they read, and the
# rest of each comparison aims at the gates that feed it. The adders are placed first,
# because their paths to the record register are the change's longest.
proc mean_place {insts} {
    set points [lmap inst $insts { centre $inst }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    return [list $x $y]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set field_aims {}
foreach {field record_low} $field_records {
    set insts {}
    for {set bit 2} {$bit < 8} {incr bit} {
        lappend insts [register_inst "$grower.$field\[$bit\]"] [register_inst "u_strip_proc.record_data\[[expr {$record_low + $bit}]\]"]
    }
    dict set field_aims $field [mean_place $insts]
}
set side_aims {}
foreach side {first last} {
    lassign [dict get $field_aims ${side}_low] x1 y1
    lassign [dict get $field_aims ${side}_high] x2 y2
    dict set side_aims $side [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

set join_groups {}
foreach inst [dict get $spares xor2_1] {
    regexp {^spare_g(\d+)_xor2_1_(\d+)$} [$inst getName] -> group index
    if {$index >= 4 && $group ni $join_groups} { lappend join_groups $group }
}
puts "join_eco: join groups [join $join_groups {, }]"
proc group_place {group} {
    set insts {}
    dict for {kind list} $::spares {
        foreach inst $list { if {[string match "spare_g${group}_*" [$inst getName]]} { lappend insts $inst } }
    }
    return [mean_place $insts]
}
set group_places {}
dict for {kind list} $spares {
    foreach inst $list {
        regexp {^spare_g(\d+)_} [$inst getName] -> group
        if {![dict exists $group_places $group]} { dict set group_places $group [group_place $group] }
    }
}


# Extract both corners, the slow scenes by the maximum rules and the fast ones by the minimum
proc read_extraction {name} {
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $::rcx_rules.$rules.calibre
        write_spef $::flow_dir/${name}_$corner.spef
        foreach scene [list $corner shift_$corner] {
            read_spef -corner $scene $::flow_dir/${name}_$corner.spef
        }
    }
}
source flow/repair_routed.tcl

# Plan, connect and route the change, up to three times
#
# The first attempts hold every other net's wires. A spare whose pin the router cannot reach
# past them is set aside and the change is planned again without it, so that no other net
# has to give way. Where the change's own wires end in violations among the held ones, the
# held nets beside them go back to the router. Where the change's wires, led round the held
# ones, leave a pin over its slew or load limit, the last attempt routes the change with no
# net held, and the router moves neighbours as it needs.
set eco_attempts 3
set gates_planned $gates
set record_pins_planned $record_pins
set excluded {}
for {set attempt 1} {$attempt <= $eco_attempts} {incr attempt} {
set gates $gates_planned
set record_pins $record_pins_planned
set release_allowed [expr {$attempt == $eco_attempts}]
puts "join_eco: attempt $attempt, [llength $excluded] spares set aside"
set assigned {}
set used {}
foreach name $excluded { dict set used $name excluded }
proc take {name kind aim {groups {}} {group_aim {}}} {
    set best ""
    set best_distance 1e30
    foreach inst [dict get $::spares $kind] {
        if {[dict exists $::used [$inst getName]]} continue
        regexp {^spare_g(\d+)_} [$inst getName] -> group
        if {[llength $groups] && $group ni $groups} continue
        set d [distance [centre $inst] $aim]
        if {[llength $group_aim]} { set d [expr {$d + 100 * [distance [dict get $::group_places $group] $group_aim]}] }
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} { error "join_eco: no free spare $kind left for gate $name" }
    dict set ::used [$best getName] $name
    dict set ::assigned $name $best
    return $best
}

proc take_in_group {name kind group} {
    foreach inst [dict get $::spares $kind] {
        if {[dict exists $::used [$inst getName]] || ![string match "spare_g${group}_*" [$inst getName]]} continue
        dict set ::used [$inst getName] $name
        dict set ::assigned $name $inst
        return $inst
    }
    error "join_eco: no free $kind in group $group for gate $name"
}

proc gate_entry {name} {
    foreach entry $::gates {
        if {[lindex $entry 0] eq $name} { return $entry }
    }
    error "join_eco: no gate $name"
}

# Aim the gates of each adder bit (propagate, sum and carry out) at one place between the
# bit's range register and its record multiplexer, so that the weak XOR outputs stay short
proc record_cell {field bit} {
    foreach {net_name iterm} $::record_pins {
        if {[regexp "^${field}_index_${bit}(_n)?\$" $net_name]} { return [$iterm getInst] }
    }
    error "join_eco: no record multiplexer pin for $field bit $bit"
}
proc bit_aim {field bit} {
    mean_place [list [register_inst "$::grower.$field\[$bit\]"] [record_cell $field $bit]]
}
proc adder_aim {name} {
    if {[regexp {^((first|last)_(low|high))_generate_n$} $name -> field]} { return [bit_aim $field 2] }
    regexp {^((first|last)_(low|high))_(\w+)_(\d)$} $name -> field side end role bit
    switch -- $role {
        invert { return [centre [record_cell $field $bit]] }
        carry { return [bit_aim $field [expr {$bit + 1}]] }
        default { return [bit_aim $field [expr {$bit + 2}]] }
    }
}
proc take_together {names aim groups} {
    set needs {}
    foreach name $names { dict incr needs [lindex [gate_entry $name] 1] }
    set best ""
    set best_distance 1e30
    foreach group $groups {
        set fits 1
        dict for {kind count} $needs {
            set free [llength [lmap inst [dict get $::spares $kind] {
                if {[dict exists $::used [$inst getName]] || ![string match "spare_g${group}_*" [$inst getName]]} continue
                set inst
            }]]
            if {$free < $count} { set fits 0 }
        }
        if {!$fits} continue
        set d [distance [dict get $::group_places $group] $aim]
        if {$d < $best_distance} {
            set best $group
            set best_distance $d
        }
    }
    if {$best eq ""} {
        foreach name $names { take $name [lindex [gate_entry $name] 1] $aim $groups }
        return
    }
    foreach name $names { take $name [lindex [gate_entry $name] 1] $aim [list $best] }
}

# Keep each adder bit's gates in one group
foreach {field record_low} $field_records {
    take_together [list ${field}_sum_0 ${field}_generate_n ${field}_carry_1] [bit_aim $field 2] $join_groups
    for {set bit 1} {$bit < 6} {incr bit} {
        set names [list ${field}_propagate_$bit ${field}_sum_$bit]
        if {$bit < 5} { lappend names ${field}_carry_[expr {$bit + 1}] }
        take_together $names [bit_aim $field [expr {$bit + 2}]] $join_groups
    }
}
foreach entry $gates {
    lassign $entry name kind pins
    if {[regexp {^(first|last)_(low|high)_invert_} $name]} { take $name $kind [adder_aim $name] $join_groups }
}
foreach entry $gates {
    lassign $entry name kind pins
    if {[regexp {^base_(first|last)_load(_diode)?$} $name -> side]} continue
    if {[regexp {^base_(first|last)_select_(\d)$} $name -> side bit]} {
        if {$side eq "first"} {
            take_together [list base_first_select_$bit base_last_select_$bit] [centre [register_inst "$grower.look_base\[$bit\]"]] $join_groups
        }
    } elseif {[regexp {^base_(first|last)_} $name -> side]} {
        take $name $kind [dict get $side_aims $side] $join_groups
    }
}
foreach side {first last} {
    set flop [take base_${side}_load sdfxtp_1 [dict get $side_aims $side]]
    regexp {^spare_g(\d+)_} [$flop getName] -> group
    take_in_group base_${side}_load_diode diode_2 $group
}

# Compare the line in the table's address register with the first and last line
#
# The comparison fits two general groups near the line registers. The first line's bits
# are compared by XOR and the last line's by equality (an OR-AND-invert of the two bits and
# their NAND), two bits of each in each group. The fifth bit's differences, for both lines,
# come from an AND-OR-invert of the two bits and their NOR in the first group. An
# AND-OR-invert whose third input stays tied low serves as a NAND. The pair of groups and the
# bits that each compares are chosen together, near the line registers and near each other,
# by the sum of squared legs.
proc registers_of {bits} {
    set insts {}
    foreach bit $bits {
        foreach name [list "u_strip_proc.table_index\[$bit\]" "$::grower.first_line\[$bit\]" "$::grower.last_line\[$bit\]"] {
            lappend insts [register_inst $name]
        }
    }
    return $insts
}
proc free_in_group {group kind} {
    llength [lmap inst [dict get $::spares $kind] {
        if {[dict exists $::used [$inst getName]] || ![string match "spare_g${group}_*" [$inst getName]]} continue
        set inst
    }]
}
set first_needs {xor2_1 2 nand2_1 3 nor2_1 2 a21oi_1 2 o21ai_1 2 nor3_1 1 nand3_1 1 inv_2 2 sdfxtp_1 1}
set second_needs {xor2_1 2 nand2_1 3 nor2_1 1 a21oi_1 1 o21ai_1 2 nor3_1 1 sdfxtp_1 1}
set compare_aim [mean_place [concat [registers_of {0 1 2 3 4}] [list [register_inst $grower.fetch_valid]]]]
set first_groups {}
set second_groups {}
foreach group [lsort [dict keys $group_places]] {
    if {[distance [dict get $group_places $group] $compare_aim] / $dbu > 400} continue
    foreach {needs list} {first_needs first_groups second_needs second_groups} {
        set fits 1
        dict for {kind count} [set $needs] { if {[free_in_group $group $kind] < $count} { set fits 0 } }
        if {$fits} { lappend $list $group }
    }
}
set register_places {}
for {set bit 0} {$bit < 5} {incr bit} { dict set register_places $bit [lmap inst [registers_of $bit] { centre $inst }] }
set fetch_place [centre [register_inst $grower.fetch_valid]]
proc bit_cost {bits group} {
    set cost 0.0
    foreach bit $bits {
        foreach place [dict get $::register_places $bit] { set cost [expr {$cost + [distance $place [dict get $::group_places $group]] ** 2}] }
    }
    return $cost
}
set best ""
set best_cost 1e30
foreach group_p $first_groups {
    foreach group_q $second_groups {
        if {$group_p eq $group_q} continue
        set link [expr {3 * [distance [dict get $group_places $group_p] [dict get $group_places $group_q]] ** 2}]
        set fetch [expr {[distance $fetch_place [dict get $group_places $group_p]] ** 2 + [distance $fetch_place [dict get $group_places $group_q]] ** 2}]
        for {set single 0} {$single < 5} {incr single} {
            set rest [lmap bit {0 1 2 3 4} { if {$bit == $single} continue; set bit }]
            foreach pair_p {{0 1} {0 2} {0 3} {1 2} {1 3} {2 3}} {
                set bits_p [lmap index $pair_p { lindex $rest $index }]
                set bits_q [lmap bit $rest { if {$bit in $bits_p} continue; set bit }]
                set cost [expr {$link + $fetch + [bit_cost [concat $bits_p $single] $group_p] + [bit_cost $bits_q $group_q]}]
                if {$cost < $best_cost} {
                    set best [list $group_p $group_q $bits_p $bits_q $single]
                    set best_cost $cost
                }
            }
        }
    }
}
if {$best eq ""} { error "join_eco: no two general groups near the line registers hold the comparisons" }
lassign $best group_p group_q bits_p bits_q single
puts "join_eco: comparisons of bits [join [concat $bits_p $single] {, }] in group $group_p and of bits [join $bits_q { and }] in group $group_q"

set index "=u_strip_proc.table_index"
set compare_gates {}
foreach bit [concat $bits_p $bits_q] {
    set group [expr {$bit in $bits_p ? $group_p : $group_q}]
    gate first_line_differs_$bit xor2_1 A "$index\[$bit\]" B "=$grower.first_line\[$bit\]" X first_differs_$bit
    gate last_line_both_$bit nand2_1 A "$index\[$bit\]" B "=$grower.last_line\[$bit\]" Y last_both_n_$bit
    gate last_line_equal_$bit o21ai_1 A1 "$index\[$bit\]" A2 "=$grower.last_line\[$bit\]" B1 last_both_n_$bit Y last_equal_$bit
    lappend compare_gates first_line_differs_$bit $group last_line_both_$bit $group last_line_equal_$bit $group
}
foreach side {first last} {
    gate ${side}_line_neither_$single nor2_1 A "$index\[$single\]" B "=$grower.${side}_line\[$single\]" Y ${side}_neither_$single
    gate ${side}_line_differs_$single a21oi_1 A1 "$index\[$single\]" A2 "=$grower.${side}_line\[$single\]" B1 ${side}_neither_$single Y ${side}_differs_$single
    lappend compare_gates ${side}_line_neither_$single $group_p ${side}_line_differs_$single $group_p
}
lassign $bits_p p0 p1
lassign $bits_q q0 q1
gate first_line_same_p nor3_1 A first_differs_$p0 B first_differs_$p1 C first_differs_$single Y first_same_p
gate first_line_same_q nor2_1 A first_differs_$q0 B first_differs_$q1 Y first_same_q
gate first_line_hit nand3_1 A first_same_p B first_same_q C =$grower.fetch_valid Y first_hit_n
gate first_line_hit_next inv_2 A first_hit_n Y first_hit_next
gate last_line_differs_p nand2_1 A last_equal_$p0 B last_equal_$p1 Y last_differs_p
gate last_line_differs_q nand2_1 A last_equal_$q0 B last_equal_$q1 Y last_differs_q
gate last_line_equal_$single inv_2 A last_differs_$single Y last_equal_$single
gate last_line_fetch a21oi_1 A1 last_equal_$single A2 =$grower.fetch_valid Y last_missed
gate last_line_hit_next nor3_1 A last_differs_p B last_differs_q C last_missed Y last_hit_next
lappend compare_gates first_line_same_p $group_p first_line_same_q $group_q first_line_hit $group_p first_line_hit_next $group_p
lappend compare_gates last_line_differs_p $group_p last_line_differs_q $group_q last_line_equal_$single $group_p
lappend compare_gates last_line_fetch $group_q last_line_hit_next $group_q
foreach {name group} $compare_gates { take_in_group $name [lindex [gate_entry $name] 1] $group }
set group_c $group_p
foreach side {first last} group [list $group_p $group_q] {
    take_in_group ${side}_line_hit_flop sdfxtp_1 $group
    take ${side}_line_hit_drive buf_8 [dict get $group_places $group]
}
if {[dict size $assigned] != [llength $gates]} { error "join_eco: [dict size $assigned] of [llength $gates] gates placed" }

# Drive each long leg through a spare buffer
#
# A weak spare gate or a release register that gains loads far away would leave the slew
# over its limit. The loads of such a net beyond the driver's reach move to the output of
# a free buffer within 40 um of the driver, of the first kind that has one: buf_2, buf_8,
# clkbuf_4, then a delay cell (buf_8 and clkbuf_4 first where they lie more than 300 um away),
# or else a multiplexer within 60 um whose select and A1 stay tied low, so that it passes A0.
# A release register, whose own loads stay, may use a buffer up to 70% of the way to its
# farthest new load, since that still takes the heavy spare inputs off its net.
# On trial j21-3 an xor2_1 reached 1.0 ns of slew at ss at about 130 um of wire.
set leg_reach {xor2_1 60 a21oi_1 70 nor2_1 70 nor3_1 70 nand2_1 70 nand3_1 70 o21ai_1 70 mux2_1 150 inv_2 200 sdfxtp_1 80 buf_2 300 buf_8 800 clkbuf_4 500 dlygate4sd3_1 150 release 80}
proc pin_key_loads {net_key} {
    set loads {}
    foreach entry $::gates {
        lassign $entry name kind pins
        foreach {pin key} $pins {
            if {$key eq $net_key && $pin ni {X Y Q}} { lappend loads $name $pin }
        }
    }
    return $loads
}
proc net_driver {net_key} {
    foreach entry $::gates {
        lassign $entry name kind pins
        foreach {pin key} $pins {
            if {$key eq $net_key && $pin in {X Y Q}} { return $name }
        }
    }
    return ""
}
proc set_gate_pin {name pin net_key} {
    set index [lsearch -index 0 $::gates $name]
    lassign [lindex $::gates $index] name kind pins
    dict set pins $pin $net_key
    lset ::gates $index [list $name $kind $pins]
}

set net_keys {}
foreach entry $gates {
    foreach {pin key} [lindex $entry 2] {
        if {[string index $key 0] ni {@ ^} && $key ni $net_keys} { lappend net_keys $key }
    }
}
# Take the longest legs first, so that they get the nearest buffers
proc leg_length {net_key} {
    if {[string index $net_key 0] eq "="} {
        set place [centre [register_inst [string range $net_key 1 end]]]
    } else {
        set driver [net_driver $net_key]
        if {$driver eq ""} { return 0 }
        set place [centre [dict get $::assigned $driver]]
    }
    set farthest 0
    foreach {name pin} [pin_key_loads $net_key] {
        set farthest [expr {max($farthest, [distance $place [centre [dict get $::assigned $name]]])}]
    }
    if {[dict exists $::record_pins $net_key]} {
        set farthest [expr {max($farthest, [distance $place [centre [[dict get $::record_pins $net_key] getInst]]])}]
    }
    return $farthest
}
set net_keys [lmap pair [lsort -real -decreasing -index 0 [lmap key $net_keys { list [leg_length $key] $key }]] { lindex $pair 1 }]
set buffers 0
foreach net_key $net_keys {
    if {[string index $net_key 0] eq "="} {
        set driver_place [centre [register_inst [string range $net_key 1 end]]]
        set reach [dict get $leg_reach release]
    } else {
        set driver [net_driver $net_key]
        if {$driver eq ""} { error "join_eco: net $net_key has no driver in the change" }
        set driver_place [centre [dict get $assigned $driver]]
        set reach [dict get $leg_reach [lindex [gate_entry $driver] 1]]
    }
    set far {}
    set farthest 0
    foreach {name pin} [pin_key_loads $net_key] {
        set d [expr {[distance $driver_place [centre [dict get $assigned $name]]] / $dbu}]
        if {$d > $reach} { lappend far $name $pin }
        set farthest [expr {max($farthest, $d)}]
    }
    set far_record 0
    if {[dict exists $record_pins $net_key]} {
        set d [expr {[distance $driver_place [centre [[dict get $record_pins $net_key] getInst]]] / $dbu}]
        if {$d > $reach} { set far_record 1 }
        set farthest [expr {max($farthest, $d)}]
    }
    if {![llength $far] && !$far_record} continue
    set name "[string trimleft [string map {[ _ ] {} . _} $net_key] =]_buffer"
    set radius [expr {[string index $net_key 0] eq "=" ? max(40, 0.8 * $farthest) : 40}]
    set kinds [expr {$farthest > 300 ? {buf_8 clkbuf_4 buf_2} : {buf_2 buf_8 clkbuf_4 dlygate4sd3_1}}]
    set near ""
    foreach {limit candidate} [concat {*}[lmap kind $kinds { list $radius $kind }] 60 mux2_1] {
        set near_distance 1e30
        foreach inst [dict get $spares $candidate] {
            if {[dict exists $used [$inst getName]]} continue
            set d [expr {[distance [centre $inst] $driver_place] / $dbu}]
            if {$d <= $limit && $d < $near_distance} {
                set near $inst
                set near_distance $d
                set kind $candidate
            }
        }
        if {$near ne ""} break
    }
    if {$near eq ""} {
        puts [format "join_eco: note %s reaches %d loads up to %.0f um away, and no free buffer lies near" $net_key [expr {[llength $far] / 2 + $far_record}] $farthest]
        continue
    }
    set input [expr {$kind eq "mux2_1" ? "A0" : "A"}]
    set inst [take $name $kind [centre $near]]
    gate $name $kind $input $net_key X ${name}_out
    foreach {load pin} $far { set_gate_pin $load $pin ${name}_out }
    if {$far_record} {
        dict set record_pins ${name}_out [dict get $record_pins $net_key]
        dict unset record_pins $net_key
    }
    incr buffers
    puts [format "join_eco: %s drives %d loads up to %.0f um from %s" [$inst getName] [expr {[llength $far] / 2}] $farthest $net_key]
}
puts "join_eco: [dict size $assigned] gates on spare cells, $buffers of them buffers for long legs"

# Plan the connections: each gate pin's net, and the release nets whose wiring changes
proc nearest_leaf {inst} {
    lassign [centre $inst] x y
    set best ""
    set best_distance 1e30
    foreach net $::leaf_nets {
        lassign [centre [[$net getFirstOutput] getInst]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set connections {}
set changed_nets {}
set new_net_names {}
foreach entry $gates {
    lassign $entry name kind pins
    set inst [dict get $assigned $name]
    dict for {pin net_key} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "join_eco: [$inst getName] has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} { dict set changed_nets [$old getName] $old }
        switch -- [string index $net_key 0] {
            = {
                set net [register_net [string range $net_key 1 end]]
                dict set changed_nets [$net getName] $net
            }
            @ {
                set net [nearest_leaf $inst]
                dict set changed_nets [$net getName] $net
            }
            ^ {
                regexp {^spare_g(\d+)_} [$inst getName] -> group
                set tie [$block findInst spare_g${group}_tie_0]
                if {$tie eq "NULL"} { error "join_eco: group $group has no tie cell" }
                set net "eco21_g${group}_tie_0_high"
                dict set new_net_names $net 1
                lappend connections [$tie findITerm HI] $net
            }
            default {
                set net "eco21_$net_key"
                dict set new_net_names $net 1
            }
        }
        lappend connections $iterm $net
    }
}
dict for {net_name iterm} $record_pins {
    set old [$iterm getNet]
    dict set changed_nets [$old getName] $old
    lappend connections $iterm "eco21_$net_name"
}

# Give the revision field its new value by moving each changed bit's loads to the tie
# cell's other output
set revision 0x21
set revision_moves {}
for {set bit 0} {$bit < 8} {incr bit} {
    set tie [$block findInst [db_name "u_reg_file.u_revision.u_bit\[$bit\].u_tie"]]
    if {$tie eq "NULL"} { error "join_eco: no revision tie cell for bit $bit" }
    set high [[$tie findITerm HI] getNet]
    set low [[$tie findITerm LO] getNet]
    set high_loads [expr {$high eq "NULL" ? 0 : [llength [$high getITerms]] - 1}]
    set low_loads [expr {$low eq "NULL" ? 0 : [llength [$low getITerms]] - 1}]
    if {($high_loads > 0) == ($low_loads > 0)} { error "join_eco: revision bit $bit drives from both or neither output" }
    set value [expr {($revision >> $bit) & 1}]
    if {$value == ($high_loads > 0)} continue
    set from [expr {$value ? $low : $high}]
    set to [expr {$value ? $high : $low}]
    if {$to eq "NULL"} { error "join_eco: revision bit $bit has no net on its other output" }
    dict set changed_nets [$from getName] $from
    dict set changed_nets [$to getName] $to
    lappend revision_moves $bit $tie $from $to
    puts "join_eco: revision bit $bit moves from [expr {$value ? "LO" : "HI"}] to [expr {$value ? "HI" : "LO"}] of [$tie getName]"
}
puts "join_eco: [dict size $changed_nets] release nets change, [dict size $new_net_names] nets are new"

layout_attempt_begin

# Hold every other net's wires while the change routes
set eco_hold_untouched [expr {$attempt < $eco_attempts ? 2 : 0}]
if {[info exists ::env(ECO_HOLD_UNTOUCHED)]} { set eco_hold_untouched $::env(ECO_HOLD_UNTOUCHED) }
set net_holds {}
foreach net [$block getNets] { dict set net_holds [$net getName] [$net isDoNotTouch] }
set held 0
if {$eco_hold_untouched} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $changed_nets [$net getName]]} continue
        $net setDoNotTouch 1
        if {$eco_hold_untouched > 1 && [$net getWire] ne "NULL"} { $net setWireType FIXED }
        incr held
    }
}
puts "join_eco: $held untouched nets held"

# Connect the spares and the record multiplexer pins, and clear the changed nets' wires
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set inst_holds {}
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { lappend inst_holds $inst } }
foreach net [dict values $changed_nets] { $net setDoNotTouch 0 }
foreach {iterm net} $connections { [$iterm getInst] setDoNotTouch 0 }
foreach {bit tie from to} $revision_moves {
    $tie setDoNotTouch 0
    foreach iterm [$from getITerms] { [$iterm getInst] setDoNotTouch 0 }
}
foreach {iterm net} $connections {
    if {![string match odb* $net] && [string match eco21_* $net]} {
        set name $net
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}
foreach {bit tie from to} $revision_moves {
    foreach iterm [$from getITerms] {
        if {[$iterm getInst] eq $tie} continue
        $iterm disconnect
        $iterm connect $to
    }
}
set new_nets [lmap name [dict keys $new_net_names] { $block findNet $name }]
foreach net [concat [dict values $changed_nets] $new_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Every new net needs a driver and a load
foreach net $new_nets {
    if {[$net getFirstOutput] eq "NULL"} { error "join_eco: new net [$net getName] has no driver" }
    if {[llength [$net getITerms]] < 2} { error "join_eco: new net [$net getName] has no load" }
}
global_route -end_incremental

# Free the held nets that cover a pin which the router cannot reach
#
# The router takes the wires of held nets as fixed metal, and stops when one of them shuts
# in a pin of the change. The held nets with a wire within the margin of such a pin are
# given back to the router, and it starts again.
proc release_nets_near {pin_name margin} {
    lassign [split $pin_name /] inst_name mterm
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "join_eco: no cell $inst_name for blocked pin $pin_name" }
    set box [[$inst findITerm $mterm] getBBox]
    return [release_nets_in [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin]
}

proc release_nets_in {x0 y0 x1 y1 margin} {
    set longest [expr {$::release_longest < 0 ? 1e30 : $::release_longest * $::dbu}]
    set grow [expr {round($margin * $::dbu)}]
    set x0 [expr {$x0 - $grow}]
    set y0 [expr {$y0 - $grow}]
    set x1 [expr {$x1 + $grow}]
    set y1 [expr {$y1 + $grow}]
    set released {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$::block getNets] {
        if {[$net getWireType] ne "FIXED"} continue
        set wire [$net getWire]
        if {[$wire getLength] > $longest} continue
        set bbox [$wire getBBox]
        if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} continue
            $net setWireType ROUTED
            lappend released [$net getName]
            break
        }
    }
    return $released
}

# Route the change, calling the router again from its own wires while it leaves violations
#
# Antennas are cured by metal alone, because a diode would be a new cell.
proc eco_route {calls} {
    set report $::flow_dir/join_eco_drc.rpt
    set margin 0.5
    for {set call 1} {$call <= $calls} {incr call} {
        file delete $report
        set pins [route_metal_only -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 \
            {*}[route_time_limit] -verbose 1]
        if {[llength $pins]} {
            if {$call == $calls} { error "join_eco: [join $pins {, }] still shut in by held wires" }
            if {!$::release_allowed} {
                foreach pin $pins { lappend ::excluded [lindex [split $pin /] 0] }
                puts "join_eco: [join $pins {, }] has no way in past the held wires"
                return blocked
            }
            foreach pin $pins {
                set released [release_nets_near $pin $margin]
                lappend ::released_nets {*}$released
                puts "join_eco: $pin has no way in past held wires; [llength $released] held nets within $margin um go back to the router"
            }
            set margin [expr {$margin * 2}]
            if {$call >= 3} { set ::release_longest -1 }
            continue
        }
        if {![file readable $report]} { error "join_eco: the router wrote no violation report $report" }
        set channel [open $report r]
        set text [read $channel]
        close $channel
        set count [regexp -all -line {^violation type:} $text]
        puts "join_eco: detailed route call $call leaves $count violations"
        if {!$count} { return clean }
        set released {}
        foreach {whole x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
            lappend released {*}[release_nets_in [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
                [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] $margin]
        }
        lappend ::released_nets {*}$released
        puts "join_eco: [llength [lsort -unique $released]] held nets within $margin um of the violations go back to the router"
        set margin [expr {$margin * 2}]
        if {$call >= 3} { set ::release_longest -1 }
    }
}
# Held nets with more than this much wire (um) stay held for the first two calls, since a
# long net given back is rerouted whole: on trial j21-14 one such net came back with 963
# times its gate's area of met3 side wall, against the antenna rule's 400.
set release_longest 100
set released_nets {}
set outcome [eco_route 6]
if {$outcome ne "blocked"} {
    read_extraction 8_eco
    set left [limit_violators [dict create slew 0 capacitance 0 fanout 0] $flow_dir/join_eco.limits.rpt join_eco]
    if {![llength $left] || $attempt == $eco_attempts} {
        layout_attempt_keep
        break
    }
    puts "join_eco: [llength $left] pin checks over a limit among the held wires, first [join [lindex $left 0] { }]"
    set excluded {}
    set attempt [expr {$eco_attempts - 1}]
}
layout_attempt_undo
set excluded [lsort -unique $excluded]
}
puts "join_eco: [llength [lsort -unique $released_nets]] held nets given back to the router"

# Keep the used spares and every changed net under don't-touch for the stages after
foreach inst $inst_holds { $inst setDoNotTouch 1 }
if {$eco_hold_untouched > 1} {
    foreach net [$block getNets] { if {[$net getWireType] eq "FIXED"} { $net setWireType ROUTED } }
}
dict for {name inst} $assigned { $inst setDoNotTouch 1 }
foreach net [$block getNets] {
    set name [$net getName]
    $net setDoNotTouch [expr {[dict exists $net_holds $name] ? [dict get $net_holds $name] : 1}]
}

# Stop on a cell that was added, removed, moved, flipped or resized
set masters_after [lsort [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] }]]
if {$masters_after ne $masters_before} {
    set before_names [lmap row $masters_before { lindex $row 0 }]
    set after_names [lmap row $masters_after { lindex $row 0 }]
    set added [llength [lmap name $after_names { if {$name in $before_names} continue; set name }]]
    error "join_eco: the cells changed ([llength $before_names] before, [llength $after_names] after, $added new)"
}

# Check the routing
set violations 0
set channel [open $flow_dir/join_eco_drc.rpt r]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set opens [wiring_faults]
set antenna_nets [check_antennas -report_file $flow_dir/join_eco_antenna.rpt]
puts [format "join_eco: %d router violations, %d unrouted nets, %d wiring faults, %d antenna nets" \
    $violations [llength $unrouted] $opens $antenna_nets]
set faults {}
if {$violations} { lappend faults "$violations router violations" }
if {[llength $unrouted]} { lappend faults "unrouted nets [lrange $unrouted 0 9]" }
if {$opens} { lappend faults "$opens wiring faults" }
if {$antenna_nets} { lappend faults "$antenna_nets antenna nets" }

# List the nets of the change, which alone may differ from the release's wiring
set channel [open $flow_dir/join_eco_nets.txt w]
foreach name [lsort [concat [dict keys $changed_nets] [dict keys $new_net_names]]] { puts $channel $name }
close $channel

# Report the pins over a limit on the extracted wires of the kept attempt
foreach row $left { lappend faults "limit [join $row { }]" }
puts "join_eco: [llength $left] pin checks over a limit, held nets: $eco_hold_untouched"

# Write the assignment table: gate, spare, group and the legs to the cells that it reads and drives
proc pin_distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / $::dbu}]
}
set channel [open $flow_dir/join_eco_assignment.tsv w]
puts $channel "# Generated by flow/join_eco.tcl: each gate of the release 2.1 change, the spare cell that it uses, and its legs (distance between cell centres, um)"
puts $channel [join {gate kind spare group x_um y_um input_leg_um output_leg_um output_wire_um output_slack_ns} \t]
set slowest_leg 0.0
dict for {name inst} $assigned {
    regexp {^spare_g(\d+)_} [$inst getName] -> group
    set input_leg 0.0
    set output_leg 0.0
    set output_wire 0.0
    set output_slack ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match spare_g*_tie_* [$net getName]]} continue
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load getInst] eq $inst} continue
                set output_leg [expr {max($output_leg, [pin_distance $inst [$load getInst]])}]
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} { set output_wire [expr {[$wire getLength] / double($dbu)}] }
            if {[catch {get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max} slack]} {
                error "join_eco: no setup slack for [$inst getName]: $slack"
            }
            set output_slack [format %.3f $slack]
        } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} { set input_leg [expr {max($input_leg, [pin_distance $inst [$driver getInst]])}] }
        }
    }
    lassign [centre $inst] x y
    puts $channel [join [list $name [[$inst getMaster] getName] [$inst getName] $group \
        [format %.1f [expr {$x / $dbu}]] [format %.1f [expr {$y / $dbu}]] [format %.1f $input_leg] [format %.1f $output_leg] \
        [format %.1f $output_wire] $output_slack] \t]
}
close $channel

record_checkpoint join_eco $setup_margin_global_route
write_db $flow_dir/8_eco.odb
write_def $flow_dir/8_eco.def
if {[llength $faults]} {
    error "join_eco: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
