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

Firmware procedure
------------------

A calibration of a channel uses its partition registers, at
``0x1000 + 0x100 c`` plus the partition address, and the global registers.
Take these steps in order:

#. Load the starting main taps from the channel's converged main
   equalizer. For each bank (0 for X, 1 for Y) and word 0 to 31, write
   ``TAP_LO`` and ``TAP_HI``, then ``TAP_ADDR`` with the word, the bank and
   bit 8 set. The receiver-side taps keep their last values, or the
   identity after a reset.
#. Load the pilots for the quadrant reference: ``PILOT_CFG`` with the first
   pilot symbol, the spacing and the count (up to 32), and ``PILOT_0`` to
   ``PILOT_3`` with the signs of the symbols sent there. Pilot symbols count
   the partition's decisions, which trail the captured symbols by the delay
   of the main taps (4 symbols with the centre tap at delay 7).
#. Configure ``CONFIG``, ``STEP`` and ``FREQ_INIT`` for the carrier offset
   that the main equalizer has found, from the table below. Set
   ``FREQ_INIT`` to that offset, within 2 pi / 2048 rad a symbol (8192).
#. Arm the channel: write ``CONTROL`` with ARM. The partition captures the
   next 256 beats of its stream.
#. Start the run: write ``CHANNEL_MASK``, set ``IRQ_ENABLE.DONE`` and write
   the global ``CONTROL`` with START. A channel that is still capturing
   starts when its burst is complete.
#. Wait for ``done_irq``. Clear ``IRQ_STATUS.DONE`` by writing 1 to it, and
   read ``STATUS`` until the engine is not busy.
#. Judge the reference from ``REF_RESULT`` and ``REF_MATCH``. In a run that
   held its lock every pilot decision matches, so ``S_0`` and ``S_1`` equal
   ``U``. Counts short of ``U`` mean the run lost its lock or the pilots do
   not match the stream, and you discard its results. Equal counts do not
   prove the lock, because a pilot on a corner point keeps its signs under
   a phase error of up to 45 degrees.
#. Judge the operating range: read ``FREQ``, extend its sign from bit 23,
   and check it and the run's settings against the specification's section
   "Operating range of the receiver-side stage".
#. Read ``SKEW_X``, ``GAIN_X``, ``SKEW_Y`` and ``GAIN_Y``, and ``RESP_X`` and
   ``RESP_Y`` for the channel in ``RESP_CHAN``. For the response of another
   channel, set ``RESP_CHAN`` to it and write ``ENGINE_CMD`` with GO, the
   channel and the slot that the partition's ``STATUS`` [9:8] gives.

===============================  ===============================  ==========================
carrier offset, ``|FREQ|``       settings                         result
===============================  ===============================  ==========================
16384 to 32768                   ``PASSES`` 6, ``RX_PASSES`` 2,   transmitter skew and gain
(2 pi / 1024 to 2 pi / 512)      ``RX_STEP`` 128                  imbalance, from one run
4096 or less                     ``PASSES`` 4, ``RX_PASSES`` 0,   transmitter skew from a
(up to 2 pi / 4096)              ``KP`` 1, ``KF`` 7               fit over several runs
4097 to 16383, above 32768       ``RX_PASSES`` 0                  transmitter or receiver
                                                                  skew
===============================  ===============================  ==========================

A result inside the operating range is the transmitter's and can be applied
as it is. Outside the range, ``SKEW`` holds the transmitter skew plus a
share of the receiver skew, and ``GAIN`` a share as well (up to 1.3 % for a
quarter-sample receiver skew with ``RX_PASSES`` 0 in the model description's
study "separation"). Report such a result as
transmitter or receiver skew, and apply it as a transmitter correction only
after a run with a known carrier offset inside the range, or after the fit
below.

On a carrier up to 2 pi / 4096 you can separate the two skews from several
runs with the same settings, each with its reference found, if the carrier
phase differs between them. The partition cannot set that phase, but on a
link it drifts between captures. For each run ``k`` and output ``p``, form
``RSLOPE_p`` from the response as the specification gives it, and fit

``t_p = sum_k (s_k - s) (q_k - q) / (2 sum_k (s_k - s)^2)``

with ``s_k`` and ``u_k`` the ``SKEW_p`` and ``RSLOPE_p`` of run ``k``,
``q_k = s_k^2 + u_k^2``, and ``s`` and ``q`` their means over the runs.
``t_p`` is the transmitter skew, and ``r_p``, the root of the mean of
``(s_k - t_p)^2 + u_k^2``, is the size of the receiver's share. Use the fit when the runs' ``SKEW_p`` span at least
half of ``r_p``, as two runs 30 degrees apart do in the model. When every
run lies within 16 units of the others, either there is no receiver skew
or the phase did not move, and the mean ``SKEW_p`` stays a transmitter or
receiver skew.
