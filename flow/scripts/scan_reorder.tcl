# Scan chain order by clock leaf

set block [ord::get_db_block]

# Return whether an instance is a buffer that repair may have put on a chain
proc chain_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Return the pin that the end of a chain may move to a new last flop: the
# input of the last buffers before a scan output that drive nothing else, or
# the port itself. The first pin after the old last flop can be a buffer that
# also drives logic, and moving it moved a functional input of the bank onto
# another flop (close-3, found by sign-off's equivalence check).
proc scan_out_lead {bterm} {
  set path [scan_out_path $bterm]
  return [expr {[llength $path] ? [lindex $path end] : $bterm}]
}

# Return the inputs of the buffers before a scan output that drive nothing
# else, from the port back
proc scan_out_path {bterm} {
  set path {}
  set net [$bterm getNet]
  while 1 {
    set sinks [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr sinks
      }
    }
    if {$sinks != 1 || $driver eq "" || ![chain_buffer [$driver getInst]]} {
      return $path
    }
    set lead [[$driver getInst] findITerm A]
    lappend path $lead
    set net [$lead getNet]
  }
}

# Return the name of a net's driver: a cell's output pin, or an input port
proc net_driver {net} {
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  return $source
}

# Return the driver of every scan output port, by port name
proc scan_out_drivers {block} {
  set drivers {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      dict set drivers [$bterm getName] [net_driver [$bterm getNet]]
    }
  }
  return $drivers
}

# Return the driver of every input pin other than a scan input, by pin name
proc functional_drivers {block} {
  set drivers {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set drivers [$inst getName]/[[$iterm getMTerm] getName] [net_driver $net]
      }
    }
  }
  return $drivers
}

# Follow a net through buffers to the next scan input or scan output. The
# answer is the sink, the net that feeds it, the pin on the start net that
# leads to it, and the buffers passed.
proc chain_next {net} {
  set queue [list [list $net ""]]
  set buffers {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current first
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list $bterm $current [expr {$first eq "" ? $bterm : $first}] $buffers]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set lead [expr {$first eq "" ? $iterm : $first}]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm $current $lead $buffers]
      }
      if {[chain_buffer $inst]} {
        lappend buffers $inst
        lappend queue [list [[$inst findITerm Y] getNet] $lead]
      }
    }
  }
  return {}
}

# Walk every chain from scan_in to scan_out
set functional [functional_drivers $block]
set port_drivers [scan_out_drivers $block]
set chain_count $::env(SRF_SCAN_CHAINS)
set flops {}
set buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head($chain) ""
  set length 0
  while 1 {
    set next [chain_next $net]
    if {![llength $next]} {
      utl::error FLW 851 "scan chain $chain breaks after $length flops"
    }
    lassign $next sink feed lead passed
    lappend buffers {*}$passed
    if {[string match *dbBTerm* $sink]} {
      set tail($chain) [scan_out_lead $sink]
      break
    }
    if {$head($chain) eq ""} {
      set head($chain) $feed
    }
    set inst [$sink getInst]
    lappend flops $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
}
foreach inst $flops {
  [$inst findITerm SI] disconnect
}

# Group the flops by the leaf net of their clock
set groups {}
foreach inst $flops {
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}

# Deal whole groups to the chains in vertical stripes from west to east, by
# the groups' centres
set centres {}
dict for {name members} $groups {
  set sum 0
  foreach inst $members {
    set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
  }
  lappend centres [list $name [expr {$sum / [llength $members]}]]
}
set share [expr {double([llength $flops]) / $chain_count}]
set dealt 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe($chain) {}
}
foreach entry [lsort -integer -index 1 $centres] {
  set name [lindex $entry 0]
  set chain [expr {min($chain_count - 1, int(($dealt + [llength [dict get $groups $name]] / 2.0) / $share))}]
  lappend stripe($chain) $name
  incr dealt [llength [dict get $groups $name]]
}

# Order each chain from its north end: the nearest group next, and in each
# group the nearest flop next, so that neighbours share a leaf buffer
set die_top [[$block getDieArea] yMax]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set remaining {}
  set sum 0
  foreach name $stripe($chain) {
    dict set remaining $name [dict get $groups $name]
    foreach inst [dict get $groups $name] {
      set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
    }
  }
  set x [expr {$sum / max(1, [llength [concat {*}[dict values $remaining]]])}]
  set y $die_top
  set order {}
  while {[dict size $remaining]} {
    set best ""
    dict for {name members} $remaining {
      foreach inst $members {
        lassign [$inst getLocation] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
    }
    set members [dict get $remaining $best]
    dict unset remaining $best
    while {[llength $members]} {
      set nearest 0
      set nearest_distance ""
      for {set index 0} {$index < [llength $members]} {incr index} {
        lassign [[lindex $members $index] getLocation] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
      set inst [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $inst
      lassign [$inst getLocation] x y
    }
  }

  # Connect the chain in this order, from its scan_in to its scan_out
  set previous $head($chain)
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  $tail($chain) disconnect
  $tail($chain) connect $previous
  puts "Scan chain $chain: [llength $order] flops in [llength $stripe($chain)] leaf groups"
}

# Remove the buffers that fed only scan inputs and now drive nothing
set buffers [lsort -unique $buffers]
set removed 0
set changed 1
while {$changed} {
  set changed 0
  for {set index 0} {$index < [llength $buffers]} {incr index} {
    set inst [lindex $buffers $index]
    if {$inst eq ""} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      set input [[$inst findITerm A] getNet]
      set buffers [lreplace $buffers $index $index ""]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
        odb::dbNet_destroy $input
      }
      incr removed
      set changed 1
    }
  }
}
puts "Scan reorder removed $removed buffers"

# Check that every input other than a scan input keeps its driver, apart from
# the buffers that lead to a scan output and to nothing else
set leads {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    foreach pin [scan_out_path $bterm] {
      dict set leads [[$pin getInst] getName]/[[$pin getMTerm] getName] 1
    }
  }
}
set moved 0
dict for {pin source} [functional_drivers $block] {
  if {[dict exists $leads $pin]} {
    continue
  }
  if {[dict exists $functional $pin] && [dict get $functional $pin] ne $source} {
    puts "Scan reorder moved $pin from [dict get $functional $pin] to $source"
    incr moved
  }
}
if {$moved} {
  utl::error FLW 852 "scan reorder changed the driver of $moved functional inputs"
}
puts "Scan reorder kept the driver of every functional input"

# Check that every scan output keeps its driver, its port buffer where it has
# one. Counting the port as no sink, scan_out_path found no buffer, and the
# reorder moved the port itself onto the new last flop's output, which also
# drove logic: sign-off found three of the hub's scan outputs without a port
# buffer (close-6).
set lost 0
dict for {port source} [scan_out_drivers $block] {
  if {[dict get $port_drivers $port] ne $source} {
    puts "Scan reorder moved $port from [dict get $port_drivers $port] to $source"
    incr lost
  }
}
if {$lost} {
  utl::error FLW 853 "scan reorder changed the driver of $lost scan outputs"
}
puts "Scan reorder kept the driver of every scan output"
