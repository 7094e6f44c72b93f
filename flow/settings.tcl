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
#
# The specification's 55% starting utilization did not route in any of three arrangements
# (53% by its definition: 75,017 to 95,742 gcell edges over capacity), nor at 45% or 38%
# (runs/floorplan-1.rst). The compact grid, release 1.1's default, routes at 27.9% on a
# 1.438:1 die of 6.655 mm2 (runs/floorplan-2.rst); release 1.0's grid_route3 stays
# buildable by name.
set target_utilization 0.28
if {[info exists ::env(FLOORPLAN_UTILIZATION)]} { set target_utilization $::env(FLOORPLAN_UTILIZATION) }
set aspect_ratio 1.4
set macro_halo 5.0
set die_margin_x 20.0
set die_margin_y 5.0
set macro_grid_pitch 6.9
set macro_top_offset 0.8
set mouth_depth 20.0
set gap_row_least 100.0

# Arrangements of the SRAMs, rows from the south, slots from the west
#
# gaps: west side, the three column gaps and the east side (um). least_bands: edge_south,
# back_south, street, back_north and edge_north (um), grown by band_shares to the area
# needed. banded_mirror is the densest arrangement that routed (run fp-r2), and
# banded_clusters the same with each strip's banks in a 2 x 2 cluster (run fp-w2).
# grid_compact keeps the slots of grid_route3 with narrower gaps that global placement
# leaves empty, the register port over gap 2 and the street grown to 28% (runs fc-1 to
# fc-6). Release 2.0's cells took the street one 6.9 um step taller at 28% (run r20-3), so
# it is sized at 28.1% to keep release 1.1's outline. Optional keys: utilization,
# gap_row_least, gaps_blocked, mouth_corner (um) and register_gap.
set floorplan_arrangements {
    banded_mirror {
        rows {
            up   {u_strip_store.u_b0.u_macro u_strip_store.u_b1.u_macro u_strip_store.u_b2.u_macro u_strip_store.u_b3.u_macro}
            down {u_strip_store.u_a0.u_macro u_strip_store.u_a1.u_macro u_strip_store.u_a2.u_macro u_strip_store.u_a3.u_macro}
            down {u_line_store.u_buf2.u_macro - u_line_store.u_buf3.u_macro u_record_queue.u_macro}
            up   {u_line_store.u_buf0.u_macro u_line_store.u_buf1.u_macro u_line_store.u_buf4.u_macro u_line_store.u_buf5.u_macro}
        }
        gaps {0 80 80 80 0}
        least_bands {25 140 60 110 25}
        orientations {down {1 MY 2 R0 3 MY 4 R0} up {1 R180 2 MX 3 R180 4 MX}}
        band_shares {0.05 0.6 0.1 0.2 0.05}
    }
    banded_clusters {
        rows {
            up   {u_strip_store.u_a0.u_macro u_strip_store.u_a1.u_macro u_strip_store.u_b0.u_macro u_strip_store.u_b1.u_macro}
            down {u_strip_store.u_a2.u_macro u_strip_store.u_a3.u_macro u_strip_store.u_b2.u_macro u_strip_store.u_b3.u_macro}
            down {u_line_store.u_buf2.u_macro - u_line_store.u_buf3.u_macro u_record_queue.u_macro}
            up   {u_line_store.u_buf0.u_macro u_line_store.u_buf1.u_macro u_line_store.u_buf4.u_macro u_line_store.u_buf5.u_macro}
        }
        gaps {0 80 80 80 0}
        least_bands {25 140 60 110 25}
        orientations {down {1 MY 2 R0 3 MY 4 R0} up {1 R180 2 MX 3 R180 4 MX}}
        band_shares {0.05 0.6 0.1 0.2 0.05}
    }
    grid_compact {
        rows {
            up   {u_line_store.u_buf5.u_macro u_record_queue.u_macro u_strip_store.u_b2.u_macro u_strip_store.u_b3.u_macro}
            up   {u_line_store.u_buf3.u_macro u_line_store.u_buf4.u_macro u_strip_store.u_b0.u_macro u_strip_store.u_b1.u_macro}
            down {u_line_store.u_buf2.u_macro - u_strip_store.u_a0.u_macro u_strip_store.u_a1.u_macro}
            down {u_line_store.u_buf0.u_macro u_line_store.u_buf1.u_macro u_strip_store.u_a2.u_macro u_strip_store.u_a3.u_macro}
        }
        gaps {0 90 70 140 20}
        least_bands {24 80.2 197.5 80.2 24}
        orientations {down {1 MY 2 R0 3 MY 4 R0} up {1 R180 2 MX 3 R180 4 MX}}
        band_shares {0 0 1 0 0}
        utilization 0.281
        gap_row_least 60
        gaps_blocked 1
        mouth_corner 40
        register_gap 2
    }
    grid_route3 {
        rows {
            up   {u_line_store.u_buf5.u_macro u_record_queue.u_macro u_strip_store.u_b2.u_macro u_strip_store.u_b3.u_macro}
            up   {u_line_store.u_buf3.u_macro u_line_store.u_buf4.u_macro u_strip_store.u_b0.u_macro u_strip_store.u_b1.u_macro}
            down {u_line_store.u_buf2.u_macro - u_strip_store.u_a0.u_macro u_strip_store.u_a1.u_macro}
            down {u_line_store.u_buf0.u_macro u_line_store.u_buf1.u_macro u_strip_store.u_a2.u_macro u_strip_store.u_a3.u_macro}
        }
        gaps {0 180.01 180.01 180.01 0}
        least_bands {24 80.2 197.5 80.2 24}
        orientations {down {1 MY 2 R0 3 MY 4 R0} up {1 R180 2 MX 3 R180 4 MX}}
        band_shares {0.05 0.25 0.4 0.25 0.05}
    }
}
set floorplan_arrangement grid_compact
if {[info exists ::env(FLOORPLAN_ARRANGEMENT)] && $::env(FLOORPLAN_ARRANGEMENT) ne ""} { set floorplan_arrangement $::env(FLOORPLAN_ARRANGEMENT) }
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

# Spare cells
#
# Groups are placed after the timing-driven global placement, and legalization makes room
# round them. Each strip-processor and record-builder register must lie within spare_near_um
# of a group and every other register within spare_far_um, group centres counted, less a
# margin for the moves of legalization and repair. doc/plan.rst derives the distances and
# the mixes.
set spare_prefix spare_
set spare_mix {
    sky130_fd_sc_hd__nand2_1 3   sky130_fd_sc_hd__nor2_1 3   sky130_fd_sc_hd__inv_2 2
    sky130_fd_sc_hd__a21oi_1 2   sky130_fd_sc_hd__o21ai_1 2  sky130_fd_sc_hd__nand3_1 1
    sky130_fd_sc_hd__nor3_1 1    sky130_fd_sc_hd__mux2_1 1   sky130_fd_sc_hd__xor2_1 2
    sky130_fd_sc_hd__sdfxtp_1 2  sky130_fd_sc_hd__buf_2 1    sky130_fd_sc_hd__buf_8 1
    sky130_fd_sc_hd__clkbuf_4 1  sky130_fd_sc_hd__dlygate4sd3_1 1 sky130_fd_sc_hd__diode_2 2
}
# Groups for the planned chip-join fix: four 6-bit adders with carries by multiplexer, and
# two 6-bit base registers with load enables, beside the region grower's range registers
set spare_join_mix {
    sky130_fd_sc_hd__xor2_1 8    sky130_fd_sc_hd__mux2_1 6   sky130_fd_sc_hd__nand2_1 2
    sky130_fd_sc_hd__inv_2 1     sky130_fd_sc_hd__sdfxtp_1 2
}
set spare_join_groups 6
# What the fix takes, as mapped onto the mixes (doc/plan.rst), within spare_near_um
set spare_join_needs {
    sky130_fd_sc_hd__xor2_1 44   sky130_fd_sc_hd__mux2_1 32  sky130_fd_sc_hd__nand2_1 4
    sky130_fd_sc_hd__inv_2 4     sky130_fd_sc_hd__sdfxtp_1 12
}
set spare_join_registers {
    u_strip_proc.u_region_grower.first_low u_strip_proc.u_region_grower.first_high
    u_strip_proc.u_region_grower.last_low u_strip_proc.u_region_grower.last_high
    u_strip_proc.u_region_grower.look_base
}
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_tie_inputs 10
set spare_near_modules {u_strip_proc. u_record_builder.}
set spare_near_um 125
set spare_far_um 350
# Run release-7 left one strip-processor register 125.3 um from its nearest group after
# legalization and repair had moved it more than the 10 um allowed for. At 15 um run r30-8's
# placement missed setup at global route (-0.168 ns on scan_out[0]); 12 um met both (r30-9).
set spare_movement_margin 12
set spare_group_rows 4
set spare_candidate_step 10
if {[info exists ::env(PLACEMENT_DENSITY)]} { set placement_density $::env(PLACEMENT_DENSITY) }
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
set cts_cluster_size 32
set cts_cluster_diameter 60
# A clock gate may be cloned for each group of its sinks that lies this many um from the
# others, groups of fewer sinks than the least joining the nearest group; 0 clones none.
# At 500 um final-4's placement got one clone, and the tree builder then spread the
# registers' arrivals over 0.39 ns against 0.18 (run clk-10, runs/clock-1.rst).
set cts_gate_gap 0
set cts_gate_least 8
set cts_delay_cell sky130_fd_sc_hd__clkbuf_2
set cts_delay_cells_max 4
# Bound the slew at any load of a tree net on placement estimates. On final-4 sign-off's
# extraction read the record output's gated clock at 1.21 times its placement estimate
# (1.018 against 0.838 ns at the slow corner), so 0.6 ns leaves the 1 ns limit room for
# longer routes (runs/clock-1.rst). A repeater takes the loads within 500 um of the
# farthest one.
set cts_branch_slew 0.6
set cts_branch_span 500
# Repeat loads from 0.55 ns, under the bound. On run r30-2 strip A's port 0 gated clock
# was built at 0.598 ns, left unrepeated, and read 0.607 ns after the repair and
# legalization that follow.
set cts_repeat_slew 0.55
# A delay cell ahead of a repeater took its sinks 0.206 and 0.207 ns later at the slow
# corner on final-4's placement (run clk-11)
set cts_delay_step 0.2
set clock_insertion_limit 4.5
# A leaf whose latest register reads later than the insertion limit less this, on the ECO
# stage's extraction, is moved to a nearer final node of its gate (flow/eco.tcl). The
# flow's extraction read the clock 0.1 to 0.15 ns earlier than sign-off's on run r30-5.
set eco_leaf_late 0.25
set eco_leaf_reach 150
set eco_leaf_loads 12
set eco_leaf_gain 0.05
# Leaves earlier than the latest sink less this take delay cells in the ECO stage
set eco_skew_aim 0.55
set clock_skew_limit 0.7
# Sign-off's limit at the typical corner. The tree's own 143 ps at the slow corner read
# 153.6 ps there, so the slow corner's estimate stands in for it.
set clock_slew_limit 0.15
# Leaves whose register pins the tree leaves over this are sized up, 10% under the limit,
# since sign-off's extraction read the tree's slews up to 7.4% over the flow's estimate
set cts_leaf_slew_bound 0.135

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
# Repair pins within 20% of a slew or load limit on the flow's own extraction. On the
# route-3 layout it read one of sign-off's two slew misses 5.5% lower than sign-off did,
# and the other 2.4% higher. With 10%, two of 134 repaired pins came out of the new
# routes 1.2% over the limit (run final-2).
set eco_slew_margin 20
set eco_cap_margin 20
# Start a round when a pin is this close to a limit. On run r20-3 sign-off read a net at
# 1.113 ns of slew that the flow's extraction put at 0.993 ns, under its 1 ns limit.
set eco_trigger_margin 10
# Rerouted long nets can break the antenna rules again, so diodes and routing may take
# a few rounds.
set eco_antenna_rounds 3
