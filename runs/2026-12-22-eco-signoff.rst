Release 1.1: sign-off of the ECO layouts
========================================

Question
--------

Do the ECO layouts of both revisions, built by ``make eq-eco`` from the
patches in ``eco/`` (01 to 04) on the released final databases, read
``SIGNOFF PASS`` at both levels with the ECO's own configurations, and do
the project's own checks pass on them?

Build
-----

On a fresh build folder, ``make eq-final`` rebuilt both revisions of
release 1.0, and their views equalled the committed ``views/rev_a`` and
``views/rev_b`` byte for byte. ``make eq-eco eco-views`` then built both
ECOs (1 min 41 s and 1 min 43 s side by side), and the ECO views equalled
the committed ``views/rev_a_eco`` and ``views/rev_b_eco``. Adding the bench
patches 03 and 04 left the synthesized netlists of the patched copy and
the four final DEFs unchanged byte for byte.

Runs
----

Each level had a layout-only run first (``--only`` with every check but
those of the bench, coverage, mutants, gate-level simulation, power and
drop), at ``-j 8``, before the bench patches 03 and 04 were in ``eco/``.
Every check passed on both
partitions and on the top of revision A, except the top's goals, whose
error-loop goal reads a bench figure that such a run does not make.

The whole runs with ``--record`` followed on commit ``950d812`` (the
commits after it change no file that the runs read), partition
before top, the partition of revision B beside the top of revision A, on a
machine that also ran CI in the same hours:

===============  ========  =======================================  =========
level            revision  verdict                                  time
===============  ========  =======================================  =========
anadyr_chan_eco  A         ``SIGNOFF PASS``, 30 checks passed       58 min
anadyr_eq_eco    A         ``SIGNOFF PASS``, 31 checks passed,      43 min
                           levels included
anadyr_chan_eco  B         ``SIGNOFF PASS``, 30 checks passed       64 min
                           (``-j 6``)
anadyr_eq_eco    B         ``SIGNOFF PASS``, 31 checks passed,      42 min
                           levels included
===============  ========  =======================================  =========

Antenna (ASAP7 has no antenna rules), faults (none listed) and record
(written, not compared) were not applicable, and levels in the partitions.
The frozen check passed with the generated except lists: 211 placement and
110 clock-tree exceptions in partition A, 208 and 110 in partition B, and
165 and 24 in each top. Lines of the
logs::

    PASS  frozen       4 of 4 items passed, 154 s
            note: placement: frozen.except allows 211 changes
            note: clock_tree: frozen.except allows 110 changes
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS anadyr_chan_eco-rev_a: 30 passed; not applicable: antenna, levels, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS anadyr_eq_eco-rev_a: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS anadyr_chan_eco-rev_b: 30 passed; not applicable: antenna, levels, faults, record
    PASS  ir           2 of 2 items passed, 1302 s
    SIGNOFF PASS anadyr_eq_eco-rev_b: 31 passed; not applicable: antenna, faults, record

Figures
-------

Released figures are those of the release 1.0 runs; ECO figures are those
of the runs above.

=========================  ==========  ==========  ==========  ==========
figure                     partition   partition   top A       top B
                           A           B
=========================  ==========  ==========  ==========  ==========
setup at SS, released      +36.2 ps    +31.0 ps    +135.6 ps   +77.4 ps
setup at SS, ECO           +35.4 ps    +30.7 ps    +135.4 ps   +76.9 ps
hold at FF, released       +6.1 ps     +7.9 ps     +7.6 ps     +8.8 ps
hold at FF, ECO            +6.4 ps     +7.9 ps     +7.6 ps     +8.8 ps
clock slew at TT,          23.4 ps     23.2 ps     25.9 ps     24.4 ps
released
clock slew at TT, ECO      34.8 ps     35.5 ps     26.6 ps     26.2 ps
port skew, released        12.3 ps     9.7 ps      14.0 ps     11.6 ps
port skew, ECO             12.2 ps     10.2 ps     14.0 ps     11.5 ps
VSS drop, released         0.37%       0.38%       1.90%       1.94%
VSS drop, ECO              0.37%       0.38%       1.87%       1.91%
power at TT, released      30.46 mW    30.51 mW    248.4 mW    248.8 mW
power at TT, ECO           29.99 mW    30.04 mW    244.6 mW    244.9 mW
synthesized cells          37,125 to   37,125 to   18,021 to   18,021 to
                           37,841      37,841      18,114      18,114
cell area (um2)            6,798 to    6,789 to    4,088 to    4,239 to
                           6,882       6,873       4,103       4,254
wire length (mm)           247.4 to    247.9 to    277.8 to    279.0 to
                           254.8       255.3       279.6       280.7
cells added                769         766         299         292
cells removed              211         208         165         165
cells resized, moved       0, 0        0, 0        0, 0        0, 0
nets rerouted              1,798       1,766       663         655
=========================  ==========  ==========  ==========  ==========

The partition's clock slew at TT rose from 23 to 35 ps, at the new flops
of the lock measure that the ECO hangs on released leaf buffers. It stays
below the 60 ps limit. Power read about 1.5% below the released figure
although cells were added. Whole runs of the release 1.0 partitions with
``--record`` on commit ``f7d840d``, with the testbench as it now is, read
29.82 and 29.87 mW (both ``SIGNOFF PASS``), so the drop comes from the
testbench's changed workload, and the ECO adds about 0.17 mW a partition. The top's figure
counts each partition with the power of its own ECO run. Revision B's top
reads 1.91% of static drop on VSS against the 2% limit, 0.03% below the
released figure, so its grid needed no change.

Mutants
-------

The mutant draws caught 27 of 30 and 20 of 20 in partition A, 26 of 30 and
20 of 20 in partition B, and 27 of 30 and 19 of 20 in top A. Every survivor
is one of the faults that the testbench description shows to be
unobservable at the ports (its section "Faults inserted by the sign-off
command"), at the line numbers of the patched copy.

Own checks
----------

``make eco-checks`` ran on both revisions after the runs above, so that flat
timing read their final netlists and per-corner parasitics:

============================  ==========================  ==========================
check                         revision A                  revision B
============================  ==========================  ==========================
floorplan, final layouts      pass: partition 52.7%,      pass: partition 56.5%,
                              SLVT 10.7% and 1.5%         SLVT 10.2% and 1.4%
pins against the released     pass: 299 partition pins,   pass: 299 partition pins,
layout                        1,149 top pins              1,149 top pins
scan shift, final netlists    pass: 8 and 9 chains        pass: 8 and 9 chains
four-state reset, final       pass at both levels         pass at both levels
netlists
flat timing, sign-off SPEF    setup +21.1 ps at SS, hold  setup +21.9 ps at SS, hold
                              +7.6 ps at FF; shift        +7.9 ps at FF; shift
                              +337.9 / +7.6 ps            +365.3 / +7.9 ps
equivalence with the patched  EQUIVALENT at both levels   EQUIVALENT at both levels
RTL (own proof)
============================  ==========================  ==========================

``make eco-handoff`` built the hand-off folder of each ECO revision from
the runs' parasitics, and the views check passed every view of both
levels.

Not run
-------

No ``signoff run --release`` ran on an ECO configuration. The release 1.0
configurations' testbench has gained the outcome tests since release 1.0,
so their recorded bench figures no longer held (``bench_cycles`` 258,435
against 333,279). The partitions of both revisions were run again whole
with ``--record`` (``SIGNOFF PASS``, 68 and 69 minutes at ``-j 5`` side by
side), which renewed their ``bench_cycles`` and ``power_mw`` rows. The
release 1.0 tops were not run again here; their runs with ``--record``
came later (runs record "Release 1.1: runs with the release bars").
