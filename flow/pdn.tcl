# Power grid of edc

set checkpoint_in 2_scan
source flow/setup.tcl
set block [ord::get_db_block]

# Join cell and SRAM supply pins to the two supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VPWR -inst_pattern {.*u_macro} -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern {.*u_macro} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Build rails on met1, straps on met4 over the logic and on met5 across the die
#
# The met5 straps reach the west and east die edges, where they are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset [expr {$met4_strap_pitch / 4}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset [expr {$met5_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join the SRAM met4 rings to the met5 straps where these cross them
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {sky130_sram_.*} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
pdngen

# Check that every supply pin reaches the grid
foreach net {VPWR VGND} {
    check_power_grid -net $net
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { error "pdn: $unconnected supply pins are not connected" }

write_db $flow_dir/3_pdn.odb
write_def $flow_dir/3_pdn.def
