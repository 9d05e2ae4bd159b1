# Revision B outline

# Partition at 56% of the core area outside the memories, from the routed
# area of revision A (floorplan description, Revision B): 788 rows, 12.42 um
# less than revision A. Every partition and the die lose that height at the
# north edge; the spine, the west pins and the south pins keep their
# coordinates.
export CHAN_DIE_AREA  = 0 0 76.0 214.92
export CHAN_CORE_AREA = 1.08 1.08 74.92 213.84

export EQ_DIE_AREA         = 0 0 686.0 242.70
export EQ_CORE_AREA        = 1.08 1.08 684.92 241.62
export EQ_SPINE_HEIGHT     = 24.0
export EQ_PARTITION_MARGIN = 4.0
export EQ_PARTITION_PITCH  = 86.0
