Sign-off of revision A
======================

Whole runs of the sign-off command on the routed revision A of both levels,
partition first. The layouts are those of runs ``chan-grid-2p7`` and
``eq-chain-order`` in ``runs.csv``, from commit ``5c6290e`` (flow) with the
RTL frozen at ``7931de4``. The first runs of both levels used the testbench
of ``186c2dc``, the partition's second run that of ``77ec8ea``.

Partition ``anadyr_chan``
-------------------------

Command: ``signoff run signoff/anadyr_chan.toml -j 8 --record``
(3,183 s). Verdict::

    SIGNOFF FAIL anadyr_chan (not signed off): 26 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check but one passed. The mutant check missed its first bar by one
mutant::

    FAIL  mutants      1 of 2 items passed, 2032 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The five survivors change a rounding constant of the averaging
(``snapshot_average.sv:304``), the reset value of the decision's error
valid, one bit of the derotation sum, one bit of the tap access word and a
fill value of the receiver-side history.

Excerpts of the passed checks:

========================  =====================================================
item                      result
========================  =====================================================
setup, func, SS           +31.4 ps, ``u_rx_stage.partial_low[2][6]`` to
                          ``u_rx_stage.product[2][26]``
hold, all modes and       +7.1 ps
corners
clock slew at TT          27.5 ps (at most 60)
port registers' skew      9.6 ps at SS (at most 50)
power, workload at TT     30.47 mW
static drop               0.36% VDD, 0.37% VSS (at most 1%), at the tap banks
routing                   0 opens of 50,308 nets, 0 shorts, 0 rule violations
DRC                       258 rules on 37 of the die's 184 windows, none
                          judged violated; 16,177 markers in 11 rules that the
                          stock blocks break too are not judged
LVS                       metal and vias traced to the cells' pins; the kit
                          has no LVS deck, so no device was extracted
equivalence               7,620 of 7,620 registers proved equal to the
                          synthesized netlist
RTL                       6,825 of 7,620 registers proved, the rest on 20,000
                          random cycles
coverage                  100% of lines (1,239) and branches (664)
gate-level simulation     both runs pass on the synthesized and the final
                          netlist from three random starts and all ones
========================  =====================================================

The DRC figure rests on a sample of windows, and the memories are black
boxes taken as their LEF pins in DRC and LVS. Timing and power through the
memories rest on their typical Liberty with a 10% derate, so those figures
are estimates.

An earlier whole run, on the partition before the memory clock buffers and
the stronger grid (run ``chan-outline-4``), failed clock slew and static drop
as well; the first routed partition's record has those report lines.

After the run, the case ``tx_phase`` was added to the testbench (commit
``77ec8ea``); it catches the rounding mutant. The whole run was repeated on
that commit, on the same layout (``-j 12 --record``, 2,400 s)::

    PASS  mutants      2 of 2 items passed, 1320 s
    SIGNOFF PASS anadyr_chan: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal the first run's but for the bench's cycles (256,163 with
the new case) and the workload's power (30.32 mW).

Top ``anadyr_eq``
-----------------

Command: ``signoff run signoff/anadyr_eq.toml -j 8 --record``, after the
partition's run (6,004 s, most of it DRC). Verdict::

    SIGNOFF FAIL anadyr_eq (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
            fail anadyr_chan: build/signoff/anadyr_chan/report.json says FAIL

Every check of the top's own passed. The levels check failed only because
the partition's first run above ended ``FAIL``. After the partition's
second run, ``signoff run signoff/anadyr_eq.toml --only levels`` reads
``PASS  levels  1 of 1 items passed``; the top's whole run has not been
repeated.

========================  =====================================================
item                      result
========================  =====================================================
setup, func, SS           +103.4 ps, ``u_slice0.beat_data_out[16]`` to
                          ``u_transform_engine.parts[31]`` (the partitions are
                          timed by their views)
minimum period            +27.5 ps at ``u_chan0/clk`` (the partition view's
                          own minimum period)
hold, all modes, FF       +8.5 ps, on a scan shift path
clock slew at TT          29.3 ps (at most 60)
port registers' skew      11.1 ps at SS on ``clk`` (at most 50), 2.6 ps on
                          ``reg_clk``
power, workload at TT     248.3 mW, the eight partitions included
static drop               1.28% VDD, 1.45% VSS (at most 2%), at the
                          partitions, fed at the bump sites on the M9 straps
routing, LVS              0 opens of 33,874 nets, 0 shorts, 0 rule
                          violations; LVS traced metal to the pins
DRC                       258 rules on 359 of the die's 1,794 windows, none
                          judged violated; 259,892 markers in 13 rules that
                          stock blocks break too are not judged
equivalence, RTL          6,254 registers and 1,512 partition inputs proved
crossings                 5 of 5 items, no unlisted crossing
coverage                  99.67% of lines, 99.72% of branches
mutants                   27 of 30, 19 of 20
gate-level simulation     all five runs pass on the synthesized and final
                          netlists from three random starts and all ones
========================  =====================================================

Own checks
----------

The project's own checks ran on the same final layouts
(``make flat-timing``, ``chan-scan-shift``, ``eq-scan-shift``, ``xreset``,
``xreset-netlist`` and the floorplan check with ``--stage final``):

=================================  ==========================================
check                              result
=================================  ==========================================
flat timing, func, setup at SS     +27.5 ps, 0 violating endpoints
flat timing, func, hold at FF      +8.2 ps
flat timing, shift, setup at SS    +327.9 ps
flat timing, shift, hold at FF     +8.2 ps
scan shift, partition              8 chains of 952 and 953 flops, lengths and
                                   inversion as stitched
scan shift, top                    9 chains, 8385 to 8394 flops through the
                                   eight partitions, and 96 on ``reg_clk``
four-state reset, RTL and final    no control output unknown after reset, at
netlists                           both levels
floorplan check, partition         utilization 51.9% (target 52%), SLVT 8.5%
                                   of cells, signal wires on M2 to M6
floorplan check, top               channels 9.968 to 10.400 um, SLVT 0.6%,
                                   signal wires on M2 to M7, 1040 stream pins
                                   above their partitions
=================================  ==========================================

Flat timing read the flow's extracted parasitics of both levels (one RC set
for both corners), with each partition copy annotated from the partition's
SPEF. The own checks caught two faults of the top on the way. The floorplan
check (chains branching at ``scan_in``, 6,158 flops on no chain) and the
scan shift simulation (chains of 769 to 772 flops) failed on a top whose
stitcher had cut the partitions out of chains 0 to 7, and flat timing
refused a top whose SPEF left six port-buffer nets without parasitics.
Both are described in the first routed top's record.
