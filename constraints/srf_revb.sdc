# Top memory budgets, revision B

# Read after srf.sdc, whose memory delays it raises to 555 ps
set core_outside [at_mean_arrival core_clk]
set memory_inputs [get_ports {mem*_in_data* mem*_in_valid mem*_out_credit}]
set memory_outputs [get_ports {mem*_in_credit mem*_out_data* mem*_out_valid}]
set_input_delay {*}$core_outside -max 555 $memory_inputs
set_output_delay {*}$core_outside -max 555 $memory_outputs
