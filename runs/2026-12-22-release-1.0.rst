Release 1.0: sign-off of both revisions
=========================================

Question
--------

Do both levels of both revisions read ``SIGNOFF PASS`` with the release
bars on one commit, and do the project's own checks and the hand-off pass
on the same layouts?

Runs
----

Revision B was first signed off whole with ``--record``, so that the
release bars have its figures to compare with (a release run refuses to
write the record):

==========================  ============================  ==========  ========
run                         command                       verdict     time
==========================  ============================  ==========  ========
record, partition B         ``signoff run                 PASS, 30    22 min
                            signoff/anadyr_chan.toml -D   checks
                            revision=rev_b -j 14
                            --record``
record, top B               the same for                  PASS, 31    24 min
                            ``anadyr_eq.toml``            checks
==========================  ============================  ==========  ========

Revision A's layouts were rebuilt by this session's scripts byte for byte
(DEF and netlist of both levels), so the rows that the whole runs on commit
``33dd7b6`` recorded stand for them under the new run names.

On commit ``9e31f63``, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=14`` found every stage up to date and ran:

===========  ========  =============================  =========
level        revision  verdict                        time
===========  ========  =============================  =========
anadyr_chan  A         ``SIGNOFF PASS``, 30 checks    22.5 min
anadyr_eq    A         ``SIGNOFF PASS``, 31 checks    27.5 min
anadyr_chan  B         ``SIGNOFF PASS``, 31 checks    25 min
anadyr_eq    B         ``SIGNOFF PASS``, 32 checks    31 min
===========  ========  =============================  =========

Lines of the run logs (rebuilt, frozen, levels, ir, record and the verdict)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  ir           2 of 2 items passed, 1496 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anadyr_chan-rev_a: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  ir           2 of 2 items passed, 678 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS anadyr_eq-rev_a: 31 passed; not applicable: frozen, antenna, faults
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       2 of 2 items passed, 146 s
    PASS  ir           2 of 2 items passed, 1501 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anadyr_chan-rev_b: 31 passed; not applicable: antenna, levels, faults
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  frozen       2 of 2 items passed, 109 s
    PASS  ir           2 of 2 items passed, 751 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS anadyr_eq-rev_b: 32 passed; not applicable: antenna, faults

Figures
-------

=================================  ==============  ==============  ================  ================
figure                             partition A     partition B     top A             top B
=================================  ==============  ==============  ================  ================
setup slack at SS, func            +36.2 ps        +31.0 ps        +135.6 ps         +77.4 ps
minimum period slack, SS           +843 ps         +843 ps         +16.6 ps at       +18.0 ps at
                                   (memory)        (memory)        ``u_chan0/clk``   ``u_chan0/clk``
hold slack at FF                   +6.1 ps         +7.9 ps         +7.6 ps           +8.8 ps
clock slew at TT                   23.4 ps         23.2 ps         25.9 ps           24.4 ps
port registers' skew               12.3 ps         9.7 ps          14.0 ps           11.6 ps
static drop VDD / VSS              0.36 / 0.37%    0.36 / 0.38%    1.59 / 1.90%      1.66 / 1.94%
power, workload at TT              30.46 mW        30.51 mW        248.4 mW          248.8 mW
die area                           17,278 um2      16,334 um2      175,012 um2       166,492 um2
placed cells (sign-off count)      45,562          45,575          26,347            28,114
DRC windows                        37 of 184       36 of 176       359 of 1,794      345 of 1,725
frozen logic, pin order            not set         0, 0 changes    not set           0, 0 changes
=================================  ==============  ==============  ================  ================

The top's drop is judged with each rail fed at the points of its M9 straps
under the bump sites' pads (560 points for VDD, 416 for VSS); with every
partition at its own run's power. Revision B's VSS drop leaves 0.06% of
the 2% limit.

Own checks on the same layouts
------------------------------

``make final-checks REVISION=a`` and ``REVISION=b``, with flat timing on
the release runs' parasitics :

::

    final-checks, revision a:
      pass  chan-check-final
      pass  eq-check-final
      pass  chan-scan-shift
      pass  eq-scan-shift
      pass  xreset-netlist
      pass  flat-timing
    func  slow setup worst slack     22.4 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    func  fast hold  worst slack      7.6 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    shift slow setup worst slack    350.4 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    shift fast hold  worst slack      7.6 ps, TNS        0.0 ps,      0 violating endpoints: PASS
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
    func  slow setup worst slack     21.9 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    func  fast hold  worst slack      7.9 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    shift slow setup worst slack    370.7 ps, TNS        0.0 ps,      0 violating endpoints: PASS
    shift fast hold  worst slack      7.9 ps, TNS        0.0 ps,      0 violating endpoints: PASS

Hand-off
--------

``make handoff REVISION=a`` and ``REVISION=b`` wrote ``build/handoff``
from the release runs, and ``check_views.py`` passed every view of both
levels of both revisions. ``make test-check-views`` passed 9 of 9.

Memory and time
---------------

``make signoff`` took 105.5 minutes for the four runs at ``-j 14`` (the
builds were up to date). A sampler of the machine's used memory every 10 s
read at most 21.9 GB (of 47 GB) over the record and release runs.
