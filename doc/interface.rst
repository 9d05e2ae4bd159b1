Anadyr-EQ interface
===================

This is what you see at the ports and registers of the top level
``anadyr_eq`` and of the estimator partition ``anadyr_chan`` in release
1.1, with the differences of release 1.0 stated where they arise. Every
number that a test needs is given here once. The arithmetic behind the
results is in the specification.

Top-level ports
---------------

=====================  ===  =====  ===========  ===============================
port                   dir  width  clock        function
=====================  ===  =====  ===========  ===============================
``clk``                in   1                   core clock, 1.0 GHz
``rst_n``              in   1      async        core reset, active low
``reg_clk``            in   1                   register clock, 250 MHz
``reg_rst_n``          in   1      async        register reset, active low
``smpK_valid``         in   1      ``clk``      beat valid, channel K (0 to 7)
``smpK_data``          in   128    ``clk``      beat, two symbols
``smpK_ready``         out  1      ``clk``      beat accepted when high with
                                                valid
``csr_req``            in   1      ``reg_clk``  access request level
``csr_we``             in   1      ``reg_clk``  1 for a write
``csr_addr``           in   16     ``reg_clk``  word address
``csr_wdata``          in   32     ``reg_clk``  write data
``csr_ack``            out  1      ``reg_clk``  access acknowledge level
``csr_rdata``          out  32     ``reg_clk``  read data, valid while
                                                ``csr_ack`` is high
``done_irq``           out  1      ``reg_clk``  done interrupt, level
``scan_en``            in   1                   scan shift enable
``scan_in``            in   9                   chain inputs
``scan_out``           out  9                   chain outputs
=====================  ===  =====  ===========  ===============================

Sample streams
~~~~~~~~~~~~~~

A beat moves in a cycle in which ``smpK_valid`` and ``smpK_ready`` are both
high. Ready does not wait for valid. Ready is high only while channel K is
armed and its capture buffer is not full, so a burst that arrives while the
channel is idle, captured or running waits, with valid held, until the
channel is armed again. While the last beat is awaited, ready can fall for
one cycle at a time. Valid may fall before its beat is taken. The beat
layout is given in the specification.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake on ``reg_clk``. You raise ``csr_req``
with ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable, and hold them until
``csr_ack`` rises. For a read, ``csr_rdata`` is valid while ``csr_ack`` is
high. You then lower ``csr_req``, and ``csr_ack`` falls. A new request may be
raised after ``csr_ack`` has fallen. At the rated clocks, counting the
``reg_clk`` edge that first samples ``csr_req`` high as edge 1, ``csr_ack``
rises at edge 1 for ``ID``, ``IRQ_STATUS`` and ``IRQ_ENABLE``, by edge 5 for
a core-domain register and by edge 9 for a partition register (edge 6 for
channels 0 and 1, one edge later for every two channels beyond). While a
sequence or a global ABORT uses the control bus, a partition access can
wait for one access of the sequencer, which adds up to 5 edges.

The done interrupt ``done_irq`` is high while ``IRQ_STATUS.DONE`` and
``IRQ_ENABLE.DONE`` are both set.

Resets
~~~~~~

Each reset is asynchronous at its pin and is synchronized by two flops of its
own clock, so it acts two or three cycles after the pin changes. Hold each
reset at least 16 cycles of its clock, with both clocks running. At power-up
both resets must be asserted together for at least 16 cycles of the slower
clock, which clears the register crossing.

================================  ==============================================
event                             outcome
================================  ==============================================
``rst_n`` low, no access          core registers, sequencer, engine, spine and
                                  every partition return to their reset
                                  state; the register domain keeps running, and
                                  ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their
                                  values
``rst_n`` low during an access    an access that the core had completed is
                                  acknowledged with its read data; one that the
                                  core had not taken waits and is performed
                                  after the core leaves reset
``rst_n`` low, stream K           counting the first ``clk`` edge that samples
                                  ``rst_n`` low as edge 1, ``smpK_ready`` is
                                  low after edge ``K + 4``, in the same cycle
                                  as partition K enters reset; no beat is
                                  accepted while partition K is in reset, and
                                  ready rises again only after the partition
                                  is armed
``reg_rst_n`` low, no access      ``csr_ack`` and ``done_irq`` are low,
                                  ``IRQ_STATUS`` and ``IRQ_ENABLE`` clear, no
                                  request is accepted; the core keeps running,
                                  and a sequence that ends meanwhile sets no
                                  ``IRQ_STATUS.DONE`` (``STATUS[17]`` shows
                                  its end)
``reg_rst_n`` low during access   the core completes the access, and its result
                                  is discarded; a write has taken effect
both resets low                   the crossing clears; nothing is pending
first cycle after ``rst_n``       an access raised then is performed once the
                                  core has left reset; a beat offered then
                                  waits for ready
first cycle after ``reg_rst_n``   a request raised then is taken once the
                                  synchronized reset falls, and completes
                                  normally
================================  ==============================================

Register map
------------

Addresses are word addresses on ``csr_addr``. An unused address reads 0 and
ignores writes. A register of kind W reads 0. Fields not listed read 0 and
ignore writes.

Global registers
~~~~~~~~~~~~~~~~

=========  =================  ====  =============================================
address    name               kind  fields
=========  =================  ====  =============================================
0x0000     ``ID``             R     0x414E_4551
0x0001     ``CONTROL``        W     [0] START: run the channels of
                                    ``CHANNEL_MASK``; [1] ABORT: stop the
                                    sequence and every channel; START written
                                    with ABORT is ignored, and the ABORT acts
                                    alone
0x0002     ``CHANNEL_MASK``   RW    [7:0] channels of the next START, reset 0
0x0003     ``STATUS``         R     [7:0] channel done levels, [15:8] channels
                                    processed by the engine in this sequence,
                                    [16] engine busy, [17] sequence busy
0x0004     ``IRQ_STATUS``     RW1C  [0] DONE, set when a sequence ends
0x0005     ``IRQ_ENABLE``     RW    [0] DONE, reset 0
0x0006     ``RESP_CHAN``      RW    [2:0] channel whose response the engine
                                    stores, read when the engine starts a
                                    channel; reset 0
0x0007     ``ENGINE_CMD``     W     [0] GO, [3:1] channel, [5:4] history slot:
                                    process that snapshot now; ignored while the
                                    engine, a fetch (``SNAP_STATUS[0]``) or a
                                    sequence is busy
0x0008     ``SNAP_ADDR``      W     [2:0] channel, [8:3] history word: fetches
                                    the word into ``SNAP_DATA``; ignored while
                                    the engine, a fetch (``SNAP_STATUS[0]``) or
                                    a sequence is busy
0x0009     ``SNAP_STATUS``    R     [0] fetch busy
0x0030+w   ``SNAP_DATA``      R     bits ``[32w + 31 : 32w]`` of the fetched
                                    word, w = 0 to 7; reset 0
0x0010+4c  ``SKEW_X``         R     channel c, [15:0] signed, 1/1024 symbol;
                                    reset 0
0x0011+4c  ``GAIN_X``         R     channel c, [15:0] signed, 2^-14; reset 0
0x0012+4c  ``SKEW_Y``         R     channel c; reset 0
0x0013+4c  ``GAIN_Y``         R     channel c; reset 0
0x0040+m   ``RESP_X``         R     bin m (0 to 15), [15:0] real, [31:16]
                                    imaginary, 2^-14; reset 0
0x0050+m   ``RESP_Y``         R     bin m; reset 0
0x1000+    partition          RW    channel c at ``0x1000 + 0x100 c + a``:
0x100c+a   register ``a``           partition register ``a`` (below)
=========  =================  ====  =============================================

``ID``, ``IRQ_STATUS`` and ``IRQ_ENABLE`` are in the register domain and
answer without crossing. ``SKEW`` and ``GAIN`` of a channel are written
together when the engine finishes it, and each bin of ``RESP_X`` and
``RESP_Y`` as the engine reaches it. A read at the same time returns the old
or the new value of each register, so read ``STATUS`` first and read results
only while the engine is not busy.

``SNAP_ADDR`` lets you read any history word of an idle channel, for
example to check a snapshot bit for bit. A fetch from a running channel
returns zeros.

Partition registers
~~~~~~~~~~~~~~~~~~~

=======  ===============  ====  ===============================================
address  name             kind  fields
=======  ===============  ====  ===============================================
0x00     ``CONTROL``      W     [0] ARM, [1] RUN, [2] ABORT
0x01     ``STATUS``       R     [1:0] state (0 idle, 1 armed, 2 captured, 3
                                running), [2] DONE, [3] RUN pending, [7:4]
                                passes completed in the current or last run,
                                0 from its start, [9:8] last slot written
0x02     ``CONFIG``       RW    [1:0] FORMAT (0 QPSK, 1 16-QAM, 2 and 3
                                64-QAM), [5:2] PASSES (0 counts as 1), [9:6]
                                RX_PASSES, [13:10] KP, [17:14] KF; reset
                                0x2_0812 (64-QAM, 4 passes, 0, KP 2, KF 8)
0x03     ``STEP``         RW    [7:0] MU_STEP, [15:8] RX_STEP; reset 0x0020
0x04     ``FREQ_INIT``    RW    [23:0] signed, reset 0
0x05     ``PHASE``        R     [23:0] residual carrier phase ``phi``: reset
                                0, 0 from the first symbol of a run, and the
                                loop's last value after a run; after an
                                ABORT, that value or that value advanced
                                once more by the step of the symbol before
0x06     ``FREQ``         R     [23:0] carrier frequency: reset 0,
                                ``FREQ_INIT`` from the first symbol of a run,
                                and the loop's last value after a run; after
                                an ABORT, that value or that value advanced
                                once more by the step of the symbol before
0x07     ``CAPS``         R     [7:0] products a cycle, [15:8] cycles a
                                symbol, [16] 1 where ``LOCK_ERROR`` is
                                present (release 1.1)
0x08     ``TAP_ADDR``     W     [4:0] word, [5] bank, [8] 1 write, 0 read:
                                moves ``TAP_LO`` and ``TAP_HI`` to or from the
                                word in the copy that holds the current taps
0x09     ``TAP_LO``       RW    [15:0] field a, [31:16] field b
0x0A     ``TAP_HI``       RW    [15:0] field c, [31:16] field d
0x0B     ``PILOT_CFG``    RW    [8:0] first pilot symbol F, [17:9] spacing G
                                (0 counts as 1), [23:18] count N (above 32
                                counts as 32; with 0 every pass uses no
                                pilot and stores the result 0); reset 0
0x0C+w   ``PILOT_w``      RW    w = 0 to 3: [4 i + 3 : 4 i] signs of pilot
                                8 w + i on XI, XQ, YI, YQ from bit 0 up, 1
                                for negative; reset 0
0x10+n   ``RX_TAP``       RW    [15:0] signed receiver-side tap n (0 to 39):
                                n = 20 pol + 10 i + 5 j + l, with i and j
                                0 for I and 1 for Q
0x38     ``REF_RESULT``   R     slot s in [8 s + 4 : 8 s]: [1:0] turn k of
                                output X, [3:2] turn k of output Y, [4]
                                outputs exchanged; reset 0
0x39     ``REF_MATCH``    R     last pass that wrote its slot since reset,
                                of this run or an earlier one: [6:0] count
                                S_0 of output
                                X, [14:8] count S_1 of output Y, [22:16] U,
                                twice the pilots used; reset 0
0x3A     ``LOCK_ERROR``   R     last pass of the current or last run that
                                wrote its slot: [15:0] ``E_0`` of output X,
                                [31:16] ``E_1`` of output Y, each at most
                                8,192, as stored before any exchange; reset,
                                and from the start of each run, 0xFFFF_FFFF;
                                release 1.1 (reads 0 in release 1.0)
=======  ===============  ====  ===============================================

ARM empties the capture buffer and captures the next 256 beats. RUN starts a
run of ``PASSES`` passes on the captured burst, or marks it pending while the
channel is armed. ARM or RUN clears DONE, and DONE sets when the run's last
pass has written its snapshot. ABORT ends a capture or run at once and
returns to idle, and clears RUN pending; the history and taps then hold
whatever was written. ``CONFIG``, ``STEP``, ``FREQ_INIT``, ``PILOT_CFG`` and ``PILOT_0`` to
``PILOT_3`` are taken at the start of a run, so a write during a run
changes the next one. The specification's section "Quadrant and
polarization reference" defines the reference and how the snapshot port
turns each history word by its slot's ``REF_RESULT``.
Its section "Lock measure" defines the figures of ``LOCK_ERROR``. After a
run's DONE, take the run as locked when ``CAPS[16]`` is 1 and both fields
are below 2,048.

A pass's snapshot write is one cycle for every register it changes:
``STATUS`` counts the pass and shows its slot, ``REF_RESULT``,
``REF_MATCH`` and ``LOCK_ERROR`` take its figures, and after the last pass
DONE sets. ABORT in that cycle leaves these new values but DONE clear, and
ABORT later leaves them all. Reads of two
of these registers during a run can return figures of two passes, so read
them after DONE. A pass that ABORT ends leaves its slot's history partly
overwritten, while the slot's ``REF_RESULT`` and ``STATUS`` still describe
the last pass that completed.

``TAP_ADDR``, ``TAP_LO``, ``TAP_HI`` and ``RX_TAP`` writes are ignored while
the channel runs, and their reads then return 0. The tap banks and
receiver-side taps have no reset value in memory: load the starting main
taps before the first run, for example from the channel's converged main
equalizer. The receiver-side taps reset to the identity with a delay of two
samples.

Each ``CONTROL`` command acts on the channel's state as follows. ARM and RUN
written together arm the channel with RUN pending, and ABORT written with
either of them acts alone.

=======  ==========  ===========  ========  ========
command  idle        armed        captured  running
=======  ==========  ===========  ========  ========
ARM      armed       armed        armed     ignored
RUN      stays idle  RUN pending  running   ignored
ABORT    idle        idle         idle      idle
=======  ==========  ===========  ========  ========

ARM and RUN clear DONE wherever they are not ignored, and DONE is clear
while the channel runs. ARM keeps RUN pending, so a channel armed again
with RUN pending runs on its new burst. A completed capture moves the
channel to captured, or starts the run if RUN is pending. A run ends in the
captured state with DONE set, and the burst stays in the buffer, so a later
RUN replays it. A RUN that finds the channel idle starts nothing and is not
remembered. ABORT keeps DONE, the pass count and the last slot, so a channel
that had finished reads idle with DONE set.

Sequences
---------

A START write runs the channels of ``CHANNEL_MASK`` and has their results
computed. The sequencer sends RUN to each channel of the mask in turn,
lowest channel first, over the control bus that also carries your partition
accesses. It then reads the partition ``STATUS`` of each of these channels
in the same order (the check reads) and drops a channel that its RUN left
with nothing to finish. After a guard time of 32 ``clk`` cycles it watches
the done levels, and the engine processes the last snapshot slot that each
finished channel wrote, lowest finished channel first. When every channel
of the mask has been processed or dropped, ``STATUS[17]`` clears, and
``IRQ_STATUS.DONE`` is set within 4 ``reg_clk`` cycles. ``STATUS[15:8]``
then shows the channels that were processed. START with an empty mask ends
after the guard time. START while ``STATUS[17]`` is set is ignored. Nothing
but the end of a sequence sets ``IRQ_STATUS.DONE``, so ABORT, ``ENGINE_CMD``
and ``SNAP_ADDR`` never set it.

Release 1.0 has no check reads and drops no channel, and its guard time
follows the last RUN of a nonempty mask only. The section "Known limits of
release 1.0" below gives what follows from that.

Before you write START, have each channel of the mask armed, captured or
running. The outcome for a channel depends on its state when its RUN
arrives:

============  =============================================================
state at RUN  outcome
============  =============================================================
idle          stays idle with DONE clear, and is dropped at its check read
              without being processed (release 1.0 waits for it)
armed         starts its run when its burst is complete, and is processed
              after the run
captured      starts a run at once on the burst in its buffer, and is
              processed after the run
running       keeps its run, and is processed when that run ends
============  =============================================================

A channel that runs at START and finishes before its RUN arrives is captured
by then, so it runs a second time on the same burst, and the sequence
processes the second run. The order of the two events is free within the
bounds below.

The check read drops a channel whose ``STATUS`` shows it neither running nor
with RUN pending, and with DONE clear. Apart from a channel that was idle at
its RUN, this happens only when you command the channel between its RUN and
its check read, for example with an ARM alone to a channel whose run
ended before its check read.

Partition commands during a sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ABORT that you write to a channel's own ``CONTROL`` after its RUN drops
the channel from the sequence, unless the engine has already begun to
process it. A dropped channel is not processed, and its bit of
``STATUS[15:8]`` stays 0, even if you arm and run it again before the
sequence ends. An ABORT that reaches the channel before its RUN leaves it
idle, so its check read drops it, unless you arm it again (ARM, or ARM with
RUN) before the RUN arrives. The RUN then finds it armed, and the sequence
processes it after its run.

An ARM or RUN (or both) that you write to a channel after its check read,
while the sequence still waits for it, makes the sequencer read the
channel's ``STATUS`` again. This read comes after your command on the
control bus and follows the rule of the check read. A channel that was
running ignores the command and keeps its run. One that had finished is
dropped after an ARM alone, and is processed after its new run after a RUN
or an ARM with RUN. If the engine is processing the channel when your
command reaches the core, the engine stops without writing its ``SKEW`` and
``GAIN`` and processes the channel again if it is not dropped. If the engine
has already written them, the channel counts as processed with those
results, and the command changes nothing in this sequence. Each such read
adds one control-bus access and the guard time to the sequence.

The ABORT and the RUN reach the channel in their order on the control bus.
An access whose ``csr_req`` rises after the channel's RUN bound (below,
with 20 cycles added for each access of yours in between) comes after the
RUN. At the nominal clock periods and with the full mask, an access to
channel 7 raised as soon as ``csr_ack`` of the START has fallen comes before
its RUN.

Release 1.0 never drops a channel and reads no ``STATUS`` again (section
"Known limits of release 1.0").

Timing of the RUN commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bounds count ``clk`` edges from the ``reg_clk`` edge at which
``csr_ack`` of the START write rises, with the first ``clk`` edge after it
as edge 1. An event is complete after the edge given, and a register read
raised after that edge shows it. The bounds are for the full mask, and a
smaller mask brings each RUN and check read no later. The write takes
effect in the core before ``csr_ack`` rises, so the bounds hold at any
ratio of the two clocks. They were measured in simulations of the RTL of
both releases at ``clk`` periods of 0.8 to 1.33 ns and two ``reg_clk``
phases, with ABORTs and partition accesses swept over the sequence.

====================================  ===  ===  ===  ===  ===  ===  ===  ===
channel                               0    1    2    3    4    5    6    7
====================================  ===  ===  ===  ===  ===  ===  ===  ===
RUN has reached the partition         4    13   24   37   52   69   88   109
``STATUS[K]`` low, if DONE set        8    18   30   44   60   78   98   120
check read has reached the partition  124  133  144  157  172  189  208  229
====================================  ===  ===  ===  ===  ===  ===  ===  ===

The sequencer has the control bus first, but leaves it free for a cycle after
each answer, so a partition access of yours is performed between two RUNs or
check reads. Each such access delays the later RUNs and check reads by at
most 20 cycles. A done level that was set falls when its channel's RUN
arrives. Of the channels of the mask whose done levels were set at START,
``STATUS`` therefore never shows one low while a lower one still reads
high. Release 1.0 has the same RUN bounds and no check reads.

A sequence that processes no channel still takes the guard time.
``STATUS[17]`` reads 0 after edge 36 for START with an empty mask, and after
edge 274 for START with the full mask when every channel is dropped, with 20
cycles added for each access of yours in between. Release 1.0 ends a
sequence with an empty mask 3 ``clk`` cycles after the START takes effect.

Global ABORT
~~~~~~~~~~~~

ABORT stops the engine at once and then sends ABORT to channels 0 to 7 in
turn, whatever the mask and their states. A RUN, check read or slot read
that the sequencer has begun is completed first, and one more RUN or check
read can follow it. ``STATUS[17]`` stays set until channel 7 has answered,
so once a ``STATUS`` read after the ABORT shows bit 17 clear, every channel
is idle. ABORT with no sequence busy does the same. The bounds count
``clk`` edges from ``csr_ack`` of the ABORT write, as for START, and are the
same in both releases.

=================================  ===  ===  ===  ===  ===  ===  ===  ===
channel                            0    1    2    3    4    5    6    7
=================================  ===  ===  ===  ===  ===  ===  ===  ===
``smpK_ready`` low, if armed       29   38   49   62   77   94   113  134
=================================  ===  ===  ===  ===  ===  ===  ===  ===

``STATUS[16]`` is already 0 when ``csr_ack`` of the ABORT rises, and
``STATUS[17]`` reads 0 after edge 143. Until bit 17 clears, START is
ignored, and a partition access of yours is performed between two ABORTs
and delays the later ones by at most 20 cycles. An ARM or RUN that reaches a
channel before its ABORT is undone. At the nominal clock periods bit 17
stays set through edge 110, so a START whose ``csr_ack`` rises by then is
ignored. Poll ``STATUS``, which does not use the control bus, until bit 17
reads 0 before you arm the channels again or write START.

======================  =====================================================
item                    after a global ABORT
======================  =====================================================
every channel           idle with RUN pending clear, DONE and pass count kept
``STATUS[7:0]``         unchanged by the ABORT
``STATUS[15:8]``        unchanged until the next START, with the channel
                        that the engine was processing only if its
                        ``SKEW`` and ``GAIN`` were written before the
                        engine stopped
``SKEW`` and ``GAIN``   as the engine last wrote them, so a channel whose
                        processing was stopped keeps its earlier values
``RESP_X``, ``RESP_Y``  if ``RESP_CHAN`` names the stopped channel, the bins
                        that the engine reached hold new values and the
                        others their earlier ones
``IRQ_STATUS.DONE``     neither set nor cleared
======================  =====================================================

The engine writes a channel's ``SKEW`` and ``GAIN`` in one cycle and writes
nothing in a cycle in which it is stopped, and the channel's bit of
``STATUS[15:8]`` is set in the next cycle, whatever the ABORT does
meanwhile. So once bit 17 reads 0 after the ABORT, a channel's bit of
``STATUS[15:8]`` is set exactly when its ``SKEW`` and ``GAIN`` hold results
of this sequence. A sequence sets ``IRQ_STATUS.DONE`` only after it has
processed or dropped every channel of its mask. Where no channel of the mask
can have been dropped, ``STATUS[15:8]`` after the ABORT tells the outcome.
If it differs from the mask, the sequence has not set DONE. If it equals the
mask, every result was written, and DONE is set unless the ABORT met the
last cycles of the sequence, which can leave it clear. A sequence that
dropped a channel can end normally with ``STATUS[15:8]`` short of the mask.

Known limits of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 fixes the limits below (design review, rows R22 to R25). They
remain on a device that runs release 1.0, whose partitions read
``CAPS[16]`` as 0.

An idle channel in the mask stops the sequence. Its RUN clears DONE and
starts nothing, so its done level never rises. The sequence processes the
other channels as they finish and then waits, with ``STATUS[17]`` set and no
interrupt. A channel is idle after a core reset and after any ABORT, even
if it reads DONE set. The same wait follows if you abort a channel of the
mask through its own ``CONTROL`` before its run has finished. To go on,
either write ARM and RUN together to that channel and give it a burst, after
which the sequence processes it and ends normally, or write a global ABORT.
Release 1.1 drops such a channel and ends the sequence normally.

START with an empty mask can leave ``IRQ_STATUS.DONE`` clear when the
sequence before it ended normally, with no ABORT or core reset since. The
end of a sequence crosses to ``reg_clk`` as a level, which such a START
holds low for only 2 ``clk`` cycles, and ``reg_clk`` can miss that. Write
ABORT before an empty START, or leave the mask nonempty. Release 1.1 holds
the level low for at least 35 ``clk`` cycles after every START, more than
eight ``reg_clk`` periods at the specified clocks.

A global ABORT in the last three ``clk`` cycles or so of the engine's work
on a channel can leave the channel's new ``SKEW`` and ``GAIN`` written while
its bit of ``STATUS[15:8]`` stays 0, so firmware takes new results for old
ones. Read ``SKEW`` and ``GAIN`` of an aborted sequence as unknown for the
channel that the engine was processing.

After its RUN, a channel of the mask is waited for until the engine has
processed it, whatever you write to its ``CONTROL``. An ARM alone after its
run has ended leaves nothing to finish, so the sequence waits as for an idle
channel. A RUN, or an ARM with RUN and a burst, while the engine processes
the channel starts a run that answers the engine's snapshot reads with
zeros, and the channel then counts as processed with results computed from
them. Leave the channels of the mask alone until ``STATUS[17]`` reads 0.

Partition ports
---------------

=================  ===  =====  ======  ========================================
port               dir  width  edge    function
=================  ===  =====  ======  ========================================
``clk``            in   1      south   core clock
``rst_n``          in   1      south   synchronous reset from the spine,
                                       active low
``smp_valid``      in   1      north   beat valid
``smp_data``       in   128    north   beat
``smp_ready``      out  1      north   beat accepted
``ctl_valid``      in   1      south   register request, one cycle
``ctl_write``      in   1      south   1 for a write
``ctl_addr``       in   8      south   partition register address
``ctl_wdata``      in   32     south   write data
``ctl_rvalid``     out  1      south   answer, one cycle
``ctl_rdata``      out  32     south   read data, with ``ctl_rvalid``
``ctl_done``       out  1      south   ``STATUS.DONE``
``snap_req``       in   1      south   snapshot word request, one cycle
``snap_addr``      in   6      south   history word, ``16 slot + k``
``snap_rvalid``    out  1      south   answer beat
``snap_rdata``     out  64     south   beat b holds bits ``[64b + 63 : 64b]``
``scan_en``        in   1      south   scan shift enable
``scan_in``        in   8      south   chain inputs
``scan_out``       out  8      south   chain outputs
=================  ===  =====  ======  ========================================

Every data and control port is registered next to its pin, except
``scan_en``. A register request is answered by exactly one ``ctl_rvalid``
pulse, a write too, three cycles after the request at the pins. Only one
request is in flight at a time. A write whose request is at the pins in
cycle N acts on the channel as it stands in cycle N + 1, and a read returns
the registers as they stand in cycle N + 2. A channel whose last beat is
taken in cycle B stands captured, or running if RUN is pending, from cycle
B + 3, and a run whose ``ctl_done`` rises in cycle D stands captured with
DONE set from cycle D - 1. So an ARM at the pins up to cycle B + 1 arms the
channel again with RUN pending kept, and one from cycle B + 2 finds it
running and is ignored. A tap write is taken from cycle D - 2 on, and a
``STATUS`` read shows the completed capture from cycle B + 1 and the run's
end from cycle D - 3.

A snapshot request is answered by four beats on consecutive cycles, beat 0
first, within eight cycles. While the channel runs, the history port belongs
to the averaging, and the four beats are zero.

The partition's ``rst_n`` is synchronous. ``smp_ready`` is cleared by it
directly, one cycle ahead of the partition's internal reset register, and
stays low until the partition has left reset and is armed.
