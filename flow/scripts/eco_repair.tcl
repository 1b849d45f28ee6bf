# Post-route repair

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_timing.tcl]
set_thread_count $::env(NUM_CORES)
eco_progress "loading $::env(SRF_ECO_INPUT)"

# Load the routed database and its parasitics
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SRF_ECO_INPUT)
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "ECO: the database holds no global routes"
}
eco_read_constraints $::env(SRF_ECO_SPEF)
eco_progress "read the database and $::env(SRF_ECO_SPEF)"

# Time the routed database
set before [eco_report before]
set faults_before 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  set faults_before [$category getMarkerCount]
}
eco_progress "timed the routed database, $faults_before router faults recorded"

# Record each instance's cell, origin and orientation
proc placement_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Take out the fill, which the repair would otherwise have to move
remove_fillers
set placed [placement_snapshot $block]
set connected [eco_net_snapshot $block]
eco_progress "removed the fill cells"

# Give register clock pins over the slew limit a twin of their leaf buffer
source [file join [file dirname [info script]] eco_clock_leaves.tcl]
eco_progress "gave slow clock pins twin leaf buffers"

# A level's own step on the routed clock tree, before it is held: the top
# balances its partitions' clock feeds (flow/srf/eco_partition_clocks.tcl)
if {[info exists ::env(SRF_ECO_LEVEL_TCL)] && $::env(SRF_ECO_LEVEL_TCL) ne ""} {
  source $::env(SRF_ECO_LEVEL_TCL)
  eco_progress "ran the level's own clock step"
}

# Keep the clock tree and the clocked cells as they are
set kept [eco_keep_clock_tree $block]
puts "ECO: [llength $kept] nets and buffers of the clock tree kept"

eco_keep_clocked_cells

# Time the changed nets on their global routes and the rest on the SPEF
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
est::set_parasitics_src detailed_routing

# A later pass takes its parasitics from placement estimates, for every net:
# set as the source, they replace the extracted parasitics of the unchanged
# nets too. It runs to its end so, where the repair on global routes stopped
# (RSZ-0074): its database comes from the routing session's DEF, and with
# the access points found again there, 13 of the 86,658 pins that the
# bank's databases before and after the first pass both hold sat in another
# grid cell, all on nets that the first pass changed, and the pin of a cell
# that the first pass added sat in the grid cell next to its global route
# (close-10). It does not see what the first pass's routing made slow: on
# the bank it read +25.8 ps on its estimate and -42.5 ps routed, with the
# first pass's 38-load net untouched (close-10). The global route's session
# starts before the repair, so that the router routes the nets that it adds.
set later_pass [expr {[info exists ::env(SRF_ECO_PASS)] && $::env(SRF_ECO_PASS) > 1}]
if {$later_pass} {
  est::set_parasitics_src placement
  global_route -start_incremental
}

# Repair slew and capacitance with scan_en free. Held low, the scan-enable
# tree is constant and repair passes over it, while the shift mode checks
# its slew.
# Aim 20% under the slew limit, since the new wires of a repaired net come
# out up to 12% slower once routed and extracted (hub, close-2).
# The repairs take no BUFx2 from here on: the slew repair's two BUFx2 wire
# buffers on the bank's cl_rd_ready[2] to its output clock gate drove 27
# and 20 fF at 180 and 137 ps once routed, and that path read -7.5 ps on
# the routed result (-5.2 ps in sign-off) where the repair's estimate had
# read +25 ps or more (close-8).
# Hold the routed wires of the clock nets off their nets through the
# repairs, and put them back after them. The slew repair took the routed
# wire off a clock leaf net of the bank whose cells and pins it left as
# they were (close-13: one of 887 routed clock nets, in the first
# repair_design, with none of its nine cells resized or moved); the cause
# inside the repair was not found. A clock net whose pins change is still
# found below, since the comparison reads the pins too.
set held_clock_wires [eco_hold_clock_wires $block $eco_clock_leaf_nets]
puts "ECO: [dict size $held_clock_wires] routed clock wires held through the repairs"

set_dont_use [get_lib_cells */BUFx2_*]
eco_free_scan_enable
set ::env(SLEW_MARGIN) 20
repair_design_helper
eco_hold_scan_enable
eco_progress "repaired slew and capacitance"

# Repair setup in the functional mode, to 25 ps over the limit. The
# changed nets are timed on their global routes here, and a path can lose
# more than the flow's margin of 10 ps once they are routed: the bank's
# cl_rd_ready[2] to its output clock gate read +16.2 ps on the routed
# database and -3.1 ps in sign-off after the repair's routing (close-7), and
# -5.2 ps with this margin (close-8). A wider margin does not reach the
# larger errors: with 25 ps the bank's grant path to u_sram1_east
# wd_in[59] read +25.4 ps on the repair's estimate and -31.0 ps once routed
# and extracted, with 50 ps -33.9 ps on the same path (close-9). The slew
# repair's buffer before it drives 39 pins over 123 um of routed M2 and
# M3, 94 ps of wire delay and 283 ps of slew at the far pin, which its
# estimate does not see. The second pass, which would repair on the routed
# parasitics, stops with RSZ-0074.
set flow_setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 25
repair_timing_helper -setup
eco_progress "repaired setup"

# Repair hold of both modes. The hold buffers (HB*) serve here alone, since
# slew repair otherwise takes them as weak wire buffers of 120 to 160 ps
# (bank, close-2).
# Hold repair keeps the same setup margin, since a hold buffer
# lengthens a path whose new nets are timed on their global routes too. The
# hold repair takes HB4xp67 first, 165 ps at the slow corner: on the bank it
# put one before u_sram1_east wd_in[11] for a hold shortfall under 10 ps,
# which the repair's estimate left at +13.3 ps of setup on the grant path
# and sign-off read at -28.0 ps (signoff-12).
eco_free_scan_enable
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold -max_buffer_percent 5
eco_progress "repaired hold"

# Repair slew again, then hold once more. Setup repair and the hold buffers
# leave slew misses behind (bank, close-2: 16 pins), and a first hold round
# can stop short of a few endpoints (RSZ-0064).
set_dont_use [get_lib_cells */HB*]
repair_design_helper
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold -max_buffer_percent 5

# The hold repair takes a hold buffer only where the path's setup slack
# over the margin exceeds that buffer's delay, so a path whose setup slack
# lies between the margin and 165 ps over it keeps its hold miss: on the
# top, bank 3's cl_wr_data[83] kept -0.4 ps of hold with 80.6 ps of setup
# at the slow corner (close-18). While an endpoint misses the hold margin,
# bar the longest hold buffer still allowed and repair hold again, so that
# the repair takes the next shorter one, down to the plain buffers once
# every hold buffer is barred.
proc eco_worst_hold {} {
  set worst {}
  foreach corner $::env(CORNERS) {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set shorter_rounds 0
foreach longest {HB4xp67 HB3xp67 HB2xp67 HB1xp67} {
  set worst [eco_worst_hold]
  if {$worst >= $::env(HOLD_SLACK_MARGIN)} {
    break
  }
  puts [format "ECO: hold %.1f ps, under the %s ps margin: %s barred" $worst $::env(HOLD_SLACK_MARGIN) $longest]
  set_dont_use [get_lib_cells */${longest}_*]
  repair_timing_helper -hold -max_buffer_percent 5
  incr shorter_rounds
}
unset_dont_use [get_lib_cells */HB*]
puts "SUMMARY eco_hold_rounds_shorter_buffers $shorter_rounds"
eco_hold_scan_enable
set ::env(SETUP_SLACK_MARGIN) $flow_setup_margin
eco_progress "repaired slew and hold again"
eco_release_clock_wires $block $held_clock_wires
eco_progress "put the held clock wires back"

# Legalize the new and resized cells. Every other cell is locked, so that
# detailed placement cannot move it off its routed pins.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] &&
      [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {!$later_pass} {
  global_route -start_incremental
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_progress "legalized the changed cells"

# Release the clock tree
foreach object $kept {
  $object setDoNotTouch 0
}

# Count the changed cells
set added 0
set resized 0
set moved 0
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr added
    lappend changed_insts $inst
    continue
  }
  lassign [dict get $placed $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    lappend changed_insts $inst
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    lappend changed_insts $inst
  }
}
set removed [expr {[dict size $placed] + $added - [llength [$block getInsts]]}]

# Find the nets whose pins or wires changed, or whose pins moved
set rerouted {}
set unwired 0
dict for {name state} [eco_net_snapshot $block] {
  if {![dict exists $connected $name]} {
    dict set rerouted $name 1
  } elseif {[dict get $connected $name] ne $state} {
    dict set rerouted $name 1
    if {[lindex [dict get $connected $name] 0] eq [lindex $state 0]} {
      puts "ECO: net $name kept its pins but lost or changed its wire"
      incr unwired
    }
  }
}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
    }
  }
}
# Add any other net left without a wire. None is expected, because the
# comparison above covers every wire that repair touched.
set guarded 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![dict exists $rerouted [$net getName]]} {
    puts "ECO: net [$net getName] has no wire and was not found changed"
    dict set rerouted [$net getName] 1
    incr guarded
  }
}
set clock_changed 0
foreach name [dict keys $rerouted] {
  if {[[$block findNet $name] getSigType] eq "CLOCK" && $name ni $eco_clock_leaf_nets} {
    incr clock_changed
  }
}
if {$clock_changed} {
  error "ECO: $clock_changed clock nets changed"
}
puts "ECO: $added cells added, $resized resized, $moved moved, $removed removed"

# Remove the wires of the changed nets and route them globally again
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_progress "removed the wires of [dict size $rerouted] changed nets"

# Time the repair with the changed nets on their global routes
set repaired [eco_report repaired]

# Fill the gaps and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
eco_progress "placed the fill cells"

# Check that every unchanged net still has its wire
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![dict exists $rerouted [$net getName]]} {
    error "ECO: net [$net getName] lost its wire after the changes were listed"
  }
}

# Hand the patched design to the routing session
set names [open $::env(OBJECTS_DIR)/5_4_eco_nets.txt w]
puts $names [join [lsort [dict keys $rerouted]] \n]
close $names
write_def $::env(OBJECTS_DIR)/5_4_eco_patched.def
write_guides $::env(OBJECTS_DIR)/5_4_eco.guide
eco_write_global_routes $block $::env(OBJECTS_DIR)/5_4_eco_global_routes.txt
orfs_write_db $::env(OBJECTS_DIR)/5_4_eco_patched.odb
eco_progress "wrote the patched design"

eco_summary before $before
eco_summary repaired $repaired
puts "SUMMARY eco_faults_before $faults_before"
puts "SUMMARY eco_cells_added $added"
puts "SUMMARY eco_cells_resized $resized"
puts "SUMMARY eco_cells_moved $moved"
puts "SUMMARY eco_cells_removed $removed"
puts "SUMMARY eco_nets_rerouted [dict size $rerouted]"
puts "SUMMARY eco_nets_unwired_by_repair $unwired"
puts "SUMMARY eco_nets_unwired_unexplained $guarded"
