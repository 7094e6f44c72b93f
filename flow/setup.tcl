# Session set-up for every layout stage

source flow/settings.tcl
source $kit_dir/cells.tcl

# Take the layout tool's own options for the tree builder and the detailed router
if {![info exists ::env(LAYOUT_OPTIONS_HOOK)] || ![file readable $::env(LAYOUT_OPTIONS_HOOK)]} {
    error "setup: LAYOUT_OPTIONS_HOOK names no readable file; run the stages through make"
}
source $::env(LAYOUT_OPTIONS_HOOK)
set_thread_count $threads

# Read both timing corners, the SRAMs by their typical view in each
define_corners slow fast
set corner_libraries {}
foreach {corner library view} {slow ss_100C_1v60 TT_1p8V_25C fast ff_n40C_1v95 TT_1p8V_25C_fast} {
    set files [list $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib]
    foreach master $sram_masters {
        lappend files $kit_dir/sram/${master}_$view.lib
    }
    foreach file $files {
        read_liberty -corner $corner $file
    }
    dict set corner_libraries $corner $files
}

# Read the design, or the checkpoint named by the stage
if {[info exists checkpoint_in]} {
    read_db $flow_dir/$checkpoint_in.odb
} else {
    read_lef $kit_dir/sky130_fd_sc_hd__nom.tlef
    read_lef $kit_dir/sky130_fd_sc_hd.lef
    foreach master $sram_masters {
        read_lef $kit_dir/sram/$master.lef
    }
    read_verilog $flow_dir/synth/edc.v
    link_design $top
}

# Read the constraints of both modes
#
# The functional mode keeps scan_en and test_mode live, so that its scan paths are timed
# at the core period. The shift mode is timed in scenes of its own at both corners, so that
# hold repair also covers the paths that only the reset bypass opens, such as rst_n into
# the reset synchronizers.
proc read_constraints {} {
    set ::sdc_test_inputs_free 1
    read_sdc -mode func constraints/func.sdc
    read_sdc -mode shift constraints/shift.sdc
}
read_constraints
foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}

# Set wire RC for each scene, the shift scenes from the same rules as their corner
source $kit_dir/rc_slow.tcl
source $kit_dir/rc_fast.tcl
foreach corner {slow fast} {
    set channel [open $kit_dir/rc_$corner.tcl r]
    set rules [read $channel]
    close $channel
    eval [string map [list "-corner $corner " "-corner shift_$corner "] $rules]
}
set_dont_use $kit_dont_use_repair
check_setup -verbose -unconstrained_endpoints

# Record a checkpoint's figures, and stop at negative slack that is not pending
#
# Each checkpoint holds setup slack to a share of the core period. Only negative slack
# stops the flow, setup at every checkpoint and hold once the clock tree stands, unless
# signoff/pending lists the checkpoint's key.
proc record_checkpoint {stage margin_share} {
    set period $::core_period
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set shift_hold [tcl::mathfunc::min {*}[lmap scene {shift_slow shift_fast} { worst_slack -min -scene $scene }]]
    set setup_tns [total_negative_slack -max]
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set dbu [$block getDefUnits]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set margin [expr {$margin_share * $period}]
    set verdict [expr {$setup >= $margin ? "met" : "missed"}]
    set line [format "%s\tsetup_wns %.3f\tsetup_tns %.2f\thold_wns %.3f\tmargin %.3f %s\tcells %d\tcell_area %.0f\tshift_hold_wns %.3f\tat %s" \
        $stage $setup $setup_tns $hold $margin $verdict $cells $area $shift_hold [clock format [clock seconds] -format %Y-%m-%dT%H:%M:%S]]
    puts "checkpoint: $line"
    set channel [open $::flow_dir/checkpoints.tsv a]
    puts $channel $line
    close $channel
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::flow_dir/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 > $::flow_dir/$stage.hold.rpt
    if {$setup < 0 && ![pending "flow-setup-$stage"]} {
        error "checkpoint: setup slack [format %.3f $setup] ns at $stage, and flow-setup-$stage is not in signoff/pending"
    }
    if {$stage ne "place" && $hold < 0 && ![pending "flow-hold-$stage"]} {
        error "checkpoint: hold slack [format %.3f $hold] ns at $stage, and flow-hold-$stage is not in signoff/pending"
    }
}

proc pending {key} {
    if {![file exists signoff/pending]} { return 0 }
    set channel [open signoff/pending r]
    set rows [split [read $channel] \n]
    close $channel
    foreach row $rows {
        if {[lindex $row 0] eq $key} { return 1 }
    }
    return 0
}
