# Layout picture from a DEF checkpoint
#
# Run as: openroad -no_init -exit flow/picture.tcl, with PICTURE_DEF and PICTURE_PNG set

source flow/settings.tcl
read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit_dir/sky130_fd_sc_hd.lef
foreach master $sram_masters {
    read_lef $kit_dir/sram/$master.lef
}
read_def $::env(PICTURE_DEF)

# Count the SRAMs as pads in this session, so that the density map shows the cells alone
#
# The map counts every placed block as a full bin. As pads the SRAMs drop out of it and are
# still drawn, filled with their obstructions.
foreach master $sram_masters {
    [[ord::get_db] findMaster $master] setType PAD
}

# Take the resolution in um per pixel, 5 unless PICTURE_RESOLUTION gives another
set resolution 5.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}

# Draw the SRAMs and a density map of the cells, without wires, taps or fill
#
# Display controls act only with the viewer running, so the drawing runs inside it.
proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_heatmap Placement Taps 0
    gui::set_heatmap Placement Filler 0
    gui::set_heatmap Placement IO 0
    gui::set_heatmap Placement GridX 10
    gui::set_heatmap Placement GridY 10
    gui::set_heatmap Placement ShowLegend 1
    gui::set_display_controls "Heat Maps/Placement Density" visible true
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
puts "picture: wrote $::env(PICTURE_PNG) at $resolution um per pixel"
