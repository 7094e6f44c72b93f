# Floorplan and scan checks
#
# Run as: openroad -no_init -exit checks/floorplan/check.tcl, with
#   CHECK_DEF      the DEF to check (the scan-inserted floorplan or the placed design)
#   CHECK_STAGE    floorplan or placed
#   CHECK_CHAINS   the scan chain list of the flow (placed stage only)
#   CHECK_SELFTEST 1 to damage the design in memory and expect every check to catch it

source flow/settings.tcl
set stage $::env(CHECK_STAGE)
set selftest [expr {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST)}]
read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit_dir/sky130_fd_sc_hd.lef
foreach master $sram_masters {
    read_lef $kit_dir/sram/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

# Read the open items, so that a listed miss is printed as pending and does not fail
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(floorplan_\S+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $channel
}

proc figure {name value limit passed} {
    set verdict [expr {$passed ? "pass" : "FAIL"}]
    if {!$passed && !$::selftest && "floorplan_$name" in $::pending} {
        set verdict "FAIL (pending)"
        set passed 1
    }
    puts [format "floorplan-check: %-34s %-14s limit %-22s %s" $name $value $limit $verdict]
    if {!$passed} {
        incr ::failures
        lappend ::failed_names $name
    }
}

proc microns {value} { expr {$value / $::dbu} }

# Sort the instances into SRAMs, taps and other standard cells
proc survey {} {
    set ::macros {}
    set ::cells {}
    set ::taps {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend ::macros $inst
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            lappend ::taps $inst
        } elseif {[$master getType] ni {CORE_SPACER}} {
            lappend ::cells $inst
        }
    }
}

proc area_of {insts} {
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $total
}

# Check utilization over the core less the SRAMs and a halo round each
proc check_utilization {} {
    set core [$::block getCoreArea]
    set core_x0 [microns [$core xMin]]
    set core_y0 [microns [$core yMin]]
    set core_x1 [microns [$core xMax]]
    set core_y1 [microns [$core yMax]]
    set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
    foreach inst $::macros {
        set box [$inst getBBox]
        set x0 [expr {max($core_x0, [microns [$box xMin]] - $::macro_halo)}]
        set y0 [expr {max($core_y0, [microns [$box yMin]] - $::macro_halo)}]
        set x1 [expr {min($core_x1, [microns [$box xMax]] + $::macro_halo)}]
        set y1 [expr {min($core_y1, [microns [$box yMax]] + $::macro_halo)}]
        set free [expr {$free - ($x1 - $x0) * ($y1 - $y0)}]
    }
    set used [expr {100.0 * ([area_of $::cells] + [area_of $::taps]) / $free}]
    if {$::stage eq "floorplan"} {
        # Hold the specification's 55%, whatever the flow's own setting
        figure starting_utilization_pct [format %.1f $used] "55 +- 2" [expr {abs($used - 55.0) <= 2.0}]
    } else {
        figure placed_utilization_pct [format %.1f $used] "<= 70" [expr {$used <= 70.0}]
    }
}

# Check the die size and shape
proc check_die {} {
    set die [$::block getDieArea]
    set width [microns [expr {[$die xMax] - [$die xMin]}]]
    set height [microns [expr {[$die yMax] - [$die yMin]}]]
    set area [expr {$width * $height / 1e6}]
    figure die_area_mm2 [format %.3f $area] "<= 7.0" [expr {$area <= 7.0}]
    set ratio [expr {$width / $height}]
    figure die_aspect_ratio [format %.3f $ratio] "1.4 +- 0.1" [expr {abs($ratio - $::aspect_ratio) <= 0.1}]
}

# Check the SRAM grid: count, orientation, rows, columns, top edges and gaps
proc check_macros {} {
    figure macro_count [llength $::macros] "== 15" [expr {[llength $::macros] == 15}]
    set core [$::block getCoreArea]
    set bad_orient 0
    set bad_status 0
    set off_grid 0
    set outside 0
    set tops {}
    set lefts {}
    foreach inst $::macros {
        if {[$inst getOrient] ni {R0 MY R180 MX}} { incr bad_orient }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr bad_status }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { incr outside }
        set top [microns [$box yMax]]
        set offset [expr {fmod($top, $::macro_grid_pitch)}]
        if {abs($offset - $::macro_top_offset) > 0.3} { incr off_grid }
        lappend tops [format %.2f $top]
        lappend lefts [microns [$box xMin]]
    }
    figure macro_orientation_not_N_FN_S_FS $bad_orient "== 0" [expr {$bad_orient == 0}]
    figure macro_not_fixed $bad_status "== 0" [expr {$bad_status == 0}]
    figure macro_outside_core $outside "== 0" [expr {$outside == 0}]
    figure macro_top_edge_off_6.9um_grid $off_grid "== 0 (0.8 +- 0.3)" [expr {$off_grid == 0}]
    set rows [llength [lsort -unique $tops]]
    figure macro_rows $rows "== 4" [expr {$rows == 4}]

    # Check the slots of the line buffers, strips and record queue by name, as the flow's arrangement gives them
    set arrangement [dict get $::floorplan_arrangements $::floorplan_arrangement]
    set expected {}
    set row 0
    foreach {faces slots} [dict get $arrangement rows] {
        incr row
        set column 0
        foreach name $slots {
            incr column
            if {$name ne "-"} { lappend expected $name $row $column }
        }
    }
    set row_tops [lsort -real -unique $tops]
    set die_width [microns [[$::block getDieArea] xMax]]
    set misplaced 0
    foreach {name row column} $expected {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { incr misplaced; continue }
        set box [$inst getBBox]
        set found_row [expr {[lsearch $row_tops [format %.2f [microns [$box yMax]]]] + 1}]
        set found_column [expr {int([microns [$box xMax]] / ($die_width / 4.0)) + 1}]
        if {$found_row != $row || $found_column != $column} { incr misplaced }
    }
    if {[llength $expected] != 45} { incr misplaced }
    figure macro_not_in_its_grid_slot $misplaced "== 0" [expr {$misplaced == 0}]

    # Check the column gaps between neighbouring macros of a row against the arrangement's
    # least gap
    #
    # Each macro's neighbour is the nearest macro to its east with the same top edge. A
    # floorplan with four columns has neighbours in every row, so none found fails.
    set least ""
    foreach first $::macros {
        set a [$first getBBox]
        set nearest ""
        foreach second $::macros {
            set b [$second getBBox]
            if {[$a yMax] != [$b yMax] || [$b xMin] < [$a xMax] || $second eq $first} continue
            set gap [microns [expr {[$b xMin] - [$a xMax]}]]
            if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
        }
        if {$nearest ne "" && ($least eq "" || $nearest < $least)} { set least $nearest }
    }
    set planned [tcl::mathfunc::min {*}[lrange [dict get $arrangement gaps] 1 3]]
    if {$least eq ""} {
        figure macro_column_gap_um none ">= [format %.2f [expr {$planned - 0.5}]]" 0
        return
    }
    figure macro_column_gap_um [format %.2f $least] ">= [format %.2f [expr {$planned - 0.5}]]" [expr {$least >= $planned - 0.5}]
}

# Check that no standard cell lies within an SRAM's halo
#
# Cells are binned by column of 50 um first, so each halo is compared with nearby cells only.
proc check_halos {} {
    set halo [expr {round($::macro_halo * $::dbu)}]
    set bin [expr {round(50 * $::dbu)}]
    set bins {}
    foreach inst [concat $::cells $::taps] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend bins [expr {[$box xMin] / $bin}] $box
    }
    set intruders 0
    foreach macro $::macros {
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        for {set column [expr {$x0 / $bin - 1}]} {$column <= $x1 / $bin} {incr column} {
            if {![dict exists $bins $column]} continue
            foreach cell [dict get $bins $column] {
                if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} { incr intruders }
            }
        }
    }
    figure cells_inside_macro_halo $intruders "== 0" [expr {$intruders == 0}]
}

# Check that each interface's pins lie on its edge and on a signal layer
proc check_pins {} {
    set die [$::block getDieArea]

    # Take the street as the space between rows R2 and R3, and the columns from the SRAMs' places
    set tops {}
    set column_edges {}
    set die_width [microns [$die xMax]]
    foreach inst $::macros {
        set box [$inst getBBox]
        lappend tops [$box yMax]
        set column [expr {int([microns [$box xMax]] / ($die_width / 4.0)) + 1}]
        dict lappend column_edges $column [$box xMin] [$box xMax]
    }
    set row_tops [lsort -integer -unique $tops]
    set street_y0 [lindex $row_tops 1]
    set street_y1 [$die yMax]
    foreach inst $::macros {
        set box [$inst getBBox]
        if {[$box yMax] == [lindex $row_tops 2] && [$box yMin] < $street_y1} { set street_y1 [$box yMin] }
    }
    set column2_x1 [tcl::mathfunc::max {*}[dict get $column_edges 2]]
    set strip_x0 [tcl::mathfunc::min {*}[dict get $column_edges 3]]
    set buffer_x1 $column2_x1

    set wrong_side 0
    set wrong_layer 0
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni {met1 met2 met3 met4}} { incr wrong_layer }
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set side [expr {$x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" : $y <= [$die yMin] + 1000 ? "south" : $y >= [$die yMax] - 1000 ? "north" : "inside"}]
                set ok 0
                switch -glob -- $name {
                    pix_* { set ok [expr {$side eq "west" && $y > $street_y0 && $y < $street_y1}] }
                    rec_* { set ok [expr {$side eq "east" && $y > $street_y0 && $y < $street_y1}] }
                    reg_* { set ok [expr {$side eq "north"}] }
                    clk { set ok [expr {$side eq "south" && $x >= $buffer_x1 && $x <= $strip_x0}] }
                    default { set ok [expr {$side eq "south"}] }
                }
                if {!$ok} { incr wrong_side }
            }
        }
    }
    figure pins_off_their_edge $wrong_side "== 0" [expr {$wrong_side == 0}]
    figure pins_off_met1_to_met4 $wrong_layer "== 0" [expr {$wrong_layer == 0}]
}

# Check that the flow routes signals on met1 to met4 only
proc check_layers {} {
    figure signal_layers $::signal_layers "met1-met4" [expr {$::signal_layers eq "met1-met4"}]
    set high 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set on_met5 0
        $paths begin $wire
        while {!$on_met5 && [$paths getNextPath $path]} {
            if {[[$path cget -layer] getName] eq "met5"} { set on_met5 1 }
            while {!$on_met5 && [$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set layer [$via getTopLayer]
                } else {
                    set layer [$path_shape cget -layer]
                }
                if {[$layer getName] eq "met5"} { set on_met5 1 }
            }
        }
        incr high $on_met5
    }
    figure signal_nets_on_met5 $high "== 0" [expr {$high == 0}]
}

# Trace a clock pin back through buffers and clock gates to its port
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|buf|clkinv|inv|bufinv|clkdlybuf4s\d+)_} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {__s?dlclkp_} $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            return ""
        }
    }
    return ""
}

# Trace an input pin back through buffers and inverters to the flop or port that drives it
proc scan_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {__(buf|inv|bufbuf|bufinv|clkbuf|clkinv|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_} [[$inst getMaster] getName]]} { return [$inst getName] }
        set iterm [$inst findITerm A]
    }
    return ""
}

# Check the scan chains: count, clock domain, order, ends and enable tree
proc check_chains {} {
    set channel [open $::env(CHECK_CHAINS) r]
    gets $channel
    set chains {}
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] chain position name
        dict lappend chains $chain $name
    }
    close $channel
    figure scan_chain_count [dict size $chains] "== 16" [expr {[dict size $chains] == 16}]

    # Count the spare flops apart, since they stay out of the chains with every input tied
    set scan_flops 0
    set spare_flops 0
    set spare_flops_live 0
    foreach inst $::cells {
        if {[$inst findITerm SCD] eq "NULL"} continue
        if {![string match $::spare_prefix* [$inst getName]]} { incr scan_flops; continue }
        incr spare_flops
        foreach pin {CLK D SCD SCE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || ![string match $::spare_prefix*_lo [$net getName]]} { incr spare_flops_live; break }
        }
    }
    figure spare_flops_not_tied $spare_flops_live "== 0" [expr {$spare_flops_live == 0}]
    set listed 0
    dict for {chain names} $chains { incr listed [llength $names] }
    figure scan_flops_outside_chains [expr {$scan_flops - $listed}] "== 0" [expr {$scan_flops == $listed}]

    set mixed 0
    set broken 0
    set first_stage_ends 0
    dict for {chain names} $chains {
        set wanted [expr {$chain == 15 ? "reg_clk" : "clk"}]
        set previous "scan_in\[$chain\]"
        foreach name $names {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { incr broken; continue }
            if {[clock_source [$inst findITerm CLK]] ne $wanted} { incr mixed }
            if {[scan_source [$inst findITerm SCD]] ne $previous} { incr broken }
            set previous $name
        }
        set output [[$::block findBTerm "scan_out\[$chain\]"] getNet]
        set driver ""
        foreach iterm [$output getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || ([$driver getInst] ne [$::block findInst $previous] && [scan_source [[$driver getInst] findITerm A]] ne $previous)} { incr broken }
        if {[regexp {\.stage1(\\\[\d+\\\])?\$} [lindex $names end]]} { incr first_stage_ends }
    }
    figure scan_flops_off_their_clock $mixed "== 0" [expr {$mixed == 0}]
    figure scan_links_not_as_listed $broken "== 0" [expr {$broken == 0}]
    figure chains_ending_on_sync_stage1 $first_stage_ends "== 0" [expr {$first_stage_ends == 0}]

    set enable_loads [llength [[[$::block findBTerm scan_en] getNet] getITerms]]
    figure scan_en_port_fanout $enable_loads "<= 32 (buffered)" [expr {$enable_loads <= 32}]
}

proc check_all {} {
    set ::failures 0
    set ::failed_names {}
    survey
    check_utilization
    check_die
    check_macros
    check_pins
    check_layers
    if {$::stage eq "placed"} {
        check_halos
        check_chains
    }
    return $::failures
}

if {!$selftest} {
    if {[check_all]} {
        puts "floorplan-check: $failures checks failed"
        exit 1
    }
    puts "floorplan-check: all checks passed"
    exit 0
}

# Damage the design in memory, one fault at a time, and expect a figure that passed to fail
#
# The figures that miss on the undamaged design are left out, so that a known miss
# cannot count as a catch.
set caught 0
set faults 0
check_all
set clean_failures $failed_names
puts "floorplan-check: self-test, failing without a fault: [join $clean_failures {, }]"
proc expect_failure {fault {figure ""}} {
    incr ::faults
    puts "floorplan-check: self-test, $fault"
    check_all
    set new_failures [lmap name $::failed_names { if {$name in $::clean_failures} continue; set name }]
    if {$figure ne "" && $figure ni $new_failures} {
        puts "floorplan-check: self-test missed: $fault, which $figure did not fail"
    } elseif {[llength $new_failures]} {
        puts "floorplan-check: self-test, caught by [join $new_failures {, }]"
        incr ::caught
    } else {
        puts "floorplan-check: self-test missed: $fault"
    }
}

set victim [$block findInst u_strip_store.u_b3.u_macro]
set orient [$victim getOrient]
set status [$victim getPlacementStatus]
$victim setPlacementStatus PLACED
$victim setOrient R90
expect_failure "an SRAM turned by 90 degrees"
$victim setOrient $orient

lassign [$victim getLocation] x y
$victim setLocation $x [expr {$y + 2000}]
expect_failure "an SRAM moved 2 um off the 6.9 um grid"
$victim setLocation $x $y
$victim setPlacementStatus $status

# Move the east SRAM of the narrowest column gap 20 um west, into the gap
set narrowest ""
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        set b [$second getBBox]
        if {[$a yMax] != [$b yMax] || [$b xMin] < [$a xMax] || $second eq $first} continue
        set gap [expr {[$b xMin] - [$a xMax]}]
        if {$narrowest eq "" || $gap < [lindex $narrowest 0]} { set narrowest [list $gap $second] }
    }
}
set mover [lindex $narrowest 1]
set status [$mover getPlacementStatus]
lassign [$mover getLocation] x y
$mover setPlacementStatus PLACED
$mover setLocation [expr {$x - round(20 * $dbu)}] $y
expect_failure "SRAM [$mover getName] moved 20 um into the column gap west of it" macro_column_gap_um
$mover setLocation $x $y
$mover setPlacementStatus $status

set pin [lindex [[$block findBTerm pix_tvalid] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set die [$block getDieArea]
set original [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
odb::dbBox_destroy $shape
set shape [odb::dbBox_create $pin $layer [expr {[$die xMax] - 300}] 1000000 [$die xMax] 1000300]
expect_failure "a pixel pin on the east edge"
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer {*}$original

if {$stage eq "placed"} {
    set cell [lindex $cells 0]
    lassign [$cell getLocation] x y
    set box [$victim getBBox]
    $cell setLocation [expr {[$box xMin] - 2000}] [$box yMin]
    expect_failure "a cell inside an SRAM halo"
    $cell setLocation $x $y
}

if {$stage eq "placed"} {
    set channel [open $::env(CHECK_CHAINS) r]
    gets $channel
    gets $channel line
    gets $channel line
    close $channel
    set link [[$block findInst [lindex [split $line \t] 2]] findITerm SCD]
    set net [$link getNet]
    $link connect [[$block findBTerm scan_en] getNet]
    expect_failure "a scan link taken from the scan enable"
    $link connect $net
}

# Draw a new signal net on met5
set net [odb::dbNet_create $block selftest_met5_net]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer met5] ROUTED
$encoder addPoint 1000000 1000000
$encoder addPoint 1100000 1000000
$encoder end
expect_failure "a signal net drawn on met5"
odb::dbNet_destroy $net

# Add cells of 1.5 mm2 in all, so that they crowd the core
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_4]
set added {}
set count [expr {int(1.5e6 / ([microns [$master getWidth]] * [microns [$master getHeight]]))}]
for {set index 0} {$index < $count} {incr index} {
    lappend added [odb::dbInst_create $block $master selftest_crowd_$index]
}
expect_failure "1.5 mm2 of cells added"
foreach inst $added { odb::dbInst_destroy $inst }

puts "floorplan-check: self-test caught $caught of $faults faults"
exit [expr {$caught == $faults ? 0 : 1}]
