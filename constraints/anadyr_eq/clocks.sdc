# Top-level clocks

# Create the core and register clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# Core clock margins
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register clock margins
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]
