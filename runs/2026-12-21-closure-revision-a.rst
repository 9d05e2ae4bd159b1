Closure of revision A
=====================

Whole runs of the sign-off command on revision A of both levels, partition
first, on commit ``33dd7b6``. The RTL carries the quadrant and polarization
reference (design review R10), and the layouts are those of runs
``chan-r10-outline`` and ``eq-r10-outline`` in ``runs.csv``, rebuilt from
that commit (the last RTL change wrote the same netlist, and the flow gave
the same cells and figures). The hold repair and the outline of 76 x
227.34 um come from the runs record "Hold buffers on the scan shift paths".

Partition ``anadyr_chan``
-------------------------

Command: ``signoff run signoff/anadyr_chan.toml -j 12 --record``
(1,724 s). Verdict::

    SIGNOFF PASS anadyr_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================  =====================================================
item                      result
========================  =====================================================
setup, func, SS           +36.2 ps, ``u_main_filter.g_lane[1].product_c[0]``
                          to ``u_main_filter.pair_q[1][23]``
hold, all modes and       +6.1 ps at FF, from ``scan_in[6]``, set by the scan
corners                   port budget
clock slew at TT          23.4 ps (at most 60)
port registers' skew      10.8 ps at SS (at most 50)
power, workload at TT     30.46 mW
static drop               0.36% VDD, 0.37% VSS (at most 1%), at tap bank 0
routing                   0 opens of 48,973 nets, 0 shorts, 0 rule violations
DRC                       258 rules on 37 of the die's 184 windows, none
                          judged violated; 23,163 markers in 11 rules that the
                          stock blocks break too are not judged
LVS                       metal and vias traced to the cells' pins; the kit
                          has no LVS deck, so no device was extracted
equivalence               8,082 of 8,082 registers proved equal to the
                          synthesized netlist
RTL                       7,254 of 8,082 registers proved, the rest on 64
                          random runs of 20,000 cycles
coverage                  99.85% of lines, 99.72% of branches
mutants                   26 of 30 caught, control 20 of 20
gate-level simulation     both runs pass on the synthesized and the final
                          netlist from three random starts and all ones
die area                  17,278 um2 (at most 17,442)
========================  =====================================================

The two lines and branches that no run reaches are the writes of the
reference result into history slots 2 and 3 (``chan_control.sv`` lines 533
and 534), because every case that loads pilots runs two passes. The four
surviving mutants are the ones that ``tb/README.rst`` shows to be
unobservable at the ports.

Two runs before this one did not pass. On commit ``4c2c0e0`` the mutant
check could not start::

    ERROR mutants      0 of 1 items passed, 884 s
            error run: with no mutant on, run test=workload of anadyr_eq_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 52 mismatches in channel 1 results, response and history against quarter

In that reading of the RTL the reference result of every pass after the
first was lost. The write ``reference_result[5 * passes_done[1:0] +: 5]``
was turned into a masked write whose mask had the width of one field, so
the mask was shifted out for every slot but slot 0. The simulator and
synthesis had read it as written, which the bench and the equivalence
checks showed. A first change, which cleared the pilot counts a cycle
later, rested on a wrong guess and was reverted; the fix writes each slot's
field by a constant part-select (commit ``33dd7b6``). The partition's unit
test on that reading of the RTL then passed ``quarter``, ``exchange`` and
``tx_static``, and the whole run above passed.

Top ``anadyr_eq``
-----------------

Command: ``signoff run signoff/anadyr_eq.toml -j 12 --record`` (1,898 s),
after the partition's run. Verdict::

    SIGNOFF PASS anadyr_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================  =====================================================
item                      result
========================  =====================================================
setup, func, SS           +135.6 ps, ``u_slice0.beat_data_out[0]`` to
                          ``u_transform_engine.parts[49]`` (the partitions are
                          timed by their views)
minimum period            +16.6 ps at ``u_chan0/clk`` (the partition view's
                          own minimum period)
hold, all modes, FF       +7.6 ps
clock slew at TT          25.9 ps (at most 60)
port registers' skew      11.4 ps at SS on ``clk`` (at most 50), 1.3 ps on
                          ``reg_clk``
power, workload at TT     248.4 mW, the eight partitions included
static drop               1.28% VDD at ``u_chan7``, 1.47% VSS at ``u_chan1``
                          (at most 2%), fed at the bump sites
routing, LVS              0 opens of 29,205 nets, 0 shorts, 0 rule
                          violations; LVS traced metal to the pins
DRC                       258 rules on 359 of the die's 1,794 windows, none
                          judged violated; 255,591 markers in 14 rules that
                          stock blocks break too are not judged
equivalence, RTL          6,254 registers and 1,512 partition inputs proved
                          equal to the synthesized netlist, and 6,352
                          registers to the RTL
coverage                  99.59% of lines, 99.55% of branches
mutants                   27 of 30, 19 of 20
gate-level simulation     all five runs pass on the synthesized and final
                          netlists from three random starts and all ones
goals                     21.74 Msymbol/s, error loop 14 cycles, die area
                          175,012 um2 (at most 176,495)
levels                    the partition's run reads PASS
========================  =====================================================

The top's coverage misses the same sequencer lines as before and the
partition's writes into slots 2 and 3. Its four surviving mutants are those
that ``tb/README.rst`` shows to be unobservable at the ports.

Own checks
----------

The project's own checks ran on the same final layouts:
``make chan-check-final eq-check-final``, ``chan-scan-shift`` and
``eq-scan-shift`` on the final netlists, ``xreset`` and ``xreset-netlist``,
and ``make flat-timing`` on the sign-off command's netlists and per-corner
SPEF of both whole runs.

=================================  ==========================================
check                              result
=================================  ==========================================
flat timing, func, setup at SS     +22.4 ps, 0 violating endpoints, inside
                                   ``u_chan3`` (``u_rx_stage``)
flat timing, func, hold at FF      +7.6 ps
flat timing, shift, setup at SS    +350.4 ps
flat timing, shift, hold at FF     +7.6 ps
scan shift, partition              8 chains of 1,010 and 1,011 flops, lengths
                                   and inversion as stitched
scan shift, top                    9 chains, 8,849 to 8,858 flops through the
                                   eight partitions, and 96 on ``reg_clk``
four-state reset, RTL and final    no control output unknown after reset, at
netlists                           both levels
floorplan check, partition         utilization 52.0% (target 52%), SLVT 10.7%
                                   of cells, signal wires on M2 to M6
floorplan check, top               channels 9.968 to 10.400 um, SLVT 1.6%,
                                   signal wires on M2 to M7, 1,040 stream
                                   pins above their partitions
=================================  ==========================================

Every partition copy was annotated with all 48,747 of its driven nets from
the partition's SPEF of the corner, and the top with all 28,333 of its own.
The flat setup figure is 13.8 ps below the partition's own +36.2 ps: the
5% derates then also act on the top's clock tree ahead of the partition,
which the partition alone times as an ideal edge at its pin.
