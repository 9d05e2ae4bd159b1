Anadyr-EQ releases
==================

Release 1.1
-----------

Release 1.1 adds the carrier lock measure ``LOCK_ERROR`` to the partition
(specification, section "Lock measure") and changes the top's channel
sequencer and transform engine (design review rows R22 to R25). It is an
ECO on the released layouts of both revisions: the patches in ``eco/``
change a copy of the release 1.0 sources, and ``make eq-eco`` builds the
changed logic into each revision's released final databases (the ECO flow
description). The ports, outlines, pins, memories and the placement and
clock tree of every unchanged cell stay as released.

Release 1.1 is commit ``c65a9ce``. The second top-level patch (rows R24
and R25, commit ``8cf7e1c``) rebuilt the top's ECO of both revisions and
extended the testbench (runs record "Release 1.1: sequence results against
a late ABORT and later commands"). On commit ``c65a9ce`` all eight levels
ran with the release bars, one at a time at ``-j 14`` (runs records
"Release 1.1: release runs of the ECO levels with the sequence-results
patch" and "Release 1.1: release runs of the release 1.0 levels, own checks
and hand-off"):

===============  ========  ==========================================  ============
level            revision  verdict with ``--release``                  time
===============  ========  ==========================================  ============
anadyr_chan      A, B      ``SIGNOFF PASS``, 30 and 31 checks          109, 111 min
anadyr_eq        A, B      ``SIGNOFF PASS``, 31 and 32 checks          63, 68 min
anadyr_chan_eco  A, B      ``SIGNOFF PASS``, 31 checks                 112, 108 min
anadyr_eq_eco    A, B      ``SIGNOFF PASS``, 32 checks                 68, 69 min
===============  ========  ==========================================  ============

After each revision's runs, ``make final-checks`` and ``make eco-checks``
passed every check with flat timing on the runs' parasitics, and ``make
handoff`` built the hand-off folders of release 1.0's layouts and of the
ECO, whose views check passed. The release 1.0 levels run again because
their testbench has gained the outcome and sequence tests since release
1.0. On the same layouts they read release 1.0's setup, hold, clock slew,
skew and die area, and the power, drop, coverage and mutant figures of the
new testbench (the README's first two tables, and the runs record). Later commits change only records, documents and the
probe files in ``runs/probes``, which no build or check reads.

.. include:: ../README.rst
   :start-after: .. eco-targets-start
   :end-before: .. eco-targets-end

The pictures ``doc/images/anadyr_chan_eco_rev_a.png`` and
``anadyr_chan_eco_rev_b.png`` show each revision's ECO partition with its
added cells in green (``make eco-pictures``). Most of them lie in one
cluster in the middle of the core. The pictures have no mark for the
removed cells.

Release 1.0
-----------


Release 1.0 is commit ``9e31f63`` of the repository. It holds
two revisions of the block, each with its partition ``anadyr_chan`` and its
top ``anadyr_eq``:

==========  =====================  =====================  ==================
revision    partition (um)         top (um)               utilization of a
                                                          partition
==========  =====================  =====================  ==================
A           76.0 x 227.34          686.0 x 255.12         52.0%
B           76.0 x 214.92          686.0 x 242.70         55.8%
==========  =====================  =====================  ==================

Revision B is revision A's final netlist laid out again in the shorter
outline: the sign-off command's frozen check finds no change of logic or of
pin order against revision A, and the project's pin comparison finds every
pin where revision A has it (north pins moved down with the north edge).

Later commits add the records of the release runs, these notes, the README
and the integration notes' figures, and fold three repeated loops of the
views check into one function (its test passes as before); none of them
changes what the sign-off runs read.

What is signed off
~~~~~~~~~~~~~~~~~~

On commit ``9e31f63``, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=14`` built both revisions (nothing was out of date) and ran the
sign-off command with the release bars on each level, partition before top,
revision A first:

===========  ========  ==========================================  =========
level        revision  verdict                                     time
===========  ========  ==========================================  =========
anadyr_chan  A         ``SIGNOFF PASS``, 30 checks passed;         22.5 min
                       frozen, antenna, levels and faults not
                       applicable
anadyr_eq    A         ``SIGNOFF PASS``, 31 checks passed,         27.5 min
                       levels included; frozen, antenna and
                       faults not applicable
anadyr_chan  B         ``SIGNOFF PASS``, 31 checks passed,         25 min
                       frozen included; antenna, levels and
                       faults not applicable
anadyr_eq    B         ``SIGNOFF PASS``, 32 checks passed,         31 min
                       frozen and levels included; antenna and
                       faults not applicable
===========  ========  ==========================================  =========

ASAP7 has no antenna rules, and the project lists no faults of its own;
revision A has no frozen table. The record check passed every main figure
(19 in the partition, 22 at the top) within 2% of ``runs/signoff.csv``.
The runs record "Release 1.0" holds the verdict lines.

The release bars compare every main figure with ``runs/signoff.csv``. For
revision B that file holds the rows of whole runs with ``--record`` on the
same layouts (both ``SIGNOFF PASS``, runs record "Release 1.0"); for
revision A it holds the rows that the whole runs on commit ``33dd7b6`` wrote
for layouts that the flow rebuilt here byte for byte (DEF and netlist).

Targets
~~~~~~~

The tables below, from the README, give the release runs of these layouts
on commit ``c65a9ce`` (release 1.1), whose testbench has grown since
release 1.0. The release runs on ``9e31f63`` read the same figures except
these, of the release 1.0 testbench's workload and mutants:

=====================================  ==================  ==================
figure, release runs on ``9e31f63``    revision A          revision B
=====================================  ==================  ==================
partition: power, workload at TT       30.46 mW            30.51 mW
partition: coverage, lines, branches   99.85%, 99.72%      99.85%, 99.72%
partition: mutants caught              26 of 30, 20 of 20  26 of 30, 20 of 20
top: static drop at the bump sites     1.59% VDD,          1.66% VDD,
                                       1.90% VSS           1.94% VSS
top: power, partitions included        248.4 mW            248.8 mW
top: coverage, lines, branches         99.59%, 99.55%      99.59%, 99.55%
=====================================  ==================  ==================

.. include:: ../README.rst
   :start-after: .. targets-start
   :end-before: .. targets-end

Own checks
~~~~~~~~~~

``make final-checks`` ran the project's own checks on the final layouts of
both revisions, with flat timing on the release runs' parasitics:

============================  ==========================  ==========================
check                         revision A                  revision B
============================  ==========================  ==========================
floorplan, final layouts      pass: partition 52.0%,      pass: partition 55.8%,
                              SLVT 10.7% and 1.6%,        SLVT 10.3% and 1.4%,
                              channels 9.968 to 10.400    channels 9.968 to 10.400
                              um                          um
scan shift, final netlists    pass: 8 x 1,010/1,011;      the same
                              top 8,849 to 8,858 and 96
four-state reset, final       pass at both levels         pass at both levels
netlists
flat timing, sign-off SPEF    setup +22.4 ps at SS (in    setup +21.9 ps at SS (in
                              ``u_chan3``), hold +7.6 ps  ``u_chan4``), hold +7.9 ps
                              at FF; shift +350.4 /       at FF; shift +370.7 /
                              +7.6 ps                     +7.9 ps
pins against revision A       not applicable              pass: 299 partition pins,
                                                          1,149 top pins
pin tables of the             not applicable              current
integration notes
============================  ==========================  ==========================

Hand-off
~~~~~~~~

``make handoff REVISION=a`` and ``make handoff REVISION=b`` built the
hand-off folders from the release runs' parasitics, and the views check
passed every view of both levels (LEF, Liberty at SS, TT and FF, netlist,
SPEF at each corner and the resolved constraints against the final DEF).
The hand-off document lists the views and what to know about them.

What stays open
~~~~~~~~~~~~~~~

The README's list of open items holds each with its reason. In short:
receiver and transmitter skew separate in one run only inside the operating
range (design review R12, partly open); ``REF_MATCH`` does not prove the
lock; a pilot spacing of 0 and pilots in fill symbols are tested in one
case only; four surviving mutants at each level, each unobservable at
the ports; the partition is larger than planned; memories are estimated
from a typical Liberty and are black boxes in DRC and LVS; DRC on sampled
windows and LVS without device extraction; only static drop was analyzed,
and revision B's top passes it with 0.06% to spare; flat setup inside a
partition reads about 9 to 14 ps below the partition alone.
