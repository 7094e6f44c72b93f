# Port timing of the one-instance wrapper

set handoff_dir $::env(HANDOFF_DIR)
set kit_dir $::env(KIT_DIR)
set corner $::env(WRAPPER_CORNER)
set view $::env(WRAPPER_VIEW)
set wrapper $::env(WRAPPER_VERILOG)
set out_path $::env(WRAPPER_OUT)
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

proc fail {message} {
    puts "wrapper: FAIL $message"
    exit 1
}

# Read the block as its timing model, or flat from its netlist and parasitics
puts "wrapper: timing the $view view at $corner"
if {$view eq "model"} {
    read_liberty $handoff_dir/edc_top_$corner.lib
} elseif {$view eq "flat"} {
    read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach master $sram_masters {
        read_liberty $kit_dir/sram/${master}_TT_1p8V_25C.lib
    }
    read_verilog $handoff_dir/edc.v
} else {
    fail "unknown view $view"
}
read_verilog $wrapper
link_design edc_chip
if {$view eq "flat"} {
    read_spef -path u_edc $handoff_dir/edc_$corner.spef
}

# Clock the ports at the pins, with no budget, uncertainty or driver
#
# Setup and hold then read as the requirement at the block's pins, and an output's
# arrival as its clock-to-output. The test inputs are held off as in the model.
create_clock -name clk -period 9.52 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group reg_clk
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 0.020 [all_outputs]
set core_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser rec_tready}]
set core_outputs [get_ports {pix_tready rec_tdata[*] rec_tvalid rec_tlast}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay 0.0 -clock clk $core_inputs
set_output_delay 0.0 -clock clk $core_outputs
set_input_delay 0.0 -clock reg_clk $register_inputs
set_output_delay 0.0 -clock reg_clk $register_outputs

# Derate the cell delays by 5%, as the chip will be timed
#
# The model holds the block's derates in its setup and hold checks, but not in its
# clock-to-output and clock tree arcs, which the chip's own cell derate covers. Flat, the
# block's whole set applies, the SRAMs' 10% included.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
if {$view eq "flat"} {
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    foreach master $sram_masters {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
    }
}

# Write each port's setup and hold, or its clock-to-output
#
# A port that no path leaves or reaches is written as untimed, to be held against the
# other view.
set channel [open $out_path w]
puts $channel "corner\tview\tport\tclock\tfigure\tns"
foreach {ports clock period kind} [list $core_inputs clk 9.52 input $core_outputs clk 9.52 output \
        $register_inputs reg_clk 40.0 input $register_outputs reg_clk 40.0 output] {
    foreach port $ports {
        set name [get_full_name $port]
        set direction [expr {$kind eq "input" ? "-from" : "-to"}]
        if {![llength [find_timing_paths $direction $port -path_delay min_max]]} {
            puts $channel [format "%s\t%s\t%s\t%s\tuntimed\t0" $corner $view $name $clock]
            puts "wrapper: $name is untimed"
            continue
        }
        set late [get_property $port slack_max]
        set early [get_property $port slack_min]
        if {$kind eq "input"} {
            set figures [list setup [expr {$period - $late}] hold [expr {-$early}]]
        } else {
            set figures [list output_max [expr {$period - $late}] output_min $early]
        }
        foreach {figure value} $figures {
            puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.4f" $corner $view $name $clock $figure $value]
        }
    }
}

# Write the flat clock insertion from the ideal edge at the pin
#
# The earliest and latest sinks count the SRAMs and clock gates too, and the mean counts
# the registers alone, as the constraints' port budgets do. The model gives the first two
# as its clock tree arcs, which the tables read from it.
if {$view eq "flat"} {
    foreach clock {clk reg_clk} {
        set early {}
        set late {}
        set middles {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            lappend early [get_property $pin arrival_min_rise]
            lappend late [get_property $pin arrival_max_rise]
        }
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell is_macro]} continue
            set gates_clock 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[get_property $output is_clock]} { set gates_clock 1 }
            }
            if {!$gates_clock} {
                lappend middles [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
            }
        }
        if {![llength $middles]} { fail "no register found on $clock" }
        set figures [list insertion_min [tcl::mathfunc::min {*}$early] insertion_max [tcl::mathfunc::max {*}$late] \
            insertion_mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
        foreach {figure value} $figures {
            puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.4f" $corner $view $clock $clock $figure $value]
        }
        puts [format "wrapper: %s reaches its sinks from %.3f to %.3f ns and its registers at a mean of %.3f ns" \
            $clock {*}[lmap {figure value} $figures { set value }]]
    }
}

close $channel
puts "wrapper: wrote $out_path"
