# Anadyr-EQ top, layout flow

set constraints_dir [file dirname [file normalize [info script]]]

set core_period 1000
set register_period 4000
source [file join $constraints_dir clocks.sdc]

source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir derates.sdc]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

source [file join $constraints_dir stream.sdc]
source [file join $constraints_dir register_port.sdc]
source [file join $constraints_dir scan.sdc]
source [file join $constraints_dir crossing.sdc]

# Leave scan_en free and time it on the core clock like the chain inputs, so that placement and repair see the
# shift paths and build a buffer tree for the enable. Sign-off holds it by case analysis in each mode instead.
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Time scan_en into the register domain's chain on that domain's clock, and take its core clock timing off those
# flops. Otherwise the enable counts as a crossing and its chain budget and the crossing bound add up on one path.
set_input_delay {*}$register_outside -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$register_outside -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
