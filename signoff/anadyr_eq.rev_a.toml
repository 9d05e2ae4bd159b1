# Revision A layout of anadyr_eq, in the outline of the locked limits
[files]
def = "build/anadyr_eq/rev_a/results/6_final.def"
gds = "build/anadyr_eq/rev_a/results/6_final.gds"

# committed views: each equals the one that this layout gives
[[rebuilt]]
committed = "views/rev_a/anadyr_eq.lef"
built = "build/anadyr_eq/rev_a/views/anadyr_eq.lef"

[[rebuilt]]
committed = "views/rev_a/anadyr_eq_*.lib"
built = "build/anadyr_eq/rev_a/views/anadyr_eq_*.lib"
