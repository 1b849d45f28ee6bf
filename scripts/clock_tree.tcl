# Clock tree figures through the hierarchy

set level_odb $::env(SRF_ODB)
set corner $::env(SRF_CORNER)
set folder $::env(SRF_CLOCK_DIR)
set failures 0

# Limits in ps. The whole design is held to the specification's insertion
# delay and skew, and each level to its share of them.
set insertion_limit [dict create core_clk 595.0 ctl_clk 714.0]
set skew_limit 100.0
set level_insertion_limit 280.0
set level_skew_limit 40.0
set port_limit 30.0

proc fail {message} {
  global failures
  puts "CLOCK ERROR $message"
  incr failures
}

proc cannot_run {message} {
  puts "CLOCK ERROR $message"
  puts "CLOCK_TREE FAIL could not run"
  exit 2
}

proc finish {what} {
  global failures
  if {$failures} {
    puts "CLOCK_TREE FAIL $what: $failures errors"
    exit 1
  }
  puts "CLOCK_TREE PASS $what"
  exit 0
}

# Read the libraries, the level, its constraints and its parasitics
source [file join [file dirname [info script]] clock_setup.tcl]

# Take each register and SRAM clock pin's arrival, early and late. The
# midpoint of the two stands for the nominal arrival in skew and means.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [list [expr {($early + $late) / 2.0}] $late]
}

proc summary {arrivals} {
  set middles [lmap entry $arrivals {lindex $entry 0}]
  set lates [lmap entry $arrivals {lindex $entry 1}]
  return [dict create sinks [llength $arrivals] \
    middle_min [tcl::mathfunc::min {*}$middles] \
    middle_max [tcl::mathfunc::max {*}$middles] \
    middle_mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
    late_max [tcl::mathfunc::max {*}$lates]]
}

# Hold each clock of the level to its share
set figures {}
set sink_clock {}
foreach name $clocks {
  set arrivals {}
  set memories {}
  foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
    if {[dict exists $partitions [get_name [$pin instance]]]} {
      continue
    }
    set value [arrival $pin]
    lappend arrivals $value
    dict set sink_clock [get_full_name $pin] [list $name {*}$value]
    if {[string match fakeram* [get_name [[$pin instance] cell]]]} {
      lappend memories [lindex $value 0]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set own [summary $arrivals]
  dict set figures $name $own
  set skew [expr {[dict get $own middle_max] - [dict get $own middle_min]}]
  puts [format "clock: %-8s %-8s %5d sinks, insertion %.1f ps late, skew %.1f ps (at most %.0f)" \
    $level $name [dict get $own sinks] [dict get $own late_max] $skew $level_skew_limit]
  if {[llength $memories]} {
    puts [format "clock: %-8s %-8s SRAM clock pins %.1f to %.1f ps, all sinks %.1f to %.1f ps" $level $name \
      [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories] [dict get $own middle_min] [dict get $own middle_max]]
  }
  if {$skew > $level_skew_limit} {
    fail [format "%s %s: skew %.1f ps inside the level" $level $name $skew]
  }
  if {![dict size $partitions] && [dict get $own late_max] > $level_insertion_limit} {
    fail [format "%s %s: insertion delay %.1f ps inside the partition, above %.0f" \
      $level $name [dict get $own late_max] $level_insertion_limit]
  }
}
if {![dict size $figures]} {
  cannot_run "no register of $level is on a clock"
}

# Find the port registers of each bus, from its fan-out for inputs and its
# fan-in for outputs. Clock and scan ports are left out, since scan shifts
# at a tenth of the functional rate. The search stops after 20 cells, as
# every port reaches its register through a few gates at most.
proc port_buses {} {
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    regsub {\[[0-9]+\]$} $name {} bus
    set direction [get_property $port direction]
    if {$direction ni {input output} || [string match scan_* $bus] || [llength [get_clocks -quiet $bus]]} {
      continue
    }
    dict set buses $bus $direction
  }
  return $buses
}

proc port_registers {bus direction} {
  set pins {}
  if {$direction eq "input"} {
    foreach pin [get_fanout -from [get_ports $bus*] -endpoints_only -flat -levels 20] {
      set clock_pins [get_pins -quiet [get_full_name [$pin instance]]/CLK]
      if {![llength $clock_pins]} {
        set clock_pins [get_pins -quiet [get_full_name [$pin instance]]/clk]
      }
      lappend pins {*}$clock_pins
    }
  } else {
    lappend pins {*}[get_fanin -to [get_ports $bus*] -startpoints_only -flat -levels 20]
  }
  return $pins
}

# Write a partition's figures for the top, with the earliest and latest
# nominal arrival at the registers of each port bus, and the transition at
# its clock pins that they assume (clock_setup.tcl). The top counts them
# from its own arrival at the partition's clock pin.
if {![dict size $partitions]} {
  set ports {}
  dict for {bus direction} [port_buses] {
    set middles {}
    foreach pin [port_registers $bus $direction] {
      set name [get_full_name $pin]
      if {[dict exists $sink_clock $name]} {
        lappend middles [lindex [dict get $sink_clock $name] 1]
      }
    }
    if {[llength $middles]} {
      dict set ports $bus [list [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] [llength $middles]]
    }
  }
  file mkdir $folder
  set path [file join $folder ${level}_$corner.tcl]
  set channel [open $path w]
  puts $channel "# Clock figures of $level at the $corner corner, written by scripts/clock_tree.tcl"
  puts $channel [list set level_figures [dict create level $level corner $corner clocks $figures ports $ports \
    clock_pin_slew $clock_pin_slew]]
  close $channel
  puts "clock: $level port registers on [dict size $ports] buses written to $path"
  finish "$level at the $corner corner"
}

# Add the top's arrival at each partition's clock pin to the partition's
# own figures
set combined $figures
dict for {inst master} $partitions {
  set file [file join $folder ${master}_$corner.tcl]
  if {![file exists $file]} {
    cannot_run "no figures of $master at the $corner corner in $file"
  }
  source $file
  if {![dict exists $level_figures clock_pin_slew]} {
    cannot_run "the figures of $master in $file give no transition at its clock pins"
  }
  set pin_middles {}
  dict for {name own} [dict get $level_figures clocks] {
    set clock_pin [get_pins -quiet $inst/$name]
    if {![llength $clock_pin]} {
      cannot_run "$inst has no clock pin $name"
    }
    lassign [arrival $clock_pin] pin_middle pin_late
    dict set pin_middles $name $pin_middle
    set pin_slew [get_property $clock_pin slew_max_rise]
    puts [format "clock: %-8s %-8s top %.1f ps to the pin (at most %.0f), own insertion %.1f ps late, skew %.1f ps, pin transition %.1f ps" \
      $inst $name $pin_late $level_insertion_limit [dict get $own late_max] \
      [expr {[dict get $own middle_max] - [dict get $own middle_min]}] $pin_slew]
    if {$pin_slew > [dict get $level_figures clock_pin_slew]} {
      fail [format "%s %s: transition %.1f ps at the pin, slower than the %.1f ps that the partition's figures assume" \
        $inst $name $pin_slew [dict get $level_figures clock_pin_slew]]
    }
    if {$pin_late > $level_insertion_limit} {
      fail [format "%s %s: %.1f ps from the top's clock port to the partition's pin" $inst $name $pin_late]
    }
    set shifted [dict create \
      sinks [dict get $own sinks] \
      middle_min [expr {$pin_middle + [dict get $own middle_min]}] \
      middle_max [expr {$pin_middle + [dict get $own middle_max]}] \
      late_max [expr {$pin_late + [dict get $own late_max]}]]
    if {![dict exists $combined $name]} {
      dict set combined $name $shifted
      continue
    }
    set total [dict get $combined $name]
    dict set combined $name [dict create \
      sinks [expr {[dict get $total sinks] + [dict get $shifted sinks]}] \
      middle_min [expr {min([dict get $total middle_min], [dict get $shifted middle_min])}] \
      middle_max [expr {max([dict get $total middle_max], [dict get $shifted middle_max])}] \
      late_max [expr {max([dict get $total late_max], [dict get $shifted late_max])}]]
  }
  dict set partitions $inst [list $master $pin_middles $level_figures]
}

# Hold each clock to its insertion delay and skew through the hierarchy
dict for {name total} $combined {
  set skew [expr {[dict get $total middle_max] - [dict get $total middle_min]}]
  set limit [dict get $insertion_limit $name]
  puts [format "clock: whole    %-8s %5d sinks, insertion %.1f ps late (at most %.0f), skew %.1f ps (at most %.0f)" \
    $name [dict get $total sinks] [dict get $total late_max] $limit $skew $skew_limit]
  if {[dict get $total late_max] > $limit} {
    fail [format "%s: insertion delay %.1f ps through the hierarchy" $name [dict get $total late_max]]
  }
  if {$skew > $skew_limit} {
    fail [format "%s: skew %.1f ps over all levels" $name $skew]
  }
}

# Hold the port registers of every level to the top's mean arrival of their
# clock. Registers inside a partition are found by the partition pins on
# the port's path.
set worst 0.0
set checked 0
dict for {bus direction} [port_buses] {
  set offsets {}
  foreach pin [port_registers $bus $direction] {
    set name [get_full_name $pin]
    if {[dict exists $sink_clock $name]} {
      lassign [dict get $sink_clock $name] clock middle
      lappend offsets [expr {$middle - [dict get $figures $clock middle_mean]}]
    }
  }
  if {$direction eq "input"} {
    set boundary [get_fanout -from [get_ports $bus*] -endpoints_only -flat -levels 20]
  } else {
    set boundary [get_fanin -to [get_ports $bus*] -flat -levels 8]
  }
  set seen {}
  foreach pin $boundary {
    set inst [get_name [$pin instance]]
    if {![dict exists $partitions $inst]} {
      continue
    }
    regsub {\[[0-9]+\]$} [get_name $pin] {} inner
    if {[dict exists $seen $inst/$inner]} {
      continue
    }
    dict set seen $inst/$inner 1
    lassign [dict get $partitions $inst] master pin_middles inner_figures
    if {![dict exists $inner_figures ports $inner]} {
      continue
    }
    lassign [dict get $inner_figures ports $inner] low high
    set pin_middle [dict get $pin_middles core_clk]
    set mean [dict get $figures core_clk middle_mean]
    lappend offsets [expr {$pin_middle + $low - $mean}] [expr {$pin_middle + $high - $mean}]
  }
  set bus_worst 0.0
  foreach offset $offsets {
    incr checked
    if {abs($offset) > abs($bus_worst)} {
      set bus_worst $offset
    }
  }
  if {abs($bus_worst) > abs($worst)} {
    set worst $bus_worst
  }
  if {abs($bus_worst) > $port_limit} {
    fail [format "%s: a port register lies %.1f ps from the top's mean arrival, the bus's farthest" $bus $bus_worst]
  }
}
puts [format "clock: port registers, worst %.1f ps from the top's mean arrival (at most %.0f), %d checked" \
  $worst $port_limit $checked]
if {!$checked} {
  cannot_run "no port register was found"
}

finish "$level through the hierarchy at the $corner corner"
