# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
global buffer_master buffer_in buffer_out
set buffer_master [$db findMaster [lindex $::env(SCAN_PORT_BUFFER) 0]]
set buffer_in [lindex $::env(SCAN_PORT_BUFFER) 1]
set buffer_out [lindex $::env(SCAN_PORT_BUFFER) 2]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Whether a net is driven by a hardened block, through buffers, delay cells
# and inverters
proc driven_by_block {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
      return 0
    }
    set net [[lindex [net_loads_of_inst [$driver getInst]] 0] getNet]
  }
  return 0
}

proc net_loads_of_inst {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc remove_if_unused_tie {net} {
  if {$net eq "NULL" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

proc add_buffer {name input_net output_net x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  [$buffer findITerm $::buffer_in] connect $input_net
  [$buffer findITerm $::buffer_out] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Order units {unit x y} along a loop: out along one half, back along the other
proc loop_order {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set across [expr {$height >= $width ? 1 : 2}]
  set along [expr {3 - $across}]
  set items [lsort -integer -index $across $items]
  set half [expr {[llength $items] / 2}]
  set first [lsort -integer -increasing -index $along [lrange $items 0 [expr {$half - 1}]]]
  set second [lsort -integer -decreasing -index $along [lrange $items $half end]]
  return [lmap item [concat $first $second] {lindex $item 0}]
}

# Sort the scan flops by the clock port that reaches them
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
}
if {[dict exists $domains ""]} {
  error "Scan flops with no clock port: [llength [dict get $domains {}]]"
}

# Keep each synchronizer's first stage directly ahead of its second stage
set second_stage [dict create]
foreach pattern $::env(SCAN_SYNC_FIRST) {
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    set follower ""
    foreach load [net_loads $net] {
      set load_inst [$load getInst]
      if {[string match INV* [[$load_inst getMaster] getName]]} {
        foreach inner [net_loads [[$load_inst findITerm Y] getNet]] {
          if {[[$inner getMTerm] getName] eq "D"} {
            set follower [$inner getInst]
          }
        }
      } elseif {[[$load getMTerm] getName] eq "D"} {
        set follower $load_inst
      }
    }
    if {$follower eq ""} {
      error "Synchronizer [$inst getName] has no second stage"
    }
    dict set second_stage $inst $follower
  }
}
puts "Scan stitch: [dict size $second_stage] synchronizer first stages kept ahead of their second stage"

# Check the chain list against the clock ports found
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
foreach domain [dict keys $domains] {
  if {[lsearch -exact $chain_clocks $domain] < 0} {
    error "Scan flops on clock $domain, which has no chain"
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain clock flops first last"

dict for {domain flops} $domains {
  # Make units: single flops, or synchronizer pairs
  set followers [dict values $second_stage]
  set units {}
  foreach inst $flops {
    if {[lsearch -exact $followers $inst] >= 0} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend unit [dict get $second_stage $inst]
    }
    lappend units [list $unit {*}[inst_center $inst]]
  }

  # Give each chain of this clock a stripe, west to east by its input pin
  set chains {}
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    if {[lindex $chain_clocks $chain] eq $domain} {
      set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
      lappend chains [list $chain [$pin_box xMin]]
    }
  }
  set chains [lsort -integer -index 1 $chains]
  set units [lsort -integer -index 1 $units]
  set count [llength $chains]
  set total [llength $units]

  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set chain [lindex $chains $stripe 0]
    set begin [expr {$stripe * $total / $count}]
    set end [expr {($stripe + 1) * $total / $count - 1}]
    set order {}
    foreach unit [loop_order [lrange $units $begin $end]] {
      lappend order {*}$unit
    }
    if {[llength $order] == 0} {
      error "Scan chain $chain on $domain gets no flops"
    }

    # Find the head net, buffering the port if nothing reads it yet
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_term getNet]
    set in_box [[lindex [$in_term getBPins] 0] getBBox]
    set loads [net_loads $in_net]
    set port_buffer ""
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set port_buffer [[lindex $loads 0] getInst]
    }
    if {$port_buffer ne ""} {
      set head [[$port_buffer findITerm $buffer_out] getNet]
    } elseif {[llength $loads] == 0} {
      set head [odb::dbNet_create $block "scan_head_$chain"]
      add_buffer "scan_in_buffer_$chain" $in_net $head [$in_box xMin] [$in_box yMin]
    } else {
      set head $in_net
    }

    # A chain that runs through partitions keeps them next to its input port,
    # as the RTL threads it, and its flops follow the last partition ahead of
    # the scan output. The partitions' scan inputs then stay as synthesized,
    # and only the scan output port is rewired.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_term getNet]
    set out_box [[lindex [$out_term getBPins] 0] getBBox]
    set driver [net_driver $out_net]
    set through_partitions [driven_by_block $out_net]

    # Move the last partition's output onto a net of its own, so that the
    # port keeps its net and name
    set previous $head
    if {$through_partitions} {
      set previous [odb::dbNet_create $block "scan_tail_$chain"]
      $driver disconnect
      $driver connect $previous
    }

    # Link the flops
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net [$inst findITerm QN] "[$inst getName]_scan_out"]
    }

    if {$through_partitions} {
      add_buffer "scan_out_buffer_$chain" $previous $out_net [$out_box xMin] [$out_box yMin]
    } elseif {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      # Drive the scan output from the chain's end, replacing its tie
      set buffer_input [[$driver getInst] findITerm $buffer_in]
      set tie [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $previous
      remove_if_unused_tie $tie
    } else {
      if {$driver ne ""} {
        set tie_inst [$driver getInst]
        $driver disconnect
        if {[string match TIE* [[$tie_inst getMaster] getName]]} {
          odb::dbInst_destroy $tie_inst
        }
      }
      add_buffer "scan_out_buffer_$chain" $previous $out_net [$out_box xMin] [$out_box yMin]
    }

    puts $report "$chain $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    puts "Scan stitch: chain $chain on $domain, [llength $order] flops"
  }
}
close $report

# Tie the new buffers to the supplies
global_connect
