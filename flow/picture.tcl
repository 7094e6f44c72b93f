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

# Show cells, macros, pins and blockages, and the supply grid where there is one
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# Take the resolution in um per pixel, 2 unless PICTURE_RESOLUTION gives another
set resolution 2.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE_PNG)
