# Scan chains

# The chain ports are timed in both modes, so the budget is one that also holds at the core clock
set scan_budget 300

# Chains 0 to 7 run on the core clock
set core_chain_inputs [get_ports {scan_in[7:0]}]
set core_chain_outputs [get_ports {scan_out[7:0]}]

set_input_delay {*}$core_outside -max $scan_budget $core_chain_inputs
set_input_delay {*}$core_outside -min 0 $core_chain_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs

# Chain 8 runs on the register clock
set_input_delay {*}$register_outside -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_outside -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[8]}]
