# Top memory budgets, revision B

# Read after srf.sdc, whose memory delays it raises to 555 ps, against the
# same reference register and late offset (srf_port_reference there)
set memory_inputs [get_ports {mem*_in_data* mem*_in_valid mem*_out_credit}]
set memory_outputs [get_ports {mem*_in_credit mem*_out_data* mem*_out_valid}]
set_input_delay {*}$core_outside -max [expr {555 - $core_late}] $memory_inputs
set_output_delay {*}$core_outside -max [expr {555 + $core_late}] $memory_outputs
