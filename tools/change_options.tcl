# Layout tool commands of the change in metal

# Take a change in metal back, wires and all
#
# laypnr's begin_trial and end_trial keep or undo everything since the trial began.
proc layout_attempt_begin {} {
    begin_trial
}

proc layout_attempt_keep {} {
    end_trial -keep
}

proc layout_attempt_undo {} {
    end_trial -undo
}

# Route in detail with metal alone, and give back the pins that held wires shut in
#
# laypnr's detailed_route cures antennas by metal bridges alone with -bridge_antennas, so
# no diode cell is added. Where fixed wires leave a pin without an access point it stops
# with DRT-0073, which names the pin; the procedure returns those pins, or an empty list
# once the route has run, and fails on any other error.
proc route_metal_only {args} {
    set ::route_output ""
    set command [list detailed_route {*}$args -bridge_antennas]
    if {![catch {tee -variable ::route_output $command} message]} { return {} }
    set pins [lmap {whole pin} [regexp -all -inline {No access point for (\S+) } $::route_output] { set pin }]
    if {![llength $pins]} { error $message }
    return $pins
}

# Count opens, dead ends and rings of the routed wires (laypnr's check_wiring)
proc wiring_faults {} {
    check_wiring
}
