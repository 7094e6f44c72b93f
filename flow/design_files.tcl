# Design file list from design.json
#
# Run as: tclsh flow/design_files.tcl DESIGN_JSON top|files

package require json
lassign $argv path field
set channel [open $path r]
set design [json::json2dict [read $channel]]
close $channel
switch -- $field {
    top { puts [dict get $design top] }
    files { puts [join [dict get $design files] " "] }
    default { puts stderr "design_files: unknown field $field"; exit 2 }
}
