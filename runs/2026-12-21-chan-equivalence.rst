Equivalence of the placed partition
===================================

``make ci-equivalence`` compares the partition netlist after global placement
(scan flops swapped and stitched, port and repair buffers added) with the
reference that synthesis writes from the same RTL. ``scan_en`` is held at 0,
the scan outputs are taken off both designs, and ``rst_n`` is held low for
four clock cycles before the comparison starts. The target now proves the
two designs equal in about half a minute.

Results
-------

=====  ==============================  ================  ==================================
run    netlist                         x in the          verdict
                                       reference
=====  ==============================  ================  ==================================
1-3    placed, RTL before c6796bd      matched exactly   no answer (exit 2), 14 to 16 min,
                                                         8 threads
4      synthesized, RTL at c6796bd     don't care        equal (exit 0), 28 s, 4 threads
5      placed, RTL before c6796bd      don't care        equal (exit 0), 27 s
6      ``make ci-equivalence`` from    don't care        equal (exit 0), check 25 s,
       an empty build folder, RTL at                     whole target 76 s
       c6796bd
7      synthesized, RTL copy with the  matched exactly   equal (exit 0), 29 s
       two reads guarded
8      run 5 with one gate changed     don't care        not equal (exit 1), 2 min 45 s
9      run 6 with one gate changed     don't care        no answer (exit 2), 600 s budget
=====  ==============================  ================  ==================================

Runs 4 to 9 used 4 threads. Run 6 was made in a copy of the repository,
through synthesis, floorplan, scan swap, global placement and stitching. The
log lines behind these verdicts are quoted in the tool notes under
``tools/``, section "Behaviour met in the equivalence check".

Cause
-----

The receiver-side stage reads two five-entry arrays at three-bit indexes:
``tap_row[register_tap]``, which drives ``rx_tap_rdata`` and so the register
read data, and ``gradient_row[scale_tap]``, which feeds ``scale_sum``.
Synthesis warns that both reads can pass the end of the array, and the
reference holds x for indexes 5 to 7. After reset these indexes never leave
0 to 4, because ``rx_tap_index`` is loaded only from the ``RX_TAP``
addresses (0 to 39) and ``scale_tap`` wraps after 4. The job required the
netlist to match every value that such an x can take, so the check had to
prove that those states are never reached. That search ran out of time, and
its last report named 52 points of ``ctl_rdata`` as not decided.

Run 7 confirms the cause. In a copy of the RTL where an index of 5 or more
reads 0, the strict job proves equal in 29 s.

Two other findings of the earlier runs were not the cause:

- The registers without a partner are 32 bits that nothing reads, which
  synthesis removes. These are bits 9 to 0 of ``turned_real`` and
  ``turned_imag`` (used only shifted right by 10) and bits 2 to 0 of each
  word of ``rotated`` (the averaging adds 8 and drops four bits, so these
  three never reach bit 4). Commit c6796bd renamed the registers but left
  these bits, and synthesis still removes them under the new names. A check
  that compares registers one to one stops on them, and the proof used here
  needs no partner for them.
- The differing points at the tap bank macro pins (``wen_in``, ``ren_in``,
  ``raddr_in``) were guesses under a trial pairing of registers, with no
  trace behind them. The same lines appear in run 8, and the unchanged
  netlist proves equal.

Fix
---

``tools/equivalence_job.py`` now writes a job that treats x in the
reference as don't care. Where the RTL leaves a value open, any value of
the netlist passes, and every other point must match. The job also pins 4
threads and a 600 s budget. The checker still holds the reset, the scan
enable and the tap cells as stated above, and compares the four macros at
their pins.

The RTL was then changed at the cause: both reads in the receiver-side
stage now return 0 past the fifth entry, which no valid index reaches, and
the partition test still matches the model on every case. The job's
default went back to the strict ``golden_x: free``. From the synthesis of
the changed RTL through global placement and the proof, the target took
73 s in a clean checkout::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset, 4 ticks of clk: rst_n=0; ...

A bad input fails. Run 8 changed one gate of a copy of the placed netlist
(``_38050_``, an ``AND2x2`` in the tap bank 0 enable logic, made an
``OR2x2``). The check reported a difference at
``u_tap_update.g_bank[0].u_bank.u_macro.ren_in`` and exited 1. Run 9 made
the same change to a gate of the ``scale_sum`` adder (``_44897_``). That
run used up its 600 s budget and exited 2, so the target fails there too,
but the check named no difference. A fault deep in a datapath can
therefore end as no answer rather than as a difference.

Not checked
-----------

Registers are matched by behaviour, not one to one by name. The check
covers the partition at global placement only. The detailed-placement
netlist and later stages, as well as the top level, were not compared.
Glitches on the gated clocks are only looked for on a best-effort basis,
and with a single clock no crossings are checked. ``make ci-equivalence``
was not rerun in the shared build folder, because its layout was being
rebuilt at the time.
