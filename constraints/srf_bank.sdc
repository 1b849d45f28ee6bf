# Bank functional constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1066.667 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
if {![info exists ::env(SRF_SCAN_FREE)]} {
  # Hold scan_en low, since the functional mode never shifts. The
  # implementation flow leaves it free so that hold repair covers shift too.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays and its setup and hold
# times get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]

set outside [at_mean_arrival core_clk]

# Grant from the arbiter's register
set_input_delay {*}$outside -max 300 [get_ports {grant_*}]
set_input_delay {*}$outside -min 0 [get_ports {grant_*}]

# Start messages and requests
set_input_delay {*}$outside -max 500 [get_ports {start_*}]
set_input_delay {*}$outside -min 0 [get_ports {start_*}]
set_output_delay {*}$outside -max 750 [get_ports {req[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req[*]}]
set_output_delay {*}$outside -max 500 [get_ports {rd_done[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rd_done[*]}]

# Cluster word ports
set_input_delay {*}$outside -max 400 [get_ports {cl_rd_ready[*] cl_wr_data[*] cl_wr_valid[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cl_rd_ready[*] cl_wr_data[*] cl_wr_valid[*]}]
set_output_delay {*}$outside -max 400 [get_ports {cl_rd_data[*] cl_rd_valid[*] cl_wr_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cl_rd_data[*] cl_rd_valid[*] cl_wr_ready[*]}]

# Hub lanes
set_input_delay {*}$outside -max 400 [get_ports {lane_in_* lane_pull[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lane_in_* lane_pull[*]}]
set_output_delay {*}$outside -max 500 [get_ports {lane_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {lane_out_*}]

# Reset and scan
set_input_delay {*}$outside -max 500 [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
