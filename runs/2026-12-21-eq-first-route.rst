First routed top
================

The top was taken through the clock tree, routing and finishing with the
routed partition's views (run ``eq-first-route``), and then again after
each change below.

Clock tree
----------

The tree builder reads the partitions' insertion delay from their timing
views (``max_clock_tree_path``, 297 ps at the slow corner) and clocks each
partition pin that much earlier than the spine's registers::

    [INFO CTS-0901]  Latency 168.0 - 469.1 ps, skew 301.1 ps, largest slew at a register 32.4 ps, wire 13281 um

The 301 ps are the partitions' own tree, not skew: the partitions' registers
and the spine's registers are clocked within a few ps of each other, which
the flat timing across both levels confirms (hold +8.3 ps, setup +30.1 ps on
``eq-memory-clock``).

Scan enable in the flow's constraints
-------------------------------------

The first route missed setup by 11.6 ps in the flow's own report, on 96
paths from ``scan_en`` to the register domain's scan flops::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_register_port.request_wdata[30]$_DFFE_PP_
     300.00  791.62 v input external delay
   1000.00 1000.00   max_delay
             -11.61   slack (VIOLATED)

The flow's constraints leave ``scan_en`` free and time it on ``clk``, so its
path into the ``reg_clk`` chain counted as a crossing, and the crossing
bound of one core period was spent on the chain budget and the mean clock
arrival. Sign-off never sees this path, since it holds ``scan_en`` by case
analysis. The flow's constraints now also time ``scan_en`` on ``reg_clk`` and
cut its core clock timing to that domain and back (run ``eq-scan-enable``:
+81.0 ps).

Scan chain order
----------------

A trial sign-off run on ``eq-memory-clock`` (timing, layout and logic
checks) failed the equivalence and RTL checks on the first partition's scan
inputs::

    FAIL  equiv        5 of 6 items passed, 199 s
            fail macros: 8 of 1512 macro inputs differ from the synthesised netlist: u_chan0/scan_in[0], ...

The stitcher had put each chain's spine flops between the scan input port
and ``u_chan0``, so the partition's scan inputs were rewired. Only the
top's ports can be listed as rewired by scan, so the stitcher now keeps the
partitions next to the input port, as the RTL threads them, and puts the
spine flops after ``u_chan7``, ahead of the scan output port. The chains now
cross the die once more, from ``u_chan7`` in the east to each chain's stripe
of the spine, which costs about 4,200 repair and hold buffers (run
``eq-chain-order``).

The first stitcher change missed the port buffers that timing-driven global
placement inserts before the stitcher runs, so the spine flops went from
the input port straight to the output port and the partitions were cut out
of chains 0 to 7. The floorplan check failed on that layout (``chain 0
branches at net scan_in[0]``, ``6158 scan flops on no chain``), and so did
the scan shift simulation (``chain 0: length 772, expected 8388 ... FAIL, too
short``) (run ``eq-chain-cut``). The stitcher now follows buffers back from the scan output to the
last partition. Its next version moved the scan output port onto a new net
and left the port's old net, still named ``scan_out[k]``, inside the chain;
flat timing then refused the top (``6_final.spef leaves 6 of the 32919
driven nets of top unannotated``, run ``eq-chain-buffers``). The last partition's output now moves to
a new net, and the port keeps its own (run ``eq-chain-order``).

The same trial run also failed the crossings check on an entry that named
the reset pins in the shift mode. Sign-off searches no crossings in a mode
that only shifts the chains, so the entry matched nothing and was removed.
The trial's power and IR drop checks passed.

Figures
-------

The flow's figures, with its extracted parasitics and one RC set for both
corners:

=====================  ==============  ==============  ===============  ============  ==============
figure                 eq-first-route  eq-scan-enable  eq-memory-clock  eq-chain-cut  eq-chain-order
=====================  ==============  ==============  ===============  ============  ==============
cells                  30,925          28,311          28,337           30,979        32,536
standard-cell area     4,524 um2       4,306 um2       4,295 um2        4,534 um2     4,646 um2
router violations      0               0               0                0             0
flow setup WNS at SS   -11.6 ps        +81.0 ps        +106.5 ps        +39.3 ps      +94.1 ps
flow hold WNS at FF    +7.6 ps         +7.5 ps         +8.3 ps          +1.9 ps       +8.2 ps
=====================  ==============  ==============  ===============  ============  ==============

The global-route overflow of the first three runs and the figures of
``eq-chain-buffers`` were not kept (their logs were overwritten by the next
run). The detailed router left no violation in any of them.
