# Revision B network bus procedures

set ::revb_failures {}

# Print a figure, or fail when it could not be measured
proc revb_figure {name value {format %s}} {
  if {![string is double -strict $value]} {
    puts "REVB $name not measured"
    lappend ::revb_failures "$name not measured"
    return
  }
  puts "REVB $name [format $format $value]"
}

# Record a check's outcome
proc revb_verdict {name ok detail} {
  if {$ok} {
    puts "REVB check $name pass: $detail"
  } else {
    puts "REVB check $name FAIL: $detail"
    lappend ::revb_failures $name
  }
}

# Stop with the list of failed checks, if any
proc revb_result {} {
  if {[llength $::revb_failures]} {
    puts "REVB result FAIL: [join $::revb_failures {, }]"
    exit 1
  }
  puts "REVB result pass"
}

# Return whether an instance is one of the top's own logic cells
proc revb_own_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isFiller] &&
                [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}}]
}

# Record each own cell's master, origin and orientation
proc revb_own_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[revb_own_cell $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# List every pin on a clock net as {net instance pin}
proc revb_clock_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend pins [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return [lsort $pins]
}

# Record the master, origin and orientation of every own cell on a clock net
# and of every sequential cell and clock gate
proc revb_clock_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set clocked [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# Return the hub instance
proc revb_hub {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "srf_hub"} {
      return $inst
    }
  }
  utl::error FLW 910 "The top holds no srf_hub instance"
}

# Follow a network port through its buffers to the hub
# Returns {buffers nets hub_pin}, with no hub pin when the chain branches,
# meets another port or ends anywhere else.
proc revb_network_chain {port hub} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set from NULL
  set buffers {}
  set nets {}
  while {$net ne "NULL" && [llength $nets] < 8} {
    lappend nets $net
    set others {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $from} {
        lappend others $iterm
      }
    }
    if {[llength $others] != 1 || [llength [$net getBTerms]] != ([llength $nets] == 1)} {
      break
    }
    set iterm [lindex $others 0]
    set inst [$iterm getInst]
    if {$inst eq $hub} {
      return [list $buffers $nets $iterm]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend buffers $inst
    set net NULL
    foreach pin [$inst getITerms] {
      if {$pin ne $iterm && [[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
        set net [$pin getNet]
        set from $pin
      }
    }
  }
  return [list $buffers $nets {}]
}

# Return the layer and the y (dbu) of a pin's first shape
proc revb_pin_shape {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  set box [$iterm getBBox]
  return [list $layer [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the worst slack in ps of the paths from or to a group of ports
proc revb_port_slack {side ports check scene} {
  set paths [find_timing_paths -$side $ports -path_delay $check -group_path_count 1 -sort_by_slack \
    -scenes [sta::find_scene $scene]]
  if {![llength $paths]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Return the wire segments of a net as {layer xmin ymin xmax ymax} in dbu
proc revb_wire_segments {net} {
  set segments {}
  if {[$net getWire] eq "NULL"} {
    return $segments
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape getType] == 2} {
        lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  return $segments
}
