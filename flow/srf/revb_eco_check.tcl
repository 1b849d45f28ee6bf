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
# A port's bus is the chain of nets from its pin to the hub, and at least
# 80% of the chain's wire must run on its track's layer. The short nets at
# either end (the port buffer's, and an output's first repeater's beside
# the hub) are mostly the stacks down to the cells, so a chain is judged
# as a whole.
set lengths {}
set chains {}
set chains_on {}
set file [open $::env(OBJECTS_DIR)/revb_bus_nets.txt]
set nets 0
while {[gets $file line] >= 0} {
  lassign $line name layer_name y hub_layer port
  if {$port eq ""} {
    revb_verdict bus_routed 0 "bus net $name names no port"
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    revb_verdict bus_routed 0 "bus net $name has no wire"
    continue
  }
  incr nets
  foreach segment [revb_wire_segments $net] {
    lassign $segment layer x_low y_low x_high y_high
    set length [expr {max($x_high - $x_low, $y_high - $y_low)}]
    dict incr lengths $layer $length
    dict incr chains $port $length
    dict incr chains_on $port [expr {$layer eq $layer_name ? $length : 0}]
  }
}
close $file
set off_layer {}
dict for {port total} $chains {
  if {[dict get $chains_on $port] < 0.8 * $total} {
    lappend off_layer $port
  }
}
set dbu [$block getDbUnitsPerMicron]
set wire [tcl::mathop::+ 0 {*}[dict values $lengths]]
revb_figure network_wire_length_um [expr {$wire / double($dbu)}] %.0f
foreach layer_name [lsort [dict keys $lengths]] {
  revb_figure network_wire_pct_$layer_name [expr {100.0 * [dict get $lengths $layer_name] / $wire}] %.1f
}
revb_figure network_ports_off_their_layer [llength $off_layer]
revb_verdict bus_layers [expr {$nets > 0 && [dict size $chains] > 0 && ![llength $off_layer]}] \
  "[llength $off_layer] of [dict size $chains] network ports have less than 80% of their bus's wire on their track's layer [lrange $off_layer 0 4]"
revb_result
