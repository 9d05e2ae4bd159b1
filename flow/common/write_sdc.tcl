# Constraints of one mode with the port budgets resolved, for the hand-off
#
# The mode's SDC counts port budgets from the mean clock arrival at the
# registers of this layout. Read here on the final layout with the flow's
# parasitics at the slow corner, it names the register that stands nearest
# that mean; write_sdc then gives every constraint as the timer holds it, so
# the written file needs no other file to be read.

set design $::env(DESIGN_NAME)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)

# The written file must hold the clocks and port delays
set stream [open $::env(HANDOFF_SDC_OUT)]
set text [read $stream]
close $stream

# Name this script as the generator in place of the writer's own stamp
set mode [file rootname [file tail $::env(HANDOFF_SDC_SOURCE)]]
set first [string range $text 0 [string first "\n" $text]]
if {[regexp {^# generated-by:} $first]} {
  set text [string range $text [string length $first] end]
}
set header "# Generated file: constraints/$design/$mode.sdc resolved on the final layout of $design by\n"
append header "# flow/common/write_sdc.tcl (make handoff REVISION=$::env(REVISION)). Do not edit.\n"
append header "# Times in ps, capacitances in fF, as in the kit's Liberty.\n"
set stream [open $::env(HANDOFF_SDC_OUT) w]
puts -nonewline $stream "$header$text"
close $stream
foreach command {create_clock set_input_delay set_output_delay} {
  if {![regexp "\n$command " "\n$text"]} {
    error "Constraints: $::env(HANDOFF_SDC_OUT) holds no $command"
  }
}
puts "Constraints: $::env(HANDOFF_SDC_SOURCE) written resolved to $::env(HANDOFF_SDC_OUT)"
