Anadyr-EQ design review
=======================

Each row below is a fault found in the plan before design work, from the
requirements and the plan alone, with its failing case, the fix now in the
specification, and the test or run that covers it. Rows R1 to R8 come from
the first review of the plan. Rows R9 to R14 come from a second review,
whose cases were worked through the plan without running anything. Rows
R15 to R21 come from the review of the lock measure of release 1.1, made
from the requirements, the specification and the change alone before the
patch was written. Its figures for unlocked runs came from ideal
constellation points at a random carrier phase, not from the model. Rows
R22 and R23 are faults of the release 1.0 sequencer that probe simulations
of its RTL showed, fixed by the top-level patch of release 1.1. Rows R24 and
R25 are faults of that sequencer and of the engine found at the top level's
ports, fixed by a second top-level patch of release 1.1. Where a
test named here does not pass yet, the README lists it as open.

Budgets that the first review recomputed and found closed: the row width and
height, pins per edge at the M4 pitch, the error loop at SS with the macros'
10% derate, the port budgets, the memory ports' use, and the partition's IR
drop.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The filter runs before the carrier rotation, so its conjugate taps turn with twice the carrier phase. With an offset of Rs/1024 the pass average of the conjugate taps is zero and the transmitter terms are lost.
     - high
     - The carrier frequency is removed ahead of the filter by a derotation phase, and snapshot averaging moves each 2x2 tap block into the decision frame before it is added (see R9).
     - model study in the model description; case ``tx_offset`` in the testbench's ``workload`` run, results and history compared bit for bit
   * - R2
     - 16-bit history fields cannot hold a sum of 512 taps, and scaling each tap by 1/512 first rounds small taps to zero.
     - medium
     - Sample every 32nd symbol, 16 samples a pass, each scaled by 1/16 with rounding and saturation, at most 8 LSB of error.
     - case ``saturate`` in ``workload``, history compared bit for bit through ``SNAP_DATA``
   * - R3
     - The receiver-side gradient cannot read one symbol's taps in the idle cycles before the copy is overwritten.
     - medium
     - Two word pairs a read-port idle window over the 16 symbols after the chosen one, with its error held; the model does the same.
     - case ``rx_adapt`` in ``workload``, receiver-side taps read back through ``RX_TAP`` and compared with the model
   * - R4
     - A reset of one domain breaks the register handshake: a core reset clears the read data of a completed read, a register reset clears the bundle before the core samples it.
     - high
     - Bundle registers without reset, and each side holds its level through its own reset until the other side's level falls.
     - testbench ``core_reset`` (reset swept over a read) and ``register_reset`` (reset swept over a write); an access in the first cycle after each reset ends
   * - R5
     - A registered ``scan_en`` shifts chain data into itself.
     - high
     - ``scan_en`` is a buffered net, never registered.
     - floorplan and scan check (no register on a scan enable net), run in CI; scan shift simulation (open)
   * - R6
     - Clock gates closed during reset keep the synchronous reset out of the gated registers.
     - high
     - The ``clock_gate`` wrapper forces its enable while its domain's reset is asserted.
     - four-state simulation after reset and gate-level simulation from random starts (both open)
   * - R7
     - ``smpK_ready`` stays high into a core reset for 12 cycles, and a beat is accepted while the partition is already in reset.
     - medium
     - The ready register is cleared by the partition's reset pin, one cycle ahead of the internal reset.
     - testbench ``core_reset``: the ready edge on channels 0 and 4 to 7, and no beat accepted in reset
   * - R8
     - The outline sized from synthesized area reads 61% once scan flops and hold buffers are placed.
     - medium
     - The placed count is the measure, and the outline is set from the placed area.
     - floorplan check on each placed layout; outline records in runs/
   * - R9
     - Averaging that rotates only the outputs turns the linear taps by -phi and the conjugate taps by +phi, so an offset of 2 pi/512 rad a symbol cancels both.
     - high
     - Each block is averaged as R(-phi) B R(phi), which keeps both parts constant, and the frequency is removed ahead of the filter, so the conjugate taps do not turn within a pass.
     - model study cases (a) and offsets up to 2 pi/512; case ``tx_offset``
   * - R10
     - The square slicer locks at any quarter turn. At 90 degrees the reported skew has the wrong sign and the gain ratio is inverted.
     - high
     - Firmware loads known symbols (pilots or the frame word) and their spacing. In each pass the partition counts how often each output's decision signs match each polarization's pilots under each quarter turn, takes the best turn and whether the outputs are exchanged, and its snapshot port turns the slot's words back before the engine or firmware reads them (specification, "Quadrant and polarization reference"). It cost 1,415 synthesized cells (4.0%) and 462 registers, 304 of them the pilot registers and their run-time copies.
     - model tests of starts at 0, 90, 180 and 270 degrees, static and at 2 pi/512 rad a symbol; cases ``quarter`` and ``exchange`` in the testbench's ``workload`` run, with ``REF_RESULT``, ``REF_MATCH``, history and results compared bit for bit
   * - R11
     - The crossing levels have no reset, so at power-up request and acknowledge can both be high (deadlock) or a random access can be performed.
     - high
     - The request falls when the acknowledge rises, and both levels clear while both resets are asserted together, which power-up requires.
     - testbench ``register_reset`` (both resets during a read) and every run's power-up; gate-level simulation from random starts (open)
   * - R12
     - The main taps can absorb receiver skew faster than the receiver-side stage, so it is reported as transmitter skew.
     - medium
     - During the first ``RX_PASSES`` passes the main update keeps only the strictly linear part of each block, and the receiver-side taps then freeze. The specification's section "Operating range of the receiver-side stage" limits a single run to carrier offsets of 2 pi/1024 to 2 pi/512 rad a symbol with ``RX_PASSES`` 2 and ``RX_STEP`` 128, which firmware checks in ``FREQ``. There a receiver skew of a quarter sample moves ``SKEW`` by at most 15 units (0.46 ps) at any carrier phase. Up to 2 pi/4096 firmware fits the transmitter skew from runs at different carrier phases with the real slope ``RSLOPE`` of the response (integration notes). Between 2 pi/4096 and 2 pi/1024, and where the carrier phase does not move between runs, receiver skew is still reported as transmitter skew.
     - model study "separation"; case ``rx_adapt``; partly open: no fix between 2 pi/4096 and 2 pi/1024, and the fit needs the carrier phase to move between runs
   * - R13
     - The replay wraps from symbol 511 to 0 with no rule for phase, windows or updates.
     - medium
     - Each pass clears both windows, replays ten fill symbols with no update, and restarts the derotation phase at the value found for symbol 0.
     - model study case (d); every case of ``workload`` runs two passes; case ``slot_wrap`` in the model's tests
   * - R14
     - The main taps have no starting values, and decision-directed LMS from an identity start fails under a 30 degree polarization rotation.
     - medium
     - ``TAP_ADDR``, ``TAP_LO`` and ``TAP_HI`` load starting taps, for example from the channel's converged main equalizer.
     - model study case (e); case ``pol_rotate`` in ``workload``
   * - R15
     - ``LOCK_ERROR`` reads 0 after reset, after a core reset in mid-pass, and at address 0x3A of a release 1.0 partition, and 0 is below any threshold, so firmware takes a run that stored nothing as locked.
     - high
     - Both fields read 0xFFFF after reset and from the start of each run, a value no pass can store (the largest is 8,192). ``CAPS[16]`` is 1 where the measure is present.
     - testbench of release 1.1: ``LOCK_ERROR`` 0xFFFF_FFFF after power-up and ``CAPS[16]`` in ``workload``, after ``rst_n`` in the second pass of channels 1 to 3 in ``core_reset``, and in ``stream`` in the first pass of every channel's second run and after a partition ABORT in the first pass of a run of channel 3
   * - R16
     - The rule does not say which run the figure belongs to: a run aborted in its first pass showed the previous run's figures.
     - medium
     - The figures are cleared to 0xFFFF at the start of every run, and the firmware rule reads them after the run's DONE.
     - as R15, where ``stream`` stores and compares the figures of the run before each of these reads. Integration notes, firmware sequence.
   * - R17
     - A sum over the whole pass stays below the threshold when the loop locks late in the pass or loses its lock for up to about 100 symbols, although half the snapshot's samples were taken unlocked.
     - medium
     - The figure is the largest sum over eight blocks of 64 symbols, so any unlocked stretch of 64 symbols or more reads as unlocked. A quarter-turn slip that the loop recovers within a few tens of symbols can still pass, which the specification states; with pilots it shows in ``REF_MATCH``.
     - model study "lock" (late locks and unlocked runs against the threshold); model tests of the block sums; ``LOCK_ERROR`` compared bit for bit with the model in every case of all five tests of the release 1.1 testbench, with figures above and below the threshold, and 0x2000_2000 after blank passes in ``workload``. No testbench case gains or loses its lock within a pass. Slips recovered within 64 symbols stay open.
   * - R18
     - The unlocked figure of 32 a lane holds for 64-QAM only; QPSK reads about 24, which narrows the margin, and one threshold is given for a figure that depends on the noise.
     - low
     - The specification gives the unlocked figure of each format, and the model study gives the margin of each format and the noise at which a locked run reaches the threshold.
     - model study "lock" with each format and at lower SNR. No testbench run covers it.
   * - R19
     - The documents did not say how release 1.1 is built, and the testbench could not know whether 0x3A reads 0 or the measure.
     - high
     - The change is an ECO: release 1.0's RTL stays in ``rtl/``, the change is a patch in ``eco/`` that the build applies to a copy, the layouts are ECOs of the released ones with their own sign-off configurations, and ``CAPS[16]`` tells the releases apart. The 1.0 testbench expects 0 at 0x3A, the patched one the measure.
     - the release 1.0 testbench expects 0 at 0x3A. The release 1.1 testbench expects ``CAPS[16]`` = 1 on every channel and 0 at the unused address 0x3B in ``workload``, and fails on the release 1.0 RTL. The ECO's sign-off configuration runs it.
   * - R20
     - With the outputs exchanged, the interface did not say which output each field belongs to.
     - low
     - The fields belong to the outputs as stored, before the exchange, as ``S_0`` and ``S_1`` do, and the interface says so. The firmware rule needs both below the threshold, so the pairing does not change its decision.
     - ``workload`` of the release 1.1 testbench, cases ``exchange`` and ``pilot_swap``, whose outputs are exchanged, ``LOCK_ERROR`` compared bit for bit
   * - R21
     - The moment of the store was not defined, so an ABORT near the pass end or two reads across it had no stated outcome.
     - low
     - The store is the cycle in which the pass's snapshot is written, the same cycle for ``STATUS``, ``REF_RESULT``, ``REF_MATCH`` and ``LOCK_ERROR``; ABORT in that cycle keeps the new values but leaves DONE clear. Reads across a pass end can mix passes, so firmware reads after DONE.
     - release 1.1 testbench: a partition ABORT in the second pass of ``pilot_swap`` (``workload``) and a global ABORT in the third pass of ``quarter`` (``sequence``) keep ``LOCK_ERROR`` with ``REF_RESULT`` and ``REF_MATCH``. Not hit by a test: the store cycle itself, an ABORT in it, and reads of two registers across a pass end, so a store one cycle late that stores the same figures passes every test.
   * - R22
     - An idle channel in the START mask stops the sequence. Its RUN clears DONE and starts nothing, so its done level never rises, and the sequence waits with ``STATUS[17]`` set and no interrupt. After a completed sequence, a global ABORT, ARM of channels 0 to 6 only and START with mask 0xFF, ``STATUS`` stays 0x0002_7F7F. An ABORT written to a channel's own ``CONTROL`` during the sequence does the same: with mask 0x03 and channel 0 aborted, ``STATUS`` stays 0x0002_0202.
     - high
     - After the last RUN the sequencer reads each channel's partition ``STATUS`` and drops a channel that shows no run in progress, no RUN pending and DONE clear. A firmware ABORT to a channel whose RUN has been answered, seen by the core registers as the write leaves for the control bus, drops the channel too, unless the engine has begun to process it. The sequence then ends normally, and ``STATUS[15:8]`` shows only the processed channels. The reads follow all RUNs, so the RUN bounds of release 1.0 still hold. A read after each RUN was the other choice, and it would have delayed every later RUN. The patch, R23 included, cost 93 synthesized cells (0.5% of the top's 18,029) and 8 registers.
     - release 1.1 testbench, end of ``sequence`` (description "Anadyr-EQ testbench", section "Dropped channels"): one START with the full mask must drop idle channels 1, 2, 5 and 6, channel 3 idle after its aborted run and channel 4 aborted through its own ``CONTROL`` after its RUN, while channels 2 and 4 are then armed and run outside the sequence, must process channel 0 and channel 7, which is aborted and armed again with RUN as the first accesses after START, and must end with ``done_irq`` and ``STATUS`` 0x0000_8195. After a global ABORT, START with the full mask on idle channels must clear ``STATUS[17]`` by edge 274 and set ``IRQ_STATUS.DONE`` with ``STATUS[15:8]`` 0, at ``clk`` periods of 1.0 and 0.9 ns. The separate steps first planned here, with ``STATUS`` 0x0000_7F7F and with mask 0x03 and an ABORT 400 ``clk`` cycles after START, are not run as such. The testbench description gives the outcome on the release 1.0 RTL.
   * - R23
     - START with an empty mask after a sequence that ended normally holds the sequence end level low for only 2 ``clk`` cycles, and ``reg_clk`` can miss that, so ``IRQ_STATUS.DONE`` stays clear. The clocks are asynchronous, so the phase can drift into a miss at the nominal periods too. Of eight empty STARTs after a sequence of channel 0, the release RTL set DONE in none at ``clk`` periods of 0.8 and 0.9 ns, in none at 1.25 ns with one of the two ``reg_clk`` phases tried, and in one or two at 1.3 ns.
     - medium
     - Every START passes the guard time of 32 ``clk`` cycles, so the level stays low for at least 35 cycles, more than eight ``reg_clk`` periods at the specified clocks. No register is added. A toggle crossing was the other choice. It needs no pulse width, but it adds a register in each domain, and the core-domain one must keep its value through a core reset alone, as the acknowledge level does, or that reset makes a false edge.
     - release 1.1 testbench, end of ``sequence``: after the sequence above, which ends normally, eight STARTs with an empty mask must each clear ``STATUS[17]`` in a read raised after edge 36 and set ``IRQ_STATUS.DONE``, which the test then clears. The test switches ``clk`` to 0.9 ns within the same run and repeats them. No separate run at ``+period_ns=0.9`` is among the sign-off runs, and ``sequence`` passed at 0.9 and 1.25 ns when run by hand. The testbench description gives the outcome on the release 1.0 RTL.
   * - R24
     - A global ABORT in the last cycles of a channel's processing writes its ``SKEW`` and ``GAIN`` but leaves it out of ``STATUS[15:8]``. The engine wrote its results in its commit cycle whatever its abort did, its abort came one cycle after the sequencer saw the ABORT, and the sequencer tested the ABORT before the engine's done. With both clocks at 1.0 ns and channel 2 alone in the mask, an ABORT raised at edge 26,354 of the START left ``STATUS`` 0x0_0004 with channel 2's new results written. The window is about three ``clk`` cycles wide at every clock ratio. Release 1.0 has the same fault.
     - high
     - The engine writes no ``SKEW`` and ``GAIN`` in a cycle of its abort, and the sequencer sets a channel's bit from the engine's done, which follows the write by one cycle, in whatever state the ABORT has put the sequence. A bit is therefore set exactly when the results are written. The patch, R25 included, cost 72 synthesized cells (0.4% of the top's 18,122 in release 1.1) and one register.
     - release 1.1 testbench, end of ``sequence`` (description "Anadyr-EQ testbench", section "Sequence results"), step 1: the ABORT swept in single ``clk`` cycles over the end of processing, with ``STATUS[15:8]`` and the four results compared at each step, and both outcomes seen. It fails on the RTL without the patch.
   * - R25
     - After a channel's check read the sequencer dropped it only on a firmware ABORT, and took its done level, once high, to stay high and its history to stay readable until the engine had read it. An ARM alone to a finished channel while the engine worked on another (channels 0 and 1, mask 0x03) left ``STATUS`` at 0x2_0101 with no interrupt. A RUN, or an ARM with RUN and a burst, while the engine processed the channel gave its snapshot port to the averaging, and the channel counted as processed with results computed from zeros (``SKEW`` and ``GAIN`` 0). Release 1.0 has the same fault, and never drops a channel.
     - high
     - The core registers show the sequencer every firmware command to a partition's ``CONTROL``. An ARM or RUN to a channel that the sequence still waits for after its check read makes the sequencer read that channel's ``STATUS`` again, after the command on the control bus, with the rule of the check read and the guard time after it. If the engine is processing the channel, the engine stops without writing its results, and processes it again if it is not dropped. ABORT keeps its rule of R22. Dropping the channel on any command was the other choice, but a channel that ignores an ARM or RUN while it runs would then be lost.
     - release 1.1 testbench, end of ``sequence``, step 2: one START with the mask 0xCF in which channels 0, 1, 2, 3, 6 and 7 take a RUN, an ARM, a RUN, an ARM, an ARM with RUN and its burst, and a RUN after their check reads, at the moments the section gives. The sequence must end with ``done_irq`` and ``STATUS`` 0x0000_C5C5, channels 1 and 3 must keep their earlier results, and the others must hold what ``ENGINE_CMD`` computes from their last slot. It fails on the RTL without the patch for channels 0, 1, 6 and 7. Not in the testbench: a command that reaches a channel after the engine has written its results, and ARM with RUN to a waiting channel. Both were simulated once in a probe outside it, and followed the rules (runs record "Release 1.1: probe of commands after the engine's write and of ARM with RUN to a waiting channel").
