Release 1.1: probe of commands after the engine's write and of ARM with RUN to a waiting channel
================================================================================================

Question
--------

The second top-level patch of release 1.1 (design review row R25) makes an
ARM or RUN to a channel of the mask, after its check read, start a new
check read of that channel. Its tests in the testbench's ``sequence`` run
leave two cases out: a command that reaches a channel after the engine has
written its results, and an ARM with RUN to a channel that has finished and
waits for the engine. Do both follow the interface description, sections
"Sequences" and "Partition commands during a sequence"?

Probe
-----

The probe is a sixth run of the testbench, ``+test=probe``, kept in
``runs/probes/sequence_commands/`` and not part of the testbench or of any
sign-off run. ``tb_probe.patch`` adds the run's name and an ``include`` of
``probe.svh`` to ``tb/anadyr_eq_tb.sv`` of a release 1.1 tree (release 1.0
with every patch of ``eco/`` applied, commit ``c65a9ce``)::

    patch -p0 tb/anadyr_eq_tb.sv < runs/probes/sequence_commands/tb_probe.patch
    verilator --binary --timing -j 2 --top-module anadyr_eq_tb --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style +incdir+runs/probes/sequence_commands \
        --Mdir obj -o bench FILES
    obj/bench +test=probe +watchdog=40000000

where ``FILES`` are the design's and the bench's files of
``designs/anadyr_eq.json``. It ran in the project's simulator (26.5 s) and
in Verilator (build 53 min at a load of about 12, run 246 s), with ``clk``
at 1.0 ns and ``reg_clk`` at 4.0 ns, seed 1, and both logs agree line for
line. The probe was written from the rules of the interface description,
without reading the sequencer's RTL.

Channel 0 runs the case ``tx_phase`` and channel 1 ``rx_static``, one pass
each, reloaded before every START. Before each START channel 0's results
are set to those of a separate two-pass run, so that a channel left out
shows them. Each counted result is compared with the model's expected
figures or with ``ENGINE_CMD`` on the slot that the channel's ``STATUS[9:8]``
shows. Edges count ``clk`` edges from ``csr_ack`` of the START.

Results
-------

Case 1, a command to channel 0 after its bit of ``STATUS[15:8]`` rose
(edge 26,157 in a polled read), raised at edge 26,325 while the sequence
was busy on channel 1:

====================================  =============  ===============  ===================
channel 1 at the command              command        sequence ends    channel 0 results
====================================  =============  ===============  ===================
captured, engine on it                ARM            edge 28,809,     unchanged
                                                     STATUS 0x302
captured, engine on it                RUN            the same         unchanged
captured, engine on it                ARM with RUN   the same         unchanged
armed, burst 1,000 cycles later       ARM            edge 53,913,     unchanged
                                                     STATUS 0x302
armed, burst 1,000 cycles later       RUN            edge 53,913,     unchanged
                                                     STATUS 0x303
armed, burst 1,000 cycles later       ARM with RUN   the same         unchanged
====================================  =============  ===============  ===================

Every sequence ended with ``IRQ_STATUS.DONE``, and channel 1 matched the
model. The new runs that these commands started on channel 0 give other
results (for example ``0039 0576 ffd7 fffc`` against ``002b 0414 ffe5
fd7e``), so "unchanged" is not a coincidence.

RUN to channel 0 was then swept in single ``clk`` cycles over the end of
its processing (26 sequences, edges 25,847 to 26,187, every edge from
26,136 to 26,156). A RUN raised at edge 26,145 or earlier stopped the
engine, and the sequence processed channel 0's new run (``STATUS`` 0x303,
new results, DONE by edge 52,316 to 52,325). From edge 26,146 on, channel
0 kept its first results (``STATUS`` 0x302, DONE by edge 28,806 to 28,851).
A single read sees channel 0's bit set from edge 26,147. Both outcomes
occurred 13 times, and at every edge the bit, the results and DONE agreed.

Case 2, ARM with RUN to channel 1 while it waited for the engine, which
processed channel 0 (command at edge 23,665, ``STATUS`` 0x3_0001 after it):

=========================================  ===============  ==========================
new burst                                  sequence ends    channel 1 results
=========================================  ===============  ==========================
another burst at once                      edge 50,253      ``0001 0152 ffff fee6``
another burst 500 cycles later             edge 50,753      the same
case ``saturate_high`` loaded, its burst   edge 57,773      ``ff6e 8000 01f2 f88e``
about 7,600 cycles later
=========================================  ===============  ==========================

Each ended with ``STATUS`` 0x303 and DONE, channel 1's results equalled
``ENGINE_CMD`` on its slot (and the model, for ``saturate_high``) and
differed from its first run's ``002c ffae ffd5 004a``, and channel 0 kept
its results. Both cases follow the rules.

The probe fails on a bad input. On patches 01 to 04 and 06 without patch
05 it reported two findings (a RUN well inside the processing left the
first results, and the sweep saw only one outcome), and with the first
expected figure of ``saturate_high`` altered it reported a mismatch.

Not run
-------

- Other clock periods, ``reg_clk`` phases and seeds.
- Sweeps of ARM and of ARM with RUN. Each command of case 1 was raised
  once, about 170 edges after channel 0's bit rose.
- Case 2 with the command landing while the engine turns to channel 1, and
  other pairs of channels.
- The response registers, which the probe does not compare.

A RUN at edges 26,146 and 26,147 ended the sequence about 40 cycles later
than at the other edges with the first results, which fits one more check
read and its guard time. A ``STATUS`` read at edge 26,157 showed the engine
busy in the polled sequences and idle in a sequence with a single read at
that edge; the cause was not traced.
