Stream port buffers at the top
==============================

With rows in the spine only, the top's second placement (partitions
220.86 um tall, die 686 x 246.96 um) missed setup on the stream outputs::

    Startpoint: u_chan3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: smp3_ready (output port clocked by clk)
         1   39.37  228.05  228.05 v u_chan3/smp_ready (anadyr_chan)
         1    1.25  185.21  413.27 v output1258/Y (BUFx3_ASAP7_75t_SL)
                  172.23  644.92 v smp3_ready (out)
                          -74.92   slack (VIOLATED)

The partition pin and the top pin are both on the north edge, 2 um apart,
but the port buffer can only stand in a row, and the nearest rows were in
the spine. The wire ran 220 um down to the buffer and back up, and the 1,040
stream inputs had the same detour into the partitions.

The die was made 1.68 um taller, and the rows in the strip above the
partitions were kept (five rows after the halo). Only the rows beside the
partitions are removed now, so the channels stay plain. The stream buffers
then stand next to their pins.

==========================  =============  =============
figure                      spine rows     spine and
                            only           north strip
==========================  =============  =============
die (um)                    686 x 246.96   686 x 248.64
placed cells                23,184         22,179
setup WNS (slow)            -74.9 ps       +38.8 ps
setup TNS (slow)            -384.8 ps      0
hold WNS (ideal clock)      8.1 ps         10.5 ps
==========================  =============  =============

The RTL of the top changed between the two runs as well (18,020 synthesized
cells in both, slack of the synthesized netlist +100 ps). The last run, with
17,999 cells, misses setup by 55.2 ps on one path through a ripple adder from
spine slice 0 into the transform engine, which the floorplan does not
change. Routing, overflow and DRC were not run.
