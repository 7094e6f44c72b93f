# Scan shift mode constraints

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift and the reset bypass on
#
# This opens every clock gate, holds the SRAM chip selects inactive and lets rst_n and
# reg_rst_n drive the flops directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports {clk reg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [get_ports {rst_n reg_rst_n pix_tdata[*] pix_tvalid pix_tlast pix_tuser rec_tready reg_req reg_we reg_addr[*] reg_wdata[*] scan_en test_mode scan_in[*]}]
set_load 0.020 [all_outputs]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further, because their Liberty is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Limit the slew everywhere to what the SRAMs accept, as in functional mode
set_max_transition 1.0 [current_design]

# Port budgets at half the shift period, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# Core clock ports, scan chains 0 to 14 and the core reset
set core_inputs [get_ports {rst_n pix_tdata[*] pix_tvalid pix_tlast pix_tuser rec_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {pix_tready rec_tdata[*] rec_tvalid rec_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 20.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 20.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Register clock ports, scan chain 15 and the register reset
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$register_edge -max 20.0 $register_inputs
set_input_delay {*}$register_edge -min 0.0 $register_inputs
set_output_delay {*}$register_edge -max 20.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs

# Bound any path between the two clocks to one shift period
#
# The chains never mix the domains, so such a path can only be a capture path left live
# through a test multiplexer. The hold check is cut because the clocks stay asynchronous.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
