# Duqm-SRF top level, scan shift mode

# Units are ps and fF, as in the ASAP7 Liberty.

# Create the shift clocks
# Both clock ports run at 100 MHz in shift and stay in one timing group.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Leave scan_en free
# scan_en stays at 1 for the whole shift and at 0 in capture. Left free, as in the partitions' shift
# constraints, both the shift paths and the capture paths are timed at the shift clock, and so is the
# scan-enable tree from the scan_en port to every scan flop, clock gate and partition.

source /opt/signoff/sdc.tcl

# Budget the core clock ports
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {cl*_rd_ready* cl*_wr_data* cl*_wr_valid* cmd_data* cmd_valid mem*_in_data* mem*_in_valid mem*_out_credit net_in_data* net_in_valid net_out_credit core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {cl*_rd_data* cl*_rd_valid* cl*_wr_ready* cmd_ready cmd_busy* mem*_in_credit mem*_out_data* mem*_out_valid net_in_credit net_out_data* net_out_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Budget the control clock ports
set control_outside [at_mean_arrival ctl_clk]
set control_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready ctl_rst_n scan_in[8]}]
set control_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid scan_out[8]}]
set_input_delay {*}$control_outside -max 3000 $control_inputs
set_input_delay {*}$control_outside -min 0 $control_inputs
set_output_delay {*}$control_outside -max 3000 $control_outputs
set_output_delay {*}$control_outside -min 0 $control_outputs
