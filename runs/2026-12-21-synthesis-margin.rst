Synthesis margin for placement
==============================

Both levels missed setup at detailed placement with ideal clocks, the
partition by 71.4 ps (run ``chan-outline-2``) and the top by 55.2 ps (run
``eq-final``, the re-pipelined transform engine placed again).

Cause
-----

Synthesis trades all spare time for area until its own estimate of the
layout shows no slack. For the partition the estimate left 1 ps, and no
margin was set aside (the tool's own report is quoted in ``tools/``).
Placement then loses time that the estimate does not hold: the scan flops
swapped in after the floorplan (setup 24.3 ps on ``SDFHx1`` against
17.3 ps on ``DFFHQNx1`` in these paths), the buffers that repair puts on
the operand nets of the partial-product rows, and real wires. The worst
placed path is the low partial product (16 x 6 bits) of a 16 x 12
multiply in the receiver-side stage. Its adder is a ripple chain of full
adders, chosen because the estimate gave it just enough time::

    Startpoint: u_rx_stage.operand_b[4][2]$_DFF_P_
    Endpoint: u_rx_stage.partial_low[4][22]$_DFF_P_
         2   14.59  189.23  130.83  130.83 ^ u_rx_stage.operand_b[4][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         5    9.24   43.80   40.71  171.77 ^ rebuffer3065/Y (BUFx3_ASAP7_75t_SL)
         1    1.85   45.02   29.23  369.78 v _44777_/CON (FAx1_ASAP7_75t_L)
         ...
         3    1.61   65.45   35.26  954.47 ^ _44928_/CON (FAx1_ASAP7_75t_L)
                                   1017.12   data arrival time
                                    945.70   data required time
                                    -71.42   slack (VIOLATED)

The next paths are the same kind in the averaging (``product[1][28]``) and
the main filter (``product_a[22]``). Synthesis already plans these products
in radix-4 digits, and it has no setting that selects an adder or
multiplier architecture: the width of the carry network follows the time
that a path is given. A margin in synthesis therefore acts on the adders as
well. The constraints stay as they are, and the layout flow and sign-off
still time against 1000 ps.

Fix
---

Synthesis now aims at 92% of the period (80 ps left unused on every
path), at both levels. The 80 ps cover the 72 ps that the partition lost
between the estimate and placement, with some room for the clock tree.
No placement setting was changed: global placement was already timing
driven, and with the margin no setup repair at placement was needed.

With the margin the estimate leaves 97 ps, and the synthesized partition
grew by 2.6% in cells and 2.3% in standard-cell area. Full-adder chains
remain where they fit (2,545 full-adder cells against 2,809), each now
with the margin behind it. Placed in the old outline, the partition met
setup by 20.7 ps, so it lost 76 ps to placement, close to the 72 ps
before. Its placed area of 6,111 um2 then set the outline again (817 rows,
76.0 x 222.75 um), and the top grew by the same 1.89 um. Placed in that
outline the partition takes 6,131 um2, for an estimated final utilization
of 52.1%. Revision B was derived again from the new outline (46 rows,
12.42 um shorter).

In the new outline the worst functional path of the partition is::

    Endpoint                               Delay   Delay   Slack
    u_snapshot_average.partial_high[0][21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  940.71  903.05   37.66 (MET)

Under the flow's constraints, which leave ``scan_en`` free, the worst path
runs from ``scan_en`` to a capture-buffer flop, with 33.2 ps to spare.

At the top, the path from spine slice 0 into the transform engine missed
before because its last full adder drove the wire to the engine register
(5.9 fF, 179 ps). With the margin, part of its carry runs through
majority gates, the wires on it are short, and it meets by 90.8 ps::

    u_transform_engine.parts[66]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  942.16  851.36   90.80 (MET)

The worst path of the level is now chain 0's scan output, which leaves
``u_chan7`` at the east end and crosses the die to ``scan_out[0]`` in the
west eighth of the south edge through ten buffers::

    scan_out[0] (output)                  670.00  638.11   31.89 (MET)

Top synthesis read stale partition views
----------------------------------------

The first top run with the margin read 84.7 ps. Its synthesis had run
before the partition's new views were written, because its stage key
depended on the views' key and not on the views themselves, so it timed
the partition pins by the old partition. The Makefile now writes the views
before the top's synthesis. Synthesized again with the new views, the top
has 18,486 cells in place of 18,013 and places at 31.9 ps. Only that
second run is in ``runs.csv``.

Results
-------

Setup is at the slow corner with the constraints' 5% derates and 30 ps of
uncertainty, ideal clocks, scan flops stitched. Hold is with ideal clocks.

=============================  ==========  ==========  ==========  ==========  ==========
figure                         partition   partition   partition   top         top
                               before      margin,     margin,     before      margin
                                           old die     new die
=============================  ==========  ==========  ==========  ==========  ==========
die (um)                       76.0 x      76.0 x      76.0 x      686.0 x     686.0 x
                               220.86      220.86      222.75      248.64      250.53
synthesized cells              34,731      35,620      35,620      17,999      18,486
slack by the estimate          1 ps        97 ps       97 ps       not logged  82 ps
slack, synthesis, ideal        -55 ps      40 ps       40 ps       64 ps       115 ps
placed cells                   39,549      39,882      39,933      22,186      22,765
standard-cell area (um2)       6,027       6,111       6,131       3,840       3,885
utilization at placement       47.4%       48.1%       47.7%       no target   no target
setup WNS                      -71.4 ps    20.7 ps     33.2 ps     -55.2 ps    31.9 ps
setup TNS                      -909.7 ps   0           0           -55.2 ps    0
hold WNS (ideal clock)         -16.5 ps    -16.2 ps    -15.8 ps    9.6 ps      10.3 ps
SLVT share of cells            11.9%       15.3%       15.3%       not logged  0.6%
=============================  ==========  ==========  ==========  ==========  ==========

The floorplan check passed on both placed levels, and ``make ci-flow``
passed with its bad-input test.

Not checked
-----------

The clock tree, routing, overflow and DRC were not run, so the margin left
after the tree and the router is not known. The top's worst path is a scan
output, timed at the core clock in the functional mode, and its length
follows from where the chain 0 pins stand. Barring the full-adder cell in
synthesis, a further lever on the adder form, was not tried, since
the margin met the goal. The equivalence of the new netlist with the RTL
was not run in this work.