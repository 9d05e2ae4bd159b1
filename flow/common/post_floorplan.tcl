# After the floorplan

source $::env(FLOW_DIR)/common/scan_swap.tcl
