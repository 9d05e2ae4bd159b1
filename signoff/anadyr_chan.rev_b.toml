# Revision B layout of anadyr_chan: revision A's final netlist in the
# shorter outline at 56% utilization (layout description, Revision B)
[files]
def = "build/anadyr_chan/rev_b/results/6_final.def"
gds = "build/anadyr_chan/rev_b/results/6_final.gds"

# Layout repair may resize, buffer, pair inverters and clone; logic,
# registers, ports and each pin's edge and order stay those of revision A
[frozen]
start = "build/anadyr_chan/rev_a/results/6_final.def"
keep = ["logic", "pin_order"]
reason = "revision B lays out the final netlist of revision A again in a shorter outline"

# revision B outline: 76 x 214.92 um
[[goal]]
figure = "die_area_um2"
max = 16334

# committed views: each equals the one that this layout gives
[[rebuilt]]
committed = "views/rev_b/anadyr_chan.lef"
built = "build/anadyr_chan/rev_b/views/anadyr_chan.lef"

[[rebuilt]]
committed = "views/rev_b/anadyr_chan_*.lib"
built = "build/anadyr_chan/rev_b/views/anadyr_chan_*.lib"
