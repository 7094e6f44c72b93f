# Functional ECO of release 1.2

# The stage reads release 1.1's final database as 0_release and writes the changed, routed
# design as 8_route_detail, which the release's ECO stage then repairs and checks.
set checkpoint_in 0_release
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/repair_routed.tcl
file delete $flow_dir/crack_eco_touched.txt $flow_dir/crack_eco_repair_touched.txt

set change_netlist $::env(ECO_CHANGE_NETLIST)
set release_chains $::env(ECO_RELEASE_CHAINS)
set follower u_strip_proc.u_crack_follower

# Escape the brackets of a netlist name as the database keeps them
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Find registers by their names in the netlist, whatever suffix synthesis gave the cell
#
# The net of a register's name can lie behind a repair buffer, so a register is read at
# its own Q pin.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} { dict set registers $register $inst }
}

proc register_inst {name} {
    set key [db_name $name]
    if {![dict exists $::registers $key]} { error "crack_eco: no register $name in the release database" }
    return [dict get $::registers $key]
}

proc register_net {name} {
    set net [[[register_inst $name] findITerm Q] getNet]
    if {$net eq "NULL"} { error "crack_eco: register $name drives no net" }
    return $net
}

# Read the mapped change: its cells with their pins, and its port bits
set channel [open $change_netlist r]
set text [read $channel]
close $channel
set change_cells {}
foreach {whole master name body} [regexp -all -inline {\n\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {pin_whole pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        lappend pins $pin [string trim $net]
    }
    lappend change_cells $name $master $pins
}
set cell_count [expr {[llength $change_cells] / 3}]
if {$cell_count == 0} { error "crack_eco: no cells read from $change_netlist" }
set text_cells [regexp -all {\n\s*sky130_fd_sc_hd__\w+\s} $text]
if {$text_cells != $cell_count} { error "crack_eco: $text_cells cells in $change_netlist, $cell_count parsed" }
if {[regexp {\n\s*assign\s} $text]} { error "crack_eco: $change_netlist has assignments, which the stage does not place" }

# Map each port bit of the change to a net of the database
#
# Inputs read register outputs. The old nets on the pins that the change takes over are
# read as they stand before the change is connected.
set port_nets {}
proc map_bus {port width name} {
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set ::port_nets "$port\[$bit\]" [register_net "$name\[$bit\]"]
    }
}
map_bus length 14 $follower.length
map_bus end_line 5 $follower.end_line
map_bus end_col 8 $follower.end_col
map_bus tip_col 8 $follower.tip_col
map_bus state 4 u_strip_proc.state
map_bus map_stage 4 u_strip_proc.map_stage
map_bus crack_length 8 u_strip_proc.crack_length
map_bus addr_q 8 u_reg_file.addr_q
foreach {port name} {
    open_first u_strip_proc.open_first
    open_last u_strip_proc.open_last
    hit u_strip_proc.hit
    record_valid u_strip_proc.record_valid
    proc_strip u_strip_proc.proc_strip
    cls_we u_classifier.cls_we
    cls_strip u_classifier.cls_strip
    req_q u_reg_file.req_q
    req_prev u_reg_file.req_prev
    we_q u_reg_file.we_q
} {
    dict set port_nets $port [register_net $name]
}
for {set bit 0} {$bit < 9} {incr bit} {
    dict set port_nets "base_strip_a\[$bit\]" [register_net "u_strip_proc.line_table\[31\]\[[expr {10 + $bit}]\]"]
    dict set port_nets "base_strip_b\[$bit\]" [register_net "u_strip_proc.line_table\[63\]\[[expr {10 + $bit}]\]"]
}

# Record bits of the change in its order, beat 0 bits 10:2 then beat 1 bits 18:0
set record_bits {}
for {set bit 2} {$bit <= 10} {incr bit} { lappend record_bits $bit }
for {set bit 64} {$bit <= 82} {incr bit} { lappend record_bits $bit }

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

# Route what the edits touched, calling the router again while it leaves violations
proc eco_route {calls} {
    set report $::flow_dir/crack_eco_drc.rpt
    for {set call 1} {$call <= $calls} {incr call} {
        file delete $report
        detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 \
            {*}[route_time_limit] -verbose 1
        if {![file readable $report]} { error "crack_eco: the router wrote no violation report $report" }
        set channel [open $report r]
        set count [regexp -all -line {^violation type:} [read $channel]]
        close $channel
        puts "crack_eco: detailed route call $call leaves $count violations"
        if {!$count} return
    }
}

# Time the release on its extracted wires, the figures that the repair gives back to
read_extraction crack_eco_release
set setup_release [worst_slack -max]
set hold_release [worst_slack -min]
puts [format "crack_eco: release setup %.3f ns, hold %.3f ns on extracted wires" $setup_release $hold_release]

# Take out the fill and start the incremental route before any edit
remove_fillers
set states_before [instance_states $block]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Give the D pins of the changed registers new nets, and read their old nets into the change
set data_pins {}
set index 0
foreach bit $record_bits {
    lappend data_pins "record_old\[$index\]" "record_new\[$index\]" [register_inst "u_strip_proc.record_data\[$bit\]"]
    incr index
}
foreach bit {0 1} {
    lappend data_pins "rdata_old\[$bit\]" "rdata_new\[$bit\]" [register_inst "u_reg_file.reg_rdata\[$bit\]"]
}
foreach {old_port new_port inst} $data_pins {
    set pin [$inst findITerm D]
    set old_net [$pin getNet]
    if {$old_net eq "NULL"} { error "crack_eco: [$inst getName] has no net on D" }
    set new_net [odb::dbNet_create $block "eco12_[string map {[ _ ] {}} $new_port]"]
    $pin disconnect
    $pin connect $new_net
    dict set port_nets $old_port $old_net
    dict set port_nets $new_port $new_net
}

# Take every load of the crack length over to the length limit registers, but its scan path
# and the gate that holds the register's own value between strips
set limit_loads {}
for {set bit 0} {$bit < 8} {incr bit} {
    set net [dict get $port_nets "crack_length\[$bit\]"]
    set hold_gate [[[[register_inst "u_strip_proc.crack_length\[$bit\]"] findITerm D] getNet] getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        if {$hold_gate ne "NULL" && [$iterm getInst] eq [$hold_gate getInst]} continue
        lappend loads $iterm
    }
    if {![llength $loads]} { error "crack_eco: crack_length\[$bit\] has no load to take over" }
    dict set limit_loads $bit $loads
}

# Create the new registers as scan flops, and their input nets
#
# Each name and cell suffix is the one that synthesis gives the patched RTL's register.
set new_registers {}
foreach name {reach_first reach_last} {
    lappend new_registers $follower.$name "${name}_next" {$_DFFE_PP_}
}
foreach name {first_high last_low last_high} {
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend new_registers "$follower.$name\[$bit\]" "${name}_next\[$bit\]" {$_DFFE_PP_}
    }
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend new_registers "u_strip_proc.crack_limit\[$bit\]" "crack_limit_next\[$bit\]" {$_DFF_P_}
}
set walk_flops {}
set limit_flops {}
set flop_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_1]
foreach {register input_port suffix} $new_registers {
    set output [odb::dbNet_create $block [db_name $register]]
    set input [odb::dbNet_create $block "eco12_[string map {[ _ ] {}} $input_port]"]
    set flop [odb::dbInst_create $block $flop_master [db_name "$register$suffix"]]
    [$flop findITerm Q] connect $output
    [$flop findITerm D] connect $input
    dict set port_nets [string map [list "$follower." ""] $register] $output
    dict set port_nets $input_port $input
    lappend walk_flops $flop
    if {[regexp {crack_limit\[(\d)\]} $register -> bit]} {
        foreach iterm [dict get $limit_loads $bit] {
            $iterm disconnect
            $iterm connect $output
        }
        lappend limit_flops $flop
    }
}

# Create the cells of the change, each net of its own under a prefix
set change_insts {}
foreach {name master pins} $change_cells {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "crack_eco: no master $master" }
    set inst [odb::dbInst_create $block $cell "eco12_[string trim $name _]"]
    foreach {pin net_name} $pins {
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } elseif {[regexp {^_\d+_$} $net_name]} {
            set net [$block findNet "eco12_net[string trim $net_name _]"]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block "eco12_net[string trim $net_name _]"] }
        } else {
            error "crack_eco: port bit $net_name of the change has no net"
        }
        [$inst findITerm $pin] connect $net
    }
    lappend change_insts $inst
}

# Every port bit of the change must now have a driver and a load
dict for {port net} $port_nets {
    if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} { error "crack_eco: net of $port has no driver" }
    if {[llength [$net getITerms]] < 2} { error "crack_eco: net of $port has no load" }
}
puts "crack_eco: [llength $change_insts] cells and [llength $walk_flops] flops added"

# Start the new cells in compact groups, each to be spread by the placer to this density
set crack_eco_density 0.75
#
# A cell that drives a release register's input in place of its old net starts at that
# register, so that a long wire, where there is one, is driven by the change's last gate, and
# a length limit register starts at the mean place of the comparison that it feeds. Every other cell
# starts at the middle of its group, the cells that new nets join, and that middle is the mean
# place of the release cells that the group reads and drives. Started each at the mean of its
# own neighbours, the cells spread along the 800 um over which the follower's registers lie,
# and the record fields missed the record register by 6.5 ns on wires of 200 um between
# single-strength gates.
set new_insts [concat $change_insts $walk_flops]
set new_names {}
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
set group_of {}
foreach inst $new_insts { dict set group_of $inst $inst }
proc group_root {inst} {
    while {[dict get $::group_of $inst] ne $inst} { set inst [dict get $::group_of $inst] }
    return $inst
}
set anchors {}
set pinned {}
foreach inst $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $new_names [$other_inst getName]]} {
                dict set group_of [group_root $other_inst] [group_root $inst]
            } elseif {$output != [$other isOutputSignal]} {
                lappend points [$other_inst getLocation]
                if {$output && [[$other getMTerm] getName] eq "D"} { dict set pinned $inst [$other_inst getLocation] }
            }
        }
    }
    dict set anchors $inst $points
}
foreach flop $limit_flops {
    set points [lmap iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        [$iterm getInst] getLocation
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    dict set pinned $flop [list [expr {round($x)}] [expr {round($y)}]]
}
set group_points {}
foreach inst $new_insts { dict lappend group_points [group_root $inst] {*}[dict get $anchors $inst] }
set groups 0
foreach inst $new_insts {
    if {[dict exists $pinned $inst]} {
        lassign [dict get $pinned $inst] x y
    } else {
        set points [dict get $group_points [group_root $inst]]
        if {![llength $points]} { error "crack_eco: a group of new cells reads and drives no release cell" }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    }
    dict set places $inst [list $x $y]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts { if {[group_root $inst] eq $inst} { incr groups } }
puts "crack_eco: new cells in $groups groups, [dict size $pinned] of them beside the release cells that they drive"

# Place the new cells among the locked release cells, then legalize them
#
# From their starts the placer spreads each group into the room round it, which keeps
# connected cells together. Legalized straight from their starts, a group of 290 cells
# stacked at one point was strewn over 200 um of the street in no order, and the detailed
# router then met 11,909 violations there. The cells that start beside release cells stay
# there: moved by the placer, the old nets grew to reach them and three release drivers went
# over the slew limit.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
dict for {inst place} $pinned { $inst setPlacementStatus LOCKED }
global_placement -skip_initial_place -skip_io -density $crack_eco_density
dict for {inst place} $pinned { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
set farthest 0.0
foreach inst $new_insts {
    lassign [dict get $places $inst] x y
    lassign [$inst getLocation] px py
    set farthest [expr {max($farthest, hypot($px - $x, $py - $y) / $dbu)}]
}
puts [format "crack_eco: new cells legalized at most %.1f um from their start" $farthest]

# Clock the new registers from leaf buffers of their own
#
# The walk registers and the length limit registers are cut, from west to east, into groups
# of at most this many. Each group gets a copy of the leaf buffer of the strip processor's
# gated clock nearest to it, driven from that buffer's own input net, so that it sits at
# the same depth of the tree. One buffer for all 26 walk registers, which the placer had
# spread over the street, gave their clock pins 276 ps at the typical corner. Added to the
# nearest leaf nets instead, three new sinks a leaf at most, the registers took those
# leaves' clock pins from 0.15 to 0.28 ns at the slow corner, and 12 pins over sign-off's
# 150 ps at the typical one.
set crack_eco_leaf_sinks 7
set gate_net [[[$block findInst u_strip_proc.u_clock_gate.u_cell] findITerm GCLK] getNet]
set leaf_buffers {}
foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_[$gate_net getName]" [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend leaf_buffers [$driver getInst] }
}
if {![llength $leaf_buffers]} { error "crack_eco: no leaf buffer of [$gate_net getName] found" }
proc nearest {inst candidates} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    foreach other $candidates {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}
proc mean_place {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $insts])}] [expr {round($sum_y / [llength $insts])}]]
}
set tracker_flops [lmap flop $walk_flops { if {$flop in $limit_flops} continue; set flop }]
set clock_groups {}
foreach {label flops} [list walk $tracker_flops limit $limit_flops] {
    set flops [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $flops]
    set count [expr {int(ceil([llength $flops] / double($crack_eco_leaf_sinks)))}]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set group 0} {$group < $count} {incr group} {
        lappend clock_groups $label$group [lrange $flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    }
}
set clock_buffers {}
foreach {label flops} $clock_groups {
    set buffer [odb::dbInst_create $block [[lindex $flops 0] getMaster] eco12_probe]
    $buffer setLocation {*}[mean_place $flops]
    set sibling [nearest $buffer $leaf_buffers]
    odb::dbInst_destroy $buffer
    set buffer [odb::dbInst_create $block [$sibling getMaster] eco12_clock_$label]
    $buffer setLocation {*}[mean_place $flops]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block eco12_clock_${label}_leaf]
    $leaf setSigType CLOCK
    foreach iterm [$sibling getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [$buffer findITerm [[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            $pin connect $leaf
        } else {
            $pin connect $net
        }
    }
    foreach flop $flops { [$flop findITerm CLK] connect $leaf }
    dict set new_names [$buffer getName] 1
    lappend clock_buffers $buffer
    puts "crack_eco: [llength $flops] $label registers clocked by [$buffer getName], a copy of leaf buffer [$sibling getName]"
}

# Legalize the leaf buffers among the new cells
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Stitch the new registers into the chain of the nearest core-clock scan flop
#
# They follow that flop in the order of a nearest-neighbour walk from it, and the flop's old
# successor follows the last of them.
set channel [open $release_chains r]
set chain_rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
set chain_flops {}
foreach row $chain_rows {
    lassign [split $row \t] chain position name clock
    if {$clock ne "clk"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "crack_eco: chain flop $name is not in the database" }
    lappend chain_flops $inst
}
set sum_x 0.0
set sum_y 0.0
foreach flop $walk_flops {
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre [odb::dbInst_create $block $flop_master eco12_centre_probe]
$centre setLocation [expr {round($sum_x / [llength $walk_flops])}] [expr {round($sum_y / [llength $walk_flops])}]
set host [nearest $centre $chain_flops]
odb::dbInst_destroy $centre
set host_name [$host getName]
set host_chain ""
set successor_name ""
foreach row $chain_rows {
    lassign [split $row \t] chain position name clock
    if {$name eq $host_name} {
        set host_chain $chain
        set host_position $position
    } elseif {$host_chain ne "" && $chain == $host_chain && $position == $host_position + 1} {
        set successor_name $name
    }
}
if {$host_chain eq ""} { error "crack_eco: $host_name is in no chain" }
set order {}
set left $walk_flops
set here $host
while {[llength $left]} {
    set next [nearest $here $left]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set here $next
}
set shift_net [[$host findITerm Q] getNet]
if {$successor_name ne ""} {
    set successor_pin [[$block findInst $successor_name] findITerm SCD]
    set shift_net [$successor_pin getNet]
}
set enable_net [[$host findITerm SCE] getNet]
foreach flop $order {
    [$flop findITerm SCD] connect $shift_net
    [$flop findITerm SCE] connect $enable_net
    set shift_net [[$flop findITerm Q] getNet]
}
if {$successor_name ne ""} {
    $successor_pin disconnect
    $successor_pin connect $shift_net
} else {
    set port [$block findBTerm "scan_out\[$host_chain\]"]
    $port disconnect
    $port connect $shift_net
}

# Write the chains with the new registers in place
set channel [open $flow_dir/scan_chains.tsv w]
puts $channel "chain\tposition\tinstance\tclock"
set shift 0
foreach row $chain_rows {
    lassign [split $row \t] chain position name clock
    if {$chain == $host_chain && $position > $host_position} { incr position [llength $order] }
    puts $channel [join [list $chain $position $name $clock] \t]
    if {$chain == $host_chain && $position == $host_position} {
        foreach flop $order {
            incr shift
            puts $channel [join [list $chain [expr {$host_position + $shift}] [$flop getName] clk] \t]
        }
    }
}
close $channel
puts "crack_eco: [llength $order] new registers stitched into chain $host_chain after $host_name"

# Keep every release cell and every net that the change did not touch out of the repairs
#
# The repairs then size and buffer only the change, so that no release cell is resized or
# moved. The marks are taken off again before the database is written.
set change_names {}
foreach inst [$block getInsts] {
    if {![dict exists $states_before [$inst getName]]} { dict set change_names [$inst getName] 1 }
}
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $change_names [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend held_insts $inst
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set touched 0
    foreach iterm [$net getITerms] {
        if {[dict exists $change_names [[$iterm getInst] getName]]} {
            set touched 1
            break
        }
    }
    if {$touched} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "crack_eco: [llength $held_insts] release cells and [llength $held_nets] nets held for the repairs"

# Buffer and size the change on the draft of the incremental route, then legalize what it added
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set locked {}
foreach inst $held_insts {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Route the touched nets
clear_changed_wires $block $states_before crack_eco
eco_route 3

# Repair on the extracted wires, giving back the setup that the change took
#
# Hold is repaired to 0.05 ns only. The release's own paths lie at 0.08 to 0.11 ns on
# this extraction, and a repair to the flow's 0.1 ns changed 1,176 cells across the block.
# The repair takes only pins whose driver the change may resize, and the release cells are
# locked through it: with only the marks, its legalization moved nine of them by up to
# 12 um. A release net over a limit, which the router lengthened round the new wires, may
# take a buffer, but its driver keeps its size. Rounds go on while a pin is over a limit,
# so that the release's ECO stage after this one finds none, or while setup is short of
# the release's or the global-route checkpoint's margin, whichever is less. Its own repair resizes
# release drivers too, and it resized seven when two of the change's nets were left up to
# 5% over the slew limit.
set crack_eco_hold_margin 0.05
set crack_eco_rounds 4
set setup_target [expr {min($setup_release, $setup_margin_global_route * $core_period)}]
set margins [dict create slew $eco_slew_margin capacitance $eco_cap_margin fanout 0]
for {set round 1} {$round <= $crack_eco_rounds} {incr round} {
    read_extraction crack_eco_routed
    set targets [limit_violators $margins $flow_dir/crack_eco.targets_$round.rpt crack_eco]
    set over [llength [lmap row $targets { if {[lindex $row 5] >= 0} continue; set row }]]
    puts [format "crack_eco: round %d, %d pin checks within the margins, %d over a limit, setup %.3f ns, hold %.3f ns" \
        $round [llength $targets] $over [worst_slack -max] [worst_slack -min]]
    if {$round == 1} {
        report_checks -path_delay max -format end -group_path_count 10 > $flow_dir/crack_eco_routed.setup.rpt
        report_checks -path_delay min -format end -group_path_count 10 > $flow_dir/crack_eco_routed.hold.rpt
    } elseif {!$over && [worst_slack -max] >= $setup_target} {
        break
    }
    set freed 0
    set targets [lmap row $targets {
        set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $row 2]]]
        if {$net eq ""} continue
        set db_net [sta::sta_to_db_net $net]
        if {[lindex $row 5] < 0 && [$db_net isDoNotTouch]} {
            $db_net setDoNotTouch 0
            incr freed
        }
        set driver [$db_net getFirstOutput]
        if {[$db_net isDoNotTouch] || $driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
        set row
    }]
    if {$freed} { puts "crack_eco: $freed release nets over a limit opened to buffering" }
    set locked {}
    foreach inst $held_insts {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    repair_on_wires $block $targets $eco_slew_margin $eco_cap_margin $setup_release \
        [expr {min($hold_release, $crack_eco_hold_margin)}] crack_eco_repair
    foreach inst $locked { $inst setPlacementStatus PLACED }
    eco_route 3
}
if {$round > $crack_eco_rounds} {
    read_extraction crack_eco_routed
    set over [llength [lmap row [limit_violators $margins $flow_dir/crack_eco.left.rpt crack_eco] {
        if {[lindex $row 5] >= 0} continue
        set row
    }]]
    puts "crack_eco: $over pin checks over a limit after $crack_eco_rounds rounds"
}

# Repair antennas that the new wires break, and route again
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
    set antenna_nets [check_antennas -report_file $flow_dir/crack_eco_antenna.rpt]
    puts "crack_eco: $antenna_nets nets break the antenna rules after routing round $round"
    if {!$antenna_nets} break

    # Let the repair put diodes on release nets too, which the router may have moved
    set channel [open $flow_dir/crack_eco_antenna.rpt r]
    foreach {whole name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { $net setDoNotTouch 0 }
    }
    close $channel
    repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_ratio_margin
    eco_route 3
}
filler_placement $fill_cells

# Take the marks off, and write the changed layout for the release's repair stage
foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
write_db $flow_dir/8_route_detail.odb
write_def $flow_dir/8_route_detail.def
