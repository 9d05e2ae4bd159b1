# After the clock tree

source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/hold_classes.tcl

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

# The driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "Clock tree: net [$net getName] has no driver"
}

# The signal pin of an instance in one direction
proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "Clock tree: [$inst getName] has no signal pin of that direction"
}

# Give each memory its own clock buffer beside its clock pins, driven from
# the same net as the nearest leaf buffer of its clock's register tree, so
# that the memory is clocked with the registers around it. Joining a leaf
# net straight would load that leaf, and slow the clock edge at every
# register on it.
set block [ord::get_db_block]
set memories [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend memories $inst_name [list $pin $net_name]
}
set index 0
dict for {inst_name pins} $memories {
  set inst [$block findInst $inst_name]
  set inst_box [$inst getBBox]
  lassign [lindex $pins 0] first_pin net_name
  set first [$inst findITerm $first_pin]
  set box [$first getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]

  set leaves [clock_leaf_nets [$block findNet $net_name]]
  if {[llength $leaves] == 0} {
    error "Clock tree: no register tree below $net_name for $inst_name"
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[[net_driver $leaf] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [[net_driver $best] getInst]
  set parent [[signal_pin $leaf_buffer 0] getNet]

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [signal_pin $buffer 0] connect $parent
  [signal_pin $buffer 1] connect $net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $net
  }

  # Put the buffer just outside the memory's pin edge
  set gap [expr {[$block getDbUnitsPerMicron] * 2}]
  if {$px - [$inst_box xMin] < [$inst_box xMax] - $px} {
    set x [expr {[$inst_box xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$inst_box xMax] + $gap}]
  }
  $buffer setLocation $x $py
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s clocked by %s beside its pins, a sibling of %s (%.1f um away)" \
    $inst_name [$buffer getName] [$leaf_buffer getName] [micron $best_distance]]
  incr index
}
global_connect

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers, then repair timing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_hold_classes $::env(REPORTS_DIR)/4_cts_hold_classes_before.rpt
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
report_hold_classes $::env(REPORTS_DIR)/4_cts_hold_classes.rpt
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/4_cts_hold.rpt
