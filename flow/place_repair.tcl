# Placement repair and legalization

set checkpoint_in 4_place_global
source flow/setup.tcl

# Repair slew, load and fanout, then setup, on placement parasitics
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin [expr {$setup_margin_placed * $core_period}]

# Legalize, keeping tie cells apart from their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Repair again what legalization moved far, and legalize the few changes
estimate_parasitics -placement
repair_timing -setup -setup_margin [expr {$setup_margin_placed * $core_period}]
detailed_placement
check_placement
estimate_parasitics -placement
record_checkpoint place $setup_margin_placed

write_db $flow_dir/5_place.odb
write_def $flow_dir/5_place.def
write_verilog $flow_dir/5_place.v
