# Layout flow settings

# Paths and session
set flow_dir build/flow
set kit_dir build/kit
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set threads 8
set top edc_top
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set core_period 9.52

# Floorplan
set target_utilization 0.55
set aspect_ratio 1.4
set macro_halo 5.0
set die_margin_x 20.0
set die_margin_y 30.0
set macro_grid_pitch 6.9
set macro_top_offset 0.8
set back_channel 45.76
set tap_distance 14
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Power grid
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 55.2
set met5_strap_width 3.2
set met5_strap_pitch 54.4

# Placement
set placement_density 0.62
set setup_margin_placed 0.10
set setup_margin_clock_tree 0.06
set setup_margin_global_route 0.03
set hold_margin 0.10

# Routing
set signal_layers met1-met4
set clock_layers met3-met4
