# Synthesis of an ECO's gate-level change with gatesyn
#
# Run as: gatesyn tools/synth_change.tcl OUT_DIR KIT_DIR TOP FILE..
# The change is combinational logic between register outputs and register inputs of a routed
# netlist, so it is mapped with the release's cell set and one period for all of its paths.

lassign $argv out kit top
set sources [lrange $argv 3 end]
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $out
set_thread_count 4

read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

# Keep scan flops, clock cells, delay cells and latches out of the mapping
source $kit/cells.tcl
set_dont_use $kit_dont_use_synthesis

read_rtl -top $top {*}$sources
link_design $top

# Give its logic about 3.6 ns, half of what the routed block leaves between the registers
#
# Mapped for area alone, the walk fields became ripple chains of full adders, 6 ns at the
# slow corner, and missed the record register by 2.4 ns.
synthesize -period 6.0

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
write_netlist $out/change.v
