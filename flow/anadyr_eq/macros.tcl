# Partition row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine $::env(EQ_SPINE_HEIGHT)
set margin $::env(EQ_PARTITION_MARGIN)
set pitch $::env(EQ_PARTITION_PITCH)

# Put each origin on the 0.432 um grid, the common multiple of the site
# width and the M3 and M5 pitches, so that the partition's pins meet the
# top's tracks; the channels then vary by up to 0.43 um
set grid 0.432

# Place each partition above the spine in channel order, west to east
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "anadyr_chan"} {
    continue
  }
  if {![regexp {([0-9]+)$} [$inst getName] -> channel]} {
    error "Partition [$inst getName] has no channel number"
  }
  set x [expr {round(($margin + $channel * $pitch) / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $spine] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr placed
}
puts "Placed $placed partitions"

# Remove the rows beside the partitions, so that the channels stay plain
# routing space. The spine keeps its rows, and so does the strip above the
# partitions, which holds the buffers of the stream ports.
set partitions_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "anadyr_chan"} {
    set partitions_top [expr {max($partitions_top, [[$inst getBBox] yMax])}]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > round($spine * $dbu) && [$box yMin] < $partitions_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Removed $removed rows beside the partitions"
