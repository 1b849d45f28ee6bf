# Top placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Time the functional mode as sign-off does, with scan_en held low
unset -nocomplain ::env(SRF_SCAN_FREE)
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(SRF_REPORT) w]

# Count cells and area
set cells 0
set cell_area 0.0
set taps 0
set slvt 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
puts $report [format "cells %d (taps and endcaps %d left out)" $cells $taps]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "partition_area_um2 %.1f" $macro_area]
puts $report [format "row_area_um2 %.1f" $row_area]
puts $report [format "row_utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]

# Report worst slack at each corner
foreach scene {slow fast} {
  set path [lindex [find_timing_paths -path_delay max -scenes $scene] 0]
  puts $report [format "setup_slack_%s_ps %.1f" $scene [get_property $path slack]]
  set path [lindex [find_timing_paths -path_delay min -scenes $scene] 0]
  puts $report [format "hold_slack_%s_ps %.1f" $scene [get_property $path slack]]
}
close $report

# Report the paths that bind the top
# The arbiter loop runs from the banks' request pins to the grant register, and the grant trunk
# from the grant register to the banks' grant pins.
report_checks -path_delay max -scenes slow -fields {capacitance slew fanout} -format full_clock >> $::env(SRF_REPORT)
report_checks -path_delay max -scenes slow -from [get_pins u_bank*/req*] -to [get_cells {u_arbiter.grant_*}] -format full_clock -fields {fanout} >> $::env(SRF_REPORT)
report_checks -path_delay max -scenes slow -to [get_pins {u_bank*/grant_*}] -format full_clock -fields {fanout} >> $::env(SRF_REPORT)
report_checks -path_delay min -scenes fast -format full_clock >> $::env(SRF_REPORT)
report_design_area
puts "Report: wrote $::env(SRF_REPORT)"

# Write the placed DEF for the layout picture
write_def $::env(RESULTS_DIR)/3_place.def
