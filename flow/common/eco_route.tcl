# ECO step: detailed route and fill

set_propagated_clock [all_clocks]

# Route with the released flow's settings; wires that are sound stay
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$arguments

# Repair antennas as the released flow does after its detailed route
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$arguments
    incr rounds
  }
}
source $::env(FLOW_DIR)/common/post_route.tcl
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
