# Top pins

# A revision that keeps another revision's pins takes them from its final
# layout
if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""} {
  source $::env(FLOW_DIR)/common/pins_reference.tcl
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set vertical $::env(PIN_LAYER_VERTICAL)

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

# Place each stream bit on the north edge straight above its partition pin
set streams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "anadyr_chan"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match smp_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer $vertical -location [list $x $height] -force_to_die_boundary
      incr streams
    }
  }
}
puts "Placed $streams stream pins above their partitions"

# Place each core chain's pins in its eighth of the south edge, and the
# register chain's at the west end beside the register port
set chains [llength [port_names scan_in*]]
set stripe [expr {$width / ($chains - 1)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set center [expr {$chain < $chains - 1 ? ($chain + 0.5) * $stripe : 8.0}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $vertical -location [list [expr {$center - 0.5}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $vertical -location [list [expr {$center + 0.5}] 0] -force_to_die_boundary
}

# Place the core clock, reset and scan enable in the middle of the south edge
set middle [expr {$width / 2}]
place_pin -pin_name clk -layer $vertical -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $vertical -location [list [expr {$middle - 1.0}] 0] -force_to_die_boundary
place_pin -pin_name scan_en -layer $vertical -location [list [expr {$middle + 1.0}] 0] -force_to_die_boundary

# Keep the register port, its clock and reset and the interrupt on the west
# edge within the spine's height, where a shorter revision keeps them
set west [concat [port_names csr_*] [port_names done_irq] [port_names reg_*]]
set_io_pin_constraint -region left:2-[expr {$::env(EQ_SPINE_HEIGHT) - 2.0}] -pin_names $west
set_io_pin_constraint -group -order -pin_names $west

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $vertical \
  -min_distance $::env(PIN_MIN_DISTANCE)

# Fix every pin, so that later pin placement leaves them
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
