# Control bus, snapshot bus and reset

# The spine slice under the partition registers the other end, and takes half the cycle
set spine_budget 500

set spine_inputs [get_ports {rst_n ctl_valid ctl_write ctl_addr* ctl_wdata* snap_req snap_addr*}]
set spine_outputs [get_ports {ctl_rvalid ctl_rdata* ctl_done snap_rvalid snap_rdata*}]

set_input_delay {*}$core_outside -max $spine_budget $spine_inputs
set_input_delay {*}$core_outside -min 0 $spine_inputs
set_output_delay {*}$core_outside -max $spine_budget $spine_outputs
set_output_delay {*}$core_outside -min 0 $spine_outputs
