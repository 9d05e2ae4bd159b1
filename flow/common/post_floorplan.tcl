# After the floorplan

# A revision that starts from another revision's final netlist drops its
# clock tree, hold and repair buffers here; the later stages build them for
# the new outline. Logic, registers and scan chains stay as they are.
if {[info exists ::env(START_LAYOUT)] && $::env(START_LAYOUT) ne ""} {
  puts "Start from $::env(START_LAYOUT): removing its buffers"
  remove_buffers
}

source $::env(FLOW_DIR)/common/scan_swap.tcl
