Equivalence of the placed partition
===================================

``make ci-equivalence`` compares the partition netlist after global placement
(scan flops swapped and stitched, port and repair buffers added) with the
reference that synthesis writes from the same RTL, with ``scan_en`` held at
0 and the scan outputs taken off both. No run has given an answer yet.

=====  ==========================  ==========================  ====================
run    reference                   setting                     verdict
=====  ==========================  ==========================  ====================
1      written anew from the RTL   no reset named              INCONCLUSIVE, 14 min
2      written anew from the RTL   reset ``rst_n`` = 0,        INCONCLUSIVE, 16 min
                                   4 cycles
3      synthesis's own reference   as 2, unset registers       INCONCLUSIVE, 16 min
       and stages                  chosen after the reset
=====  ==========================  ==========================  ====================

Each run stops on the same registers::

    diagnosis: registers without partner (none found): golden _4045_[0], golden _4045_[1], golden _4045_[2], golden _4046_[0] and 8 more
    diagnosis: registers without partner (no port rests on them): golden _3716_[0], golden _3716_[1], ...
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 934 s

In the reference these are the array registers ``u_snapshot_average.rotated``
and ``u_rx_stage.turned``. The synthesized netlist, before any layout step,
gives the same verdict with the same registers against its own reference
(15 min), so the layout steps are not the cause. The pairing of these array
registers between the reference and the netlist is the open point, on the
synthesis side. The CI target exits non-zero until it passes.
