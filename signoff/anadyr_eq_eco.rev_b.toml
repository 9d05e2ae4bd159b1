# Release 1.1 ECO of revision B's top: the released final layout over
# the ECO partition, with the sequencer's changed cells placed and routed
# into it
[files]
def = "build/anadyr_eq/rev_b_eco/results/6_final.def"
gds = "build/anadyr_eq/rev_b_eco/results/6_final.gds"

# revision B die, unchanged by the ECO
[[goal]]
figure = "die_area_um2"
max = 166493

# cells that the ECO may add, stated from synthesis before the layout run:
# its edit list of 372 cells (9 new flops) and 25% for the buffers and
# resized cells that placement and repair add
[[goal]]
figure = "cells_added"
max = 465

# committed views: each equals the one that this layout gives
[[rebuilt]]
committed = "views/rev_b_eco/anadyr_eq.lef"
built = "build/anadyr_eq/rev_b_eco/views/anadyr_eq.lef"

[[rebuilt]]
committed = "views/rev_b_eco/anadyr_eq_*.lib"
built = "build/anadyr_eq/rev_b_eco/views/anadyr_eq_*.lib"

# the released layout stays as it was but for the ECO's cells, which the
# generated except list names
[frozen]
start = "build/anadyr_eq/rev_b/results/6_final.def"
keep = ["pin_order", "placement", "clock_tree"]
reason = "release 1.1 builds its changed logic into the released layout as an ECO; the except list names the cells that the edit list removes or renames and the flops, clock gates and leaf buffers that it adds to the clock tree"
