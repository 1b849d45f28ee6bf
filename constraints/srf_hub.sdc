# Hub functional constraints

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

set outside [at_mean_arrival core_clk]

# Memory and network channels
set channel_inputs [get_ports {mem0_in_data[*] mem0_in_valid mem0_out_credit
                               mem1_in_data[*] mem1_in_valid mem1_out_credit
                               net_in_data[*] net_in_valid net_out_credit}]
set channel_outputs [get_ports {mem0_out_data[*] mem0_out_valid mem0_in_credit
                                mem1_out_data[*] mem1_out_valid mem1_in_credit
                                net_out_data[*] net_out_valid net_in_credit}]
set_input_delay {*}$outside -max 450 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 450 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# Bank lanes
set_input_delay {*}$outside -max 400 [get_ports {lane_out_*}]
set_input_delay {*}$outside -min 0 [get_ports {lane_out_*}]
set_output_delay {*}$outside -max 500 [get_ports {lane_in_* lane_pull[*]}]
set_output_delay {*}$outside -min 0 [get_ports {lane_in_* lane_pull[*]}]

# Start messages, grants and stream ends
set_input_delay {*}$outside -max 500 [get_ports {start_* hub_grant[*]}]
set_input_delay {*}$outside -min 0 [get_ports {start_* hub_grant[*]}]
set_output_delay {*}$outside -max 500 [get_ports {out_done[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_done[*]}]

# Reset and scan
set_input_delay {*}$outside -max 500 [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
