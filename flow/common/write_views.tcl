# Partition views for the top

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

# Read one corner only: with several loaded, every view gets the slow
# clock-to-output and hides hold misses at the top
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Make set_driving_cell a no-op while the constraints are read, because the
# model would count the port driver into every arc and the top has its own
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
set written [list $view_dir/${design}_$corner.lib "timing model of $design at the $corner corner"]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  lappend written $view_dir/$design.lef "abstract of $design"
}

# Each view names its generator in its first line, in place of the
# writer's own stamp, since these views are also committed
set level [expr {$design eq "anadyr_chan" ? "chan" : "eq"}]
foreach {path what} $written {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set first [string range $text 0 [string first "\n" $text]]
  set note "Generated file: $what from its final layout, written by flow/common/write_views.tcl (make $level-views REVISION=$::env(REVISION)). Do not edit."
  if {[string match "*.lef" $path]} {
    set header "# $note\n"
  } else {
    set header "/* $note */\n"
  }
  if {[regexp {^(#|/\*) generated-by:} $first]} {
    set text [string range $text [string length $first] end]
  }
  set stream [open $path w]
  puts -nonewline $stream "$header$text"
  close $stream
}
