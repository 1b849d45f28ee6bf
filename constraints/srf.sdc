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

# Budget the core clock interfaces
set core_outside [at_mean_arrival core_clk]

# Budget the cluster word ports
set cluster_inputs [get_ports {cl*_rd_ready* cl*_wr_data* cl*_wr_valid*}]
set cluster_outputs [get_ports {cl*_rd_data* cl*_rd_valid* cl*_wr_ready*}]
set_input_delay {*}$core_outside -max 373 $cluster_inputs
set_input_delay {*}$core_outside -min 0 $cluster_inputs
set_output_delay {*}$core_outside -max 373 $cluster_outputs
set_output_delay {*}$core_outside -min 0 $cluster_outputs

# Budget the command port
set command_inputs [get_ports {cmd_data* cmd_valid}]
set command_outputs [get_ports {cmd_ready cmd_busy*}]
set_input_delay {*}$core_outside -max 427 $command_inputs
set_input_delay {*}$core_outside -min 0 $command_inputs
set_output_delay {*}$core_outside -max 427 $command_outputs
set_output_delay {*}$core_outside -min 0 $command_outputs

# Budget the memory channels
set memory_inputs [get_ports {mem*_in_data* mem*_in_valid mem*_out_credit}]
set memory_outputs [get_ports {mem*_in_credit mem*_out_data* mem*_out_valid}]
set_input_delay {*}$core_outside -max 427 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 427 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# Budget the network channel
set network_inputs [get_ports {net_in_data* net_in_valid net_out_credit}]
set network_outputs [get_ports {net_in_credit net_out_data* net_out_valid}]
set_input_delay {*}$core_outside -max 480 $network_inputs
set_input_delay {*}$core_outside -min 0 $network_inputs
set_output_delay {*}$core_outside -max 480 $network_outputs
set_output_delay {*}$core_outside -min 0 $network_outputs

# Budget the core reset and the core scan chains
set core_test_inputs [get_ports {core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 427 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 427 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs

# Give scan_en a hold budget only, as in the shift mode. Held at 0, it times nothing in this mode; the
# implementation flow, which leaves it free, repairs its hold with it. Its setup is timed in the shift
# mode, at the shift period.
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Budget the control clock interfaces
set control_outside [at_mean_arrival ctl_clk]

# Budget AXI4-Lite
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$control_outside -max 1067 $axi_inputs
set_input_delay {*}$control_outside -min 0 $axi_inputs
set_output_delay {*}$control_outside -max 1067 $axi_outputs
set_output_delay {*}$control_outside -min 0 $axi_outputs

# Budget the control reset and the control scan chain
set control_test_inputs [get_ports {ctl_rst_n scan_in[8]}]
set control_test_outputs [get_ports {scan_out[8]}]
set_input_delay {*}$control_outside -max 427 $control_test_inputs
set_input_delay {*}$control_outside -min 0 $control_test_inputs
set_output_delay {*}$control_outside -max 427 $control_test_outputs
set_output_delay {*}$control_outside -min 0 $control_test_outputs
