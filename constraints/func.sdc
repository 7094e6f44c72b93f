# Functional mode constraints

# Clocks
create_clock -name clk -period 9.52 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift and the reset bypass off
#
# The layout flow sets ::sdc_test_inputs_free so that scan_en and test_mode stay live and
# the shift paths get hold repair too. Sign-off times the shift mode separately.
if {![info exists ::sdc_test_inputs_free] || !$::sdc_test_inputs_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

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

# Limit the slew everywhere, SRAM address and mask pins included
#
# The kit gives the SRAM address and mask pins a 0.04 ns limit that no cell can meet, and
# the run-time Liberty copy drops it, so these pins are held to this limit at sign-off.
# In layout they also keep the 0.5 ns default that their Liberty gives every other input.
set_max_transition 1.0 [current_design]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# Pixel input, west edge
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}]
set_input_delay {*}$core_edge -max 3.8 $pixel_inputs
set_input_delay {*}$core_edge -min 0.0 $pixel_inputs
set_output_delay {*}$core_edge -max 3.8 [get_ports pix_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports pix_tready]

# Record output, east edge
set record_outputs [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]
set_output_delay {*}$core_edge -max 4.8 $record_outputs
set_output_delay {*}$core_edge -min 0.0 $record_outputs
set_input_delay {*}$core_edge -max 4.8 [get_ports rec_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rec_tready]

# Register port, north edge
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_edge -max 18.0 $register_inputs
set_input_delay {*}$register_edge -min 0.0 $register_inputs
set_output_delay {*}$register_edge -max 18.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs

# Scan ports at half the period of their chain's clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 4.76 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 4.76 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$register_edge -max 20.0 [get_ports {scan_in[15]}]
set_input_delay {*}$register_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_edge -max 20.0 [get_ports {scan_out[15]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[15]}]

# Give live test inputs the whole core period in the layout flow
#
# In shift mode they have 20 ns of a 40 ns period, so timing their buffer trees to the
# full 9.52 ns here is still the tighter case, and hold is repaired on them too.
if {[info exists ::sdc_test_inputs_free] && $::sdc_test_inputs_free} {
    set_input_delay {*}$core_edge -max 0.0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en test_mode}]
}

# Bound the reset inputs to one core period
#
# rst_n and reg_rst_n are asynchronous to both clocks and reach only the reset
# synchronizers in this mode. The bound keeps their release within one cycle of
# clk, and the hold check is cut because an asynchronous input has no hold relation.
# The bound names the synchronizers as its ends, because where test_mode is left free
# the bypass path to every flop would fall under it too, and hold repair on that
# path's shift-mode removal check pushed it 1 ns past the bound (run final-1).
set_max_delay 9.52 -from [get_ports {rst_n reg_rst_n}] -to [get_cells {u_core_reset.stage* u_reg_reset.stage*}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Bound the crossings from reg_clk to clk to one core period
#
# Every such path ends on a sync_2ff first stage or on a word held stable until the
# synchronized request has been seen, so only the data skew against the request counts.
# The hold check is cut because the clocks are asynchronous.
set_max_delay 9.52 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Bound the crossings from clk to reg_clk to one core period
#
# The acknowledge enters through a sync_2ff, and the status words are held until the
# register side has seen it. The hold check is cut because the clocks are asynchronous.
set_max_delay 9.52 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
