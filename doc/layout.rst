Layout flow
===========

Both levels are built by the same flow, from the synthesized netlist to a
GDS, with OpenROAD-flow-scripts on the ASAP7 platform. The partition
``anadyr_chan`` is finished first, its abstract and timing views are written
from the routed layout, and the top ``anadyr_eq`` is then built around eight
copies of it. This document covers the stages after detailed placement. The
floorplan, the scan insertion and the placement are described in the
floorplan description, and the constraints in the constraints description.

Running it
----------

Each stage has a make target and keeps its database, so a change reruns
only the stages whose inputs changed in content:

==========================  =================================================
target                      result in ``build/LEVEL/rev_a/results``
==========================  =================================================
``chan-cts``                ``4_cts.odb``, ``4_cts.def``: clock tree, repair
``chan-grt``                ``5_1_grt.odb``: global route, repair, antennas
``chan-route``              ``5_route.odb``: detailed route, filler cells
``chan-final``              ``6_final.{odb,def,v,spef,gds}``
``chan-views``              ``build/anadyr_chan/rev_a/views``: LEF, Liberty
                            for the slow, typical and fast corners, GDS
``eq-cts`` to ``eq-final``  the same stages of the top
==========================  =================================================

``make eq-final`` runs everything that is out of date, the partition's views
included. Each stage writes a short summary into ``reports/``
(``4_cts_summary.rpt``, ``5_route_summary.rpt``, ``6_final_summary.rpt``).

Clock tree
----------

The tree is built on ``clk`` (and ``reg_clk`` at the top) from BUFx4, BUFx8
and BUFx12 LVT buffers, with clock wires estimated at the M5 resistance
(``flow/common/set_rc.tcl``), which is the layer the tree is routed on. The
platform's own clock wire estimate is 2.7 times higher and lengthens the
tree.

In the partition, the clock pins of the four memories are taken off the
clock net before the tree is built (``flow/common/pre_cts.tcl``). Left on
the net, the memories get a tree of their own that reaches them far earlier
than the registers, and the hold repair on their inputs then needs many more
buffers. After the tree, each memory gets a clock buffer of its own, of the
size of the nearest leaf buffer, placed 2 um outside its pin edge and driven
from the same net as that leaf buffer (``flow/common/post_cts.tcl``). The
memory is then clocked at the depth of the registers around it. Joining the
memory pins to a leaf net instead slowed the clock edge of every register on
that leaf past the 60 ps limit at the typical corner.

At the top, the partitions stay on the tree. Their timing views carry the
partition's own insertion delay (``max_clock_tree_path`` of about 300 ps at
the slow corner), and the tree builder clocks each partition pin early by
that amount, so that the partitions' registers and the spine's registers are
clocked together.

After the tree the constraints are read again with the tree marked as built,
so that the port budgets count from the mean clock arrival at the registers
(see the constraints description), and timing is repaired with the
propagated clocks. The partition keeps a hold margin of 9 ps and the top
10 ps. On the routed partition the flow's estimates read hold up to 8.6 ps
better than the sign-off command's extraction at the inputs near their
limit, and at the top up to 26 ps at a few pins, so the margins cover what
the estimates miss (runs record "Hold buffers on the scan shift paths").

Most hold cells sit on the scan shift paths, where the chain input of a
flop is driven straight from its neighbour's output. These paths are timed
in the flow because its constraints leave ``scan_en`` free. A hop on one
leaf of the tree meets hold with about 14 ps to spare at the fast corner,
so only the hops across leaves and near the ports need delay. The repair
uses the kit's delay cells HB1xp67 to HB4xp67, which the platform's list of
weak cells bars and ``flow/dont_use.mk`` frees, so that one cell sized to
the need replaces a chain of small buffers. The tree stage reports the hold
slack of every scan and data input before and after repair
(``reports/4_cts_hold_classes_before.rpt`` and ``4_cts_hold_classes.rpt``).

Routing
-------

Signals are routed on M2 to M6 in the partition and on M2 to M7 at the top,
with the clock on M4 and above. After global routing, the design is repaired
again with the global-route parasitics, and antennas are repaired before and
after detailed routing. Filler cells close the rows, and the routed database
is written as DEF and merged with the cells' layout (and at the top with
the partitions' GDS) into a GDS.

The kit's memories have no layout of their own. They stay empty in the GDS
(``GDS_ALLOW_EMPTY``), and their LEF pins stand for them in the checks.

Partition views
---------------

The views that the top reads are written from the finished partition, with
its extracted parasitics and propagated clocks, in a session of its own for
each corner (``flow/common/write_views.tcl``). With several corners loaded
in one session, the fast view would get the slow corner's clock-to-output
and hide hold misses at the top. ``set_driving_cell`` is dropped while the
constraints are read for the views, because the model would otherwise count
the port driver into every arc. The abstract LEF and a copy of the
partition's GDS are written beside the Liberty files.

Own checks
----------

These checks are the project's own and run besides the sign-off command:

=========================  ==================================================
target                     what it checks
=========================  ==================================================
``chan-scan-shift``,       a pattern shifted through every chain of the
``eq-scan-shift``          stitched netlists comes out with the length and
                           inversion of the stitcher's report (the top with
                           the partition's netlist in its eight places)
``xreset``,                no control output is unknown after reset, from an
``xreset-netlist``         all-X start, on the RTL and on the netlists
``chan-check-floorplan``,  utilization, macros, keep-outs, channels, pin
``eq-check-floorplan``     sides and order, the SLVT share, routing layers and
                           scan chains on a placed or final DEF
``flat-timing``            setup at the slow corner and hold at the fast one,
                           in both modes, on the top linked with the
                           partition's netlist in its eight places, each copy
                           with the partition's parasitics
``chan-compare-pins``,     every pin of revision B against revision A: west
``eq-compare-pins``        and south pins at the same place and shape, north
                           pins at the same x and moved with the north edge,
                           supply straps at the same x with their north end
                           within the core margin of the moved edge
``pin-table``              with ``PIN_TABLE_FLAGS=--check``: the generated
                           pin tables of the integration notes equal what the
                           final layouts give
``handoff``                the hand-off folder, then ``check_views.py`` on
                           each level: LEF, Liberty, netlist, SPEF and
                           resolved constraints against the final DEF
=========================  ==================================================

``make final-checks REVISION=a`` (or ``b``) runs the floorplan check on
both final layouts, scan shift and the four-state reset on the final
netlists, flat timing and, in revision B, the pin comparison at both levels
and the pin tables, and ends with a line a check.

Each has a test target (``test-scan-shift``, ``test-xreset``,
``test-flat-timing``, ``test-compare-pins``, ``test-check-views`` and the
floorplan check's own test) that runs it on damaged inputs and passes only
when every one of them fails.

The floorplan check reads the final DEF with ``--stage final`` through
``make chan-check-final`` and ``make eq-check-final``. Flat timing takes the sign-off command's netlists and
parasitics when a sign-off run has written them, and the flow's final
netlists and SPEF otherwise. Setup is read at the slow corner and hold at
the fast one, each with that corner's parasitics. A negative worst slack in
any mode fails ``make flat-timing``, and so ``make final-checks``, once every
mode and corner has been timed. The figures still list every session, and a
FAIL line gives the mode, corner, check and worst slack of each miss. Besides
the damaged inputs, ``make test-flat-timing`` times the intact layouts with
the core clock period set to 800 ps, and that case passes only when the
session ends on the setup miss with no fault in its inputs.
