Release 1.1: runs with the release bars
=======================================

Question
--------

Do the four ECO levels of release 1.1 and the four levels of release 1.0,
whose testbench has gained the outcome tests since release 1.0, read
``SIGNOFF PASS`` with the release bars (``signoff run ... --release``) on
one commit, and do the project's own checks and the hand-off pass on the
same layouts?

Records first
-------------

A release run compares every main figure with ``runs/signoff.csv`` and
refuses to write it. The release 1.0 tops still held the bench figures of
the old testbench (258,435 bench cycles against 333,279), so each was run
whole with ``--record`` on commit ``14b9ee0``, one at a time at ``-j 14``,
after the partitions' records had been renewed (runs record "Release 1.1:
sign-off of the ECO layouts", section "Not run"):

===========  ========  ===========================================  ========
level        revision  verdict                                      time
===========  ========  ===========================================  ========
anadyr_eq    A         ``SIGNOFF PASS``, 30 checks passed, levels   34 min
                       included; frozen, antenna, faults and
                       record not applicable
anadyr_eq    B         ``SIGNOFF PASS``, 31 checks passed, frozen   35 min
                       and levels included; antenna, faults and
                       record not applicable
===========  ========  ===========================================  ========

Commit ``9af5b07`` holds the four rows that they renewed: bench cycles
333,279 at both tops, and power 243.19 mW (A) and 243.57 mW (B), down from
248.40 and 248.82 mW with the partitions' renewed workload power.

Release runs
------------

Every run below is on commit ``9af5b07``, from a checkout of that commit
with the locked limits beside it, one at a time at ``-j 14`` on an
otherwise idle machine, by the command that ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` runs for each level::

    signoff run signoff/LEVEL.toml -D revision=rev_X -j 14 --release \
        --out build/signoff/LEVEL-rev_X

On a fresh build folder, the build steps of ``make signoff`` (``eq-final
eq-views eq-eco`` for each revision, ``eco-designs``, and ``eco-frozen
ECO_FROZEN_FLAGS=--check`` for each revision) took 14 min 52 s. The frozen
checks' except lists were current.

===============  ========  ===========================================  ========
level            revision  verdict                                      time
===============  ========  ===========================================  ========
anadyr_chan_eco  B         ``SIGNOFF PASS``, 31 checks passed, lock     80 min
                           and frozen included; antenna, levels and
                           faults not applicable
anadyr_eq_eco    B         ``SIGNOFF PASS``, 32 checks passed, lock,    71 min
                           frozen and levels included; antenna and
                           faults not applicable
===============  ========  ===========================================  ========

Both ECO levels of revision B therefore pass with the release bars. Six
levels are still to run on the same commit: ``anadyr_chan_eco`` and
``anadyr_eq_eco`` of revision A, and ``anadyr_chan`` and ``anadyr_eq`` of
both revisions.

Two other runs on the same commit do not count:

- A first series of these runs stopped when the machine restarted, which
  also cleared the build folder. It had passed ``anadyr_chan``,
  ``anadyr_eq`` and ``anadyr_chan_eco`` of revision A, but its reports are
  lost with the folder, so those levels are run again.
- The first run of ``anadyr_chan_eco`` A in this series (87 min) came from
  a checkout with no copy of the locked limits beside it. Its lock check
  read "not applicable: there is no ../shared/lock" and its other 30 checks
  passed. A release run must compare the lock, so it is run again. After
  a copy of the locked limits was put beside the checkout, ``signoff lock``
  read ``LOCK PASS`` and each later run's lock check passed.

Lines of the run logs (lock, rebuilt, frozen, ir, levels, goals, record
and the verdict)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 331 s
    PASS  ir           2 of 2 items passed, 4812 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anadyr_chan_eco-rev_b: 31 passed; not applicable: antenna, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 12 s
    PASS  frozen       4 of 4 items passed, 201 s
    PASS  ir           2 of 2 items passed, 2280 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS anadyr_eq_eco-rev_b: 32 passed; not applicable: antenna, faults

The frozen checks allowed 208 placement and 110 clock-tree changes in the
partition and 165 and 24 at the top, the generated except lists. The top's
levels check read ``build/signoff/anadyr_chan_eco-rev_b/report.json says
PASS``, the release run above.

Figures
-------

From the two release runs of revision B, beside the record runs of the
same layouts on commit ``950d812`` (runs record "Release 1.1: sign-off of
the ECO layouts"):

=============================  ==============  ==============  ==============  ==============
figure                         partition B,    partition B,    top B,          top B,
                               record run      release run     record run      release run
=============================  ==============  ==============  ==============  ==============
setup at SS                    +30.7 ps        +30.7 ps        +76.9 ps        +76.9 ps
hold at FF                     +7.9 ps         +7.9 ps         +8.8 ps         +8.8 ps
clock slew at TT               35.5 ps         35.5 ps         26.2 ps         26.2 ps
port registers' skew           10.2 ps         10.2 ps         11.5 ps         11.5 ps
static drop VDD / VSS          0.36 / 0.38%    0.36 / 0.38%    1.63 / 1.91%    1.63 / 1.91%
power, workload at TT          30.04 mW        30.04 mW        244.95 mW       244.95 mW
bench cycles                   333,711         333,711         333,711         333,711
coverage, lines and branches   100%, 100%      100%, 100%      99.78%, 99.82%  99.78%, 99.82%
mutants caught                 26 of 30,       26 of 30,       27 of 30,       27 of 30,
                               20 of 20        19 of 20        19 of 20        19 of 20
cells added, removed           766, 208        766, 208        292, 165        292, 165
nets rerouted                  1,766           1,766           655             655
die area                       16,334 um2      16,334 um2      166,492 um2     166,492 um2
=============================  ==============  ==============  ==============  ==============

The layouts are the same, so every layout figure repeats. The mutant
draws differ from run to run: the partition's release run caught 19 of 20
control mutants where the record run caught 20; both stay above the bars
(85% of 30 and 70% of 20). The top's symbol rate read 21.739 Msymbol/s
(at least 21.7) and its error loop 14 cycles (at most 14), its goals.

Own checks and hand-off
-----------------------

``make eco-checks REVISION=b`` ran after the two release runs of revision
B (4 min 36 s), so that flat timing read their final netlists and their
parasitics at each corner::

    eco-checks, revision b:
      pass  eco-check-floorplan
      pass  chan-eco-compare-pins
      pass  eq-eco-compare-pins
      pass  chan-scan-shift
      pass  eq-scan-shift
      pass  xreset-netlist
      pass  flat-timing
      pass  chan-eco-equivalence
      pass  eq-eco-equivalence
    inputs of the partition: sign-off run anadyr_chan_eco-rev_b, its parasitics at each corner
    inputs of the top: sign-off run anadyr_eq_eco-rev_b, its parasitics at each corner
    func  slow setup worst slack     21.9 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    func  fast hold  worst slack      7.9 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    shift slow setup worst slack    365.3 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    shift fast hold  worst slack      7.9 ps, TNS        0.0 ps,      0 violating endpoints: PASS

The floorplan check read 56.5% utilization in the partition and SLVT
shares of 10.2% and 1.4%, as in the record runs. ``make eco-handoff
REVISION=b`` then built the ECO hand-off folder of revision B from these
runs' parasitics, and the views check passed every view of both levels
("PASS: every view agrees with the layout", twice).

Not run yet: ``make eco-checks`` and ``make eco-handoff`` of revision A,
and ``make final-checks`` and ``make handoff`` of either revision, which
read the release runs still to come.

Memory and time
---------------

A sampler of the machine's used memory every 10 s read at most 21.7 GB
(of 47 GB) over the runs of this series. A partition's run took 80 to
87 minutes and the top's 71 minutes, against 22 to 31 minutes for the
release 1.0 runs of the older testbench. In the partition the power check
finished last: its activity simulation of the final netlist spent from
minute 12 to minute 59 compiling, most of it in one source file on one
core, and then 28 minutes simulating the bench on one core (first run of
``anadyr_chan_eco`` A). The remaining six runs, one at a time, should take
about eight hours.

Superseded
----------

Commit ``8cf7e1c`` added a second top-level patch and its tests (runs
record "Release 1.1: sequence results against a late ABORT and later
commands"). It changes the top's ECO layouts and the testbench that every
ECO level runs, so the two release runs above no longer count, and all
eight levels are to be run again on a commit that holds it.
