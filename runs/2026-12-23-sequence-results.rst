Release 1.1: sequence results against a late ABORT and later commands
=====================================================================

Question
--------

Two faults of the release 1.1 top were found at its ports (design review
rows R24 and R25). A global ABORT in the last cycles of a channel's
processing left new results written but the channel out of
``STATUS[15:8]``. An ARM after a channel's check read could hang the
sequence, and a RUN while the engine read the channel counted it with
results computed from zeros. Does a second top-level patch mend both
without new layout work beyond the top's ECO, and do the ECO layouts of
both revisions keep their margins and their own checks?

Cause and fix
-------------

The engine wrote ``SKEW`` and ``GAIN`` in its commit cycle whatever its
abort did, its abort arrived one cycle after the sequencer saw the ABORT,
and the sequencer's ``STATE_PROCESS`` tested the ABORT before the engine's
done. The three disagree for about three ``clk`` cycles. The sequencer also
took a waiting channel's done level, once high, to stay high, and its
history to stay readable, whatever firmware wrote to the channel after its
check read.

``eco/05-sequence-results.patch`` suppresses the engine's result write in a
cycle of its abort and sets a channel's bit from the engine's done in any
state of the sequencer. The core registers show the sequencer every
firmware command to a partition's ``CONTROL``. An ARM or RUN to a channel
still waited for after its check read sets that channel's check read
pending again, and stops the engine if it is processing the channel, so the
channel is dropped or waited for by the check read's rule. The first draft
dropped a channel on any such command, and the release 1.0 test "channel 4
commands while running" failed on it (``channel 4 is not processed``),
because a running channel ignores ARM and RUN and must stay in the
sequence.

Synthesis of the patched top: 18,194 cells against 18,122 for the first
four patches, 9 new registers against 8, and an edit list of 372 cells.

Tests
-----

``eco/06-sequence-results-bench.patch`` adds two steps at the end of
``sequence`` (description "Anadyr-EQ testbench", section "Sequence
results"). On the RTL of patches 01 to 04 the bench fails as follows:

::

    mismatch: ABORT 26447 edges after the last beat: STATUS reads 0x00000008 while channel 3 holds its new results
    BENCH FAIL 3 mismatches in ABORT swept over the end of processing, 26446 to 26449 edges after the last beat

and, with step 1 taken out of a scratch copy:

::

    mismatch: no done_irq within 47104 cycles of the last command (STATUS 0x0002c5c5)
    mismatch: command after the check read: channel 0 holds results 0000 0000 0000 0000, ENGINE_CMD on its slot 0 gives ff46 be7c 0025 a40a
    BENCH FAIL 4 mismatches in commands after the check reads: ...

With patch 05 all five runs print ``BENCH PASS``, and ``sequence`` also
passes at ``+period_ns=0.9`` and ``1.25``. ``sequence`` simulates 332.2 us
against 128.6 us, and took 16.3 to 17.6 s against 6.1 to 7.6 s when built
with ``-O1`` and run alone at a load average of about 3.

ECO layouts
-----------

``make eq-eco`` with the patch, on the released final layouts of the top;
the partition's ECO is unchanged. Slacks are the flow's final report.

==========================  ==========  ==========  ==========  ==========
figure                      top A,      top A       top B,      top B
                            before                  before
==========================  ==========  ==========  ==========  ==========
setup at SS (ps)            +129.9      +129.6      +69.6       +69.2
hold at FF (ps)             +7.2        +7.4        +6.4        +6.1
cells added                 291         381         284         375
cells removed               157         178         157         178
nets rerouted               217         333         217         285
router violations           0           0           0           0
==========================  ==========  ==========  ==========  ==========

The "before" columns are runs ``eq-eco-a`` and ``eq-eco-b``. The frozen
except lists and the top's committed ECO views were written again from the
new layouts, and ``make eco-frozen ECO_FROZEN_FLAGS=--check`` then found
them current. The top's goal on the cells added was raised from 350 to 465
(the edit list of 372 cells plus 25%, the rule of the first bound).

``make eco-checks`` passed 9 of 9 on both revisions (floorplan, pin
comparison of both levels, scan shift of both levels, four-state reset,
flat timing, equivalence of both levels with the patched RTL). Its flat
timing read the flow's netlists and parasitics, because no sign-off run of
the ECO levels existed:

=============  ==========  ==========
flat timing    A           B
=============  ==========  ==========
func setup     +16.5 ps    +18.0 ps
func hold      +7.4 ps     +6.1 ps
shift setup    +322.9 ps   +345.6 ps
shift hold     +7.4 ps     +6.1 ps
=============  ==========  ==========

Sign-off
--------

A partial run of ``anadyr_eq_eco`` revision A on commit ``8cf7e1c``, from a
checkout of that commit, at ``-j 10``, with every check but power, ir, drc,
lvs, levels and record:

::

    PASS  slack        36 of 36 items passed, 140 s
    PASS  frozen       4 of 4 items passed, 150 s
    PASS  coverage     5 of 5 items passed, 1904 s
    PASS  bench        9 of 9 items passed, 1909 s
            note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      10 of 10 items passed, 2095 s
    PASS  mutants      2 of 2 items passed, 3448 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PARTIAL anadyr_eq_eco-rev_a (not signed off): 26 passed; not applicable: antenna; not run: power, ir, drc, lvs, levels, faults, record

It took 58 minutes, while other jobs shared the machine (hence the bench's
66 s). Its figures: setup +135.4 ps at SS, hold +8.3 ps at FF, clock slew
25.9 ps, port skew 14.0 ps, coverage 99.69% of lines and 99.74% of branches,
27 of 30 mutants and 19 of 20 control mutants caught, 389 cells added
against the goal of 465, 186 removed, 890 nets rerouted, bench cycles
333,711 (the record holds 333,279).

A second partial run, of ``anadyr_eq_eco`` revision B on commit
``1c25293`` (documents and records only since ``8cf7e1c``), at ``-j 12``,
took 14 minutes and ran the layout's timing, frozen, equivalence, placement,
size, structure, rebuilt and goals checks. Fifteen passed: setup +76.3 ps
at SS, hold +8.8 ps at FF, clock slew 24.6 ps, port skew 11.4 ps, 383 cells
added, 186 removed, 835 nets rerouted. The goals check failed two of its
five items because the bench was left out of the run, so the symbol rate
and the error loop had no figure to judge:

::

    error symbol_rate_msps: this run measured no figure bench_cycles_per_symbol; ...
    SIGNOFF FAIL anadyr_eq_eco-rev_b (not signed off): 15 passed; failed: goals; not run: design, bench, ...

Not run
-------

No whole sign-off run of any level was made on the new commit, so the
release runs of the eight levels (``runs/2026-12-23-release-1.1.rst``) are
all to be made again on it. The two runs there that passed on ``9af5b07``
read the layout and bench before this patch and no longer count.
