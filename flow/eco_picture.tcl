# Layout picture of an ECO with its new cells marked

# Run as: openroad -no_init -exit flow/eco_picture.tcl, with PICTURE_DEF, PICTURE_PNG and
# PICTURE_MARK, a file of the names of the cells to mark, one a line
source flow/settings.tcl
read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit_dir/sky130_fd_sc_hd.lef
foreach master $sram_masters {
    read_lef $kit_dir/sram/$master.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Find the cells to mark, and fail on a name that the layout does not have
set channel [open $::env(PICTURE_MARK) r]
set names [split [string trim [read $channel]] \n]
close $channel
set marked {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_picture: no cell $name in $::env(PICTURE_DEF)" }
    lappend marked $inst
}

set resolution 4.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}

# Draw the SRAMs and the marked cells highlighted, without the other cells, which would
# hide them
proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    foreach inst $::marked {
        gui::highlight_inst [$inst getName] 0
    }
    save_image -resolution $::resolution $::env(PICTURE_PNG)
}
file delete $::env(PICTURE_PNG)
gui::show {
    if {[catch draw_picture message]} { puts "picture: $message" }
} false
if {![file exists $::env(PICTURE_PNG)]} {
    puts "picture: no picture written to $::env(PICTURE_PNG)"
    exit 1
}
puts "picture: wrote $::env(PICTURE_PNG) at $resolution um per pixel with [llength $marked] cells marked"
