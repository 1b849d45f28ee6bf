# Port budgets of a level's database with a built clock tree, as a session
# reads them: the constraints sourced against the tree, on placement
# estimates, then once more after the parasitics, as the clock tree stage
# does. At every corner of the session, for the late (max) and the early
# (min) paths, the table in SRF_PORT_TABLE gets one line per port: the
# arrival at each input port for each of its clocks and the required time
# at each output port on its worst path, in ps, which the port's budget and
# its reference register's clock arrival give. An output that ends no path
# gets no line.
# scripts/port_reference_compare.tcl compares the table of a session of both
# corners with those of one corner each.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SRF_ODB)
puts "port_reference: $::env(SRF_ODB), corners $::env(CORNERS), constraints $::env(SRF_PORT_SDC)"

# The functional constraints as sign-off reads them, with scan_en held
unset -nocomplain ::env(SRF_SCAN_FREE)
set ::clock_tree_built 1
source $::env(SRF_PORT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
source $::env(SRF_PORT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The arrival at an input port for each corner and clock of the session, on
# the early (min) or the late (max) paths, from the port's own rising paths
proc port_arrivals {port side} {
  set pin [sta::get_port_pin_error port [get_full_name $port]]
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> corner clock]} {
      $paths finish
      error "port_reference: unparsed path tag at [get_full_name $port]: [$path tag]"
    }
    set time [sta::time_sta_ui [$path arrival]]
    set key [list $corner $clock]
    if {[dict exists $found $key]} {
      set time [tcl::mathfunc::$side $time [dict get $found $key]]
    }
    dict set found $key $time
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min
set out [open $::env(SRF_PORT_TABLE) w]
set lines 0
foreach delay {max min} {
  set found {}
  foreach port [all_inputs -no_clocks] {
    dict for {key time} [port_arrivals $port $delay] {
      lassign $key corner clock
      puts $out [format "%s %s in %s@%s %.3f" $corner $delay [get_full_name $port] $clock $time]
      dict incr found "$corner in"
    }
  }
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -to [all_outputs] -path_delay $delay -corner $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set last [lindex [get_property $path points] end]
      puts $out [format "%s %s out %s %.3f" $corner $delay [get_full_name [get_property $last pin]] [get_property $last required]]
      dict incr found "$corner out"
    }
    if {![dict exists $found "$corner in"] || ![dict exists $found "$corner out"]} {
      error "port_reference: no $delay arrival at the inputs or no $delay path at the outputs at the $corner corner"
    }
    puts "port_reference: $corner $delay: [dict get $found "$corner in"] input arrivals, [dict get $found "$corner out"] outputs"
    incr lines [expr {[dict get $found "$corner in"] + [dict get $found "$corner out"]}]
  }
}
close $out
puts "port_reference: wrote $lines lines to $::env(SRF_PORT_TABLE)"
