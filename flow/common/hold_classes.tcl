# Hold slack by endpoint class

# Write the hold slack of every scan flop's scan input and data input as a
# histogram, with one full path of the median scan hop, to the file given
proc report_hold_classes {file_name} {
  set classes {SI D}
  set slacks [dict create SI {} D {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    foreach class $classes {
      set pin [get_pins -quiet "[$inst getName]/$class"]
      if {[llength $pin] != 1} {
        error "Hold classes: [$inst getName] has no pin $class"
      }
      set slack [get_property $pin slack_min]
      # Skip an input with no hold check, which reads as a huge slack
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      dict lappend slacks $class [list $slack [get_full_name $pin]]
    }
  }

  set out [open $file_name w]
  puts $out [format "%-6s %8s %10s %10s %10s %10s %10s" class endpoints min median "< 0" "< 10" "< 25"]
  foreach class $classes {
    set sorted [lsort -real -index 0 [dict get $slacks $class]]
    set count [llength $sorted]
    if {$count == 0} {
      error "Hold classes: no timed $class endpoint"
    }
    set below {0 0 0}
    foreach entry $sorted {
      set slack [lindex $entry 0]
      set below [list [expr {[lindex $below 0] + ($slack < 0)}] \
                      [expr {[lindex $below 1] + ($slack < 10)}] \
                      [expr {[lindex $below 2] + ($slack < 25)}]]
    }
    puts $out [format "%-6s %8d %10.1f %10.1f %10d %10d %10d" $class $count \
      [lindex $sorted 0 0] [lindex $sorted [expr {$count / 2}] 0] {*}$below]
  }

  # Histogram in 5 ps bins
  puts $out ""
  puts $out [format "%-14s %8s %8s" "slack (ps)" SI D]
  set bins [dict create]
  foreach class $classes {
    foreach entry [dict get $slacks $class] {
      set bin [expr {int(floor([lindex $entry 0] / 5.0)) * 5}]
      if {$bin < -40} { set bin -40 }
      if {$bin > 60} { set bin 60 }
      dict set bins $bin $class [expr {[dict exists $bins $bin $class] ? [dict get $bins $bin $class] + 1 : 1}]
    }
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    set si [expr {[dict exists $bins $bin SI] ? [dict get $bins $bin SI] : 0}]
    set d [expr {[dict exists $bins $bin D] ? [dict get $bins $bin D] : 0}]
    puts $out [format "%4d to %4d   %8d %8d" $bin [expr {$bin + 5}] $si $d]
  }
  close $out

  # Median scan hop in full
  set sorted [lsort -real -index 0 [dict get $slacks SI]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
  report_checks -path_delay min -to [get_pins $median] -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 >> $file_name
}
