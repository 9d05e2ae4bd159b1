# After detailed routing

source $::env(FLOW_DIR)/common/checks.tcl
check_supply_pins

# Count what the router left: violations in its last report and antenna
# faults, written for the run record; sign-off judges them
set violations 0
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  error "Check: the router wrote no violation report ($report)"
}
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $stream
set summary [open $::env(REPORTS_DIR)/5_route_summary.rpt w]
puts $summary [format "%-12s %d" violations $violations]
puts $summary [format "%-12s %d" antenna_nets [check_antennas]]
close $summary
puts "Routed: $violations violations left by the router"
