# Anadyr-EQ estimator partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 26,000 cells; twice that as the ceiling
cells = 52000

# static drop inside the partition; the top has the other 2% of the 3%
[limits]
ir_drop_pct = 1.0

# signals on M1 to M6
[routing]
top_layer = "M6"

# memory power assumed for analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# revision A outline: 76 x 229.5 um, where the routed partition's standard
# cells fill 52% of the core area outside the memories
[[goal]]
figure = "die_area_um2"
max = 17442
