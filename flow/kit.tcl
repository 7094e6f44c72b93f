# Technology set-up from the installed kit
#
# Run as: tclsh flow/kit.tcl OUT_DIR
# Every file written here only removes cells or tightens rules of the kit.

set out [lindex $argv 0]
if {$out eq "" || ![info exists ::env(PDK_ROOT)]} {
    puts stderr "kit: usage: tclsh flow/kit.tcl OUT_DIR, with PDK_ROOT set"
    exit 2
}
set kit $::env(PDK_ROOT)/sky130A
set cell_ref $kit/libs.ref/sky130_fd_sc_hd
set sram_ref $kit/libs.ref/sky130_sram_macros
set tech_lef $cell_ref/techlef/sky130_fd_sc_hd__nom.tlef
set slow_lib $cell_ref/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $out $out/sram

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spit {path text} {
    set channel [open $path.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
    puts "kit: wrote $path"
}

proc fail {message} {
    puts stderr "kit: $message"
    exit 1
}

# Read routing layers from the technology LEF
proc sections {text keyword} {
    set found {}
    set name ""
    foreach line [split $text \n] {
        if {[regexp "^$keyword (\\S+)\\s*\$" $line -> opened]} {
            set name $opened
            set body ""
        } elseif {$name ne "" && [regexp "^END $name\\s*\$" $line]} {
            dict set found $name $body
            set name ""
        } elseif {$name ne ""} {
            append body $line \n
        }
    }
    return $found
}

set tech [slurp $tech_lef]
set layers {}
dict for {name body} [sections $tech LAYER] {
    if {![regexp {TYPE ROUTING} $body]} continue
    regexp {PITCH ([\d.]+)(?: ([\d.]+))? ;} $body -> pitch_x pitch_y
    regexp {OFFSET ([\d.]+)(?: ([\d.]+))? ;} $body -> offset_x offset_y
    regexp {\n\s*WIDTH ([\d.]+) ;} $body -> width
    if {$pitch_y eq ""} { set pitch_y $pitch_x }
    if {$offset_y eq ""} { set offset_y $offset_x }
    dict set layers $name [dict create pitch_x $pitch_x pitch_y $pitch_y offset_x $offset_x offset_y $offset_y width $width]
}
if {[dict keys $layers] ne {li1 met1 met2 met3 met4 met5}} {
    fail "unexpected routing layers in $tech_lef: [dict keys $layers]"
}

# Write routing tracks for met1 to met5
set text ""
foreach name {met1 met2 met3 met4 met5} {
    dict with layers $name {
        append text "make_tracks $name -x_offset $offset_x -x_pitch $pitch_x -y_offset $offset_y -y_pitch $pitch_y\n"
    }
}
spit $out/tracks.tcl $text

# Read via resistance per cut from the technology LEFs of each corner
set via_layers {mcon via via2 via3 via4}
foreach corner {min nom max} {
    set cuts [sections [slurp $cell_ref/techlef/sky130_fd_sc_hd__$corner.tlef] LAYER]
    foreach name $via_layers {
        if {![dict exists $cuts $name] || ![regexp {RESISTANCE ([\d.]+) ;} [dict get $cuts $name] -> ohms]} {
            fail "no resistance for $name in the $corner technology LEF"
        }
        dict set via_ohms $corner $name $ohms
    }
}

# Derive wire RC per layer from the extraction rules of each corner
#
# The slow corner takes the maximum rules, the fast corner the minimum ones.
#
# Resistance comes from the RESOVER table. Capacitance is that of a minimum-width wire
# between the layers below and above it, with one free track to a neighbour on each side,
# which is the usual density of a routed channel: ground part plus twice the coupling part.
set calibre_layers {li1 met1 met2 met3 met4 met5}
foreach {corner flow_corner} {min fast nom typical max slow} {
    set rules [slurp $kit/libs.tech/openlane/rules.openrcx.sky130A.$corner.calibre]
    set text ""
    foreach name $calibre_layers {
        set index [expr {[lsearch $calibre_layers $name] + 1}]
        if {![regexp "\nMetal $index RESOVER 0\nDIST count \\d+ width \[\\d.\]+\n\[\\d.e-\]+ \[\\d.e-\]+ \[\\d.e-\]+ (\[\\d.e-\]+)" $rules -> resistance]} {
            fail "no RESOVER table for layer $index in the $corner rules"
        }
        set below [expr {$index - 1}]
        set above [expr {$index + 1}]
        set heading "Metal $index OVER $below UNDER $above"
        if {$index == 1} { set heading "Metal 1 UNDER 2" }
        if {$index == [llength $calibre_layers]} { set heading "Metal $index OVER $below" }
        if {![regexp "\n$heading\nDIST count \\d+ width \[\\d.\]+\n(.*?)\nEND DIST" $rules -> rows]} {
            fail "no table '$heading' in the $corner rules"
        }
        set spacing [expr {2 * [dict get $layers $name pitch_x] - [dict get $layers $name width]}]
        set capacitance ""
        foreach row [split $rows \n] {
            lassign $row distance coupling ground
            if {$distance >= $spacing - 1e-6} {
                set capacitance [expr {$ground + 2 * $coupling}]
                break
            }
        }
        if {$capacitance eq ""} { fail "table '$heading' ends before $spacing um" }
        append text [format "set_layer_rc -corner %s -layer %s -resistance %.6g -capacitance %.6g\n" $flow_corner $name $resistance $capacitance]
    }
    foreach name $via_layers {
        append text [format "set_layer_rc -corner %s -via %s -resistance %.6g\n" $flow_corner $name [expr {[dict get $via_ohms $corner $name] / 1000.0}]]
    }
    append text "set_wire_rc -corner $flow_corner -signal -layer met2\n"
    append text "set_wire_rc -corner $flow_corner -clock -layer met3\n"
    spit $out/rc_$flow_corner.tcl $text
}

# Sort the library cells into don't-use lists
set cells [regexp -all -inline -line {^\s*cell\s*\(\s*"?(sky130_fd_sc_hd__\w+)"?\s*\)} [slurp $slow_lib]]
set cells [lmap {whole name} $cells { set name }]
set cells [lsort -unique $cells]
if {[llength $cells] < 400} { fail "only [llength $cells] cells read from $slow_lib" }

# Keep power-management, probe, tri-state and spare cells out of every step
set never {*__lpflow_* *__probe* *__macro_sparecell *__ebufn_* *__einv* *__fah*}

# Leave scan flops to the scan step, clock gates to the RTL, delays to hold fixing and
# clock cells to the tree; latches and enable flops have no place in this design
set synthesis_only {*__sdf* *__sedf* *__edf* *__dlclkp_* *__sdlclkp_* *__dlx* *__dlr* *__dlygate* *__dlymetal* *__clkdlybuf* *__clkbuf_* *__clkinv*}

proc matching {cells patterns} {
    lmap cell $cells {
        set hit 0
        foreach pattern $patterns { if {[string match $pattern $cell]} { set hit 1; break } }
        if {!$hit} continue
        set cell
    }
}

set dont_use_synthesis [matching $cells [concat $never $synthesis_only]]
set dont_use_repair [matching $cells [concat $never $synthesis_only]]

# Give the tree clock buffers and inverters of drive 2 to 16 only
set cts_buffers [lmap cell [matching $cells {*__clkbuf_*}] { if {[string match *_1 $cell]} continue; set cell }]
set dont_use_cts [lmap cell [matching $cells {*__buf_* *__bufbuf_* *__bufinv_* *__inv_* *__clkbuf_1 *__clkinv_1 *__clkinvlp_* *__dly* *__clkdlybuf*}] { set cell }]
set dont_use_cts [concat [matching $cells $never] $dont_use_cts]

# Let hold fixing use delay cells and small buffers, never clock cells or large drivers
set dont_use_hold [matching $cells [concat $never {*__clkbuf_* *__clkinv* *__buf_12 *__buf_16 *__bufbuf_* *__sdf* *__sedf* *__edf* *__dlclkp_* *__sdlclkp_* *__dlx* *__dlr*}]]

# Pair each flop with its scan twin
set scan_pairs {}
foreach cell $cells {
    if {![regexp {__(df[a-z]+_\d)$} $cell -> base]} continue
    set twin sky130_fd_sc_hd__s$base
    if {$twin ni $cells} {
        lappend dont_use_synthesis $cell
        continue
    }
    lappend scan_pairs $cell $twin
}
set dont_use_synthesis [lsort -unique $dont_use_synthesis]

set text ""
append text "set kit_dont_use_synthesis {$dont_use_synthesis}\n"
append text "set kit_dont_use_repair {$dont_use_repair}\n"
append text "set kit_dont_use_cts {$dont_use_cts}\n"
append text "set kit_dont_use_hold {$dont_use_hold}\n"
append text "set kit_cts_buffers {$cts_buffers}\n"
append text "set kit_scan_pairs {$scan_pairs}\n"
spit $out/cells.tcl $text
spit $out/dont_use_synthesis.txt "[join $dont_use_synthesis \n]\n"

# Copy the technology LEF with the minimum hole area of met3 to met5
#
# The kit's LEF gives MINENCLOSEDAREA for met1 and met2 alone, while the DRC deck also
# checks m3.7 and m4.7 (0.2 um2) and m5.7 (0.14 um2). On run r30-5 the router closed a
# 0.1 um2 hole inside a loop of one clock net on met3, which sign-off's DRC failed.
set text [slurp $tech_lef]
foreach {layer area} {met3 0.2 met4 0.2 met5 0.14} {
    set start [string first "\nLAYER $layer\n" $text]
    set end [string first "\nEND $layer\n" $text $start]
    if {$start < 0 || $end < 0} { fail "no layer $layer in $tech_lef" }
    set body [string range $text $start $end]
    if {[string match "*MINENCLOSEDAREA*" $body]} { fail "$layer already has a minimum hole area in $tech_lef" }
    if {[regsub {(\n(\s*)AREA [\d.]+ ;[^\n]*)} $body "\\1\n\\2MINENCLOSEDAREA $area ;" body] != 1} {
        fail "expected one AREA line in layer $layer of $tech_lef"
    }
    set text [string replace $text $start $end $body]
}
spit $out/sky130_fd_sc_hd__nom.tlef $text

# Copy the cell LEF without the gate area that it gives the antenna diode
#
# The kit's cell LEF lists ANTENNAGATEAREA on the diode's pin as well as its diffusion
# area, so every diode counted as gate and the flow's antenna check passed nets that
# sign-off, reading the diode as diffusion alone, found over the ratio.
set text [slurp $cell_ref/lef/sky130_fd_sc_hd.lef]
set diode_start [string first "MACRO sky130_fd_sc_hd__diode_2\n" $text]
set diode_end [string first "END sky130_fd_sc_hd__diode_2\n" $text $diode_start]
if {$diode_start < 0 || $diode_end < 0} { fail "no diode_2 macro in the cell LEF" }
set diode [string range $text $diode_start $diode_end]
if {[regsub -all {\n\s*ANTENNAGATEAREA [\d.]+ ;} $diode "" diode] != 1} { fail "expected one antenna gate area on diode_2" }
set text [string replace $text $diode_start $diode_end $diode]
spit $out/sky130_fd_sc_hd.lef $text

# Copy the SRAM LEFs with an antenna gate area on every input pin
#
# The kit's LEFs give none, so nets into the macros would escape antenna repair.
foreach macro $macros {
    set text [slurp $sram_ref/lef/$macro.lef]
    set count [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $text "\\1\n\\2ANTENNAGATEAREA 0.06 ;" text]
    if {$count < 40} { fail "only $count input pins in $macro.lef" }
    spit $out/sram/$macro.lef $text
}

# Copy the SRAM Liberty without the slew limit on address and mask pins
#
# The 0.04 ns limit is below what any cell can drive and would stop design repair; the
# constraints set a reachable limit on these pins instead.
foreach macro $macros {
    set source [glob $sram_ref/lib/${macro}_TT_1p8V_25C.lib]
    set text [slurp $source]
    set lifted 0
    set group ""
    set kept {}
    foreach line [split $text \n] {
        regexp {^\s*(?:bus|pin)\s*\(\s*(\w+)} $line -> group
        if {$group in {addr0 addr1 wmask0} && [regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            incr lifted
            continue
        }
        lappend kept $line
    }
    set text [join $kept \n]
    if {$lifted != 3} { fail "expected three slew limits in $source, lifted $lifted" }
    if {[regexp {\n\s*max_transition\s*:\s*0\.04} $text]} { fail "a 0.04 ns slew limit is left in $source" }
    spit $out/sram/${macro}_TT_1p8V_25C.lib $text

    # Rename the library for the fast corner, which would otherwise skip a second read of it
    if {![regsub {^library\s*\(\s*(\w+)\s*\)} $text {library (\1_fast)} text]} {
        fail "no library name in $source"
    }
    spit $out/sram/${macro}_TT_1p8V_25C_fast.lib $text
}
