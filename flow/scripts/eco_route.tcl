# Routing of the ECO's changed nets

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_timing.tcl]
set_thread_count $::env(NUM_CORES)
eco_progress "loading the patched design"

# Read the patched design from DEF. Turning nets special crashes the router
# on a design read from the database.
eco_read_def $::env(OBJECTS_DIR)/5_4_eco_patched.def

# Hold the router to the level's layers. A design read from DEF has lost the
# range that the floorplan stored, and the router then took M7 (hub, close-2).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set changed [eco_changed_nets]
eco_progress "read the design, [dict size $changed] nets to route"

# Run a script on each shape of a wire, with the shape in the named
# variable. The script may end the walk with break.
proc walk_wire {wire name script} {
  upvar 1 $name shape
  set paths [odb::new_dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set code 0
  while {$code != 3 && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set code [catch {uplevel 1 $script} result options]
      if {$code == 1} {
        odb::delete_dbWirePathItr $paths
        return -options $options $result
      }
      if {$code == 3} {
        break
      }
    }
  }
  odb::delete_dbWirePathItr $paths
}

# Turn a net's wire into special wires, so that the router sees the net as
# fixed metal. The router checks only the plain spacing against special
# wires, not the end-of-line, end-of-line keep-out and corner spacing rules
# (131 of the hub's 135 sign-off routing faults at signoff-4 lay there). So
# each held segment is drawn longer at both ends, by as much as those rules
# ask beyond the plain spacing of the layer, and a new wire then keeps their
# distance from the real end. From the technology LEF: M2 and M3 end-of-line
# keep-out 0.031 um ahead and end to end 0.031 um, against a spacing of
# 0.018; M4 and M5 keep-out 0.048 um and corners 0.040 um, against 0.024;
# M6 keep-out 0.048 um, against 0.032. The longer ends stand in the routing
# session only; the splice below takes the held nets' wires from the
# patched design, as they were.
set end_extension {M2 0.013 M3 0.013 M4 0.024 M5 0.024 M6 0.016}
proc hold_net {net} {
  global end_extension units
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  walk_wire $wire shape {
    switch [$shape getType] {
      0 {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
      1 {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      }
      2 {
        set layer [$shape getTechLayer]
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        if {[dict exists $end_extension [$layer getName]]} {
          set extension [expr {round([dict get $end_extension [$layer getName]] * $units)}]
          # A segment is lengthened along its length. A patch at a via or
          # a jog shorter than twice its width has no clear length, and
          # goes along the layer's preferred direction: widened across,
          # it reached into the neighbouring tracks (close-5).
          set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
          set long [expr {max($x2 - $x1, $y2 - $y1)}]
          set short [expr {min($x2 - $x1, $y2 - $y1)}]
          if {$long < 2 * $short} {
            set along_x [expr {[$layer getDirection] eq "HORIZONTAL"}]
          }
          if {$along_x} {
            incr x1 -$extension
            incr x2 $extension
          } else {
            incr y1 -$extension
            incr y2 $extension
          }
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
      default {
        error "ECO: net [$net getName] has a wire shape of type [$shape getType]"
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

# Read the changed nets' global routes, which bound where the router will
# put their wires
set guides {}
set file [open $::env(OBJECTS_DIR)/5_4_eco.guide]
set name ""
while {[gets $file line] >= 0} {
  if {$line eq "("} {
    continue
  } elseif {$line eq ")"} {
    set name ""
  } elseif {$name eq ""} {
    set name $line
  } elseif {[dict exists $changed $name]} {
    dict lappend guides $name $line
  }
}
close $file
if {[dict size $guides] != [dict size $changed]} {
  error "ECO: [dict size $guides] of [dict size $changed] changed nets have global routes"
}

# Mark the bins of 1 um that lie within 3 um of a changed net's global
# route. 3 um is well beyond the reach of any spacing rule.
set units [$block getDbUnitsPerMicron]
set bin [expr {1 * $units}]
set margin [expr {3 * $units}]
set marked {}
dict for {name rects} $guides {
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    for {set x [expr {($x1 - $margin) / $bin}]} {$x <= ($x2 + $margin) / $bin} {incr x} {
      for {set y [expr {($y1 - $margin) / $bin}]} {$y <= ($y2 + $margin) / $bin} {incr y} {
        dict set marked $x,$y 1
      }
    }
  }
}

# Return whether a box touches a marked bin
proc near_changes {x1 y1 x2 y2} {
  global bin marked
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {[dict exists $marked $x,$y]} {
        return 1
      }
    }
  }
  return 0
}

# Return whether any shape of a wire touches a marked bin
proc wire_near_changes {wire} {
  set near 0
  walk_wire $wire shape {
    if {[near_changes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      set near 1
      break
    }
  }
  return $near
}

# Keep only the cells and wires near the changed nets, and hold those wires.
# Fill cells are left out too, since their rails lie under the grid's.
# The router's first pass covers the whole die however few nets it routes,
# and its memory grows with what it reads. What it routes here is spliced
# into the full design below.
set removed_nets 0
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_near_changes $wire]} {
    hold_net $net
    incr held
  } else {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
set removed_insts 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kept [near_changes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] isFiller]} {
    set kept 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $changed [[$iterm getNet] getName]]} {
      set kept 1
    }
  }
  if {!$kept} {
    odb::dbInst_destroy $inst
    incr removed_insts
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name is not in the patched design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $removed_insts cells and $removed_nets nets left out"
eco_progress "held $held nets as special wires"

# Give the changed nets their global routes
set file [open $::env(OBJECTS_DIR)/5_4_eco_changed.guide w]
dict for {name rects} $guides {
  puts $file "$name\n(\n[join $rects \n]\n)"
}
close $file
read_guides $::env(OBJECTS_DIR)/5_4_eco_changed.guide

# Route the changed nets with the flow's router settings
set settings {}
append_env_var settings dbProcessNode -db_process_node 1
append_env_var settings OR_SEED -or_seed 1
append_env_var settings OR_K -or_k 1
append_env_var settings VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var settings VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var settings DISABLE_VIA_GEN -disable_via_gen 0
# Stop after 8 passes at most. A fault that is left by then lies against a
# held wire, which the router cannot move, and the step below frees it. In
# the hub's repair, 7 faults stood from the sixth pass to the sixteenth,
# which took 12 minutes (close-3).
set last_pass 8
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  set last_pass [expr {min($last_pass, $::env(DETAILED_ROUTE_END_ITERATION))}]
}
lappend settings -droute_end_iter $last_pass
lappend settings -verbose 1
set arguments [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt] $settings]

# Stop when the router finds a pin without access (DRT-1231), and route the
# pin's net again
puts "detailed_route $arguments"
if {[catch {tee -variable route_log [list detailed_route {*}$arguments]} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![llength $pins]} {
    error "ECO: detailed routing failed: $message"
  }
  set nets {}
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: detailed routing failed at $pin, which has no net"
    }
    lappend nets [[$iterm getNet] getName]
    puts "ECO: $pin has no access point, so [[$iterm getNet] getName] joins the changed nets"
  }
  eco_route_again $nets "pins without access point"
}
set faults [drt::detailed_route_num_drvs]

# Name the held nets that the router's faults lie against. Such a fault is
# judged on the spliced design, where the held wires are normal nets again
# and have their real ends: the lengthened ends stand only in this session.
# In the hub's first run of this form, 15 of the router's 39 faults were
# shorts 0.02 to 0.17 um long between a held net and a new one on M2 and M3
# (close-6). The check step that follows frees the held nets that its own
# faults name.
if {$faults > 0} {
  set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set named [regexp -all -inline {net:(\S+)} [read $report]]
  close $report
  set against {}
  foreach {match name} $named {
    set found [eco_fault_net $block $name]
    if {$found ne "" && ![dict exists $changed $found]} {
      lappend against $found
    }
  }
  puts "ECO: $faults router faults, against [llength [lsort -unique $against]] held nets, go to the check of the spliced design"
}
eco_progress "routed [dict size $changed] nets in detail, $faults faults left"
write_def $::env(OBJECTS_DIR)/5_4_eco_routed.def

# Return the lines of a DEF file
proc def_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# Collect the routed nets' entries and the vias that the router made
set vias {}
set entries {}
set section ""
foreach line [def_lines $::env(OBJECTS_DIR)/5_4_eco_routed.def] {
  if {[regexp {^(VIAS|NETS) \d+ ;} $line -> section]} {
    continue
  }
  if {[regexp {^END (VIAS|NETS)} $line]} {
    set section ""
    continue
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set current $name
  }
  if {$section eq "VIAS"} {
    dict lappend vias $current $line
  } elseif {$section eq "NETS" && [dict exists $changed $current]} {
    dict lappend entries $current $line
  }
}
if {[dict size $entries] != [dict size $changed]} {
  error "ECO: [dict size $entries] of [dict size $changed] changed nets found in the routed DEF"
}

# Splice them into the patched design
set lines [def_lines $::env(OBJECTS_DIR)/5_4_eco_patched.def]
set known {}
set section ""
foreach line $lines {
  if {[regexp {^VIAS \d+ ;} $line]} {
    set section VIAS
  } elseif {[regexp {^END VIAS} $line]} {
    break
  } elseif {$section eq "VIAS" && [regexp {^\s*- (\S+)} $line -> name]} {
    dict set known $name 1
  }
}
set added_vias [lmap name [dict keys $vias] {expr {[dict exists $known $name] ? [continue] : $name}}]
set spliced [open $::env(OBJECTS_DIR)/5_4_eco_spliced.def w]
set section ""
set skipping 0
set replaced 0
foreach line $lines {
  if {[regexp {^VIAS (\d+) ;} $line -> count]} {
    puts $spliced "VIAS [expr {$count + [llength $added_vias]}] ;"
    set section VIAS
    continue
  }
  if {$section eq "VIAS" && [regexp {^END VIAS} $line]} {
    foreach name $added_vias {
      puts $spliced [join [dict get $vias $name] \n]
    }
    set section ""
  }
  if {[regexp {^NETS \d+ ;} $line]} {
    set section NETS
  } elseif {[regexp {^END NETS} $line]} {
    set section ""
  }
  if {$section eq "NETS" && [regexp {^\s*- (\S+)} $line -> name]} {
    set skipping [dict exists $entries $name]
    if {$skipping} {
      puts $spliced [join [dict get $entries $name] \n]
      incr replaced
    }
  }
  if {!$skipping} {
    puts $spliced $line
  }
  if {$skipping && [regexp {;\s*$} $line]} {
    set skipping 0
  }
}
close $spliced
if {$replaced != [dict size $entries]} {
  error "ECO: $replaced of [dict size $entries] routed nets spliced"
}
eco_progress "spliced $replaced nets and [llength $added_vias] vias into 5_4_eco_spliced.def"

puts "SUMMARY eco_route_nets [dict size $changed]"
puts "SUMMARY eco_route_faults $faults"
puts "SUMMARY eco_route_cells_kept [llength [$block getInsts]]"
puts [format "SUMMARY eco_route_minutes %.1f" [expr {([clock seconds] - $::eco_started) / 60.0}]]
