# Clock arrival helpers

# Return {min max} in ps of a partition's clock tree paths for a rising edge
# at a corner, from its view. The view gives the early and the late path,
# without the partition's derates, at an ideal transition at its clock pin
# (write_timing_model writes them so; view_ocv.tcl gives only the check
# arcs the derates and transitions).
proc clock_tree_paths {partition corner} {
  if {[info exists ::srf_clock_tree_paths($partition,$corner)]} {
    return $::srf_clock_tree_paths($partition,$corner)
  }
  set file [open [file join $::env(SRF_VIEWS) ${partition}_$corner.lib]]
  set text [read $file]
  close $file
  set paths {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 863 "no rising ${side}_clock_tree_path in ${partition}_$corner.lib"
    }
    lappend paths $value
  }
  set ::srf_clock_tree_paths($partition,$corner) $paths
  return $paths
}

# Return a partition's internal insertion delay in ps at a corner, midway
# between its early and late clock tree paths
proc internal_delay {partition corner} {
  lassign [clock_tree_paths $partition $corner] early late
  return [expr {($early + $late) / 2.0}]
}

# Return {corner ps} of the rising clock arrival at a pin
proc pin_arrival {clock name} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  if {![dict exists $found $clock]} {
    utl::error FLW 864 "$clock does not reach $name"
  }
  return [dict map {corner time} [dict get $found $clock] {sta::time_sta_ui $time}]
}

# Return {corner ps} of the mean arrival at the top's own registers
proc register_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    utl::error FLW 865 "$clock has no propagated register arrivals"
  }
  return [dict map {corner time} $means {sta::time_sta_ui $time}]
}

# Return {corner {min max}} in ps of the arrivals at the top's own registers
proc register_range {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set range {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      set time [sta::time_sta_ui $time]
      if {![dict exists $range $corner]} {
        dict set range $corner [list $time $time]
      }
      lassign [dict get $range $corner] low high
      dict set range $corner [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
    }
  }
  return $range
}
