Loop design
===========

The loop updates once per set, that is once per 80 MHz cycle (T = 12.5 ns). We model it in
samples of timing error. Let ``d`` be the transmitter's boundary time minus the NCO's, and
take the phase detector output as a measure of ``d`` with unit gain, which holds because the
detector divides by the weights present. From the update rules of the NCO, with ``e`` the
error of set ``n - 11`` and ``m`` the boundaries per set:

  ``d[n+1] = d[n] - K1 e - m (P[n] - P_tx)``, ``P[n+1] = P[n] + K2 e + R[n]``,
  ``R[n+1] = R[n] + K3 e``

The three gains follow from the register mantissas and the shifts of the formats. The error
has 12 fractional bits and ``B`` and ``P`` have 27, so

  ``K1 = PHASE_GAIN * 2^(12 - PHASE_SHIFT - 27)``,
  ``K2 = FREQ_GAIN * 2^(12 - FREQ_SHIFT - 27)``,
  ``K3 = RAMP_GAIN * 2^(12 - RAMP_SHIFT - RAMP_TO_P_SHIFT - 27)``.

The frequency and ramp paths reach ``B`` only through ``m P``, so their gains on the timing
error are ``m K2`` and ``m K3`` with ``m = 16 / P``. That is 4 at 320 MBd and 1 at 80 MBd.

Loop delay
----------

The loop holds LOOP_DELAY = 12 sets: seven in the lane array up to the residual in samples,
two in the phase detector and three from the loop update to the broadcast. The error of set
``n`` enters ``B`` of set ``n + 12``, ``P`` of set ``n + 12`` (so ``B`` of ``n + 13``) and
``R`` of set ``n + 12`` (so ``P`` of ``n + 13`` and ``B`` of ``n + 14``). The open loop is
therefore

  ``L(z) = z^-11 (K1 / (z - 1) + m K2 / (z - 1)^2 + m K3 / (z - 1)^3)``.

The ``1 / (z - 1)`` is the NCO's own accumulation of ``B``. Against a continuous integrator
it adds half a set, so the phase path carries 11.5 sets (144 ns) of delay. At a 726 kHz
crossover that costs 38 degrees. The crossing-to-NCO latency of 14 to 16 cycles also holds
the two conditioning cycles, which lie outside the loop. All margins below are computed on
the unit circle from ``L(z)`` as written, so nothing is approximated away.

Choosing the gains
------------------

Triangular down-spread of peak-to-peak depth ``D`` at ``fm`` moves the transmitter's phase
by odd harmonics of ``2 D baud / (pi^3 k^3 fm)`` UI. At 0.5%, 40 kHz and 320 MBd the
fundamental is 2.6 UI. The tracking error is each harmonic scaled by ``|1 / (1 + L)|``,
and at these frequencies the type 3 loop leaves an error close to ``s^3 / (m K3)``. So the
target mostly sets ``K3``, and ``K3`` is limited by the phase margin that the delay leaves.

We set ``K1 = w``, ``m K2 = 0.25 w^2`` and ``m K3 = 0.055 w^3`` with
``w = 2 pi 750 kHz T = 0.0589``. This puts the two zeros at 176 kHz with a damping of 0.53.
We scanned ``w`` over crossovers of 400 kHz to 1 MHz, the ``w^2`` factor from 0.1 to 1.2 and
the ``w^3`` factor from 0.005 to 0.2. Of the stable shapes, this one has the lowest
jitter-transfer peaking that keeps the linear TIE at 40 kHz below 0.014 UI with the gain 20%
low, which leaves 30% of the target for what the linear model leaves out. A design with a
600 kHz crossover and the same shape gives 0.017 UI at nominal gain but 0.022 UI with the
gain 20% low, so the crossover must sit above about 630 kHz. We use 726 kHz. The crossover
falls to 573 kHz with the gain 20% low.

The shape was chosen when the loop held 11 sets. The twelfth set, which the lane array
needs since the crossing search moved into the lanes, costs 3 degrees of phase margin at
the crossover and raises the nominal peaking from 3.5 to 4.0 dB, while the TIE moves by
less than 0.0002 UI. We repeated the scan at 12 sets. Among the shapes that meet the same TIE
rule, this one is within 0.02 dB of the lowest nominal peaking, and none has less peaking
at both gains. The shapes that peak less with the gain 20% low peak at 4.3 dB or more at
nominal gain and have at most 36.5 degrees of phase margin there. So the gains stay as they
were. Note that the linear TIE at 40 kHz with the gain 20% low is now 0.0140 UI, exactly at
the rule's limit.

Register values
---------------

The host scales the frequency and ramp mantissas with ``P / 16``, because their effect on
``B`` grows with ``m``. It also divides all three by the chance that a set of random PAM4
holds a transition, ``c = 1 - 4^-m``, because a set without crossings leaves the phase and
frequency paths idle (``c`` = 0.996 at 320 MBd and 0.75 at 80 MBd). With
``P = 1.28 GS/s / baud``:

  ``PHASE_GAIN = round(0.05891 / (c 2^-15))``,
  ``FREQ_GAIN = round(8.674e-4 (P / 16) / (c 2^-25))``,
  ``RAMP_GAIN = round(1.1242e-5 (P / 16) / (c 2^-31))``.

``lawu.loop_design.register_values`` returns the same numbers. The reset values are those
for 320 MBd. For data with more transitions than random PAM4 (the clock pattern has one at
every boundary) ``c`` is higher than assumed, and the loop runs up to a third fast at
80 MBd. At 1.33 times the nominal gain the phase margin falls to 28 degrees with 7.4 dB of
peaking, and the loop stays stable up to about 2.17 times.

========  ==========  =========  =========
Baud      PHASE_GAIN  FREQ_GAIN  RAMP_GAIN
========  ==========  =========  =========
320 MBd   1938        7305       6059
160 MBd   2059        15524      12875
80 MBd    2574        38809      32187
========  ==========  =========  =========

The shifts keep their values, and every mantissa fits its 16 bits down to 80 MBd (38809 at
most). The ramp integrator reaches about 2.7e6 of its 2^31 range at 80 MBd with 0.5% spread
at 40 kHz.

Results
-------

The figures come from the runs named here. ``python3 -m lawu.loop_design``, run in ``model/``,
evaluates the linear model at the rounded register values, and it also gives the
acquisition time and the phase swings after a restart that Loop and NCO quotes.
``python3 model/tie_run.py --transfer --out runs/tie/results.json`` runs the bit-exact data
path on generated PAM4 (ISI, noise, random jitter and lane offsets) and measures the TIE and
the jitter transfer.
The TIE columns are the folded RMS from the bit-exact run, with the linear prediction in
brackets.

.. list-table::
   :header-rows: 1

   * - Loop gain
     - Crossover
     - Phase margin
     - Bandwidth (-3 dB)
     - Peaking
     - TIE at 25 kHz
     - TIE at 33 kHz
     - TIE at 40 kHz
   * - nominal
     - 726 kHz
     - 37.2 deg
     - 1.78 MHz
     - 3.95 dB
     - 0.0065 (0.0053) UI
     - 0.0080 (0.0080) UI
     - 0.0114 (0.0107) UI
   * - 20% low
     - 573 kHz
     - 40.6 deg
     - 1.42 MHz
     - 4.63 dB
     - 0.0078 (0.0069) UI
     - 0.0104 (0.0105) UI
     - 0.0145 (0.0140) UI

These are at 320 MBd and 0.5% down-spread. The target is 0.02 UI. At 80 MBd the same loop
gives at most 0.0039 UI, because the timing error in samples is the same and the UI is four
times longer.

The jitter transfer peaks at 805 kHz (3.95 dB) at nominal gain and at 263 kHz (4.63 dB) with
the gain 20% low. At nominal gain it stays within 0.4 dB of its peak from 300 to 800 kHz,
because the smaller phase margin lifts the response near the crossover. The table gives it
as measured on the bit-exact loop with a 0.05 UI modulation. Every point agrees with the
linear model within 0.1 dB, so an RTL jitter-transfer case can be checked against these
values directly.

==========  ==================  ==================
Frequency   Nominal gain        20% low
==========  ==================  ==================
50 kHz      0.0 dB              0.0 dB
200 kHz     2.9 dB              3.8 dB
300 kHz     3.7 dB              4.5 dB
400 kHz     3.7 dB              4.0 dB
600 kHz     3.8 dB              3.1 dB
800 kHz     3.9 dB              2.0 dB
1.2 MHz     2.5 dB              -1.0 dB
1.8 MHz     -3.3 dB             -6.3 dB
3 MHz       -11.5 dB            -13.5 dB
==========  ==================  ==================

The register values keep the per-set gains of the design at every baud rate, so the transfer
should not depend on the rate. ``python3 model/transfer_run.py`` measures it in the same way
on the bit-exact loop at 320, 160 and 80 MBd with each rate's own register values, averaging
four seeds of 40,000 sets per point. The linear model peaks at 3.95 dB (805 kHz) and 4.63 dB
(263 kHz) at all three rates. The table gives the highest measured point, so with the gain
20% low it lands on 300 kHz, where the model gives 4.51 dB.

========  ==================  ==================
Baud      Nominal gain        20% low
========  ==================  ==================
320 MBd   3.98 dB at 800 kHz  4.48 dB at 300 kHz
160 MBd   3.95 dB at 800 kHz  4.48 dB at 300 kHz
80 MBd    3.89 dB at 700 kHz  4.50 dB at 300 kHz
========  ==================  ==================

Every point below 2 MHz is within 0.13 dB of the model. At 80 MBd the 3 MHz points lie up
to 0.44 dB high, because 0.05 UI at 3 MHz needs a 2.9% swing of the transmitter's frequency
there and the loop is no longer small-signal. With 0.02 UI they agree within 0.12 dB. A
bit-exact peak more than 0.3 dB from the model at 160 or 80 MBd fails the model tests.

Level tracker and class weights
-------------------------------

LEVEL_SHIFT stays at 6, a step of 1/64 per claimed sample. A lane sees a flat run in about
a quarter of the sets at 320 MBd, so a lane offset settles in a few thousand cycles and the
noise on a level is about a tenth of the sample noise. An update reaches the decisions and
crossing levels LEVEL_LAG (6) sets later. That is small against the 440 to 990 sets that a
level takes to make 63% of a step, and after a step of every lane offset by up to 10 codes,
lags of 4 and 6 decide the same symbols and move no class mean residual by more than
0.0001 UI (runs/level_lag).

CLASS_WEIGHT keeps its reset values, 8 for the transitions between 0 and 3 and between 1
and 2, and 4 for the rest. Because the detector divides by the weight present, the weights
only shape the detector's noise, and at this bandwidth that noise is small against the
tracking error. In a 20-period run of the 40 kHz case at nominal gain, weights by swing,
weights by the inverse of each class's residual variance and equal weights all gave the same
folded TIE and moved the unfolded TIE by at most 0.0004 UI. The residual spread per class ranges from
0.029 UI (0 to 3 and back) to 0.065 UI (0 to 1 and 3 to 2) with the runs' ISI. The static
offset of 0.016 UI that the ISI leaves is the same in every modulation phase and is not a
tracking error.
