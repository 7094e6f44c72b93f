# Read-back of the block abstract

set handoff_dir $::env(HANDOFF_DIR)
set selftest [expr {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST)}]
set tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set blocked_layers {li1 met1 met2 met3 met4}

proc say {text} { puts "abstract-check: $text" }

# Read the abstract beside the technology
read_lef $tech_lef
read_lef $handoff_dir/edc_top.lef
set master [[ord::get_db] findMaster edc_top]
if {$master eq "NULL"} {
    say "FAIL no macro edc_top in $handoff_dir/edc_top.lef"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
say [format "edc_top is %.2f x %.2f um, class %s, %d pins" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
    [$master getType] [llength [$master getMTerms]]]

# Take a layer's spacing to a wide shape, as an obstruction is
proc spacing {layer} {
    set wide 100000
    if {[$layer hasV55SpacingRules]} { return [$layer findV55Spacing $wide $wide] }
    return [$layer getSpacing]
}

# List what the chip could not connect to or route past
proc faults {master} {
    global width height blocked_layers
    set found {}
    if {[$master getType] ne "BLOCK"} { lappend found "edc_top is of class [$master getType], not BLOCK" }

    # Every pin lies on the boundary, signals on met2 or met3 and supplies on met5
    set pin_boxes {}
    set signals 0
    set supplies 0
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        if {$supply} { incr supplies } else { incr signals }
        set layers [expr {$supply ? {met5} : {met2 met3}}]
        set on_edge 0
        set boxes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr boxes
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} { lappend found "$name has a shape on $layer" }
                if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} { set on_edge 1 }
                dict lappend pin_boxes $layer [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {!$boxes} { lappend found "$name has no shape" }
        if {!$on_edge} { lappend found "$name does not reach the boundary" }
    }

    # Obstructions cover met1 to met4, keep their spacing to every pin, and lie inside the block
    set covered {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        set name [$layer getName]
        if {[$layer getType] ne "ROUTING"} {
            lappend found "an obstruction on $name, which is no routing layer"
            continue
        }
        if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
            lappend found "an obstruction on $name reaches outside the block"
        }
        dict incr covered $name [expr {wide([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        set margin [spacing $layer]
        if {![dict exists $pin_boxes $name]} continue
        foreach pin [dict get $pin_boxes $name] {
            lassign $pin pin_name x0 y0 x1 y1
            if {[$box xMin] < $x1 + $margin && [$box xMax] > $x0 - $margin && [$box yMin] < $y1 + $margin && [$box yMax] > $y0 - $margin} {
                lappend found "an obstruction on $name comes within [expr {$margin / double($::dbu)}] um of pin $pin_name"
            }
        }
    }
    set die_area [expr {wide($width) * $height}]
    foreach name $blocked_layers {
        set share [expr {[dict exists $covered $name] ? [dict get $covered $name] / double($die_area) : 0.0}]
        if {$share < 0.999} { lappend found [format "obstructions cover %.2f%% of the block on %s" [expr {100 * $share}] $name] }
    }
    say "$signals signal and $supplies supply pins, obstructions on [lsort [dict keys $covered]]"
    return $found
}

# Block a signal pin, and see the check find it
if {$selftest} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        odb::dbBox_create $master [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        say "self-test: blocked pin [$mterm getName] on [[$box getTechLayer] getName]"
        break
    }
    set found [faults $master]
    foreach fault $found { say "self-test: found $fault" }
    if {![llength $found]} {
        say "FAIL self-test: the blocked pin was not found"
        exit 1
    }
    say "self-test passed"
    exit 0
}

set found [faults $master]
foreach fault $found { say "FAIL $fault" }
if {[llength $found]} { exit 1 }
say "all checks passed"
