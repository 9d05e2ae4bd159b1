# Revision B outline

# Revision B starts from the final layout of revision A at each level: its
# netlist without the clock tree, hold and repair buffers, its scan chains
# and its pin places (north pins move with the north edge)
START_REVISION = a

# Partition at 56% of the core area outside the memories, from the routed
# area of revision A (floorplan description, Revision B): 788 rows, 12.42 um
# less than revision A. Every partition and the die lose that height at the
# north edge; the spine, the west pins and the south pins keep their
# coordinates.
export CHAN_DIE_AREA  = 0 0 76.0 214.92
export CHAN_CORE_AREA = 1.08 1.08 74.92 213.84
export CHAN_UTILIZATION_TARGET = 56

export EQ_DIE_AREA         = 0 0 686.0 242.70
export EQ_CORE_AREA        = 1.08 1.08 684.92 241.62
export EQ_SPINE_HEIGHT     = 24.0
export EQ_PARTITION_MARGIN = 4.0
export EQ_PARTITION_PITCH  = 86.0

# Top M6 straps: the offset of revision A less the 12.42 um that the north
# edge moved, modulo the 5.4 um pitch, so that they stand at revision A's
# distances from the north edge: 0.5 - 12.42 + 3 x 5.4 = 4.28 um
export EQ_PDN_M6_OFFSET    = 4.28
