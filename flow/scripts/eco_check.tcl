# Rule check of the repaired routing

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_timing.tcl]
set_thread_count $::env(NUM_CORES)
eco_progress "loading 5_4_eco_spliced.def"

eco_read_def $::env(OBJECTS_DIR)/5_4_eco_spliced.def
set block [ord::get_db_block]

set changed [eco_changed_nets]

# Check the whole routed design, as the routing step wrote it, with the
# router's own checker, apart from the router's count of its last pass.
# The checker takes about 35 GB on the whole hub at once, so it runs on bands
# 20 um high that overlap by 1 um. A fault in the overlap is reported twice.
set report $::env(REPORTS_DIR)/5_4_eco_check.rpt
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr {20 * $units}]
set overlap $units
set text ""
set bands 0
for {set y [$die yMin]} {$y < [$die yMax]} {incr y $band} {
  set box [list [$die xMin] [expr {max($y - $overlap, [$die yMin])}] \
    [$die xMax] [expr {min($y + $band + $overlap, [$die yMax])}]]
  drt::check_drc -output_file $report.band -box $box
  set file [open $report.band]
  append text [read $file]
  close $file
  incr bands
}
file delete $report.band
set file [open $report w]
puts -nonewline $file $text
close $file
eco_progress "checked the spliced design in $bands bands"

# Sort the faults: those between a changed net and another signal net, those
# on changed nets alone or against the supply, and the rest, which the
# routing before the repair already held
set against 0
set alone 0
set other 0
set freed {}
foreach fault [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [lindex [split $fault \n] 1]] {
    set found [eco_fault_net $block $name]
    if {$found ne ""} {
      lappend nets $found
    }
  }
  set new [lmap name $nets {expr {[dict exists $changed $name] ? $name : [continue]}}]
  set held {}
  foreach name $nets {
    if {[dict exists $changed $name]} {
      continue
    }
    set net [$block findNet $name]
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend held $name
    }
  }
  if {[llength $new] && [llength $held]} {
    incr against
    lappend freed {*}$held
  } elseif {[llength $new]} {
    incr alone
  } else {
    incr other
  }
}
set freed [lsort -unique $freed]
puts "SUMMARY eco_check_faults_against_held $against"
puts "SUMMARY eco_check_faults_changed_alone $alone"
puts "SUMMARY eco_check_faults_elsewhere $other"

# Route the unchanged nets that such faults name with the changed nets, in
# the next run of the routing step, for SRF_ECO_CHECK_ROUNDS rounds (none by
# default). Each round costs a routing run and a check; the faults that are
# left go to sign-off.
set rounds [expr {[info exists ::env(SRF_ECO_CHECK_ROUNDS)] ? $::env(SRF_ECO_CHECK_ROUNDS) : 0}]
set counter $::env(OBJECTS_DIR)/5_4_eco_check_rounds
set done 0
if {[file exists $counter]} {
  set file [open $counter]
  set done [string trim [read $file]]
  close $file
}
if {[llength $freed] && $done < $rounds} {
  set file [open $counter w]
  puts $file [expr {$done + 1}]
  close $file
  file delete $::env(OBJECTS_DIR)/5_4_eco_spliced.def
  eco_route_again $freed "$against faults lie between changed nets and [llength $freed] unchanged nets, which join the changed nets"
}
if {$against} {
  puts "ECO: $against faults between changed nets and unchanged ones are left, after $done rounds"
} else {
  eco_progress "no fault between a changed net and an unchanged one"
}
