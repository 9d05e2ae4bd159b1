ECO flow of release 1.1
=======================

Question
--------

Does the ECO flow bring a functional change of both levels into the
released layouts of both revisions, with the released margins, the router
at 0 violations and the released cells left alone where the change does not
need them?

Set-up
------

Two patches were applied in this order. The partition's patch of release
1.1 was not written yet, so a stand-in of the same kind stood for it, which
was not committed: ``carrier_decision`` gains a 48-bit output of the four
decision-frame errors it registers, and ``chan_control`` two 16-bit counts
of the decisions of each polarization with an error of a quarter level or
more, held at each pass end behind a new clock gate and read at address
0x3A. That is 64 new flops, a new clock gate and a changed read multiplexer
in front of ``ctl_rdata``. The second is ``eco/02-sequence.patch`` of commit
``78634fa``, which changes the sequencer of the top (8 new registers). The
released layouts are those of runs ``chan-r10-outline``, ``eq-r10-outline``,
``chan-revb-keep-logic`` and ``eq-revb-m6-offset``, which the released flow
found up to date. ``ECO_THREADS`` was 6. The last runs of both levels and
revisions are ``chan-eco-a``, ``chan-eco-b``, ``eq-eco-a`` and ``eq-eco-b``
in the table of runs.

The copy's synthesis without patches gave the released synthesized netlist
of each level byte for byte, with the thread count changed.

Finding the logic
-----------------

The first compare of the released and the patched partition was
structural, register by register, and found 6,294 of the 8,146 registers
and all 79 clock gates changed. Synthesis had mapped unchanged logic
otherwise: the enable of a receiver tap gate had the same function but
other gates (a NOR2 in place of an AND2 with an inverter, a reset driver of
another size). The cones are now compared by function on simulated words.
The released synthesis and the final netlist agree at all 17,193 endpoints
of the partition and all 14,191 of the top, which checks the simulation on
the whole design.

==========================================  ==========  =======  ===========
compare in the partition                    registers   new      clock gates
                                            changed     flops    changed
==========================================  ==========  =======  ===========
structure of each cone                      6,294       64       79
words alone, 10,240 patterns                30          64       0
words or any other support                  156         64       1
words or a newly read signal (kept)         32          64       0
==========================================  ==========  =======  ===========

Words alone missed ``ctl_rdata[1]`` and ``[2]``, whose change shows only at
address 0x3A of a read. Counting every support difference also flagged 123
``u_rx_stage.window`` registers and a gate enable whose old cones read
signals that their function does not need. With the kept rule the
partition's edit list adds 489 cells, takes 106 nets from the layout and
removes 215 cells (212 in revision B). The top's adds 282 cells for 8 new
and 46 changed registers, 8 of them renamed (``waiting[k]`` lost its
enable suffix), takes 80 nets and removes 157 cells.

Runs and fixes
--------------

Runs 1 to 4 were made on the partition of revision A by hand with the step
scripts as they stood, the others through ``make``.

Run 1, the repair's defaults: the new clock gate drove its 32 flops
straight, and the capture clock of ``lock_error`` reached them 178 ps after
its neighbours::

    142.58  404.40 ^ u_chan_control.u_lock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    -132.13   slack (VIOLATED)

The repair then resized 2,045 cells (704 to another threshold) and added
772 hold buffers. A new clock gate now hangs where the nearest released
gate hangs and drives a leaf buffer like the released gates (a BUFx12 for
up to 32 flops), and setup repair keeps to failing paths.

Run 2: hold before repair was -11.0 ps at the fast corner at 29 ends, but
repair added 691 delay cells, 658 of them on released ends that met the
9 ps margin, because the repair also pads ends that meet it narrowly.
Run 3 pads only ends that miss the margin: 30 delay cells.

Run 4: ``repair_design`` resized 10 cells and added a buffer for four slew
misses of released delay cells that the release already had by the
global-route estimate (332 ps against 320 ps, ``hold9033/Y``). It now runs
only where a changed net breaks a limit.

Run 5, revision B: the new gate's test enable was joined to the enable net
of the nearest flop, deep in the enable tree, and missed its gating check::

    1125.23   data arrival time (u_chan_control.u_lock_gate.u_icg/SE)
    -32.16   slack (VIOLATED)

Repair mended it by resizing 16 cells. A new gate's enable now joins the
net of the nearest released gate: setup before repair read +12.0 ps and 2
cells were resized.

Run 6 changed the seeds of the new cells from the mean of the pins on nets
of up to 50 pins, taken 20 times, to a mean in which each net weighs as one
connection, repeated until no seed moves by a site (53 rounds in revision
A's partition).

Run 7, the first with the top's patch: the 8 renamed registers counted as
new cells, so the scan step stitched them a second time and stopped
(``chain 0 has 2 successors after _06206_``). The edit step now keeps the
released cells under the names that the edits give them, and each step
reads the constraints that the step before it wrote.

Run 8: the new logic of both levels took released nets at their roots. At
the top of revision B, new cells on the core reset net broke the slew limit
(327 ps against 320 ps at ``eco_31372_/A``) and setup read -5.5 ps before
repair; ``repair_design`` then buffered 33 nets and resized 43 cells. Each
data input of a new cell now joins the copy of its net, among the nets that
the flow buffered it into, whose driver is nearest: setup before repair
read +41.4 ps (+121.3 ps in revision A, against +73.7), and no limit broke.

Run 9: in revision A's partition a new net of the read multiplexer still
broke the slew limit (344 ps), and ``repair_design`` resized 10 cells, most
of them released. It now runs with the other released cells and their
output nets held: 2 cells resized and 1 net buffered.

A further stand-in that also drops ``match_used`` (12 registers leave,
``choice_used`` with them) found two faults of the cone script: two removed
flops next to each other on a chain, and a removed flop that reads another
through a hold buffer while that one reads it through its scan input. Both
are fixed. That ECO proved equivalent and shifted through all 8,134 flops.

Results
-------

Slacks are the flow's final report on its own extraction, setup at the slow
and hold at the fast corner. Counts compare the final DEFs, fill and decap
left out and renamed registers counted as kept.

==========================  ==========  ==========  ==========  ==========
figure                      partition   partition   top A       top B
                            A           B
==========================  ==========  ==========  ==========  ==========
setup, released (ps)        +27.4       +26.3       +130.0      +70.1
setup, ECO (ps)             +27.8       +25.9       +129.9      +69.6
hold, released (ps)         +5.5        +8.1        +7.2        +6.6
hold, ECO (ps)              +5.5        +8.1        +7.2        +6.4
hold before repair (ps,     -13.2       -21.7       +8.6        +6.7
global-route estimate)
hold buffers of repair      26          25          9           2
cells added                 517         515         291         284
cells removed               215         212         157         157
cells resized               1           0           0           0
cells moved                 2           0           0           0
nets rerouted               640         648         217         217
utilization                 52.4%       56.2%
router violations           0           0           0           0
==========================  ==========  ==========  ==========  ==========

The partition's new flops went into its chains 4 and 5 (48 and 16 in
revision A, 52 and 12 in revision B, 44.2 and 46.7 um of detour in all), the
top's into chain 0.

Checks
------

``make eco-checks`` passed on both revisions: the floorplan check of both
levels, scan shift through every chain of both levels, the four-state reset
of both netlists, flat timing, and the equivalence of both levels with the
patched RTL (``EQUIVALENT``, 17 to 19 s for the partition, 4 to 5 s for the
top). Flat timing on the flow's netlists and parasitics:

==================  ============  ============  ============  ============
flat timing         A released    A ECO         B released    B ECO
==================  ============  ============  ============  ============
setup at SS (ps)    +17.6         +17.2         +18.0         +17.7
hold at FF (ps)     +7.2          +7.2          +6.6          +6.4
==================  ============  ============  ============  ============

The equivalence check failed as it should on revision A's released netlists
against the patched RTL, ending without a proof (``INCONCLUSIVE (exit 2)``)
after 564 s for the partition and 457 s for the top. ``make
test-eco-cones`` refused all four damaged inputs.

Run time
--------

``make eq-eco`` from released layouts took 1 min 54 s for revision A and
1 min 56 s for revision B, copy and synthesis included, in at most 1.1 GB.
In each level the cone script took 10 to 15 s, the five steps about 16 s,
the finish and GDS 13 s in the partition and 18 s at the top, and the views
10 to 14 s.

Not checked
-----------

No sign-off command ran on an ECO layout, since the ECO's sign-off
configurations are written elsewhere. The clock slew at the partition's new
flops read about 30 ps at the typical corner in the flow's own timer, and
the sign-off figures of clock slew and port skew were not taken. The
partition's patch of release 1.1 was not run.
