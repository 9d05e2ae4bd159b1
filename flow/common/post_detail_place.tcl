# After detailed placement

source $::env(FLOW_DIR)/common/checks.tcl
check_supply_pins
check_grid

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# Write the placed figures
set figures [layout_figures]
set summary [open $::env(REPORTS_DIR)/3_place_summary.rpt w]
dict for {name value} $figures {
  puts $summary [format "%-12s %.3f" $name $value]
}
puts $summary [format "%-12s %.1f" setup_wns [sta::worst_slack -max]]
puts $summary [format "%-12s %.1f" setup_tns [sta::total_negative_slack -max]]
puts $summary [format "%-12s %.1f" hold_wns [sta::worst_slack -min]]
close $summary
puts "Placed: [dict get $figures cells] cells, utilization [format %.1f [dict get $figures utilization]]%"
