# After the power grid

source $::env(FLOW_DIR)/common/checks.tcl
check_macros
check_supply_pins
check_grid -floorplanning

write_def $::env(RESULTS_DIR)/2_floorplan.def
