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
