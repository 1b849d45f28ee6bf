# Static IR drop through the hierarchy

set folder [expr {$argc > 0 ? [lindex $argv 0] : "build/signoff"}]
set top srf
set partitions {srf_bank srf_hub}
set limit_pct 2.0
set failures 0
set unmeasured 0

proc fail {message} {
  global failures
  puts "IR ERROR $message"
  incr failures
}

proc unmeasured {message} {
  global unmeasured
  puts "IR ERROR $message"
  incr unmeasured
}

if {[catch {package require json}]} {
  puts "IR ERROR no Tcl json package"
  puts "IR_SPLIT FAIL could not run"
  exit 2
}

# Read each level's worst drop per rail from its sign-off report. The items
# drop/NET give the rails, and the figure ir_drop_pct, the worst of them, is
# written only when every rail was measured.
set drops {}
foreach level [concat $top $partitions] {
  set path [file join $folder $level report.json]
  if {![file exists $path]} {
    unmeasured "$level: no sign-off report at $path"
    continue
  }
  set channel [open $path]
  if {[catch {json::json2dict [read $channel]} report]} {
    close $channel
    unmeasured "$level: $path is not JSON"
    continue
  }
  close $channel
  if {![dict exists $report name] || [dict get $report name] ne $level} {
    unmeasured "$level: $path is the report of another design"
    continue
  }
  if {![dict exists $report figures ir_drop_pct]} {
    unmeasured "$level: the report has no figure ir_drop_pct"
    continue
  }
  set worst [dict get $report figures ir_drop_pct]
  set rails {}
  if {[dict exists $report checks ir items]} {
    foreach item [dict get $report checks ir items] {
      if {[regexp {^drop/(\S+)$} [dict get $item name] -> net] &&
          [regexp {^([0-9.eE+-]+) %} [dict get $item text] -> value]} {
        dict set rails $net $value
      }
    }
  }
  if {![dict size $rails]} {
    puts "ir: $level gives no drop per rail, so its worst drop stands for every rail"
  }
  dict set drops $level [dict create worst $worst rails $rails]
  puts [format "ir: %-9s worst %.3f%%  %s" $level $worst $rails]
}

# A cell sees the top's drop at its partition's supply pins plus the
# partition's own. The top's worst drop may lie elsewhere, so adding it to
# the worst partition's bounds the rail from above.
set measured {}
foreach level $partitions {
  if {[dict exists $drops $level]} {
    lappend measured $level
  }
}
if {[dict exists $drops $top] && [llength $measured]} {
  set nets {}
  dict for {level entry} $drops {
    lappend nets {*}[dict keys [dict get $entry rails]]
  }
  set nets [lsort -unique $nets]
  if {![llength $nets]} {
    set nets {all}
  }
  foreach net $nets {
    set level_drops {}
    foreach level [concat $top $measured] {
      set entry [dict get $drops $level]
      if {[dict exists $entry rails $net]} {
        dict set level_drops $level [dict get $entry rails $net]
      } else {
        dict set level_drops $level [dict get $entry worst]
      }
    }
    set partition_worst 0.0
    set partition_name ""
    foreach level $measured {
      if {[dict get $level_drops $level] >= $partition_worst} {
        set partition_worst [dict get $level_drops $level]
        set partition_name $level
      }
    }
    set total [expr {[dict get $level_drops $top] + $partition_worst}]
    puts [format "ir: %-4s %s %.3f%% + %s %.3f%% = %.3f%% (at most %.1f%%)" $net $top \
      [dict get $level_drops $top] $partition_name $partition_worst $total $limit_pct]
    if {$total > $limit_pct} {
      fail [format "%s drops %.3f%% through the hierarchy" $net $total]
    }
  }
}

if {$unmeasured} {
  puts "IR_SPLIT FAIL could not run: $unmeasured of [llength [concat $top $partitions]] levels have no measured drop"
  exit 2
}
if {$failures} {
  puts "IR_SPLIT FAIL $failures rails over $limit_pct%"
  exit 1
}
puts "IR_SPLIT PASS every rail within $limit_pct% through the hierarchy"
