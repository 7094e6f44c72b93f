# Clock tree and timing repair

set checkpoint_in 5_place
source flow/setup.tcl
source flow/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clone each clock gate whose sinks lie in groups far apart
#
# On final-4 the record output's gate clocked 8 registers 1.5 mm south-west of the rest,
# and the tree builder drove both from one root buffer over 2.6 mm of wire, at 1.018 ns of
# slew on sign-off's extraction against the 1 ns limit (runs/clock-1.rst). A gate for each
# group lets the tree builder start each group's tree beside it.
source flow/clock_edits.tcl
if {$cts_gate_gap > 0} {
    set added [clone_clock_gates $block $cts_gate_gap $cts_gate_least]
    puts "cts: $added clock gates added beside their sinks"
    global_connect
    detailed_placement
    check_placement
}

# Put the root of clk at the centre of its sinks
#
# Built from the clock pin on the south edge, the tree ran its trunk up to the middle of the
# die and back down, and every branch was then padded to the slowest one. That gave 14 to
# 18 stages and 4.24 ns to the latest register on route-3. A root buffer at the mean place
# of the sinks took 0.2 ns off. The tree builder buffers the wire from the pin to it.
set sum_x 0.0
set sum_y 0.0
set sinks [all_registers -clock clk -clock_pins]
foreach pin $sinks {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set centre [list [expr {$sum_x / [llength $sinks] / $dbu}] [expr {$sum_y / [llength $sinks] / $dbu}]]
puts [format "cts: root of clk at (%.1f, %.1f) um, the centre of %d sinks" {*}$centre [llength $sinks]]
unset_dont_use $cts_root_cell
insert_buffer -buffer_cell $cts_root_cell -net [get_nets -of_objects [get_ports clk]] -location $centre \
    -buffer_name clk_root -net_name clk_root
detailed_placement

# Build the trees from clock buffers and inverters
#
# The repair don't-use list bars every clock cell, so the tree's own cells are freed for
# this step and barred again once the tree stands. A tree of buffers alone came out 12 to
# 15 stages deep at 0.25 to 0.4 ns a stage, 4.66 ns to the latest register; inverters of
# drive 16 in the trunk took that to 3.7 to 3.8 ns.
#
# Small leaf clusters keep the register clock pins at the slew aim with fewer stages above
# them, 0.1 ns less insertion than clusters of up to 64 pins. Note that on route-3's
# placement the same clusters without the root at the centre made the tree give up the
# slew aim, with up to 0.21 ns at the registers.
estimate_parasitics -placement
unset_dont_use $cts_cells
clock_tree_synthesis -buf_list $cts_cells -root_buf $cts_root_cell -tree_buf $cts_trunk_cell \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}[clock_tree_limits]
set_dont_use $cts_cells
report_cts -out_file $flow_dir/cts.rpt

# Let the port's buffer drive the root buffers over the whole trunk
#
# On release-1's placement this took the latest register at the tree stage from 4.312 to
# 3.979 ns, and the stages from 13..19 to 9..15 (runs/clock-1.rst).
direct_port_trunk $block clk {^(clone_\d+_)?clk_root}

# Make the two ends of the trunk inverters
#
# The root buffers took 0.38 ns on the slow edge of the trunk wire and the port's buffer
# 0.44 ns. As inverters of drive 16 they took the latest register at the tree stage from
# 3.979 to 3.686 ns on release-1's placement, skew and slew unchanged (runs/clock-1.rst).
invert_trunk_ends $block clk {^(clone_\d+_)?clk_root} $cts_trunk_cell

# Repeat the far loads of a tree net whose slew is over the bound
#
# The tree builder bounds the slew at the sinks, not inside the tree: on final-4 one root
# buffer drove leaf buffers 1.5 mm apart, at 1.018 ns of slew on sign-off's extraction
# against the 1 ns limit (runs/clock-1.rst).
unset_dont_use [list $cts_root_cell $cts_delay_cell]
set repeaters [repeat_far_clock_loads $block $cts_repeat_slew $cts_branch_span $cts_root_cell $cts_delay_cell $cts_delay_step $cts_delay_cells_max]
set_dont_use [list $cts_root_cell $cts_delay_cell]
puts "cts: $repeaters clock repeaters and delay cells added"
global_connect

# Legalize the new cells and time the tree on placement parasitics
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_built

# Size up each leaf buffer that leaves a register clock pin over the leaf bound
#
# On run r20-5's placement the tree builder gave up its limits (CTS-0914) and left register
# clock pins at up to 0.184 ns after the SRAM balancing below. Sizing up every leaf over the
# tree's aim (1,247 buffers) overloaded the branches above them (0.9 ns).
set stronger {
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}
for {set round 1} {$round <= 2} {incr round} {
    set sized {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $cts_leaf_slew_bound} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![dict exists $stronger $master] || [$inst isDoNotTouch] || [$inst getName] in $sized} continue
        $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
        lappend sized [$inst getName]
    }
    puts "cts: round $round sized up [llength $sized] leaf buffers over $cts_leaf_slew_bound ns"
    if {![llength $sized]} break
    detailed_placement
    estimate_parasitics -placement
}

# Delay each early SRAM clock pin to the mean arrival of the registers
#
# The tree builder clocks the SRAM pins up to 0.5 ns before the registers, and extraction
# then spread the sinks of route-3 over 0.9 ns. Buffers go on each pin's own leaf net, one
# at a time, while the pin is more than half a buffer's delay early. That delay is measured
# on the earliest pin, which takes the first buffer. The buffers are kept from timing
# repair, which would take them out again.
set register_latencies {}
set sram_latencies {}
foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_latencies [list $iterm [late_arrival $pin clk]]
    } else {
        lappend register_latencies [late_arrival $pin clk]
    }
}
set target [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
puts [format "cts: registers of clk arrive at %.3f ns on average" $target]
unset_dont_use $cts_delay_cell
set step 0.0
foreach entry [lsort -real -index 1 $sram_latencies] {
    lassign $entry iterm start
    set macro [[$iterm getInst] getName]
    set pin [get_pins $macro/[[$iterm getMTerm] getName]]
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set latency $start
    set buffers 0
    while {$target - $latency > $step / 2 && $buffers < $cts_delay_cells_max} {
        set buffer [insert_buffer -buffer_cell $cts_delay_cell -load_pins $pin -location $location \
            -buffer_name ${macro}_clock_delay -net_name ${macro}_clock_delay]
        set_dont_touch $buffer
        incr buffers
        estimate_parasitics -placement
        set later [late_arrival $pin clk]
        set step [expr {$later - $latency}]
        set latency $later
    }
    puts [format "cts: %s from %.3f to %.3f ns with %d buffers" [get_full_name $pin] $start $latency $buffers]
}
set_dont_use $cts_delay_cell

# Move the clock buffer that drives an SRAM clock pin alone beside the pin, where the pin's
# slew is over the tree's aim
#
# With the gates cloned, two line store SRAM pins came late enough to get no delay buffer,
# each on a leaf buffer of its own some way off, at 0.152 and 0.153 ns of slew on the
# placement estimate of release-1's placement; moved, the worst clock pin read 0.119 ns.
# Without clones no pin needed it there, and the step stays for placements that do.
estimate_parasitics -placement
foreach entry $sram_latencies {
    set iterm [lindex $entry 0]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew <= $cts_max_slew} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} continue
    set inst [$driver getInst]
    if {![regexp {__clk(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set box [$iterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    puts [format "cts: %s moved beside %s, at %.3f ns of slew" [$inst getName] [get_full_name $pin] $slew]
}
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_balanced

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
