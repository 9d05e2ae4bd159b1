# Revision A outline

# Partition, in um. The core keeps 1.08 um (four rows) from each edge of the
# die, and the height is set from the placed area as the floorplan document
# shows.
export CHAN_DIE_AREA  = 0 0 76.0 227.34
export CHAN_CORE_AREA = 1.08 1.08 74.92 226.26

# Standard cells over the core area outside the memories, on the final
# layout; the floorplan check holds the partition to it
export CHAN_UTILIZATION_TARGET = 52

# Top: one row of partitions above the spine, and above them the halo and
# five rows for the stream port buffers, then the same core margin
export EQ_DIE_AREA         = 0 0 686.0 255.12
export EQ_CORE_AREA        = 1.08 1.08 684.92 254.04
export EQ_SPINE_HEIGHT     = 24.0
export EQ_PARTITION_MARGIN = 4.0
export EQ_PARTITION_PITCH  = 86.0

# Top M6 straps: offset from the core's south edge, pitch 5.4 um
export EQ_PDN_M6_OFFSET    = 0.5
