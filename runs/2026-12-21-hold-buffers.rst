Hold buffers on the scan shift paths
====================================

The routed partition of revision A (run ``chan-grid-2p7``) held 8,408 hold
buffers, 7,789 from the repair after the clock tree and 619 from global
routing, about a sixth of its 49,507 cells. Nearly all sat on scan shift
hops, where a flop's scan input is driven straight from its neighbour's
output. The runs below find the cause and change the repair. Runs
``chan-hold-margin`` to ``chan-margin-probe`` were made on the netlist of
commit ``7931de4``, in the 76 x 229.5 um outline, so that only the repair
differs. The runs from ``chan-r10-first`` on carry the quadrant reference.

What a shift hop needs
----------------------

The tree stage now writes the hold slack of every scan input (SI) and data
input (D) before repair (``reports/4_cts_hold_classes_before.rpt``). On
the netlist of ``7931de4``, at the fast corner, with the 10 ps uncertainty
and the placement estimate::

    class  endpoints        min     median        < 0       < 10       < 25
    SI         7620      -27.6       13.6        319       2768       6975
    D          7620      -41.3       38.9        158        275       1001

The median hop in full: the launching SDFHx1 gives its QN 30.8 ps after
the clock (5% early derate included), the wire adds 0.1 ps, the scan input
needs 6.8 ps of hold, the uncertainty takes 10 ps, and the two flops on one
leaf differ by 0.5 ps after pessimism removal. That leaves 13.6 ps. A hop
on one leaf therefore meets hold by itself, and the 15 ps repair margin
padded 6,975 of the 7,620 hops, each to 25 ps of slack.

The flow against sign-off
-------------------------

On the same routed layout the flow's timer read hold at every SI and D pin
with four sets of parasitics, and the difference to the sign-off command's
hold at the fast corner (``--only slack``, shift mode) was taken per pin.
A positive figure means the flow saw more slack than sign-off. The first
columns count only the pins within 30 ps of their limit (7,157 scan and
1,948 data inputs):

===================================  ================  ================
parasitics in the flow's timer       SI: p99 / max ps  D: p99 / max ps
===================================  ================  ================
placement estimate (tree stage)      3.3 / 8.5         5.9 / 17.9
global-route estimate                3.1 / 8.6         4.7 / 10.4
the flow's extraction (final)        1.9 / 3.7         4.3 / 4.9
sign-off's SPEF                      0.03 / 2.2        2.2 / 2.3
===================================  ================  ================

The last row shows that the two timers agree once they read the same
parasitics, so the differences come from the estimates. The sign-off
command extracts one RC set for ASAP7 and reads it at every corner; by
corner, the flow's final report gave the worst hold as 26.5 ps at the slow
corner and 10.7 ps at the fast one, and sign-off 20.9 ps and 7.1 ps. The
data inputs with 9.9 and 10.4 ps of difference are two inputs of the
control port, which kept 15.8 and 18.7 ps at sign-off.

A margin of 9 ps covers the estimates' largest difference at the scan
inputs, 8.6 ps, and the 15 ps margin had no other basis. Parasitics by
corner would not change the figures, because sign-off has one RC set.

Attempts
--------

Each attempt was routed and timed by sign-off (``--only slack``, both
modes, SS, TT and FF). Counts are the repair's own (``RSZ-0032``), after
the tree and after global routing:

==================  ======  =============  ===========  ======  ==========  ===============
run                 margin  hold cells     inserted     cells   cell area   sign-off setup
                                                                um2         / hold ps
==================  ======  =============  ===========  ======  ==========  ===============
chan-grid-2p7       15 ps   buffers        7,789 + 619  49,507  6,938.9     +31.4 / +7.1
chan-hold-margin    9 ps    buffers        5,566 + 684  47,349  6,743.1     +32.5 / +7.0
chan-delay-cells    9 ps    delay cells    3,641 +      46,156  6,557.6     +31.4 / +7.1
                            and buffers    1,113
chan-margin-probe   5 ps    delay cells    3,010 +      45,183  6,514.5     +31.4 / +7.1
                            and buffers    1,038
==================  ======  =============  ===========  ======  ==========  ===============

In ``chan-delay-cells`` the platform's list of weak cells no longer bars
the delay cells HB1xp67 to HB4xp67 (``flow/dont_use.mk``). At the fast
corner they give 10 to 29 ps for 0.058 to 0.102 um2, against 11 ps for
0.073 um2 of BUFx2, so one cell serves a hop that needed two buffers. The
repair took 3,586 HB1xp67, 328 HB2xp67, 381 HB3xp67 and 453 HB4xp67.

``chan-margin-probe`` is below the measured difference and is not used.
It shows that at 5 ps the count falls by only another 15%: the rest are
hops whose slack before repair is under 9 ps (about 2,450 of them), the
memory inputs, and the ports.

The worst hold at sign-off was the same in every attempt: a scan input
next to the ``scan_in`` port and a data input behind the control port, both
set by their port budgets and not by the repair margin.

A third change was considered and not run: to take a flop's scan input from
the inverter that 3,106 of the 7,620 flops already drive, which adds about
8 ps to the hop. Each such hop then stops inverting, so the scan check would
have to learn each chain's inversions from the layout.

The top
-------

The top's repair keeps its 10 ps margin. With the partition of the quadrant
reference, on one placement of the top, freeing the delay cells took its
hold cells from 4,513 (2,472 + 2,041) to 4,040 (2,142 + 1,898) and its cell
area from 4,189 to 4,075 um2 (runs ``eq-r10-buffers`` and
``eq-r10-delay-cells``). The same comparison per pin on the top's layout::

    SI  global-route estimate   pins near the limit 5,491  p99 10.7  max 20.5
    D   global-route estimate   pins near the limit 2,061  p99 20.2  max 26.0
    SI  the flow's extraction                              p99  2.3  max  5.7

The top's global-route estimate reads hold up to 26 ps better than
sign-off at a few pins, so its 10 ps margin stays. Sign-off read the top's
hold at +3.6 ps, at stream inputs of partition 0 whose budget sets it, and
the scan inputs at +8.4 ps.

Outcome
-------

The partition's repair keeps 9 ps and uses the delay cells. With the
quadrant reference (1,415 more synthesized cells), the first routed
partition (``chan-r10-first``, 76 x 229.5 um) read 51.3%. Its area set the
outline again at 52% (floorplan description, Outline): 834 rows, 76 x
227.34 um, and the top 686 x 255.12 um. Routed in it:

==================  =================  =================  ===============
figure              chan-grid-2p7      chan-r10-outline   eq-r10-outline
==================  =================  =================  ===============
hold cells          8,408              5,113              4,682
cells               49,507             47,966             27,863
cell area um2       6,938.9            6,868.2            4,131.8
utilization         52.0%              52.1%
flow setup / hold   +27.5 / +10.7 ps   +27.4 / +5.5 ps    +130.0 / +7.2 ps
==================  =================  =================  ===============

Freeing the delay cells also let timing-driven placement use HB1xp67 as a
buffer on the top's scan output path of chain 2, and the stitching, which
followed only BUF and INV cells from a port to a partition, then took the
chain for one that does not pass the partitions: chain 2 began twice, at
``u_chan0`` and at the spine's first flop. The floorplan check of the
placed top failed on it::

    fault: chain 2 branches at net scan_in[2]
    fault: 770 scan flops on no chain, such as u_channel_sequencer.engine_start$_SDFF_PP0_

The stitching now follows delay cells too, and the check passes.
