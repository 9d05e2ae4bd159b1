# ECO command lines and tool options

# Synthesis of one level of the patched copy by the copy's own synthesis
# script, run in the copy, with the ECO's thread count in place of the
# script's 8. gatesyn writes the same netlist at any thread count.
eco_synth_command = cd $(ECO_SRC) && BUILD_DIR=$(ECO_DIR) CHAN_VIEWS=$(ECO_SYNTH_VIEWS) $(SYNTH_EXE) \
  -e 'rename set_thread_count set_thread_count_script' \
  'proc set_thread_count {count} {set_thread_count_script $(ECO_THREADS)}' \
  'set argv $(1)' 'source tools/synth.tcl'

# laypnr's repair_timing options for an ECO, which must change the released
# cells only where the edits broke timing:
#   -few_cells         keeps setup repair to steps that change a few cells
#                      of failing paths; without it laypnr sizes the cells of
#                      every path whose end fails, most of which met (RSZ-9969)
#   -skip_cell_moves   moves no cell for shorter wires
#   -hold_missed_only  pads only hold ends that miss HOLD_SLACK_MARGIN; by
#                      default laypnr also pads ends that meet it narrowly
ECO_REPAIR_ARGS = -few_cells -skip_cell_moves -hold_missed_only
