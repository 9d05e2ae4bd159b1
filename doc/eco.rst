ECO flow
========

Release 1.1 changes the design by an ECO on the released layouts of both
revisions. The RTL and the flow scripts of release 1.0 stay as they are, so
``make eq-final`` still rebuilds the 1.0 databases byte for byte. The
change comes as patches in ``eco/``. The ECO flow applies them to a copy of
the committed sources, synthesizes the copy at both levels with the
project's synthesis script, and builds the new and changed logic of each
level into the revision's final layout of that level, the top around the
partition's new views. The released databases are only read.

Running it
----------

You run every target from the repository's root. ``make eq-eco
REVISION=a`` (or ``b``) runs everything that is out of date, from the
released layouts of the revision to the views of both ECO levels:

===========================  ==================================================
target                       result
===========================  ==================================================
``eco-src``                  ``build/eco/src``: the committed ``rtl``,
                             ``model``, ``tb``, ``tests``, constraints, case
                             generator and synthesis script, with every
                             ``eco/*.patch`` applied in name order
``eco-synth``                ``build/eco/anadyr_chan/synth`` and
                             ``build/eco/anadyr_eq/synth``: both levels of the
                             patched copy synthesized, with the references
                             for the equivalence checks
``chan-eco-edits``,          the edit list ``results/eco_edits.tcl`` and
``eq-eco-edits``             ``reports/eco_cones.rpt`` of a level
``chan-eco``                 the partition's ECO, through its views
``eq-eco``                   the top's ECO, through its views
``eco-views``                the ECO views copied into ``views/rev_a_eco``
                             (``rev_b_eco``), where they are committed
``eco-designs``              ``build/eco/designs``: the design descriptions
                             of the patched copy that the ECO's sign-off runs
                             read
``eco-frozen``               the except lists of the ECO's frozen checks,
                             written from the edit lists
``eco-checks``               the own checks on both ECO levels
``chan-eco-equivalence``,    a level's ECO netlist against the patched RTL
``eq-eco-equivalence``
``chan-eco-compare-pins``,   a level's pins against its released layout
``eq-eco-compare-pins``
``eco-pictures``             the picture of the partition's ECO with its new
                             and resized cells marked
``eco-handoff``              the hand-off folder of the ECO layouts
``test-eco-cones``           the cone script on damaged netlists
===========================  ==================================================

The results of a revision go to ``build/anadyr_chan/rev_a_eco`` and
``build/anadyr_eq/rev_a_eco`` (``rev_b_eco`` for revision B), under the file
names of the released runs: ``results/6_final.{odb,def,v,spef,gds}``,
``reports/scan_chains.rpt``, ``5_route_summary.rpt`` and
``6_final_summary.rpt``, and the LEF, the Liberty at each corner and, for
the partition, the GDS in ``views/``. ``ECO_PATCH_DIR`` names another folder
of patches, and ``ECO_THREADS`` (4) sets the threads of every ECO step,
which leaves the stage keys of the released flow untouched.

A patch must apply to the committed files exactly: the copy fails on any
rejected hunk, offset or fuzz. The copy is made from the last commit, not
from the working files. The top is synthesized against revision A's
partition views, as the released top was, so one synthesis serves both
revisions.

Finding the logic
-----------------

Synthesis keeps every register under its RTL name and polarity, so the
registers of a level's released final netlist and of its patched synthesis
pair by name. Synthesis does not keep unchanged logic in the same form
after a small change of the RTL, so the cones are compared by function.
``scripts/eco_cones.py`` gives every register output, clock gate output,
input port and memory or partition output the same random words in all
netlists and simulates each netlist from the cells' Liberty functions,
14,336 patterns in blocks of even and of uneven odds. A register, clock
gate, memory or partition input whose words differ, or that reads a signal
it did not read before, has a changed cone. The second rule catches a
change that only rare patterns show, such as a new register address. Before
it maps anything, the script checks that the released synthesis and the
final netlist agree at every endpoint.

The new and changed cones are then built into the final netlist. A net
whose function some net of the layout already has is taken from the layout,
and every other net gets a new cell from the patched synthesis. A register
that synthesis names with another suffix is renamed. Logic of the layout
that then drives nothing is swept, and a removed register's chain is joined
around it. The script fails on what it cannot map: a cell without LEF, a
clock pin driven by logic, a new or removed memory, an output port without
a port buffer, or a layout that does not agree with the released synthesis.
Equal words are no proof, and the equivalence check of each level against
the patched RTL is.

Steps
-----

``flow/common/eco.tcl`` runs one step of a level in a session of its own,
from the database and constraints of the step before it, and saves the
step's database (``results/eco_1_edit.odb`` to ``eco_5_route.odb``), its
constraints and the nets it changed. A change of a step's script or inputs
reruns that step and the ones after it.

==========  ===============================================================
step        what it does
==========  ===============================================================
edit        removes fill, applies the edit list, swaps the new flops for
            scan flops as after the floorplan, removes the wires of every
            changed net
place       seeds each new cell at the weighted mean of the pins on its data
            nets and legalizes the new cells with every released cell
            locked; joins their data inputs to the nearest buffered copy of
            each released net, hangs new flops and clock gates on the tree
            and gives new clock gates their leaf buffers
scan        joins the scan enables and stitches each new flop into a chain,
            then writes the chain report from the stitched netlist
repair      routes the changed nets globally, repairs setup and hold inside
            a session of the router, legalizes new and resized cells with
            the rest locked
route       detailed route, antenna repair as the released flow does, fill
==========  ===============================================================

The flow's own final stage then writes ``6_final.*`` and the GDS, the top's
merged with the partition's ECO GDS, and the views are written in one
session a corner, as for the released levels.

Settings
--------

Every setting of the released flow holds for the ECO, the repair margins
among them: 9 ps of hold in the partition and 10 ps at the top, no setup
margin (layout description, Clock tree). What the ECO adds:

==================  =======================================================
setting             value and reason
==================  =======================================================
pin swaps           none, so that repair rebuilds no released logic (the
                    layout description's Revision B section)
repair scope        setup repair changes cells of failing paths only, moves
                    no cell, and pads only hold ends that miss the margin;
                    the first runs with the repair's defaults resized 2,045
                    released cells and added 658 delay cells on released
                    ends that met the margin (runs record "ECO flow of
                    release 1.1")
slew, load and      repaired only where a changed net breaks a limit, with
fanout limits       the other released cells and their nets held; the
                    released partition keeps four slew misses by the
                    global-route estimate that sign-off does not see
data inputs         joined to the copy of a released net, among the nets
                    that the flow buffered it into, whose driver is nearest;
                    new logic on the top's reset net at its root broke the
                    slew limit and cost 47 ps of setup
clock pins          a new flop on the leaf of the nearest released flop of
                    its root, a new clock gate on the net of the nearest
                    released gate, so that each is clocked at the depth of
                    its neighbours
new clock gates     sinks on leaf buffers of the fullest released leaf's
                    master, no more sinks on one than that leaf has (a
                    BUFx12 with 32 flops); 32 flops on the gate alone were
                    clocked 178 ps after their neighbours and missed hold
                    by 132 ps
scan enables        the enable net of the nearest released cell of the same
                    kind; a clock gate's enable on a flop's deeper net
                    missed the gating check by 32 ps in revision B
scan chains         each new flop ahead of the flop where its detour is
                    shortest, never behind a chain's last flop; the order of
                    the rest stays, and chains of the top still run through
                    the partitions
==================  =======================================================

The top's database holds the partition's released abstract, so the top's
ECO stops if the new abstract differs from it.

Own checks
----------

``make eco-checks REVISION=a`` runs on the ECO layouts of the revision the
floorplan check of both levels, the pin comparison of both levels against
the released layouts (every pin in the same place, shape and order, and the
same die), scan shift through every chain of both levels, the four-state
reset check of both netlists, flat timing by corner, and the equivalence of
both levels with the patched RTL (the top with its partitions compared at
their pins), and ends with a line a check. Flat timing reads the final
netlists and the per-corner parasitics of the ECO's whole sign-off runs in
``build/signoff/anadyr_chan_eco-rev_a`` and
``build/signoff/anadyr_eq_eco-rev_a``, and the flow's own parasitics only
where those runs do not exist; its report names the inputs it timed. A
setup or hold miss fails flat timing, and with it ``make eco-checks``. Their outputs go to
``build/checks/eco/rev_a``. ``reports/eco_changes.rpt`` of each level counts
the cells added, removed, resized and moved and the nets added, removed and
rerouted against the released final DEF, fill and decap left out and
renamed registers counted as kept.

Sign-off configurations
-----------------------

Each ECO level has its own sign-off configuration per revision,
``signoff/anadyr_chan_eco.toml`` and ``signoff/anadyr_eq_eco.toml`` with
``-D revision=rev_a`` or ``rev_b``. They include the locked limits and the
common settings of release 1.0 unchanged, and read the patched copy through
``build/eco/designs``, so that the bench, coverage, mutants, gate-level
simulation and power run on the release 1.1 RTL and cases. Their own
targets are goals:

==================  ===================  ===================  ================
goal                partition            top                  source
==================  ===================  ===================  ================
die area, A         <= 17,278 um2        <= 175,013 um2       released die
die area, B         <= 16,334 um2        <= 166,493 um2       released die
cells added         <= 900               <= 465               edit lists of
                                                              744 and 372
                                                              cells, plus 20%
                                                              and 25%
==================  ===================  ===================  ================

The bound on the cells added comes from each level's edit list of revision
A, with 20% (partition) and 25% (top) for the buffers and resized cells of
placement and repair. The partition's bound was set before its first layout
run. The top's bound of 350 was set the same way from its first edit list
of 282 cells, and raised to 465 when the second top-level patch
(``eco/05-sequence-results.patch``) grew that list to 372 cells. The frozen table compares each ECO with the
revision's released final DEF and keeps the pin order, the placement and
the clock tree. Its except list (``signoff/*_eco.rev_a.frozen.toml``,
written by ``make eco-frozen`` from the edit list and checked to be current
by ``make signoff``) names the removed cells, the released and new names of
renamed registers, the new flops and clock gates that join the clock tree,
and the tree's new leaf buffers. The top's logic changes (design review
rows R22 to R25), so the top freezes no logic. Every committed view in
``views/rev_a_eco`` and ``views/rev_b_eco`` must equal the one that the
layout gives (``[[rebuilt]]``).

Limits
------

- The views carry the generator line of the released views, which names
  ``make chan-views`` and ``make eq-views``.
- A new flop never goes behind a chain's last flop, so the link to each
  scan output stays as released. A new synchronizer's first stage stops the
  scan step, since it must stay directly ahead of its second stage.
