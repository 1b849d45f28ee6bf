# SLVT share per level

set cap_pct 25
set failures 0

proc fail {message} {
  global failures
  puts "SLVT ERROR $message"
  incr failures
}

proc cannot_run {message} {
  puts "SLVT ERROR $message"
  puts "SLVT_SHARE FAIL could not run"
  exit 2
}

# Count the cells of each database by threshold voltage. Only cells with a
# signal pin count, so taps, fillers and decaps stay out. SRAM macros are
# left out, and every other macro is a partition.
if {![info exists ::env(SRF_ODBS)] || [llength $::env(SRF_ODBS)] == 0} {
  cannot_run "no database given in SRF_ODBS"
}
set levels {}
foreach path $::env(SRF_ODBS) {
  if {![file exists $path]} {
    cannot_run "missing database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set name [$block getName]
  if {[dict exists $levels $name]} {
    cannot_run "$name given twice, in [dict get $levels $name path] and $path"
  }
  set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {![string match fakeram* [$master getName]]} {
        dict incr blocks [$master getName]
      }
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      continue
    }
    switch -regexp -- [$master getName] {
      {_ASAP7_75t_SL$} { dict incr counts SLVT }
      {_ASAP7_75t_L$} { dict incr counts LVT }
      {_ASAP7_75t_R$} { dict incr counts RVT }
      default { dict incr counts other }
    }
  }
  dict set levels $name [dict create counts $counts blocks $blocks path $path]
  odb::dbDatabase_destroy $db
}

# Report each level on its own
foreach name [dict keys $levels] {
  set counts [dict get $levels $name counts]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set slvt [dict get $counts SLVT]
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  puts [format "slvt: %-9s %6d cells, LVT %6d, RVT %6d, SLVT %6d (%.2f%%)" $name $cells \
    [dict get $counts LVT] [dict get $counts RVT] $slvt $share]
  if {$cells == 0} {
    fail "$name has no cells"
  } elseif {100 * $slvt > $cap_pct * $cells} {
    fail [format "%s: %d of %d cells SLVT (%.3f%%), above %d%%" $name $slvt $cells $share $cap_pct]
  }
  if {[dict get $counts other]} {
    fail "$name has [dict get $counts other] cells of no known threshold voltage"
  }
}

# Add up the whole design from the top, counting each partition once for
# every instance of it
set scope [expr {[info exists ::env(SRF_SLVT_SCOPE)] ? $::env(SRF_SLVT_SCOPE) : "whole"}]
set top ""
foreach name [dict keys $levels] {
  if {[dict size [dict get $levels $name blocks]]} {
    set top $name
  }
}
if {$scope eq "levels"} {
  puts "slvt: the whole design is not counted, since only the levels were asked for"
} elseif {$scope ne "whole"} {
  cannot_run "unknown scope $scope"
} elseif {$top eq ""} {
  cannot_run "no top-level database given, so the whole design is not counted"
} else {
  set cells 0
  set slvt 0
  dict for {level instances} [concat [list $top 1] [dict get $levels $top blocks]] {
    if {![dict exists $levels $level]} {
      cannot_run "$top holds $instances of $level, whose database was not given"
    }
    set counts [dict get $levels $level counts]
    incr cells [expr {$instances * [tcl::mathop::+ {*}[dict values $counts]]}]
    incr slvt [expr {$instances * [dict get $counts SLVT]}]
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  puts [format "slvt: whole     %6d cells, SLVT %6d (%.2f%%)" $cells $slvt $share]
  if {100 * $slvt > $cap_pct * $cells} {
    fail [format "whole design: %d of %d cells SLVT (%.3f%%), above %d%%" $slvt $cells $share $cap_pct]
  }
}

if {$failures} {
  puts "SLVT_SHARE FAIL $failures errors"
  exit 1
}
if {$scope eq "levels"} {
  puts "SLVT_SHARE PASS at most $cap_pct% SLVT in [join [dict keys $levels] {, }], the whole design not counted"
} else {
  puts "SLVT_SHARE PASS every level and the whole at most $cap_pct% SLVT"
}
