# Register crossing and reset inputs

set crossing_bound 1000

# Bound every path between the two clocks to one core period and drop its hold check. The request and acknowledge
# levels pass two-flop synchronizers, and the address, data and read data are held until the synchronized level is
# seen, so a bound of one core period keeps the bundle settled before it is sampled.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Bound the reset pins to one core period and drop their hold check. Each pin is asynchronous and reaches only the
# first stages of two-flop synchronizers, one in each clock domain.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
