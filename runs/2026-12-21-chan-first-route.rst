First routed partition
======================

The partition was taken from detailed placement through the clock tree,
routing and finishing for the first time (run ``chan-first-route``), in the
76 x 222.75 um outline that had been set from the placed area.

Utilization over the target
---------------------------

The routed partition met timing and routed without a violation, but its
utilization read 54.0% against the 52% target (the floorplan check allows
one point either way)::

    cells        49080.000
    cell_area    6939.949
    core_area    16283.513
    utilization  53.987

The outline had been set from ``A_final = 1.06 A_placed + A_hold``, with
``A_hold`` counting only the hold buffers of the memory inputs. After the
tree, the repair put 7,667 hold buffers into the partition, and global
routing another 500. Nearly all of them are on the scan shift paths, where
a flop's chain input is driven straight from its neighbour, and these paths
need 25 ps or more of delay at the fast corner (10 ps uncertainty and the
15 ps hold margin). The standard-cell area grew from 6,128 um2 at placement
to 6,940 um2, a factor of 1.13.

The outline was set again with the measured factor (floorplan description,
Outline): 842 rows, 76 x 229.5 um. The top grew by the same 6.75 um to
686 x 257.28 um. Routed again (run ``chan-outline-4``), the partition read
52.4%.

Clock slew at the tap banks
---------------------------

The first whole sign-off run on ``chan-outline-4`` failed one item of the
clocks check::

    FAIL  clocks       8 of 10 items passed, 852 s
            fail slew/func/TT: 85.751 ps (at most 60), u_tap_update.tap_access_rdata[27]$_DFFE_PP_/CLK; 44 of 7620 pins over

The flow had joined each memory clock pin to the nearest leaf net of the
register tree after the tree was built::

    Clock tree: u_tap_update.g_bank\[0\].u_bank.u_macro/wclk joins clknet_leaf_54_clk, driver 10.3 um away
    Clock tree: u_tap_update.g_bank\[0\].u_bank.u_macro/rclk joins clknet_leaf_54_clk, driver 10.2 um away

Both clock pins of a tap bank then loaded one leaf buffer, and every
register on that leaf saw the slow edge. The flow's own report had shown a
largest register slew of 33.7 ps, because it was taken before the pins were
joined.

Each memory now gets a clock buffer of its own, of the leaf buffer's size,
placed 2 um outside its pin edge and driven from the same net as the
nearest leaf buffer (``flow/common/post_cts.tcl``). The memory is then
clocked at the depth of the registers around it, and no leaf carries a
memory pin (run ``chan-memory-clock``).

Static drop at the tap banks
----------------------------

The same run failed the static drop limit of 1% on both supplies::

    FAIL  ir           0 of 2 items passed, 2471 s
            fail drop/VDD: 1.5701 % (at most 1), 11 mV at u_tap_update.g_bank[0].u_bank.u_macro (70.708, 100.32)
            fail drop/VSS: 1.3989 % (at most 1), 9.79 mV at u_tap_update.g_bank[1].u_bank.u_macro (70.708, 130.56)

The memories' supply pins are M4 rails 0.096 um wide across the macro. The
core's M5 straps, 5.4 um apart for each net, crossed a tap bank (8.36 um
wide) once or twice, so the bank's current ran along the thin rails to
those few crossings. The flow's own drop analysis, which reads a vectorless
activity, showed the same: 12.9 mV at the tap bank, the worst point of the
partition, and 2.1% overall.

M5 straps now cross each memory every 1.08 um and join its rails and the M6
straps (run ``chan-memory-straps``: 2.3 mV at the tap bank). The worst point
then moved into the standard cells (1.7% in the flow's analysis), where the
current runs along the 18 nm followpin rails to the M5 straps. Halving the
core's M5 pitch to 2.7 um brought the flow's figure to 1.07% (run
``chan-grid-2p7``), with the same timing, no router violation and 52.0%
utilization. The tracks that the straps take on M5 did not raise the
congestion (tightest area 101% before and after).

Figures
-------

The flow's figures are the ones its final report reads with the extracted
parasitics (one RC set for both corners). Sign-off figures are from its
``slack`` and ``clocks`` checks.

========================  ================  ================  ==================
figure                    chan-first-route  chan-outline-4    chan-memory-clock
========================  ================  ================  ==================
die (um)                  76.0 x 222.75     76.0 x 229.5      76.0 x 229.5
cells                     49,080            49,811            48,898
standard-cell area        6,940 um2         7,001 um2         6,937 um2
utilization               54.0%             52.4%             51.9%
router violations         0                 0                 0
flow setup WNS at SS      +15.9 ps          +18.7 ps          +33.8 ps
flow hold WNS at FF       +12.0 ps          +11.4 ps          +10.0 ps
sign-off setup at SS      +20.0 ps          see below         see below
sign-off hold at FF       +12.1 ps          see below         see below
largest clock slew at TT  not run           85.8 ps           see below
========================  ================  ================  ==================

Only the timing, layout and routing checks were run on ``chan-first-route``
(a trial, stopped after its timing checks had passed).
