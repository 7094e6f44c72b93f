# Synthesis of edc_top with gatesyn
#
# Run as: gatesyn tools/synth.tcl OUT_DIR KIT_DIR SDC TOP FILE..

lassign $argv out kit sdc top
set sources [lrange $argv 4 end]
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $out
set_thread_count 8

# Read the slow corner, then the SRAMs' run-time copies
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Keep scan flops, clock cells, delay cells and latches out of the mapping
source $kit/cells.tcl
set_dont_use $kit_dont_use_synthesis

# Keep every register of the RTL under its own name and polarity
#
# The sign-off RTL check pairs registers by name and cannot follow merged or inverted ones.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources
link_design $top

# Keep the instantiated clock gates, also those that are always enabled
set_dont_touch [get_cells -hierarchical *u_cell*]

read_sdc -read_dir /opt/signoff $sdc

# Aim at the placement checkpoint, which wants a tenth of the core period in hand
#
# Synthesis spends all spare time on area, so without this the layout starts at zero slack.
set_clock_uncertainty -setup [expr {0.3 + 0.1 * 9.52}] [get_clocks clk]
synthesize -stages $out/stages

report_results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_register_record $out/registers.tsv
write_netlist $out/edc.v
