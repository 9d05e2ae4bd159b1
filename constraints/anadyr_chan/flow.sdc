# Estimator partition, layout flow

set constraints_dir [file dirname [file normalize [info script]]]

set core_period 1000
source [file join $constraints_dir clocks.sdc]

source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir derates.sdc]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

source [file join $constraints_dir stream.sdc]
source [file join $constraints_dir control.sdc]
source [file join $constraints_dir scan.sdc]

# Leave scan_en free and time it like the chain inputs, so that placement and repair see the shift paths and
# build a buffer tree for the enable. Sign-off holds it by case analysis in each mode instead.
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
