# ECO step: placement of the new cells

set start [start_cells]
set cells [new_cells $start]
puts "ECO: [llength $cells] new cells to place"

# Nets that pull a new cell: those on its data pins. Clock pins and scan
# pins are hung on their trees and chains after placement.
set pulls [dict create]
foreach inst $cells {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend nets $net
    }
  }
  dict set pulls $inst $nets
}

# Seed each new cell at the weighted mean of the placed pins on its nets,
# each net pulling as much as one connection: its other pins share a weight
# of one, so that a reset or enable net counts no more than a data net.
# Repeat until no seed moves by a site, so that cells that meet only other
# new cells follow them.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set seeded [dict create]
for {set round 0} {$round < [llength $cells]} {incr round} {
  set largest 0
  foreach inst $cells {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach net [dict get $pulls $inst] {
      set points {}
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && ([dict exists $seeded $other] || ([$other isPlaced] && ![dict exists $pulls $other]))} {
          lappend points [inst_center $other]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      foreach point $points {
        set share [expr {1.0 / [llength $points]}]
        set sum_x [expr {$sum_x + $share * [lindex $point 0]}]
        set sum_y [expr {$sum_y + $share * [lindex $point 1]}]
        set weight [expr {$weight + $share}]
      }
    }
    if {$weight == 0} {
      set largest [expr {max($largest, $site)}]
      continue
    }
    set master [$inst getMaster]
    set location [list [expr {round($sum_x / $weight) - [$master getWidth] / 2}] \
      [expr {round($sum_y / $weight) - [$master getHeight] / 2}]]
    if {[dict exists $seeded $inst]} {
      set largest [expr {max($largest, [distance $location [$inst getLocation]])}]
    } else {
      set largest [expr {max($largest, $site)}]
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict set seeded $inst 1
  }
  if {$largest < $site} {
    break
  }
}
puts "ECO: seeds settled after [expr {$round + 1}] rounds"
set lost {}
foreach inst $cells {
  if {![dict exists $seeded $inst]} {
    lappend lost [$inst getName]
  }
}
if {[llength $lost] > 0} {
  error "ECO: [llength $lost] new cells meet no placed pin, such as [lrange $lost 0 4]"
}
set seeds [dict create]
foreach inst $cells {
  dict set seeds $inst [$inst getLocation]
}

# Legalize the new cells with every released cell locked
proc legalize_alone {cells} {
  set movable [dict create]
  foreach inst $cells {
    dict set movable $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $movable $inst] && [$inst getPlacementStatus] eq "PLACED"} {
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
}
if {[llength $cells] > 0} {
  legalize_alone $cells
}

# Report how far legalization took the new cells from their seeds
set total 0
set largest 0
foreach inst $cells {
  set moved [distance [dict get $seeds $inst] [$inst getLocation]]
  set total [expr {$total + $moved}]
  set largest [expr {max($largest, $moved)}]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set figures [layout_figures]
puts [format "ECO: %d new cells placed, %.2f um from their seeds on average, %.2f um at most; utilization %.1f%%" \
  [llength $cells] [micron [expr {$total / max(1, [llength $cells])}]] [micron $largest] [dict get $figures utilization]]

# Join each data input of a new cell to the nearest copy of its released
# net: the net itself or a net that the released layout buffered it into.
# Loads then spread over the buffers that the flow built for them, and a
# reset or select net that the new logic reads gains no load at its root.
proc net_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [inst_center [$iterm getInst]]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list "" [pin_center [lindex [$bterm getBPins] 0]]]
  }
  return ""
}

proc buffered_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[signal_output $inst] getNet]
        if {$output ne "NULL" && [$output getSigType] eq "SIGNAL" && [llength [$output getBTerms]] == 0} {
          lappend copies $output
          lappend queue $output
        }
      }
    }
  }
  return $copies
}

set moved 0
foreach inst $cells {
  set here [inst_center $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
        || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set driver [net_driver_place $net]
    if {$driver eq "" || ([lindex $driver 0] ne "" && ![dict exists $start [[lindex $driver 0] getName]])} {
      continue
    }
    set best $net
    set best_distance [distance $here [lindex $driver 1]]
    foreach copy [lrange [buffered_copies $net] 1 end] {
      set gap [distance $here [lindex [net_driver_place $copy] 1]]
      if {$gap < $best_distance} {
        set best $copy
        set best_distance $gap
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      touch $net
      touch $best
      incr moved
    }
  }
}
puts "ECO: $moved inputs of new cells joined to a nearer buffered copy of their net"

# Leaf nets below a clock root: nets reached through the tree's buffers
# that clock at least one flop or clock gate
proc clock_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[signal_output $inst] getNet]
      } elseif {[is_sequential $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each listed clock pin on the clock net of the nearest released cell
# of its kind below the same root: a flop on a leaf, a clock gate where the
# tree feeds the released gates, so that either is clocked at the depth of
# its neighbours
set clock_pins [edit_list_entries eco_clock]
set sinks_by_root [dict create]
foreach entry $clock_pins {
  lassign $entry inst_name pin root_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $inst_name for its clock"
  }
  if {![dict exists $sinks_by_root $root_name]} {
    set sinks {}
    foreach leaf [clock_leaf_nets [$block findNet $root_name]] {
      foreach iterm [$leaf getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $start [$sink getName]] && [is_sequential $sink]} {
          lappend sinks [list $leaf [is_flop $sink] {*}[inst_center $sink]]
        }
      }
    }
    dict set sinks_by_root $root_name $sinks
  }
  # A cell of the other kind serves only where none of the same kind hangs below the root
  set best ""
  set here [inst_center $inst]
  foreach sink [dict get $sinks_by_root $root_name] {
    set penalty [expr {[lindex $sink 1] == [is_flop $inst] ? 0 : 1 << 40}]
    set gap [expr {[distance $here [lrange $sink 2 3]] + $penalty}]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list [lindex $sink 0] $gap]
    }
  }
  if {$best eq ""} {
    continue
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [lindex $best 0]
  touch [lindex $best 0]
}
puts "ECO: [llength $clock_pins] clock pins hung on their tree"

# Give each new clock gate its leaf buffers as the released tree has them:
# no more sinks on a buffer than the fullest released leaf, which also gives
# the buffer's master
set leaf_limit 0
set leaf_master ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[dict exists $start [[$iterm getInst] getName]] && [is_flop [$iterm getInst]]} {
      incr flops
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && $flops > $leaf_limit} {
    set leaf_limit $flops
    set leaf_master [$driver getMaster]
  }
}
set buffers {}
foreach gate $cells {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[inst_center [$iterm getInst]]]
    }
  }
  set sinks [lsort -integer -index 1 $sinks]
  set groups [expr {([llength $sinks] + $leaf_limit - 1) / $leaf_limit}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * [llength $sinks] / $groups}] [expr {($group + 1) * [llength $sinks] / $groups - 1}]]
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_eco_${group}_[$gate getName]"]
    set leaf [odb::dbNet_create $block "clknet_eco_${group}_[$gate getName]"]
    $leaf setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $leaf
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    [$buffer findITerm A] connect $gated
    [signal_output $buffer] connect $leaf
    $buffer setLocation [expr {$sum_x / [llength $members] - [$leaf_master getWidth] / 2}] \
      [expr {$sum_y / [llength $members] - [$leaf_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    touch $leaf
    touch $gated
  }
}
global_connect

# Legalize the leaf buffers with every other cell locked
if {[llength $buffers] > 0} {
  puts "ECO: [llength $buffers] leaf buffers ([$leaf_master getName], up to $leaf_limit flops each) for the new clock gates"
  legalize_alone $buffers
}
destroy_touched_wires
