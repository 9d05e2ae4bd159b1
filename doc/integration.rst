Anadyr-EQ integration notes
===========================

Anadyr-EQ is delivered as one hardened top level, ``anadyr_eq``, that holds
eight copies of the hardened estimator partition ``anadyr_chan`` in a row
above a 24 um spine. You integrate the top as a block beside the channels'
main equalizers, which sit to its north.

Views
-----

==============================  =============================================
view                            use
==============================  =============================================
GDS                             the merged layout of the top with the eight
                                partitions and their macros
LEF                             abstract of the top: outline, pins, and
                                obstructions on M1 to M7; M8 and M9 carry the
                                supply mesh
Liberty                         timing view of the top at SS, TT and FF,
                                each written in a session of its own
netlist                         the final netlist of each level
SPEF                            parasitics of each level at each corner
SDC                             the constraints by mode (``func``,
                                ``shift``)
==============================  =============================================

The partition's own views (LEF, Liberty at each corner, GDS) are used by the
top and are delivered with it, so you can time the block flat. Read each
level's netlist, link the top, and read each partition's SPEF with
``read_spef -path u_chanK`` for each copy.

Pins
----

The stream of channel K enters on the north edge above partition K, in
channel order. The register port and the done interrupt are on the west
edge. The clocks, resets and scan ports are on the south edge, inside the
spine's height. Revision B keeps every west, east and south pin at its exact
coordinates, and moves the north pins down with the edge, in the same order
and at the same x positions.

Supply
------

The block is fed at bump sites on M9. Each rail has one site every 50 um in
both directions, and each site is taken as the points of the M9 straps under
a 16 um square pad centred on it:

======  ======================  ======================
rail    x of the site centres   y of the site centres
======  ======================  ======================
VDD     25 + 50 i               25 + 50 j
VSS     50 + 50 i               50 + 50 j
======  ======================  ======================

Coordinates are in um from the die's lower left corner, for every ``i`` and
``j`` that keep the pad inside the die. The static IR-drop analysis of the
top uses these sites as its sources. The drop budget is 3% a rail, shared as
2% at the top and 1% inside each partition, because the drops add.

Clocks and resets
-----------------

``clk`` and ``rst_n`` enter at the middle of the south edge, ``reg_clk`` and
``reg_rst_n`` on the west edge. Both clocks must run while either reset is
held, and both resets must be asserted together at power-up. The stream
budgets (400 ps in and out) count from the mean clock arrival at the
registers that capture the streams, inside the partitions.

Scan
----

The top has nine chains. Chains 0 to 7 are in the core clock domain and run
from ``scan_in[k]`` through the spine and through the partitions in channel
order to ``scan_out[k]``. Chain 8 holds the register clock domain. Shift at
100 MHz with ``scan_en`` high. ``scan_en`` is a buffered net to every scan
flop and clock gate, so hold it stable for the whole shift.
