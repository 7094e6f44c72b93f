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

# Assign each SRAM its slot in the grid of four rows and four columns
#
# Rows count from the south edge. Line buffers surround the free slot (row 3, column 2)
# that holds the filter array, strip A and strip B are 2 x 2 clusters in the north-east
# and south-east, and the record queue takes the slot that is left.
set slots {
    u_line_store.u_buf0.u_macro 4 1
    u_line_store.u_buf1.u_macro 4 2
    u_line_store.u_buf2.u_macro 3 1
    u_line_store.u_buf3.u_macro 2 1
    u_line_store.u_buf4.u_macro 2 2
    u_line_store.u_buf5.u_macro 1 1
    u_strip_store.u_a2.u_macro 4 3
    u_strip_store.u_a3.u_macro 4 4
    u_strip_store.u_a0.u_macro 3 3
    u_strip_store.u_a1.u_macro 3 4
    u_strip_store.u_b0.u_macro 2 3
    u_strip_store.u_b1.u_macro 2 4
    u_strip_store.u_b2.u_macro 1 3
    u_strip_store.u_b3.u_macro 1 4
    u_record_queue.u_macro 1 2
}
set placed_macros {}
foreach {pattern row column} $slots {
    set inst [macro_named *$pattern]
    dict set placed_macros [$inst getName] [list $row $column]
}
set macro_count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macro_count } }
if {$macro_count != [dict size $placed_macros]} {
    error "floorplan: $macro_count macros in the netlist, [dict size $placed_macros] in the grid"
}

# Take the slot size from the 512x32 SRAM
set wide_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set slot_width [expr {[$wide_master getWidth] / double($dbu)}]
set slot_height [expr {[$wide_master getHeight] / double($dbu)}]

# Add up the cell area as it will be after the scan swap
set scan_twin [dict create {*}$kit_scan_pairs]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size the placeable area so that cells and taps fill it to the target
#
# Taps stand one per two tap distances in every row, which fixes their share of a row.
set tap [[ord::get_db] findMaster $tap_master]
set tap_share [expr {[$tap getWidth] / double($dbu) / (2.0 * $tap_distance)}]
set placeable_needed [expr {$cell_area / ($target_utilization - $tap_share)}]

# Take the core width from the aspect ratio, but no less than the grid with its least column gaps
set site_width 0.46
set row_height 2.72
set halo_area [expr {$macro_area + $macro_count * 2 * $macro_halo * ($slot_width + $slot_height)}]
set core_width [expr {sqrt(($placeable_needed + $halo_area) * $aspect_ratio)}]
set grid_width [expr {4 * $slot_width + 3 * $column_gap_min}]
if {$core_width < $grid_width} { set core_width $grid_width }
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Put spare width into side channels, or into the gaps where a channel would be too narrow for taps
set side_channel [expr {($core_width - $grid_width) / 2.0}]
if {$side_channel < 14.0} { set side_channel 0.0 }
set column_gap [expr {($core_width - 4 * $slot_width - 2 * $side_channel) / 3.0}]

# Choose the edge channels so that row R1 meets the 6.9 um rule
#
# Every SRAM top edge sits 0.8 um above a multiple of 6.9 um, the offset at which columns of
# these macros routed cleanly. Channels and street keep to heights of whole 6.9 um steps
# less the 2.54 um by which the macro height exceeds 60 of them.
#
# Rows R1 and R4 turn their port 1 read data edge to the die's south and north edges. They
# stand at least an edge channel away from the core boundary, so that the read data pins,
# whose Liberty allows 27.6 fF, get their buffers next to the macro instead of a wire
# round it.
set core_y0 [expr {ceil($die_margin_y / $row_height) * $row_height}]
proc grid_offset {y} { expr {fmod($y - $::macro_top_offset + 1000 * $::macro_grid_pitch, $::macro_grid_pitch)} }
set first_top [expr {$core_y0 + $edge_channel_min + $slot_height}]
set first_top [expr {$first_top + fmod($macro_grid_pitch - [grid_offset $first_top], $macro_grid_pitch)}]
set edge_channel [expr {round(($first_top - $slot_height - $core_y0) * 200) / 200.0}]

# Make each back channel whole 6.9 um steps less the macro's excess over them
set back_channel [expr {ceil(($back_channel_min + fmod($slot_height, $macro_grid_pitch)) / $macro_grid_pitch) * $macro_grid_pitch - fmod($slot_height, $macro_grid_pitch)}]
set core_x0 [expr {ceil($die_margin_x / $site_width) * $site_width}]
set core_x1 [expr {$core_x0 + $core_width}]

# Lay out die, rows and SRAMs for a street height, and return the area left to the rows
#
# North of the street the data edge (the macro's south edge, 72 pins) faces down, south of
# it the macros are turned so that it faces up. Columns 1 and 2, and 3 and 4, face each
# other with their port 0 control edges; the outer columns show the port 1 address edge
# (6 pins) to the die edge.
proc lay_out_grid {street} {
    global core_x0 core_y0 core_x1 core_y1 die_x1 die_y1 street_y0 slot_width slot_height back_channel
    global side_channel column_gap site_width row_height dbu block site macro_halo placed_macros edge_channel
    set core_height [expr {2 * $edge_channel + 4 * $slot_height + 2 * $back_channel + $street}]
    set core_y1 [expr {$core_y0 + ceil($core_height / $row_height) * $row_height}]
    set die_x1 [expr {$core_x1 + $core_x0}]
    set die_y1 [expr {$core_y1 + $core_y0}]
    initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site

    set orient_north {1 MY 2 R0 3 MY 4 R0}
    set orient_south {1 R180 2 MX 3 R180 4 MX}
    set street_y0 [expr {$core_y0 + $edge_channel + 2 * $slot_height + $back_channel}]
    foreach {name slot} $placed_macros {
        lassign $slot row column
        set inst [$block findInst $name]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set x [expr {$core_x0 + $side_channel + ($column - 1) * ($slot_width + $column_gap)}]
        if {$width < $slot_width} {
            # Align a narrow macro with the east side of its slot, toward the record builder
            set x [expr {$x + $slot_width - $width}]
        }
        set x [expr {round($x / $site_width) * $site_width}]
        set top [expr {$core_y0 + $edge_channel + $row * $slot_height + ($row > 1 ? $back_channel : 0) + ($row > 2 ? $street : 0) + ($row > 3 ? $back_channel : 0)}]
        set y [expr {round(($top - $height) * 200) / 200.0}]
        set orient [dict get [expr {$row >= 3 ? $orient_north : $orient_south}] $column]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($dbu * $dbu)}]
    }
    return $area
}

# Start from the least street that holds the edge pins and the strip bank wiring, then widen it by whole steps to the placeable area needed
#
# The pixel and record pins enter at the street on met3, one on every track, with 5 um
# kept clear at each side.
set edge_pins [expr {max([llength [get_ports {pix_*}]], [llength [get_ports {rec_*}]])}]
set pin_street [expr {$edge_pins * 0.68 + 10.0}]
set street [expr {6 * $macro_grid_pitch - fmod($slot_height, $macro_grid_pitch)}]
while {$street < max($pin_street, $street_min)} {
    set street [expr {$street + $macro_grid_pitch}]
}
set placeable [lay_out_grid $street]
set steps [expr {int(ceil(($placeable_needed - $placeable) / ($core_width * $macro_grid_pitch)))}]
if {$steps > 0} {
    set street [expr {$street + $steps * $macro_grid_pitch}]
    set placeable [lay_out_grid $street]
}
source $kit_dir/tracks.tcl
puts [format "floorplan: cells %.0f um2 after scan swap, placeable area %.0f um2 for %.0f needed" $cell_area $placeable $placeable_needed]
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2, ratio %.2f), street %.2f um, column gap %.2f um, back channels %.2f um, edge channels %.2f um" \
    $die_x1 $die_y1 [expr {$die_x1 * $die_y1 / 1e6}] [expr {$die_x1 / $die_y1}] $street $column_gap $back_channel $edge_channel]
foreach {name slot} $placed_macros {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts [format "floorplan: %-32s R%d C%d %-5s at (%.3f, %.3f), top edge %.3f" $name {*}$slot [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep placement out of the channel mouths where the column gaps meet the back channels and the street
#
# These are the few places where buses change direction around the macros, and a full mouth
# stops global routing. The blockages are soft, so repair buffers may still go there.
set gap_x0s {}
for {set gap 0} {$gap < 3} {incr gap} {
    lappend gap_x0s [expr {$core_x0 + $side_channel + ($gap + 1) * $slot_width + $gap * $column_gap}]
}
set back_channel_y0s [list [expr {$core_y0 + $edge_channel + $slot_height}] [expr {$street_y0 + $street + $slot_height}]]
set mouth_depth 20.0
set mouths {}
foreach x0 $gap_x0s {
    set x1 [expr {$x0 + $column_gap}]
    foreach y0 $back_channel_y0s {
        lappend mouths [list $x0 $y0 $x1 [expr {$y0 + $back_channel}]]
    }
    lappend mouths [list $x0 [expr {$street_y0 - $mouth_depth}] $x1 [expr {$street_y0 + $mouth_depth}]]
    lappend mouths [list $x0 [expr {$street_y0 + $street - $mouth_depth}] $x1 [expr {$street_y0 + $street + $mouth_depth}]]
}
foreach box $mouths {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}

# Place the pins by interface and edge
#
# Pixel input on the west edge and records on the east edge, both at the street; the
# register port on the north edge above columns 3 and 4; clock, resets and test on the
# south edge, with clk at the gap between columns 2 and 3.
set street_region "[format %.2f [expr {$street_y0 + 5}]]-[format %.2f [expr {$street_y0 + $street - 5}]]"
set north_region "[format %.2f [expr {[lindex $gap_x0s 1] + $column_gap}]]-[format %.2f $core_x1]"
set clock_region "[format %.2f [lindex $gap_x0s 1]]-[format %.2f [expr {[lindex $gap_x0s 1] + $column_gap}]]"
set south_region "[format %.2f [expr {$core_x0 + $slot_width}]]-[format %.2f [expr {[lindex $gap_x0s 2]}]]"
set_io_pin_constraint -region left:$street_region -pin_names [get_ports {pix_*}]
set_io_pin_constraint -region right:$street_region -pin_names [get_ports {rec_*}]
set_io_pin_constraint -region top:$north_region -pin_names [get_ports {reg_*}]
set_io_pin_constraint -region bottom:$clock_region -pin_names [get_ports clk]
set_io_pin_constraint -region bottom:$south_region -pin_names [get_ports {rst_n scan_en test_mode scan_in[*] scan_out[*]}]
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 10 -min_distance 1 -min_distance_in_tracks

# Save the floorplan
write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
