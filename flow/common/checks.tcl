# Stage checks

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Fail on a data pin or output that no constraint times. The timer also
# lists endpoints whose hold check an exception drops on purpose (reset and
# crossing bounds), so only those without a timed setup path count.
proc check_unconstrained {report_file} {
  check_setup -verbose -unconstrained_endpoints > $report_file
  set stream [open $report_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set listed 0
  set untimed {}
  foreach line $lines {
    if {[regexp {There (are|is) ([0-9]+) unconstrained endpoint} $line -> verb count]} {
      set listed $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        set object [get_ports -quiet $name]
      }
      if {$object eq "" || [llength [find_timing_paths -to $object -path_delay max]] == 0} {
        lappend untimed $name
      }
    } elseif {[string trim $line] ne ""} {
      error "Check: unreadable line in $report_file: $line"
    }
  }
  if {[llength $untimed] > 0} {
    error "Check: [llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4], listed in $report_file"
  }
  puts "Check: every endpoint is constrained ($listed with a setup bound alone)"
}

# Fail on a macro that is unplaced, outside the die, off the grid, turned
# other than its setting says, or overlapping another macro
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set orientations [dict create {*}[string map {: " "} $::env(MACRO_ORIENTATIONS)]]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {![dict exists $orientations $master]} {
      lappend faults "$name: no orientation set for $master"
    } elseif {[dict get $orientations $master] ne [$inst getOrient]} {
      lappend faults "$name is [$inst getOrient], not [dict get $orientations $master]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "Check: illegal macro placement: [join $faults {; }]"
  }
  puts "Check: [llength $macros] macros placed legally"
}

# Fail on a supply pin left open
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "Check: [llength $open] unconnected supply pins, such as [lrange $open 0 4]"
  }
  puts "Check: every supply pin is connected"
}

# Fail on a grid that does not reach every placed supply pin
proc check_grid {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "Check: the grid is connected"
}

# Area figures: standard cells with taps, without fill and decap
proc layout_figures {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  return [dict create cells $cells cell_area $cell_area macro_area $macro_area core_area $core_area utilization $utilization]
}
