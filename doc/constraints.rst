Anadyr-EQ timing constraints
============================

Anadyr-EQ is timed at two levels: the estimator partition ``anadyr_chan``,
which is hardened once and placed eight times, and the top level
``anadyr_eq``, which times each partition by its Liberty view. Each level has
its own constraints in ``constraints/anadyr_chan/`` and
``constraints/anadyr_eq/``. The SDC is in ps and fF, as the ASAP7 libraries
are.

Modes and files
---------------

You read one file for each mode. It sets the clock periods and the scan
enable, and sources the files of each clock and interface beside it, so you
can read it from any folder.

=========  ==================  ==================  =====================
mode       ``clk``             ``reg_clk``         ``scan_en``
=========  ==================  ==================  =====================
``func``   1000 ps             4000 ps             0 (case analysis)
``shift``  10000 ps            10000 ps            1 (case analysis)
``flow``   1000 ps             4000 ps             free, timed as a port
=========  ==================  ==================  =====================

``func`` and ``shift`` are the sign-off modes. Synthesis reads ``func.sdc``.
The layout flow reads ``flow.sdc``, which is ``func`` with ``scan_en`` left
free, so that placement and repair see the shift paths and build a buffer
tree for the enable. The partition's timing views are written from
``func.sdc``.

=====================  ==========================================================
file                   contents
=====================  ==========================================================
``clocks.sdc``         clocks on their ports, setup and hold uncertainty
``boundary.sdc``       driving cell ``BUFx4_ASAP7_75t_L`` on every input, 5 fF
                       on every output
``derates.sdc``        5% early and late on cells and nets, and 10% on the
                       memories (partition only), whose Liberty is typical only
``stream.sdc``         sample stream budgets
``control.sdc``        partition: control bus, snapshot bus and ``rst_n``
``register_port.sdc``  top: register port and ``done_irq``
``scan.sdc``           scan chain ports
``crossing.sdc``       top: register crossing and reset pins
=====================  ==========================================================

The uncertainty is 30 ps for setup and 10 ps for hold on ``clk``, and 120 ps
and 10 ps on ``reg_clk``, in every mode.

Every port budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. After clock tree synthesis the mode file
finds the register nearest that mean and uses it as the reference pin (the
procedure ``at_mean_arrival`` of the sign-off command), so you must source
the mode file again once the tree is built. Before the tree the budgets count
from the ideal clock edge. Every port has a hold budget of 0 ps.

Top-level ports
---------------

==============================================  ===========  =======  ========
ports                                           clock        in (ps)  out (ps)
==============================================  ===========  =======  ========
``smpK_valid``, ``smpK_data``, ``smpK_ready``   ``clk``      400      400
``csr_*``                                       ``reg_clk``  2000     2000
``done_irq``                                    ``reg_clk``           500
``scan_in[7:0]``, ``scan_out[7:0]``             ``clk``      300      300
``scan_in[8]``, ``scan_out[8]``                 ``reg_clk``  300      300
``rst_n``, ``reg_rst_n``                        none         1000
==============================================  ===========  =======  ========

The scan ports are timed in both modes. In ``func`` the chain links still
form paths from the last flop of each chain to ``scan_out``, so their budget
is one that also holds at 1.0 GHz. In ``shift`` the functional ports keep
their ``func`` budgets.

Register crossing
~~~~~~~~~~~~~~~~~

``clk`` and ``reg_clk`` are asynchronous. Every path between them is bounded
to one core period (1000 ps) by ``set_max_delay -ignore_clock_latency``, and
its hold check is dropped. The paths are kept timed on purpose, not cut by a
false path or a clock group. The request and acknowledge levels pass
two-flop synchronizers, and the address, write data and read data are held
until the far side sees the synchronized level. That takes at least one more
core cycle after the level is first sampled, so a bundle that arrives within
one core period is settled when it is used.

The reset pins get the same bound of 1000 ps without a clock (the last row of
the table above). Each one reaches only the first stages of two-flop
synchronizers, one in each domain.

Partition ports
---------------

The partition's budgets are derived from the top's stream budget and from the
spine slice that registers the other end of every south-edge port. Its
sign-off configuration holds the SDC to these numbers.

==========================================  =======  ========  ========================================
ports                                       in (ps)  out (ps)  derivation
==========================================  =======  ========  ========================================
``smp_valid``, ``smp_data``, ``smp_ready``  450      450       the top's 400 ps plus 50 ps for the
                                                               top's port buffer and wire
``ctl_*``, ``snap_*``                       500      500       half of the 1000 ps cycle between the
                                                               spine register and the port register
``rst_n``                                   500                as ``ctl_*``, from the spine's reset
                                                               pipeline
``scan_in``, ``scan_out``                   600      600       370 ps inside each end of a chain link
                                                               between two partitions
``scan_en``                                                    held by case analysis in each mode,
                                                               never registered
==========================================  =======  ========  ========================================

Sample stream
~~~~~~~~~~~~~

A stream runs from its top pin on the north edge straight down to the
partition pin below it, through the top's port buffer and a few um of wire.
The buffer takes about 40 ps at SS, so 50 ps covers it with the 5% derate
and the wire. The partition therefore sees 400 + 50 = 450 ps outside, and keeps
1000 - 450 - 30 = 520 ps for the path from its pin to the port register.
Because the top's tree balances the spine against the partitions' internal
registers, both levels count from the same mean arrival.

Control, snapshot and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these ports is a register-to-register path that crosses the
partition's south edge within one cycle. The spine side is estimated at SS
from the LVT cells:

=====================================================  ============
spine side                                             ps
=====================================================  ============
``DFFHQNx1`` clock to output                           63
``BUFx4`` driving 86 um of wire (one partition pitch)  55
wire (32 ohm and 0.17 fF an um)                        21
5% derate                                              7
skew between spine and partition registers             30
total                                                  about 180
=====================================================  ============

The partition side is an input buffer and the setup of the port register,
about 45 ps, plus the 30 ps uncertainty. The cycle is split in half, so each
side has 500 ps, at least twice its estimate. The partition's ``rst_n``
needs the most of its share, because it also clears ``smp_ready`` at the
north edge directly. The top times the crossing as a whole through the
partition's Liberty view, which replaces the partition side's estimate with
its real figure.

Scan chains
~~~~~~~~~~~

At the top, chain ``k`` runs through bit ``k`` of every partition in channel
order. A link then runs from the last flop of one partition, through up to
one partition pitch of top-level wire (about 60 ps with its buffer), to the
first flop of the next partition. Each partition keeps 370 ps for its end of
the link, so a link takes 370 + 60 + 370 + 30 = 830 ps of the 1000 ps cycle,
and each end sees 1000 - 30 - 370 = 600 ps outside. A spine flop stitched
into the link shortens both halves. The budget holds in ``func`` too, where
the links are still timed at 1.0 GHz.

Checking the constraints
------------------------

The sign-off command reads the SDC in every mode and corner before routing.
Run it from the repository's root on a synthesized netlist or a placed DEF:

.. code-block:: sh

   signoff run signoff/anadyr_chan.toml --early build/anadyr_chan/synth/anadyr_chan.v --out build/constraints/early_chan
   signoff run signoff/anadyr_eq.toml --early build/anadyr_eq/synth/anadyr_eq.v --out build/constraints/early_eq

It checks the port budgets against the limits, the derates and
uncertainties, that every path is constrained, and that every exception has
a reason and matches a path. Its best verdict is ``SIGNOFF PARTIAL``. At the
top, paths into and out of the partitions are judged only once the
partition's Liberty view exists, and the scan outputs only once the chains
are stitched.
