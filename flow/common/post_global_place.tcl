# After global placement

# A netlist that comes stitched keeps its chains, and the report of the
# revision that stitched them describes them
if {[info exists ::env(SCAN_CHAIN_REFERENCE)] && $::env(SCAN_CHAIN_REFERENCE) ne ""} {
  puts "Scan chains kept as stitched; report from $::env(SCAN_CHAIN_REFERENCE)"
  file copy -force $::env(SCAN_CHAIN_REFERENCE) $::env(REPORTS_DIR)/scan_chains.rpt
} else {
  source $::env(FLOW_DIR)/common/scan_stitch.tcl
}

source $::env(FLOW_DIR)/common/checks.tcl
check_unconstrained $::env(REPORTS_DIR)/3_3_unconstrained.rpt
check_supply_pins

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
