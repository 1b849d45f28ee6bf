# SRAM clocks and timing repair after the tree

set block [ord::get_db_block]

# Release the hold delay cells, which the platform's list keeps out
unset_dont_use [get_lib_cells */HB*]

# Bring far registers nearer a leaf buffer of their clock
source [file join [file dirname [info script]] cts_leaf_outliers.tcl]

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

# Collect the ungated clock nets, whose path from the clock port passes
# buffers only, with the places of their pins
set ungated {}
set port_net [[$block findBTerm core_clk] getNet]
set frontier [list $port_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend places [$inst getLocation]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $ungated [$output getName]]} {
        lappend frontier $output
      }
    }
  }
  dict set ungated [$net getName] $places
}
puts "Clock tree: [dict size $ungated] ungated nets"

# Return the ungated nets nearest a point, with their distances
proc nearest_feeds {ungated x y count} {
  set distances {}
  dict for {name places} $ungated {
    set closest ""
    foreach place $places {
      lassign $place px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$closest eq "" || $distance < $closest} {
        set closest $distance
      }
    }
    if {$closest ne ""} {
      lappend distances [list $name $closest]
    }
  }
  return [lrange [lsort -integer -index 1 $distances] 0 [expr {$count - 1}]]
}

# Return the ungated nets nearest a point, and the nets one and two buffers
# above each of them, with their distances. A net above a leaf net feeds the
# SRAM's buffer at the depth of the registers' leaf buffers; the leaf nets
# alone left the bank's SRAMs 42 to 45 ps after the registers' mean
# (close-6, and the bank's clock tree at e601976).
proc feed_candidates {ungated x y count} {
  set block [ord::get_db_block]
  set candidates {}
  set seen {}
  foreach nearest [nearest_feeds $ungated $x $y $count] {
    lassign $nearest name distance
    for {set level 0} {$level < 3 && $name ne ""} {incr level} {
      if {[dict exists $ungated $name] && ![dict exists $seen $name]} {
        dict set seen $name 1
        lappend candidates [list $name $distance]
      }
      set driver [clock_driver [$block findNet $name]]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set name [[[$driver findITerm A] getNet] getName]
    }
  }
  return $candidates
}

# Give each SRAM a buffer of its own beside its clock pin, a twin of the
# register tree's leaf buffers. It is fed from whichever of the ungated
# clock nets nearest the pin brings the SRAM nearest the registers' mean
# arrival, counting as well any delay that the feed adds to the register
# tree's leaves. The register tree has few ungated leaves, some 60 to 80 um
# from an SRAM, so the nets of the clock gates' tree are candidates too. The
# search runs twice, since each SRAM's buffer loads the nets of the others;
# a buffer stays unfed until its first search.
lassign [::clock_arrival::measure core_clk] name registers means

# Return the latest offset from the registers' mean, over both corners, of
# a register behind each leaf of the register tree. A feed high in that tree
# delays all its leaves against the gated registers, which are most of the
# mean: feeding all four SRAMs of the bank from the net below the tree's
# root took its port registers from +32.7 to +49.0 ps off the mean, against
# the 53.3 ps that sign-off allows.
set probes {}
dict for {name leaf} $leaves {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend probes [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      break
    }
  }
}
proc tree_offset {probes means} {
  sta::worst_slack_cmd max
  set worst 0
  foreach pin $probes {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner mean} $means {
      set offset [expr {[dict get $arrivals core_clk $corner] - $mean}]
      if {$offset > $worst} {
        set worst $offset
      }
    }
  }
  return $worst
}
set tree_before [tree_offset $probes $means]

set buffers {}
foreach pin $::srf_sram_clocks {
  set twin [[lindex [dict values $leaves] 0] getMaster]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sram [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block $twin "clkbuf_${sram}"]
  set net [odb::dbNet_create $block "clknet_${sram}"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend buffers [list $pin $buffer $pin_x $pin_y]
}
if {[llength $buffers]} {
  detailed_placement
}
foreach round {1 2} {
  foreach entry $buffers {
    lassign $entry pin buffer pin_x pin_y
    set sram [[$pin getInst] getName]
    set best ""
    foreach candidate [feed_candidates $ungated $pin_x $pin_y 6] {
      lassign $candidate feed distance
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [$block findNet $feed]
      estimate_parasitics -placement
      set offset [sram_offset $pin $means]
      set shift [expr {max(0.0, [tree_offset $probes $means] - $tree_before)}]
      set cost [expr {abs($offset) + $shift}]
      if {$best eq "" || $cost < $best_cost} {
        set best $feed
        set best_cost $cost
        set best_offset $offset
        set best_shift $shift
        set best_distance $distance
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$block findNet $best]
    puts [format "Round %d: clocked %s through %s from %s, %.1f um away, %+.1f ps from the mean, register tree %+.1f ps later" \
      $round $sram [$buffer getName] $best [ord::dbu_to_microns $best_distance] [sta::time_sta_ui $best_offset] \
      [sta::time_sta_ui $best_shift]]
  }
}

# Delay an SRAM that is still early by a buffer between its feed and its own
# buffer, placed halfway, while that brings it nearer the mean
foreach entry $buffers {
  lassign $entry pin buffer pin_x pin_y
  set sram [[$pin getInst] getName]
  set offset [sram_offset $pin $means]
  for {set stage 1} {$stage <= 2 && [sta::time_sta_ui $offset] < -12.0} {incr stage} {
    set feed [[$buffer findITerm A] getNet]
    set driver [clock_driver $feed]
    if {$driver eq "NULL"} {
      set port_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
      set from_x [$port_box xMin]
      set from_y [$port_box yMin]
    } else {
      lassign [$driver getLocation] from_x from_y
    }
    set delay [odb::dbInst_create $block [$buffer getMaster] "clkdelay_${stage}_${sram}"]
    set net [odb::dbNet_create $block "clkdelaynet_${stage}_${sram}"]
    $net setSigType CLOCK
    [$buffer findITerm A] disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    [$buffer findITerm A] connect $net
    $delay setLocation [expr {($from_x + $pin_x) / 2}] [expr {($from_y + $pin_y) / 2}]
    $delay setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
    set delayed [sram_offset $pin $means]
    if {abs($delayed) >= abs($offset)} {
      [$buffer findITerm A] disconnect
      [$delay findITerm A] disconnect
      [$delay findITerm Y] disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      [$buffer findITerm A] connect $feed
      break
    }
    puts [format "Delayed %s by %s: %+.1f ps from the mean" $sram [$delay getName] [sta::time_sta_ui $delayed]]
    set offset $delayed
  }
}

# The level's own step on the built tree, where its flow names one
if {[info exists ::env(SRF_CTS_LEVEL_TCL)] && $::env(SRF_CTS_LEVEL_TCL) ne ""} {
  source $::env(SRF_CTS_LEVEL_TCL)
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
