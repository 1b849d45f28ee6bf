# Clock arrival summary

source [file join [file dirname [info script]] .. scripts report_stage.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

# Report the control tree, every partition's registers through its clock pin
# and the spread over all levels, against the top's core registers
foreach corner {slow fast} {
  set core_mean [dict get [register_mean core_clk] $corner]
  lassign [dict get [register_range core_clk] $corner] low high
  lassign [dict get [register_range ctl_clk] $corner] control_low control_high
  set control_mean [dict get [register_mean ctl_clk] $corner]
  puts [format "SUMMARY ctl_clk_%s_ps min %.1f mean %.1f max %.1f (mean %+.1f from core_clk)" $corner \
    $control_low $control_mean $control_high [expr {$control_mean - $core_mean}]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set partition [[$inst getMaster] getName]
    set arrival [dict get [pin_arrival core_clk [$inst getName]/core_clk] $corner]
    set internal [internal_delay $partition $corner]
    lassign [clock_tree_paths $partition $corner] early late
    puts [format "SUMMARY partition_clock_%s %s pin %.1f internal %.1f (%.1f to %.1f) total %.1f (%+.1f)" \
      $corner [$inst getName] $arrival $internal $early $late [expr {$arrival + $internal}] \
      [expr {$arrival + $internal - $core_mean}]]
    set low [expr {min($low, $arrival + $early)}]
    set high [expr {max($high, $arrival + $late)}]
  }
  puts [format "SUMMARY all_levels_%s_ps min %.1f max %.1f spread %.1f" $corner $low $high [expr {$high - $low}]]
}
