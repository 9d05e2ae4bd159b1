# ECO step: netlist edits

remove_fillers

# Keep the released cells for the later steps, under the names that the
# edits give them
set ::eco_start [dict create]
foreach inst [$block getInsts] {
  dict set ::eco_start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "ECO: [dict size $::eco_start] released cells without fill"

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name"
  }
  return $inst
}

proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name for $name"
  }
  if {[odb::dbInst_create [ord::get_db_block] $master $name] eq "NULL"} {
    error "ECO: cell $name exists"
  }
}

proc eco_net {name} {
  if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
    error "ECO: net $name exists"
  }
}

proc eco_pin {inst_name pin net_name} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  set net [[ord::get_db_block] findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "ECO: cannot connect $inst_name/$pin to $net_name"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Clock pins go on the root of their tree until the new cells are placed
proc eco_clock {inst_name pin root} {
  eco_pin $inst_name $pin $root
}

proc eco_scan_enable {inst_name pin} {
  eco_pin $inst_name $pin [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]
}

# Remove a cell whose outputs reach only cells that the list removes too,
# and the nets that it leaves empty
proc eco_remove {name} {
  set inst [eco_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && ![dict exists $::eco_removals [[$other getInst] getName]]} {
          error "ECO: $name is to be removed, but [$net getName] still reaches [[$other getInst] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        error "ECO: $name is to be removed, but [$net getName] is a port"
      }
    }
    lappend nets $net
    touch $net
  }
  odb::dbInst_destroy $inst
  dict unset ::eco_start $name
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::eco_touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}

proc eco_rename {name new_name} {
  [eco_inst $name] rename $new_name
  dict set ::eco_start $new_name [dict get $::eco_start $name]
  dict unset ::eco_start $name
}

if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  set ::eco_removals [dict create]
  foreach entry [edit_list_entries eco_remove] {
    dict set ::eco_removals [lindex $entry 0] 1
  }
  set before [llength [$block getInsts]]
  source $::env(ECO_EDITS)
  puts "ECO: edit list $::env(ECO_EDITS) applied, [expr {[llength [$block getInsts]] - $before}] cells more"

  # Swap the new flops for scan flops, as after the floorplan; every
  # released flop is a scan flop already
  source $::env(FLOW_DIR)/common/scan_swap.tcl
  foreach inst [new_cells $::eco_start] {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  global_connect
}

set stream [open $::env(RESULTS_DIR)/eco_start_cells.txt w]
dict for {name cell} $::eco_start {
  puts $stream [list $name {*}$cell]
}
close $stream
destroy_touched_wires
