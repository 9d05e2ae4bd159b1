Release 1.1: release runs of the ECO levels with the sequence-results patch
===========================================================================

Question
--------

Do the four ECO levels of release 1.1, with the second top-level patch and
its tests (runs record "Release 1.1: sequence results against a late ABORT
and later commands"), read ``SIGNOFF PASS`` with the release bars on one
commit, and do the project's ECO checks and the ECO hand-off pass on the
parasitics of those runs?

Release runs
------------

Every run below is on commit ``c65a9ce``, from a checkout of that commit
with the locked limits beside it (``signoff lock`` read ``LOCK PASS``), one
at a time at ``-j 14``, by the command that ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` runs for each level::

    signoff run signoff/LEVEL.toml -D revision=rev_X -j 14 --release \
        --out build/signoff/LEVEL-rev_X

The build folder was current with that commit: ``make eq-final eq-views
eq-eco`` of each revision and ``make eco-designs`` rebuilt nothing, and
``make eco-frozen ECO_FROZEN_FLAGS=--check`` found the committed except
lists current for both revisions.

===============  ========  ===========================================  ========
level            revision  verdict                                      time
===============  ========  ===========================================  ========
anadyr_chan_eco  A         ``SIGNOFF PASS``, 31 checks passed, lock     112 min
                           and frozen included; antenna, levels and
                           faults not applicable
anadyr_eq_eco    A         ``SIGNOFF PASS``, 32 checks passed, lock,    68 min
                           frozen and levels included; antenna and
                           faults not applicable
anadyr_chan_eco  B         ``SIGNOFF PASS``, 31 checks passed, lock     108 min
                           and frozen included; antenna, levels and
                           faults not applicable
anadyr_eq_eco    B         ``SIGNOFF PASS``, 32 checks passed, lock,    69 min
                           frozen and levels included; antenna and
                           faults not applicable
===============  ========  ===========================================  ========

The partitions' runs took 108 and 112 minutes, against 80 to 87 in the
series on commit ``9af5b07``. In both the power check finished last, at
6,629 s (A) and 6,383 s (B), after its activity simulation of the final
netlist on one core. The first run shared the machine for its first hour
with a Verilator build of a probe (runs record "Release 1.1: probe of
commands after the engine's write and of ARM with RUN to a waiting
channel") and for half an hour with a clean-clone run of ``make ci``; the
second shared it only with the own checks of revision A for six minutes.
Why both took longer than the earlier series was not traced.

Lines of the logs (lock, rebuilt, frozen, ir, levels, goals, record and
the verdict), revision A::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 346 s
    PASS  ir           2 of 2 items passed, 6727 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anadyr_chan_eco-rev_a: 31 passed; not applicable: antenna, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  frozen       4 of 4 items passed, 218 s
    PASS  ir           2 of 2 items passed, 2654 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS anadyr_eq_eco-rev_a: 32 passed; not applicable: antenna, faults

and revision B::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 306 s
    PASS  ir           2 of 2 items passed, 6472 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anadyr_chan_eco-rev_b: 31 passed; not applicable: antenna, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 7 s
    PASS  frozen       4 of 4 items passed, 218 s
    PASS  ir           2 of 2 items passed, 2513 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS anadyr_eq_eco-rev_b: 32 passed; not applicable: antenna, faults

Each top's levels check read the release run of its partition above
(``build/signoff/anadyr_chan_eco-rev_a/report.json says PASS``, and the
same for ``rev_b``). The tops' goals read a symbol rate of 21.739 Msymbol/s
(at least 21.7), an error loop of 14 cycles (at most 14), the released die
(175,012 and 166,492 um2) and 389 and 383 cells added (at most 465). The
frozen checks allowed 211 and 208 placement and 110 clock-tree changes in
the partitions and 186 placement and 25 clock-tree changes at each top, the
generated except lists.

Figures
-------

=============================  ==============  ==============  ==============  ==============
figure                         partition A     partition B     top A           top B
=============================  ==============  ==============  ==============  ==============
setup at SS                    +35.4 ps        +30.7 ps        +135.4 ps       +76.3 ps
hold at FF                     +6.4 ps         +7.9 ps         +8.3 ps         +8.8 ps
clock slew at TT               34.8 ps         35.5 ps         25.9 ps         24.6 ps
port registers' skew           12.2 ps         10.2 ps         14.0 ps         11.4 ps
static drop VDD / VSS          0.36 / 0.37%    0.36 / 0.38%    1.56 / 1.87%    1.63 / 1.91%
power, workload at TT          29.99 mW        30.04 mW        244.58 mW       244.95 mW
bench cycles                   333,711         333,711         333,711         333,711
bench runs, wall time          27.0 s          30.8 s          56.0 s          46.6 s
coverage, lines and branches   100%, 100%      100%, 100%      99.69%, 99.74%  99.69%, 99.74%
mutants caught                 26 of 30,       26 of 30,       27 of 30,       27 of 30,
                               19 of 20        19 of 20        19 of 20
cells added, removed           769, 211        766, 208        389, 186        383, 186
nets rerouted                  1,798           1,766           890             835
die area                       17,278 um2      16,334 um2      175,012 um2     166,492 um2
=============================  ==============  ==============  ==============  ==============

The partitions' layout figures repeat those of their record runs on commit
``950d812`` (runs record "Release 1.1: sign-off of the ECO layouts"),
because their layouts did not change. Their mutant draws caught 26 of 30
and 19 of 20 in both revisions, where the record runs caught 27 and 20 (A)
and 26 and 20 (B); all stay above the bars (85% of 30 and 70% of 20). The
tops' bench runs took 56 s (A) and 47 s (B) together, with the run's other
checks sharing the machine, and the command noted that over 40 s slows its gate-level and
mutant checks. The partition's bench runs only ``workload`` and
``sequence``.

Own checks and hand-off
-----------------------

``make eco-checks REVISION=a`` ran after the two release runs of revision
A (5 min 27 s, beside the run of ``anadyr_chan_eco`` B), so that flat
timing read their final netlists and their parasitics at each corner::

    eco-checks, revision a:
      pass  eco-check-floorplan
      pass  chan-eco-compare-pins
      pass  eq-eco-compare-pins
      pass  chan-scan-shift
      pass  eq-scan-shift
      pass  xreset-netlist
      pass  flat-timing
      pass  chan-eco-equivalence
      pass  eq-eco-equivalence
    inputs of the partition: sign-off run anadyr_chan_eco-rev_a, its parasitics at each corner
    inputs of the top: sign-off run anadyr_eq_eco-rev_a, its parasitics at each corner
    func  slow setup worst slack     21.1 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    func  fast hold  worst slack      7.6 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    shift slow setup worst slack    338.3 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    shift fast hold  worst slack      7.6 ps, TNS        0.0 ps,      0 violating endpoints: PASS

The floorplan check read 52.7% utilization in the partition and SLVT
shares of 10.7% and 1.5%. ``make eco-handoff REVISION=a`` then built the
ECO hand-off folder of revision A from these runs' parasitics, and the
views check passed every view of both levels ("PASS: every view agrees with
the layout", twice).

``make eco-checks REVISION=b`` after the two release runs of revision B
(3 min 42 s, on an idle machine) passed the same 9 checks::

    inputs of the partition: sign-off run anadyr_chan_eco-rev_b, its parasitics at each corner
    inputs of the top: sign-off run anadyr_eq_eco-rev_b, its parasitics at each corner
    func  slow setup worst slack     21.9 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    func  fast hold  worst slack      7.9 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    shift slow setup worst slack    358.3 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    shift fast hold  worst slack      7.9 ps, TNS        0.0 ps,      0 violating endpoints: PASS

with 56.5% utilization in the partition and SLVT shares of 10.2% and
1.4%. ``make eco-handoff REVISION=b`` built the ECO hand-off folder of
revision B, and the views check passed every view of both levels.

Memory and time
---------------

A sampler of the machine's used memory every 10 s read at most 24.9 GB
(of 47 GB) in the first run, which shared the machine as said above, and
22.4, 16.8 and 19.8 GB in the others. The four runs took 5 h 58 min one
after another.

Not run here
------------

The four release 1.0 levels (``anadyr_chan`` and ``anadyr_eq`` of both
revisions), ``make final-checks`` and ``make handoff`` ran afterwards on
the same commit (runs record "Release 1.1: release runs of the release 1.0
levels, own checks and hand-off"). ``make signoff`` has not run as one
command.
