# Constraint check

# Read the libraries of every corner and the linked netlist
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/1_synth.odb

# Record every query of the constraints that finds nothing, -quiet ones too,
# because such a constraint does nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  set target [namespace which $command]
  rename $target ${target}_unchecked
  proc $target {args} [string map [list COMMAND $command TARGET $target] {
    set result [TARGET_unchecked {*}$args]
    if {[llength $result] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}

read_sdc $::env(SDC_FILE)

if {[llength $::unmatched] > 0} {
  foreach query $::unmatched {
    puts "Check: matches nothing: $query"
  }
  error "Check: [llength $::unmatched] queries in $::env(SDC_FILE) match nothing"
}
puts "Check: every query in $::env(SDC_FILE) matches"
