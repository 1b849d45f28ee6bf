# SRAM clocks and timing repair after the tree

set block [ord::get_db_block]

# Release the hold delay cells, which the platform's list keeps out
unset_dont_use [get_lib_cells */HB*]

# Return the net's driving instance, or NULL at a port
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Find the leaf buffers of the register tree, whose path from the clock port
# passes buffers only. Leaves behind a clock gate are left out.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [clock_driver [[$inst findITerm CLK] getNet]]
  if {$leaf eq "NULL" || [dict exists $leaves [$leaf getName]]} {
    continue
  }
  set upstream [[$inst findITerm CLK] getNet]
  set ungated 1
  while {[set driver [clock_driver $upstream]] ne "NULL"} {
    if {![string match BUF* [[$driver getMaster] getName]]} {
      set ungated 0
      break
    }
    set upstream [[$driver findITerm A] getNet]
  }
  if {$ungated && [llength [$upstream getBTerms]]} {
    dict set leaves [$leaf getName] $leaf
  }
}
puts "Register tree: [dict size $leaves] leaf buffers outside clock gates"

# Read the constraints again, so that port delays count from the mean
# clock arrival of the built tree
set ::clock_tree_built 1
source $::env(SRF_SDC)
estimate_parasitics -placement

# Return the worst offset from the registers' mean over both corners of the
# arrival at an SRAM clock pin
proc sram_offset {pin means} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] vertices] 0] rise]
  set worst 0
  dict for {corner mean} $means {
    set offset [expr {[dict get $arrivals core_clk $corner] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# Give each SRAM a buffer of its own beside its clock pin, a twin of the
# nearest leaf buffer. The SRAM's 25 fF pin makes the twin slower than a
# leaf, so it is fed from the leaf's own input or from one level above,
# whichever brings the SRAM nearer the registers' mean arrival.
lassign [::clock_arrival::measure core_clk] name registers means
foreach pin $::srf_sram_clocks {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance ""
  dict for {name leaf} $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set sram [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_${sram}"]
  set net [odb::dbNet_create $block "clknet_${sram}"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  detailed_placement

  # Try the candidate feeds and keep the best
  set feeds [list [[$nearest findITerm A] getNet]]
  set upper [clock_driver [lindex $feeds 0]]
  if {$upper ne "NULL" && [string match BUF* [[$upper getMaster] getName]]} {
    lappend feeds [[$upper findITerm A] getNet]
  }
  set best ""
  foreach feed $feeds {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set offset [sram_offset $pin $means]
    puts [format "SRAM %s fed from %s: %+.1f ps from the mean" $sram [$feed getName] [sta::time_sta_ui $offset]]
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $feed
      set best_offset $offset
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  puts [format "Clocked %s through %s from %s, beside twin %s %.1f um away" $sram [$buffer getName] \
    [$best getName] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
}
global_connect
estimate_parasitics -placement

# Order each scan chain by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Repair setup, then hold with its margin. Hold needs about one cell at
# every input port and scan input, more than the default cap of 20% of the
# instances at the hub.
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] report_stage.tcl]
