# Clock arrivals of revision B against revision A

set folders [dict create A $::env(SRF_REVA_SINKS) B $::env(SRF_REVB_SINKS)]
set levels $::env(SRF_LEVELS)
set corners $::env(SRF_CORNERS)
set top srf

# Revision B keeps every clock arrival within 5 ps of revision A
set limit 5.0
set failures 0
set estimated 0

proc cannot_run {message} {
  puts "CLOCK ERROR $message"
  puts "CLOCK_COMPARE FAIL could not run"
  exit 2
}

proc fail {message} {
  global failures
  puts "CLOCK ERROR $message"
  incr failures
}

# Read the sinks of one level, revision and corner as
# {clock pin} -> {kind early late master}
proc read_sinks {revision level corner} {
  global folders estimated
  set path [file join [dict get $folders $revision] ${level}_$corner.tsv]
  if {![file exists $path]} {
    cannot_run "no clock sinks of $level at the $corner corner in revision $revision ($path)"
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  lassign [split [lindex $lines 0] \t] tag name written parasitics
  if {$tag ne "level" || $name ne $level || $written ne $corner} {
    cannot_run "$path holds [lrange [split [lindex $lines 0] \t] 1 2], not $level at the $corner corner"
  }
  if {$parasitics eq "estimated"} {
    set estimated 1
  }
  set sinks {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    lassign $fields kind clock pin early late master
    if {[llength $fields] != 6 || $kind ni {register partition}
        || ![string is double -strict $early] || ![string is double -strict $late]} {
      cannot_run "unreadable line in $path: $line"
    }
    dict set sinks [list $clock $pin] [list $kind $early $late $master]
  }
  return $sinks
}

# Return {sinks insertion skew} of a set of {early late} arrivals. The
# insertion is the latest late arrival, and the skew spreads the midpoints
# of early and late, as in the clock tree check.
proc figures {arrivals} {
  if {![llength $arrivals]} {
    return {0 - -}
  }
  set lates [lmap entry $arrivals {lindex $entry 1}]
  set middles [lmap entry $arrivals {expr {([lindex $entry 0] + [lindex $entry 1]) / 2.0}}]
  return [list [llength $arrivals] [tcl::mathfunc::max {*}$lates] \
    [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
}

# Print one line of the table of both revisions
proc row {name clock a b} {
  lassign $a sinks_a insertion_a skew_a
  lassign $b sinks_b insertion_b skew_b
  set cells [list $name $clock $sinks_a $sinks_b]
  foreach value [list $insertion_a $insertion_b $skew_a $skew_b] {
    if {[string is double -strict $value]} {
      lappend cells [format %.1f $value]
    } else {
      lappend cells $value
    }
  }
  puts [format "clock:   %-10s %-8s %7s %7s %11s %11s %8s %8s" {*}$cells]
}

foreach corner $corners {
  puts "clock: revision A against revision B at the $corner corner"

  # Collect each revision's registers through the hierarchy. With the top
  # among the levels, a partition's registers are counted once for each of
  # its instances, from the top's arrival at that instance's clock pin.
  set whole [dict create A {} B {}]
  set own {}
  set pins [dict create A {} B {}]
  foreach revision {A B} {
    set loaded {}
    foreach level $levels {
      dict set loaded $level [read_sinks $revision $level $corner]
    }
    dict for {level sinks} $loaded {
      dict for {key value} $sinks {
        lassign $key clock pin
        lassign $value kind early late master
        if {$kind eq "partition"} {
          dict set pins $revision [list $level $clock $pin] [list $early $late]
          continue
        }
        dict lappend own [list $revision $level $clock] [list $early $late]
        if {$level ne $top && $top in $levels} {
          continue
        }
        if {$top in $levels} {
          dict set whole $revision [list $clock $pin] [list $early $late]
        } else {
          dict set whole $revision [list $clock $level/$pin] [list $early $late]
        }
      }
    }
    if {$top ni $levels} {
      continue
    }
    dict for {key value} [dict get $loaded $top] {
      lassign $key clock pin
      lassign $value kind pin_early pin_late master
      if {$kind ne "partition"} {
        continue
      }
      if {![dict exists $loaded $master]} {
        cannot_run "the top's $pin belongs to $master, whose sinks were not written"
      }
      set instance [file dirname $pin]
      dict for {inner value} [dict get $loaded $master] {
        lassign $inner inner_clock inner_pin
        lassign $value inner_kind early late
        if {$inner_kind ne "register" || $inner_clock ne [file tail $pin]} {
          continue
        }
        dict set whole $revision [list $clock $instance/$inner_pin] \
          [list [expr {$pin_early + $early}] [expr {$pin_late + $late}]]
      }
    }
  }

  # Print insertion and skew of both revisions side by side
  puts [format "clock:   %-10s %-8s %7s %7s %11s %11s %8s %8s" level clock "sinks A" "sinks B" \
    "insertion A" "insertion B" "skew A" "skew B"]
  set groups [lsort -unique [lmap key [dict keys $own] {lrange $key 1 2}]]
  foreach group $groups {
    set sides {}
    foreach revision {A B} {
      if {[dict exists $own [list $revision {*}$group]]} {
        lappend sides [figures [dict get $own [list $revision {*}$group]]]
      } else {
        lappend sides {0 - -}
      }
    }
    row {*}$group {*}$sides
  }
  set clocks [lsort -unique [lmap key [concat [dict keys [dict get $whole A]] [dict keys [dict get $whole B]]] {lindex $key 0}]]
  foreach clock $clocks {
    set arrivals {}
    foreach revision {A B} {
      set list {}
      dict for {key value} [dict get $whole $revision] {
        if {[lindex $key 0] eq $clock} {
          lappend list $value
        }
      }
      lappend arrivals [figures $list]
    }
    row whole $clock {*}$arrivals
  }
  dict for {key value} [dict get $pins A] {
    lassign $key level clock pin
    if {[dict exists $pins B $key]} {
      set late_b [format %.1f [lindex [dict get $pins B $key] 1]]
    } else {
      set late_b -
    }
    puts [format "clock:   %-10s %-8s top to the pin %.1f ps late in A, %s in B" [file dirname $pin] $clock \
      [lindex $value 1] $late_b]
  }

  # Compare every register, early and late
  set compared 0
  set over {}
  set missing {A {} B {}}
  set worst 0.0
  dict for {key value} [dict get $whole A] {
    if {![dict exists $whole B $key]} {
      dict lappend missing B $key
      continue
    }
    lassign $value early_a late_a
    lassign [dict get $whole B $key] early_b late_b
    set difference [expr {abs($early_b - $early_a) > abs($late_b - $late_a) ? $early_b - $early_a : $late_b - $late_a}]
    incr compared
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    if {abs($difference) > $limit} {
      lappend over [list $difference $key $late_a $late_b]
    }
  }
  dict for {key value} [dict get $whole B] {
    if {![dict exists $whole A $key]} {
      dict lappend missing A $key
    }
  }
  puts [format "clock: %d registers compared at the $corner corner, largest difference %+.1f ps (at most %.1f)" \
    $compared $worst $limit]
  foreach entry [lrange [lsort -real -decreasing -index 0 [lmap item $over {list [expr {abs([lindex $item 0])}] {*}$item}]] 0 9] {
    lassign $entry size difference key late_a late_b
    puts [format "clock:   %s %s late %.1f ps in A, %.1f in B, %+.1f ps" {*}$key $late_a $late_b $difference]
  }
  if {[llength $over]} {
    fail "[llength $over] registers at the $corner corner differ by more than $limit ps"
  }
  foreach {revision keys} $missing {
    if {![llength $keys]} {
      continue
    }
    foreach key [lrange $keys 0 9] {
      puts "clock:   missing in revision $revision: [join $key { }]"
    }
    fail "[llength $keys] registers at the $corner corner are missing in revision $revision"
  }
  if {!$compared} {
    cannot_run "no register was compared at the $corner corner"
  }
}

if {$estimated} {
  puts "clock: some parasitics were estimated from the placement, so the figures are estimates"
}
if {$failures} {
  puts "CLOCK_COMPARE FAIL $failures errors"
  exit 1
}
set plural [expr {[llength $corners] > 1 ? "s" : ""}]
puts "CLOCK_COMPARE PASS every register within $limit ps of revision A at the [join $corners { and }] corner$plural"
exit 0
