# Partition macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Put a macro's origin on the site grid across and on the common grid of
# rows and M4 tracks (2.16 um) upward, so that its M4 pins sit on tracks.
set site_grid 0.054
set row_track_grid 2.16

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $grid}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Strip beside the pin edge kept free of logic in global placement, so that
# the hold buffers of the macro inputs land next to the pins later.
proc hold_strip {inst pin_side} {
  set widths [dict create {*}[string map {: " "} $::env(HOLD_STRIPS)]]
  set width [dict get $widths [[$inst getMaster] getName]]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo $::env(MACRO_ROWS_HALO_X)
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$pin_side eq "west"} {
    set right [expr {[$box xMin] / double($dbu) - $halo}]
    set left [expr {$right - $width}]
  } else {
    set left [expr {[$box xMax] / double($dbu) + $halo}]
    set right [expr {$left + $width}]
  }
  create_blockage -region [list $left $bottom $right $top] -inst [$inst getName] -soft
}

# Place the capture buffer at the west edge under the stream pins, pins east
set capture [instances_of fakeram_256x128]
lassign [macro_size $capture] width height
set x [snap $core_left $site_grid up]
set y [snap [expr {$core_top - $height}] $row_track_grid down]
place_macro -macro_name [$capture getName] -location [list $x $y] -orientation MY -exact
hold_strip $capture east

# Place the history in the south-east corner, pins west
set history [instances_of fakeram7_64x256]
lassign [macro_size $history] width height
set x [snap [expr {$core_right - $width}] $site_grid down]
set y [snap $core_bottom $row_track_grid up]
place_macro -macro_name [$history getName] -location [list $x $y] -orientation R0 -exact
hold_strip $history west
set history_top [expr {$y + $height}]

# Stack the two tap banks at the east edge at mid-height, pins west
set banks [instances_of fakeregfile_64x64]
set stack_height [expr {[llength $banks] * [lindex [macro_size [lindex $banks 0]] 1] + $::env(MACRO_GAP)}]
set y [expr {max(($core_bottom + $core_top - $stack_height) / 2, $history_top + $::env(MACRO_GAP))}]
set y [snap $y $row_track_grid up]
foreach bank $banks {
  lassign [macro_size $bank] width height
  set x [snap [expr {$core_right - $width}] $site_grid down]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0 -exact
  hold_strip $bank west
  set y [snap [expr {$y + $height + $::env(MACRO_GAP)}] $row_track_grid up]
}

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts "Macro [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation] [$inst getOrient]"
  }
}
