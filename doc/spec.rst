Anadyr-EQ specification
=======================

Anadyr-EQ estimates the far-end transmitter's IQ skew, gain imbalance and
imbalance response for the eight channels of a coherent optical DSP. Each
channel has an estimator partition, ``anadyr_chan``, beside its main
equalizer. The partition captures a 512-symbol burst from the channel's
sample stream, replays it through a receiver-side 2x2 stage and a 4x4 real
MIMO filter that adapt by decision-directed LMS, and averages the main taps
into snapshots in the decision frame. A transform engine in the top level,
``anadyr_eq``, reads the snapshots, transforms them per frequency bin, keeps
the IQ-difference part and reports skew, gain imbalance and response to
firmware through the register port.

The algorithm follows "Adaptive Multi-Layer Filters for Compensating for
Impairments in Transmitters and Receivers for SDM Transmission" (section
"Adaptive ML filters including 8x8 MIMO filter": the layered filter and its
back-propagated update) and "In-Service Transmitter Calibration via
Offloaded 4x2 WL MIMO Equalizer with Compensating IQ Imbalance" (section 2:
the conversion of the taps to the IQ-difference response, equations 3 and 4).

The design is built in ASAP7 at a 1.0 GHz core clock. Ports and registers
are specified in the interface description, plan faults and their fixes
in the design review, and the integration of the hardened partition in the
integration notes.

Levels and clocks
-----------------

============================  =============================================
item                          name
============================  =============================================
top level                     ``anadyr_eq``
hardened partition            ``anadyr_chan``, instances ``u_chan0`` to
                              ``u_chan7``
core clock, 1.0 GHz           ``clk``
register clock, 250 MHz       ``reg_clk``, asynchronous to ``clk``
resets, active low            ``rst_n`` (core), ``reg_rst_n`` (register)
modes                         ``func``, ``shift`` (both clocks at 100 MHz,
                              ``scan_en`` = 1)
sizing parameter              ``PRODUCTS_PER_CYCLE``, 8 (4 is accepted)
============================  =============================================

Number formats
--------------

All arithmetic is in two's complement integers. The operations below are
used throughout this specification and in the reference model.

=====================  ======================================================
notation               meaning
=====================  ======================================================
``x >>> s``            arithmetic shift right, which rounds toward minus
                       infinity
``rnd(x, s)``          ``(x + 2^(s-1)) >>> s``, rounding half up
``satN(x)``            ``x`` clamped to ``[-2^(N-1), 2^(N-1) - 1]``
``a mod 2^N``          wrap to N bits, unsigned
=====================  ======================================================

===================  =====  ==============================================
quantity             bits   scale
===================  =====  ==============================================
raw sample ``r``     8      signed integer
rx stage tap ``h``   16     1.0 = 2^14
rx output ``u``      8      signed integer, saturated
main tap ``W``       16     1.0 = 2^13
filter output        12     four LSB per ``u`` LSB at unit gain
rotated output       12     same scale, decision levels at odd multiples
                            of 64
error                12     same scale
carrier phase        24     unsigned, one turn = 2^24
frequency            24     signed, phase LSB per symbol
cos and sin table    12     1.0 = 1024, 1024 entries
===================  =====  ==============================================

The table entries are ``cos_tab[k] = round(1024 cos(2 pi k / 1024))`` and
``sin_tab[k] = round(1024 sin(2 pi k / 1024))``. The RTL table is generated
by the same Python function that the reference model uses.

Lanes and samples
-----------------

The four lanes are XI, XQ, YI and YQ, numbered 0 to 3. The X polarization is
lanes 0 and 1, Y lanes 2 and 3. The stream carries two samples per symbol.
One 128-bit beat holds two symbols:

=================  ==========================================
bits               content
=================  ==========================================
``[63:0]``         symbol ``2b``
``[127:64]``       symbol ``2b + 1``
=================  ==========================================

Within a symbol, the even sample (``2n``) is in bits ``[31:0]`` and the odd
sample (``2n + 1``) in ``[63:32]``. Within a sample, XI is in ``[7:0]``, XQ
in ``[15:8]``, YI in ``[23:16]`` and YQ in ``[31:24]``.

A burst is 256 beats, 512 symbols, 1,024 samples a lane.

Operation
---------

A run is started by firmware. Before it, each channel is configured and armed
through the register port. An armed partition raises ``smp_ready`` and writes
every accepted beat into the capture buffer until 256 beats are held. A run
then replays the burst ``PASSES`` times. Each pass processes the 512 symbols
in order. Each symbol takes a fixed slot of
``S = 256 / PRODUCTS_PER_CYCLE + 14`` cycles (46 at 8 products a cycle, 78
at 4), and passes follow one another with no gap, so a run of ``P`` passes
takes ``P * 512 * S`` cycles plus a fixed start and end latency. With the
RUN request at the partition pins in cycle ``R``, ``ctl_done`` is first high
in cycle ``R + P * 512 * S + 65`` at 8 products a cycle and
``R + P * 512 * S + 97`` at 4. When the run starts on a burst whose last
beat is taken in cycle ``B`` with RUN pending, each latency is one cycle
longer, 66 and 98 from ``B``.

For each symbol ``n`` of a pass the partition performs, in order:

1. the receiver-side stage forms the symbol's two output samples a lane,
   and turns them back by the carrier frequency;
2. the main filter forms the four outputs with the symbol's taps ``W_n``;
3. the carrier rotation and the slicer form the decisions and the error;
4. the error is rotated back, scaled, and gives the tap update for
   ``W_(n+1)``;
5. the carrier loop advances the phase and frequency;
6. in chosen symbols, the receiver-side gradient and the snapshot averaging
   take their share of the work.

Each step is defined exactly below. The reference model (``model/``)
implements these definitions, symbol by symbol, and the RTL matches it bit
for bit.

Pass start
~~~~~~~~~~

At the start of every pass the raw sample history of the receiver-side stage
and the output window of the main filter are cleared to zero. The first ten
symbols of a pass (``n < 10``) are fill symbols: their error and their phase
error are taken as zero, so no tap moves, the residual phase and the
frequency hold, and the derotation phase advances by the frequency alone.

The carrier loop of pass 0 starts from ``theta = 0``, ``phi = 0`` and
``f = FREQ_INIT``. Each later pass keeps ``phi`` and ``f`` as the loop left
them after the last symbol of the previous pass, and restarts the
derotation phase at the value it held for symbol 0:
``theta <- (theta_511 - 511 * f_511) mod 2^24``, from the values of the
previous pass's last symbol. These are known a full slot before the pass
starts, which the receiver-side stage needs because it runs one symbol
ahead. The main taps carry over from pass to pass. Because the window
is cleared, the update from the last symbol of a pass is zero, so a pass
starts with the taps used for the last symbol of the previous one.

Receiver-side stage
~~~~~~~~~~~~~~~~~~~

The stage is a real 2x2 filter of five taps a polarization, at two samples
per symbol. For output lane ``i`` and input lane ``j`` of the same
polarization:

``u_i[m] = sat8(rnd(sum_j sum_(l=0..4) h_ij[l] * r_j[m - l], 14))``

Raw samples before the pass start read as zero. The taps ``h`` reset to the
identity with a delay of two samples: ``h_ii[2] = 2^14``, all others zero.
Each symbol's two samples (``m = 2n`` and ``2n + 1``) use the taps in force
for that symbol (see "Receiver-side gradient").

Frequency derotation
~~~~~~~~~~~~~~~~~~~~

The receiver-side outputs are turned back by the derotation phase
``theta_n`` before they enter the main filter, so that the filter sees the
carrier frequency offset removed and its conjugate taps stand still. With
``t = theta_n[23:14]``, ``C = cos_tab[t]`` and ``S = sin_tab[t]``, both
samples of symbol ``n`` of each polarization become

``vI = sat8(rnd(uI * C + uQ * S, 10))``

``vQ = sat8(rnd(uQ * C - uI * S, 10))``

The main filter, its update and the receiver-side gradient below use ``v``
wherever a window sample is named.

Main filter
~~~~~~~~~~~

The main taps form, for each delay ``k`` (0 to 15) and each pair of output
polarization ``p`` and input polarization ``q``, a 2x2 block::

    [ a  b ]     a = W[pI][qI]   b = W[pI][qQ]
    [ c  d ]     c = W[pQ][qI]   d = W[pQ][qQ]

For symbol ``n`` the window holds ``v_i[2n + 1 - k]``. Each output is

``acc_o = sum_i sum_(k=0..15) W_n[o][i][k] * v_i[2n + 1 - k]``

``y_o = sat12(rnd(acc_o, 11))``

The main taps of pass 0 start from the values that firmware loaded into the
tap banks.

Carrier rotation and decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``t = phi_n[23:14]``, ``C = cos_tab[t]`` and ``S = sin_tab[t]``, each
polarization's outputs are rotated into the decision frame:

``zI = sat12(rnd(yI * C + yQ * S, 10))``

``zQ = sat12(rnd(yQ * C - yI * S, 10))``

The slicer takes each lane alone. With ``M`` = 1, 2 or 4 for QPSK, 16-QAM
and 64-QAM:

``d = clamp(128 * (z >>> 7) + 64, -128 M + 64, 128 M - 64)``

The error in the decision frame is ``eps = d - z``, and it is rotated back:

``eI = sat12(rnd(epsI * C - epsQ * S, 10))``

``eQ = sat12(rnd(epsQ * C + epsI * S, 10))``

In fill symbols ``e`` is zero for all four outputs.

Main tap update
~~~~~~~~~~~~~~~

The scaled error is ``se_o = sat12(rnd(e_o * MU_STEP, 8))``, with
``MU_STEP`` unsigned 8 bits. The four updates of a block are

``Da = rnd(seI * uqI, 6)``, ``Db = rnd(seI * uqQ, 6)``,
``Dc = rnd(seQ * uqI, 6)``, ``Dd = rnd(seQ * uqQ, 6)``

where ``seI`` and ``seQ`` belong to output polarization ``p`` and ``uqI``,
``uqQ`` are the window samples ``v[2n + 1 - k]`` of input polarization ``q``.
While the run is in its linear phase (the first ``RX_PASSES`` passes), the
update is held to the strictly linear part of the block, which has no
conjugate term:

``Da = Dd = (seI * uqI + seQ * uqQ + 64) >>> 7``

``Db = (seI * uqQ - seQ * uqI + 64) >>> 7``

``Dc = (seQ * uqI - seI * uqQ + 64) >>> 7``

``Dc`` equals ``-Db`` except where the sum ends in exactly one half. The taps of
the next symbol are ``W_(n+1) = sat16(W_n + D)``.

Carrier loop
~~~~~~~~~~~~

The phase error sums both polarizations:

``pe = sum_p (zQ_p * dI_p - zI_p * dQ_p)``

and is zero in fill symbols. With the shifts ``KP`` and ``KF`` from the
configuration:

``phi_(n+1) = (phi_n + (pe >>> KP)) mod 2^24``

``f_(n+1) = sat24(f_n + (pe >>> KF))``

``theta_(n+1) = (theta_n + f_n) mod 2^24``

The frequency acts before the filter through ``theta``, and ``phi`` holds
only the residual phase. ``theta_(n+1)`` depends on ``f_n``, which the loop
formed in the slot of symbol ``n - 1``, so the receiver-side stage has it
at the start of slot ``n``, when it forms the samples of symbol ``n + 1``.

Receiver-side gradient
~~~~~~~~~~~~~~~~~~~~~~

The receiver-side taps adapt in the linear phase only, from one chosen
symbol in 64: ``s = 64 j + 16`` for ``j`` = 0 to 7 of each pass. The error
``e(s)`` is held, and so are the raw samples ``r_j[2s + 1 - x]`` for ``x``
= 0 to 19. The main taps are read in the read port's idle cycles over the
16 symbols after ``s``: in the slot of symbol ``s + 1 + t`` the words of
delay ``k = t`` are read, from the taps ``W_(s+1+t)`` used for that symbol.
For each input lane ``i`` of polarization ``q``:

``bI = sat16(rnd(sum_p (a * ePI + c * ePQ), 13))``

``bQ = sat16(rnd(sum_p (b * ePI + d * ePQ), 13))``

with the blocks ``(p, q, k = t)``. These are gradients at the derotated
samples ``v``, so each pair is turned forward by the derotation phase of the
chosen symbol, ``theta_s``, with ``C`` and ``S`` from ``theta_s[23:14]``:

``bI' = sat16(rnd(bI * C - bQ * S, 10))``

``bQ' = sat16(rnd(bI * S + bQ * C, 10))``

and ``b'`` is used below. The gradient of each receiver-side tap is

``g_ij[l] = sum_(t=0..15) b'_i[t] * r_j[2s + 1 - t - l]``

for ``i`` and ``j`` in the same polarization, kept at full precision. The
taps change once, for the samples of symbol ``s + 32`` onward:

``h_ij[l] <- sat16(h_ij[l] + rnd(g_ij[l] * RX_STEP, 12))``

with ``RX_STEP`` unsigned 8 bits. A step of zero leaves the taps unchanged.

Operating range of the receiver-side stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A receiver skew reaches the snapshot as a transmitter skew would, except
that its conjugate terms turn with twice the carrier phase in the filter's
frame. The receiver-side stage and the pass average keep it out of
``SKEW`` only while the carrier turns fast enough. A result is inside the
operating range when its run met both conditions:

===================  ===================================================
condition            range
===================  ===================================================
carrier frequency    ``16384 <= |FREQ| <= 32768``, with ``FREQ`` read
                     after the run as a signed 24-bit value (2 pi / 1024
                     to 2 pi / 512 rad a symbol)
settings             ``RX_PASSES`` 2, ``RX_STEP`` 128, ``PASSES`` 6
===================  ===================================================

The range holds under any real polarization rotation when the starting
taps undo it, so it needs no polarization reading. Outside the range,
``SKEW`` holds the transmitter skew and a share of the receiver skew that one
run does not reveal. The model description gives the leak inside the range
and below it.

On a static or slow carrier with ``RX_PASSES`` 0, a receiver skew moves
``SKEW_p`` and the slope of the real part of the response together, along
a circle around the transmitter skew whose angle is twice the carrier
phase. A transmitter skew or gain imbalance leaves that slope at 0. For
output ``p`` the slope in ``SKEW`` units is

``RSLOPE_p = -rnd(93 * sum_(m=-3..3) m * Re rho_p[m], 14)``

with ``Re rho_p[m]`` in bits [15:0] of ``RESP_p`` bin ``m mod 16``, the
weights of ``SKEW`` applied to the real part. Firmware forms it from the
response registers. The engine does not report it.

Snapshot averaging
~~~~~~~~~~~~~~~~~~

Pass ``p`` writes history slot ``p mod 4``. The averaging samples the taps of
16 symbols a pass, ``n_j = 32 j + 15`` for ``j`` = 0 to 15. As for the
gradient, the words of delay ``t`` are read in the slot of symbol
``m = n_j + 1 + t``, from the taps ``W_m``, and rotated with that symbol's
phase ``phi_m``. Each block is moved into the decision frame by
``R(-phi) B R(phi)``, which leaves its linear part as it is and turns its
conjugate part by ``-2 phi``. With ``t2 = (2 * phi_m[23:14]) mod 1024``,
``C2 = cos_tab[t2]`` and ``S2 = sin_tab[t2]``:

``sa = a + d``, ``sc = c - b``, ``da = a - d``, ``dc = c + b``

``qr = rnd(da * C2 + dc * S2, 10)``, ``qi = rnd(dc * C2 - da * S2, 10)``

``a' = sat16((sa + qr) >>> 1)``, ``d' = sat16((sa - qr) >>> 1)``,
``c' = sat16((sc + qi) >>> 1)``, ``b' = sat16((qi - sc) >>> 1)``

Each rotated tap is scaled by 1/16 and added to its history field:
``H <- sat16(H + rnd(x', 4))`` for ``j >= 1``, and ``H <- rnd(x', 4)`` for
``j = 0``. The field then holds the pass average with at most 8 LSB of error
from rounding.

History word ``16 * slot + k`` holds the 16 taps of delay ``k``. Field
``4 * (2 p + q) + e``, with ``e`` = 0 to 3 for ``a``, ``b``, ``c``, ``d``,
takes bits ``[16 f + 15 : 16 f]``.

Quadrant and polarization reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The square slicer is symmetric under a quarter turn, so the carrier loop can
lock with each output's decisions turned by ``j^k`` against the symbols sent
(``k`` = 0 to 3), and the 4x4 filter can put the transmitter's Y
polarization on output X and X on output Y. An odd ``k`` on an output turns
its conjugate taps by a half turn in the decision frame, which changes the
sign of that output's ``SKEW``, ``GAIN`` and response. The partition resolves
both from known symbols that firmware loads, for example the link's pilots
or frame word.

Firmware gives the reference in ``PILOT_CFG`` (first symbol ``F``, spacing
``G``, count ``N``) and ``PILOT_0`` to ``PILOT_3``, which are taken at the
start of a run like ``CONFIG``. A spacing of 0 counts as 1, and a count above
32 as 32. Pilot ``i`` (``i`` = 0 to ``N - 1``) is symbol ``n_i = F + i G`` of
every pass; a pilot with ``n_i`` above 511 is not used. Its four bits
``P_i = PILOT_(i div 8)[4 (i mod 8) + 3 : 4 (i mod 8)]`` are the signs of
the symbol sent on XI, XQ, YI and YQ, from bit 0 up, 1 for negative. The
reference symbol of polarization ``q`` is ``sI = 1 - 2 P_i[2 q]`` and
``sQ = 1 - 2 P_i[2 q + 1]``. A pilot in a fill symbol is counted like any other,
from that symbol's decisions.

In each pass, for each output polarization ``p`` and reference polarization
``q``, the partition counts at the pilot symbols how many of the signs of the
decisions ``dI_p`` and ``dQ_p`` equal those of ``(sI, sQ)`` (``M0[p][q]``) and
of ``j (sI + j sQ) = (-sQ, sI)`` (``M1[p][q]``). With ``U`` = 2 times the
number of pilots used in the pass, the counts of the four turns ``j^k`` are
``M0``, ``M1``, ``U - M0`` and ``U - M1`` for ``k`` = 0 to 3. After the
pass's last symbol:

* ``k[p][q]`` is the turn with the largest count, the lowest ``k`` among
  equal ones, and ``S[p][q]`` is that count;
* the outputs are exchanged (``x = 1``) when ``S[0][1] + S[1][0]`` is larger
  than ``S[0][0] + S[1][1]``, and not when it is equal or smaller;
* the turn of output ``p`` is ``k_p = k[p][p xor x]``, and its count
  ``S_p = S[p][p xor x]``.

The pass keeps ``k_0``, ``k_1`` and ``x`` as the reference result of the
history slot that it wrote, and ``S_0`` and ``S_1`` as the last pass's
counts. Without pilots (``N`` = 0, or every pilot past symbol 511) every
count is 0 and the result is ``k_0 = k_1 = 0``, ``x = 0``. A slot that no run
has written since the partition's reset has the result 0. A pass that
ABORT ends before its snapshot is written leaves its slot's result and the
counts as they were, as it leaves ``STATUS``.

The snapshot port turns each history word of slot ``s`` by that slot's
result on its way out, so the engine and a ``SNAP_ADDR`` fetch both see the
snapshot in the frame of the symbols sent; the history memory keeps the
averaged words as they are. Group ``p`` of the word that leaves the port
(fields ``8 p`` to ``8 p + 7``, both input polarizations) is group
``p xor x`` of the stored word. Within the group taken from output
``o = p xor x``, when ``k_o`` is odd, each block's fields ``(a, b, c, d)``
become ``(d, sat16(-c), sat16(-b), a)``, which keeps the linear part
``(a + d) + j (c - b)`` and negates the conjugate part
``(a - d) + j (c + b)``. An even ``k_o`` leaves the group as it is.
Firmware reads the result in ``REF_RESULT`` and the counts in ``REF_MATCH``.
Their ``k_0``, ``S_0`` and ``k_1``, ``S_1`` belong to the filter's outputs X
and Y as stored, before the exchange, not to the groups that the port
returns. Firmware can judge from ``S_p`` against ``U`` whether the reference
was found.

Lock measure
~~~~~~~~~~~~

From release 1.1 each pass also measures the size of its decision errors,
so that firmware can tell a run whose carrier loop held its lock from one
that lost it or never locked. The pass is cut into eight blocks of 64
symbols, block ``b`` holding the symbols ``64 b`` to ``64 b + 63``. For each
output polarization ``p`` and block ``b``:

``B_p[b] = sum_n (min(|epsI_p|, 64) + min(|epsQ_p|, 64))``

over the symbols of the block that are not fill symbols, so block 0 sums
the symbols 10 to 63. ``eps`` is the error in the decision frame
(``eps = d - z``, section "Carrier rotation and decision"). The pass's
figure is its largest block:

``E_p = max_b B_p[b]``

Inside the outer decision levels ``|eps|`` is at most 64, so the bound acts
only on samples beyond the outermost level, where one large error would
otherwise outweigh many symbols. ``E_p`` is at most 64 x 128 = 8,192.

A locked loop leaves only the noise in ``eps``, and a block's mean error
size a lane, ``B_p[b] / 128``, is about 0.8 times the noise rms. A loop
that has lost its lock turns the decision frame against the symbols, and
the mean error size rises to about 24 a lane for QPSK and 29 and 31 for
16-QAM and 64-QAM, so a block reads about 3,000 to 4,000. Because the
figure is the largest block, a lock gained late in the pass, or lost for
64 symbols or more, shows in it as plainly as a run that never locked.

The pass stores ``E_0`` and ``E_1`` in the cycle in which its snapshot is
written, the cycle in which ``STATUS`` counts the pass and ``REF_RESULT``
and ``REF_MATCH`` take its reference result, so a read of ``LOCK_ERROR``
returns both figures of one pass. ``E_0`` and ``E_1`` belong to the
filter's outputs X and Y as stored, before any exchange, like ``S_0`` and
``S_1``. A pass that ABORT ends before its snapshot is written stores
nothing. At the partition's reset, and at the start of every run, both
fields read 0xFFFF, a value that no pass can store, so a run that ended
before its first pass completed, or a partition that has run nothing, never
reads as locked. ``CAPS[16]`` is 1 in a partition that has the measure.

Firmware takes a run as locked when, after the run's DONE, both fields of
``LOCK_ERROR`` are below 2,048, a mean error size of 16 a lane in every
block. The model description gives the figures of locked and unlocked runs
behind that threshold and how it depends on the noise. A slip of the loop
by a quarter turn that it recovers within a few tens of symbols can stay
below the threshold and still corrupt part of the snapshot. With pilots
loaded such a slip shows as ``S_p`` below ``U`` in ``REF_MATCH``.

The measure adds no cycle to the error loop. The errors are taken from the
decision stage's registers and summed in a register stage of their own
beside the pilot counts. It costs 716 synthesized cells (1.9% of the
partition's 37,125) and 110 registers.

Tap storage and schedule
------------------------

Each tap bank holds one output polarization (bank 0 X, bank 1 Y), in two
copies of 32 words. Word ``16 q + k`` of a copy holds the block ``(p, q,
k)`` as four 16-bit fields ``a``, ``b``, ``c``, ``d`` from bit 0 up. The
physical address is ``32 * copy + word``. Symbol ``n`` reads the copy that
holds ``W_n``, updates each word on its way to the multipliers, and writes
``W_(n+1)`` to the same word of the other copy. The copies swap at each
symbol, and a read never meets a write to the same word.

At 8 products a cycle both banks are read every cycle, word ``c`` in cycle
``c`` of the slot (0 to 31). Each cycle forms the eight products of two
blocks with the two window samples of input polarization ``q = c[4]`` and
delay ``k = c[3:0]``, into four accumulators (one an output). At 4 products a
cycle the banks are read in turn and a slot has 78 cycles.

The read port is idle in cycles 32 to 45 of each slot. The receiver-side
gradient and the snapshot averaging read there, from the copy just written,
after its last write.

Error loop
~~~~~~~~~~

The error loop runs from the last tap read of symbol ``n`` to the first tap
read of symbol ``n + 1`` whose update uses the error of symbol ``n``. Its
budget is 14 cycles, and the slot is sized from it:

=========================================  ======  ======================
stage                                      cycles  slot cycles
=========================================  ======  ======================
tap read and register                      1       32
tap update add and saturation              1       33
product, 16 x 8 bits                       2       34 to 35
adder tree, accumulate and rounding        2       36 to 37
carrier rotation of the four outputs       2       38 to 39
decision and error in the rotated frame    1       40
error back-rotation                        2       41 to 42
step-size scaling                          2       43 to 44
margin                                     1       45
update product, scaled error x sample      2       0 to 1 of the next slot
=========================================  ======  ======================

The update product of a word is formed while the word is read, in the two
cycles before its update add, so it adds nothing to the loop beyond the
tap read.

A symbol takes 32 + 14 = 46 cycles, 21.7 Msymbol/s a channel at 1.0 GHz.

Sizes and budgets
-----------------

=====================================  ====================  ========================
figure                                 value                 derived in
=====================================  ====================  ========================
products a cycle                       8                     error loop above
cycles a symbol                        46                    error loop above
partition, placed cells                about 40,000          runs record "Products a
                                                             cycle and the partition's
                                                             size"
partition outline, revision A          76.0 x 227.34 um      floorplan description
utilization, final layout              52% (A), 56% (B)      floorplan
partition port budgets                 450 ps streams,       constraints description
                                       500 ps control,
                                       snapshot and reset
static IR drop                         1% partition,         integration notes
                                       2% top
=====================================  ====================  ========================

The partition's placed size is larger than the 26,000 cells first planned,
because the receiver-side gradient and the frequency derotation came out
larger than the plan's estimate. Four products a cycle would come about
3,000 cells nearer, but would replay only 12.8 Msymbol/s against the
required 21.7, so the parameter stays at 8.

Top level
---------

The top holds the register port (``reg_clk``), the core registers, the
channel sequencer, the transform engine and eight spine slices, one under
each partition. The control and snapshot buses are daisy chains with one
register stage a slice, so no wire on them is longer than one partition
pitch. The engine and the register port sit at the west end of the spine.

A run for the channels in a mask is started by one register write. The
sequencer sends RUN to each channel, watches the channels' done levels,
and lets the engine process each finished channel's last snapshot, lowest
channel first. When every channel of the mask is processed it raises the
done interrupt. From release 1.1 the sequencer reads each channel's status
after the last RUN, and again after firmware arms or runs a channel that it
still waits for, and drops a channel that cannot finish (left idle, or
aborted by firmware), so the sequence still ends with the interrupt. The
engine writes a channel's ``SKEW`` and ``GAIN`` in one cycle, and the
channel counts as processed exactly when they are written, so no ABORT and
no command can leave the processed channels and their ``SKEW`` and
``GAIN`` apart. The interface description gives the outcomes.

Transform engine
~~~~~~~~~~~~~~~~

For output polarization ``p`` of a channel, the engine reads the snapshot and
forms for each input polarization ``q`` and delay ``k`` the linear and
conjugate parts of the block (times two):

``P[k] = (a + d) + j (c - b)``, ``Q[k] = (a - d) + j (c + b)``

It uses the input polarization whose linear part has more energy, ``E_q =
sum_k |P[k]|^2`` (X when equal), and takes 16-point DFTs with the twiddles
``T[x] = round(2^14 exp(-2 pi j x / 16))``:

``PF[m] = rnd(sum_k P[k] T[(m k) mod 16], 14)`` and likewise ``QF[m]``.

The IQ-difference ratio of bin ``m``, after equation 4 of "In-Service
Transmitter Calibration via Offloaded 4x2 WL MIMO Equalizer with Compensating
IQ Imbalance", is

``rho[m] = -QF[m] / conj(PF[-m]) = -QF[m] PF[-m] / |PF[-m]|^2``

computed as ``sat16(trunc(N * 2^14 / D))`` for each part, with ``N =
-QF[m] * PF[(16 - m) mod 16]``, ``D = |PF[(16 - m) mod 16]|^2`` and division
truncating toward zero (``rho = 0`` when ``D = 0``). For a small imbalance
``rho`` is close to ``(gamma - j w tau) / 2``, with ``gamma`` the gain
imbalance and ``tau`` the skew of I against Q. The engine reports:

``GAIN = sat16(2 * Re rho[0])``, in units of 2^-14

``SKEW = sat16(-rnd(93 * sum_(m=-3..3) m * Im rho[m], 14))``, in units of
1/1024 symbol period, from the least-squares slope over bins -3 to 3.

and ``rho[m]`` for ``m`` = 0 to 15 as the imbalance response.

Clocks, resets, scan and clock gating
-------------------------------------

``clk`` enters at the middle of the south edge and drives the eight partition
clock pins, the spine slices, the sequencer and the engine. ``reg_clk``
drives only the register port. The top's tree balances the spine registers
against the partitions' internal registers, because the stream budgets count
from the registers that capture the streams.

Each reset pin passes through a two-flop synchronizer of its own domain, and
every register reset is synchronous, because no ASAP7 scan flop has an
asynchronous reset. Both clocks run while a reset is held. Hold each reset at
least 16 cycles of its clock. The core reset reaches the partitions through
the spine's reset pipeline, one stage a slice.

The register crossing uses a request level and a held address and data
bundle, and back an acknowledge level, each level through a two-flop
synchronizer. The request falls when the acknowledge is seen high, and a new
request is raised only after the acknowledge is seen low. Each side holds its
level through its own reset alone, and clears it while both resets are
asserted together, which is required at power-up. The outcome of each reset
during an access is given in the interface description.

Full scan uses every flop. A partition has eight chains on its south edge.
The top has nine: chains 0 to 7 run from their input pins through the
partitions in channel order, as the RTL threads them, and then through the
spine to their output pins, and chain 8 holds the register domain. Chains
never mix clock domains and never end on a synchronizer's first stage.
``scan_en`` is a buffered net from the top pin to every scan flop and clock
gate test pin, never registered. Clock gates are ICG cells behind the
wrapper ``clock_gate``, with their test enable on ``scan_en``. The wrapper
forces its enable while its domain's synchronized reset is asserted, so the
synchronous reset reaches every gated register.

Memories
--------

===================  ======================  ===============  ===============
instance             kit macro               size (um)        ports
===================  ======================  ===============  ===============
capture buffer       ``fakeram_256x128``     16.72 x 84.0     single port
tap bank 0 and 1     ``fakeregfile_64x64``   8.36 x 28.0      1 read, 1 write
history              ``fakeram7_64x256``     33.25 x 46.8     single port
===================  ======================  ===============  ===============

Each macro sits behind a wrapper (``sram_capture``, ``sram_tap_bank``,
``sram_history``) with a behavioural model of the project's own. The macros'
Liberty is typical only, so timing through them carries a 10% derate and
figures that rest on it are estimates. The register file's write mask is
tied to all ones.

RTL freeze
----------

The RTL of both levels is frozen at commit ``7931de4``, the last commit that
changed a file under ``rtl/``. Both levels of revision A were routed on it
and taken through a whole sign-off run at each level, and the testbench runs
reach 99.7% of lines and branches at the top and 100% in the partition.
From here on, an RTL change needs a reason from a report, a design review
finding or a failing test, and its commit names that reason.

Release 1.0 is built from this RTL. Release 1.1 adds the lock measure
(design review rows R15 to R21) as an ECO: the RTL in ``rtl/`` stays as
released, the change is a patch in ``eco/`` that the build applies to a copy
of the sources, and the layouts of both revisions are changed by a script
on their released databases. The top's RTL does not change.
