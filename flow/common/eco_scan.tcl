# ECO step: scan enable and scan chain of the new cells

set start [start_cells]
set cells [new_cells $start]

# Join each scan enable of a new cell to the enable net of the nearest
# released cell of its kind. A clock gate's test enable has a gating check
# against the gate's early clock, which the released gates' enable nets are
# repaired for and the flops' deeper nets are not.
set scan_enable_pins [edit_list_entries eco_scan_enable]
set enables {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [is_sequential $inst]} {
    lappend enables [list [[$inst findITerm SE] getNet] [is_flop $inst] {*}[inst_center $inst]]
  }
}
foreach inst $cells {
  if {[is_flop $inst]} {
    lappend scan_enable_pins [list [$inst getName] SE]
  }
}
foreach entry $scan_enable_pins {
  lassign $entry inst_name pin
  set inst [$block findInst $inst_name]
  set here [inst_center $inst]
  set best ""
  foreach enable $enables {
    set penalty [expr {[lindex $enable 1] == [is_flop $inst] ? 0 : 1 << 40}]
    set gap [expr {[distance $here [lrange $enable 2 3]] + $penalty}]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list [lindex $enable 0] $gap]
    }
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [lindex $best 0]
  touch [lindex $best 0]
}
puts "ECO: [llength $scan_enable_pins] scan enables joined to the enable tree"

# The next element of chain k after a net: a flop whose scan input the net
# reaches through buffers, delay cells and the inverter pairs of repair, a
# partition whose scan input it reaches, or "end" at the chain's scan output
proc chain_next {start chain} {
  set found {}
  set queue [list $start]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found end
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $inst] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$chain\]"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[signal_output $inst] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "ECO: chain $chain has [llength $found] successors after [$start getName]"
  }
  return [lindex $found 0]
}

# The clock port that reaches a clock pin through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The flops of chain k in order, each with the place that its link comes
# from: the scan input port, the flop before it, or the scan output of the
# partition that the chain runs through
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set from [pin_center [lindex [$port getBPins] 0]]
  set flops {}
  set seen [dict create]
  while {[set next [chain_next $net $chain]] ne "end"} {
    if {[dict exists $seen $next]} {
      error "ECO: chain $chain runs through [$next getName] twice"
    }
    dict set seen $next 1
    if {[[$next getMaster] isBlock]} {
      set output [$next findITerm "scan_out\[$chain\]"]
      set net [$output getNet]
      set from [pin_center $output]
      continue
    }
    lappend flops [list $next $from]
    set net [[$next findITerm QN] getNet]
    set from [inst_center $next]
  }
  return $flops
}

# Stitch each new flop in ahead of the released or new flop where its detour
# is shortest; the order of the rest stays. A new synchronizer's first stage
# stops the step, because it must stay directly ahead of its second stage.
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set chains {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  lappend chains [chain_flops $chain]
}
set detour 0
foreach name [lsort [lmap inst $cells {$inst getName}]] {
  set inst [$block findInst $name]
  if {![is_flop $inst]} {
    continue
  }
  foreach pattern $::env(SCAN_SYNC_FIRST) {
    if {[string match $pattern $name]} {
      error "ECO: new flop $name is a synchronizer's first stage"
    }
  }
  set domain [clock_port [$inst findITerm CLK]]
  set here [inst_center $inst]
  set best ""
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    if {[lindex $chain_clocks $chain] ne $domain} {
      continue
    }
    set index 0
    foreach entry [lindex $chains $chain] {
      lassign $entry flop from
      set next [inst_center $flop]
      set cost [expr {[distance $from $here] + [distance $here $next] - [distance $from $next]}]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $chain $index $cost]
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "ECO: no chain on clock '$domain' for $name"
  }
  lassign $best chain index cost
  lassign [lindex $chains $chain $index] next from
  set next_si [$next findITerm SI]
  set link [$next_si getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
    [$inst findITerm QN] connect $output
  }
  touch [[$inst findITerm SI] getNet]
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  $next_si disconnect
  $next_si connect $output
  touch $link
  touch $output
  set flops [lreplace [lindex $chains $chain] $index $index [list $inst $from] [list $next $here]]
  lset chains $chain $flops
  set detour [expr {$detour + $cost}]
}

# Write the chains as the stitcher's report does, from the stitched netlist
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain clock flops first last"
set stitched 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set flops [chain_flops $chain]
  puts $report "$chain [lindex $chain_clocks $chain] [llength $flops] [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]"
  incr stitched [llength $flops]
}
close $report
set flop_count 0
foreach inst [$block getInsts] {
  incr flop_count [is_flop $inst]
}
if {$stitched != $flop_count} {
  error "ECO: $stitched flops on the chains, but the block has $flop_count scan flops"
}
puts [format "ECO: every one of %d scan flops on a chain, %.1f um of detour for the new flops" $flop_count [micron $detour]]

destroy_touched_wires
