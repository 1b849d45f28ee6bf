# Clock arrival at every sink of one level

set level_odb $::env(SRF_ODB)
set corner $::env(SRF_CORNER)
set output $::env(SRF_SINKS)

proc cannot_run {message} {
  puts "CLOCK ERROR $message"
  puts "CLOCK_SINKS FAIL could not run"
  exit 2
}

# Read the libraries, the level, its constraints and its parasitics
source [file join [file dirname [info script]] clock_setup.tcl]
if {[info exists ::env(SRF_SPEF)] && $::env(SRF_SPEF) ne ""} {
  set parasitics extracted
} else {
  set parasitics estimated
}

# Write one line per sink: kind, clock, pin, early and late rising arrival
# in ps, and the partition's name for a partition clock pin. A sink that the
# clock does not reach is left out, so the comparison finds it missing.
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join [list level $level $corner $parasitics] \t]
set written 0
set unreached 0
foreach name $clocks {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
    if {![dict exists $partitions [get_name [$pin instance]]]} {
      lappend sinks register $pin ""
    }
  }
  dict for {inst master} $partitions {
    foreach pin [get_pins -quiet $inst/$name] {
      lappend sinks partition $pin $master
    }
  }
  foreach {kind pin master} $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      incr unreached
      continue
    }
    puts $channel [join [list $kind $name [get_full_name $pin] $early $late $master] \t]
    incr written
  }
}
close $channel

puts "clock: $level at the $corner corner, $written sinks written to $output, $unreached unreached, parasitics $parasitics"
if {!$written} {
  cannot_run "no clock reaches a register of $level"
}
puts "CLOCK_SINKS PASS $level at the $corner corner"
