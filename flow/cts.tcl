# Clock tree and timing repair

set checkpoint_in 5_place
source flow/setup.tcl
source flow/clock_report.tcl

# Build the trees from clock buffers and inverters
#
# The repair don't-use list bars every clock cell, so the tree's own cells are freed for
# this step and barred again once the tree stands. A tree of buffers alone came out 12 to
# 15 stages deep at 0.25 to 0.4 ns a stage, 4.66 ns to the latest register; inverters of
# drive 16 in the trunk took that to 3.7 to 3.8 ns.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
unset_dont_use $cts_cells
clock_tree_synthesis -buf_list $cts_cells -root_buf $cts_root_cell -tree_buf $cts_trunk_cell -max_skew $cts_max_skew \
    -max_slew $cts_max_slew
set_dont_use $cts_cells
report_cts -out_file $flow_dir/cts.rpt

# Legalize the new cells and time the tree on placement parasitics
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_built

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_constraints
check_setup -verbose -unconstrained_endpoints
estimate_parasitics -placement

# Repair setup at the slow corner, then hold with delay cells at both corners of both modes
repair_timing -setup -setup_margin [expr {$setup_margin_clock_tree * $core_period}]
set hold_cells [lmap cell $kit_dont_use_repair { if {$cell in $kit_dont_use_hold} continue; set cell }]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Legalize and record the checkpoint
detailed_placement
check_placement
estimate_parasitics -placement
set misses [report_clock_tree cts]
if {[llength $misses] && ![pending flow-clock-tree]} {
    error "cts: the tree misses its targets ([join $misses {, }]), and flow-clock-tree is not in signoff/pending"
}
record_checkpoint cts $setup_margin_clock_tree

write_db $flow_dir/6_cts.odb
write_def $flow_dir/6_cts.def
