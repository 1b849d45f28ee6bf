# Stage summary

set block [ord::get_db_block]

# Count cells by kind
set cells 0
set slvt 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts "SUMMARY cells $cells"
puts [format "SUMMARY utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
puts [format "SUMMARY slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]

# Report setup and hold at each corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {name check} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
    puts [format "SUMMARY %s_wns_%s_ps %.1f" $name $corner $worst]
    puts [format "SUMMARY %s_tns_%s_ps %.1f" $name $corner $total]
  }
}

# Report clock arrivals at each corner: the registers' spread and mean, and
# each SRAM against that mean
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
foreach corner {slow fast} {
  set times {}
  if {[dict exists $registers core_clk]} {
    dict for {pin corners} [dict get $registers core_clk] {
      if {[dict exists $corners $corner]} {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
  }
  if {![llength $times]} {
    puts "SUMMARY clock_$corner ideal"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "SUMMARY clock_%s_ps min %.1f mean %.1f max %.1f spread %.1f" $corner $low $mean $high [expr {$high - $low}]]
  foreach pin [get_pins -quiet *u_macro/clk] {
    set sram [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $sram core_clk $corner]} {
      set time [sta::time_sta_ui [dict get $sram core_clk $corner]]
      puts [format "SUMMARY sram_clock_%s %s %.1f (%+.1f)" $corner [get_full_name $pin] $time [expr {$time - $mean}]]
    }
  }
}

# Find the registers on paths from and to ports. scan_en and scan_in reach
# every flop in the flow, so they are left out.
proc port_registers {block} {
  set found {}
  set visited {}
  set front {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [string match scan_in* [$bterm getName]] ||
        [$bterm getName] eq "scan_en" || [$bterm getNet] eq "NULL"} {
      continue
    }
    lappend front [list [$bterm getNet] [$bterm getIoType]]
  }
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net direction
      if {[dict exists $visited [$net getName],$direction]} {
        continue
      }
      dict set visited [$net getName],$direction 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {($direction eq "INPUT") == [$iterm isOutputSignal]} {
          continue
        }
        if {[$master isSequential] || [$master isBlock]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" &&
              [$other isOutputSignal] == ($direction eq "INPUT")} {
            lappend next [list [$other getNet] $direction]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Report the port registers' clock arrivals against the mean
set port_registers [port_registers $block]
foreach corner {slow fast} {
  if {![dict exists $registers core_clk]} {
    break
  }
  set times {}
  dict for {pin corners} [dict get $registers core_clk] {
    lappend times [dict get $corners $corner]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst 0
  set worst_name ""
  set count 0
  dict for {pin corners} [dict get $registers core_clk] {
    if {![dict exists $port_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      continue
    }
    incr count
    set offset [expr {[dict get $corners $corner] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name [get_full_name $pin]
    }
  }
  puts [format "SUMMARY port_registers_%s %d, farthest from the mean %+.1f ps (%s)" $corner \
    $count [sta::time_sta_ui $worst] $worst_name]
}
