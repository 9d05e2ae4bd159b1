# Partition derates

# Apply on-chip variation to cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the derate on the memories to 10%, because their Liberty is typical only and stands in for every corner
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
