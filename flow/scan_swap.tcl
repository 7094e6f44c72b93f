# Scan flop swap

set checkpoint_in 1_floorplan
source flow/setup.tcl
set block [ord::get_db_block]

# Swap every flop for its scan twin and give it the scan enable
#
# Each shift data pin reads its own flop's output until the chains are stitched by location
# after the first global placement, so that no input is left open.
set scan_twin [dict create {*}$kit_scan_pairs]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_twin $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }

    # Replace the cell, since the odb swap takes only masters with the same pins
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "${name}_q"] }
    [$inst findITerm SCD] connect [$output getNet]
    incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"

# Leave no flop without a scan twin
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {__df|__edf} $name]} { error "scan_swap: [$inst getName] ($name) has no scan twin" }
}

write_db $flow_dir/2_scan.odb
write_def $flow_dir/2_scan.def
