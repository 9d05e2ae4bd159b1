# After global placement

source $::env(FLOW_DIR)/common/scan_stitch.tcl

source $::env(FLOW_DIR)/common/checks.tcl
check_unconstrained $::env(REPORTS_DIR)/3_3_unconstrained.rpt
check_supply_pins

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
