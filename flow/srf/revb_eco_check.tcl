# Revision B checks on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. scripts eco_timing.tcl]
source [file join [file dirname [info script]] revb_network.tcl]
set_thread_count $::env(NUM_CORES)
eco_progress "loading the routed revision B"

# Load the routed database and its extracted parasitics
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set block [ord::get_db_block]
eco_read_constraints $::env(OBJECTS_DIR)/5_4_eco_after.spef

# Time the network and memory ports
set groups [dict create \
  network_inputs [list from [get_ports {net_in_data* net_in_valid net_out_credit}]] \
  network_outputs [list to [get_ports {net_in_credit net_out_data* net_out_valid}]] \
  memory_inputs [list from [get_ports {mem*_in_data* mem*_in_valid mem*_out_credit}]] \
  memory_outputs [list to [get_ports {mem*_in_credit mem*_out_data* mem*_out_valid}]]]
set worst Inf
dict for {name group} $groups {
  lassign $group side ports
  foreach {check scene} {max slow min slow min fast} {
    set slack [revb_port_slack $side $ports $check $scene]
    revb_figure ${name}_[expr {$check eq "max" ? "setup" : "hold"}]_${scene}_ps $slack %.1f
    if {$slack ne ""} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  report_checks -$side $ports -path_delay max -scenes slow -digits 1 -fields {capacitance slew}
}
revb_verdict port_timing [expr {$worst >= 0}] "worst setup or hold slack at the network and memory ports [format %.1f $worst] ps"

# Compare the clocked cells with revision A
set changed {}
set count 0
set file [open $::env(OBJECTS_DIR)/revb_clock_cells.txt]
while {[gets $file line] >= 0} {
  set name [lindex $line 0]
  incr count
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [lrange $line 1 end]} {
    lappend changed $name
  }
}
close $file
set now [revb_clock_cells $block]
revb_figure clock_cells_compared $count
revb_figure clock_cells_changed [llength $changed]
revb_verdict clock_cells [expr {$count > 0 && ![llength $changed] && [dict size $now] == $count}] \
  "[llength $changed] of $count clocked cells changed, [dict size $now] now [lrange $changed 0 4]"

# Compare the clock arrivals with revision A
eco_clock_arrivals revb
set shift [eco_clock_change before revb]
revb_figure clock_arrival_change_ps $shift %.2f
revb_verdict clock_arrivals [expr {abs($shift) <= 5.0}] "largest register clock arrival change [format %.2f $shift] ps, 5 ps allowed"

# Measure the bus's routed wires by layer
set lengths {}
set off_layer 0
set file [open $::env(OBJECTS_DIR)/revb_bus_nets.txt]
set nets 0
while {[gets $file line] >= 0} {
  lassign $line name layer_name y
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    revb_verdict bus_routed 0 "bus net $name has no wire"
    continue
  }
  incr nets
  set own {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape getType] != 2} {
        continue
      }
      set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      dict incr own [[$shape getTechLayer] getName] $length
    }
  }
  odb::delete_dbWirePathItr $paths
  set total [tcl::mathop::+ 0 {*}[dict values $own]]
  set on [expr {[dict exists $own $layer_name] ? [dict get $own $layer_name] : 0}]
  if {$total > 0 && $on < 0.8 * $total} {
    incr off_layer
  }
  dict for {layer length} $own {
    dict incr lengths $layer $length
  }
}
close $file
set dbu [$block getDbUnitsPerMicron]
set wire [tcl::mathop::+ 0 {*}[dict values $lengths]]
revb_figure network_wire_length_um [expr {$wire / double($dbu)}] %.0f
foreach layer_name [lsort [dict keys $lengths]] {
  revb_figure network_wire_pct_$layer_name [expr {100.0 * [dict get $lengths $layer_name] / $wire}] %.1f
}
revb_figure network_nets_off_their_layer $off_layer
revb_verdict bus_layers [expr {$nets > 0 && $off_layer == 0}] \
  "$off_layer of $nets bus nets have less than 80% of their wire on their track's layer"

revb_result
