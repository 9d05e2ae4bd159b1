Anadyr-EQ integration notes
===========================

Anadyr-EQ is delivered as one hardened top level, ``anadyr_eq``, that holds
eight copies of the hardened estimator partition ``anadyr_chan`` in a row
above a 24 um spine. You integrate the top as a block beside the channels'
main equalizers, which sit to its north.

Views
-----

Both revisions are delivered, each as a folder with the views of both
levels (``make handoff``). The hand-off document lists every view, how it
was made and checked, and what to know about it. In short:

==============================  =============================================
view                            use
==============================  =============================================
GDS                             the merged layout of the top with the eight
                                partitions and their macros
LEF                             abstract of the top: outline, pins, and
                                obstructions over the whole outline on M1 to
                                M9, since the block uses every layer; the
                                chip joins it only at its pins
Liberty                         timing view of the top at SS, TT and FF,
                                each written in a session of its own
netlist                         the final netlist of each level
SPEF                            parasitics of each level at each corner
SDC                             the constraints of each mode (``func``,
                                ``shift``), as written and resolved on the
                                final layout
scan chain description          chains, lengths, inversion, ports, enable
                                and shift clock
==============================  =============================================

The partition's own views (LEF, Liberty at each corner, GDS, netlist, SPEF)
are delivered with the top, so you can time the block flat. Read each
level's netlist, link the top, and read each partition's SPEF with
``read_spef -path u_chanK`` for each copy.

Outline
-------

==========  ====================  ====================
revision    top die (um)          partition (um)
==========  ====================  ====================
A           686.0 x 255.12        76.0 x 227.34
B           686.0 x 242.70        76.0 x 214.92
==========  ====================  ====================

The eight partitions stand in one row, their lower edges 24 um above the
die's south edge (the spine), at x = 3.888, 89.856, 175.824, 261.792,
348.192, 434.160, 520.128 and 606.096 um (86 um apart, each origin on a
0.432 um grid). Revision B is
revision A's final netlist laid out again: the partitions and the die lose
12.42 um at the north edge, and nothing else moves.

Pins
----

The stream of channel K enters on the north edge above partition K, in
channel order. The register port, its clock and reset and the done
interrupt are on the west edge, inside the spine's height. The core clock,
reset, scan enable and scan ports are on the south edge. Revision B keeps
every west and south pin at its exact coordinates, and moves the north pins
down with the edge, in the same order and at the same x positions; the
project's pin comparison checks every pin of both levels.

Signal pins are 0.024 um wide and 0.084 um deep on M4 (west edge) and M5
(north and south edges).

.. include:: pins_anadyr_eq.rst

Supply
------

The block has one supply, ``VDD`` at 0.7 V nominal, and its ground
``VSS``. Its supply pins are the M9 straps in the table above, and the chip
feeds them at bump sites, each a 16 um square pad centred on the site:

======  ======================  ======================  ==========================
rail    x of the site centres   y of the site centres   sites, both revisions
======  ======================  ======================  ==========================
VDD     25 + 50 i               25 + 50 j               70 (14 x 5)
VSS     50 + 50 i               50 + 50 j               52 (13 x 4)
======  ======================  ======================  ==========================

Coordinates are in um from the die's lower left corner, for every ``i`` and
``j`` that keep the pad inside the die; both revisions have the same sites.
The sign-off command's static drop analysis feeds each rail at the points
of its straps under these pads, and nowhere else. The drop budget is 3% a
rail, shared as 2% at the top and 1% inside each partition, because the
drops add.

Each rail carries the block's whole current. The sign-off power on the
testbench's workload at the typical corner gives it, at 0.7 V:

==================  ==============  ============  ====================  ====================
layout              power           current a     average a VDD site    average a VSS site
                                    rail          (70 sites)            (52 sites)
==================  ==============  ============  ====================  ====================
release 1.0, A      243.2 mW        347 mA        5.0 mA                6.7 mA
release 1.0, B      243.6 mW        348 mA        5.0 mA                6.7 mA
release 1.1 ECO, A  244.6 mW        349 mA        5.0 mA                6.7 mA
release 1.1 ECO, B  245.0 mW        350 mA        5.0 mA                6.7 mA
==================  ==============  ============  ====================  ====================

The figures are those of the release runs on commit ``c65a9ce``, whose
testbench is release 1.1's; release 1.0's own runs, on its shorter
workload, read 248.4 and 248.8 mW. Each partition draws about 30 mW
(43 mA) of it. The figures are averages over the workload, with the
memories at the specification's assumed power; no peak or dynamic current
was analyzed. The static drop at the top was 1.55% (VDD) and 1.86% (VSS)
in revision A and 1.62% and 1.90% in revision B, and 1.56% and 1.87%, and 1.63%
and 1.91%, in their ECOs (release notes).

Clocks and resets
-----------------

==============  =========  =====================================================
port            edge       use
==============  =========  =====================================================
``clk``         south      core clock, 1.0 GHz (1 ns); scan shift at 10 ns
``rst_n``       south      core reset, active low, asynchronous at the pin
``reg_clk``     west       register port clock, 250 MHz (4 ns), asynchronous
                           to ``clk``; scan shift of chain 8 at 10 ns
``reg_rst_n``   west       register port reset, active low, asynchronous at
                           the pin
==============  =========  =====================================================

Each reset is synchronized by two flops of its own clock inside the block.
Both clocks must run while either reset is held, and each reset must be held
at least 16 cycles of its clock. At power-up both resets must be asserted
together, for at least 16 cycles of the slower clock, which clears the
register crossing. The stream budgets (400 ps in and out of the top) count
from the mean clock arrival at the registers that capture the streams,
inside the partitions; the register port's budgets are 2 ns of the 4 ns
``reg_clk`` cycle.

Register map
------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk`` (interface description, section Register port). Addresses are
word addresses on ``csr_addr``; the interface description's section
Register map gives every field.

=================  ========================================================
address            registers
=================  ========================================================
0x0000 to 0x0009   ``ID``, ``CONTROL`` (START, ABORT), ``CHANNEL_MASK``,
                   ``STATUS``, ``IRQ_STATUS``, ``IRQ_ENABLE``,
                   ``RESP_CHAN``, ``ENGINE_CMD``, ``SNAP_ADDR``,
                   ``SNAP_STATUS``
0x0010 + 4 c       ``SKEW_X``, ``GAIN_X``, ``SKEW_Y``, ``GAIN_Y`` of
                   channel c
0x0030 to 0x0037   ``SNAP_DATA``, the word that ``SNAP_ADDR`` fetched
0x0040 to 0x005F   ``RESP_X`` and ``RESP_Y``, 16 bins each
0x1000 + 0x100 c   partition registers of channel c: ``CONTROL``,
+ a                ``STATUS``, ``CONFIG``, ``STEP``, ``FREQ_INIT``,
                   ``PHASE``, ``FREQ``, ``CAPS``, ``TAP_ADDR``, ``TAP_LO``,
                   ``TAP_HI``, ``PILOT_CFG``, ``PILOT_0`` to ``PILOT_3``,
                   ``RX_TAP`` (0x10 to 0x37), ``REF_RESULT`` (0x38),
                   ``REF_MATCH`` (0x39), ``LOCK_ERROR`` (0x3A, release
                   1.1)
=================  ========================================================

Scan
----

The top has nine chains (``scan_in[k]`` to ``scan_out[k]``). Chains 0 to 7
are in the core clock domain and run through the spine and through the
partitions in channel order; chain 8 holds the register clock domain. Shift
at 100 MHz (10 ns) with ``scan_en`` high, on ``clk`` for chains 0 to 7 and
``reg_clk`` for chain 8. ``scan_en`` also enables every clock gate, and it
is a buffered net to every scan flop and clock gate, so hold it stable for
the whole shift. Every stage is a scan flop with only an inverting output,
so a chain of odd length inverts: the hand-off's scan chain description
gives each chain's length and whether it inverts. The lengths are the same
in both revisions.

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
#. Judge the lock (release 1.1, where ``CAPS[16]`` reads 1). Read
   ``LOCK_ERROR`` of the channel. The run held its lock when both fields
   are below 2,048. A field of 0xFFFF means that no pass of the run
   completed. If either field is 2,048 or more, discard the channel's
   ``SKEW``, ``GAIN`` and response, keep the correction you applied before,
   and run the channel again from step 3 with ``KP`` 1 and ``KF`` 7 and
   ``FREQ_INIT`` set again from the main equalizer's offset. If the second
   run also reads 2,048 or more, report the channel as not calibrated. On
   release 1.0 there is no lock measure, and the next step is the only
   check.
#. Judge the reference from ``REF_RESULT`` and ``REF_MATCH``. In a run that
   held its lock every pilot decision matches, so ``S_0`` and ``S_1`` equal
   ``U``. Counts short of ``U`` mean the run lost its lock for part of a
   pass or the pilots do not match the stream, and you discard its results.
   Equal counts alone do not prove the lock, because a pilot on a corner
   point keeps its signs under a phase error of up to 45 degrees.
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

Known limits
------------

- The receiver-side stage separates receiver skew from transmitter skew in
  one run only inside the operating range above. Below 2 pi / 4096 the fit
  over runs needs a carrier phase that moves between runs; between
  2 pi / 4096 and 2 pi / 1024 nothing separates them, and the result is a
  transmitter or receiver skew.
- The lock measure (release 1.1) judges most runs of the model study right
  but not all. In the model, QPSK runs whose ``FREQ_INIT`` was 2 pi / 1024
  rad a symbol low read 2,100 to 4,400 although their decisions were right,
  and a few QPSK runs from a 45 degree start whose outputs settled on mixed
  lanes read below 2,048. The threshold assumes an error rms of about 18 or
  less, so at lower SNR (64-QAM below about 26 dB, QPSK below about 12 dB)
  locked runs read above it. A quarter-turn slip that the loop recovers
  within a few tens of symbols stays below it; with pilots such a slip shows
  in ``REF_MATCH``. The model description's study "lock" gives the
  figures.
- On release 1.0 the register port has no lock measure, and ``REF_MATCH``
  at its maximum does not prove that the carrier loop held its lock.
- A pilot spacing of 0 and pilots in fill symbols were tested in one case
  only, whose pilots all lie in the first 32 symbols of a pass.
- Timing and power through the memories rest on a typical Liberty with a
  10% derate, and the memories are black boxes in DRC and LVS.
- DRC ran on sampled windows; LVS traced metal without device extraction.
- Only the static drop was analyzed, with the supply fed at the bump sites;
  no dynamic drop or current density.
