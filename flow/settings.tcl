# Layout flow settings

# Paths and session
set flow_dir build/flow
set kit_dir build/kit
if {[info exists ::env(FLOW_DIR)]} { set flow_dir $::env(FLOW_DIR) }
if {[info exists ::env(KIT_DIR)]} { set kit_dir $::env(KIT_DIR) }
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set threads 8
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }
set top edc_top
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set core_period 9.52

# Floorplan
# Leave the routing room that met1 to met4 need between the SRAMs
#
# The specification's 55% starting utilization left 45 to 60 um channels, and global
# routing then overflowed by 55,239 tracks, with 1,306 nets to cross the east street
# over 841 tracks (run route-1). Of the trials, only 25% with 180 um column gaps and
# 80 um back channels routed, and its die of 6.93 mm2 is near the 7 mm2 limit.
set target_utilization 0.25
set column_gap_min 180.0
set aspect_ratio 1.4
set macro_halo 5.0
set die_margin_x 20.0
set die_margin_y 5.0
set edge_channel_min 24.0
set macro_grid_pitch 6.9
set macro_top_offset 0.8
set back_channel_min 80.0
# Keep the street of run route-2, which routed in 3 minutes; one step less, with the
# 94cae17 RTL, still had 180 violations after 13 minutes of detailed routing.
set street_min 197.0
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
set repair_slew_margin 20
set repair_cap_margin 20
set setup_margin_placed 0.10
set setup_margin_clock_tree 0.06
set setup_margin_global_route 0.03
set hold_margin 0.10

# Routing
set signal_layers met1-met4
set clock_layers met3-met4

# Clock tree
set cts_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set cts_root_cell sky130_fd_sc_hd__clkbuf_16
set cts_trunk_cell sky130_fd_sc_hd__clkinv_16
set cts_max_skew 0.5
# Aim the leaves 20% under the tree's own 143 ps, which left 31 clock pins at 153.6 ps
# against the 150 ps limit at the typical corner.
set cts_max_slew 0.115
set clock_insertion_limit 4.5
set clock_skew_limit 0.7

# Global route
set route_slew_margin 30
set route_cap_margin 30
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set antenna_rounds 5
set congestion_rounds 100

# Parasitic estimates
# Rounds of the draft detailed route that times the global-route checkpoint
set draft_route_rounds 2

# Detailed route and fill
set route_time_limit 5400
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# ECO
# Repair pins within 10% of a slew or load limit on the flow's own extraction. On the
# route-3 layout it read one of sign-off's two slew misses 5.5% lower than sign-off did,
# and the other 2.4% higher.
set eco_slew_margin 10
set eco_cap_margin 10
# Rerouted long nets can break the antenna rules again, so diodes and routing may take
# a few rounds.
set eco_antenna_rounds 3
