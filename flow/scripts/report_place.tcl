# Placement summary

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Time the functional mode as sign-off does, with scan_en held low
unset -nocomplain ::env(SRF_SCAN_FREE)
read_sdc $::env(SRF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Count synthesized cells, macros included
set synth_cells "unknown"
set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
regexp {\n\s+(\d+)\s+\S+\s+cells\n} [read $stat] -> synth_cells
close $stat

# Count placed cells by kind
set block [ord::get_db_block]
set cells 0
set slvt 0
set taps 0
set macros 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
  } elseif {[$master isFiller]} {
    continue
  } else {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set area [expr {$area + $cell_area}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

puts "SUMMARY synthesized_cells $synth_cells"
puts "SUMMARY placed_cells $cells"
puts "SUMMARY taps $taps"
puts "SUMMARY macros $macros"
puts [format "SUMMARY utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
puts [format "SUMMARY slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]

# Report setup and hold at each corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {name check} {setup_wns max hold_wns min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
    puts [format "SUMMARY %s_%s_ps %.1f" $name $corner $slack]
  }
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  puts [format "SUMMARY setup_tns_%s_ps %.1f" $corner $total]
}

# Show the worst paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1

# Show the grant address and write-data paths apart
if {[llength [get_pins -quiet */addr_in*]]} {
  puts "SUMMARY grant address path"
  report_checks -path_delay max -scenes slow -from [get_ports {grant_row[*]}] \
    -to [get_pins */addr_in*] -fields {slew cap fanout} -digits 1
  puts "SUMMARY grant enable path"
  report_checks -path_delay max -scenes slow -from [get_ports {grant_valid grant_row[8] grant_write}] \
    -to [get_pins {*/ce_in */we_in}] -fields {slew cap fanout} -digits 1
  puts "SUMMARY grant write-data path"
  report_checks -path_delay max -scenes slow -from [get_ports {grant_slot[*] grant_valid grant_write}] \
    -to [get_pins */wd_in*] -fields {slew cap fanout} -digits 1
}
