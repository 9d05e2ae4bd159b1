# After the clock tree

source $::env(FLOW_DIR)/common/checks.tcl

# The leaf nets of the tree below a root net: nets reached through the
# tree's buffers and inverters that clock at least one register
proc clock_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[$master isSequential]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The driver's location of a net, in database units
proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "Clock tree: net [$net getName] has no driver"
}

# Join each memory clock pin to the nearest leaf net of its clock's
# register tree, so that the memory is clocked with the registers around it
set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set root [$block findNet $net_name]
  set leaves [clock_leaf_nets $root]
  if {[llength $leaves] == 0} {
    error "Clock tree: no register tree below $net_name for $inst_name/$pin"
  }
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [net_driver_location $leaf] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "Clock tree: %s/%s joins %s, driver %.1f um away" $inst_name $pin [$best getName] [micron $best_distance]]
}

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers, then repair timing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/4_cts.def
set summary [open $::env(REPORTS_DIR)/4_cts_summary.rpt w]
puts $summary [format "%-12s %.1f" setup_wns [sta::worst_slack -max]]
puts $summary [format "%-12s %.1f" setup_tns [sta::total_negative_slack -max]]
puts $summary [format "%-12s %.1f" hold_wns [sta::worst_slack -min]]
close $summary
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/4_cts_hold.rpt
