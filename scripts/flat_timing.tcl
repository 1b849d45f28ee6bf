# Flat timing of the hierarchy

set corner $::env(SRF_CORNER)
set folder $::env(SRF_FLAT_DIR)
file mkdir $folder

proc cannot_run {message} {
  puts "FLAT ERROR $message"
  puts "FLAT_TIMING FAIL could not run"
  exit 2
}

# Libraries of the corner, the same files as the flow's
if {![dict exists {slow SS fast FF} $corner]} {
  cannot_run "unknown corner $corner"
}
set tag [dict get {slow SS fast FF} $corner]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $kit/asap7sc7p5t_[format $family $vt $tag]
  }
}
lappend libraries $kit/fakeram_256x128.lib

# Levels come as name=path pairs, the top first, and SRF_SPEFS may name an
# extracted SPEF for each, where @CORNER@ stands for the corner's tag (SS,
# FF) as in sign-off's extraction. A database is written out as a netlist in
# a scratch session, which estimates its parasitics from the placement where
# no SPEF is named.
set spefs {}
if {[info exists ::env(SRF_SPEFS)]} {
  foreach pair $::env(SRF_SPEFS) {
    lassign [split $pair =] name path
    if {$path ne ""} {
      dict set spefs $name [string map [list @CORNER@ $tag] $path]
    }
  }
}
set netlists {}
set trees {}
set estimated {}

# Estimate with the wire settings that SRF_RC names, as the flow does, or
# else with the platform's
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set wire_rc $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SRF_RC)] && $::env(SRF_RC) ne ""} {
  set wire_rc [file normalize $::env(SRF_RC)]
}
foreach pair $::env(SRF_LEVELS) {
  lassign [split $pair =] name path
  if {![file exists $path]} {
    cannot_run "no database for $name at $path"
  }
  if {[file extension $path] ne ".odb"} {
    cannot_run "$path is not a database"
  }
  puts "flat: writing the netlist of $name from $path"
  set netlist [file join $folder $name.v]
  file delete $netlist
  set commands {}
  foreach library $libraries {
    append commands "read_liberty $library\n"
  }
  append commands "read_db $path\n"
  append commands "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist\n"
  if {![dict exists $spefs $name]} {
    set spef [file join $folder $name.spef]
    append commands "source $wire_rc\n"
    append commands "estimate_parasitics -placement -spef_file $spef\n"
    dict set spefs $name $spef
    lappend estimated $name
  }

  # Count the sinks that a clock port drives with no buffer between
  append commands {
    set direct 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getName] ni {core_clk ctl_clk}} continue
      foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} { incr direct }
      }
    }
    puts "DIRECT CLOCK SINKS $direct"
    exit
  }
  set log [file join $folder $name.log]
  if {[catch {exec openroad -no_init -no_splash -threads 4 << $commands > $log 2>@1}]} {
    cannot_run "the scratch session of $name failed, see $log"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {DIRECT CLOCK SINKS (\d+)} $text -> direct] || ![file exists $netlist]} {
    cannot_run "the scratch session of $name wrote no netlist, see $log"
  }
  dict set trees $name [expr {$direct == 0}]
  dict set netlists $name $netlist
}
if {![dict size $netlists]} {
  cannot_run "no level given in SRF_LEVELS"
}
foreach name [dict keys $netlists] {
  if {![file exists [dict get $spefs $name]]} {
    cannot_run "no parasitics for $name at [dict get $spefs $name]"
  }
}

# Propagate the clocks where every level has its tree, and keep them ideal
# where none has one yet
set built [lsort -unique [dict values $trees]]
if {$built eq {1}} {
  set clocking propagated
} elseif {$built eq {0}} {
  set clocking ideal
} else {
  cannot_run "some levels have a clock tree and others not: $trees"
}

# Link the top with the partitions' netlists
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
foreach netlist [dict values $netlists] {
  read_verilog $netlist
}
set top [lindex [dict keys $netlists] 0]
link_design $top

# Read each level's parasitics, the partitions' once for every instance
proc read_parasitics {spefs top} {
  read_spef [dict get $spefs $top]
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master ne $top && [dict exists $spefs $master]} {
      read_spef -path [get_full_name $cell] [dict get $spefs $master]
    }
  }
}

# Read the top's constraints. With propagated clocks the port budgets count
# from the mean arrival, which needs the parasitics, and the loads that the
# constraints set need the parasitics read again after them.
if {$clocking eq "propagated"} {
  read_parasitics $spefs $top
  set ::clock_tree_built 1
  read_sdc $::env(SRF_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics $spefs $top
} else {
  read_sdc $::env(SRF_SDC)
  read_parasitics $spefs $top
}

# Give the SRAM twice the derate, as the bank's own constraints do, since
# it has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]

puts "flat: [join [dict keys $netlists] {, }] at the $corner corner, $clocking clocks, constraints $::env(SRF_SDC)"
if {[llength $estimated]} {
  puts "flat: parasitics estimated from the placement for [join $estimated {, }], so the figures are estimates"
}
report_parasitic_annotation

# Report setup and hold
set failures 0
foreach side {max min} check {setup hold} {
  set report [file join $folder ${check}_paths.rpt]
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set violations [sta::endpoint_violation_count $side]
  puts [format "flat: %-5s worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints, paths in %s" \
    $check [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $violations $report]
  if {$worst < 0} {
    puts "FLAT ERROR $check fails at the $corner corner"
    incr failures
  }
}
report_checks -path_delay min_max -digits 1 -format end

# Each port that SRF_FLAT_TIMED names must start a setup and a hold path in
# this mode, and meet both
if {[info exists ::env(SRF_FLAT_TIMED)]} {
  foreach name $::env(SRF_FLAT_TIMED) {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      cannot_run "no port $name to time"
    }
    foreach side {max min} check {setup hold} {
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      if {![llength $paths]} {
        puts "FLAT ERROR $name starts no $check path at the $corner corner"
        incr failures
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      puts [format "flat: %-5s from %s: worst slack %.1f ps at %s" $check $name $slack \
        [get_full_name [get_property $path endpoint]]]
      if {$slack < 0} {
        puts "FLAT ERROR $check from $name fails at the $corner corner"
        incr failures
      }
    }
  }
}

# The clock figures through the hierarchy read flat, for comparison with
# the clock check (scripts/clock_tree.tcl), which judges them level by
# level: insertion at the latest late arrival, skew between the nominal
# arrivals (midway between early and late) of every register and SRAM
# clock pin. Printed, not judged here. A pin that the mode's case analysis
# leaves without a finite arrival is counted, not measured.
if {$clocking eq "propagated"} {
  foreach clock [all_clocks] {
    set middles {}
    set lates {}
    set unclocked 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]
          || abs($early) > 1e6 || abs($late) > 1e6} {
        incr unclocked
        continue
      }
      lappend middles [expr {($early + $late) / 2.0}]
      lappend lates $late
    }
    if {[llength $middles]} {
      puts [format "flat: clock %-8s %5d sinks, insertion %.1f ps late, skew %.1f ps%s" [get_name $clock] \
        [llength $middles] [tcl::mathfunc::max {*}$lates] \
        [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] \
        [expr {$unclocked ? ", $unclocked sinks without an arrival" : ""}]]
    }
  }
}

if {$failures} {
  puts "FLAT_TIMING FAIL $top at the $corner corner, $clocking clocks"
  exit 1
}
puts "FLAT_TIMING PASS $top at the $corner corner, $clocking clocks"
