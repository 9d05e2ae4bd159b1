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
them. ``Config.from_registers(CONFIG, STEP, FREQ_INIT)`` decodes them, and
``Partition(taps, rx_taps).run(samples, config)`` runs the passes. The
partition object keeps its taps, receiver-side taps and history between
runs, as the hardware does. Every run starts its carrier loop afresh from
``theta = 0``, ``phi = 0`` and ``f = FREQ_INIT``. ``engine.transform(slot)``
gives the engine's results for one history slot. With ``trace=True`` the run
also returns ``phi``, ``theta``, ``f``, the errors and the rotated outputs of
every symbol.

From the repository root:

.. code-block:: sh

   python3 scripts/gen_cases.py              # write tests/cases
   python3 scripts/gen_cases.py --check      # recompute every case and compare
   PYTHONPATH=model python3 -m anadyr.run tests/cases/tx_static
   python3 -m pytest tests/model             # unit tests
   python3 scripts/model_study.py            # accuracy study, about 4.5 minutes

The study uses two worker processes. Set ``--jobs 1`` to run it on one core.

Results of a run
----------------

=======================  =====================================================
result                   definition
=======================  =====================================================
history words            word ``16 slot + k`` of every slot that the run wrote;
                         pass ``p`` writes slot ``p mod 4``, and slots the run
                         did not reach keep their old contents
main taps                the taps that the last symbol of the last pass used
                         (``W_511``), which ``TAP_ADDR`` reads after the run
receiver-side taps       the 40 ``RX_TAP`` values after the run
``PHASE``, ``FREQ``      the residual phase ``phi`` and the frequency ``f``
                         after the last symbol of the last pass
engine results           ``SKEW_X``, ``GAIN_X``, ``SKEW_Y``, ``GAIN_Y``,
                         ``RESP_X`` and ``RESP_Y`` from the last slot written,
                         slot ``(P - 1) mod 4``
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
defaults (four seeds a row, two worker processes, about 4 minutes). The name
in brackets after each heading runs that table alone, for example
``python3 scripts/model_study.py accuracy``. Unless a row says otherwise,
the burst is 64-QAM at 32 dB SNR and a sample scale of 0.75, and the run has
8 passes at the reset settings (``KP`` 2, ``KF`` 8, ``MU_STEP`` 32,
``RX_PASSES`` 0). ``FREQ_INIT`` holds the true offset. The transmitter has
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
every offset up to 2 pi / 512 rad a symbol (15.6 MHz at 32 Gbaud). The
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

Keep ``RX_PASSES`` at 0. Use ``RX_PASSES`` 2 with ``RX_STEP`` 64 only when
the offset is at least 2 pi / 512 rad a symbol and receiver impairments
raise the error rms. The two receiver studies below show how the step was
chosen.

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

========  ===============  ============  ==========
carrier   phase (degrees)  SKEW          GAIN
========  ===============  ============  ==========
static    0                62.8 / -41.5  768 / -494
static    90               -62.0 / 40.5  -882 / 523
static    180              61.2 / -42.2  840 / -504
static    270              -62.2 / 42.8  -764 / 484
2 pi/512  0                62.2 / -42.0  846 / -470
2 pi/512  90               -62.2 / 41.5  -849 / 461
2 pi/512  180              62.8 / -41.8  785 / -513
2 pi/512  270              -62.0 / 41.5  -812 / 513
========  ===============  ============  ==========

The loop locks to the nearest quarter turn, so after a quarter-turn start
the decisions take I for Q. Both ``SKEW`` and ``GAIN`` then change sign, with
their size intact, on a static carrier and at 2 pi / 512 alike. A half turn
leaves them as they are. The specification has no quadrant resolution, so
firmware must resolve the quadrant (for example from a known gain sign or a
pilot) before it uses the signs.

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

What does not work
------------------

* A quarter-turn lock flips the sign of ``SKEW`` and ``GAIN``. Nothing in the
  partition or the engine resolves the quadrant.
* On a static carrier, and up to about 2 pi / 8192 rad a symbol, receiver
  skew is reported as transmitter skew, and receiver-side adaptation cannot
  separate the two.
* The receiver-side stage adapts slowly, never fully removes a skew of a
  quarter sample, and drifts over long linear phases.
* The loop does not pull in a ``FREQ_INIT`` error of 2 pi / 1024 rad a
  symbol at the reset ``KP`` and ``KF``, and locks from a static phase of 20
  degrees or more only in some runs.
* 64-QAM from identity taps does not converge under a 30 degree
  polarization rotation.

What was not run
----------------

The study covers one SNR a format, real polarization rotations only, no
chromatic dispersion or polarization-mode dispersion, and a transmitter skew
up to 0.06 symbol. The runs of 12 linear passes quoted for the
receiver-side drift and the format runs with ``KP`` 1 and ``KF`` 7 were made
apart from the study script, which does not repeat them. The RTL
comparison itself runs in the testbench and is not part of these figures.
