# Revision A layout of anadyr_chan, in the outline of the locked limits
[files]
def = "build/anadyr_chan/rev_a/results/6_final.def"
gds = "build/anadyr_chan/rev_a/results/6_final.gds"

# committed views: each equals the one that this layout gives
[[rebuilt]]
committed = "views/rev_a/anadyr_chan.lef"
built = "build/anadyr_chan/rev_a/views/anadyr_chan.lef"

[[rebuilt]]
committed = "views/rev_a/anadyr_chan_*.lib"
built = "build/anadyr_chan/rev_a/views/anadyr_chan_*.lib"
