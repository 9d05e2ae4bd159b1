# Register port and interrupt

set register_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata*}]

set_input_delay {*}$register_outside -max 2000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

set_output_delay {*}$register_outside -max 500 [get_ports done_irq]
set_output_delay {*}$register_outside -min 0 [get_ports done_irq]
