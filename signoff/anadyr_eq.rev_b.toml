# Revision B layout of anadyr_eq: revision A's final netlist in the
# shorter outline, over the revision B partition
[files]
def = "build/anadyr_eq/rev_b/results/6_final.def"
gds = "build/anadyr_eq/rev_b/results/6_final.gds"

# Layout repair may resize, buffer, pair inverters and clone; logic,
# registers, ports and each pin's edge and order stay those of revision A
[frozen]
start = "build/anadyr_eq/rev_a/results/6_final.def"
keep = ["logic", "pin_order"]
reason = "revision B lays out the final netlist of revision A again in a shorter outline"

# revision B outline: 686 x 242.70 um
[[goal]]
figure = "die_area_um2"
max = 166493

# committed views: each equals the one that this layout gives
[[rebuilt]]
committed = "views/rev_b/anadyr_eq.lef"
built = "build/anadyr_eq/rev_b/views/anadyr_eq.lef"

[[rebuilt]]
committed = "views/rev_b/anadyr_eq_*.lib"
built = "build/anadyr_eq/rev_b/views/anadyr_eq_*.lib"
