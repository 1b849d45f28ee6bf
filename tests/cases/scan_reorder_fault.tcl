# Scan reorder with its earlier chain end

# Stand in for flow/scripts/scan_reorder.tcl in make scan-reorder-faults. It
# runs the reorder with the chain end that it took before close-3, the first
# pin on the path from a chain's old last flop to its scan output, which can
# be a buffer that also drives logic. The reorder's own check must then stop
# it.
set script [file join [file dirname [info script]] .. .. flow scripts scan_reorder.tcl]
set file [open $script]
set text [read $file]
close $file
set fixed {set tail($chain) [scan_out_lead $sink]}
if {[string first $fixed $text] < 0} {
  error "fault: the chain end is not taken from scan_out_lead in $script"
}
set text [string map [list $fixed {set tail($chain) $lead}] $text]
puts "fault: the chain end is the first pin after the old last flop"
uplevel #0 $text
