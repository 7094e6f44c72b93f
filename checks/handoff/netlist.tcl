# Read-back of the routed netlists

yosys -import
set out_dir $::env(CHECK_OUT)
set verilog_ref $::env(PDK_ROOT)/sky130A/libs.ref
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Link a netlist against the kit's cell and SRAM interfaces, with supply pins where it has them
proc link_netlist {path supplies} {
    global verilog_ref sram_masters out_dir
    design -reset
    if {$supplies} {
        read_verilog -lib $verilog_ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox_pp.v
    } else {
        read_verilog -lib $verilog_ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
    }
    foreach master $sram_masters {
        read_verilog -lib {*}[expr {$supplies ? "-DUSE_POWER_PINS" : ""}] $verilog_ref/sky130_sram_macros/verilog/$master.v
    }
    read_verilog $path
    hierarchy -check -top edc_top
    set stat $out_dir/[file rootname [file tail $path]].stat
    tee -q -o $stat stat
    set channel [open $stat r]
    set text [read $channel]
    close $channel
    if {![regexp {\n\s+(\d+)\s+cells\n} $text -> count]} { error "netlist-check: no cell count in $stat" }
    return $count
}

# Link each netlist, one whose name says it has supply pins against interfaces with them
#
# Yosys ends the session on a link error, so a netlist that fails to link fails the check.
foreach path $::env(CHECK_NETLISTS) {
    set supplies [string match *_power* [file tail $path]]
    puts "netlist-check: reading $path"
    set count [link_netlist $path $supplies]
    puts "netlist-check: [file tail $path] links as edc_top with $count cells"
}
puts "netlist-check: all checks passed"
