# Equivalence job for eqcheck
#
# Run as: tclsh tools/equiv_job.tcl NETLIST OUT_DIR KIT_DIR TOP STAGES_DIR
# Writes OUT_DIR/job.yaml and copies the inputs into OUT_DIR/in, because eqcheck refuses
# inputs in its working folder and paths through a symbolic link.

lassign $argv netlist out kit top stages
set out [file normalize $out]
set inputs $out/in
file mkdir $inputs
set pdk [file normalize $::env(PDK_ROOT)]

# Take the scan outputs off a copy of the netlist, as they are off the reference
#
# The RTL ties them low and the flow stitches the chains to them, so they cannot match.
set channel [open $netlist r]
set text [read $channel]
close $channel
set header_ports [regsub -all {(module\s+\w+\s*\([^;]*?)\yscan_out\s*,\s*} $text {\1} text]
if {!$header_ports} { set header_ports [regsub -all {(module\s+\w+\s*\([^;]*?),\s*scan_out\y} $text {\1} text] }
set declarations [regsub -all {\moutput(\s+\[15:0\]\s+scan_out\s*;)} $text {wire\1} text]
if {!$header_ports || !$declarations} {
    puts stderr "equiv_job: no scan_out port found in $netlist"
    exit 1
}
set channel [open $inputs/netlist.v w]
puts -nonewline $channel $text
close $channel

# Copy the stages of synthesis, which guide the proof
file delete -force $inputs/stages
file copy $stages $inputs/stages

# Let an unknown of the reference take any value where the RTL writes one
set golden_x free
if {[file exists $inputs/findings.txt]} {
    set channel [open $inputs/findings.txt r]
    set findings [read $channel]
    close $channel
    if {[regexp -line {^(x|undriven|full_case|parallel_case)\M} $findings]} { set golden_x dont_care }
}

set libraries [list \
    $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    [file normalize $kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib] \
    [file normalize $kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]]
set channel [open $out/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $channel "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk', 'reg_clk'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0, test_mode: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: 8"
puts $channel "budget_wall_s: 3600"
puts $channel "report_json: report.json"
puts $channel "log_file: equiv.log"
close $channel
puts "equiv_job: wrote $out/job.yaml with golden_x $golden_x"
