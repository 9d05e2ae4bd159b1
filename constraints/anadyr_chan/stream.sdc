# Sample stream

# The top's 400 ps budget plus 50 ps for its port buffer and the short wire to the north edge
set stream_budget 450

set stream_inputs [get_ports {smp_valid smp_data*}]

set_input_delay {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports smp_ready]
