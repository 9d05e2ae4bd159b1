# Functional ECO step on a released layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# Load the previous step as the flow's stages load theirs
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc [file rootname $::env(ECO_START_DB)].sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set steps [dict create edit 1 place 2 scan 3 repair 4 route 5]
set step $::env(ECO_STEP)
set step_name eco_[dict get $steps $step]_$step
set block [ord::get_db_block]
set ::eco_touched [dict create]

# Nets whose pins a step changes, for the incremental route
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc destroy_touched_wires {} {
  set destroyed 0
  foreach name [dict keys $::eco_touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO: wires of $destroyed changed nets removed"
}

# The released cells, written by the first step: name -> {master x y}
proc start_cells {} {
  set cells [dict create]
  set stream [open $::env(RESULTS_DIR)/eco_start_cells.txt]
  while {[gets $stream line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  return $cells
}

proc new_cells {start} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start [$inst getName]] && ![[$inst getMaster] isFiller]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_sequential {inst} {
  return [regexp {^(SDF|ICG)} [[$inst getMaster] getName]]
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Arguments of every command of one kind in the edit list
proc edit_list_entries {command} {
  set entries {}
  if {![info exists ::env(ECO_EDITS)] || $::env(ECO_EDITS) eq ""} {
    return $entries
  }
  set stream [open $::env(ECO_EDITS)]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq $command} {
      lappend entries [lrange $line 1 end]
    }
  }
  close $stream
  return $entries
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Worst slack at each corner, in ps
proc slack_figures {} {
  set figures {}
  foreach corner [sta::corners] {
    set name [$corner name]
    lappend figures setup_$name [format %.1f [worst_slack -max -corner $name]] \
      hold_$name [format %.1f [worst_slack -min -corner $name]]
  }
  return $figures
}

source $::env(FLOW_DIR)/common/eco_$step.tcl

# Save the step with its constraints, which name renamed registers by their
# new names, and the nets it changed
set stream [open $::env(RESULTS_DIR)/$step_name.nets w]
foreach name [lsort [dict keys $::eco_touched]] {
  puts $stream $name
}
close $stream
write_sdc -no_timestamp $::env(RESULTS_DIR)/$step_name.sdc
write_db $::env(RESULTS_DIR)/$step_name.odb
puts "ECO: $step_name written, [dict size $::eco_touched] nets changed"
