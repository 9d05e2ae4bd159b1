# Revision B outline

# The strip for the northern neighbour takes 7% of the partition's free area
# in revision A, 900 um2 or 46 rows (12.42 um). Every partition and the die
# lose that height at the north edge; the spine, the west pins and the south
# pins keep their coordinates.
export CHAN_DIE_AREA  = 0 0 76.0 210.33
export CHAN_CORE_AREA = 1.08 1.08 74.92 209.25

export EQ_DIE_AREA         = 0 0 686.0 238.11
export EQ_CORE_AREA        = 1.08 1.08 684.92 237.03
export EQ_SPINE_HEIGHT     = 24.0
export EQ_PARTITION_MARGIN = 4.0
export EQ_PARTITION_PITCH  = 86.0
