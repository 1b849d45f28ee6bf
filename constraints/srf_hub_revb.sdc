# Hub memory budgets, revision B

# Read after srf_hub.sdc. The top's 555 ps plus its port buffer ring's 23 ps.
set outside [at_mean_arrival core_clk]
set memory_inputs [get_ports {mem0_in_data[*] mem0_in_valid mem0_out_credit
                              mem1_in_data[*] mem1_in_valid mem1_out_credit}]
set memory_outputs [get_ports {mem0_out_data[*] mem0_out_valid mem0_in_credit
                               mem1_out_data[*] mem1_out_valid mem1_in_credit}]
set_input_delay {*}$outside -max 578 $memory_inputs
set_output_delay {*}$outside -max 578 $memory_outputs
