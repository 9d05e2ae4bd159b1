Reference model
===============

The reference model in ``model/anadyr`` computes, symbol by symbol and in
integer arithmetic, what the estimator partition and the transform engine
produce for a captured burst. It follows the specification's sections on
number formats, the pass schedule, the receiver-side stage, the frequency
derotation, the main filter, the carrier loop, the receiver-side gradient,
the snapshot averaging and the transform engine. The RTL must match it bit
for bit on every case in ``tests/cases``. A floating-point channel
simulation in the same package makes the bursts, and the accuracy study
below uses both to show how well the estimator recovers the transmitter's
skew and gain imbalance.

The model needs Python 3.11 and NumPy. A 4-pass run of 2,048 symbols takes
about 0.7 s on one core.

Modules
-------

=================  ==========================================================
module             content
=================  ==========================================================
``trig.py``        cos and sin table and DFT twiddles (also used for the RTL
                   table)
``arith.py``       ``rnd``, saturation, wrap and truncating division
``partition.py``   the partition: configuration, run schedule, derotation,
                   taps, history
``engine.py``      the transform engine
``formats.py``     beat, tap word, ``RX_TAP`` and history word layouts
``run.py``         register-level run of a case folder, and its comparison
``channel.py``     floating-point channel for test bursts
=================  ==========================================================

Running the model
-----------------

You configure a run with the register values, exactly as firmware writes
them. ``Config.from_registers(CONFIG, STEP, FREQ_INIT, PILOT_CFG, PILOT_0,
..., PILOT_3)`` decodes them (the pilot registers may be left out, and then
read 0), and ``Partition(taps, rx_taps).run(samples, config)`` runs the
passes. The
partition object keeps its taps, receiver-side taps and history between
runs, as the hardware does. Every run starts its carrier loop afresh from
``theta = 0``, ``phi = 0`` and ``f = FREQ_INIT``. The run's ``history`` holds the
words as stored, and ``snapshot(slot)`` gives them as the snapshot port
returns them, turned by the slot's reference result;
``engine.transform(result.snapshot(slot))`` gives the engine's results. With ``trace=True`` the run
also returns ``phi``, ``theta``, ``f``, the errors and the rotated outputs of
every symbol.

From the repository root:

.. code-block:: sh

   python3 scripts/gen_cases.py              # write tests/cases
   python3 scripts/gen_cases.py --check      # recompute every case and compare
   PYTHONPATH=model python3 -m anadyr.run tests/cases/tx_static
   python3 -m pytest tests/model             # unit tests
   python3 scripts/model_study.py            # accuracy study

The study takes about 55 minutes of processor time, most of it in the lock
study. It uses two worker processes by default, and with ``--jobs 8`` it
took 7.2 minutes on a loaded machine. Set ``--jobs 1`` to run it on one
core.

Results of a run
----------------

=======================  =====================================================
result                   definition
=======================  =====================================================
history words            word ``16 slot + k`` of every slot that the run wrote,
                         as the snapshot port returns it; pass ``p`` writes
                         slot ``p mod 4``, and slots the run did not reach
                         keep their old contents
main taps                the taps that the last symbol of the last pass used
                         (``W_511``), which ``TAP_ADDR`` reads after the run
receiver-side taps       the 40 ``RX_TAP`` values after the run
``PHASE``, ``FREQ``      the residual phase ``phi`` and the frequency ``f``
                         after the last symbol of the last pass
reference registers      ``REF_RESULT``, the reference result of every slot,
                         and ``REF_MATCH``, the last pass's counts
engine results           ``SKEW_X``, ``GAIN_X``, ``SKEW_Y``, ``GAIN_Y``,
                         ``RESP_X`` and ``RESP_Y`` from the last slot written,
                         slot ``(P - 1) mod 4``, as the port returns it
=======================  =====================================================

The update that the error of symbol 511 would make is never applied. Between
passes the cleared window makes it zero, and after the last pass no slot
follows. The derotation phase ``theta`` has no register, so ``PHASE`` shows
only the part of the carrier phase that the frequency has not taken up. The
README of the test cases describes their files.

Readings of the specification
-----------------------------

Where the specification leaves a detail open, the model takes the reading
that the hardware schedule gives:

* The error ``eps = d - z`` is not saturated. It always fits 12 bits.
* The phase that rotates a snapshot tap read in the slot of symbol ``m`` is
  the phase ``phi`` that rotated symbol ``m``'s outputs.
* In fill symbols ``phi`` holds and ``theta`` advances by ``f``.
* At a pass start ``phi`` and ``f`` are the values after the update of
  symbol 511, and ``theta`` is rewound with ``theta_511`` and ``f_511``, the
  values used for symbol 511.
* The receiver-side gradient holds the back-rotated error ``e`` (before
  ``MU_STEP``), and ``b_i[t]`` sums over all four outputs. Every pair
  ``b_i[t]`` is turned forward with the one phase ``theta_s`` of the chosen
  symbol. The new receiver-side taps apply from the two samples of symbol
  ``s + 32`` on.
* ``RX_TAP`` index ``n = 20 pol + 10 i + 5 j + l`` holds ``h_ij[l]`` with
  ``i`` the output lane and ``j`` the input lane.
* The engine picks the Y input only when its energy is strictly larger, and
  ``SKEW`` negates after rounding.

Four clamps never act in the cases. ``se = sat12(rnd(e * MU_STEP, 8))``
cannot exceed ``e`` because ``MU_STEP`` is below 256. The back-rotated error
``e`` only exceeds 12 bits when both rotated outputs are saturated at an
angle that the 12-bit filter outputs cannot reach. The gradient term ``b``
stays within 32,752 unless every output's tap of one input lane is at
-32,768 and every error at -2,048. Its forward rotation ``b'`` only clamps
for a pair longer than 32,767, for example with both parts above 23,170. The ``hold`` case drives ``b`` to about 25,000. The cases reach
every other clamp, the derotation's ``sat8`` included.

Channel simulation
------------------

The channel sends random QPSK, 16-QAM or 64-QAM symbols on both
polarizations at two samples a symbol, with a root-raised-cosine pulse of
roll-off 0.2 at each end. In this order it applies:

#. transmitter gain imbalance ``gamma`` and skew ``tau`` on each
   polarization, with ``gI = 1 + gamma / 2``, ``gQ = 1 - gamma / 2`` and the
   I lane delayed by ``tau / 2`` and Q advanced by ``tau / 2``;
#. a real polarization rotation;
#. the carrier phase and frequency offset, counted from the first captured
   symbol;
#. white noise at the stated SNR (symbol energy over noise density);
#. the receive filter, then receiver gain imbalance and skew in the same
   form as at the transmitter.

The samples are scaled so that a lane level ``L`` reads ``16 L`` times the
sample scale, rounded and clipped to 8 bits, and a 512-symbol window is cut
from the middle of a longer stream. Fractional delays are applied in the
frequency domain. The starting taps are ``2^13`` divided by the sample scale
on ``a`` and ``d`` of the blocks ``p = q`` at delay 7, so output ``n``
decides the symbol sent at ``n - 4``.

A carrier phase turns the constellation, and at a sample scale of 1 the
64-QAM corner points (``16 * 7 * sqrt(2)``, about 158) then clip in the 8-bit
samples. The study therefore uses a sample scale of 0.75, at which 0.2 to
0.5 % of the samples still clip on the pulse's peaks.

A correct estimator reports ``GAIN = gamma * 2^14`` and
``SKEW = tau * 1024``, with ``tau`` in symbols. At 32 Gbaud one ``SKEW`` LSB
is 0.0305 ps and one ``GAIN`` LSB is 0.0061 %.

Accuracy
--------

Every figure below was made by ``python3 scripts/model_study.py`` with its
default of four seeds a row. The number of worker processes does not change
the figures. The name in brackets after each heading runs that table alone,
for example ``python3 scripts/model_study.py accuracy``. Unless a row says
otherwise, the burst is 64-QAM at 32 dB SNR and a sample scale of 0.75, and
the run has 8 passes at the reset settings (``KP`` 2, ``KF`` 8, ``MU_STEP``
32, ``RX_PASSES`` 0). ``FREQ_INIT`` holds the true offset. The transmitter has
skew 0.06 and -0.04 symbol (X and Y) and gain imbalance 5 % and -3 %, which
is ``SKEW`` 61 and -41 and ``GAIN`` 819 and -492. The receiver skew, where
present, is 0.05 and -0.05 symbol. Figures are X / Y and the mean of the
four seeds.

Transmitter, receiver and combined impairments (accuracy)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are in ps at 32 Gbaud and in percent. The worst error is the largest
error of a single seed.

================  =========  ===================  ============  ==============  ============  =============  =========
impairment        carrier    RX_PASSES / RX_STEP  SKEW ps       worst error ps  GAIN %        worst error %  error rms
================  =========  ===================  ============  ==============  ============  =============  =========
transmitter only  static     0 / 0                1.91 / -1.27  0.08 / 0.03     4.69 / -3.02  0.53 / 0.46    8.1
transmitter only  static     2 / 64               1.21 / -0.70  1.05 / 0.76     2.97 / -1.59  4.61 / 3.51    8.4
transmitter only  2 pi/8192  0 / 0                1.89 / -1.27  0.02 / 0.03     4.65 / -3.07  0.56 / 0.56    8.1
transmitter only  2 pi/8192  2 / 64               1.21 / -0.76  0.99 / 0.70     3.53 / -1.50  4.52 / 2.95    8.3
transmitter only  2 pi/2048  0 / 0                1.91 / -1.24  0.08 / 0.03     4.95 / -3.44  0.56 / 0.96    8.1
transmitter only  2 pi/2048  2 / 64               1.60 / -1.00  0.32 / 0.36     4.86 / -2.58  2.22 / 1.30    8.9
transmitter only  2 pi/512   0 / 0                1.90 / -1.28  0.05 / 0.06     5.16 / -2.87  0.65 / 0.68    8.1
transmitter only  2 pi/512   2 / 64               1.88 / -1.26  0.05 / 0.09     5.38 / -2.85  1.24 / 0.44    9.1
receiver only     static     0 / 0                1.59 / -1.60  1.59 / 1.62     -0.18 / 0.04  0.48 / 0.61    8.1
receiver only     static     2 / 64               0.93 / -0.95  1.16 / 1.16     -0.05 / 0.31  3.45 / 2.09    8.3
receiver only     2 pi/8192  0 / 0                1.43 / -1.43  1.46 / 1.43     -0.29 / 0.16  0.48 / 0.35    8.4
receiver only     2 pi/8192  2 / 64               0.89 / -0.87  1.07 / 1.01     -0.11 / 0.49  2.10 / 2.15    8.4
receiver only     2 pi/2048  0 / 0                -0.01 / 0.01  0.03 / 0.06     0.14 / -0.27  0.74 / 0.63    11.6
receiver only     2 pi/2048  2 / 64               0.02 / 0.03   0.09 / 0.12     0.55 / 0.15   1.23 / 1.35    10.0
receiver only     2 pi/512   0 / 0                -0.02 / 0.07  0.12 / 0.09     0.16 / 0.15   0.46 / 0.83    14.2
receiver only     2 pi/512   2 / 64               -0.02 / 0.04  0.09 / 0.09     0.21 / 0.26   0.56 / 1.05    11.4
combined          static     0 / 0                3.49 / -2.86  1.67 / 1.62     4.72 / -3.04  0.52 / 0.46    8.1
combined          static     2 / 64               2.58 / -1.67  1.39 / 0.76     2.33 / -1.21  4.56 / 4.01    8.2
combined          2 pi/8192  0 / 0                3.35 / -2.70  1.51 / 1.47     4.65 / -2.88  0.74 / 0.57    8.5
combined          2 pi/8192  2 / 64               2.27 / -1.64  0.63 / 0.67     3.42 / -1.37  3.89 / 3.55    8.3
combined          2 pi/2048  0 / 0                1.88 / -1.24  0.02 / 0.06     5.26 / -3.24  0.65 / 0.59    11.7
combined          2 pi/2048  2 / 64               1.59 / -0.99  0.32 / 0.40     4.80 / -2.52  1.85 / 1.05    10.6
combined          2 pi/512   0 / 0                1.88 / -1.17  0.08 / 0.09     5.31 / -2.82  0.40 / 0.49    14.2
combined          2 pi/512   2 / 64               1.88 / -1.22  0.04 / 0.12     5.37 / -2.83  0.93 / 0.85    12.2
================  =========  ===================  ============  ==============  ============  =============  =========

With the transmitter impaired alone and ``RX_PASSES`` 0, the estimator
recovers the skew to within 0.08 ps and the gain imbalance to within 1 % at
every offset up to 2 pi / 512 rad a symbol (62.5 MHz at 32 Gbaud). The
derotation makes this work. It turns the samples back before the main
filter, so the transmitter's conjugate terms stand still in the filter's
frame. With the block rotation of the snapshots alone, the terms turned at
twice the offset and the same runs at 2 pi / 512 reported ``SKEW`` 2.5 /
-1.8 and ``GAIN`` 32 / -21.

Receiver skew behaves in the opposite way. On a static carrier and at
2 pi / 8192 it is reported in full as transmitter skew, and in the combined
case the two add. From 2 pi / 2048 on, the receiver's conjugate terms turn
at twice the offset in the filter's frame, the taps cannot follow them, and
the pass average removes them, so the combined case reports the transmitter
alone (within 0.09 ps and 0.65 %). The price is a higher error rms (11.6 to
14.2 against 8.1), because nothing then corrects the receiver skew. Without
the derotation the main filter corrected it at every offset (error rms 7.9
in the same runs).

Receiver-side adaptation (``RX_PASSES`` 2, ``RX_STEP`` 64) never improves the
transmitter estimate. On a static or slow carrier the receiver-side stage
cannot tell receiver from transmitter impairments, so it takes up part of
both, and its sparse updates (eight a pass, each from one symbol's error)
leave a random gain imbalance that the engine reports as transmitter gain
(up to 4.6 % wrong). At 2 pi / 2048 it still takes up part of the
transmitter skew. At 2 pi / 512 the transmitter terms average out of its
updates, the estimate holds, and the error rms falls from 14.2 to 11.4.

Keep ``RX_PASSES`` at 0 unless the carrier offset lies in the operating
range that the study "separation" below finds, 2 pi / 1024 to 2 pi / 512 rad
a symbol, and receiver impairments raise the error rms. The receiver
studies below show how the step was chosen.

Carrier offset and snapshot rotation (rotation)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

"Output only" averages the taps as they are, "block" applies the specified
rotation ``R(-phi) B R(phi)``.

=========  ===============  =======  =================  ============  ============  ==========  =========
carrier    phase (degrees)  KP / KF  snapshot rotation  sample scale  SKEW          GAIN        error rms
=========  ===============  =======  =================  ============  ============  ==========  =========
2 pi/8192  0                2 / 8    output only        0.75          61.8 / -41.5  762 / -499  8.1
2 pi/8192  0                2 / 8    block              0.75          62.0 / -41.5  762 / -503  8.1
2 pi/2048  0                2 / 8    output only        0.75          62.8 / -40.8  802 / -557  8.1
2 pi/2048  0                2 / 8    block              0.75          62.8 / -40.8  810 / -564  8.1
2 pi/512   0                2 / 8    output only        0.75          62.2 / -41.8  841 / -466  8.1
2 pi/512   0                2 / 8    block              0.75          62.2 / -42.0  846 / -470  8.1
2 pi/512   0                2 / 8    block              1             63.0 / -42.2  846 / -376  14.0
static     30               1 / 7    output only        0.75          62.8 / -41.0  763 / -461  8.1
static     30               1 / 7    block              0.75          62.8 / -41.2  762 / -465  8.1
=========  ===============  =======  =================  ============  ============  ==========  =========

With the derotation in place, ``phi`` holds only a residual of a few
degrees, so the two averages agree within the spread of the seeds. This
holds even from a 30 degree start (run with ``KP`` 1 and ``KF`` 7 so that
every seed locks), because the frequency path moves ``theta`` while the loop
locks and ``theta`` keeps most of a static phase (29 of 30 degrees at the
end of these runs). The block rotation remains as specified and costs
nothing. At a sample scale of 1 the turning constellation clips, the error
rms rises to 14, and ``GAIN`` of Y drops by a fifth. Keep the samples at
0.75 of full scale or below when the carrier turns.

Carrier acquisition (acquire)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four passes at an offset of 2 pi / 512 rad a symbol with ``FREQ_INIT`` set
low, and on a static carrier with a phase offset at the start. A run counts
as locked when the error rms of its last 500 symbols is below 12.

=======  ========  ==========================  ===========  ===================  ===================  =========
KP / KF  carrier   start                       runs locked  SKEW of locked runs  GAIN of locked runs  error rms
=======  ========  ==========================  ===========  ===================  ===================  =========
2 / 8    2 pi/512  FREQ_INIT low by 0          4 of 4       62.5 / -41.5         809 / -445           8.1
2 / 8    2 pi/512  FREQ_INIT low by 2 pi/4096  4 of 4       62.5 / -42.0         794 / -428           8.1
2 / 8    2 pi/512  FREQ_INIT low by 2 pi/2048  4 of 4       62.0 / -41.8         742 / -452           8.1
2 / 8    2 pi/512  FREQ_INIT low by 2 pi/1024  0 of 4                                                 36.0
2 / 8    static    phase 20 degrees            3 of 4       63.3 / -40.0         802 / -393           16.2
2 / 8    static    phase 30 degrees            2 of 4       62.0 / -41.0         769 / -493           16.6
1 / 7    2 pi/512  FREQ_INIT low by 0          4 of 4       62.0 / -41.2         834 / -432           8.1
1 / 7    2 pi/512  FREQ_INIT low by 2 pi/4096  4 of 4       62.0 / -42.0         826 / -437           8.1
1 / 7    2 pi/512  FREQ_INIT low by 2 pi/2048  4 of 4       62.5 / -41.5         762 / -444           8.1
1 / 7    2 pi/512  FREQ_INIT low by 2 pi/1024  4 of 4       62.2 / -41.8         780 / -462           8.1
1 / 7    static    phase 20 degrees            4 of 4       63.0 / -40.8         786 / -470           8.0
1 / 7    static    phase 30 degrees            4 of 4       62.2 / -41.2         750 / -459           8.1
=======  ========  ==========================  ===========  ===================  ===================  =========

The reset settings still converge. The loop pulls in a ``FREQ_INIT`` error
of 2 pi / 2048 rad a symbol but not 2 pi / 1024, and it locks from a static
phase of 20 or 30 degrees in only 2 or 3 runs of 4, about as often as the
loop without the derotation did. ``KP`` 1 and ``KF`` 7 locked in every run
of this table, with the same accuracy. Separate runs of QPSK, 16-QAM and
64-QAM with ``KP`` 1 and ``KF`` 7, static and at 2 pi / 512, also matched
the reset settings within the spread of the seeds. You should set
``FREQ_INIT`` to within 2 pi / 2048 rad a symbol of the true offset, and
consider ``KP`` 1 and ``KF`` 7 where the starting phase is unknown.

Quarter-turn carrier phase (quarter)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each start runs twice: without pilots (``PILOT_CFG`` 0), and with 32 pilots
from symbol 16, one every 15 symbols. The pilots are corner points with
random signs, placed in the burst in place of 32 random symbols, so the two
runs of a start differ by about the spread of the seeds. "k_0 / k_1, x" is
the reference result of the last slot that most seeds found (all four
here), and "S_0 / S_1 of U" the mean counts of ``REF_MATCH``.

========  ===============  ===============  ===============  ============  ============  ============  =================
carrier   phase (degrees)  SKEW, no pilots  GAIN, no pilots  SKEW, pilots  GAIN, pilots  k_0 / k_1, x  S_0 / S_1 of U
========  ===============  ===============  ===============  ============  ============  ============  =================
static    0                62.8 / -41.5     768 / -494       62.2 / -41.8  780 / -553    0 / 0, 0      64.0 / 64.0 of 64
static    90               -62.0 / 40.5     -882 / 523       62.0 / -41.0  866 / -515    1 / 1, 0      64.0 / 64.0 of 64
static    180              61.2 / -42.2     840 / -504       62.2 / -42.2  876 / -480    2 / 2, 0      64.0 / 64.0 of 64
static    270              -62.2 / 42.8     -764 / 484       62.2 / -42.2  798 / -496    3 / 3, 0      64.0 / 64.0 of 64
2 pi/512  0                62.2 / -42.0     846 / -470       63.5 / -41.8  817 / -460    0 / 0, 0      64.0 / 64.0 of 64
2 pi/512  90               -62.2 / 41.5     -849 / 461       62.5 / -41.8  857 / -489    1 / 1, 0      64.0 / 64.0 of 64
2 pi/512  180              62.8 / -41.8     785 / -513       62.2 / -41.8  809 / -541    2 / 2, 0      64.0 / 64.0 of 64
2 pi/512  270              -62.0 / 41.5     -812 / 513       62.5 / -41.5  804 / -480    3 / 3, 0      64.0 / 64.0 of 64
========  ===============  ===============  ===============  ============  ============  ============  =================

The loop locks to the nearest quarter turn, so after a quarter-turn start
the decisions take I for Q. Without pilots both ``SKEW`` and ``GAIN`` then
change sign, with their size intact, on a static carrier and at
2 pi / 512 alike, and a half turn leaves them as they are. With pilots the
reference finds the turn of every start (k = 1, 2 and 3 for 90, 180 and
270 degrees, no exchange), every pilot decision matches (64 of 64), and the
turned snapshot gives ``SKEW`` and ``GAIN`` with the transmitter's signs
and sizes at every start. The study does not run an exchange of the
polarizations or a run that loses its lock.

Receiver skew and the receiver-side stage (receiver)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The burst has a receiver skew of a quarter sample (0.125 symbol, 128 in
``SKEW`` units) on both polarizations and an ideal transmitter. Each run has
four full passes after the linear ones. The column "rx stage skew" is the
skew that the receiver-side taps remove, fitted from the phase of their II
and QQ filters over bins 1 to 3, as the engine fits its slope.

========  =========  =======  ======  =========================  =============  ===========  =========
carrier   RX_PASSES  RX_STEP  passes  rx stage skew (128 / 128)  SKEW           GAIN         error rms
========  =========  =======  ======  =========================  =============  ===========  =========
static    0          0        4       0.0 / 0.0                  131.5 / 131.2  -138 / -134  8.2
static    2          64       6       51.1 / 68.9                97.8 / 84.2    -347 / -40   8.3
static    4          64       8       87.5 / 113.9               73.5 / 53.8    -444 / -16   8.3
static    2          128      6       84.9 / 108.2               75.8 / 57.5    -435 / 138   8.3
static    2          255      6       90.3 / 115.6               39.8 / 33.5    -616 / 0     13.2
2 pi/512  0          0        4       0.0 / 0.0                  -8.8 / -16.0   -124 / -277  29.3
2 pi/512  2          64       6       60.5 / 59.9                -1.8 / -9.8    -136 / -48   23.1
2 pi/512  4          64       8       96.0 / 89.2                -0.2 / -6.0    -38 / -56    20.8
2 pi/512  2          128      6       93.6 / 107.8               1.2 / -5.5     -114 / 34    19.4
2 pi/512  2          255      6       157.9 / 169.4              0.2 / -0.2     146 / 48     14.5
========  =========  =======  ======  =========================  =============  ===========  =========

On a static carrier the stage moves the right way, and ``SKEW`` falls as the
stage takes up the skew. ``RX_STEP`` 128 and 255 take up most of the
skew in two linear passes, and the error rms of the 255 run (13.2) shows it
has become noisy. At 2 pi / 512 the receiver skew hardly reaches ``SKEW``
(16 at most), whatever the setting, and the stage serves only to lower the error rms.
``RX_STEP`` 255 brings it from 29.3 to 14.5 in two linear passes but
overshoots the skew by a quarter. No setting brings a skew this large down
to the error rms of a clean burst (8.1).

Receiver-side convergence (converge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six linear passes at 2 pi / 512 rad a symbol, without receiver impairment and
with the receiver skew of the accuracy study. The error rms of each pass
shows how the stage settles, because the main filter has no conjugate part in
the linear passes.

============  =======  =======================================
rx skew       RX_STEP  error rms, passes 0 to 5
============  =======  =======================================
none          32       7.8 / 8.0 / 8.1 / 8.3 / 8.4 / 8.6
none          64       7.9 / 8.2 / 8.5 / 8.7 / 8.9 / 9.1
none          128      8.1 / 8.7 / 9.0 / 9.4 / 9.7 / 9.9
none          255      8.8 / 9.7 / 10.3 / 10.3 / 10.5 / 10.9
0.05 / -0.05  32       13.8 / 12.9 / 12.2 / 11.7 / 11.4 / 11.3
0.05 / -0.05  64       13.3 / 11.9 / 11.3 / 10.8 / 10.7 / 10.7
0.05 / -0.05  128      12.7 / 10.9 / 10.6 / 10.5 / 10.7 / 10.7
0.05 / -0.05  255      12.3 / 10.9 / 11.3 / 11.5 / 12.0 / 12.1
============  =======  =======================================

``RX_STEP`` 64 converges. With the receiver skew the error rms settles at
10.7 after three to four linear passes, and at 128 after two, but with no
receiver impairment the taps wander, and the error rms grows with every
linear pass, faster at larger steps. Each update comes from one symbol's
error, and only eight come in a pass, so gradient noise limits how far the
stage settles. At 255 the wander overtakes the gain after the second pass. Separate
runs of 12 linear passes at 255 without receiver impairment left gain
imbalances of up to 6 % and a large common rotation in the receiver-side
taps.

``RX_STEP`` 64 is the recommended value, with ``RX_PASSES`` 2 to 4. It keeps
the wander small and leaves the transmitter estimate intact at
2 pi / 512 (accuracy table). ``RX_STEP`` 128 with ``RX_PASSES`` 2 suits a
receiver skew above about 0.1 symbol.

Receiver skew against carrier offset and polarization rotation (separation)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row runs two bursts with the same settings: one with the receiver skew
of the receiver study alone (a quarter sample, 128 / 128 in ``SKEW`` units)
and one with the transmitter impairments alone. Every run has four full
passes after the ``RX_PASSES`` linear ones and starts at carrier phase 0.
Where the polarization is rotated, the starting taps are loaded with the
inverse rotation, as in the taps study.

The receiver's part of the snapshot turns with twice the carrier phase, and
the transmitter's does not (phase table below). "Leaked SKEW" is what the
receiver skew alone makes the engine report, and "leaked RSLOPE" is the
slope of the real part of its response, as the specification's section
"Operating range of the receiver-side stage" defines it. At another carrier
phase the leaked ``SKEW`` is a projection of this pair, so its length, "any
phase", is the largest leak at any phase. "Transmitter error" is the largest
error of ``SKEW`` in a single transmitter-only run.

The bound is an eighth of the receiver skew, 16 units (0.49 ps), on "any
phase" and on the transmitter error alike. For the receiver skew of the
accuracy study (0.05 symbol) an eighth is 0.20 ps, within the 0.36 ps worst
transmitter-skew error that the accuracy study reads with the stage on at
2 pi / 2048, provided the leak scales with the skew, which this study did
not check. The leak is a bias, so it is judged on the mean of the seeds. The
last column says whether a row meets the bound.

==========  ===================  =============  =============  =============  ===========  =========  =================  =========
carrier     RX_PASSES / RX_STEP  leaked SKEW    leaked RSLOPE  any phase      leaked GAIN  error rms  transmitter error  within 16
==========  ===================  =============  =============  =============  ===========  =========  =================  =========
static      0 / 0                131.5 / 131.2  0.0 / -1.8     131.5 / 131.3  -138 / -134  8.2        1.6                no
static      2 / 64               97.8 / 84.2    2.8 / -3.5     97.8 / 84.3    -347 / -40   8.3        34.4               no
static      2 / 128              75.8 / 57.5    3.8 / -8.5     75.8 / 58.1    -435 / 138   8.3        49.4               no
2 pi/16384  0 / 0                127.8 / 128.0  25.8 / 25.0    130.3 / 130.4  -145 / -118  8.6        1.6                no
2 pi/16384  2 / 64               88.2 / 104.8   21.5 / 21.2    90.8 / 106.9   -190 / -146  8.6        33.4               no
2 pi/16384  2 / 128              68.2 / 55.8    17.0 / 6.8     70.3 / 56.2    -656 / 261   11.0       45.4               no
2 pi/8192   0 / 0                118.2 / 118.8  49.2 / 48.2    128.1 / 128.2  -74 / -129   10.2       1.6                no
2 pi/8192   2 / 64               78.5 / 94.0    35.8 / 43.2    86.3 / 103.5   -137 / -120  9.6        32.4               no
2 pi/8192   2 / 128              64.8 / 70.2    21.8 / 20.2    68.3 / 73.1    -485 / -518  10.6       44.4               no
2 pi/4096   0 / 0                83.2 / 82.5    84.8 / 84.0    118.8 / 117.7  -48 / -81    14.7       1.6                no
2 pi/4096   2 / 64               60.2 / 62.0    61.8 / 61.0    86.3 / 87.0    74 / -115    12.8       25.4               no
2 pi/4096   2 / 128              46.0 / 42.5    47.0 / 35.8    65.8 / 55.5    32 / 1       13.1       35.4               no
3 pi/4096   0 / 0                27.0 / 30.0    101.8 / 103.2  105.3 / 107.5  10 / -64     19.4       1.6                no
3 pi/4096   2 / 64               27.5 / 33.8    69.0 / 70.2    74.3 / 77.9    51 / -96     15.9       19.0               no
3 pi/4096   2 / 128              23.2 / 33.0    47.8 / 50.8    53.1 / 60.5    1 / -12      14.3       27.0               no
2 pi/2048   0 / 0                -28.0 / -25.0  89.8 / 90.0    94.0 / 93.4    -29 / -6     23.2       2.6                no
2 pi/2048   2 / 64               -2.8 / 2.0     57.8 / 54.5    57.8 / 54.5    49 / 24      16.9       11.0               no
2 pi/2048   2 / 128              7.8 / 7.0      40.8 / 38.2    41.5 / 38.9    106 / -14    14.5       23.0               no
3 pi/2048   0 / 0                -68.0 / -50.8  17.0 / 11.2    70.1 / 52.0    -162 / -208  27.2       1.6                no
3 pi/2048   2 / 64               -31.2 / -21.2  17.2 / 16.8    35.7 / 27.1    123 / 46     20.2       6.0                no
3 pi/2048   2 / 128              -17.0 / -8.8   21.0 / 13.0    27.0 / 15.7    -180 / 112   18.2       9.0                no
2 pi/1024   0 / 0                -11.5 / -23.5  -11.5 / 1.5    16.3 / 23.5    -298 / -152  28.7       1.6                no
2 pi/1024   2 / 64               -2.2 / -1.8    -1.2 / 1.5     2.6 / 2.3      -36 / 32     20.3       2.6                yes
2 pi/1024   2 / 128              -1.0 / -5.0    -0.2 / -3.2    1.0 / 6.0      -4 / -14     17.4       3.6                yes
5 pi/2048   0 / 0                17.5 / 12.8    41.2 / 46.8    44.8 / 48.5    56 / -329    28.2       2.0                no
5 pi/2048   2 / 64               9.0 / 9.8      8.5 / 13.2     12.4 / 16.5    16 / -8      19.2       2.6                no
5 pi/2048   2 / 128              6.5 / 6.2      5.2 / 7.5      8.4 / 9.8      54 / 4       15.5       3.4                yes
3 pi/1024   0 / 0                -12.0 / -8.0   49.5 / 47.5    50.9 / 48.2    -100 / -189  28.2       2.0                no
3 pi/1024   2 / 64               -2.8 / -2.8    20.0 / 22.2    20.2 / 22.4    -48 / 30     21.6       3.4                no
3 pi/1024   2 / 128              -2.5 / -1.2    15.0 / 14.2    15.2 / 14.3    2 / 69       18.7       5.4                yes
7 pi/2048   0 / 0                -26.8 / -25.8  29.2 / 20.5    39.6 / 32.9    -176 / -124  28.5       3.0                no
7 pi/2048   2 / 64               -7.0 / -13.5   7.8 / 7.5      10.4 / 15.4    50 / 56      20.4       2.4                yes
7 pi/2048   2 / 128              -3.5 / -6.0    5.2 / 4.8      6.3 / 7.7      84 / 64      16.0       5.0                yes
2 pi/512    0 / 0                -8.8 / -16.0   3.0 / 1.0      9.2 / 16.0     -124 / -277  29.3       2.0                no
2 pi/512    2 / 64               -1.8 / -9.8    -1.8 / 3.8     2.5 / 10.4     -136 / -48   23.1       2.6                yes
2 pi/512    2 / 128              1.2 / -5.5     -0.5 / -0.2    1.3 / 5.5      -114 / 34    19.4       3.0                yes
-2 pi/1024  0 / 0                -9.0 / -5.8    -9.8 / -7.8    13.3 / 9.7     -121 / -300  28.8       2.6                yes
-2 pi/1024  2 / 64               -0.8 / -0.5    1.2 / -1.2     1.5 / 1.3      -72 / -138   19.9       2.6                yes
-2 pi/1024  2 / 128              -1.0 / -2.8    0.8 / 1.2      1.2 / 3.0      -94 / -223   18.0       2.6                yes
-2 pi/512   0 / 0                -2.0 / -10.8   5.0 / -2.0     5.4 / 10.9     -238 / 79    29.1       2.0                yes
-2 pi/512   2 / 64               -1.0 / -4.5    -0.8 / 0.8     1.2 / 4.6      -137 / 48    21.3       1.0                yes
-2 pi/512   2 / 128              -2.2 / -2.5    2.0 / 0.5      3.0 / 2.5      -52 / 64     18.5       2.6                yes
==========  ===================  =============  =============  =============  ===========  =========  =================  =========

The receiver's conjugate terms turn in the filter's frame at twice the
offset, by 1024 f over a pass, and the snapshot keeps their pass average.
The average shrinks as the offset grows, to zero at multiples of
2 pi / 1024 rad a symbol, and its projection on ``SKEW`` at phase 0 also
passes through zero at 2 pi / 2048 and 3 pi / 1024, where "any phase" stays
large (94 and 51 without the stage). Up to 2 pi / 4096 the leak at any phase
is 118 to 132 without the stage, and the stage brings it only to 56 to 107
while it takes up part of the transmitter skew as well (transmitter errors
25 to 49).

With ``RX_PASSES`` 2 and ``RX_STEP`` 128, every offset from 2 pi / 1024 to
2 pi / 512 rad a symbol, of either sign, meets the bound. The leak at any
phase is at most 15.2 (0.46 ps, at 3 pi / 1024), the transmitter error at
most 5.4, and the leaked ``GAIN`` at most 223 (1.4 %), within the 2.2 %
worst transmitter-only gain error that the accuracy study reads with the
stage on at 2 pi / 2048. ``RX_STEP`` 64 leaks up to 22.4 inside the range.
Below 2 pi / 1024 no row of the table meets the bound. Without the stage
the uncorrected skew raises the error rms to 28 or 29 and the leak at any
phase to 51.

=========  ==================  =============  ============  =============  ===========  =================  =========
carrier    rotation (degrees)  SKEW, 0 / 0    SKEW, 2 / 64  SKEW, 2 / 128  any phase    transmitter error  within 16
=========  ==================  =============  ============  =============  ===========  =================  =========
static     0                   131.5 / 131.2  97.8 / 84.2   75.8 / 57.5    75.8 / 58.1  49.4               no
static     15                  130.5 / 130.8  95.8 / 84.8   70.8 / 51.2    70.8 / 51.2  45.4               no
static     30                  130.5 / 130.5  92.0 / 82.2   68.8 / 55.8    68.8 / 55.9  33.4               no
static     45                  132.2 / 131.8  90.8 / 91.8   59.0 / 60.2    59.0 / 60.3  39.0               no
2 pi/4096  0                   83.2 / 82.5    60.2 / 62.0   46.0 / 42.5    65.8 / 55.5  35.4               no
2 pi/4096  15                  83.0 / 81.8    62.2 / 68.0   48.2 / 46.2    65.5 / 64.4  31.4               no
2 pi/4096  30                  82.0 / 82.2    60.8 / 55.0   46.8 / 35.2    62.8 / 51.6  25.4               no
2 pi/4096  45                  83.2 / 82.8    62.5 / 60.5   43.0 / 44.8    61.7 / 62.9  22.0               no
2 pi/1024  0                   -11.5 / -23.5  -2.2 / -1.8   -1.0 / -5.0    1.0 / 6.0    3.6                yes
2 pi/1024  15                  -22.5 / -29.2  -3.0 / -0.8   -1.2 / 1.0     1.8 / 2.0    3.0                yes
2 pi/1024  30                  -16.8 / -25.0  -3.2 / -3.2   -2.8 / 1.0     2.8 / 1.1    4.0                yes
2 pi/1024  45                  -15.5 / -20.5  -3.8 / -11.0  -1.2 / -3.8    2.2 / 4.1    6.6                yes
2 pi/512   0                   -8.8 / -16.0   -1.8 / -9.8   1.2 / -5.5     1.3 / 5.5    3.0                yes
2 pi/512   15                  1.2 / -22.0    -0.8 / -4.8   0.8 / -4.0     1.2 / 4.0    3.4                yes
2 pi/512   30                  -8.0 / -9.0    1.8 / -8.0    1.2 / -4.5     3.2 / 4.8    7.0                yes
2 pi/512   45                  0.5 / -11.8    3.0 / -7.2    4.0 / -5.8     4.4 / 5.8    6.0                yes
=========  ==================  =============  ============  =============  ===========  =================  =========

A polarization rotation changes neither the leak nor the range. At each
offset the leaked ``SKEW`` changes little from 0 to 45 degrees (131 to 132
on a static carrier and 82 to 83 at 2 pi / 4096 without the stage), and
inside the range the leak at any phase with ``RX_STEP`` 128 stays at 6.0 or
below and the transmitter error at 7.0 or below. The filter meets the
transmitter's conjugate terms per polarization sent and the receiver's per
polarization received, but a receiver skew that is the same on both
received polarizations, as here, acts as a transmitter skew under any real
rotation.

=========  ===================  =======  ============  ===========  =================  =========
carrier    RX_PASSES / RX_STEP  MU_STEP  leaked SKEW   any phase    transmitter error  within 16
=========  ===================  =======  ============  ===========  =================  =========
3 pi/4096  4 / 64               32       24.0 / 24.2   58.2 / 51.6  24.4               no
3 pi/4096  4 / 128              32       12.0 / 22.5   26.8 / 32.5  29.0               no
3 pi/4096  2 / 255              32       9.8 / 21.8    35.1 / 26.7  32.0               no
3 pi/4096  2 / 128              16       24.0 / 27.2   52.6 / 47.8  30.4               no
2 pi/2048  4 / 64               32       1.5 / 6.2     35.0 / 35.1  19.0               no
2 pi/2048  4 / 128              32       2.5 / 9.2     18.4 / 20.9  25.0               no
2 pi/2048  2 / 255              32       4.0 / 8.8     23.8 / 20.2  25.4               no
2 pi/2048  2 / 128              16       8.8 / 10.8    40.7 / 44.8  22.0               no
3 pi/2048  4 / 64               32       -16.8 / -8.8  22.8 / 15.9  8.0                no
3 pi/2048  4 / 128              32       -3.0 / -1.2   11.4 / 8.1   11.0               yes
3 pi/2048  2 / 255              32       -9.0 / -5.0   20.1 / 9.2   13.0               no
3 pi/2048  2 / 128              16       -15.0 / -7.0  26.4 / 16.1  9.0                no
=========  ===================  =======  ============  ===========  =================  =========

Other settings do not move the range down either. ``RX_PASSES`` 4 with
``RX_STEP`` 128 brings 3 pi / 2048 within the bound (11.4), but at
2 pi / 2048 and 3 pi / 4096 every setting leaks 18 to 58 at any phase or
takes 19 to 32 units of the transmitter skew. A smaller ``MU_STEP`` (16)
changes little. These settings were not run inside the range.

On a static or slow carrier one run cannot separate the two skews, but
several runs at different carrier phases can. The runs below have both
impairments, ``RX_PASSES`` 0, four passes, and ``KP`` 1 and ``KF`` 7 so that
the starts lock. The uncorrected skew keeps the error rms high even in a
locked run, so a run counts as locked when fewer than 50 of the decisions of
its last pass are wrong. The figures are means of the locked runs, and "runs
locked" counts the runs with both impairments and those with the
transmitter alone.

=========  ===============  ============  ===============  ========================  =========  ===========
carrier    phase (degrees)  SKEW          RSLOPE           RSLOPE, transmitter only  error rms  runs locked
=========  ===============  ============  ===============  ========================  =========  ===========
static     -30              127.7 / 25.0  -114.3 / -114.0  0.0 / -0.8                8.3        3 / 4 of 4
static     -20              164.0 / 59.2  -85.5 / -84.8    -0.2 / -1.0               8.2        4 / 4 of 4
static     -10              187.2 / 81.0  -44.5 / -45.0    0.2 / -1.5                8.2        4 / 4 of 4
static     0                195.2 / 88.8  0.2 / -1.8       -0.2 / -0.5               8.3        4 / 4 of 4
static     10               186.8 / 81.8  46.0 / 43.0      0.7 / -0.7                8.2        4 / 3 of 4
static     20               163.0 / 59.2  85.8 / 83.2      0.5 / -0.8                8.2        4 / 4 of 4
static     30               127.0 / 25.7  115.3 / 112.3    0.8 / -0.2                8.3        3 / 4 of 4
2 pi/4096  -30              178.5 / 72.0  -29.0 / -30.5    -0.2 / -1.0               14.8       2 / 4 of 4
2 pi/4096  -20              180.3 / 75.7  12.3 / 10.7      0.5 / -1.0                15.1       3 / 4 of 4
2 pi/4096  -10              169.0 / 64.5  53.0 / 50.8      0.2 / -1.2                14.8       4 / 4 of 4
2 pi/4096  0                145.0 / 41.2  86.2 / 84.0      0.2 / -1.0                14.9       4 / 4 of 4
2 pi/4096  10               110.0 / 6.8   109.5 / 106.8    0.5 / -1.0                14.9       4 / 4 of 4
2 pi/4096  20               69.5 / -30.0  119.2 / 117.0    0.2 / -0.8                14.7       4 / 4 of 4
2 pi/4096  30               28.3 / -72.3  114.7 / 114.7    0.8 / -1.2                14.6       3 / 4 of 4
2 pi/2048  -30                                             0.5 / -1.2                           0 / 4 of 4
2 pi/2048  -20              92.0 / 9.0    93.0 / 75.0      1.0 / -1.0                22.7       1 / 4 of 4
2 pi/2048  -10              66.0 / -22.0  102.0 / 92.0     0.7 / -0.7                22.7       1 / 3 of 4
2 pi/2048  0                44.0 / -60.0  95.0 / 94.0      0.5 / -0.8                22.7       1 / 4 of 4
2 pi/2048  10                                              0.2 / -0.8                           0 / 4 of 4
2 pi/2048  20                                              0.2 / -0.5                           0 / 4 of 4
2 pi/2048  30                                              1.2 / -0.5                           0 / 4 of 4
=========  ===============  ============  ===============  ========================  =========  ===========

The transmitter alone leaves ``RSLOPE`` within 1.5 of zero. With the
receiver skew, the points (``SKEW``, ``RSLOPE``) lie on a circle around the
transmitter skew. On a static carrier ``SKEW`` reads the transmitter skew
plus ``c cos 2 psi`` and ``RSLOPE`` reads ``c sin 2 psi``, for a receiver
skew ``c`` and a carrier phase ``psi`` (195 / 89 and 0 / -2 at 0 degrees,
127 / 26 and 115 / 112 at 30 degrees). On a slow carrier the circle is
smaller and the angle shifted. A least-squares fit of
``SKEW^2 + RSLOPE^2`` against ``SKEW`` over several runs of one seed has a
slope of twice the transmitter skew:

=========  ================  ============  =======================  ===========
carrier    phases (degrees)  seeds fitted  fitted transmitter skew  worst error
=========  ================  ============  =======================  ===========
static     all seven         4 of 4        64.6 / -43.7             4.2
static     0, 10, 20, 30     4 of 4        65.0 / -42.8             6.6
static     0 and 30          3 of 4        63.8 / -42.3             4.9
2 pi/4096  all seven         4 of 4        61.9 / -41.4             2.6
2 pi/4096  0, 10, 20, 30     4 of 4        62.3 / -41.2             3.8
2 pi/4096  0 and 30          3 of 4        62.0 / -42.3             3.5
2 pi/2048  all seven         1 of 4        63.5 / -48.7             7.7
2 pi/2048  0, 10, 20, 30     0 of 4
2 pi/2048  0 and 30          0 of 4
=========  ================  ============  =======================  ===========

Two runs 30 degrees apart give the transmitter skew within 4.9 units
(0.15 ps), and every set of runs within 6.6 (0.20 ps), on a static carrier
and at 2 pi / 4096, where a single run is up to 134 units off. At
2 pi / 2048 the uncorrected skew breaks the decisions (3 of 28 runs
locked), so the fit does not reach the range. The fit needs the carrier
phase to differ between the runs. The partition cannot set it: here the
channel set it for each run, and on a link it must come from the drift of
the carrier phase between captures. The integration notes give the
procedure.

Pass-to-pass wrap (wrap)
~~~~~~~~~~~~~~~~~~~~~~~~

Four passes at an offset of 0.01 rad a symbol. Wrong decisions are counted
against the symbols sent, after the fill symbols, as a mean over four bursts
of 1,004 decisions a pass. "Carried on" lets ``theta`` run on from the end of
the previous pass instead of rewinding it.

========================  ==============================  ============  ==========
derotation at pass start  wrong decisions, passes 0 to 3  SKEW          GAIN
========================  ==============================  ============  ==========
rewound (specified)       0 / 0 / 0 / 0                   62.2 / -41.8  788 / -436
carried on                0 / 1003 / 1004 / 1004          15.2 / -4.5   208 / 8
========================  ==============================  ============  ==========

The pass start rule keeps the decisions right, and every pass is as clean
as the first. A derotation that carries its end phase into the next pass is
off by 512 times the offset and loses lock on every later pass. With the
derotation the estimates at this offset are also right.

Starting taps under a polarization rotation (taps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fiber rotates the polarization by 30 degrees. The starting taps carry a
gain of 1 divided by the sample scale.

============  ==============  =======================  =========  =========  =============  ==========
sample scale  starting taps   wrong decisions, pass 0  last pass  error rms  SKEW           GAIN
============  ==============  =======================  =========  =========  =============  ==========
1             identity        910                      913        35.2       -13.2 / -31.8  473 / 42
1             loaded inverse  74                       73         16.5       60.2 / -43.8   806 / -446
0.75          identity        909                      900        34.7       10.2 / 15.8    814 / 1547
0.75          loaded inverse  0                        0          8.1        62.5 / -42.0   814 / -468
============  ==============  =======================  =========  =========  =============  ==========

From identity taps the 64-QAM decisions never converge under a 30 degree
rotation, and the estimates are meaningless. Loaded with the inverse, the
run converges at once. At full scale the mixed lanes reach 1.37 times the
largest level and clip in the 8-bit samples, which leaves 7 % wrong
decisions. You should load the starting taps from the converged main
equalizer and keep the sample scale low enough (0.75 here) that the mixed
lanes stay inside the 8-bit range.

Formats and step size (formats)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ======  =======  =============  =============  =========
format  SNR dB  MU_STEP  SKEW           GAIN           error rms
======  ======  =======  =============  =============  =========
QPSK    14      32       39.0 / -21.0   210 / -268     12.6
QPSK    14      96       63.2 / -40.0   494 / -842     12.5
16-QAM  22      32       64.2 / -42.0   650 / -530     11.5
16-QAM  22      96       64.2 / -42.5   682 / -614     11.8
64-QAM  32      32       62.8 / -41.5   768 / -494     8.1
64-QAM  32      96       62.8 / -40.8   780 / -470     9.0
64-QAM  32      255      51.0 / -133.2  -7516 / -7350  18.4
======  ======  =======  =============  =============  =========

The reset settings converge for 64-QAM and 16-QAM. At ``MU_STEP`` 255 the
64-QAM update is unstable. QPSK samples are small (12 LSB a level at this
sample scale), and with ``MU_STEP`` 32 most updates round to zero, so the
taps are still short of the imbalance after 8 passes. Use ``MU_STEP`` 96 or
more for QPSK. At 14 dB SNR the QPSK gain estimates are still about 2 % off.

Pulse roll-off (rolloff)
~~~~~~~~~~~~~~~~~~~~~~~~

========  ============  ==========
roll-off  SKEW          GAIN
========  ============  ==========
0.1       62.5 / -42.2  782 / -542
0.2       62.8 / -41.5  768 / -494
0.3       59.2 / -39.8  749 / -528
0.5       49.5 / -33.2  794 / -540
1         20.2 / -14.5  790 / -582
========  ============  ==========

The skew slope uses bins -3 to 3, up to 0.375 times the symbol rate. Above
``(1 - roll-off) / 2`` times the symbol rate the filter's response is shared
between a frequency and its alias one symbol rate away, so the slope is only
right for a roll-off of about 0.25 or less. At 0.5 ``SKEW`` reads 80 % of the
true skew. ``GAIN`` comes from bin 0 and does not depend on the roll-off.

Lock measure (lock)
~~~~~~~~~~~~~~~~~~~

The lock measure ``E_p`` of the specification's section "Lock measure" is
formed here from each run's trace of ``z`` and ``d`` in the last pass: the
largest of the eight 64-symbol block sums, with the fill symbols left out.
"E" in the tables is the larger of ``E_0`` and ``E_1``, the figure that
firmware compares with the threshold ``T`` = 2,048. For comparison the study
also forms the sum of the same errors over the whole pass, against 16,384,
about the same mean error size of 16 a lane. Every run has the transmitter
impairments, four passes (after the linear ones where ``RX_PASSES`` is set),
32 dB SNR, ``FREQ_INIT`` right and ``KP`` 2 / ``KF`` 8 unless the row says
otherwise. ``MU_STEP`` is 96 for QPSK, as the formats study recommends, and
32 for the other formats. Each row runs 32 seeds, eight times ``--seeds``.
To run this study alone:

.. code-block:: sh

   python3 scripts/model_study.py --jobs 8 lock

It took 5 minutes with ``--jobs 8`` on a loaded machine.

Whether a run held its lock is judged from its decisions in the last pass,
without E. Each output's decisions are compared with the symbols sent under
each of the four quarter turns and against each polarization. Each output
takes its best turn, and the polarization exchange with the fewer wrong
decisions over both outputs is kept. Noise and clipping leave wrong
decisions even in a locked run, so every burst is also run from an easy
start: carrier phase 0, ``FREQ_INIT`` right, ``KP`` 1 and ``KF`` 7, and
starting taps that undo the rotation. An output held its lock when its
wrong decisions are at most twice those of this reference run plus 5 (1 %
of its 502 decisions), and a run held its lock when both outputs did. At
32 dB the reference runs have at most 11 wrong decisions an output, and
none without a polarization rotation. They have up to 78 at the lower SNRs
and up to 92 with receiver skew.

Without pilots a quarter turn flips the signs of ``SKEW`` and ``GAIN``, so
their errors compare sizes, each output against the polarization that its
decisions found. The pilot table loads the 32 corner-point pilots of the
quarter study, and there the turned snapshot is compared directly.
"Misjudged" counts the locked runs at or over ``T`` and the unlocked runs
under ``T``. The errors are the worst ``SKEW`` and ``GAIN`` errors in LSB of
the runs under ``T`` and of those over it (the true values are 61 / -41 and
819 / -492). "Pass sum misjudged" gives the same counts for the whole-pass
sum against 16,384.

From a static carrier phase:

======  =======  ===============  ====  ======  ============  ============  =========  ==============  =============  ==================
format  KP / KF  phase (degrees)  runs  locked  E, locked     E, unlocked   misjudged  errors under T  errors over T  pass sum misjudged
======  =======  ===============  ====  ======  ============  ============  =========  ==============  =============  ==================
QPSK    2 / 8    0                32    32      456 to 717                  0 / 0      30 / 813                       0 / 0
QPSK    2 / 8    10               32    32      407 to 672                  0 / 0      21 / 663                       0 / 0
QPSK    2 / 8    20               32    32      531 to 642                  0 / 0      18 / 651                       0 / 0
QPSK    2 / 8    30               32    32      745 to 848                  0 / 0      18 / 669                       0 / 0
QPSK    2 / 8    40               32    32      940 to 1073                 0 / 0      18 / 775                       0 / 0
QPSK    2 / 8    45               32    31      1226 to 1552  1831          0 / 1      48 / 813                       0 / 1
QPSK    1 / 7    0                32    32      300 to 740                  0 / 0      32 / 809                       0 / 0
QPSK    1 / 7    10               32    32      941 to 1046                 0 / 0      16 / 601                       0 / 0
QPSK    1 / 7    20               32    32      1111 to 1216                0 / 0      14 / 412                       0 / 0
QPSK    1 / 7    30               32    32      1172 to 1481                0 / 0      19 / 735                       0 / 0
QPSK    1 / 7    40               32    32      1390 to 1550                0 / 0      18 / 793                       0 / 0
QPSK    1 / 7    45               32    32      380 to 1360                 0 / 0      21 / 759                       0 / 0
16-QAM  2 / 8    0                32    32      475 to 627                  0 / 0      6 / 372                        0 / 0
16-QAM  2 / 8    10               32    32      482 to 775                  0 / 0      7 / 348                        0 / 0
16-QAM  2 / 8    20               32    8       538 to 1776   4005 to 4341  0 / 0      10 / 272        59 / 2763      0 / 0
16-QAM  2 / 8    30               32    2       961 to 1330   4060 to 4434  0 / 0      8 / 240         59 / 2841      0 / 0
16-QAM  2 / 8    40               32    1       832           4099 to 4338  0 / 0      11 / 342        61 / 2935      0 / 0
16-QAM  2 / 8    45               32    2       991 to 1282   4033 to 4362  0 / 0      14 / 456        60 / 1948      0 / 0
16-QAM  1 / 7    0                32    32      474 to 605                  0 / 0      6 / 357                        0 / 0
16-QAM  1 / 7    10               32    32      452 to 552                  0 / 0      6 / 382                        0 / 0
16-QAM  1 / 7    20               32    8       472 to 1951   3991 to 4451  0 / 0      38 / 781        60 / 1900      0 / 0
16-QAM  1 / 7    30               32    6       503 to 569    3456 to 4582  0 / 0      9 / 239         58 / 2425      0 / 1
16-QAM  1 / 7    40               32    17      518 to 601    4056 to 4443  0 / 0      14 / 439        55 / 1550      0 / 0
16-QAM  1 / 7    45               32    17      505 to 987    4040 to 4351  0 / 0      22 / 785        57 / 1704      0 / 0
64-QAM  2 / 8    0                32    32      877 to 998                  0 / 0      4 / 234                        0 / 0
64-QAM  2 / 8    10               32    30      882 to 1010   4031 to 4056  0 / 0      4 / 236         58 / 1115      0 / 0
64-QAM  2 / 8    20               32    23      867 to 1975   3166 to 4627  0 / 0      4 / 259         56 / 1882      0 / 0
64-QAM  2 / 8    30               32    21      871 to 986    2252 to 4652  0 / 0      4 / 210         61 / 1985      0 / 1
64-QAM  2 / 8    40               32    3       914 to 933    3958 to 4517  0 / 0      3 / 260         56 / 4073      0 / 0
64-QAM  2 / 8    45               32    0                     3913 to 4615  0 / 0                      60 / 5726      0 / 0
64-QAM  1 / 7    0                32    32      872 to 985                  0 / 0      5 / 255                        0 / 0
64-QAM  1 / 7    10               32    28      883 to 999    4144 to 4376  0 / 0      5 / 234         54 / 1779      0 / 0
64-QAM  1 / 7    20               32    24      886 to 969    1842 to 4775  0 / 1      7 / 220         50 / 4655      0 / 1
64-QAM  1 / 7    30               32    30      883 to 1025   2621 to 4185  0 / 0      4 / 241         31 / 3752      0 / 0
64-QAM  1 / 7    40               32    19      884 to 1487   2484 to 4668  0 / 0      4 / 212         59 / 4164      0 / 0
64-QAM  1 / 7    45               32    9       884 to 1266   4011 to 4498  0 / 0      4 / 166         60 / 3745      0 / 0
======  =======  ===============  ====  ======  ============  ============  =========  ==============  =============  ==================

At an offset inside the operating range, with ``FREQ_INIT`` right or set
low:

======  =======  =========  ================  ====  ======  ============  ============  =========  ==============  =============  ==================
format  KP / KF  carrier    FREQ_INIT         runs  locked  E, locked     E, unlocked   misjudged  errors under T  errors over T  pass sum misjudged
======  =======  =========  ================  ====  ======  ============  ============  =========  ==============  =============  ==================
QPSK    2 / 8    2 pi/1024  right             32    32      334 to 384                  0 / 0      29 / 813                       0 / 0
QPSK    2 / 8    2 pi/1024  low by 2 pi/1024  32    32      3576 to 4326                32 / 0                     61 / 2498      32 / 0
QPSK    2 / 8    2 pi/1024  low by 2 pi/512   32    0                     4051 to 4307  0 / 0                      61 / 4954      0 / 0
QPSK    2 / 8    2 pi/512   right             32    32      332 to 397                  0 / 0      29 / 795                       0 / 0
QPSK    2 / 8    2 pi/512   low by 2 pi/1024  32    31      3817 to 4402  4560          31 / 0                     61 / 2404      31 / 0
QPSK    2 / 8    2 pi/512   low by 2 pi/512   32    0                     4047 to 4342  0 / 0                      61 / 5352      0 / 0
QPSK    1 / 7    2 pi/1024  right             32    32      326 to 413                  0 / 0      27 / 811                       0 / 0
QPSK    1 / 7    2 pi/1024  low by 2 pi/1024  32    32      2103 to 2379                32 / 0                     35 / 719       0 / 0
QPSK    1 / 7    2 pi/1024  low by 2 pi/512   32    0                     4098 to 4701  0 / 0                      59 / 4482      0 / 0
QPSK    1 / 7    2 pi/512   right             32    32      334 to 424                  0 / 0      29 / 805                       0 / 0
QPSK    1 / 7    2 pi/512   low by 2 pi/1024  32    32      2172 to 2367                32 / 0                     35 / 579       0 / 0
QPSK    1 / 7    2 pi/512   low by 2 pi/512   32    0                     3791 to 4664  0 / 0                      58 / 5122      0 / 0
16-QAM  2 / 8    2 pi/1024  right             32    32      472 to 531                  0 / 0      6 / 338                        0 / 0
16-QAM  2 / 8    2 pi/1024  low by 2 pi/1024  32    8       949 to 2955   4030 to 4684  3 / 0      30 / 733        58 / 2083      0 / 0
16-QAM  2 / 8    2 pi/1024  low by 2 pi/512   32    0                     4060 to 4489  0 / 0                      61 / 2585      0 / 0
16-QAM  2 / 8    2 pi/512   right             32    32      468 to 529                  0 / 0      6 / 425                        0 / 0
16-QAM  2 / 8    2 pi/512   low by 2 pi/1024  32    8       994 to 3259   3709 to 4811  5 / 0      32 / 691        58 / 2383      1 / 0
16-QAM  2 / 8    2 pi/512   low by 2 pi/512   32    0                     3983 to 4462  0 / 0                      58 / 2487      0 / 0
16-QAM  1 / 7    2 pi/1024  right             32    32      480 to 529                  0 / 0      6 / 344                        0 / 0
16-QAM  1 / 7    2 pi/1024  low by 2 pi/1024  32    32      483 to 536                  0 / 0      9 / 491                        0 / 0
16-QAM  1 / 7    2 pi/1024  low by 2 pi/512   32    0                     4126 to 4659  0 / 0                      61 / 1788      0 / 0
16-QAM  1 / 7    2 pi/512   right             32    32      468 to 546                  0 / 0      7 / 437                        0 / 0
16-QAM  1 / 7    2 pi/512   low by 2 pi/1024  32    32      474 to 556                  0 / 0      10 / 711                       0 / 0
16-QAM  1 / 7    2 pi/512   low by 2 pi/512   32    0                     4067 to 4708  0 / 0                      61 / 1881      0 / 0
64-QAM  2 / 8    2 pi/1024  right             32    32      882 to 975                  0 / 0      4 / 265                        0 / 0
64-QAM  2 / 8    2 pi/1024  low by 2 pi/1024  32    0                     4002 to 4498  0 / 0                      60 / 3692      0 / 0
64-QAM  2 / 8    2 pi/1024  low by 2 pi/512   32    0                     4065 to 4534  0 / 0                      60 / 4593      0 / 0
64-QAM  2 / 8    2 pi/512   right             32    32      888 to 1010                 0 / 0      4 / 284                        0 / 0
64-QAM  2 / 8    2 pi/512   low by 2 pi/1024  32    1       920           3998 to 4571  0 / 0      1 / 103         60 / 3944      0 / 0
64-QAM  2 / 8    2 pi/512   low by 2 pi/512   32    0                     3872 to 4468  0 / 0                      61 / 7465      0 / 0
64-QAM  1 / 7    2 pi/1024  right             32    32      881 to 976                  0 / 0      4 / 221                        0 / 0
64-QAM  1 / 7    2 pi/1024  low by 2 pi/1024  32    32      871 to 981                  0 / 0      4 / 313                        0 / 0
64-QAM  1 / 7    2 pi/1024  low by 2 pi/512   32    0                     4069 to 4708  0 / 0                      60 / 3784      0 / 0
64-QAM  1 / 7    2 pi/512   right             32    32      882 to 1005                 0 / 0      4 / 303                        0 / 0
64-QAM  1 / 7    2 pi/512   low by 2 pi/1024  32    32      888 to 1019                 0 / 0      5 / 323                        0 / 0
64-QAM  1 / 7    2 pi/512   low by 2 pi/512   32    0                     4027 to 4545  0 / 0                      61 / 6271      0 / 0
======  =======  =========  ================  ====  ======  ============  ============  =========  ==============  =============  ==================

Under a real polarization rotation at 2 pi / 512, with starting taps that
undo it ("inverse") or identity taps:

======  ==================  =============  ====  ======  ============  ============  =========  ==============  =============  ==================
format  rotation (degrees)  starting taps  runs  locked  E, locked     E, unlocked   misjudged  errors under T  errors over T  pass sum misjudged
======  ==================  =============  ====  ======  ============  ============  =========  ==============  =============  ==================
QPSK    0                   inverse        32    32      332 to 397                  0 / 0      29 / 795                       0 / 0
QPSK    15                  inverse        32    32      333 to 391                  0 / 0      30 / 771                       0 / 0
QPSK    15                  identity       32    32      668 to 773                  0 / 0      18 / 757                       0 / 0
QPSK    30                  inverse        32    32      327 to 384                  0 / 0      25 / 569                       0 / 0
QPSK    30                  identity       32    32      1212 to 1381                0 / 0      31 / 809                       0 / 0
QPSK    45                  inverse        32    32      300 to 362                  0 / 0      25 / 667                       0 / 0
QPSK    45                  identity       32    0                     1940 to 4196  0 / 3      57 / 952        59 / 3539      0 / 9
16-QAM  0                   inverse        32    32      468 to 529                  0 / 0      6 / 425                        0 / 0
16-QAM  15                  inverse        32    32      458 to 534                  0 / 0      8 / 489                        0 / 0
16-QAM  15                  identity       32    32      806 to 1005                 0 / 0      12 / 687                       0 / 0
16-QAM  30                  inverse        32    32      469 to 533                  0 / 0      10 / 509                       0 / 0
16-QAM  30                  identity       32    0                     3993 to 4552  0 / 0                      60 / 2632      0 / 0
16-QAM  45                  inverse        32    32      475 to 549                  0 / 0      9 / 461                        0 / 0
16-QAM  45                  identity       32    0                     4054 to 4561  0 / 0                      59 / 4144      0 / 0
64-QAM  0                   inverse        32    32      888 to 1010                 0 / 0      4 / 284                        0 / 0
64-QAM  15                  inverse        32    32      894 to 1066                 0 / 0      4 / 355                        0 / 0
64-QAM  15                  identity       32    0                     3878 to 4550  0 / 0                      60 / 4208      0 / 0
64-QAM  30                  inverse        32    32      932 to 1202                 0 / 0      4 / 369                        0 / 0
64-QAM  30                  identity       32    0                     3873 to 4516  0 / 0                      59 / 3598      0 / 0
64-QAM  45                  inverse        32    32      938 to 1366                 0 / 0      5 / 515                        0 / 0
64-QAM  45                  identity       32    0                     3899 to 4597  0 / 0                      60 / 3810      0 / 0
======  ==================  =============  ====  ======  ============  ============  =========  ==============  =============  ==================

From a static carrier phase with 32 pilots loaded:

======  ===============  ====  ======  ============  ============  =========  ==============  =============  ==================
format  phase (degrees)  runs  locked  E, locked     E, unlocked   misjudged  errors under T  errors over T  pass sum misjudged
======  ===============  ====  ======  ============  ============  =========  ==============  =============  ==================
QPSK    20               32    32      527 to 656                  0 / 0      20 / 609                       0 / 0
QPSK    30               32    32      753 to 840                  0 / 0      19 / 611                       0 / 0
QPSK    40               32    32      940 to 1075                 0 / 0      20 / 1079                      0 / 0
QPSK    45               32    32      1135 to 1811                0 / 0      27 / 1765                      0 / 0
16-QAM  20               32    9       534 to 2131   3910 to 4373  1 / 0      14 / 411        82 / 2519      0 / 0
16-QAM  30               32    2       895 to 1368   3955 to 4334  0 / 0      11 / 507        77 / 4546      0 / 0
16-QAM  40               32    2       996 to 1172   3904 to 4456  0 / 0      10 / 165        88 / 3658      0 / 0
16-QAM  45               32    0                     3379 to 4718  0 / 0                      113 / 3339     0 / 0
64-QAM  20               32    31      868 to 1001   4352          0 / 0      4 / 227         72 / 3457      0 / 0
64-QAM  30               32    31      878 to 1023   2563          0 / 0      4 / 235         7 / 511        0 / 0
64-QAM  40               32    1       923           3960 to 4615  0 / 0      3 / 98          105 / 5196     0 / 0
64-QAM  45               32    0                     3939 to 4754  0 / 0                      120 / 5403     0 / 0
======  ===============  ====  ======  ============  ============  =========  ==============  =============  ==================

A run that holds its lock from an easy start (phase 0 or ``FREQ_INIT``
right) reads 300 to 740 for QPSK, 458 to 627 for 16-QAM and 872 to 1,010 for
64-QAM, and 64-QAM reads up to 1,366 under a polarization rotation. A start
that the loop has to pull in raises the locked figure, for example to 1,552
for QPSK from 45 degrees and 1,975 for 64-QAM from 20 degrees. A run that
never locked (``FREQ_INIT`` low by 2 pi / 512) reads 3,791 to 4,701 for QPSK
and 3,872 to 4,708 for 16-QAM and 64-QAM.

Between these the groups overlap, so no threshold judges every run. Over
the 3,360 runs at 32 dB the locked runs reach 4,402 and the unlocked runs go
down to 1,831. At ``T`` = 2,048 the largest locked figure under ``T`` is
1,975 and the smallest unlocked figure over ``T`` is 2,078 (2,252 for 16-QAM
and 64-QAM):

=============  =====  =================  ====  ======  ==============  =================  ======================  ========================
measure        T      formats            runs  locked  largest locked  smallest unlocked  largest locked under T  smallest unlocked over T
=============  =====  =================  ====  ======  ==============  =================  ======================  ========================
block maximum  2048   all formats        3360  2163    4402            1831               1975                    2078
block maximum  2048   16-QAM and 64-QAM  2240  1205    3259            1842               1975                    2252
block maximum  2048   QPSK               1120  958     4402            1831               1811                    2078
pass sum       16384  all formats        3360  2163    19881           10674              15635                   16726
pass sum       16384  16-QAM and 64-QAM  2240  1205    16550           10674              15635                   17710
pass sum       16384  QPSK               1120  958     19881           12617              11591                   16726
=============  =====  =================  ====  ======  ==============  =================  ======================  ========================

=============  =====  ======================  ============================
measure        T      misjudged, all formats  misjudged, 16-QAM and 64-QAM
=============  =====  ======================  ============================
block maximum  1024   414 / 0                 76 / 0
block maximum  1536   147 / 0                 14 / 0
block maximum  1792   140 / 0                 12 / 0
block maximum  2048   136 / 5                 9 / 1
block maximum  2304   85 / 11                 8 / 2
block maximum  2560   67 / 17                 4 / 3
block maximum  3072   65 / 29                 2 / 7
pass sum       12288  71 / 2                  8 / 2
pass sum       16384  64 / 13                 1 / 3
pass sum       20480  0 / 30                  0 / 11
=============  =====  ======================  ============================

The runs that ``T`` = 2,048 misjudges are of four kinds:

* QPSK with ``FREQ_INIT`` low by 2 pi / 1024, whose loop had not settled
  (127 runs). A QPSK decision holds under a phase error of up to 45
  degrees, so the decisions stay right. At ``KP`` 2 / ``KF`` 8 the runs read
  3,576 to 4,402 and ``SKEW`` and ``GAIN`` are off by up to 61 and 2,498,
  and ``T`` rejects them rightly. At ``KP`` 1 / ``KF`` 7 they read 2,103 to
  2,379 in the last pass, after 1,760 to 1,998 in pass 2, and their errors
  (up to 35 / 719) are as small as those of the other locked QPSK runs, so
  ``T`` rejects 64 usable runs.
* 16-QAM runs that acquired late (9 runs, 2,131 to 3,259). They have at
  most 5 wrong decisions an output, but ``SKEW`` is off by up to 58 (band
  table), and ``T`` rejects them rightly.
* QPSK from a 45 degree start, a carrier phase or identity taps under a
  45 degree rotation (4 runs under ``T``, 1,831 to 2,031). About half of the
  decisions are wrong under every turn and exchange (up to 256 of 502), yet
  E fell pass by pass. The lanes slice cleanly but do not carry the lanes
  sent, which the slicer cannot see.
* A 64-QAM run that was still acquiring at the start of its last pass and
  locked within the first block (1,842, 10 wrong decisions). Its errors
  (7 / 52) are those of a locked run.

The estimate errors by band of E show what each threshold accepts:

=================  ============  ====  ======  ====================  ======================
formats            E             runs  locked  worst errors, locked  worst errors, unlocked
=================  ============  ====  ======  ====================  ======================
16-QAM and 64-QAM  0 to 1535     1191  1191    32 / 785
16-QAM and 64-QAM  1536 to 2047  6     5       38 / 781              7 / 52
16-QAM and 64-QAM  2048 to 2559  7     5       57 / 643              45 / 625
16-QAM and 64-QAM  2560 to 8191  1036  4       58 / 439              120 / 7465
QPSK               0 to 1535     825   825     32 / 1765
QPSK               1536 to 2047  10    6       27 / 396              57 / 952
QPSK               2048 to 2559  74    64      35 / 719              59 / 1677
QPSK               2560 to 8191  211   63      61 / 2498             61 / 5352
=================  ============  ====  ======  ====================  ======================

The block maximum catches late locks that a whole-pass sum lets through.
At 16,384 the whole-pass sum misjudged 64 locked and 13 unlocked runs. The
three unlocked 16-QAM and 64-QAM runs that it accepted are in the rows
"16-QAM, 1 / 7, 30", "64-QAM, 2 / 8, 30" and "64-QAM, 1 / 7, 20", and the
block maximum rejects the first two. It also rejects 8 of the 9 late
16-QAM locks, which the whole-pass sum accepted. Of the runs under ``T``,
those whose pass 2 was also under ``T`` have errors up to 32 / 1,270 (14 /
711 for 16-QAM and 64-QAM), and those whose pass 2 was over it up to 57 /
1,765 (38 / 785). The register keeps the last pass only, so a late lock
still costs accuracy under ``T``.

The figure of a locked run grows with the noise:

======  ======  =========================  ====  ======  ============  ============  =========  ==============  =============  ==================
format  SNR dB  start                      runs  locked  E, locked     E, unlocked   misjudged  errors under T  errors over T  pass sum misjudged
======  ======  =========================  ====  ======  ============  ============  =========  ==============  =============  ==================
QPSK    16      phase 0                    32    32      1118 to 1239                0 / 0      24 / 813                       0 / 0
QPSK    16      phase 30                   32    32      1159 to 1358                0 / 0      26 / 791                       0 / 0
QPSK    16      FREQ_INIT low by 2 pi/512  32    0                     3891 to 4211  0 / 0                      61 / 5602      0 / 0
QPSK    12      phase 0                    32    32      1704 to 1869                0 / 0      30 / 940                       0 / 0
QPSK    12      phase 30                   32    32      1718 to 1961                0 / 0      32 / 982                       0 / 0
QPSK    12      FREQ_INIT low by 2 pi/512  32    0                     3677 to 4154  0 / 0                      60 / 5920      0 / 0
QPSK    10      phase 0                    32    32      2053 to 2291                32 / 0                     39 / 1450      0 / 0
QPSK    10      phase 30                   32    32      2112 to 2348                32 / 0                     36 / 850       4 / 0
QPSK    10      FREQ_INIT low by 2 pi/512  32    0                     3640 to 4189  0 / 0                      61 / 6319      0 / 0
16-QAM  22      phase 0                    32    32      1251 to 1421                0 / 0      12 / 517                       0 / 0
16-QAM  22      phase 30                   32    1       1688          4068 to 4360  0 / 0      21 / 383        61 / 2642      0 / 0
16-QAM  22      FREQ_INIT low by 2 pi/512  32    0                     4043 to 4600  0 / 0                      61 / 1447      0 / 0
16-QAM  18      phase 0                    32    32      1921 to 2158                14 / 0     17 / 691        15 / 609       0 / 0
16-QAM  18      phase 30                   32    0                     4019 to 4430  0 / 0                      60 / 3422      0 / 0
16-QAM  18      FREQ_INIT low by 2 pi/512  32    0                     3850 to 4516  0 / 0                      61 / 2626      0 / 0
64-QAM  28      phase 0                    32    32      1341 to 1514                0 / 0      6 / 374                        0 / 0
64-QAM  28      phase 30                   32    22      1306 to 1545  2781 to 4457  0 / 0      5 / 358         59 / 3602      0 / 0
64-QAM  28      FREQ_INIT low by 2 pi/512  32    0                     4054 to 4545  0 / 0                      60 / 5909      0 / 0
64-QAM  24      phase 0                    32    32      2111 to 2383                32 / 0                     10 / 482       1 / 0
64-QAM  24      phase 30                   32    24      2099 to 2305  2475 to 4462  24 / 0                     56 / 2992      2 / 0
64-QAM  24      FREQ_INIT low by 2 pi/512  32    0                     3959 to 4480  0 / 0                      60 / 3624      0 / 0
64-QAM  20      phase 0                    32    32      3202 to 3701                32 / 0                     22 / 807       32 / 0
64-QAM  20      phase 30                   32    7       3332 to 3632  3558 to 4388  7 / 0                      61 / 3840      7 / 0
64-QAM  20      FREQ_INIT low by 2 pi/512  32    0                     3960 to 4619  0 / 0                      61 / 4131      0 / 0
======  ======  =========================  ====  ======  ============  ============  =========  ==============  =============  ==================

======  ======  =========  =============  ================  ===================  ===============  ==================  =====================
format  SNR dB  error rms  E / error rms  largest locked E  smallest unlocked E  sum / error rms  largest locked sum  smallest unlocked sum
======  ======  =========  =============  ================  ===================  ===============  ==================  =====================
QPSK    16      10.6       116            1358              3891                 813              9271                22404
QPSK    12      15.9       114            1961              3677                 813              13696               22721
QPSK    10      19.4       114            2348              3640                 813              16493               23210
16-QAM  22      11.6       114            1688              4043                 811              11512               27402
16-QAM  18      17.9       114            2158              3850                 812              15046               28302
64-QAM  28      12.5       114            1545              2781                 815              10763               16538
64-QAM  24      19.5       114            2383              2475                 815              16698               17438
64-QAM  20      29.1       117            3701              3558                 834              26183               25640
======  ======  =========  =============  ================  ===================  ===============  ==================  =====================

The largest block of a locked run is 114 to 117 times its error rms, so its
mean error size a lane (``E_p / 128``) is about 0.9 of the rms. ``T`` =
2,048 therefore stands for a locked error rms of about 18. QPSK at 12 dB
(up to 1,961), 16-QAM at 22 dB (up to 1,688) and 64-QAM at 28 dB (up to
1,545) stay under it. 16-QAM at 18 dB (1,921 to 2,158) straddles it, and
64-QAM at 24 dB (2,099 to 2,383) and QPSK at 10 dB (2,053 to 2,348) are
over it. At 24 dB the unlocked 64-QAM runs start at 2,475, and at 20 dB the
locked 64-QAM runs (3,202 to 3,701) and the unlocked ones (from 3,558)
overlap. The whole-pass sum is 811 to 834 times the error rms, so 16,384
stands for about 20: the largest block costs about 1 dB of noise margin
against the sum.

A receiver skew raises the error rms in the same way where nothing corrects
it:

======  =============  ========  ===================  ====  ======  ============  ============  =========  ==============  =============  ==================
format  rx skew        carrier   RX_PASSES / RX_STEP  runs  locked  E, locked     E, unlocked   misjudged  errors under T  errors over T  pass sum misjudged
======  =============  ========  ===================  ====  ======  ============  ============  =========  ==============  =============  ==================
QPSK    0.05 / -0.05   static    0 / 0                32    32      462 to 628                  0 / 0      21 / 753                       0 / 0
QPSK    0.05 / -0.05   static    2 / 128              32    32      418 to 542                  0 / 0      27 / 713                       0 / 0
QPSK    0.05 / -0.05   2 pi/512  0 / 0                32    32      430 to 499                  0 / 0      23 / 761                       0 / 0
QPSK    0.05 / -0.05   2 pi/512  2 / 128              32    32      440 to 491                  0 / 0      23 / 665                       0 / 0
QPSK    0.125 / 0.125  static    0 / 0                32    32      488 to 634                  0 / 0      82 / 711                       0 / 0
QPSK    0.125 / 0.125  static    2 / 128              32    32      484 to 580                  0 / 0      85 / 719                       0 / 0
QPSK    0.125 / 0.125  2 pi/512  0 / 0                32    32      755 to 848                  0 / 0      24 / 611                       0 / 0
QPSK    0.125 / 0.125  2 pi/512  2 / 128              32    32      751 to 853                  0 / 0      25 / 521                       0 / 0
16-QAM  0.05 / -0.05   static    0 / 0                32    32      499 to 622                  0 / 0      49 / 415                       0 / 0
16-QAM  0.05 / -0.05   static    2 / 128              32    32      505 to 626                  0 / 0      41 / 783                       0 / 0
16-QAM  0.05 / -0.05   2 pi/512  0 / 0                32    32      751 to 877                  0 / 0      12 / 486                       0 / 0
16-QAM  0.05 / -0.05   2 pi/512  2 / 128              32    32      669 to 853                  0 / 0      12 / 405                       0 / 0
16-QAM  0.125 / 0.125  static    0 / 0                32    32      561 to 678                  0 / 0      121 / 491                      0 / 0
16-QAM  0.125 / 0.125  static    2 / 128              32    32      564 to 690                  0 / 0      92 / 805                       0 / 0
16-QAM  0.125 / 0.125  2 pi/512  0 / 0                32    32      1536 to 1744                0 / 0      17 / 421                       0 / 0
16-QAM  0.125 / 0.125  2 pi/512  2 / 128              32    32      1248 to 1533                0 / 0      18 / 489                       0 / 0
64-QAM  0.05 / -0.05   static    0 / 0                32    32      902 to 995                  0 / 0      57 / 356                       0 / 0
64-QAM  0.05 / -0.05   static    2 / 128              32    32      905 to 1026                 0 / 0      36 / 817                       0 / 0
64-QAM  0.05 / -0.05   2 pi/512  0 / 0                32    32      1481 to 1658                0 / 0      6 / 263                        0 / 0
64-QAM  0.05 / -0.05   2 pi/512  2 / 128              32    32      1091 to 2043                0 / 0      4 / 419                        0 / 0
64-QAM  0.125 / 0.125  static    0 / 0                32    32      892 to 998                  0 / 0      137 / 307                      0 / 0
64-QAM  0.125 / 0.125  static    2 / 128              32    15      918 to 1079   2375 to 3842  0 / 0      126 / 2869      64 / 1899      0 / 0
64-QAM  0.125 / 0.125  2 pi/512  0 / 0                32    32      3279 to 4040                32 / 0                     61 / 805       32 / 0
64-QAM  0.125 / 0.125  2 pi/512  2 / 128              32    31      1855 to 3636  4084          26 / 0     3 / 315         51 / 1544      18 / 0
======  =============  ========  ===================  ====  ======  ============  ============  =========  ==============  =============  ==================

On a static carrier the main filter corrects the skew, and every locked run
stays under 1,080. At 2 pi / 512 the receiver skew of the accuracy study
(0.05 / -0.05 symbol) raises locked 64-QAM runs to 1,658 without the stage
and to 2,043 with it, just under ``T``. A quarter-sample skew at 2 pi / 512
raises them to 3,279 to 4,040 without the stage, and the stage leaves 26 of
31 locked runs over ``T``. With a quarter-sample skew, a static carrier and
``RX_PASSES`` 2, 64-QAM kept its lock in only 15 of 32 runs.

One figure a polarization is needed. Eight runs locked one output and not
the other. Four of them were 64-QAM runs that held one output at a false
lock (116 to 187 wrong decisions, E 2,484 to 2,621) while the other read
889 to 1,192. Nine runs had one E under ``T`` and the other at or over it,
and six unlocked runs would pass if firmware compared the mean of ``E_0``
and ``E_1`` with ``T``. Compare each figure with ``T``. Of the 180 unlocked
runs with pilots loaded, 101 matched every pilot (``S_0 = S_1 = U``), so
``REF_MATCH`` cannot stand in for the measure. The pilots did help the
loop: with them 64-QAM locked from 20 and 30 degrees in 31 of 32 runs, and
without them in 23 and 21.

Keep ``T`` = 2,048. It must stay under the outputs held at a false lock
(2,484 and more) and over the locked runs. At 32 dB a lower threshold only
rejects more locked 16-QAM and 64-QAM runs (12 at 1,792 and 14 at 1,536),
and a higher one starts to accept unlocked ones (three at 2,560). For
16-QAM and 64-QAM, 2,048 rejects only late locks with poor estimates and
accepts one run that locked within the first block of its last pass, with
good estimates. Its limits are the noise (a locked error rms of about 18,
64-QAM at 24 dB and below), a receiver skew that nothing removes, QPSK runs
whose loop is still settling, and QPSK runs on the wrong lanes.

What does not work
------------------

* Without pilots (``PILOT_CFG`` count 0) a quarter-turn lock still flips
  the sign of ``SKEW`` and ``GAIN``. With pilots the reference resolves it,
  but counts of ``REF_MATCH`` equal to ``U`` do not show that the loop held
  its lock, because a pilot on a corner point keeps its signs under a phase
  error of up to 45 degrees. In the lock study 101 of 180 unlocked runs with
  pilots matched every pilot.
* One run keeps receiver skew out of ``SKEW`` only at carrier offsets from
  2 pi / 1024 to 2 pi / 512 rad a symbol, with ``RX_PASSES`` 2 and
  ``RX_STEP`` 128. Up to 2 pi / 4096 one run reports up to all of the
  receiver skew, in a share set by the carrier phase, and only a fit over
  runs at different carrier phases separates the two. The partition cannot
  choose those phases. Between 2 pi / 4096 and 2 pi / 1024 nothing shown
  here separates a quarter-sample receiver skew.
* The receiver-side stage adapts slowly, never fully removes a skew of a
  quarter sample, and drifts over long linear phases.
* The loop does not pull in a ``FREQ_INIT`` error of 2 pi / 1024 rad a
  symbol at the reset ``KP`` and ``KF``. QPSK then keeps its decisions but
  not its phase. With ``KP`` 1 and ``KF`` 7 it does not pull in
  2 pi / 512.
* From a static phase of 20 degrees or more the loop locks only in some
  runs of 32: 64-QAM in 23, 21, 3 and 0 runs from 20, 30, 40 and 45 degrees
  at the reset settings and in 24, 30, 19 and 9 with ``KP`` 1 and ``KF`` 7,
  and 16-QAM in 1 to 8 at the reset settings and 6 to 17 with ``KP`` 1 and
  ``KF`` 7.
* From identity taps 64-QAM does not converge under a polarization rotation
  of 15 degrees or more, 16-QAM under 30 degrees or more and QPSK under 45
  degrees.
* The lock measure does not judge every run. It passes a run that locked
  within the first block of its last pass, and QPSK runs that settled on
  lanes that do not carry the lanes sent (1,831 to 2,031 with half of the
  decisions wrong). It rejects QPSK runs whose loop is still settling after
  a ``FREQ_INIT`` error, even where their estimates are good. A locked run
  with an error rms above about 18 reads as unlocked, from noise (64-QAM at
  24 dB and below, QPSK at 10 dB) or from a receiver skew that nothing
  removes (64-QAM with a quarter-sample skew at 2 pi / 512).

What was not run
----------------

Apart from the lock study, the study covers one SNR a format. It runs real
polarization rotations only, no chromatic dispersion or polarization-mode
dispersion, and a transmitter skew up to 0.06 symbol. The separation study ran one receiver skew, the same on
both polarizations, from a carrier phase of 0 except in its phase table. It
did not run offsets above 2 pi / 512, a receiver skew that differs between
the polarizations, or the phase fit under a polarization rotation. The runs
of 12 linear passes quoted for the receiver-side drift and the format runs
with ``KP`` 1 and ``KF`` 7 were made apart from the study script, which does
not repeat them. The lock study ran four passes after the linear ones, so it
does not show whether runs that acquired late settle in longer runs. It ran
the lower SNRs and the receiver skew from a few starts only, pilots only in
its static-phase table, and no receiver skew together with a polarization
rotation. It forms E from the trace of ``z`` and ``d``, not from the
model's register, and it does not run quarter-turn slips that the loop
recovers within a block. The RTL comparison itself runs in the testbench
and is not part of these figures.
