# Duqm-SRF top level, functional mode

# Units are ps and fF, as in the ASAP7 Liberty.

# Create the core clock
create_clock -name core_clk -period 1066.667 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Create the control clock
# ctl_clk is core_clk divided by two outside the block, with rising edges on every other core edge.
# Both clocks stay in one timing group, so the crossings are timed in one core period.
create_clock -name ctl_clk -period 2133.333 [get_ports ctl_clk]
set_clock_uncertainty -setup 32 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Limit transitions on nets between partitions
# The partitions' timing views carry no transition limit, so a net from one
# partition's pin to another's would otherwise go unrepaired. The limit is the
# standard cells' own.
set_max_transition 320 [current_design]

# Apply OCV derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold scan shift off
# scan_en selects the scan path of every scan flop and forces the clock gates open, so the functional
# mode times the design with it held at 0. The shift mode has its own constraints. The implementation
# flow leaves it free, so that its net is buffered and hold repair covers shift too.
if {![info exists ::env(SRF_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl

# Reference register of a clock's port budgets, and the offsets (ps) that
# the budgets take at the latest corner (setup, the -max delays) and at the
# earliest (hold, the -min delays). With one corner loaded, as in sign-off,
# these are at_mean_arrival's words and no offset. With several corners
# loaded, as in the implementation flow, one register serves as the
# reference at every corner, while a session of one corner takes the
# register nearest that corner's own mean: at_mean_arrival's choice over
# both corners sat 29.3 ps off the slow corner's own at the top
# (close-16). The offsets give each budget, at the corner where it binds,
# the reference that a session of that corner alone takes. Input delays
# subtract the offset and output delays add it.
proc srf_port_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] < 2} {
    return [list [at_mean_arrival $clock] 0.0 0.0]
  }
  set by_mean [lsort -real -stride 2 -index 1 $means]
  set early [lindex $by_mean 0]
  set late [lindex $by_mean end-1]
  # Each register's rising arrival at both corners: midway between early
  # and late, as at_mean_arrival ranks them, and the early and the late
  # arrival, which the hold and the setup checks take from the reference
  set arrivals {}
  dict for {pin corners} $pins {
    set vertex [lindex [$pin vertices] 0]
    set mid [::clock_arrival::at_vertex $vertex rise 1]
    set entry [list [sta::get_full_name $pin] $pin]
    foreach corner [list $early $late] {
      if {![dict exists $mid $name $corner]} break
      lappend entry [dict get $mid $name $corner]
      foreach side {min max} {
        set times [::clock_arrival::edges $vertex rise $side]
        if {![dict exists $times [list $name $corner rise]]} break
        lappend entry [dict get $times [list $name $corner rise]]
      }
    }
    if {[llength $entry] == 8} {
      lappend arrivals $entry
    }
  }
  if {![llength $arrivals]} {
    error "srf_port_reference: $name reaches no register upright at both $early and $late"
  }
  # The register that a session of each corner alone takes: the nearest to
  # that corner's mean, the first by name among equals
  foreach corner [list $early $late] index {2 5} {
    set ranked {}
    foreach entry $arrivals {
      lappend ranked [list [expr {abs([lindex $entry $index] - [dict get $means $corner])}] [lindex $entry 0] $entry]
    }
    set alone($corner) [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  }
  # Offsets of each register against those: the early arrival at the
  # earliest corner for hold, the late at the latest for setup. The
  # reference is the register whose offsets misstate the other two checks
  # (hold at the latest corner, setup at the earliest) the least.
  lassign $alone($early) - - - e_min e_max
  lassign $alone($late) - - - - - - l_min l_max
  set ranked {}
  foreach entry $arrivals {
    lassign $entry label pin - r_e_min r_e_max - r_l_min r_l_max
    set off_early [expr {$r_e_min - $e_min}]
    set off_late [expr {$r_l_max - $l_max}]
    set miss [expr {max(abs($r_l_min - $l_min - $off_early), abs($r_e_max - $e_max - $off_late))}]
    lappend ranked [list $miss $label $pin $off_late $off_early]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] miss label pin off_late off_early
  return [list [list -clock $name -reference_pin $pin] \
    [sta::time_sta_ui $off_late] [sta::time_sta_ui $off_early]]
}

# Budget the core clock interfaces
lassign [srf_port_reference core_clk] core_outside core_late core_early

# Budget the cluster word ports
set cluster_inputs [get_ports {cl*_rd_ready* cl*_wr_data* cl*_wr_valid*}]
set cluster_outputs [get_ports {cl*_rd_data* cl*_rd_valid* cl*_wr_ready*}]
set_input_delay {*}$core_outside -max [expr {373 - $core_late}] $cluster_inputs
set_input_delay {*}$core_outside -min [expr {0 - $core_early}] $cluster_inputs
set_output_delay {*}$core_outside -max [expr {373 + $core_late}] $cluster_outputs
set_output_delay {*}$core_outside -min [expr {0 + $core_early}] $cluster_outputs

# Budget the command port
set command_inputs [get_ports {cmd_data* cmd_valid}]
set command_outputs [get_ports {cmd_ready cmd_busy*}]
set_input_delay {*}$core_outside -max [expr {427 - $core_late}] $command_inputs
set_input_delay {*}$core_outside -min [expr {0 - $core_early}] $command_inputs
set_output_delay {*}$core_outside -max [expr {427 + $core_late}] $command_outputs
set_output_delay {*}$core_outside -min [expr {0 + $core_early}] $command_outputs

# Budget the memory channels
set memory_inputs [get_ports {mem*_in_data* mem*_in_valid mem*_out_credit}]
set memory_outputs [get_ports {mem*_in_credit mem*_out_data* mem*_out_valid}]
set_input_delay {*}$core_outside -max [expr {427 - $core_late}] $memory_inputs
set_input_delay {*}$core_outside -min [expr {0 - $core_early}] $memory_inputs
set_output_delay {*}$core_outside -max [expr {427 + $core_late}] $memory_outputs
set_output_delay {*}$core_outside -min [expr {0 + $core_early}] $memory_outputs

# Budget the network channel
set network_inputs [get_ports {net_in_data* net_in_valid net_out_credit}]
set network_outputs [get_ports {net_in_credit net_out_data* net_out_valid}]
set_input_delay {*}$core_outside -max [expr {480 - $core_late}] $network_inputs
set_input_delay {*}$core_outside -min [expr {0 - $core_early}] $network_inputs
set_output_delay {*}$core_outside -max [expr {480 + $core_late}] $network_outputs
set_output_delay {*}$core_outside -min [expr {0 + $core_early}] $network_outputs

# Budget the core reset and the core scan chains
set core_test_inputs [get_ports {core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {427 - $core_late}] $core_test_inputs
set_input_delay {*}$core_outside -min [expr {0 - $core_early}] $core_test_inputs
set_output_delay {*}$core_outside -max [expr {427 + $core_late}] $core_test_outputs
set_output_delay {*}$core_outside -min [expr {0 + $core_early}] $core_test_outputs

# Give scan_en a hold budget only, as in the shift mode. Held at 0, it times nothing in this mode; the
# implementation flow, which leaves it free, repairs its hold with it. Its setup is timed in the shift
# mode, at the shift period.
set_input_delay {*}$core_outside -min [expr {0 - $core_early}] [get_ports scan_en]

# Budget the control clock interfaces
lassign [srf_port_reference ctl_clk] control_outside control_late control_early

# Budget AXI4-Lite
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$control_outside -max [expr {1067 - $control_late}] $axi_inputs
set_input_delay {*}$control_outside -min [expr {0 - $control_early}] $axi_inputs
set_output_delay {*}$control_outside -max [expr {1067 + $control_late}] $axi_outputs
set_output_delay {*}$control_outside -min [expr {0 + $control_early}] $axi_outputs

# Budget the control reset and the control scan chain
set control_test_inputs [get_ports {ctl_rst_n scan_in[8]}]
set control_test_outputs [get_ports {scan_out[8]}]
set_input_delay {*}$control_outside -max [expr {427 - $control_late}] $control_test_inputs
set_input_delay {*}$control_outside -min [expr {0 - $control_early}] $control_test_inputs
set_output_delay {*}$control_outside -max [expr {427 + $control_late}] $control_test_outputs
set_output_delay {*}$control_outside -min [expr {0 + $control_early}] $control_test_outputs
