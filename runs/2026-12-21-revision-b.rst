Revision B: the final netlist of revision A at 56%
====================================================

Question
--------

Does revision A's final netlist close at both levels in the outline of
56% utilization (partition 76 x 214.92 um, top 686 x 242.70 um), with its
logic and pin order unchanged and every pin where revision A has it?

Set-up
------

``REVISION=b`` starts each level from revision A's final layout
(``flow/revision_b.mk``, ``START_REVISION = a``):

- the floorplan reads revision A's final netlist and removes its 7,018
  buffers (clock tree, hold and repair buffers) in the partition; the later
  stages build them for the new outline;
- the scan chains stay as stitched, and revision A's chain report
  describes them;
- every signal pin is placed from revision A's final DEF: same layer,
  shape and x, and north pins 12.42 um lower with the north edge;
- the floorplan check's utilization target comes from the revision (56%).

Revision A was rebuilt with the same scripts first: its final DEF and
netlist came out byte for byte the same at both levels.

Runs
----

=========================  ===========  ======  ========  ========  =========  ========
run                        level        util.   setup at  hold at   router     frozen
                                                SS (ps)   FF (ps)   markers    logic
=========================  ===========  ======  ========  ========  =========  ========
``chan-revb-first``        partition    55.9%   +24.3     +7.7      0          1,203
                                                                               changes
``chan-revb-keep-logic``   partition    55.8%   +26.3     +8.1      0          pass
``eq-revb-first``          top                  +64.4     +8.4      52         not run
``eq-revb-m6-offset``      top                  +70.1     +6.6      0          pass
=========================  ===========  ======  ========  ========  =========  ========

Slacks are the flow's final report on its own extraction.

Frozen logic in the partition
  The sign-off command's frozen check against revision A's final DEF failed
  the first partition on 1,203 changes; the five it printed are registers
  whose input logic differs at a cell that revision A's timing repair had
  rebuilt (``remap4870``), and revision B's netlist has 344 such cells
  against revision A's 224. The
  repair of revision B had rebuilt those cones again in another form:
  logically equal (equivalence passed), but not the same cells. Pin swaps
  let the repair rebuild cones of logic, so revision B's repair now swaps no
  pins (``SKIP_PIN_SWAP``, set when a revision starts from another's
  netlist). The second partition passes frozen logic and pin order, and
  lost no setup to it (+26.3 against +24.3 ps).

Router markers at the top
  The first top left 52 spacing markers on M5, all at y = 239.03 um, between
  the ground net's M5 pieces and stream wires. The cause was one M6 strap
  of the top's grid: with the grid counted from the core's south edge (offset
  0.5 um, pitch 5.4 um), revision A has no M6 strap in the strip above the
  partitions (the straps fall at 249.98 um, inside the partitions' row, and
  255.38 um, beyond the core), but revision B, 12.42 um shorter, has one at
  239.18 um, in the strip where the stream wires come down on M5 to the
  partition pins, with M5 pieces joining it. The top's M6 offset is now a
  revision setting, 4.28 um in revision B (0.5 - 12.42 + 3 x 5.4), so every
  M6 strap keeps its distance to the north edge; the second top routed with
  no marker.

Pins
  The pin comparison (``make chan-compare-pins eq-compare-pins``) passes
  both levels: 130 north, 167 south and 2 supply pins in the partition;
  1,040 north, 86 west, 21 south and 2 supply pins at the top. Supply straps
  end at the last crossing inside the core, so a strap's north end moved
  12.891 um, not 12.42 um; the comparison now allows a strap's north end
  within the 1.08 um core margin of the moved edge, and its test has a
  strap cut 2 um short, which it fails.

Supply feed points
  Until now the sign-off command fed the top's rails over the whole length
  of every M9 strap, although the documents said "at the bump sites". Each
  revision's sign-off settings now give the feed points: the points of each
  strap under the 16 um pads of its bump sites, 2 um apart
  (``scripts/bump_sources.py``, 560 points for VDD and 416 for VSS).

Conclusion
----------

Revision B closes in the 56% outline at the flow's figures, with revision
A's logic and pin order. The sign-off runs of both revisions follow in the
release record.
