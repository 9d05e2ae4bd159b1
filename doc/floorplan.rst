Anadyr-EQ floorplan
===================

The top level ``anadyr_eq`` holds eight copies of the estimator partition
``anadyr_chan`` (``u_chan0`` to ``u_chan7``) in one row above a spine of top
logic on the south edge. Each partition is placed and hardened once, and the
top uses its abstract and timing views. The layout scripts under ``flow/``
build both levels to GDS (see the layout flow description), and
``scripts/check_floorplan.py`` holds every placed and final layout to the
rules below.

.. image:: images/anadyr_eq_routed.png
   :width: 100%

Partition
---------

.. image:: images/anadyr_chan_routed.png
   :width: 30%
   :align: right

Outline
~~~~~~~

The partition is 76 um wide, so that eight partitions, seven channels of
10 um and margins of 4 um fill the top's 686 um. Its height comes from the
placed area. Utilization is the standard-cell area, taps included and fill
and decap left out, over the core area less the macro area, and it must read
52% on the final layout. The final area is estimated from the placed area:

``A_final = 1.07 A_placed``

The factor is measured on the routed partition of run ``chan-r10-outline``
in the run records: the clock tree, the repair after the tree and the hold
delay cells of the scan shift paths and of the macro inputs took the
standard-cell area from 6,405 um2 at placement to 6,868 um2 routed. The
core keeps 1.08 um (four rows) from each edge of the die and is 1367 sites
(73.818 um) wide, so the height is

``H = 2.16 + 0.27 ceil((A_final / 0.52 + A_macros) / (73.818 x 0.27))``

The outline of revision A was set again from that run, on the RTL with the
quadrant reference and the hold repair of the runs record "Hold buffers on
the scan shift paths":

==========================================  ==============
figure                                      value
==========================================  ==============
placed standard-cell area ``A_placed``      6,405 um2
routed standard-cell area ``A_final``       6,868 um2
macro area ``A_macros``                     3,429 um2
rows                                        834
die, revision A                             76.0 x 227.34 um
utilization of the routed partition         52.1%
==========================================  ==============

The first outline of 76 x 222.75 um had been set with a factor of 1.06 and
separate macro-input hold buffers, and routed at 54.0%, because the hold
buffers of the scan shift paths (about 8,000 cells) had been left out. The
next, 76 x 229.5 um with a factor of 1.13, held those buffers. The hold
repair now keeps a margin taken from the flow's correlation with sign-off
and uses the kit's delay cells, which took the factor to 1.07 and the
outline 8 rows lower.

Memories
~~~~~~~~

Every pin of the kit's memories is on M4 along the macro's west edge as
drawn. A macro is therefore turned so that this edge faces the logic that
uses it, and ``flow/anadyr_chan/macros.tcl`` finds each one by its kit macro
name. Origins are snapped to the site grid across and to 2.16 um upward,
the common step of the rows and of the M4 tracks, so that the macro pins
sit on tracks.

==================  =====================  ============  ======  =========================
memory              kit macro              size (um)     turned  place
==================  =====================  ============  ======  =========================
capture buffer      ``fakeram_256x128``    16.72 x 84    MY      west edge, top, under the
                                                                 stream pins, pins east
tap banks 0 and 1   ``fakeregfile_64x64``  8.36 x 28     R0      east edge, stacked at
                                                                 mid-height, pins west
history             ``fakeram7_64x256``    33.25 x 46.8  R0      south-east corner, pins
                                                                 west
==================  =====================  ============  ======  =========================

Keep-outs
~~~~~~~~~

No row comes within 1.08 um of a macro on any side (``MACRO_ROWS_HALO_X``
and ``_Y``, applied when the taps are placed). Beside each pin edge a soft
placement blockage keeps global placement off a strip, so that the hold
buffers of the macro inputs land next to the pins when the tree is built.
Detailed placement and later repairs may still use the strip. The strip is
sized for five BUFx2 buffers (0.0729 um2 each) for every switching input, at
half fill:

===================  =========  =======  ========  =========  ============
macro                switching  hold     area      pin edge   strip width
                     inputs     buffers  (um2)     (um)       (um)
===================  =========  =======  ========  =========  ============
fakeram_256x128      138        690      50.3      84.0       1.5
fakeregfile_64x64    78         390      28.4      28.0       2.0
fakeram7_64x256      264        1,320    96.2      46.8       4.0
===================  =========  =======  ========  =========  ============

A register file's write mask is tied to all ones and does not switch. The
four memories take 2,790 hold buffers, 203 um2 in all. After detailed
placement the strips are 6 to 14% full, endcaps included, so the buffers
have room.

Pins
~~~~

Every signal pin is on M5 on the north or south edge, at least 0.24 um from
its neighbour. The stream stays over the capture buffer and its port
registers. On the south edge the control bus keeps west of the middle and
the snapshot bus east of it, next to the history. Chain ``k``'s scan pins
stand in the middle of the ``k``-th eighth of the edge.

===================================  =====  ======================
pins                                 edge   region (um from west)
===================================  =====  ======================
``smp_*``                            north  1 to 38, in bit order
``ctl_*``                            south  1 to 36, in bit order
``clk``, ``rst_n``, ``scan_en``      south  38, 37, 39
``snap_*``                           south  40 to 75, in bit order
``scan_in[k]``, ``scan_out[k]``      south  9.5 k + 4.25, + 5.25
===================================  =====  ======================

Power grid
~~~~~~~~~~

======  ===========  ==========  ==========  ==========================
layer   direction    width (um)  pitch (um)  use
======  ===========  ==========  ==========  ==========================
M1, M2  along rows   0.018       0.54        followpin rails
M5      vertical     0.12        2.7         straps
M5      vertical     0.12        1.08        straps over the memories,
                                             joined to their M4 supply
                                             rails and to M6
M6      horizontal   0.288       5.4         straps, the partition's
                                             ``VDD`` and ``VSS`` pins
======  ===========  ==========  ==========  ==========================

The M5 pitch was halved from 5.4 um, and the straps over the memories were
added, after the first whole sign-off run read a static drop of 1.6% at the
tap banks against the 1% limit (run record of the first routed partition).
The flow's own drop analysis, which reads a vectorless activity, went from
2.1% to 1.1% with both changes.

Taps stand every 25 um along each row and at each row end.

Scan
~~~~

Every flop is a scan flop. Synthesis maps the registers to ``DFFHQN``
flops, and after the floorplan an odb script replaces each one by its
``SDFH`` twin, keeping its name and nets, and ties its scan enable to
``scan_en``. After global placement a second script stitches eight chains by
location. Each chain takes one eighth of the flops in a vertical stripe and
runs north through the stripe's west half and back south through its east
half, so both of its pins are on the south edge. The scan flops have only an
inverted output, so each chain inverts at every flop. Global placement and
the repair after it give ``scan_en`` a tree of buffers and inverter pairs.

Top level
---------

Outline
~~~~~~~

The die is 686 um wide. Its height is the 24 um spine, the partition and a
3.78 um strip above the partitions: the 1.08 um halo, five rows for the
buffers of the stream ports and the core margin. Without rows there the
stream buffers were placed in the spine, 220 um away from both pins.
Partition ``k`` stands on the spine at ``x = 4 + 86 k`` um, rounded to the
0.432 um grid (the common multiple of the site width and the M3 and M5
pitches), so that its pins meet the top's tracks. The channels are therefore
9.968 or 10.4 um wide. The channels hold no rows and stay plain routing
space.

=================  ====================================================
item               revision A
=================  ====================================================
die                686.0 x 255.12 um
core               1.08 um inside the die
spine              rows from 1.08 um up to the partitions' halo
partitions         x = 3.888, 89.856, 175.824, 261.792, 348.192,
                   434.160, 520.128 and 606.096 um, y = 24.0 um
north strip        five rows above the partitions' halo, 252.45 to
                   253.80 um
=================  ====================================================

Pins
~~~~

==========================================  =====  =========================
pins                                        edge   place
==========================================  =====  =========================
``smpK_*``                                  north  each bit straight above
                                                   its pin on partition K
``csr_*``, ``done_irq``, ``reg_clk``,       west   2 to 22 um from the south
``reg_rst_n``                                      edge, in name order
``clk``, ``rst_n``, ``scan_en``             south  middle
``scan_in[k]``, ``scan_out[k]``, k < 8      south  middle of the k-th eighth
``scan_in[8]``, ``scan_out[8]``             south  8 um from the west edge
==========================================  =====  =========================

The west pins lie within the spine's height, so a shorter revision keeps
their coordinates.

Power grid
~~~~~~~~~~

The spine has the partition's rails and M5 and M6 straps. Over the whole die
a mesh of M7, M8 and M9 straps carries the supply, and the M7 straps drop
onto each partition's M6 straps. The M9 straps are the top's supply pins and
run under the bump sites given in the integration notes, ``VDD`` at
``x = 25 + 50 i`` and ``VSS`` at ``x = 50 + 50 i``.

=====  ==========  ==========  ==========  ===============================
layer  direction   width (um)  pitch (um)  joins
=====  ==========  ==========  ==========  ===============================
M7     vertical    0.544       10.8        M6 straps of spine and
                                           partitions (cut pitch 0.078)
M8     horizontal  1.6         21.6        M7
M9     vertical    1.6         50          M8 (cut pitch 0.114)
=====  ==========  ==========  ==========  ===============================

Scan
~~~~

The top stitches nine chains. Chains 0 to 7 take the core-clock flops of the
spine in eight stripes from west to east and then continue into the
partitions' chains of the same number, which the RTL threads through the
partitions in channel order. Chain 8 takes the register-clock flops. The
first stage of each two-flop synchronizer is always followed on its chain by
its own second stage, so no chain ends on a first stage and a first stage
feeds nothing else.

Revision B
----------

Revision B keeps the netlist and shortens each partition until its
standard cells fill 56% of the core area outside the memories on the final
layout. The height follows from the routed area of revision A with the
formula of the Outline section, the target 0.56 in place of 0.52:

==========================================  ==============
figure                                      value
==========================================  ==============
routed standard-cell area, revision A       6,868 um2
                                            (run ``chan-r10-outline``)
rows at 56%                                 788
die, revision B                             76.0 x 214.92 um
top die, revision B                         686.0 x 242.70 um
==========================================  ==============

Each partition and the die lose 12.42 um (46 rows) at the north edge. The
spine, the west pins and the south pins keep their coordinates. The stream
pins move down with the north edge at the same x positions.
``flow/revision_b.mk`` holds that outline, and ``REVISION=b`` builds it.

Revision B starts each level from revision A's final layout rather than from
synthesis. The floorplan reads revision A's final netlist and removes its
buffers (clock tree, hold and repair buffers), which the later stages build
again for the shorter outline; the scan chains stay as stitched; and
``flow/common/pins_reference.tcl`` places every signal pin from revision A's
final DEF, with the same layer, shape and x, moving north pins with the
north edge. Timing repair swaps no pins in revision B, because a pin swap
lets it rebuild cones of logic, which the frozen logic of the sign-off
would count as changes.

The top's M6 straps count from the core's south edge at a 5.4 um pitch. So
that none of them crosses the strip above the partitions, where the stream
wires come down on M5, revision B sets their offset to 4.28 um in place of
0.5 um: each strap then stands at revision A's distance from the north edge.
With the offset of revision A, one strap at y = 239.18 um left 52 router
markers (runs record "Revision B").

Running the flow
----------------

You run every target from the repository's root.

===========================  ================================================
target                       result
===========================  ================================================
``make chan-floorplan``      partition through the power grid, scan flops
                             swapped
``make chan-global-place``   global placement and scan chains
``make chan-place``          detailed placement
``make chan-views``          abstract LEF and Liberty at each corner
``make eq-place``            the top through detailed placement
``make ci-flow``             the partition through global placement, its
                             checks, the floorplan check and its test
``make ci-equivalence``      the placed partition netlist against the RTL
``make pictures``            the two pictures in this document
===========================  ================================================

Add ``REVISION=b`` to select the other outline. Each stage is keyed by a hash of
its inputs (netlist, constraints, settings, scripts and the previous stage),
so a stage runs again only when one of them changes in content.

The equivalence run has not given an answer yet. It ends inconclusive on the
synthesized netlist as well as on the placed one, at registers of the RTL's
arrays, and the run records give the details.

The flow stops with an error when a query in the constraints matches
nothing, when an endpoint is left unconstrained after the chains are
stitched, when a macro is unplaced, outside the die, off the
manufacturing grid, turned otherwise than set or overlapping another, and
when a supply pin is open or the grid does not reach it.

``scripts/check_floorplan.py`` reads a placed or final DEF and the flow
settings (``--stage global``, ``place`` or ``final``; the top also needs
``--lef`` with the partition's abstract) and fails on any of these:

==================  ==========================================================
item                rule
==================  ==========================================================
utilization         partition only; standard cells with taps, without fill
                    and decap, over the core less the macros. At placement
                    no more than the target plus 1 point, on the final
                    layout the target within 1 point
macros              placed inside the die and turned as set
keep-outs           no row and no cell within the halo, and at placement a
                    soft blockage of the set width beside each memory's pin
                    edge (the flow drops these blockages after placement)
channels            top only; every gap between neighbouring partitions at
                    most 12 um, with no row in it
pin sides           each pin on the edge that the first matching setting names
pin order           each bus in bit order along its edge, and each top stream
                    pin straight above its pin on its own partition
SLVT share          at most 35% of the standard cells, by count, fill, decap
                    and taps left out
layers              signal pins between the lowest and highest routing
                    layers, supply pins on their set layer, signal wires and
                    vias within the routing layers
scan enable         every scan flop, clock gate and partition enable on a tree
                    of buffers and inverter pairs from ``scan_en``, with no
                    register driving it
chains              each ``scan_in[k]`` reaches ``scan_out[k]`` through flops
                    of the chain's own clock, every scan flop is on a chain,
                    and a synchronizer's first stage is followed by its second
==================  ==========================================================

``scripts/test_check_floorplan.py`` damages a DEF in up to eighteen ways
(a turned memory or partition, a moved or raised pin, a cut chain, a
register on the scan enable, a missing strip, bits out of order, a wide
channel, every cell SLVT, decap counted as logic, a wire above or below the
routing layers), each where it applies to the level and stage, and expects
each to fail.

Placed results
--------------

Both levels were placed at 1.0 GHz. Setup is at the slow corner (SS, 0.63 V,
100 C) with the constraints' derates, ideal clocks and estimated wires, and
before the timing repair that follows the clock tree. Hold is with ideal
clocks. The top is timed with the partition's views from its placed stage,
and the memories' timing rests on their typical Liberty with a 10% derate,
so these figures are estimates.

===============================  ================  ================
figure                           ``anadyr_chan``   ``anadyr_eq``
===============================  ================  ================
die (um)                         76.0 x 222.75     686.0 x 250.53
synthesized cells                35,620            18,486
placed cells (taps included)     39,933            22,765
standard-cell area               6,131 um2         3,885 um2
utilization                      47.7%             no target
scan flops                       7,620             6,254
setup WNS                        33.2 ps           31.9 ps
setup TNS                        0                 0
hold WNS                         -15.8 ps          10.3 ps
===============================  ================  ================

Both levels meet setup at placement. The partition's worst functional paths
are the ripple adders of the multiplier products in the averaging, the
receiver-side stage and the main filter, with 37.7 ps or more to spare.
The flow's constraints leave ``scan_en`` free, and its path to the capture
buffer's flops sets the partition's figure above. At the top the worst path
runs from chain 0's end in ``u_chan7`` across the die to ``scan_out[0]`` in
the west eighth of the south edge. The worst functional path runs from
spine slice 0 into the transform engine, with 90.8 ps to spare. The run
records hold the paths.

Synthesis margin
~~~~~~~~~~~~~~~~

Synthesis aims at 92% of the 1000 ps period, so its estimate of the layout
leaves 80 ps of every path unused (the synthesis script in ``tools/`` sets
it). The constraints are not changed, so placement, repair and sign-off
still time against the full period. The margin comes from the partition's
placement without it. The estimate then left 1 ps and placement ended at
-71.4 ps, a loss of 72 ps to the scan flops, the buffers of the operand
nets and the wires. The margin is that loss rounded up. With it the
estimate leaves 97 ps and the same outline placed at +20.7 ps, a loss of
76 ps. The margin costs 2.3% of synthesized standard-cell area.
