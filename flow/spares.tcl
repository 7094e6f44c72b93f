# Spare cell groups and their tie cells

set spare_dir $flow_dir/spares
file mkdir $spare_dir

# Hand the settings and the placed design to the site search
proc json_pairs {mix} {
    join [lmap {master count} $mix { string cat "\[\"" $master "\", " $count "\]" }] ", "
}
proc json_strings {names} {
    join [lmap name $names { string cat "\"" $name "\"" }] ", "
}
set channel [open $spare_dir/settings.json w]
puts $channel "{\"prefix\": \"$spare_prefix\", \"mix\": \[[json_pairs $spare_mix]\], \"join_mix\": \[[json_pairs $spare_join_mix]\],"
puts $channel " \"join_groups\": $spare_join_groups, \"join_registers\": \[[json_strings $spare_join_registers]\],"
puts $channel " \"tie_master\": \"$spare_tie_master\", \"untied\": \[\"$antenna_diode\"\], \"tie_inputs\": $spare_tie_inputs,"
puts $channel " \"near_modules\": \[[json_strings $spare_near_modules]\], \"near_um\": $spare_near_um, \"far_um\": $spare_far_um,"
puts $channel " \"movement_margin_um\": $spare_movement_margin, \"group_rows\": $spare_group_rows, \"candidate_step_um\": $spare_candidate_step}"
close $channel
write_def $spare_dir/sites_in.def
exec python3 flow/spare_sites.py $spare_dir/sites_in.def $kit_dir/sky130_fd_sc_hd.lef $spare_dir/settings.json \
    $spare_dir/cells.tcl $spare_dir/groups.tsv >@ stdout 2>@ stderr
source $spare_dir/cells.tcl

# Create each spare cell where the search put it, fixed for the placer
set db [ord::get_db]
set orientations {N R0 FS MX S R180 FN MY}
foreach entry $spare_cells {
    lassign $entry name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient [dict get $orientations $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Tie the inputs through the low output of each group's tie cells
foreach entry $spare_ties {
    lassign $entry tie pins
    set net [odb::dbNet_create $block ${tie}_lo]
    [[$block findInst $tie] findITerm LO] connect $net
    foreach {name pin} $pins {
        [[$block findInst $name] findITerm $pin] connect $net
    }
}
global_connect

# Keep repair off the spares, the revision ties and their nets
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $spare_prefix* $name] || [string match u_reg_file.u_revision.* $name]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
        }
    }
}
set groups [lsort -unique [lmap entry $spare_cells { regsub "^(${spare_prefix}g\[0-9\]+)_.*" [lindex $entry 0] {\1} }]]
puts "spares: [llength $spare_cells] cells in [llength $groups] groups"
