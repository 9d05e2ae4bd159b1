Partition outline from the first placement
==========================================

The plan sized the partition at 76 x about 154 um from 4,300 um2 of placed
cells. The first synthesis of the partition RTL gave 33,711 cells and
5,220 um2 of standard cells (the synthesis report's 8,648 um2 includes the
3,429 um2 of memories), so that outline could not hold it.

First placement
---------------

The first placement used an outline of 76 x 308.88 um, sized from the
synthesized area with room to spare, so that it would place at all. It ran
through detailed placement in 46 s on 8 threads::

    Scan swap: 7867 flops replaced by scan flops
    [INFO GPL-1002] Placed Cell Area             5897.7413
    Placed: 39349 cells, utilization 31.2%

After the scan swap, the port buffers, the taps and the first repair, the
standard-cell area was 5,997 um2, 15% over the synthesized area.

Outline set from it
-------------------

The height is set as the floorplan document derives it: the final area is
the placed area plus 6% for the clock tree, the repair after it and the
shift-path hold buffers, plus 203 um2 of macro-input hold buffers, at 52% of
the core less the memories. From the first placement the die was set to
76 x 218.70 um (802 rows). That first estimate took 9% of growth, and the
floorplan document now fixes it at 6%. The RTL kept changing during these runs, so the
outline was set once more from the placement of the netlist of 34,731 cells:
6,038 um2 gives 810 rows, a die of 76 x 220.86 um and an estimated final
utilization of 51.8%.

======================  ==============  ==============  ==============  ==============
figure                  76 x 308.88 um  76 x 218.70 um  76 x 218.70 um  76 x 220.86 um
======================  ==============  ==============  ==============  ==============
synthesized cells       33,711          32,291          34,731          34,731
placed cells            39,349          36,956          39,548          39,549
standard-cell area      5,997 um2       5,710 um2       6,038 um2       6,027 um2
utilization             31.2%           45.5%           48.1%           47.4%
setup WNS (slow)        -24.6 ps        -15.6 ps        -31.4 ps        -71.4 ps
setup TNS (slow)        -49.9 ps        -64.9 ps        -148.5 ps       -909.7 ps
hold WNS (ideal clock)  -16.1 ps        -14.6 ps        -16.5 ps        -16.5 ps
======================  ==============  ==============  ==============  ==============

The setup misses are in registered multiplier products of the snapshot
averaging, the tap update and the receiver-side stage. Their logic is a
ripple chain of about twenty full adders, so a few tens of picoseconds of
wire decide the slack, and the last outline, 2.16 um taller with the
capture buffer moved up by as much, placed them 40 ps worse::

    u_rx_stage.partial_low[4][22]$_DFF_P_/D   945.70 1017.12  -71.42 (VIOLATED)
    u_snapshot_average.product[1][28]$_DFF_P_/D   932.87  988.16  -55.29 (VIOLATED)
    u_main_filter.g_lane[1].product_a[22]$_DFF_P_/D   933.38  976.47  -43.09 (VIOLATED)

No setup repair runs between global and detailed placement in this flow;
the repair after the clock tree is the next step. Shorter adders in
synthesis would take most of the miss away.

Not checked
-----------

Hold is shown with ideal clocks only. The 6% growth to the final layout is
an assumption until the partition is routed. Routing, overflow and DRC were
not run.
