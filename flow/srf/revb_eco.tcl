# Revision B ECO of the top

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. scripts eco_timing.tcl]
source [file join [file dirname [info script]] revb_network.tcl]
set_thread_count $::env(NUM_CORES)
set reva $::env(SRF_REVA_DIR)
eco_progress "loading revision A from $reva"

# Load the routed, signed-off revision A and its parasitics
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $reva/results/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
eco_write_technology $::env(OBJECTS_DIR)/5_4_eco_technology.tcl
eco_read_constraints $reva/results/6_final.spef
eco_progress "read revision A"

# Time revision A against the revision B budgets
set before [eco_report before]
set faults_before 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  set faults_before [$category getMarkerCount]
}
set memory_inputs [get_ports {mem*_in_data* mem*_in_valid mem*_out_credit}]
set memory_outputs [get_ports {mem*_in_credit mem*_out_data* mem*_out_valid}]
set network_inputs [get_ports {net_in_data* net_in_valid net_out_credit}]
set network_outputs [get_ports {net_in_credit net_out_data* net_out_valid}]
report_checks -from $memory_inputs -path_delay max -scenes slow -digits 1
report_checks -to $memory_outputs -path_delay max -scenes slow -digits 1
eco_progress "timed revision A, $faults_before router faults recorded"

# Take out the fill and record the design as it was
remove_fillers
set own_before [revb_own_cells $block]
set connected [eco_net_snapshot $block]
set clock_before [revb_clock_pins $block]
set clock_cells [revb_clock_cells $block]
set file [open $::env(OBJECTS_DIR)/revb_clock_cells.txt w]
dict for {name state} $clock_cells {
  puts $file [list $name {*}$state]
}
close $file
puts "ECO: [dict size $own_before] own cells, [dict size $clock_cells] clock cells, [llength $clock_before] clock pins"

# Lock the clock tree: its nets and buffers are dont_touch, every clocked
# cell is locked in place and keeps its cell
set kept [eco_keep_clock_tree $block]
set clock_status {}
foreach name [dict keys $clock_cells] {
  set inst [$block findInst $name]
  dict set clock_status $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
eco_keep_clocked_cells
puts "ECO: [llength $kept] clock nets and buffers dont_touch, [dict size $clock_status] clocked cells locked"

# Find the network ports and the hub pins they serve
set hub [revb_hub $block]
set ports {}
set low Inf
set high -Inf
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match net_* $port]} {
    continue
  }
  lassign [revb_network_chain $port $hub] buffers nets hub_pin
  if {$hub_pin eq "" || ![llength $buffers]} {
    utl::error FLW 911 "$port does not reach the hub through port buffers"
  }
  lassign [revb_pin_shape $hub_pin] layer y
  set box [$hub_pin getBBox]
  set low [expr {min($low, [$box yMin])}]
  set high [expr {max($high, [$box yMax])}]
  set hub_x [$box xMax]
  lappend ports [list $y $port [$bterm getIoType] $buffers [$hub_pin getName] [$layer getName]]
}
set ports [lsort -integer -index 0 $ports]
if {[llength $ports] != [llength $network_inputs] + [llength $network_outputs]} {
  utl::error FLW 912 "[llength $ports] network ports, but the budgets name [llength $network_inputs] inputs and [llength $network_outputs] outputs"
}
puts [format "ECO: %d network ports, hub pins at x %.3f, y %.3f to %.3f um" \
  [llength $ports] [expr {$hub_x / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]

# Collect the supply straps that cross the band on each horizontal layer
set die [$block getDieArea]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box yMax] < $low || [$box yMin] > $high || [$box xMax] < $hub_x} {
        continue
      }
      dict lappend straps [[$box getTechLayer] getName] [list [$box yMin] [$box yMax]]
    }
  }
}

# Collect the clock wires that run along the band
# The clock tree is frozen, and its insertion delays must stay within 5 ps
# of revision A's. A bus wire beside a clock wire, or on M6 right above an
# M4 clock wire, adds coupling to the clock net: a trial with the bus on
# every free track moved register clock arrivals by up to 16.5 ps
# (close-12). So the bus keeps three of its layer's pitches from a clock
# wire on its own layer, and one pitch from one two layers below or above.
# Wires shorter than 1 um (a via's landing) are left out.
set clock_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach segment [revb_wire_segments $net] {
    lassign $segment layer_name x_low y_low x_high y_high
    if {$y_high < $low || $y_low > $high || $x_high < $hub_x || max($x_high - $x_low, $y_high - $y_low) < $dbu} {
      continue
    }
    dict lappend clock_wires $layer_name [list $y_low $y_high]
  }
}
set keep_off {}
foreach layer_name {M4 M6} {
  set layer [$tech findLayer $layer_name]
  set level [$layer getRoutingLevel]
  foreach {other reach} [list $layer_name [expr {3 * [$layer getPitch]}] \
      M[expr {$level - 2}] [$layer getPitch] M[expr {$level + 2}] [$layer getPitch]] {
    if {[dict exists $clock_wires $other]} {
      foreach span [dict get $clock_wires $other] {
        dict lappend keep_off $layer_name [list [expr {[lindex $span 0] - $reach}] [expr {[lindex $span 1] + $reach}]]
      }
    }
  }
}
foreach layer_name [lsort [dict keys $clock_wires]] {
  revb_figure band_${layer_name}_clock_wires [llength [dict get $clock_wires $layer_name]]
}

# Return whether a wire of the layer on track y would touch a strap
proc on_strap {layer_name y} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  if {![dict exists $::straps $layer_name]} {
    return 0
  }
  foreach span [dict get $::straps $layer_name] {
    if {$y + $reach > [lindex $span 0] && $y - $reach < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Return whether a wire of the layer on track y would come near a clock wire
proc near_clock {layer_name y} {
  if {![dict exists $::keep_off $layer_name]} {
    return 0
  }
  foreach span [dict get $::keep_off $layer_name] {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Return whether the bus may not take track y of the layer
proc blocked {layer_name y} {
  return [expr {[on_strap $layer_name $y] || [near_clock $layer_name $y]}]
}

# Count the band's free tracks on M4 and M6
foreach layer_name {M4 M6} {
  set free 0
  set total 0
  set near 0
  foreach y [[$block findTrackGrid [$tech findLayer $layer_name]] getGridY] {
    if {$y >= $low && $y <= $high} {
      incr total
      if {![on_strap $layer_name $y]} {
        incr free
        if {[near_clock $layer_name $y]} {
          incr near
        }
      }
    }
  }
  set hub_pins [llength [lsearch -all -index 5 $ports $layer_name]]
  revb_figure band_${layer_name}_tracks $total
  revb_figure band_${layer_name}_tracks_free_of_straps $free
  revb_figure band_${layer_name}_tracks_near_clock_wires $near
  revb_figure band_${layer_name}_hub_pins $hub_pins
}

# Give the bus the plan's layer, M6, where the band has room
# The plan runs the network bus on M6 along the spine's reserved tracks.
# The band level with the hub's network pins has fewer M6 tracks free of
# straps than there are nets, so the surplus keeps its hub pin's layer: M4
# nets spread evenly over the band. Every other net takes a free M6 track,
# in the order of the hub pins, so that no two M6 nets cross, each as near
# its hub pin as that order allows; a net whose hub pin is on M4 or off its
# track changes layer and track in a via stack beside the hub. A net that
# stays on M4 runs level with its hub pin, or on the nearest free M4 track
# when a strap or a clock wire's keep-off covers that one.
set free_m6 {}
foreach track [[$block findTrackGrid [$tech findLayer M6]] getGridY] {
  if {$track >= $low && $track <= $high && ![blocked M6 $track]} {
    lappend free_m6 $track
  }
}
set m4_nets [lsearch -all -index 5 $ports M4]
set surplus [expr {max(0, [llength $ports] - [llength $free_m6])}]
if {$surplus > [llength $m4_nets]} {
  utl::error FLW 916 "[llength $free_m6] free M6 tracks and [llength $m4_nets] M4 hub pins cannot carry [llength $ports] nets"
}
set keep_m4 {}
for {set i 0} {$i < $surplus} {incr i} {
  dict set keep_m4 [lindex $m4_nets [expr {int(($i + 0.5) * [llength $m4_nets] / $surplus)}]] 1
}
set m6_count [expr {[llength $ports] - $surplus}]
set taken {}
set assigned {}
set shifted 0
set offset_max 0
set next 0
set placed_m6 0
set index 0
foreach entry $ports {
  lassign $entry y port direction buffers hub_pin hub_layer
  if {![dict exists $keep_m4 $index]} {
    # The nearest free M6 track that leaves one for each M6 net after this one
    set last [expr {[llength $free_m6] - ($m6_count - $placed_m6)}]
    set best $next
    for {set k $next} {$k <= $last} {incr k} {
      if {abs([lindex $free_m6 $k] - $y) < abs([lindex $free_m6 $best] - $y)} {
        set best $k
      }
    }
    set track [lindex $free_m6 $best]
    set next [expr {$best + 1}]
    incr placed_m6
    set layer_name M6
  } else {
    set layer_name M4
    set track $y
    if {[blocked M4 $y] || [dict exists $taken M4,$y]} {
      set track ""
      foreach candidate [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
        if {$candidate < $low || $candidate > $high || [blocked M4 $candidate] || [dict exists $taken M4,$candidate]} {
          continue
        }
        if {$track eq "" || abs($candidate - $y) < abs($track - $y)} {
          set track $candidate
        }
      }
      if {$track eq ""} {
        utl::error FLW 913 "No free M4 track in the band for $port"
      }
    }
    dict set taken M4,$track 1
  }
  if {$track != $y || $layer_name ne $hub_layer} {
    incr shifted
  }
  set offset_max [expr {max($offset_max, abs($track - $y))}]
  lappend assigned [list $track $port $direction $buffers $hub_pin $layer_name $hub_layer]
  incr index
}
set ports $assigned
revb_figure network_nets_on_M6 $placed_m6
revb_figure network_nets_on_M4 $surplus
revb_figure network_nets_off_their_hub_pin_track $shifted
revb_figure network_track_offset_max_um [expr {$offset_max / double($dbu)}] %.3f

# Route globally once, so that the incremental route has the usage
if {![grt::have_routes]} {
  global_route -congestion_iterations 30 -allow_congestion
}
global_route -start_incremental
eco_progress "routed the design globally"

# Move the network pins to the arm's east end
set pin_length 0.24
set east [expr {[$die xMax] / double($dbu)}]
foreach entry $ports {
  lassign $entry y port direction buffers hub_pin layer_name
  set width [ord::dbu_to_microns [[$tech findLayer $layer_name] getWidth]]
  place_pin -pin_name $port -layer $layer_name -location [list [expr {$east - $pin_length / 2}] [expr {$y / double($dbu)}]] \
    -pin_size [list $pin_length $width] -force_to_die_boundary
}
puts "ECO: [llength $ports] network pins placed on the east edge"

# Place three repeaters a net
# The port buffer moves into the east port ring, and two more go along the
# run. On an input they stand at a third and two thirds of the run to the
# hub pin. An output's first repeater stands beside the hub pin instead:
# the hub's network outputs are timed in its view at 476 ps from the clock
# into 1.4 fF and 592 ps into 46 fF, the wire of a third of the run, which
# cost a trial 100 ps of setup at the network outputs (close-12); its second
# stands halfway to the ring. They are placed explicitly rather than by
# repair_design, which would buffer and resize nets outside the bus and does
# not spread a set count evenly. Each is a BUFx12f: on 46 fF it is 19 ps
# faster than a BUFx6f at the slow corner, for 1.1 fF more at its input.
set repeater BUFx12f_ASAP7_75t_L
set repeaters_per_net 3
set master [[ord::get_db] findMaster $repeater]
set ring_x [expr {$east - 4.0}]
set start_x [expr {$hub_x / double($dbu)}]

# Return the x in um of a net's repeater, stage 1 nearest the hub and the last in the ring
# Neighbouring nets are staggered, so that their pins do not pile up in one column.
proc repeater_x {stage index direction} {
  set n $::repeaters_per_net
  if {$stage == $n} {
    return $::ring_x
  }
  if {$direction eq "INPUT"} {
    set x [expr {$::start_x + ($::ring_x - $::start_x) * $stage / double($n)}]
    return [expr {$x + (($index % 5) - 2) * 2.0}]
  }
  set first [expr {$::start_x + 3.0}]
  set x [expr {$first + ($::ring_x - $first) * ($stage - 1) / double($n - 1)}]
  return [expr {$x + ($index % 5) * 1.5}]
}

set bus_cells {}
foreach entry $ports {
  lassign $entry y port direction buffers
  set port_buffer [lindex $buffers 0]
  if {[llength $buffers] > 1} {
    remove_buffers [lmap inst [lrange $buffers 1 end] {sta::find_instance [$inst getName]}]
  }
  if {[$port_buffer getMaster] ne $master} {
    $port_buffer swapMaster $master
  }
  $port_buffer setLocation [expr {round($ring_x * $dbu)}] $y
  $port_buffer setPlacementStatus PLACED
  dict set bus_cells [$port_buffer getName] 1
}

# Insert the other repeaters from the ring toward the hub
# Each drives the hub pin of an input, and the repeater inserted before it
# for an output.
set index 0
foreach entry $ports {
  lassign $entry y port direction buffers hub_pin
  if {$direction eq "INPUT"} {
    set load [sta::find_pin $hub_pin]
  } else {
    set load [sta::find_pin [[lindex $buffers 0] getName]/A]
  }
  for {set stage [expr {$repeaters_per_net - 1}]} {$stage >= 1} {incr stage -1} {
    set inserted [insert_buffer -buffer_cell $repeater -load_pins [list $load] \
      -location [list [repeater_x $stage $index $direction] [expr {$y / double($dbu)}]] \
      -buffer_name revb_repeater -net_name revb_bus]
    set name [get_full_name $inserted]
    dict set bus_cells $name 1
    if {$direction ne "INPUT"} {
      set load [sta::find_pin $name/A]
    }
  }
  incr index
}

# Collect the bus nets with the layer of each
set bus_nets {}
foreach entry $ports {
  lassign $entry y port direction buffers hub_pin layer_name hub_layer
  lassign [revb_network_chain $port $hub] chain nets
  foreach net $nets {
    dict set bus_nets [$net getName] [list $layer_name $y $hub_layer $port]
  }
}
puts "ECO: [dict size $bus_cells] repeaters on [dict size $bus_nets] bus nets"
eco_progress "placed the repeaters"

# Repair for the revision B budgets
# The bus keeps its three repeaters a net, so its nets and cells are left
# out of the repair. The other nets are timed on their extracted
# parasitics.
foreach name [dict keys $bus_nets] {
  [$block findNet $name] setDoNotTouch 1
}
foreach name [dict keys $bus_cells] {
  [$block findInst $name] setDoNotTouch 1
}
unset_dont_use [get_lib_cells */HB*]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
est::set_parasitics_src detailed_routing

# Run one repair step. Revision A's database keeps the global routes of its
# own repair, on which the pins of the cells that repair added can sit in
# a grid cell beside their route. A step that has to estimate such a net
# stops with RSZ-0074 (_2013_ in the slew repair, close-12; the same cause
# as a second repair pass on revision A, close-10), and routing every net
# globally afresh did not serve: the router left the nets that hold wires
# as they were, and the repair stopped on one of those (close-12). Such a
# stop is printed as a figure, and the ECO goes on: what a step left
# undone shows in the routed checks and in sign-off.
proc revb_repair {name args} {
  if {[catch {uplevel #0 $args} message]} {
    if {![string match "*RSZ-0074*" $message]} {
      error $message
    }
    puts "ECO: the $name repair stopped: $message"
    revb_figure repair_${name}_stopped 1
  } else {
    revb_figure repair_${name}_stopped 0
  }
}

# Repair slew and capacitance with scan_en free
eco_free_scan_enable
revb_repair slew repair_design_helper
eco_hold_scan_enable
eco_progress "repaired slew and capacitance"

# Repair setup in the functional mode
revb_repair setup repair_timing_helper -setup
eco_progress "repaired setup"

# Repair hold of both modes
eco_free_scan_enable
revb_repair hold repair_timing_helper -hold -max_buffer_percent 5
eco_hold_scan_enable
eco_progress "repaired hold"

# Legalize the new, moved and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $own_before $name] && ![dict exists $bus_cells $name] &&
      [lindex [dict get $own_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name status} $clock_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
foreach object $kept {
  $object setDoNotTouch 0
}
foreach name [dict keys $bus_nets] {
  [$block findNet $name] setDoNotTouch 0
}
foreach name [dict keys $bus_cells] {
  [$block findInst $name] setDoNotTouch 0
}
eco_progress "legalized the changed cells"

# Apply a test's faults, when one is named
if {[info exists ::env(SRF_REVB_FAULTS)] && $::env(SRF_REVB_FAULTS) ne ""} {
  source $::env(SRF_REVB_FAULTS)
}

# Check the network pins
# Every pin must be on the east edge, level with the hub's pins, on a track
# of its assigned layer.
set misplaced {}
foreach entry $ports {
  lassign $entry y port direction buffers hub_pin layer_name
  set bpins [[$block findBTerm $port] getBPins]
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set on_track [expr {[$layer getName] eq $layer_name && $pin_y in [[$block findTrackGrid $layer] getGridY]}]
  if {[llength $bpins] != 1 || [$box xMax] != [$die xMax] || !$on_track || $pin_y < $low || $pin_y > $high} {
    lappend misplaced $port
  }
}
revb_verdict east_pins [expr {![llength $misplaced]}] \
  "[expr {[llength $ports] - [llength $misplaced]}] of [llength $ports] network pins on the east edge on their tracks' layer [lrange $misplaced 0 4]"

# Check the repeaters of every network net
set counts {}
set wrong {}
foreach entry $ports {
  set port [lindex $entry 1]
  lassign [revb_network_chain $port $hub] buffers nets hub_pin
  lappend counts [llength $buffers]
  foreach inst $buffers {
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
      lappend wrong [$inst getName]
    }
  }
  if {$hub_pin eq ""} {
    lappend wrong $port
  }
}
set most [tcl::mathfunc::max {*}$counts]
revb_figure repeaters_per_net_max $most
revb_figure repeaters_per_net_min [tcl::mathfunc::min {*}$counts]
revb_verdict repeaters [expr {$most <= $repeaters_per_net && ![llength $wrong]}] \
  "at most $most LVT buffers a net, $repeaters_per_net allowed [lrange $wrong 0 4]"

# Count the changed cells
set added 0
set resized 0
set moved 0
set changed {}
set own_after [revb_own_cells $block]
dict for {name state} $own_after {
  if {![dict exists $own_before $name]} {
    incr added
    lappend changed $name
    continue
  }
  lassign [dict get $own_before $name] old_master old_location old_orient
  lassign $state new_master new_location new_orient
  if {$old_master ne $new_master} {
    incr resized
  }
  if {$old_location ne $new_location || $old_orient ne $new_orient} {
    incr moved
  }
  if {$old_master ne $new_master || $old_location ne $new_location || $old_orient ne $new_orient} {
    lappend changed $name
  }
}
set removed 0
foreach name [dict keys $own_before] {
  if {![dict exists $own_after $name]} {
    incr removed
  }
}
set allowed [expr {int(0.25 * [dict size $own_before])}]
set outside [llength [lmap name $changed {expr {[dict exists $bus_cells $name] ? [continue] : $name}}]]
revb_figure cells_added $added
revb_figure cells_resized $resized
revb_figure cells_moved $moved
revb_figure cells_removed $removed
revb_figure cells_changed_by_repair $outside
revb_figure cells_changed [llength $changed]
revb_figure cells_allowed $allowed
revb_verdict change_allowance [expr {[llength $changed] + $removed <= $allowed}] \
  "[llength $changed] changed and $removed removed of [dict size $own_before] own cells, 25% allows $allowed"

# Check that the clock tree is untouched
# The clock nets must reach exactly the same pins, and every clocked cell
# must keep its cell, place and orientation.
set touched {}
dict for {name state} $clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} {
    lappend touched $name
  }
}
foreach name $changed {
  set master [[$block findInst $name] getMaster]
  if {![dict exists $clock_cells $name] && ([$master isSequential] || [string match ICG* [$master getName]])} {
    lappend touched $name
  }
}
set clock_after [revb_clock_pins $block]
revb_figure clock_cells_changed [llength $touched]
revb_verdict clock_untouched [expr {$clock_after eq $clock_before && ![llength $touched]}] \
  "[llength $clock_after] clock pins against [llength $clock_before] before, [llength $touched] clocked cells changed [lrange $touched 0 4]"

if {[llength $::revb_failures]} {
  revb_result
}

# Find the nets whose pins or wires changed
set rerouted $bus_nets
dict for {name state} [eco_net_snapshot $block] {
  if {![dict exists $connected $name] || [dict get $connected $name] ne $state} {
    dict set rerouted $name 1
  }
}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach name [dict keys $rerouted] {
  if {[[$block findNet $name] getSigType] eq "CLOCK"} {
    utl::error FLW 914 "Clock net $name changed"
  }
}

# Route the changed nets globally
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set report $::env(REPORTS_DIR)/congestion_revb.rpt
file delete $report
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report
set route_log [utl::teeStringEnd]
set overflow ""
set final [string last "Final congestion report" $route_log]
if {$final >= 0} {
  regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} [string range $route_log $final end] -> overflow
}
revb_figure overflow_total $overflow
revb_figure nets_rerouted [dict size $rerouted]
eco_progress "routed [dict size $rerouted] changed nets globally"

# Fill the gaps and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
eco_progress "placed the fill cells"

# Write the guides, with the bus on its tracks' layers
# The global router has no layer range for single nets, so each bus net's
# guide is replaced by one run on its layer, level with its track, and a
# stack from M1 at every repeater pin.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# Return the gcell span {low high} in dbu that covers the interval a..b
proc gcell_span {lines a b limit} {
  set from [lindex $lines 0]
  set to $limit
  foreach line $lines {
    if {$line <= $a} {
      set from $line
    }
    if {$line > $b} {
      set to $line
      break
    }
  }
  return [list $from $to]
}

write_guides $::env(OBJECTS_DIR)/5_4_eco_router.guide
eco_write_global_routes $block $::env(OBJECTS_DIR)/5_4_eco_global_routes.txt
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set bus_guides {}
dict for {name track} $bus_nets {
  lassign $track layer_name y hub_layer port
  set top [lsearch $routing_layers $layer_name]
  set xs {}
  set rects {}
  lassign [gcell_span $grid_y $y $y [$die yMax]] row_low row_high
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set bottom 0
    set east_x [$box xMax]
    if {[$iterm getInst] eq $hub} {
      # At the hub, a stack from the pin's layer up to the track's, and M5
      # for a jog on one layer, reaching two gcells east of the hub's edge
      if {$hub_layer eq $layer_name && $pin_y == $y} {
        continue
      }
      set bottom [expr {min([lsearch $routing_layers $hub_layer], $top - 1)}]
      set east_x [expr {$east_x + 2 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
    }
    lassign [gcell_span $grid_x [$box xMin] $east_x [$die xMax]] column_low column_high
    lassign [gcell_span $grid_y [expr {min($pin_y, $y)}] [expr {max($pin_y, $y)}] [$die yMax]] stack_low stack_high
    foreach layer [lrange $routing_layers $bottom $top] {
      lappend rects "$column_low $stack_low $column_high $stack_high $layer"
    }
  }
  lassign [gcell_span $grid_x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [$die xMax]] run_low run_high
  lappend rects "$run_low $row_low $run_high $row_high $layer_name"
  dict set bus_guides $name $rects
}
set input [open $::env(OBJECTS_DIR)/5_4_eco_router.guide]
set output [open $::env(OBJECTS_DIR)/5_4_eco.guide w]
set name ""
set replaced 0
while {[gets $input line] >= 0} {
  if {$name eq "" && $line ne "(" && $line ne ")"} {
    set name $line
    puts $output $line
  } elseif {$line eq "("} {
    puts $output $line
    if {[dict exists $bus_guides $name]} {
      puts $output [join [dict get $bus_guides $name] \n]
      incr replaced
    }
  } elseif {$line eq ")"} {
    puts $output $line
    set name ""
  } elseif {![dict exists $bus_guides $name]} {
    puts $output $line
  }
}
close $input
close $output
if {$replaced != [dict size $bus_guides]} {
  utl::error FLW 915 "$replaced of [dict size $bus_guides] bus nets had a global route to replace"
}

# Measure the bus's guides by layer
set lengths {}
dict for {name rects} $bus_guides {
  set rect [lindex $rects end]
  dict incr lengths [lindex $rect 4] [expr {[lindex $rect 2] - [lindex $rect 0]}]
}
set total [tcl::mathop::+ {*}[dict values $lengths]]
foreach layer_name [lsort [dict keys $lengths]] {
  revb_figure network_guide_pct_$layer_name [expr {100.0 * [dict get $lengths $layer_name] / $total}] %.1f
}
eco_progress "wrote the guides of [dict size $rerouted] nets, [dict size $bus_guides] on their bus tracks"

# Hand the patched design to the routing session
set file [open $::env(OBJECTS_DIR)/5_4_eco_nets.txt w]
puts $file [join [lsort [dict keys $rerouted]] \n]
close $file
set file [open $::env(OBJECTS_DIR)/revb_bus_nets.txt w]
dict for {name track} $bus_nets {
  puts $file [list $name {*}$track]
}
close $file
write_def $::env(OBJECTS_DIR)/5_4_eco_patched.def
orfs_write_db $::env(OBJECTS_DIR)/5_4_eco_patched.odb
eco_progress "wrote the patched design"

eco_summary before $before
puts "SUMMARY revb_faults_before $faults_before"
revb_result
