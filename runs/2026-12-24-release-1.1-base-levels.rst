Release 1.1: release runs of the release 1.0 levels, own checks and hand-off
============================================================================

Question
--------

Do the four release 1.0 levels (``anadyr_chan`` and ``anadyr_eq`` of both
revisions) read ``SIGNOFF PASS`` with the release bars on commit
``c65a9ce``, the commit on which the four ECO levels passed (runs record
"Release 1.1: release runs of the ECO levels with the sequence-results
patch"), and do ``make final-checks`` and ``make handoff`` of each revision
pass on the parasitics of those runs?

Release runs
------------

Every run below is on commit ``c65a9ce``, from a checkout of that commit
with the locked limits beside it (``signoff lock`` read ``LOCK PASS``) and
the build folder of the ECO levels' runs, one at a time at ``-j 14``, by the
command that ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` runs
for each level::

    signoff run signoff/LEVEL.toml -D revision=rev_X -j 14 --release \
        --out build/signoff/LEVEL-rev_X

Each run's rebuilt check found the build's netlists, DEF and views current
with the commit's sources.

===========  ========  ===========================================  ========
level        revision  verdict                                      time
===========  ========  ===========================================  ========
anadyr_chan  A         ``SIGNOFF PASS``, 30 checks passed, lock     109 min
                       included; frozen, antenna, levels and
                       faults not applicable
anadyr_eq    A         ``SIGNOFF PASS``, 31 checks passed, lock     63 min
                       and levels included; frozen, antenna and
                       faults not applicable
anadyr_chan  B         ``SIGNOFF PASS``, 31 checks passed, lock     111 min
                       and frozen included; antenna, levels and
                       faults not applicable
anadyr_eq    B         ``SIGNOFF PASS``, 32 checks passed, lock,    68 min
                       frozen and levels included; antenna and
                       faults not applicable
===========  ========  ===========================================  ========

Lines of the logs (lock, rebuilt, frozen, ir, levels, goals, record and
the verdict), revision A::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  ir           2 of 2 items passed, 6576 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anadyr_chan-rev_a: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 5 s
    PASS  ir           2 of 2 items passed, 2104 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS anadyr_eq-rev_a: 31 passed; not applicable: frozen, antenna, faults

and revision B::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       2 of 2 items passed, 324 s
    PASS  ir           2 of 2 items passed, 6683 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anadyr_chan-rev_b: 31 passed; not applicable: antenna, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 9 s
    PASS  frozen       2 of 2 items passed, 269 s
    PASS  ir           2 of 2 items passed, 2712 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS anadyr_eq-rev_b: 32 passed; not applicable: antenna, faults

The frozen checks of revision B found 0 changes of logic and of pin order
against revision A at both levels.

Each top's levels check read the release run of its partition above
(``build/signoff/anadyr_chan-rev_a/report.json says PASS``, and the same
for ``rev_b``). The record check compared every main figure with
``runs/signoff.csv`` and passed (19 in each partition, 22 at each top), so
the figures below agree with that file within its tolerance.

Figures
-------

=============================  ==============  ==============  ==============  ==============
figure                         partition A     partition B     top A           top B
=============================  ==============  ==============  ==============  ==============
setup at SS                    +36.2 ps        +31.0 ps        +135.6 ps       +77.4 ps
hold at FF                     +6.1 ps         +7.9 ps         +7.6 ps         +8.8 ps
clock slew at TT               23.4 ps         23.2 ps         25.9 ps         24.4 ps
port registers' skew           12.3 ps         9.7 ps          14.0 ps         11.6 ps
static drop VDD / VSS          0.36 / 0.37%    0.36 / 0.38%    1.55 / 1.86%    1.62 / 1.90%
power, workload at TT          29.82 mW        29.87 mW        243.19 mW       243.57 mW
bench cycles                   333,279         333,279         333,279         333,279
bench runs, wall time          19.6 s          20.9 s          38.8 s          34.0 s
coverage, lines and branches   100%, 100%      100%, 100%      99.68%, 99.73%  99.68%, 99.73%
mutants caught                 26 of 30,       26 of 30,       27 of 30,       27 of 30,
                               19 of 20        19 of 20        19 of 20        19 of 20
die area                       17,278 um2      16,334 um2      175,012 um2     166,492 um2
=============================  ==============  ==============  ==============  ==============

The layouts are those of release 1.0 (commit ``9e31f63``): setup, hold, clock
slew, skew and die area repeat the figures of its release runs. Power,
coverage and mutants differ from release 1.0's because the testbench has
gained the outcome and sequence tests since then; the drop at the top reads
1.55% and 1.86% (A) and 1.62% and 1.90% (B), against 1.59% and 1.90% and
1.66% and 1.94% in release 1.0, with the new workload's power.

Own checks and hand-off
-----------------------

``make final-checks REVISION=a`` ran after the two release runs of
revision A (4 min 20 s, beside the run of ``anadyr_chan`` B), so that flat
timing read their final netlists and their parasitics at each corner::

    final-checks, revision a:
      pass  chan-check-final
      pass  eq-check-final
      pass  chan-scan-shift
      pass  eq-scan-shift
      pass  xreset-netlist
      pass  flat-timing
    inputs of the partition: sign-off run anadyr_chan-rev_a, its parasitics at each corner
    inputs of the top: sign-off run anadyr_eq-rev_a, its parasitics at each corner
    func  slow setup worst slack     22.4 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    func  fast hold  worst slack      7.6 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    shift slow setup worst slack    350.4 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    shift fast hold  worst slack      7.6 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    flat timing: 4 PASS, 0 MISS

Revision A keeps no other revision's pins, so it has no pin comparison.
``make handoff REVISION=a`` (48 s) then built the hand-off folder of
revision A from these runs' parasitics, and again the ECO hand-off folder
from the ECO levels' runs; the views check passed every view of both
levels in both folders ("PASS: every view agrees with the layout", four
times). Its manifests name the sign-off runs, their verdict with the
release bars and commit ``c65a9ce25d61``.

``make final-checks REVISION=b`` after the two release runs of revision B
(3 min 38 s, on an idle machine) passed 9 checks, the pin comparison at
both levels and the pin table's currency among them::

    final-checks, revision b:
      pass  chan-check-final
      pass  eq-check-final
      pass  chan-scan-shift
      pass  eq-scan-shift
      pass  xreset-netlist
      pass  flat-timing
      pass  chan-compare-pins
      pass  eq-compare-pins
      pass  pin-table
    inputs of the partition: sign-off run anadyr_chan-rev_b, its parasitics at each corner
    inputs of the top: sign-off run anadyr_eq-rev_b, its parasitics at each corner
    func  slow setup worst slack     21.9 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    func  fast hold  worst slack      7.9 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    shift slow setup worst slack    370.7 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    shift fast hold  worst slack      7.9 ps, TNS        0.0 ps,      0 violating endpoints: PASS

The floorplan check read 52.0% (A) and 55.8% (B) utilization in the
partition and SLVT shares of 10.7% and 1.6% (A) and 10.3% and 1.4% (B);
the pin comparison passed 1,149 pins at the top and 299 in the partition,
with the north edge 12.42 um lower. ``make handoff REVISION=b`` (39 s)
built the hand-off folders of revision B and of its ECO, and the views
check passed every view of both levels in both.

Both revisions' ``make eco-checks`` ran after the ECO levels' runs on the
same commit and passed 9 of 9 (runs record "Release 1.1: release runs of
the ECO levels with the sequence-results patch").

Time of the partition's power check
-----------------------------------

The partition runs take over 100 minutes, and the power check ends last
(6,460 s in ``anadyr_chan`` A). Its folder shows three serial steps, each on
one core:

- Verilator's conversion of the testbench with the flattened final netlist
  and the sign-off command's activity counters: 492 s, into 352 MB of C++ (the gate-level
  simulation's build of the same netlist gives 93 MB).
- The C++ compile, 41 minutes (06:43 to 07:25). The testbench's main
  process becomes one coroutine of 102,716 lines in one source file.
- The toggle-counting simulation of the workload: 2,069 s at 161 ns of
  simulated time a second, for 333 us.

The folders of the release 1.0 runs (22 to 31 minutes a level) are gone, so
which of these steps grew with the testbench was not measured. Splitting
the testbench's main process, so that no single coroutine holds every test,
may shorten the compile; it was not tried, since it changes what the runs
read.

Memory and time
---------------

A sampler of the machine's used memory every 10 s read at most 18.8 GB (of
47 GB) in the run of ``anadyr_chan`` A and 18.3 GB in that of
``anadyr_eq`` A, and 19.7 and 16.1 GB in those of revision B. The four
runs took 5 h 51 min one after another, and the eight of both records
11 h 48 min.

Not run
-------

``make signoff`` has not run as one command. Its parts ran one by one on
commit ``c65a9ce``: the eight release runs (this record and the record of
the ECO levels), ``make final-checks`` and ``make eco-checks`` of both
revisions, and the hand-off of both.
