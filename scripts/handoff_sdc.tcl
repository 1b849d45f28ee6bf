# Plain constraints for the hand-off

set corner $::env(SRF_HANDOFF_CORNER)
set plain [file normalize $::env(SRF_HANDOFF_OUT)]
set step [expr {[info exists ::env(SRF_HANDOFF_STEP)] ? $::env(SRF_HANDOFF_STEP) : "write"}]
set tolerance 0.1

proc cannot_run {message} {
  puts "HANDOFF_SDC ERROR $message"
  puts "HANDOFF_SDC FAIL could not run"
  exit 2
}

proc require {file what} {
  if {![file isfile $file] || [file size $file] == 0} {
    cannot_run "no $what at $file"
  }
}

# Run a command that reads a file, and stop on its error
proc load {command what} {
  if {[catch {uplevel #0 $command} message]} {
    cannot_run "cannot read the $what: $message"
  }
}

if {$step ni {write check}} {
  cannot_run "unknown step $step"
}

# Read the libraries of the corner, the same files as the flow's
if {![dict exists {slow SS typ TT fast FF} $corner]} {
  cannot_run "unknown corner $corner"
}
set tag [dict get {slow SS typ TT fast FF} $corner]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    set library $kit/asap7sc7p5t_[format $family $vt $tag]
    require $library "Liberty of the $corner corner"
    load [list read_liberty $library] "Liberty of the $corner corner"
  }
}
load [list read_liberty $kit/fakeram_256x128.lib] "SRAM's Liberty"

# Read the partitions' views of the same corner, at the top
if {[info exists ::env(SRF_HANDOFF_LIBS)]} {
  foreach library $::env(SRF_HANDOFF_LIBS) {
    require $library "partition view"
    load [list read_liberty $library] "partition view $library"
  }
}

# Read the routed level and its extracted parasitics
require $::env(SRF_HANDOFF_ODB) database
require $::env(SRF_HANDOFF_SPEF) parasitics
load [list read_db $::env(SRF_HANDOFF_ODB)] database
load [list read_spef $::env(SRF_HANDOFF_SPEF)] parasitics
set level [[ord::get_db_block] getName]

# Read the mode's constraints in the sign-off order, against the built tree
# as the flow does after clock tree synthesis. SRF_SCAN_FREE is cleared,
# since the implementation flow alone leaves scan_en free.
if {$step eq "write"} {
  set sources $::env(SRF_HANDOFF_SDC)
  puts "handoff_sdc: $level at the $corner corner from [join $sources {, }]"
  unset -nocomplain ::env(SRF_SCAN_FREE)
  set ::clock_tree_built 1
  foreach file $sources {
    require $file constraints
    load [list read_sdc $file] "constraints $file"
  }
  set_propagated_clock [all_clocks]
}

# Read the written constraints alone. They must carry the clock
# propagation themselves.
if {$step eq "check"} {
  require $plain "written constraints"
  puts "handoff_sdc: $level at the $corner corner, reading $plain in a session of its own"
  if {[catch {read_sdc $plain} message]} {
    puts "HANDOFF_SDC FAIL $plain does not read: $message"
    exit 1
  }
}

# Take the setup and hold slack of every endpoint and every port. A port's
# slack is that of the worst path through it, so a changed input budget
# shows even where its paths are not the worst at their endpoints.
proc slack {object min_max} {
  set value [get_property $object slack_$min_max]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return INF
  }
  return [format %.4f $value]
}
set figures {}
foreach pin [sta::endpoints] {
  dict set figures [list endpoint [get_full_name $pin]] [list [slack $pin max] [slack $pin min]]
}
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output inout}} {
    dict set figures [list port [get_full_name $port]] [list [slack $port max] [slack $port min]]
  }
}

# Sum up the worst slacks and the constrained objects
proc summary {figures} {
  set result [dict create worst_setup INF worst_hold INF]
  foreach kind {endpoint port} {
    foreach check {setup hold} {
      dict set result ${kind}s_$check 0
    }
  }
  dict for {key values} $figures {
    set kind [lindex $key 0]
    foreach check {setup hold} value $values {
      if {$value eq "INF"} {
        continue
      }
      dict incr result ${kind}s_$check
      if {$kind eq "endpoint" && ([dict get $result worst_$check] eq "INF" || $value < [dict get $result worst_$check])} {
        dict set result worst_$check $value
      }
    }
  }
  return $result
}
set own [summary $figures]
puts [format "handoff_sdc: worst setup %s ps, worst hold %s ps, endpoints timed %d setup / %d hold, ports timed %d setup / %d hold" \
  [dict get $own worst_setup] [dict get $own worst_hold] [dict get $own endpoints_setup] [dict get $own endpoints_hold] \
  [dict get $own ports_setup] [dict get $own ports_hold]]

# Write the constraints as the timer holds them, keep the figures beside
# them, and reread them in a fresh session. The file takes its own name
# only once the check has passed.
if {$step eq "write"} {
  set unchecked $plain.unchecked
  set reference $plain.timing
  file delete $plain $unchecked $reference
  file mkdir [file dirname $plain]
  write_sdc -no_timestamp $unchecked.body
  set body [open $unchecked.body]
  set text [read $body]
  close $body
  file delete $unchecked.body
  set out [open $unchecked w]
  puts $out "# $level constraints at the $corner corner, written by scripts/handoff_sdc.tcl from [join $sources {, }]"
  puts $out "# Port delays count from the clock arrival at the register pin that each names. That"
  puts $out "# register lies nearest the mean clock arrival at this corner, so read this file at the"
  puts $out "# $corner corner only. Times are in ps and capacitances in fF, as in the ASAP7 Liberty."
  puts -nonewline $out $text
  close $out
  set out [open $reference w]
  dict for {key values} $figures {
    puts $out [join [list {*}$key {*}$values] \t]
  }
  close $out
  puts "handoff_sdc: wrote $unchecked, [llength [split $text \n]] lines"

  set ::env(SRF_HANDOFF_STEP) check
  set ::env(SRF_HANDOFF_OUT) $unchecked
  set ::env(SRF_HANDOFF_REFERENCE) $reference
  set status [catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads [sta::thread_count] \
    [file normalize [info script]] >@ stdout 2>@ stderr}]
  if {$status} {
    lassign $::errorCode kind pid code
    if {$kind ne "CHILDSTATUS" || $code == 2} {
      puts "HANDOFF_SDC FAIL the check session did not run to its end"
      exit 2
    }
    exit 1
  }
  file rename -force $unchecked $plain
  puts "handoff_sdc: wrote $plain"
  exit 0
}

# Refuse a file that still sources a script
set failures {}
set file [open $plain]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^\s*source\s} $line] || [string match */opt/signoff* $line]} {
    lappend failures "line $number reads a script: [string trim $line]"
  }
}
close $file

# Compare with the figures of the original constraints
set reference [expr {[info exists ::env(SRF_HANDOFF_REFERENCE)] ? $::env(SRF_HANDOFF_REFERENCE) : "$plain.timing"}]
require $reference "figures of the original constraints"
set original {}
set file [open $reference]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    close $file
    cannot_run "unreadable line in $reference: $line"
  }
  dict set original [lrange $fields 0 1] [lrange $fields 2 3]
}
close $file
set theirs [summary $original]
puts [format "handoff_sdc: original worst setup %s ps, worst hold %s ps, endpoints timed %d setup / %d hold, ports timed %d setup / %d hold" \
  [dict get $theirs worst_setup] [dict get $theirs worst_hold] [dict get $theirs endpoints_setup] \
  [dict get $theirs endpoints_hold] [dict get $theirs ports_setup] [dict get $theirs ports_hold]]
dict for {name value} $theirs {
  set ours [dict get $own $name]
  if {($value eq "INF") != ($ours eq "INF")
      || ($value ne "INF" && abs($value - $ours) > $tolerance)} {
    lappend failures "$name is $ours, against $value in the original"
  }
}

# Compare every endpoint and port, and name the largest differences. The
# timer lists the scan enable pins of the flops as endpoints in one session
# and not in the other, with no check on them under case analysis, so an
# object that one session leaves out counts as untimed there.
set largest 0.0
set differences {}
foreach key [lsort -unique [concat [dict keys $original] [dict keys $figures]]] {
  set before [expr {[dict exists $original $key] ? [dict get $original $key] : {INF INF}}]
  set after [expr {[dict exists $figures $key] ? [dict get $figures $key] : {INF INF}}]
  foreach check {setup hold} before $before after $after {
    if {$before eq "INF" && $after eq "INF"} {
      continue
    }
    if {$before eq "INF" || $after eq "INF"} {
      lappend differences [list INF "$check at [join $key] is $after, against $before in the original"]
      continue
    }
    set difference [expr {abs($after - $before)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} {
      lappend differences [list $difference "$check at [join $key] is $after ps, against $before in the original"]
    }
  }
}
puts [format "handoff_sdc: largest slack difference over %d endpoints and ports %.4f ps" [dict size $original] $largest]
if {[llength $differences]} {
  lappend failures "[llength $differences] slacks differ by more than $tolerance ps"
  set differences [lsort -real -decreasing -index 0 [lmap entry $differences {
    lreplace $entry 0 0 [expr {[lindex $entry 0] eq "INF" ? 1e30 : [lindex $entry 0]}]
  }]]
  foreach entry [lrange $differences 0 9] {
    puts "handoff_sdc: [lindex $entry 1]"
  }
}

foreach failure $failures {
  puts "handoff_sdc: $failure"
}
if {[llength $failures]} {
  puts "HANDOFF_SDC FAIL $level $corner: [llength $failures] faults in the written constraints"
  exit 1
}
puts [format "HANDOFF_SDC PASS %s %s: worst setup %s ps, worst hold %s ps, %d endpoints and %d ports timed, within %.1f ps of the original" \
  $level $corner [dict get $own worst_setup] [dict get $own worst_hold] [dict get $own endpoints_setup] \
  [dict get $own ports_setup] $tolerance]
