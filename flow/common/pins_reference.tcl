# Pins at the places of a reference layout
#
# A revision that keeps another's pins places each signal pin where the
# reference DEF has it: same layer, same shape, same x. A pin on the
# reference's north edge moves with the north edge; pins on the other edges
# keep both coordinates. The block and the reference must have the same
# signal pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

set stream [open $::env(PIN_REFERENCE_DEF)]
set text [read $stream]
close $stream

if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> reference_dbu]} {
  error "Pins: no units in $::env(PIN_REFERENCE_DEF)"
}
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
  error "Pins: no die area in $::env(PIN_REFERENCE_DEF)"
}
set reference_height [expr {($y1 - $y0) / double($reference_dbu)}]
set shift [expr {$height - $reference_height}]

# Signal pins of the reference: name, layer, shape and centre
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "Pins: no PINS section in $::env(PIN_REFERENCE_DEF)"
}
set reference {}
set entries [regexp -all -inline {\n\s+- [^;]*;} $section]
foreach entry $entries {
  if {![regexp {^\s+- (\S+) } $entry -> name]} {
    error "Pins: unreadable entry $entry"
  }
  if {[regexp {USE (POWER|GROUND)} $entry]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer lx0 ly0 lx1 ly1]} {
    error "Pins: no shape for $name"
  }
  if {![regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> status px py orient]} {
    error "Pins: no place for $name"
  }
  if {$orient ne "N" || [regexp -all {\+ LAYER} $entry] != 1} {
    error "Pins: $name has an orientation or shape count that this script does not place"
  }
  set name [string map {"\\\[" "\[" "\\\]" "\]"} $name]
  set scale [expr {1.0 / $reference_dbu}]
  dict set reference $name [list $layer \
    [expr {($lx1 - $lx0) * $scale}] [expr {($ly1 - $ly0) * $scale}] \
    [expr {($px + ($lx0 + $lx1) / 2.0) * $scale}] [expr {($py + ($ly0 + $ly1) / 2.0) * $scale}] \
    [expr {($py + $ly1) == $y1}]]
}

set placed 0
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $reference $name]} {
    error "Pins: $name has no place in $::env(PIN_REFERENCE_DEF)"
  }
  lassign [dict get $reference $name] layer width depth x y north
  if {$north} {
    set y [expr {$y + $shift}]
    incr moved
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $depth]
  dict unset reference $name
  incr placed
}
if {[dict size $reference] > 0} {
  error "Pins: the reference has pins that this block lacks: [lrange [dict keys $reference] 0 9]"
}
puts [format "Pins: %d placed as in the reference, %d of them moved %.3f um with the north edge" $placed $moved $shift]

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
