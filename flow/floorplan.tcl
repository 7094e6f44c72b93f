# Floorplan of edc

source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the SRAMs by master and instance name
proc macro_named {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] macros match $pattern" }
    return [lindex $found 0]
}

# Take the arrangement of the SRAMs
#
# Each row runs from the south edge up and lists its four slots from west to east, "-" for
# the free slot. A row's port 0 edge (din0, dout0, mask and port 0 address, the macro's
# south edge unturned) faces up or down. Bands are named from the south: edge_south, back_south,
# street, back_north, edge_north.
set arrangement [dict get $floorplan_arrangements $floorplan_arrangement]
set rows [dict get $arrangement rows]
if {[dict exists $arrangement utilization] && ![info exists ::env(FLOORPLAN_UTILIZATION)]} {
    set target_utilization [dict get $arrangement utilization]
}
if {[dict exists $arrangement gap_row_least]} { set gap_row_least [dict get $arrangement gap_row_least] }
set placed_macros {}
set row_index 0
foreach {port0_faces slots} $rows {
    incr row_index
    set column 0
    foreach pattern $slots {
        incr column
        if {$pattern eq "-"} continue
        set inst [macro_named *$pattern]
        dict set placed_macros [$inst getName] [list $row_index $column $port0_faces]
    }
}
set macro_count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macro_count } }
if {$macro_count != [dict size $placed_macros]} {
    error "floorplan: $macro_count macros in the netlist, [dict size $placed_macros] in the arrangement"
}

# Take the slot size from the 512x32 SRAM
set wide_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set slot_width [expr {[$wide_master getWidth] / double($dbu)}]
set slot_height [expr {[$wide_master getHeight] / double($dbu)}]

# Add up the cell area as it will be after the scan swap
set scan_twin [dict create {*}$kit_scan_pairs]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size the placeable area, the core less the macros and their halos, so that cells and taps fill it to the target
#
# Taps stand one per two tap distances in every row, which fixes their share of a row.
set tap [[ord::get_db] findMaster $tap_master]
set tap_share [expr {[$tap getWidth] / double($dbu) / (2.0 * $tap_distance)}]
set placeable_needed [expr {$cell_area / ($target_utilization - $tap_share)}]

# Place the columns from the gaps of the arrangement
set site_width 0.46
set row_height 2.72
set gaps [dict get $arrangement gaps]
set core_x0 [expr {ceil($die_margin_x / $site_width) * $site_width}]
set column_x0s {}
set x [expr {$core_x0 + [lindex $gaps 0]}]
for {set column 1} {$column <= 4} {incr column} {
    set x [expr {round($x / $site_width) * $site_width}]
    lappend column_x0s $x
    set x [expr {$x + $slot_width + [lindex $gaps $column]}]
}
set core_x1 [expr {ceil($x / $site_width) * $site_width}]
set core_width [expr {$core_x1 - $core_x0}]

# Keep every SRAM top edge 0.8 um above a multiple of 6.9 um
#
# Columns of these macros routed cleanly at that offset. A band between two rows is then a
# whole number of 6.9 um steps less the 2.54 um by which the macro height exceeds 60 steps.
set core_y0 [expr {ceil($die_margin_y / $row_height) * $row_height}]
proc grid_offset {y} { expr {fmod($y - $::macro_top_offset + 1000 * $::macro_grid_pitch, $::macro_grid_pitch)} }
proc band_height {least} {
    set excess [expr {fmod($::slot_height, $::macro_grid_pitch)}]
    expr {ceil(($least + $excess) / $::macro_grid_pitch) * $::macro_grid_pitch - $excess}
}

# Lay out die, rows and SRAMs for a set of band heights, and return the area left to the rows
proc lay_out {bands} {
    global core_x0 core_y0 core_x1 core_y1 die_x1 die_y1 band_y0s slot_width slot_height column_x0s
    global site_width row_height dbu block site macro_halo placed_macros die_margin_x die_margin_y
    lassign $bands edge_south back_south street back_north edge_north
    set first_top [expr {$core_y0 + $edge_south + $slot_height}]
    set first_top [expr {$first_top + fmod($::macro_grid_pitch - [grid_offset $first_top], $::macro_grid_pitch)}]
    set row_tops [list $first_top]
    foreach band [list $back_south $street $back_north] {
        lappend row_tops [expr {[lindex $row_tops end] + $band + $slot_height}]
    }
    set core_y1 [expr {[lindex $row_tops end] + $edge_north}]
    set core_y1 [expr {$core_y0 + ceil(($core_y1 - $core_y0) / $row_height) * $row_height}]
    set die_x1 [expr {$core_x1 + $core_x0}]
    set die_y1 [expr {$core_y1 + $core_y0}]
    initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site

    # Face the port 0 edge as the row asks, with alternate columns mirrored so that neighbours
    # face each other with like edges
    set band_y0s {}
    set previous_top $core_y0
    foreach top $row_tops {
        lappend band_y0s $previous_top
        set previous_top $top
    }
    lappend band_y0s $previous_top
    set orientations [dict get $::arrangement orientations]
    foreach {name slot} $placed_macros {
        lassign $slot row column port0_faces
        set inst [$block findInst $name]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set x [lindex $column_x0s [expr {$column - 1}]]
        if {$width < $slot_width && $column > 2} {
            # Align a narrow macro with the east side of its slot in the east half
            set x [expr {$x + $slot_width - $width}]
        }
        set x [expr {round($x / $site_width) * $site_width}]
        set y [expr {round(([lindex $row_tops [expr {$row - 1}]] - $height) * 200) / 200.0}]
        set orient [dict get [dict get $orientations $port0_faces] $column]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

    # Leave the column gaps to routing
    #
    # Cells placed in a gap reach the rest of their logic only over the macros' blocked layers,
    # so their wires ran round the macros and overflowed the gaps (trial bo40).
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $::gap_row_least * $dbu} { odb::dbRow_destroy $row }
    }

    # Count the core less the macros and their halos
    set area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {max($core_x0, [$box xMin] / double($dbu) - $macro_halo)}]
        set y0 [expr {max($core_y0, [$box yMin] / double($dbu) - $macro_halo)}]
        set x1 [expr {min($core_x1, [$box xMax] / double($dbu) + $macro_halo)}]
        set y1 [expr {min($core_y1, [$box yMax] / double($dbu) + $macro_halo)}]
        set area [expr {$area - ($x1 - $x0) * ($y1 - $y0)}]
    }
    return $area
}

# Grow the bands from their least heights, in whole steps by their shares, to the placeable area needed
set least_bands [dict get $arrangement least_bands]
set band_shares [dict get $arrangement band_shares]
set steps 0
while 1 {
    set bands {}
    foreach least $least_bands share $band_shares {
        lappend bands [band_height [expr {$least + $share * $steps * $macro_grid_pitch}]]
    }
    set placeable [lay_out $bands]
    if {$placeable >= $placeable_needed || $steps > 400} break
    incr steps
}
source $kit_dir/tracks.tcl
puts [format "floorplan: arrangement %s, cells %.0f um2 after scan swap, placeable area %.0f um2 for %.0f needed" \
    $floorplan_arrangement $cell_area $placeable $placeable_needed]
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2, ratio %.3f), bands %s um from the south, gaps %s um from the west" \
    $die_x1 $die_y1 [expr {$die_x1 * $die_y1 / 1e6}] [expr {$die_x1 / $die_y1}] \
    [join [lmap band $bands { format %.2f $band }] " "] [join [lmap gap $gaps { format %.2f $gap }] " "]]
foreach {name slot} $placed_macros {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts [format "floorplan: %-32s R%d C%d %-5s at (%.3f, %.3f), top edge %.3f" $name {*}[lrange $slot 0 1] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep placement out of the mouths where the column gaps open into the bands
#
# These are the few places where buses turn round the macros, and a full mouth stops global
# routing. The blockages are soft, so repair buffers may still go there. An arrangement with
# gaps_blocked blocks each gap over the whole height of the row too, so that the gaps' tracks
# carry the crossings and not the wires of logic placed in them (run fc-1), while clock
# buffers still find rows beside the SRAM clock pins that face the gaps (run fc-2).
set mouths {}
foreach gap_index {1 2 3} {
    set x0 [expr {[lindex $column_x0s [expr {$gap_index - 1}]] + $slot_width}]
    set x1 [lindex $column_x0s $gap_index]
    if {$x1 - $x0 < 2 * $macro_halo + 1.0} continue
    for {set row 1} {$row <= 4} {incr row} {
        set bottom [expr {[lindex $band_y0s $row] - $slot_height}]
        set top [lindex $band_y0s $row]
        if {[dict exists $arrangement mouth_corner]} {
            # Keep the SRAM corners at the mouth clear too, where the gap's wires turn past
            # the SRAMs' control pins (run fc-5 left its last router violations there)
            set corner [dict get $arrangement mouth_corner]
            lappend mouths [list [expr {$x0 - $corner}] [expr {$bottom - $mouth_depth}] [expr {$x1 + $corner}] $bottom]
            lappend mouths [list [expr {$x0 - $corner}] $top [expr {$x1 + $corner}] [expr {$top + $mouth_depth}]]
        }
        if {[dict exists $arrangement gaps_blocked] && [dict get $arrangement gaps_blocked]} {
            lappend mouths [list $x0 [expr {$bottom - $mouth_depth}] $x1 [expr {$top + $mouth_depth}]]
            continue
        }
        lappend mouths [list $x0 [expr {$bottom - $mouth_depth}] $x1 [expr {$bottom + $mouth_depth}]]
        lappend mouths [list $x0 [expr {$top - $mouth_depth}] $x1 [expr {$top + $mouth_depth}]]
    }
}
foreach box $mouths {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}

# Place the pins by interface and edge
#
# Pixel input on the west edge and records on the east edge, both at the street; the
# register port on the north edge above columns 3 and 4, or over the column gap that the
# arrangement names; clock, resets and test on the south edge, with clk at the middle of
# the die.
set street_y0 [lindex $band_y0s 2]
set street_y1 [expr {$street_y0 + [lindex $bands 2]}]
set street_region "[format %.2f [expr {$street_y0 + 5}]]-[format %.2f [expr {$street_y1 - 5}]]"
set north_region "[format %.2f [lindex $column_x0s 2]]-[format %.2f $core_x1]"
if {[dict exists $arrangement register_gap]} {
    # Put the register port over one column gap, so that its nets drop straight down it
    set gap_index [dict get $arrangement register_gap]
    set gap_x0 [expr {[lindex $column_x0s [expr {$gap_index - 1}]] + $slot_width}]
    set gap_x1 [lindex $column_x0s $gap_index]
    set north_region "[format %.2f [expr {$gap_x0 + 5}]]-[format %.2f [expr {$gap_x1 - 5}]]"
}
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set gap2_x0 [expr {[lindex $column_x0s 1] + $slot_width}]
set gap2_x1 [lindex $column_x0s 2]
set clock_x0 [expr {max($middle - 40, $gap2_x0 + 5)}]
set clock_x1 [expr {min($middle + 40, $gap2_x1 - 5)}]
set clock_region "[format %.2f $clock_x0]-[format %.2f $clock_x1]"
set south_region "[format %.2f [expr {$core_x0 + $slot_width}]]-[format %.2f [expr {$core_x1 - $slot_width}]]"
set_io_pin_constraint -region left:$street_region -pin_names [get_ports {pix_*}]
set_io_pin_constraint -region right:$street_region -pin_names [get_ports {rec_*}]
set_io_pin_constraint -region top:$north_region -pin_names [get_ports {reg_*}]
set_io_pin_constraint -region bottom:$clock_region -pin_names [get_ports clk]
set_io_pin_constraint -region bottom:$south_region -pin_names [get_ports {rst_n scan_en test_mode scan_in[*] scan_out[*]}]
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 10 -min_distance 1 -min_distance_in_tracks

# Save the floorplan
write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
