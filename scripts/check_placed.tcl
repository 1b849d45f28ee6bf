# Placed design check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SRF_ODB)
set block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "CHECK PASS $name: $detail"
  } else {
    puts "CHECK FAIL $name: $detail"
    incr failures
  }
}

# Read the constraints and keep what they say about names that match nothing
sta::redirect_string_begin
read_sdc $::env(SRF_SDC)
set sdc_messages [sta::redirect_string_end]
set unmatched [regexp -all -line {(not found|no valid objects)} $sdc_messages]
verdict sdc_names [expr {$unmatched == 0}] "$unmatched constraints match nothing"
if {$unmatched} {
  puts $sdc_messages
}

# Count unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_messages -> unconstrained
verdict unconstrained_endpoints [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"
if {$unconstrained} {
  puts [string range $setup_messages 0 2000]
}

# Check macros: fixed, inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getLocation] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set overlaps 0
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    if {[$o xMin] < [$box xMax] && [$o xMax] > [$box xMin] && [$o yMin] < [$box yMax] && [$o yMax] > [$box yMin]} {
      incr overlaps
    }
  }
  verdict "macro $name" [expr {$inside && $on_grid && $fixed && $overlaps == 0}] \
    "inside core $inside, on grid $on_grid, fixed $fixed, overlaps $overlaps"
}

# Check that every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "  open supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict supplies [expr {$open_supplies == 0}] "$open_supplies supply pins not on a supply net"

if {$failures} {
  puts "CHECK RESULT placed: $failures rules failed"
  exit 1
}
puts "CHECK RESULT placed: all rules passed"
