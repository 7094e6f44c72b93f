# Global placement and scan stitching

set checkpoint_in 3_pdn
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Place once for wire length, to learn where the flops sit
global_placement -density $placement_density

# Sort the flops of each clock into serpentine order over bands of the die
#
# Bands are 40 um high; odd bands run east to west. Cutting this order into equal pieces
# gives chains that each cover one compact part of the die.
set band_height [expr {40 * $dbu}]
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / $::band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Keep each synchronizer's first stage directly ahead of its second stage
#
# A chain may then never end on a first stage, and the first stage drives only the second
# stage's data and scan inputs, so the synchronizer stays clean for the crossing check.
set second_stage {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*\.)stage2(\\\[\d+\\\])?\$} [$inst getName] -> head index]} {
        dict set second_stage "${head}stage1$index" $inst
    }
}
proc with_synchronizers {order} {
    set chained {}
    set following {}
    foreach inst $order {
        set name [$inst getName]
        if {[regexp {^(.*\.)stage2(\\\[\d+\\\])?\$} $name]} continue
        lappend chained $inst
        if {[regexp {^(.*\.)stage1(\\\[\d+\\\])?\$} $name -> head index] && [dict exists $::second_stage "${head}stage1$index"]} {
            lappend chained [dict get $::second_stage "${head}stage1$index"]
        }
    }
    if {[llength $chained] != [llength $order]} { error "place_global: a synchronizer stage has no partner" }
    return $chained
}

# Collect the scan flops of each clock
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { lappend scan_flops $inst }
}
set domain_flops {}
foreach clock {clk reg_clk} {
    set insts [lmap cell [all_registers -clock $clock -cells] { sta::sta_to_db_inst $cell }]
    dict set domain_flops $clock [lmap inst $insts { if {[$inst findITerm SCD] eq "NULL"} continue; set inst }]
}
set counted [expr {[llength [dict get $domain_flops clk]] + [llength [dict get $domain_flops reg_clk]]}]
if {$counted != [llength $scan_flops]} {
    error "place_global: [llength $scan_flops] scan flops, $counted of them clocked by clk or reg_clk"
}

# Cut the core clock's flops into chains 0 to 14, and give reg_clk's chain 15
set core_order [with_synchronizers [serpentine [dict get $domain_flops clk]]]
set chains {}
set start 0
for {set chain 0} {$chain < 15} {incr chain} {
    set end [expr {int(round(($chain + 1) * [llength $core_order] / 15.0)) - 1}]
    if {[regexp {\.stage1(\\\[\d+\\\])?\$} [[lindex $core_order $end] getName]]} { incr end }
    dict set chains $chain [lrange $core_order $start $end]
    set start [expr {$end + 1}]
}
dict set chains 15 [with_synchronizers [serpentine [dict get $domain_flops reg_clk]]]

# Stitch each chain from its scan_in port to its scan_out port
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}
set chain_file [open $flow_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tclock"
set orphans {}
dict for {chain flops} $chains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    set position 0
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [net_of [$inst findITerm Q] "scan_chain_${chain}_$position"]
        puts $chain_file "$chain\t$position\t[$inst getName]\t[expr {$chain == 15 ? "reg_clk" : "clk"}]"
        incr position
    }

    # Hand the tied-off output over to the last flop
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    if {$tied ne "NULL"} {
        $output disconnect
        lappend orphans [$tied getName]
    }
    $output connect $net
    puts "place_global: chain $chain has $position flops"
}
close $chain_file

# Remove the tie-off logic that drove the scan outputs
while {[llength $orphans]} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    if {[llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]} continue
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend orphans [[$pin getNet] getName] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

# Place again from there, driven by timing
global_placement -density $placement_density -timing_driven -skip_initial_place

# Put the spare groups among the placed logic, for legalization to make room round them
source flow/spares.tcl

write_db $flow_dir/4_place_global.odb
write_def $flow_dir/4_place_global.def
