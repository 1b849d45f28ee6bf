# Floorplan and scan check of a placed partition

set level $::env(SRF_LEVEL)
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "CHECK PASS $name: $detail"
  } else {
    puts "CHECK FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Targets of the floorplan (Duqm-SRF Design Specification, Floorplan)
set targets {
  srf_bank {
    die {101.0 185.0}
    utilization {51.0 52.0}
    growth 1.6
    macros 4
    max_layer M6
    chains 8
    zones {
      {cl_*         south 0.0   101.0}
      {lane_*       north 81.0  101.0}
      {grant_*      north 81.0  101.0}
      {start_*      north 81.0  101.0}
      {req*         north 81.0  101.0}
      {rd_done*     north 81.0  101.0}
      {core_*       north 81.0  101.0}
      {scan_*       north 81.0  101.0}
    }
  }
  srf_hub {
    die {63.6 165.0}
    utilization {49.0 50.0}
    growth 4.9
    macros 0
    max_layer M6
    chains 8
    zones {
      {mem0_*       west  0.0   86.0}
      {mem1_*       west  0.0   86.0}
      {lane_*       east  0.0   86.0}
      {net_*        east  86.0  121.0}
      {start_*      east  121.0 165.0}
      {hub_grant*   east  121.0 165.0}
      {out_done*    east  121.0 165.0}
      {core_*       east  121.0 165.0}
      {scan_*       east  121.0 165.0}
    }
  }
}
if {![dict exists $targets $level]} {
  puts "CHECK FAIL level: no targets for $level"
  exit 1
}
set target [dict get $targets $level]

# Read the flow configuration
set config [open $::env(SRF_CONFIG)]
set settings [read $config]
close $config
set common_path [file join [file dirname $::env(SRF_CONFIG)] .. common.mk]
if {[file exists $common_path]} {
  set common [open $common_path]
  append settings "\n" [read $common]
  close $common
}

# Check the routing layer setting
set max_layer [dict get $target max_layer]
verdict routing_layer_setting [regexp -line "^export MAX_ROUTING_LAYER = $max_layer\$" $settings] \
  "MAX_ROUTING_LAYER is $max_layer"

read_db $::env(SRF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Check the outline
lassign [dict get $target die] width height
verdict outline [expr {abs($die_width - $width) < 0.01 && abs($die_height - $height) < 0.01}] \
  "die is $die_width x $die_height um, planned $width x $height"

# Sort instances into macros, taps, fill and standard cells
set macros {}
set area 0.0
set flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match DFF* [$master getName]]} {
    lappend flops $inst
  } elseif {[string match SDF* [$master getName]]} {
    lappend flops $inst
    incr scan_flops
  }
}

# Check utilization: cells, taps and macros over the core, as sign-off counts it.
# The band holds for the routed level. A database without signal wires is
# held to the band lowered by the growth from placement to the routed level
# (clock tree, hold and repair buffers) that the last full route measured.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
lassign [dict get $target utilization] floor ceiling
set stage routed
if {!$routed} {
  set growth [dict get $target growth]
  set floor [expr {$floor - $growth}]
  set ceiling [expr {$ceiling - $growth}]
  set stage placed
}
verdict utilization [expr {$utilization >= $floor && $utilization <= $ceiling}] \
  [format "%.1f%% of the core, band %.1f%% to %.1f%% for a %s database" $utilization $floor $ceiling $stage]

# Check the macros: count, orientation toward the datapath, inside the core
verdict macro_count [expr {[llength $macros] == [dict get $target macros]}] \
  "[llength $macros] macros, planned [dict get $target macros]"
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  if {[string match *sram0* $name]} {
    set expected MY
    set at_edge [expr {[$box xMin] == [$core xMin]}]
  } else {
    set expected R0
    set at_edge [expr {[$box xMax] == [$core xMax]}]
  }
  verdict "orientation $name" [expr {$orientation eq $expected}] "$orientation, planned $expected"
  verdict "macro_edge $name" $at_edge "flush with its side of the core"
  if {[string match *west* $name]} {
    set at_row [expr {[$box yMin] == [$core yMin]}]
  } else {
    # Allow for place_macro's snap to the pin tracks above the 0.54 um seam
    set seam [expr {[$box yMin] - [$core yMin] - ([$box yMax] - [$box yMin])}]
    set at_row [expr {$seam >= [ord::microns_to_dbu 0.54] && $seam < [ord::microns_to_dbu 0.81]}]
  }
  verdict "macro_row $name" $at_row "bits 127:0 at the core's foot, bits 255:128 above them past a seam of 0.54 to 0.81 um"
  verdict "macro_status $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$inst getPlacementStatus]"
}

# Check keep-outs: no standard cell over a macro or its halo
set halo_x [ord::microns_to_dbu 2.16]
set halo_y [ord::microns_to_dbu 1.08]
foreach macro $macros {
  set box [$macro getBBox]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x &&
        [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
      incr intruders
    }
  }
  verdict "keepout [$macro getName]" [expr {$intruders == 0}] "$intruders cells inside the halo"
}

# Check pin sides and zones, and that no pin lies above the top layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set misplaced {}
set too_high {}
set unmatched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set zone ""
  foreach rule [dict get $target zones] {
    if {[string match [lindex $rule 0] $name]} {
      set zone $rule
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend too_high $name
      }
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$x < 0.5} {
        set edge west
        set along $y
      } elseif {$x > $die_width - 0.5} {
        set edge east
        set along $y
      } elseif {$y < 0.5} {
        set edge south
        set along $x
      } elseif {$y > $die_height - 0.5} {
        set edge north
        set along $x
      } else {
        set edge inside
        set along 0
      }
      if {$zone eq ""} {
        lappend unmatched $name
      } else {
        lassign $zone pattern side from to
        if {$edge ne $side || $along < $from || $along > $to} {
          lappend misplaced "$name ($edge at $along um)"
        }
      }
    }
  }
}
verdict pin_zones [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins outside their zone [lrange $misplaced 0 4]"
verdict pin_rules [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] pins with no zone [lrange $unmatched 0 4]"
verdict pin_layers [expr {[llength $too_high] == 0}] \
  "[llength $too_high] pins above $max_layer [lrange $too_high 0 4]"

# Return the scan flop whose SI the net reaches, through repair buffers
proc next_scan_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [next_scan_flop [$output getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Return whether the net reaches the port, through repair buffers
proc reaches_port {net port depth} {
  if {[lsearch -exact [$net getBTerms] $port] >= 0} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
          [reaches_port [$output getNet] $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Check scan: every flop a scan flop, chains from scan_in to scan_out
verdict scan_flops [expr {$scan_flops == [llength $flops]}] \
  "$scan_flops of [llength $flops] flops are scan flops"
set chains [dict get $target chains]
set chained 0
set broken {}
set seen [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set complete 0
  while {$net ne "NULL"} {
    set flop [next_scan_flop $net 6]
    if {$flop eq "" || [dict exists $seen [$flop getName]]} {
      set complete [reaches_port $net $port 6]
      break
    }
    dict set seen [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {!$complete || $length == 0} {
    lappend broken $chain
  }
  incr chained $length
}
verdict scan_chains [expr {[llength $broken] == 0}] \
  "$chains chains, broken: [expr {[llength $broken] ? $broken : {none}}]"
verdict scan_coverage [expr {$chained == [llength $flops]}] \
  "$chained of [llength $flops] flops on a chain"

if {$failures} {
  puts "CHECK RESULT $level: $failures rules failed"
  exit 1
}
puts "CHECK RESULT $level: all rules passed"
