# Sample streams

set stream_inputs [get_ports {smp*_valid smp*_data*}]
set stream_outputs [get_ports smp*_ready]

set_input_delay {*}$core_outside -max 400 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 400 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
