# Partition pins

# A revision that keeps another revision's pins takes them from its final
# layout
if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""} {
  source $::env(FLOW_DIR)/common/pins_reference.tcl
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set vertical $::env(PIN_LAYER_VERTICAL)

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

# Place each chain's pins in the middle of its stripe of the south edge
set chains [llength [port_names scan_in*]]
set stripe [expr {$width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set center [expr {($chain + 0.5) * $stripe}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $vertical -location [list [expr {$center - 0.5}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $vertical -location [list [expr {$center + 0.5}] 0] -force_to_die_boundary
}

# Place the clock, reset and scan enable in the middle of the south edge
set middle [expr {$width / 2}]
place_pin -pin_name clk -layer $vertical -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $vertical -location [list [expr {$middle - 1.0}] 0] -force_to_die_boundary
place_pin -pin_name scan_en -layer $vertical -location [list [expr {$middle + 1.0}] 0] -force_to_die_boundary

# Keep the stream on the north edge over the capture buffer
lassign $::env(STREAM_PIN_SPAN) stream_begin stream_end
set_io_pin_constraint -region top:$stream_begin-$stream_end -pin_names [port_names smp_*]
set_io_pin_constraint -group -order -pin_names [port_names smp_*]

# Keep the control bus west and the snapshot bus east on the south edge,
# since the history stands in the south-east corner
set_io_pin_constraint -region bottom:1-[expr {$middle - 2.0}] -pin_names [port_names ctl_*]
set_io_pin_constraint -group -order -pin_names [port_names ctl_*]
set_io_pin_constraint -region bottom:[expr {$middle + 2.0}]-[expr {$width - 1.0}] -pin_names [port_names snap_*]
set_io_pin_constraint -group -order -pin_names [port_names snap_*]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $vertical \
  -min_distance $::env(PIN_MIN_DISTANCE)

# Fix every pin, so that later pin placement leaves them
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
