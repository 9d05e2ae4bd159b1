Products a cycle and the partition's size
=========================================

The sizing parameter ``PRODUCTS_PER_CYCLE`` is accepted from 4 to 16. The
tap banks give at most eight taps a cycle, so only 4 and 8 can be built
with the specification's memories. Both settings were synthesized at the
slow corner with the project's synthesis script, and the placed count at 4
is estimated with the growth that the first placement of 8 showed.

=====================================  ===============  ===============
figure                                 8 a cycle        4 a cycle
=====================================  ===============  ===============
synthesized cells                      34,731           31,886
placed cells                           39,549 (placed)  about 36,300
cycles a symbol                        46               78
symbol rate                            21.7 Msymbol/s   12.8 Msymbol/s
error loop (cycles beyond products)    14               14
=====================================  ===============  ===============

The placed count at 8 is from the run ``chan-outline-2`` in ``runs.csv``;
the synthesized counts are from the partition's synthesis of the same
RTL. Neither setting comes near the planned 26,000 placed cells. Most of
the excess is in the receiver-side stage (11,622 synthesized cells against
3,000 planned), whose gradient accumulators and derotation were not in the
plan's count, and in the flops' output inverters (ASAP7 flops have only an
inverted output, and synthesis keeps each register's polarity).

Four a cycle comes about 3,000 cells nearer the plan, but a symbol then
takes 78 cycles and the channel replays 12.8 Msymbol/s, below the
specification's 21.7. The parameter therefore stays at 8, and the planned
size of the partition is corrected to the measured one: about 39,500
placed cells, within the specification's ceiling of 52,000.
