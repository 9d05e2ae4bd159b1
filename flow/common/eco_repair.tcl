# ECO step: incremental global route and timing repair

set start [start_cells]
set_propagated_clock [all_clocks]

# Route the nets that the earlier steps changed; reconnecting a pin of each
# inside the session marks it for the router
set changed {}
set changed_names {}
foreach file $::env(ECO_NETS) {
  set stream [open $file]
  while {[gets $stream name] >= 0} {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
      lappend changed $net
      lappend changed_names $name
    }
  }
  close $stream
}
global_route -start_incremental
foreach net $changed {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
puts "ECO: [llength $changed] changed nets routed globally"
estimate_parasitics -global_routing
set before [slack_figures]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_repair_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_repair_hold_before.rpt

# Pins of every net and place and master of every cell, to find what repair changes
proc layout_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
set state [layout_state]

# Nets of the pins that break a slew, load or fanout limit, by the names
# that the timer prints
proc limit_violations {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set nets [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      set pattern [string map {[ \\[ ] \\]} $name]
      set pin [get_pins -quiet $pattern]
      set net [expr {$pin eq "" ? [get_nets -quiet -of_objects [get_ports -quiet $pattern]] : [get_nets -quiet -of_objects $pin]}]
      if {$net eq ""} {
        error "ECO: no net for $name in $file"
      }
      dict set nets [get_full_name $net] 1
    }
  }
  close $stream
  return [dict keys $nets]
}

# Repair limits only where the ECO broke them: the released layout keeps a
# few slew misses by the global-route estimate that sign-off does not see,
# and a repair of those would change released cells for nothing
set printed [lmap name $changed_names {string map {\\[ [ \\] ]} $name}]
set broken {}
foreach name [limit_violations $::env(REPORTS_DIR)/eco_limits_before.rpt] {
  if {[lsearch -exact $printed $name] >= 0} {
    lappend broken $name
  }
}
puts "ECO: [llength $broken] changed nets break a slew, load or fanout limit"

# Repair with the released flow's margins and settings, inside a session of
# the router so that it routes what repair touches
global_route -start_incremental
if {[llength $broken] > 0} {
  # Keep the released cells and their other nets as they are, so that the
  # repair takes on the broken nets and their drivers alone
  set open [dict create]
  foreach name $broken {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    dict set open $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set open [$iterm getInst] 1
      }
    }
  }
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![dict exists $open $inst] && ![$inst isDoNotTouch]} {
      lappend kept $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![dict exists $open $net] && ![$net isDoNotTouch]} {
          lappend kept $net
        }
      }
    }
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  repair_design_helper
  foreach object $kept {
    $object setDoNotTouch 0
  }
}
repair_timing_helper {*}[env_var_or_empty ECO_REPAIR_ARGS]

# Legalize new and resized cells with the rest locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repair.rpt

# Drop the wires of nets whose pins repair changed or moved
set repaired 0
dict for {name pins} [layout_state] {
  if {![dict exists $state $name] || [dict get $state $name] ne $pins} {
    touch [$block findNet $name]
    incr repaired
  }
}
puts "ECO: repair changed the pins of $repaired nets"
destroy_touched_wires

estimate_parasitics -global_routing
set after [slack_figures]
set still 0
foreach name [limit_violations $::env(REPORTS_DIR)/eco_limits.rpt] {
  incr still [expr {[lsearch -exact $printed $name] >= 0}]
}
puts "ECO: $still changed nets break a slew, load or fanout limit after repair"

set summary [open $::env(REPORTS_DIR)/eco_repair.rpt w]
puts $summary [format "%-14s %10s %10s" figure before after]
foreach {name value} $before {
  puts $summary [format "%-14s %10s %10s" $name $value [dict get $after $name]]
}
set figures [layout_figures]
puts $summary [format "%-14s %10d %10d" limit_nets [llength $broken] $still]
puts $summary [format "%-14s %10.1f" utilization [dict get $figures utilization]]
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_repair_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_repair_hold.rpt
puts "ECO: slack before repair $before, after $after"
