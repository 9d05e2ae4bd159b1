# Scan chains

# A chain link at the top runs from one partition's last flop to the next one's first flop, so the cycle is shared by
# two partitions and the wire between them. Each side keeps 370 ps of the cycle and sees the rest as outside.
set scan_budget 600

set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
