# After the final report: the routed figures with the extracted parasitics

source $::env(FLOW_DIR)/common/checks.tcl
check_supply_pins

set figures [layout_figures]
set summary [open $::env(REPORTS_DIR)/6_final_summary.rpt w]
dict for {name value} $figures {
  puts $summary [format "%-12s %.3f" $name $value]
}
foreach corner [sta::corners] {
  set name [$corner name]
  puts $summary [format "%-12s %.1f" setup_wns_$name [worst_slack -max -corner $name]]
  puts $summary [format "%-12s %.1f" hold_wns_$name [worst_slack -min -corner $name]]
}
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_final_hold.rpt
