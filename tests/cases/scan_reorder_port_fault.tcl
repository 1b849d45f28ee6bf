# Scan reorder that loses a scan output's port buffer

# Stand in for flow/scripts/scan_reorder.tcl in make scan-reorder-faults. It
# runs the reorder with the sink count that it had before close-6, which
# counted the scan output port as no sink, so that the chain end was always
# the port itself and the port left its buffer for the new last flop's
# output. The reorder's own check must then stop it.
set script [file join [file dirname [info script]] .. .. flow scripts scan_reorder.tcl]
set file [open $script]
set text [read $file]
close $file
set fixed {set sinks [llength [$net getBTerms]]}
if {[string first $fixed $text] < 0} {
  error "fault: the sink count of scan_out_path is not in $script"
}
set text [string map [list $fixed {set sinks [expr {[llength [$net getBTerms]] - 1}]}] $text]
puts "fault: the scan output port counts as no sink"
uplevel #0 $text
