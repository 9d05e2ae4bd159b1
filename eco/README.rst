ECO patches
===========

Release 1.1 is release 1.0 with the patches in this folder applied. The
sources in the repository stay as release 1.0 was signed off, so that the
build can still make release 1.0 byte for byte.

``01-lock-measure.patch`` adds the lock measure of the partition
(specification, section "Lock measure"; design review rows R15 to R21). The
decision stage hands its decision-frame errors to the partition control,
which sums them in blocks of 64 symbols in a register stage of its own,
keeps each pass's largest block for outputs X and Y, and stores both
figures in ``LOCK_ERROR`` (partition address 0x3A) in the cycle that stores
the pass's reference result. ``CAPS[16]`` reads 1. The patch brings the
reference model, the case generator, the model tests and the unit
testbenches to the same behaviour, and ``expect_status.hex`` of every case
gains ``LOCK_ERROR`` as its fifth line.

``02-sequence.patch`` changes the top level's channel sequencer, so that a
sequence drops a channel that its RUN left with nothing to finish or that
firmware aborted, and a START with an empty mask can no longer lose its
interrupt (design review rows R22 and R23).

``03-lock-bench.patch`` brings the top-level testbench to the lock measure
(description "Anadyr-EQ testbench", section "Lock measure"). Every case's
``expect_status.hex`` must have its fifth line, and ``LOCK_ERROR`` is
compared with it bit for bit wherever ``REF_RESULT`` and ``REF_MATCH`` are,
in ``exchange`` and in the two runs that an ABORT ends in a later pass too.
``LOCK_ERROR`` must read 0xFFFF_FFFF after reset, after a core reset in the
second pass of a run, in the first pass of a run after the run before
stored its figures, and after an ABORT in that pass. ``CAPS[16]`` must read
1, and the unused partition address of ``workload`` moves to 0x3B. These
steps fail on the release 1.0 RTL, which reads 0 at 0x3A. The patch changes
only ``tb/`` and rests on the patches before it.

``04-sequence-bench.patch`` brings the top-level testbench to the sequencer
of release 1.1 (description "Anadyr-EQ testbench", section "Dropped
channels"). The end of ``sequence`` runs a START with the full mask in which
idle channels, a channel aborted after its RUN and a channel armed after its
check read are dropped, eight STARTs with an empty mask that must each set
``IRQ_STATUS.DONE``, and a START that drops every channel, and repeats the
last two at a ``clk`` period of 0.9 ns. These steps fail on the release 1.0
RTL, whose sequence waits for the dropped channels and loses six of the
eight interrupts at 0.9 ns. The patch changes only ``tb/`` and rests on the
patches before it.

``05-sequence-results.patch`` mends two faults of the top level's sequencer
and transform engine (design review rows R24 and R25). The engine writes no
``SKEW`` and ``GAIN`` in a cycle of its abort, and the sequencer counts a
channel as processed from the engine's done alone, in whatever state a
global ABORT has left it, so the processed channels and the written results
always agree. An ARM or RUN that firmware writes to a channel after its
check read, while the sequence still waits for it, makes the sequencer read
that channel's ``STATUS`` again, and stops the engine if it is processing
the channel. The core registers show the sequencer every firmware command
to a partition's ``CONTROL``, not only an ABORT.

``06-sequence-results-bench.patch`` tests the patch before it at the end of
``sequence`` (description "Anadyr-EQ testbench", section "Sequence
results"). A global ABORT is swept in single ``clk`` cycles over the end of
a channel's processing, and ``STATUS[15:8]`` must agree with the written
results at every step. One START then takes an ARM, a RUN or an ARM with RUN
at six channels after their check reads, and must end with ``done_irq``,
with the dropped channels' results kept and each processed channel's
results equal to what ``ENGINE_CMD`` computes from its last slot. Both steps
fail on the RTL of the first four patches. The patch changes only ``tb/``.

Applying the patches
--------------------

The build copies the sources into the build folder and applies every
``eco/*.patch`` there in name order, so a patch may rest on the ones before
it. The case files under ``tests/cases`` are not in the patches, so the
build writes them again in its copy with the patched generator.

To apply the patches by hand, take a copy of the repository outside your
checkout and apply them from its root:

.. code-block:: sh

   mkdir /tmp/release_1_1
   git archive HEAD | tar -x -C /tmp/release_1_1
   cd /tmp/release_1_1
   for file in eco/*.patch; do patch -p1 --fuzz=0 < $file || break; done
   python3 scripts/gen_cases.py
   python3 -m pytest tests/model

Each patch must apply with no fuzz and no offset. A patch that fails has
been overtaken by a change to the released sources and must be written
again against them.
