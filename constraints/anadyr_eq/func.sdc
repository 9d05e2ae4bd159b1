# Anadyr-EQ top, functional mode

set constraints_dir [file dirname [file normalize [info script]]]

set core_period 1000
set register_period 4000
source [file join $constraints_dir clocks.sdc]

# Hold scan_en low: the chains do not shift in this mode
set_case_analysis 0 [get_ports scan_en]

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
