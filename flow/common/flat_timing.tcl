# Flat timing of the top and its partitions

set_thread_count $::env(FLAT_THREADS)

# Read one corner's libraries only, because several corners in one session
# mix the latencies of generated clocks
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Estimate a placed level's parasitics from its DEF and stop there. Placed
# layouts have no extraction, so this stands in for it while developing.
if {[info exists ::env(FLAT_ESTIMATE_DEF)]} {
  read_def $::env(FLAT_ESTIMATE_DEF)
  source $::env(PROJECT_ROOT)/flow/common/set_rc.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
  puts "Flat timing: parasitics of $::env(FLAT_ESTIMATE_DEF) estimated into $::env(FLAT_ESTIMATE_SPEF)"
  exit
}

set top $::env(FLAT_TOP)
set module $::env(FLAT_PARTITION)
set partitions $::env(FLAT_PARTITIONS)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set clocks $::env(FLAT_CLOCKS)
set name ${mode}_${corner}_$check
set report $::env(FLAT_REPORT_DIR)/$name.rpt
set summary $::env(FLAT_REPORT_DIR)/$name.summary
file delete -force $report $summary

# List the drivers that report_parasitic_annotation finds unannotated or
# annotated only in part
proc unannotated_drivers {} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set found {unannotated {} partial {}}
  set counts {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set kind unannotated
      dict set counts $kind $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set kind partial
      dict set counts $kind $count
    } elseif {$kind ne "" && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
      dict lappend found $kind $pin
    } elseif {[string trim $line] ne ""} {
      error "Flat timing: unreadable line in the annotation report: $line"
    }
  }
  foreach kind {unannotated partial} {
    if {![dict exists $counts $kind] || [dict get $counts $kind] != [llength [dict get $found $kind]]} {
      error "Flat timing: the annotation report gives no readable count of $kind drivers"
    }
  }
  return $found
}

# Name the partition copy that holds a pin, or top
proc scope {pin} {
  set head [lindex [split $pin /] 0]
  if {$head in $::partitions} {
    return $head
  }
  return top
}

# Tell whether a driver is a tie cell or drives no load. The estimator
# leaves both without parasitics, and neither carries a timed transition.
# The report escapes the brackets of pin names but not of port names, and a
# driver that cannot be found again counts as missing.
proc carries_no_timing {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 1
    }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if {$port eq ""} {
      return 0
    }
    set net [get_nets -quiet -of_objects $port]
  }
  if {$net eq ""} {
    return 1
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0}
}

# Link the top over the partition's netlist, keeping the hierarchy that
# read_spef -path needs
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design -hier -no_black_boxes $top} message]} {
  puts "Flat timing fault: $top does not link over the netlist of $module ($message)"
  exit 1
}

# Check that every listed copy is linked to the netlist and every copy is
# listed. Linking keeps the first copy on the module's name and gives each
# further one a module of its own, named after the instance.
proc is_copy {cell} {
  set reference [get_property $cell ref_name]
  expr {[get_property $cell is_hierarchical]
        && ($reference eq $::module || $reference eq "${::module}_[get_full_name $cell]")}
}
set faults {}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    lappend faults "$top has no instance $instance"
  } elseif {![is_copy $cell]} {
    lappend faults "$instance is not linked to the netlist of $module"
  } elseif {[llength [get_cells -quiet $instance/*]] == 0} {
    lappend faults "$instance holds no cells"
  }
}
foreach cell [get_cells -quiet -filter "ref_name =~ $module*" *] {
  if {[is_copy $cell] && [get_full_name $cell] ni $partitions} {
    lappend faults "[get_full_name $cell] is a copy of $module, but no parasitics are read for it"
  }
}

# Count the driven nets of each level before any parasitics are read
set expected {}
foreach pin [dict get [unannotated_drivers] unannotated] {
  dict incr expected [scope $pin]
}

# Read the top's parasitics, then the partition's once for each copy
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# Compare what each file annotates with the driven nets of its level
set left [unannotated_drivers]
set exempt {}
set missing {}
foreach pin [dict get $left unannotated] {
  if {[carries_no_timing $pin]} {
    dict incr exempt [scope $pin]
  } else {
    dict lappend missing [scope $pin] $pin
  }
}
set annotation_lines {}
foreach level [concat top $partitions] {
  set file [expr {$level eq "top" ? $::env(FLAT_TOP_SPEF) : $::env(FLAT_PARTITION_SPEF)}]
  set total [expr {([dict exists $expected $level] ? [dict get $expected $level] : 0) - ([dict exists $exempt $level] ? [dict get $exempt $level] : 0)}]
  set unread [expr {[dict exists $missing $level] ? [dict get $missing $level] : {}}]
  set line [format "parasitics of %s: %d of %d driven nets annotated from %s" $level [expr {$total - [llength $unread]}] $total [file tail $file]]
  if {[dict exists $exempt $level]} {
    append line [format " (%d tie or unloaded drivers without parasitics not counted)" [dict get $exempt $level]]
  }
  lappend annotation_lines $line
  puts "Flat timing: $line"
  if {$total <= 0} {
    lappend faults "$level has no driven nets to annotate"
  } elseif {[llength $unread] > 0} {
    lappend faults "[file tail $file] leaves [llength $unread] of the $total driven nets of $level unannotated, such as [lrange $unread 0 2]"
  }
}
set partial [dict get $left partial]
if {[llength $partial] > 0} {
  lappend faults "[llength $partial] drivers are annotated only in part, such as [lrange $partial 0 2]"
}

# Stop on any fault of the inputs before a figure is taken from them
if {[llength $faults] > 0} {
  set stream [open $report w]
  foreach fault $faults {
    puts "Flat timing fault: $fault"
    puts $stream "fault: $fault"
  }
  close $stream
  puts "Flat timing: $name not timed, [llength $faults] faults in the inputs"
  exit 1
}

# Read the mode's constraints. With the tree built, the mode file counts the
# port budgets from the mean clock arrival, which needs propagated clocks.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

# Apply the partition's derates as well, because the top's own constraints
# see no memory and would leave the memories at 5% instead of 10%
read_sdc $::env(FLAT_PARTITION_DERATES)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Take the worst slack, the total negative slack and the violating endpoints
set side [expr {$check eq "setup" ? "max" : "min"}]
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
if {![string is double -strict $worst] || abs($worst) > 1e20 || ![string is double -strict $total]} {
  puts "Flat timing fault: no $check slack can be read in mode $mode at the $corner corner (worst '$worst', total '$total')"
  exit 1
}
set violating {}
foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
  if {[get_property $end slack] < 0} {
    dict set violating [get_full_name [get_property $end endpoint]] 1
  }
}
set verdict [expr {$worst < 0 ? "MISS" : "PASS"}]
set line [format "%-5s %-4s %-5s worst slack %8.1f ps, TNS %10.1f ps, %6d violating endpoints: %s" \
  $mode $corner $check $worst $total [dict size $violating] $verdict]

# Write the report: inputs, annotation, figures and the worst paths
set stream [open $report w]
puts $stream "Flat timing of $top in mode $mode at the $corner corner, $check"
puts $stream ""
puts $stream "top netlist        $::env(FLAT_TOP_NETLIST)"
puts $stream "partition netlist  $::env(FLAT_PARTITION_NETLIST)"
puts $stream "top SPEF           $::env(FLAT_TOP_SPEF)"
puts $stream "partition SPEF     $::env(FLAT_PARTITION_SPEF), read for [join $partitions {, }]"
puts $stream "constraints        $::env(FLAT_SDC) and $::env(FLAT_PARTITION_DERATES)"
puts $stream "clocks             $clocks"
puts $stream ""
foreach annotation $annotation_lines {
  puts $stream $annotation
}
puts $stream ""
puts $stream $line
puts $stream ""
close $stream
report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format end -digits 1 >> $report

set stream [open $summary w]
puts $stream $line
close $stream
puts "Flat timing: $line"

# End a miss with its own status, which callers tell from a fault of the
# inputs, so that the figures above stay and a miss can never pass
if {$verdict eq "MISS"} {
  puts [format "Flat timing MISS: %s in mode %s at the %s corner, worst slack %.1f ps" $check $mode $corner $worst]
  exit $::env(FLAT_MISS_STATUS)
}
