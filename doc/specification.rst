=========================
Specification of lawu-cdr
=========================

lawu-cdr takes an 8-bit ADC at 1.28 GS/s and recovers the clock that a PAM4 receiver would
recover from the same signal under down-spread clocking. The ADC sends 32 LVDS pairs at 320
Mb/s with a forwarded 160 MHz DDR clock and a frame pair. The fabric sees 16 samples in
every 80 MHz cycle, so at four samples per UI (320 MBd) a cycle holds at most four UI
boundaries, and the design is built around four boundary slots per cycle.

The capture trains the pairs and delivers the 16 samples of a cycle in time order.
Conditioning can replace them with a table, then removes each lane's offset and gain. The
NCO predicts the UI boundaries of each cycle and broadcasts them to 16 sample lanes, which
decide symbols, classify transitions and time each crossing against the prediction. The
phase detector forms one weighted, normalised error per cycle, and a third-order loop steers
the NCO with it. The NCO's boundary positions are the recovered clock. They are recorded
with the decided symbols into SDRAM, and residuals against them are histogrammed per class.
An SSC profile estimator folds the loop's UI length over successive modulation periods.

Around this path sit the front-end functions of the reference ADC front end (LOFAR2 ADC
input and timing design, ASTRON): a 64-bit block sequence number, capture buffers that start
at a sync, the table generator and per-lane sums. A 16-bit synchronous FIFO bridge carries
register access and readout. The device is the LFE5U-85F-8BG381C (83,640 LUT4, 208 EBR, 156
MULT18X18D, 205 user I/O).

Units and state
===============

==============  ==============================  ==========================================================  ==========
Unit            Clock                           Function                                                    State
==============  ==============================  ==========================================================  ==========
adc_capture     ECLK 160, clk_sample,           IDDRX2F and DELAYF per pair, pair training, deskew,         built
                clk_capture_right, clk_reg      far-side FIFO and cycle alignment, clock-loss monitor
conditioning    clk_sample                      table generator, offset and gain, mean and power sums       built
lane_array      clk_sample                      levels, decisions, classes, crossing search, residuals      built
phase_detector  clk_sample                      class weights and normalised error                          built
loop_nco        clk_sample                      third-order loop, NCO, boundary broadcast                   built
ssc_profile     clk_sample                      period detection, folded profiles, depth, rate and shape    built
lock_detector   clk_sample, clk_reg             window statistic, lock state, clock-loss gating             built
residual_hist   clk_sample                      12 classes x 4 banks, gated acquisition, readout            built
bsn_source      clk_sample                      64-bit BSN per block, programmable sync                     built
snapshot        clk_sample, clk_reg             32K-sample capture buffers that start at a sync             built
record          clk_sample, clk_sdram           record packer, BSN monitor, record FIFO, SDRAM controller   built
ring record     clk_sample, clk_sdram           ring mode, triggers and ring descriptor of the record       planned
host_bridge     clk_usb, clk_reg                FIFO bridge, command decoder, register bus                  built
readout         clk_sdram, clk_usb              streaming SDRAM readout                                     built
flash_port      clk_reg                         SPI access to the configuration flash                       built
==============  ==============================  ==========================================================  ==========

All fixed-point formats, constants and registers live in one table, from which the
SystemVerilog package, the Python model's formats and the register map are generated. This
document names formats (``nco_b``, ``resid_ui`` and so on) and constants (LOOP_DELAY) rather
than repeating their widths.

Capture
=======

Pair ``p`` carries bit ``p mod 8`` of the samples of sub-bus ``p / 8``. Sample ``n`` of the
ADC stream goes to sub-bus ``n mod 4`` at bit time ``floor(n / 4)``, so each pair carries
four bits per cycle, one per sample. Pairs 0 to 15 (sub-buses 0 and 1) enter on the left
side, pairs 16 to 31 (sub-buses 2 and 3) on the right. The frame pair reads 1100 in each
cycle, and the forwarded clock has its edges in the middle of the bits.

Each side has an ECLKSYNCB and a CLKDIVF. The forwarded clock enters a left PCLK pin and
reaches the right edge clocks through ECLKBRIDGECS. The left CLKDIVF gives clk_sample, the
right one clk_capture_right, and the right side's words reach clk_sample through the
far-side FIFO. The two 80 MHz clocks have the same frequency and a phase that changes with
each restart of the dividers.

Training
--------

Training uses three output patterns of the ADC, selected through its register 0x0D over the
ADC control SPI.

=======  ==========  ==============================================  ====================================
Value    Pattern     Code of sample ``n``                            Used for
=======  ==========  ==============================================  ====================================
0x01     deskew      0x55 when ``floor(n / 4)`` is even, else 0xAA    DELAYF tap sweep, every bit toggles
0x02     marker      0xFF when ``n mod 128 < 16``, else 0x00          bit slip and whole-word offset
0x03     ramp        ``n mod 256``                                    cycle alignment of the two sides
0x00     normal      ADC data                                        operation
=======  ==========  ==============================================  ====================================

A run restarts both sides' dividers, sweeps all DELAYF taps with the deskew pattern and
centres each pair in its eye, aligns each pair's bit slip and whole word on the marker, and
checks all 32 pairs together. A pair one word early takes its one-word delay, which covers
two pairs of a side trained a whole word apart across the end of the tap range. With the
ramp the cross-side step then sets the far-side FIFO's read offset so that both halves of an
output cycle come from the same ADC cycle, and verifies it. Only then does the ADC return to
normal data and the output become valid. The ramp repeats after 16 cycles, which covers all
offsets the FIFO can take.

A run starts on CONTROL.train_start, and with CONTROL.auto_retrain set (its reset value)
also after a return of the ADC clock and after a reset of clk_sample, clk_capture_right or
clk_reg, all of which restart the far-side FIFO. The output stays invalid until the run has
completed, so the cycle alignment always precedes valid data, and each run writes the
pattern register at its start and restores normal data at its end. The steps, their
durations and the outcomes of requests that meet are in ADC capture, included below.

Conditioning
============

Conditioning applies the table override, then offset and gain, exactly as in Main path
(Conditioning). Its output (``cond_sample`` format) leaves COND_LATENCY cycles after the
capture output register.

The table generator holds 1,024 ADC codes (TABLE). When TABLE_CONTROL.enable is set, sample
``i`` of the ``j``-th enabled cycle is ``TABLE[(16 j + i) mod 1024]`` and the cycle is valid
whatever the capture says. Because every cycle reads 16 consecutive entries that start at a
multiple of 16, entry ``16 j + i`` always belongs to lane ``i``. The table is therefore held
as eight blocks of 64 x 16, each serving two lanes on one port, which leaves the other port
of each block to the host. Each block's word passes through a register beside the block
before the source select, because the block's clock-to-output alone takes 4.26 ns. The
block is therefore read two cycles ahead, from the pointer two cycles on, and the register
block supplies the enable that the next cycle will have for that purpose. A host write in the
cycle of the register is merged into it, so a write is still seen from the next cycle on.

The mean and power sums run over SUM_INTERVAL x 64 cycles. The mean_sum and power_sum
formats are wide enough for the longest interval. At 65,535 x 64 = 4,194,240 samples per
lane, the mean sum reaches at most 512 x 4,194,240 = 2,147,450,880, which is 32,768 below
2^31, and the power sum at most 2^18 x 4,194,240 = 1.1 x 10^12, well inside its 48 bits.

Lanes and slots
===============

Sample ``i`` of a cycle belongs to lane ``i``. Each lane tracks the four levels of its
samples (``level`` format), updated from samples that lie inside a symbol whose neighbour
has the same level, so all lanes train even when the symbol grid stands still at exactly
four samples per UI. Each set's boundaries arrive as ``bnd_pos``, ``half_p`` and ``inv_p``.
For each kept boundary ``k`` the lane array decides the symbols either side, forms the class
(0 to 11) and searches all sample intervals between the two symbol centres for the crossing.
It interpolates the crossing time with a reciprocal table (``recip_entry``, RECIP_DEPTH
entries) and gives the residual in samples (``resid_s``) and in UI (``resid_ui``). All of
this is bit-exact to Main path (Lanes and slots).

The crossing search and the interpolation run in the lanes, where the samples and the levels
are, and the four slots only choose. Three facts make this cheap.

* The spans of one set never overlap. For consecutive kept boundaries ``b12_{k+1} - b12_k``
  is ``P >> 15`` or one more, and ``2 h12`` is ``P >> 15`` or one less, so ``p_{k+1}`` is
  ``q_k`` or ``q_k + 1``. Every window interval therefore belongs to at most one slot of the
  set, and the class it is searched for is known once that slot's symbols are.
* Lane ``l`` starts the window intervals ``l - 16``, ``l`` and ``l + 16`` that lie in -9 to
  23. Every lane but lane 7 has two of them, so each lane holds unit A for interval ``l`` and
  unit B for interval ``l - 16`` (lanes 8 to 15) or ``l + 16`` (lanes 0 to 6). Lane 7 has
  three, -9, 7 and 23, and above ``P = 16.0`` all three can lie in the spans of one set (``P
  = 16.08`` with ``B = -0.55`` gives spans [-9, 7) and [7, 24)), so lane 7 holds a third
  unit.
* ``delta`` depends on the set only through the pair of levels. Each lane forms it for its
  own window samples and all six pairs from its own level state.

Every cycle the lanes compute ``delta`` for the six pairs, and each interval unit picks the
pair and direction of its slot, takes ``delta`` of its lower sample from its own lane and of
its upper sample from the next lane, and forms the straddle bit, ``N`` and ``D``. It then
normalises ``D``, reads the reciprocal from its lane's ROM and multiplies. One 512 x 18
ROM per lane (a DP16KD) serves units A and B through its two ports, and lane 7's third unit
has a ROM of its own, so the lanes take 17 EBR and 33 multipliers. The slots take only the
straddle bits of their spans, pick the nearest straddle on each side of the predicted
interval, choose by rank and take the product of the chosen unit. They form ``r_s`` for the
detector LANE_LATENCY (7) cycles after the broadcast and ``r_ui`` one cycle later, so the
full slot outputs leave SLOT_LATENCY (8) cycles after the broadcast. Each slot's class and
crossing flag also leave one cycle before its ``r_s``, so that the detector can look up the
weights and their reciprocal sum ahead of the residuals.

The first build searched per slot. Each slot took the whole window (340 bits), the crossing
levels of all 16 lanes (1,536 bits) and the straddle vectors of every pair and direction
(396 bits), about 2,300 bits per slot per cycle, and at full size the worst path always ran
from the slots into the detector. Now about 1,000 bits cross from the lane band to the four
slots together (33 straddle bits, 896 fraction bits as four slots of 16 lanes of 14 bits, and
the 68 decision bits that the symbol centres need).

The level updates of a set are written late in the lane pipeline and the thresholds are
registered after them, so they first reach the decisions of the set LEVEL_LAG (6) sets later.

A lane can claim the same level in consecutive cycles, so the update ``v + ((t - v) >>> s)``
(with ``t`` the claimed sample in the level format plus the rounding term and ``s`` =
LEVEL_SHIFT) is a loop of one cycle through the lane's ``current`` register. The lane never
forms ``t - v``. With ``t = T 2^s + R`` and ``v = V 2^s + Q`` (``0 <= R, Q < 2^s``), the
shifted difference is ``T - V - [R < Q]``, so the new level is ``v + ~V + T + !(R < Q)``
in 16 bits. The three operands are reduced in carry-save form ahead of one adder, and the
borrow ``R < Q`` comes from a compare of the masked low bits beside the shifters. The loop
then holds the shifter, one LUT level and one carry chain instead of two carry chains around
the shifter. A SAT proof in the lane unit tests shows the step equal to the rule of Main path
(Level update) for every 16-bit level, 17-bit target and shift, and refutes a planted form
without the borrow. It covers the targets whose result wraps in 16 bits as well.

Phase detector
==============

The detector weights each crossing of a set with CLASS_WEIGHT of its class and divides the
weighted sum of residuals by the sum ``W`` of the weights present (``weight_recip`` table of
WEIGHT_RECIP_DEPTH entries). Without this division the loop gain would follow the transition
density, which is 3/4 for random PAM4 and less on long runs. The reset weights are 8 for the
four transitions whose crossing lies midway between symmetric levels (0 to 3, 3 to 0, 1 to 2
and 2 to 1) and 4 for the others. The output (``pd_error``, with ``W`` and a hold bit)
leaves PD_LATENCY cycles after the residuals of the lane array's detector outputs.

Loop and NCO
============

The NCO keeps the boundary position ``B`` (``nco_b``), the UI length ``P`` (``nco_p``) and
the ramp integrator ``R`` (``nco_r``). Every cycle it broadcasts up to four boundaries ``B +
kP`` below sample 16 and moves on by ``mP - 16``. The phase, frequency and ramp paths add
PHASE_GAIN, FREQ_GAIN and RAMP_GAIN times the error, each aligned by its shift, and the
error of set ``n`` reaches set ``n + LOOP_DELAY``.

A boundary may lie anywhere in [-1, 16). The interval before sample 0 is reached through the
previous cycle's last sample, which is why lanes look back to window sample -9. When a fifth
boundary falls inside a cycle it is deferred and opens the next set in [-1, 0). A signal
faster than a quarter of the sample rate pushes the next boundary below -1, and the NCO then
drops one UI, counts the slip in SLIP_COUNT and sets the sticky over-rate flag. ``P`` is
clamped to P_MIN and P_MAX (3.98 to 16.2 samples), which covers 80 MBd with 0.5% down-spread
(16.08) and the loop's overshoot at the top of the triangle.

While the capture output is invalid, each set is a hold entry. A hold keeps ``P`` and ``R``,
so the NCO runs on at the held frequency. From the RESTART_HOLDS-th (256th) hold entry in a
row on, each hold entry restarts the loop instead. ``P`` then takes P_INIT + (P_INIT >> 9) +
(P_INIT >> 11), 0.244% above P_INIT and so the middle of a 0.5% down-spread, and ``R``
takes 0, neither of them clamped, while ``B`` runs on. The first LOOP_DELAY - 1 updates of a
run are holds and restart the loop as well, so set 0 runs at P_INIT and the acquisition
starts from the same ``P`` as after a long hold. A clock stop never resets the loop to
B_INIT. Its retrain keeps the capture output invalid for about 16,800 sets, so the returning
data always meet a restarted ``P`` and ``R``.

After a restart the ramp path waits. The first ACQUIRE_UPDATES (256) updates whose entry is
not a hold leave ``R`` at 0, so the loop acquires as a second-order loop, and from the next
one on it is the third-order loop of Loop design. Holds shorter than RESTART_HOLDS in between
neither count nor start the count again.

The NCO can also slip at the nominal rate while the loop holds or acquires. For example, an
NCO held at ``P`` = 3.9997 moves ``B`` down by 0.0012 samples per set, and so does one that
acquires from P_INIT = 3.9900, whose restart value is 3.9997. Once ``B`` lies below 0.0012
it defers a boundary in every set and walks on towards -1, and it slips in the hold or at a
correction while the loop acquires. Such slips drop the UI and are counted, but they do not
set the over-rate flag. A slip sets the flag only when the entry of its own update and those
of the OVER_RATE_GRACE updates before it were not holds (Main path, Over-rate slip). The first LOOP_DELAY - 1 updates of a run are holds, so the grace covers
the acquisition after LOOP_CONTROL.run is set as well as the one after a hold. A transmitter
that is really too fast keeps slipping after the grace, and its first slip after it sets the
flag. At 100 ppm fast the slips come 2,500 sets apart, so the grace hides at most one of
them after each hold. Hold entries come only from invalid capture data, so in ordinary
operation the grace starts again only after a run start or a clock return.

A restart leaves up to half a UI of phase error, a frequency error of at most 0.258% (the
transmitter at the bottom of the spread) and a ramp error of at most the steepest slope of the
profile, that of a sine at 40 kHz (3.1e-5 samples per set at 320 MBd). Had the hold kept
``P`` and ``R``, it would leave up to the whole spread depth (0.5%) of frequency error,
because ``P`` stays where the profile stood at the stop while the transmitter moves on along
it, and twice the steepest slope. A hold shorter than RESTART_HOLDS keeps them, because in
255 sets the transmitter's UI moves by at most 0.2%, so the held values are still the better
start.

The detector is linear only near the boundary. With the gains at 0 and the NCO held at a
fixed offset from the transmitter, the mean error follows the offset within 0.02 UI, with a
spread below 0.1 UI, up to 0.25 UI either side on random PAM4 with the ISI of the TIE run and
0.31 UI on a repeated pattern with fast edges at 320 MBd, and up to 0.28 and 0.38 UI at
80 MBd (``model/detector_run.py``). Further out the samples that decide the symbols either side
of a boundary fall inside the transition, so the mean error falls back towards 0 while its
spread grows to 0.4 UI, and at half a UI the detector wraps to the neighbouring boundary. In
the linear loop the restart's frequency and ramp errors alone swing the phase by 0.21 UI
(0.235 UI with the gain 20% low) at 320 MBd. So from a start phase beyond about 0.1 UI, with
the frequency error carrying it the same way, the phase leaves the detector's linear range
before the loop has pulled in, and it can pass the wrap. The third-order loop does not always recover
from that. Its ramp integrator sums the biased error of those sets and of every slipped cycle,
and while a bias lasts the ramp path's effect on the phase grows with the cube of the time.
The pull back then overshoots, the phase leaves the range again, and ``P`` runs to P_MIN or
P_MAX. A
repeated 256-symbol pattern at exactly P_INIT's rate did so from 52 of 16,384 start points
(B_INIT over a UI in steps of 1/64 sample at each of the 64 run starts of the pattern), with
``P`` beyond 4.6 samples after 2,560 sets, and so did the returns after 11 of 511 hold lengths
of a retrain (``model/acquire_run.py``, run on the loop without the ramp wait).

The second-order loop that acquires has no such state. With ``R`` at 0 it has ``K1 = w`` and
``m K2 = 0.25 w^2``, so its damping is 1.0, and a stretch of biased error moves ``P`` only by
``K2`` times its sum, which the phase path pulls back without overshoot once the phase is in
range again. It follows the steepest slope of the spread with a lag of 0.036 UI (0.045 UI with
the gain 20% low) at 320 MBd, well inside the linear range, and the ramp path takes the lag up
after ACQUIRE_UPDATES updates, starting from ``R`` = 0 with the phase locked. The bit-exact
model acquires from every start phase that we scanned (``model/acquire_run.py``), at 320 and
80 MBd, at nominal gain and 20% low, with and without down-spread, at the run start and
after every hold length of a retrain.

OVER_RATE_GRACE must cover the acquisition, and a power of two lets the top bit of an 11-bit
counter arm the flag. We stepped start phases across the whole UI, both extreme frequency
errors of a restart and both signs of the steepest slope into the linear loop with the
detector's wrap at the register values for 320 and 80 MBd (``lawu.loop_design.acquisition``).
The error stays below 0.01 UI of the nearest boundary from 374 updates after the first one
that is not a hold at nominal gain, and from 504 updates with the gain 20% low, both at
320 MBd (288 and 307 at 80 MBd). The bit-exact model settles later on random PAM4 with ISI,
in up to 706 updates at 320 MBd and 951 at 80 MBd, because the lanes' levels settle as well
(``model/acquire_run.py``). OVER_RATE_GRACE is 1,024 updates (12.8 us), which covers both.

The gains, their derivation and the TIE and jitter-transfer predictions are in the loop
design document, included below.

SSC profile estimator
=====================

The estimator learns the spread profile from what the loop did. Each set gives it the UI
length that the NCO held and the error that the NCO applied. It finds the modulation period
from the UI length, folds successive periods into 1,024 bins, and after PROFILE_PERIODS
accepted periods freezes the bins and scans them for the depth, the period and the tracking
error. Two buffers alternate, so the host reads one while the other fills.

Inputs
------

Set ``n`` stands at the estimator's input in the cycle in which loop_nco gives ``bnd_run``
high and ``bnd_tag = n mod 2^16``. In that cycle

* ``P_n`` is ``nco_p``, the UI length of set ``n``,
* ``hold_n`` is ``holding``, set when the update from set ``n`` to ``n + 1`` kept ``P`` or
  restarted it,
* ``e_n`` is the error that this update applied. It is the ``pd_error`` of the phase
  detector entry of set ``n + 1 - LOOP_DELAY``, which the detector gave two cycles earlier
  (the cycle in which loop_nco read it). ``e_n`` is 0 when that entry is a hold entry, has
  ``W = 0``, has another tag or is absent.

The estimator is active while ``bnd_run`` and PROFILE_CONTROL.enable are both set. Each
time it becomes active, its state starts afresh as below and the accumulating buffer is
cleared. Sets that arrive while it is inactive are ignored.

In the Python model, ``lawu.profile.loop_inputs`` forms ``(P_n, e_n, hold_n)`` from a run of
the data path and ``lawu.profile.run`` gives the frozen buffers and their results.

Deviation and centre
--------------------

The deviation of set ``n`` is ``d_n = sat20((P_n - C) >>> 8)``, signed, in units of 256
``nco_p`` LSB. The centre ``C`` (``nco_p`` format) is ``P`` of the first active set. The
active sets are counted in blocks of 2^PROFILE_CENTER_SHIFT (65,536). At the last set of
each block, ``C' = C + ((S >>> 16) << 8)`` (modulo 2^32) with ``S`` the sum of the block's
``d_n``. The set after it still uses ``C``, and ``C'`` applies from the set after that. So
the centre is the mean UI length of the previous block. A block is 20 to 33 modulation
periods at 25 to 40 kHz and not a whole number of them, which leaves the centre up to about
2% of the depth away from the true mean.

Period detection
----------------

The deviation is smoothed before the crossings are found, because the loop's ``P`` carries
noise of 3% to 5% of a 0.1% depth per set at 320 MBd and about 19% at 80 MBd. With ``F``
starting at 0,

  ``F <- F + d_n - (F >>> 8)``, ``f_n = F >>> 8``

which is a first-order low-pass of 2^PROFILE_FILTER_SHIFT (256) sets. With ``H`` =
PROFILE_HYST bits 18:0, set ``n`` is a rising crossing when ``f_n > H`` and the last of the
earlier sets with ``|f| > H`` had ``f < -H``. Since ``P`` is the UI length, a rising
crossing is the fall of the transmitter frequency. ``H`` should lie above four times the
smoothed noise and below half the smoothed peak, which is about 0.6 of the profile's own
peak at 40 kHz. The reset value, 1024, suits 80 MBd. At 320 MBd the host writes 256, which
is what the model runs use.

The period ``T_k`` ends at crossing ``k``. It is the number of sets from crossing ``k - 1``
to crossing ``k`` (the first crossing after activation ends none). It fits when
PROFILE_PERIOD_MIN <= ``T_k`` <= PROFILE_PERIOD_MAX (1,024 to 65,535 sets, that is 1.2 to
78 kHz). The count stops at 65,536, which does not fit. A period is accepted when ``T_k``
fits, ``T_{k-1}`` fitted, and ``|T_k - T_{k-1}| <= T_{k-1} >> 4``. The window of 1/16 lets
80 MBd at 0.1% through, where single periods spread by up to 60 sets.

Folding
-------

A crossing that ends an accepted period locks the estimator, and the sets from that crossing
on are folded. A crossing that ends a period that is not accepted unlocks it, clears the
accumulating buffer and sets the buffer's period count to 0. PROFILE_STATUS.locked shows
the state.

While locked, the crossing set has phase ``a = 0``, and every later set adds the increment
``I = floor(2^32 / T_{k-1})`` of the period before the one just ended, with ``a`` held at
2^32 - 1 once it would pass it. The older period is used so that the sequential divider has a
whole period for each increment. The bin of a set is ``j = a >> 22``. The first set of each
bin within a period (the crossing set for bin 0) adds ``d_n`` and ``e_n`` to bin ``j`` of
the accumulating buffer and increments its count, unless ``hold_n`` is set or the count has
reached PROFILE_COUNT_MAX (255). So a bin takes at most one sample per period, a bin is
skipped when its period runs short, and the last bin keeps only its first set when the
period runs long. The end bins therefore hold a few samples fewer than PROFILE_PERIODS.

At the crossing that ends a folded accepted period, the buffer's period count ``N``
increments (up to 255) and ``T_k`` is added to its period sum. When ``N`` reaches
PROFILE_PERIODS (bits 7:0, 0 counting as 1) and the other buffer is free, that crossing
freezes the buffer, the other one becomes the accumulating buffer with ``N = 0``, and the
crossing set is folded into bin 0 of the new buffer. When the other buffer is not free, the
same buffer goes on accumulating and the check is repeated at every accepted crossing.

Buffers
-------

Each buffer holds two 36-bit words per bin, 1,024 x 72 bits in four block RAMs, eight in
all.

==========  =====  ======================================================
Word        Bits   Content
==========  =====  ======================================================
frequency   27:0   signed sum of ``d_n``
\           35:28  count of samples
residual    35:0   signed sum of ``e_n``
==========  =====  ======================================================

A frozen buffer stays frozen until the host releases it by writing 1 to PROFILE_STATUS.ready.
It is then cleared in 1,024 cycles (PROFILE_STATUS.clearing) and becomes free. A release
while ready is clear does nothing. After a reset of clk_sample both buffers are cleared,
buffer 0 accumulates first, and buffer 1 is free.

Results
-------

When a buffer freezes, a scan reads its 1,024 bins and forms each bin's mean as
``(sum * RECIP_COUNT[count]) >>> 16`` with ``RECIP_COUNT[c] = round(2^16 / c)`` (half up).
Empty bins are left out of the results. PROFILE_STATUS.ready is set when the scan is done,
1,041 cycles after the freezing crossing set stood at the ports, and the result registers
change only then.

=======================  ========================================================================
Register                 Result
=======================  ========================================================================
PROFILE_PERIOD           ``floor(256 * sum of T / N)`` over the buffer's accepted periods
PROFILE_CENTER           ``C`` at the freezing crossing
PROFILE_DEPTH            largest minus smallest bin mean of ``d``
PROFILE_EXTREMES         lowest bins holding the largest (max_bin) and smallest (min_bin) mean ``d``
PROFILE_RESIDUAL_POWER   ``(sum over bins of mean_e^2) >> 10``, saturated to 32 bits
PROFILE_RESIDUAL_PEAK    largest ``|mean_e|``
=======================  ========================================================================

The relative depth is ``PROFILE_DEPTH * 256 / PROFILE_CENTER`` and the modulation rate is
80 MHz x 256 / PROFILE_PERIOD. For example, 0.5% down-spread at 320 MBd moves ``P`` from
4.0 to 4.0201 samples, a depth of 0.0201 x 2^27 / 256 = 10,538. The mean ``e`` of a bin
is the phase error, in ``pd_error`` LSB, that the loop left at that point of the profile.
Since ``e_n`` belongs to set ``n + 1 - LOOP_DELAY``, the residual profile lags the frequency
profile by 11 sets, about four bins at 40 kHz. With every bin filled,
``sqrt(PROFILE_RESIDUAL_POWER)`` is its RMS over the period, static offset included.

Reading a buffer
----------------

PROFILE_ADDR selects the word (bit 10, 0 for frequency) and the bin (bits 9:0). A read of
PROFILE_DATA_LOW returns bits 31:0 of that word of the frozen buffer and latches bits 35:32,
which the next read of PROFILE_DATA_HIGH returns. That read also steps PROFILE_ADDR by one,
wrapping from 0x7FF to 0, so 2,048 pairs of reads from PROFILE_ADDR = 0 give the frequency
words of bins 0 to 1023 and then the residual words. While ready is clear,
PROFILE_DATA_LOW reads and latches zero.

===================  ================  ===================================================
Request              State             Outcome
===================  ================  ===================================================
release (ready = 1)  ready             the frozen buffer is cleared and becomes free
release (ready = 1)  not ready         ignored
data read            not ready         zero
enable cleared       any               folding stops, the buffers and results stay
enable set           inactive before   state starts afresh, the accumulating buffer clears
===================  ================  ===================================================

A request is decoded one cycle after its strobe. A write and any read but one of
PROFILE_DATA_LOW are answered two cycles after the strobe, a read of PROFILE_DATA_LOW four
cycles after it. A write takes effect in the clock edge that ends the answer cycle, and the
address step of a PROFILE_DATA_HIGH read and the latch of bits 35:32 by a PROFILE_DATA_LOW
read one edge later, because the sample register block answers a read one cycle after the
unit (Interface, Register ports of the units). PROFILE_PERIODS keeps bits 7:0, PROFILE_HYST bits 18:0 and PROFILE_ADDR
bits 10:0, and the other bits read as zero.
PROFILE_STATUS.clearing is set while the buffer that is not accumulating is being cleared,
after a release or a reset. A reset of clk_sample returns every register to its reset
value and clears both buffers in 1,024 cycles, during which ready stays clear.

The release takes effect in the edge that ends its answer cycle, two cycles after its
strobe. With one set per cycle, a release is taken when the set at the ports in the cycle of
its strobe lies 1,039 or more sets after the freezing crossing, and the released buffer is
free for a crossing 1,024 or more sets after that set. In the Python model, the ``releases``
argument of ``lawu.profile.run`` gives each release as the set at the ports in the cycle of
its strobe, and the model applies these two figures.

Ports
-----

===============  =====  ===========  =======================================================
Port             Dir    Width        Function
===============  =====  ===========  =======================================================
clk              in     1            clk_sample
rst_n            in     1            clk_sample reset, asserted asynchronously
reg_strobe       in     1            register request of the sample register block
reg_cancel       in     1            the request in progress is dropped unapplied
reg_write        in     1            the request is a write
reg_address      in     16           register address, 0x1230 to 0x123C hit
reg_wdata        in     32           write data
reg_hit          out    1            the address is in 0x1230 to 0x123C, combinational
reg_ready        out    1            one-cycle answer to a request that hit
reg_rdata        out    32           read data with reg_ready, zero in every other cycle
bnd_run          in     1            loop_nco's set is valid
bnd_tag          in     16           set number modulo 2^16
nco_p            in     32           ``P_n``
holding          in     1            ``hold_n``
pd_strobe        in     1            phase detector entry present
pd_tag           in     16           set number of the entry
pd_hold          in     1            hold entry
pd_weight        in     6            ``W``
pd_error         in     18           ``pd_error``
===============  =====  ===========  =======================================================

Figures and tolerances
----------------------

The figures scatter for three reasons. The loop's own ``P`` does not follow the
transmitter's UI length exactly. ``P`` carries noise that the averaging over ``N`` =
PROFILE_PERIODS periods reduces. And 1,024 bins sample the profile at discrete points. We
take ``D`` as the true depth in units of ``d``, ``P_nom s / (1 - s) / 256`` for a spread
``s``, and ``T`` as the true period in sets.

``P`` is the loop's frequency without the phase path, so it follows the transmitter with
``(L - L1) / (1 + L)``, where ``L`` is the open loop of Loop design and ``L1`` its phase
path alone. Applied harmonic by harmonic to the reference shapes, this gives the ratio
``rho`` of the tracked to the true depth and the shape misfit ``s_track`` of the tracked
profile. Both are the same at every baud rate, since the gains scale with it.

======  =========================  ==========================
SSC     triangle rho, s_track      sine rho, s_track
======  =========================  ==========================
25 kHz  1.045, 1.3%                1.020, 0.1%
33 kHz  1.059, 1.8%                1.035, 0.0%
40 kHz  1.071, 2.3%                1.052, 0.1%
======  =========================  ==========================

The noise of ``P`` per set, ``sigma``, stays below 128 ``d`` units at 320 MBd and below 1,800
at 80 MBd. The spread of single periods, ``sigma_T``, stays below 16 sets at 320 MBd and 80
sets at 80 MBd. Both bounds hold with margin in every model run (measured 58 to 101 and
1,519 to 1,629, 0.6 to 10 and 3.6 to 58). The tolerances are then

* depth: ``|PROFILE_DEPTH / (rho D) - 1| <= 4 / 1024 + 6 sigma / (sqrt(N) rho D)``. A corner
  can fall between bin starts, which costs up to two bins of slope at each end, and each
  extreme can be raised by up to three standard deviations of its bin mean.
* rate: ``|PROFILE_PERIOD / 256 - T| <= (3 sigma_T + 1) / N`` sets, since the mean period
  is the span of ``N`` periods divided by ``N`` and only its two end crossings scatter.
* shape: the host divides each bin's sums by its count, fits the reference shape to the
  means with an offset, a scale and the best circular shift, and takes the RMS misfit over
  the fitted peak-to-peak. It must be at most
  ``s_track + 2 sigma / (sqrt(N) D) + 1 / 1024``.

For ``N`` = 16 at 320 MBd that allows 2.1% of depth and 0.15% of rate at 0.5% and 40 kHz,
and 9% of depth at 0.1%. A triangle and a sine of the same depth misfit each other by 3.5%
to 4.3%, so at 0.5% and 320 MBd one buffer tells them apart. At 0.1% it cannot, because
the noise term alone allows 3%.

The residual words have a noise floor of about 0.0065 UI RMS per bin at 320 MBd with ``N``
= 16, and their RMS over the bins, mean removed, must stay below the 0.02 UI TIE target.
The model runs give 0.0063 to 0.0147 UI at 320 MBd.

A profile at 320 MBd whose spread moves the symbols by a whole number of samples per
modulation period (0.1% at 40 kHz slides 16 samples) locks the detector's sampling-phase
error to the modulation, and the shape misfit then exceeds its tolerance. The run record
shows it.

Residual histograms
===================

The histograms show how the crossings of each class lie around the recovered clock. Every
crossing of a valid set inside a gate adds one to a bin of its class, in the bank of its
slot. With ``r`` the crossing's ``resid_ui`` the bin is

  bin = clamp((r >>> 5) + 256, 0, 511)

so the 512 bins are 1/512 UI wide and cover -0.5 to +0.5 UI, and residuals beyond either end
count in the end bins. For example ``r = 100`` (+0.006 UI) goes to bin 259 and ``r = -3000``
(-0.183 UI) to bin 162. A crossing is slot ``k`` of a set with set_strobe, set_ok and
``slot_cross[k]`` high and a class below 12, and it goes to bank ``k`` of its class. There
are 12 x 4 banks, each one 512 x 36 memory in pseudo dual-port mode with both ports in
clk_sample. A bin holds a 36-bit count that stops at 2^36 - 1. A bin hit in every set
saturates after 859 s, which a gate of the longest length (2^32 - 1 blocks, 3,436 s) can
reach. The Python model's ``hist`` module gives the bank counts of a gate and the sums that
the host reads, and the testbench compares them bin by bin.

Each slot has one read-modify-write pipeline across its 12 banks. An update is read from
every bank of the slot at its bin, of which only its own class's bank returns data, counted
two cycles later and written one cycle after that. The word read for an update misses the
writes of the three updates of the same slot that came just before it, so the count uses
the newest of those that hit the same class and bin instead. A clock-like pattern (0 and 3
alternating), which hits one bin of a class in every set, therefore counts exactly.

Ports
-----

===============  =====  ===========  ==========================================================
Port             Dir    Width        Function
===============  =====  ===========  ==========================================================
clk              in     1            clk_sample
rst_n            in     1            clk_sample reset, asserted asynchronously
reg_strobe       in     1            register request of the sample register block
reg_cancel       in     1            the request in progress is dropped unapplied
reg_write        in     1            the request is a write
reg_address      in     16           register address, 0x1220 to 0x1229 hit
reg_wdata        in     32           write data
reg_hit          out    1            the address is in 0x1220 to 0x1229, combinational
reg_ready        out    1            one-cycle answer to a request that hit
reg_rdata        out    32           read data with reg_ready, zero in every other cycle
set_strobe       in     1            the lane array's slot outputs hold a set
set_ok           in     1            the set is valid
slot_cross       in     4            slot ``k`` holds a timed crossing
slot_class       in     4 x 4        class of slot ``k``
slot_resid_ui    in     4 x 16       ``resid_ui`` of slot ``k``
set_block_start  in     1            the set is the first of a block
set_sync         in     1            the set is the first of a block that carries a sync
set_bsn          in     64           BSN of the set's block
===============  =====  ===========  ==========================================================

The slot inputs come from the lane array and the block inputs from the BSN source, all for
the same set in the same cycle. A write is answered one cycle after its strobe, a read of
HIST_COUNT_LOW while not busy five cycles after it, and any other read one cycle after it. A
write takes effect in the clock edge that ends the answer cycle, and the address step of a
HIST_COUNT_HIGH or PDJ_COUNT read and the latch of the high bits by a HIST_COUNT_LOW or
PDJ_SUM read one edge later, because the sample register block answers a read one cycle
after the unit (Interface, Register ports of the units).

Gates
-----

Acquisition runs over gates. A write of HIST_CONTROL with arm set, while the unit is idle,
arms it. The gate then starts with the first set that has set_sync high at the ports in the
cycle after the write's strobe (its answer cycle) or later. The BSN of that set goes to HIST_FIRST_BSN and
HIST_LAST_BSN, and HIST_BLOCKS is taken at that point, a value of 0 counting as 1. The gate
holds every set up to, and not including, the set with the HIST_BLOCKS-th set_block_start
after its first set. Each set_block_start inside the gate copies set_bsn into HIST_LAST_BSN,
so after the gate the two registers give its first and last block. Blocks are counted
from set_block_start alone, whatever set_strobe and set_ok say, so invalid sets take their
share of the gate and add nothing. At the end of the gate HIST_STATUS.done is set, and busy clears six cycles later,
once the last update has been written. With one set per cycle and regular blocks a gate of
``N`` blocks holds exactly CYCLES_PER_BLOCK x ``N`` sets (64 ``N``), the first being the sync
set.

A gate adds to the counts that the banks already hold, so gates without a clear in between
accumulate, and done stays set.

Readout and clear
-----------------

Between gates the banks are frozen. HIST_ADDR selects a class (bits 12:9) and a bin (bits
8:0). A read of HIST_COUNT_LOW returns bits 31:0 of the sum of the four banks at that class
and bin and latches bits 37:32, which the next read of HIST_COUNT_HIGH returns. That read
also steps HIST_ADDR by one, wrapping from 0x1FFF to 0. So after writing HIST_ADDR = 0, 6,144
pairs of reads (HIST_COUNT_LOW, then HIST_COUNT_HIGH) give every class from bin 0 to 511, in
order. Classes 12 to 15 read zero.

A write of HIST_CONTROL with clear set, while the unit is idle, writes zero to every bin of
all 48 banks in 512 cycles and clears done. Busy stays set for another six cycles. A clear
leaves HIST_FIRST_BSN and HIST_LAST_BSN as they are.

While the unit is armed, in a gate, clearing or within the six cycles after either, it is
busy. A read of HIST_COUNT_LOW or HIST_COUNT_HIGH then returns zero, HIST_COUNT_LOW latches
zero, and a read of HIST_COUNT_HIGH still steps HIST_ADDR. The other registers read as at
any time. The banks have no free read cycle while a gate runs, because under a clock-like
pattern every bank of the classes concerned does a read-modify-write in every cycle.

===========================  =====================  =====================================================
Request                      State                  Outcome
===========================  =====================  =====================================================
arm                          idle                   armed, the gate starts at the next sync
arm                          busy                   ignored
clear                        idle                   the banks are cleared in 512 cycles and done clears
clear                        busy                   ignored, a gate in progress runs to its end
arm and clear in one write   idle                   the clear runs and the arm is ignored
HIST_BLOCKS write            armed                  applies to that gate if its answer cycle is no later than the sync
HIST_BLOCKS write            in a gate              the gate keeps its length, the value applies to the next
count read                   busy                   zero
===========================  =====================  =====================================================

An armed unit waits for a sync as long as it takes. If the BSN source is not enabled no sync
comes, and only a reset of clk_sample leaves that state.

A reset of clk_sample returns every register to its reset value, so done is clear and both
BSN registers are zero, and the unit starts a clear as soon as the reset ends. For the 518
cycles of that clear it is busy and counts read zero, so counts from before the reset never
appear, whatever the memories held. A gate in progress at the reset is lost. A stop of the
ADC clock stops clk_sample and with it the gate, which goes on when the clock returns.

Block sequence number and sync
==============================

The BSN source counts blocks of CYCLES_PER_BLOCK conditioned cycles (1,024 samples). When
BSN_CONTROL.enable is set, the next conditioned cycle starts a block numbered BSN_INIT, and
the BSN grows by one with each block after that. A sync marks the first block and every
BSN_SYNC_PERIOD-th block after it. BSN and sync travel with the data, so that each unit
aligns them to the cycle or set it processes and a sync marks the same samples in the
snapshot, the histograms and the record. The block of set ``n`` is the block of conditioned
cycle ``n``.

The source counts clk_sample cycles whether the data are valid or not. It stops with the
clock, so after an ADC clock stop the BSN no longer counts time, and the host enables the
source again with a new BSN_INIT when it needs that. The BSN of the block of the
slip that set the over-rate flag is kept in OVER_RATE_BSN.

Snapshot
========

The snapshot holds 2,048 consecutive cycles (32K samples, 32 blocks) of the codes at the
conditioning input, after the table override. Sample ``i`` of every cycle goes to the
memory of lane ``i``, a 2K x 9 block RAM (one DP16KD) addressed by the cycle, with the code
in bits 7:0 and even parity in bit 8, so every stored word has an even number of ones. The
memories are written in clk_sample and read in clk_reg, and the two sides never use them at
the same time: the host arms the snapshot, the fill starts at the next sync, and the host
reads only after the end of the fill has come back to clk_reg as the done flag.

Ports
-----

============  =====  ========  ===============================================================
Port          Dir    Width     Function
============  =====  ========  ===============================================================
clk_sample    in     1         sample clock, write side
rst_sample_n  in     1         clk_sample reset, asserted asynchronously
clk_reg       in     1         register clock, read side
rst_reg_n     in     1         clk_reg reset, asserted asynchronously
strobe        in     1         register request, as for the register file
write         in     1         the request is a write
address       in     16        register address, 0x0040 to 0x0046 hit
wdata         in     32        write data
wait_request  out    1         always low, every request is answered at once
hit           out    1         registered on the strobe, the address was 0x0040 to 0x0046
rdata         out    32        registered on the strobe, zero for writes
source_code   in     16 x 8    codes after the table override, one cycle ahead of
                               ``cond_sample``
source_valid  in     1         the cycle of ``source_code`` is valid, one cycle ahead of
                               ``cond_valid``
cond_sync     in     1         the BSN source's sync at the conditioning output
cond_bsn      in     64        the BSN source's block number at the conditioning output
============  =====  ========  ===============================================================

The conditioning unit gives ``source_code`` and ``source_valid`` one cycle before its output
register. The snapshot registers them once, so that the codes of a cycle stand beside the
``cond_sync`` and ``cond_bsn`` of the same cycle. The codes stored are therefore those that
``cond_sample`` is computed from, before offset and gain.

Fill
----

A write of SNAPSHOT_CONTROL with bit 0 set, while the snapshot is not armed, starts a new
snapshot. From the cycle after its strobe, done, invalid, parity_error, SNAPSHOT_PARITY_ADDR
and both BSN registers read zero and armed reads one. The arm then crosses to clk_sample,
which takes one clk_reg cycle to leave and at most four clk_sample cycles to arrive. The
fill starts with the first cycle that has ``cond_sync`` high at the ports after the arm has
arrived. A sync in a cycle that begins 80 ns or more after the clk_reg edge that takes the
strobe is therefore always taken, and one in a cycle that begins less than 40 ns after it
never is. In between either can happen.

The sync cycle is written at address 0 of every lane memory, and the next 2,047 cycles at
addresses 1 to 2,047, whatever ``source_valid`` says. The fill keeps ``cond_bsn`` of the
sync cycle and whether any of the 2,048 cycles had ``source_valid`` low. When the last cycle
has been written, the end crosses back to clk_reg. Done then rises, armed falls, and the
kept BSN and invalid flag appear in SNAPSHOT_BSN_LOW, SNAPSHOT_BSN_HIGH and
SNAPSHOT_STATUS.invalid, all in the same clk_reg cycle and within 150 ns of the last cycle
at the ports. For example, with BSN_SYNC_PERIOD = 1 and the source started at BSN 0x100,
an arm 10 us after the start gives block 0x10D, which begins at 10.4 us, and done follows
2,048 cycles (25.6 us) after that.

An armed snapshot waits for a sync as long as it takes. While the BSN source is not enabled
no sync comes, and only a reset of clk_sample or clk_reg leaves that state.

Reading
-------

SNAPSHOT_ADDR is a word index of 13 bits. Word ``w`` holds samples ``4 (w mod 4)`` to
``4 (w mod 4) + 3`` of cycle ``w / 4``, the lowest sample in bits 7:0, so the 8,192 words
from 0 give the whole snapshot in sample order. Each read of SNAPSHOT_DATA returns the word
at SNAPSHOT_ADDR and adds one to SNAPSHOT_ADDR, from 8,191 back to 0. A write of
SNAPSHOT_ADDR sets it from bits 12:0. For example, after writing SNAPSHOT_ADDR = 401, a read
of SNAPSHOT_DATA returns samples 4 to 7 of cycle 100 and leaves SNAPSHOT_ADDR at 402.

Every read of SNAPSHOT_DATA while done is set checks the parity of the four stored words
that it returns. If any of them has an odd number of ones and parity_error is clear,
parity_error is set and SNAPSHOT_PARITY_ADDR takes the word index of that read. Later errors
leave both unchanged until the next arm. The data are returned as stored, a bad word
included.

While done is clear a read of SNAPSHOT_DATA returns zero and checks nothing, but it still
steps SNAPSHOT_ADDR. Data are therefore taken from the memories only when nothing writes
them.

==========================  ============================  =====================================================
Request                     State                         Outcome
==========================  ============================  =====================================================
arm                         idle, or done                 new snapshot, done and the status clear at once
arm                         armed or filling              ignored, the fill in progress runs to its end
arm meeting the end of a    the strobe falls in the       either the arm is ignored and done rises, or the arm
fill                        cycle in which done rises     starts a new snapshot and done of the old one is
                                                          never seen, the order is free
arm                         either end of the crossing    held in clk_reg with armed set, and passed on when
                            in reset                      both ends are out of reset
SNAPSHOT_DATA read          done clear                    zero, no parity check, SNAPSHOT_ADDR steps
write to a read-only        any                           nothing changes
register
==========================  ============================  =====================================================

Resets and clock stop
---------------------

The arm and the end of the fill cross as toggles through two-flop synchronizers. Both ends
of this crossing are reset together: each of rst_sample_n and rst_reg_n is asserted at both
ends at once, and each end is released on its own clock three cycles after both resets have
ended.

===================  ==================================================================================
Reset alone          Effect
===================  ==================================================================================
clk_sample           The fill side and the clk_reg end of the crossing return to reset, so a wait for
                     a sync or a fill in progress is abandoned, and done, armed, invalid and both BSN
                     registers read zero. SNAPSHOT_ADDR, parity_error and SNAPSHOT_PARITY_ADDR are
                     clk_reg registers and keep their values. The register port stays in service
                     during the reset, and an arm written then is held as described above.
clk_reg              Every register and the fill side return to their reset values. A fill in
                     progress is abandoned.
===================  ==================================================================================

The memories keep their contents through either reset, but done is clear afterwards, so
nothing stored before a reset can be read until a new fill has ended. When the ADC clock
stops, clk_sample stops with it and a fill pauses. It goes on with the first returning
cycle, and the cycles up to the end of the retrain are captured with ``source_valid`` low
(unless the table generator is on), so the status shows invalid. A clk_sample reset requested while the clock is stopped takes
effect at once, and an arm written after it waits until the clock has returned.

Crossings
---------

=======================  ======================  =========================================================
Signal                   Direction               Structure
=======================  ======================  =========================================================
arm toggle               clk_reg to clk_sample   two-flop synchronizer
end-of-fill toggle       clk_sample to clk_reg   two-flop synchronizer
first BSN, invalid flag  clk_sample to clk_reg   held from the last cycle of the fill to the next arm,
                                                 settled one clk_sample cycle before the toggle leaves,
                                                 taken one clk_reg cycle after it arrives
lane memories            clk_sample to clk_reg   dual-clock RAM, read only while done is set
pair resets              either to both          reset synchronizer per end
=======================  ======================  =========================================================

The fabric paths of the crossing must stay within 12.5 ns. Out of context the worst routed
paths were 0.79 ns from clk_reg to clk_sample and 1.55 ns from clk_sample to clk_reg.

Test notes
----------

The memory of lane ``i`` is the unpacked array ``lane_memory[i].memory`` of the snapshot
instance, 2,048 words of 9 bits indexed by the cycle of the fill. A testbench can corrupt
one stored word by writing it through this name. For example, flipping bit 2 of
``lane_memory[5].memory[100]`` after a fill makes the read of word 401 return sample 5 of
cycle 100 with bit 2 flipped in bits 15:8, and sets parity_error with SNAPSHOT_PARITY_ADDR =
401. Words 0 to 400 read before it raise nothing.

Synthesized alone the snapshot takes 16 DP16KD, 452 LUT4, 20 CCU2C and 506 flip-flops. Out
of context it reaches 320 MHz on clk_sample and 103 MHz on clk_reg, where its worst path
runs from the memory outputs through the parity check.

Record and SDRAM controller
===========================

The record packer turns each set into a 24-bit entry (four symbols and the recorded phase,
``record_phase`` format) and packs four entries into three words, as given in the record
format document. RECORD_CONTROL.start arms it, and the record starts with the first set of
the next block that carries a sync. The slot outputs and block numbers enter through a
register, and the BSN is compared with the expected one on its way in. ``B`` and ``P`` leave
the NCO at the broadcast and are delayed by SLOT_LATENCY + 1 cycles to meet the registered
slot outputs of their set, and the slip and deferral events by one cycle less, because the
NCO counts them a cycle after the broadcast. Before the
first data word the packer sends the start BSN and the UI length of the first set as header
entries, and when the record ends it sends a trailer with the end reason and the status
words of the descriptor.

Data words pass two registers on their way to the FIFO write register. The three header
entries take the write register in the three cycles after the start set, before the first
data word reaches it. At the end the packer lets the
delay drain and then writes the nine trailer entries, one every other cycle, so that the
registered full flag of the FIFO has seen each one before the next.

The packer ends the record at the first set that meets one of the conditions below, in
order of precedence, and that set is not recorded. A stop waits for the first set of the
next block, so that a stopped record holds whole blocks.

======================================================  ===============  ======================
Condition                                               End reason       Taken at
======================================================  ===============  ======================
FIFO full when a data or header word is written         OVERFLOW         that write
FIFO write side in reset (clk_sdram was reset)          RESET            any cycle
the SDRAM writer stopped (through a synchronizer)       writer's reason  any set
set strobe low                                          RUN_CLEARED      any set
set not valid                                           INVALID          any set
block start not 64 sets after the previous one, or a    BSN_ERROR        any set
BSN other than the previous one plus one
stop, RECORD_CONTROL.stop or a readout                  STOP             first set of a block
======================================================  ===============  ======================

On OVERFLOW and RESET the words still in the delay are dropped. The BSN monitor counts, for
the step that ended the record, the missing numbers of a step beyond +1 (saturating at
65,535) or one repetition for a step of zero or less. A misplaced block start ends the record
without a count. While a readout is active (``readout_active`` through a synchronizer) a
start is ignored, an armed record returns to idle and a running record ends with STOP.

The record FIFO is one 512 x 36 memory across clk_sample and clk_sdram. An entry holds 32
bits of data (bits 31:0), the block-start bit (bit 32), its kind (bits 34:33) and, in the
first two header entries, the ring mode and clock-loss mask bits (bit 35, Event-ended record).
Header, trailer and trigger entries go to fixed descriptor words, in this order.

===========  =======  ======================================================
Kind         Entries  Descriptor words, in order
===========  =======  ======================================================
0 data       any      none, the entry goes to the data area
1 header     3        start_bsn_low, start_bsn_high, start_p
2 trailer    9        end_reason, end_phase, slip_count, defer_count,
                      slip_bsn_low, slip_bsn_high, bsn_monitor, end_bsn_low,
                      end_bsn_high
3 trigger    2        trigger_block, then the source in end_reason bits 11:8
                      (ring mode only)
===========  =======  ======================================================

The pointers cross in gray code and are converted back to binary in a register of their
own, and the memory output passes a fabric register, so a read takes two cycles. Both ends
are reset by one reset pair (``rst_record_sample_n``, ``rst_record_sdram_n``) that follows
either domain, and each end refuses transfers until it has seen the other out of reset.

SDRAM writer
------------

The SDRAM controller drives two 256 Mbit x16 devices as one 32-bit bus at 133.33 MHz with
CAS latency 3 and bursts of 8. Word address ``a`` maps to column ``a[8:0]``, bank
``a[10:9]`` and row ``a[23:11]``, so a record fills a row, then the same row in the next
bank. At most one row is open, and every row change precharges all banks.

A mover takes FIFO entries and sorts them by kind. Header entries start a record, data
entries are checked and staged in a 16-word buffer in distributed RAM, trailer entries
complete the descriptor, and trigger entries fill the trigger fields of a ring record. An entry arrives three cycles after its read. While a record is
written the mover reads ahead as long as the buffer has room for every entry on its way. At
most four entries follow the first trailer entry on their way, and they all belong to the
trailer, which is nine entries long. Header and trailer entries, and the entries dropped
after a stop of the writer's own, are read one at a time, so that no entry of the next
record is taken early. The spacing check sits in the mover. The first data word and every
48th after it must carry the block-start bit, and no other word may.

The command side takes one job at a time, in this order: a refresh, a descriptor burst, a
data burst when eight words are staged, and a readout burst. A job takes one cycle to be
chosen and one to be issued, then precharges and activates its row if that row is not open,
and runs its burst. A data burst runs straight into the next one when eight more words are
staged, the next burst stays in the row, and no other job waits. Precharges always come at
least three cycles after the last write beat, which covers tWR.

The flags that mark the issue cycle, the column cycle of a data burst and the write beats
are registers set together with the command state, so the staging count, the record counts
and the descriptor shift register take them straight from a flip-flop rather than through
the state decode. ``data_ready`` is decided from the staging count before the cycle's change.
Both forms are proved equal to the decode and to the staging adder in the record unit tests
(``tb/unit/record/test_engine_proofs.py``).

The descriptor is written at the start of a record (both halves of words 0 to 15), updated
after the last burst of every row (words 0 to 7, with the counts of words 5 and 6), and
completed at the end (both halves again). The trailer words read 0xFFFFFFFF until the
trailer has arrived. Every descriptor burst writes eight words whole, from a shift register
loaded when the job is issued, so no burst needs a mask. A record that ends inside a burst
of 8 loses the staged words of that burst, because only complete bursts are written, so word
6 counts whole bursts and word 5 whole blocks.

The writer ends a record on its own in the cases below. Except after a reset of clk_sample,
which resets the packer too, it then raises ``writer_halt`` with the reason, which the
packer takes through a synchronizer and uses as its own end reason. The reason is held while
``writer_halt`` is high, so it is read only after the halt has crossed. The writer writes
the complete bursts still staged, completes the descriptor with 0xFFFFFFFF in the trailer
words, and drops FIFO entries until the ninth trailer entry of the record has passed. It
then lowers ``writer_halt``. The packer can be armed while the halt is high, but a record
starts only at a sync after the halt has fallen.

=======================================================  ============  =====================
Condition                                                End reason    Afterwards
=======================================================  ============  =====================
a data word arrives after 16,777,200 words               FULL          drop to the trailer
a data word breaks the 48-word spacing                   SPACING       drop to the trailer
ADC clock lost (``clock_lost`` through a synchronizer)   CLOCK_LOSS    drop to the trailer
FIFO read side in reset (clk_sample was reset)           RESET         idle at once
=======================================================  ============  =====================

After power-up and after a reset of clk_sdram the controller waits 100 us (13,334 cycles)
with clock enable high and commands inhibited, precharges all banks, issues two refreshes
and sets the mode register (0x033: bursts of 8, sequential, CAS latency 3), so a bank left
open by a reset is never taken as idle. Refresh is due every 1,000 cycles (7.5 us), inside
the 7.81 us that 8,192 rows in 64 ms require, and waits at most for the job in progress. The
SDRAM keeps its contents through a reset of clk_sdram, because refresh pauses only for about
100 us.

.. table:: Assumed SDRAM timing (typical 256 Mbit x16 part at 133 MHz, CAS latency 3)

   ===================  ================  ==================
   Parameter            Assumed           Cycles at 7.5 ns
   ===================  ================  ==================
   tRCD                 20 ns             3
   tRP                  20 ns             3
   tRFC                 66 ns             9
   tWR                  15 ns             2
   tRAS (min)           44 ns             6
   tMRD                 2 cycles          2
   refresh              8,192 in 64 ms    every 1,000
   power-up wait        100 us            13,334
   ===================  ================  ==================

These figures are assumed and must be checked against the data sheet of the fitted part.

Bus share
---------

A data burst that does not follow another one costs a cycle to issue besides its eight
beats, so the record of 0.45 words per cycle keeps the bus busy for 0.45 x 9 / 8 = 51% of
the cycles before row changes and refresh. The smoke test of the record path measured 2,290
busy cycles out of 4,250 (53.9%) over a 41-block record with three row changes and five
refreshes, against the allowance of 70% of the 533 MB/s peak. The longest interval between
refreshes was 7.58 us. The FIFO held at most 6 entries and the staging buffer at most 13
words. Back-to-back bursts would bring the share to the 48% of Sizes and margins, but the
writer runs on demand, so it seldom has sixteen words waiting.

Read port
---------

The readout engine reads bursts of 8 words through a port in clk_sdram. Reads are granted
only while no record is being written. The engine raises ``readout_active`` for the whole
readout. The packer sees it through a synchronizer, stops or disarms any record and answers
with ``readout_clear`` two cycles after its last FIFO write, so that the FIFO pointer reaches
clk_sdram no later than the clear. The controller then grants reads once the mover is idle
and the FIFO is empty. It also grants them while the ADC clock is lost or clk_sample is in
reset, because the packer can't answer then.

================  =====  =====  ================================================================
Signal            Dir    Width  Function
================  =====  =====  ================================================================
readout_active    in     1      a readout is in progress, held for its whole length
read_request      in     1      a burst is wanted, held with read_address until read_grant
read_address      in     24     word address of the burst, bits 2:0 ignored
read_grant        out    1      one cycle, the request was taken
read_valid        out    1      one cycle per word, eight in a row, from 6 cycles after the grant
read_data         out    32     the word, valid with read_valid
================  =====  =====  ================================================================

A reset of the readout path can withdraw the request at any time. The controller checks the
request again as the column command goes out, so a request withdrawn before that edge is
never granted. One withdrawn just after it still gets its grant and its eight words, which
go to an engine held in reset for longer than the burst and are dropped.

With the next request waiting, a burst in the open row takes 16 cycles from grant to grant
and one in another row 22, as the command sequence gives them. A readout of consecutive addresses changes row every 64 bursts,
so it averages 16.1 cycles per burst, 66 M words or 265 MB per second before refresh, above
the 200 MB/s of the bridge. The smoke test measured 6 cycles from grant to the first word.

Registers and crossings
-----------------------

SDRAM_STATUS, RECORD_WORDS and RECORD_DESCRIPTOR sit behind a register port of the clk_reg
kind clocked by clk_sdram, with ``wait_request`` always low. RECORD_DESCRIPTOR reads zero
until a record has started since the last reset of clk_sdram. It is read from
a copy in distributed RAM that is refreshed one word per cycle, so a read can lag a change
by up to 18 cycles. RECORD_WORDS counts the data words of the current or last record as they
are written. SDRAM_STATUS.writing is set from the header of a record until its descriptor is
complete, reading follows ``readout_active``, and spacing_error is cleared by the next
record.

===============================  ===============  ===============  ================================
Crossing                         From             To               Structure
===============================  ===============  ===============  ================================
record FIFO pointers             either end       the other end    gray code through sync2
record FIFO peer resets          either end       the other end    sync2
``writer_halt``                  ``clk_sdram``    ``clk_sample``   sync2
``writer_reason``                ``clk_sdram``    ``clk_sample``   held while ``writer_halt`` is
                                                                   high, read after it
``readout_active``               ``clk_sdram``    ``clk_sample``   sync2
``readout_clear``                ``clk_sample``   ``clk_sdram``    sync2
``clock_lost``                   ``clk_reg``      ``clk_sdram``    sync2
===============================  ===============  ===============  ================================

Interface timing
----------------

Every SDRAM output, the data output enables and the data inputs pass one register in the I/O
cell. Most of them are inferred with ``syn_useioff``. The 32 enables and the four masks are
instantiated OFS1P3DX, because synthesis would otherwise merge each group into one register,
and so is CKE. The controller holds CKE high, so an inferred CKE register would become a
constant in the fabric, while the OFS1P3DX keeps it in the I/O cell and low from
configuration to the first edge. The clock leaves through an ODDRX1F with D0 low and D1
high, that is inverted, so the SDRAM's rising edge falls in the middle of each command and
data word. Without the inversion the SDRAM edge would arrive with the next command, and the
hold time would fail by more than a nanosecond. Read data are taken in the input register on
the clk_sdram edge one cycle after the one that precedes the SDRAM edge at which they are
valid, four cycles after the READ left its pin register.

The budget below uses the speed-8 figures of the Trellis timing database for the I/O cells
and assumed figures for the SDRAM and the board. Delays are given from the clk_sdram edge at
the I/O cells.

==============================================  ====================  ========
Item                                            Value                 Source
==============================================  ====================  ========
output register to pin, LVCMOS33 8 mA fast      2.84 to 3.21 ns       database
ODDRX1F to pin                                  2.56 to 2.93 ns       database
pin to input register                           0.92 to 0.97 ns       database
input register setup, hold                      0.32, 0.26 ns         database
clock skew between I/O cells                    0.3 ns                assumed
SDRAM input setup, hold (tIS, tIH)              1.5, 0.8 ns           assumed
SDRAM access time, output hold (tAC, tOH)       5.4, 2.7 ns           assumed
clock and command traces matched within         0.1 ns                assumed
clock out and data back, together               0.2 to 0.6 ns         assumed
==============================================  ====================  ========

Commands and write data reach the pins 2.84 to 3.21 ns after the edge and change again
7.5 ns later, and the inverted clock edge reaches its pin 3.75 + 2.56 to 2.93 = 6.31 to
6.68 ns after it. The setup time at the SDRAM is 6.31 - 3.21 - 0.3 - 0.1 = 2.70 ns, 1.20 ns
above tIS, and the hold time is 10.34 - 6.68 - 0.3 - 0.1 = 3.26 ns, 2.46 ns above tIH.

A read word is valid at the input register from 3.75 - 7.5 + 2.93 + 5.4 + 0.6 + 0.97 = 6.15
ns to 3.75 + 2.56 + 2.7 + 0.2 + 0.92 = 10.13 ns after the clk_sdram edge that precedes its
SDRAM edge, and it is taken on the next clk_sdram edge at 7.5 ns. The setup margin is 7.5 -
0.3 - 6.15 - 0.32 = 0.73 ns and the hold margin 10.13 - 7.5 - 0.3 - 0.26 = 2.07 ns. The
setup margin of the read is the smallest of the interface, and it depends mostly on tAC and
the board, so it must be checked again with the fitted part and the board delays.

The budget holds only while each of these registers sits in its I/O cell. ``make io-check``
checks that on a routed result against ``constraints/io_registers.toml``, which names the
pins that each interface budget covers. On release 1.0 (commit 77ccd5a, seed 3) all 57 SDRAM
pins pass. The 32 data pins have their input, output and enable registers in the I/O cell,
the 24 address, bank, mask, command and CKE pins their output register (OREG), and
``sdram_clk`` leaves through its ODDRX1F, all on ``clk_sdram``. nextpnr reports no path from
an I/O cell to its pin, so the clock-to-pin figures above stay those of the database and the
skew between I/O cells stays assumed.

Host bridge, register bus and readout
=====================================

The bridge takes commands of four 16-bit words from the FIFO bridge chip and answers each
with four words, in command order. The command decoder serves clk_reg registers directly and
clk_sample registers through a request and acknowledge handshake with a sequence bit. The
protocol, the status codes and the behaviour around resets are in the host protocol
document.

The handshake's ordering and replay rules carry the bridge's promise that every command is
answered once and in order. A stale acknowledge is discarded by the sequence bit, and a
raised request is never dropped, except that both ends are reset together after a clock
loss. These rules are model-checked with a small Rumur model (``make model``, outside CI),
and Host protocol (Model check) gives what the model covers and the rules taken from it.

The readout streams SDRAM words to the host with the readout command of the record format
document. Its engine in clk_sdram asks the SDRAM controller for bursts of 8 while no more
than 480 words are in its 512-word FIFO or on their way, and the pin side in clk_usb sends
one 16-bit word in every cycle in which usb_txe_n allows it, which is 200 MB/s. Because the
registered txe_n is known one cycle late, the pin side keeps the word it last offered beside
the next one and lets the registered txe_n choose between them at the pins. Sending ahead
and resending after a refusal would be simpler but can reorder two words, which the Rumur
model of the write path (``make model``) shows in 11 states. The pin side starts the engine
when the readout's response header reaches the pins, so that a reset of clk_sdram queued
behind the command can't leave it waiting for data that never comes.

Flash port
----------

The flash port gives the host byte-level SPI access to the configuration flash, for the
field upgrade. It is an SPI master in mode 0 at clk_reg / 2 (25 MHz) on flash_cs_n,
flash_mosi and flash_miso. After configuration the clock pin of the configuration flash can
only be reached from the fabric through the USRMCLK primitive, so the port's clock goes
there (instance ``u_usrmclk``) and is not a port of the top level. The host sends the
flash's own commands as bytes, and the port neither checks nor filters them.

===============  =====  ======  =====================================================================
Port             Dir    Width   Function
===============  =====  ======  =====================================================================
clk              in     1       clk_reg
rst_n            in     1       clk_reg reset, asserted asynchronously
strobe           in     1       register request, as for the register file
write            in     1       the request is a write
address          in     16      register address, 0x0050 and 0x0051 hit
wdata            in     32      write data
wait_request     out    1       combinational, high while a transfer runs and the request would
                                change or read its result
hit              out    1       registered on the strobe
rdata            out    32      registered on the strobe, zero for writes
flash_cs_n       out    1       chip select, the inverse of FLASH_CONTROL.select one cycle after
                                the write
flash_mosi       out    1       data to the flash, low outside a transfer
flash_miso       in     1       data from the flash
===============  =====  ======  =====================================================================

Transfers
~~~~~~~~~

A write of FLASH_CONTROL sets select (bit 0) and the byte count minus one (bits 2:1) for the
transfers that follow. A write of FLASH_DATA starts a transfer of ``n`` = bytes + 1 bytes,
``N = 8 n`` bits: it sends bits 31 down to ``32 - N`` of the written word and shifts the
bits received into FLASH_DATA from bit 0. FLASH_DATA is cleared at the start of every
transfer, so after it the first byte received lies in bits ``N - 1`` to ``N - 8`` and the
last in bits 7:0, with zeros above. A transfer runs whether or not select is set. Chip
select changes only with a write of FLASH_CONTROL, so one flash command can span several
FLASH_DATA writes.

Counting clk_reg edges from the edge that takes the strobe as edge 0:

* edge 0 puts bit 31 on flash_mosi with the clock low,
* the clock rises at edges 1, 3 and so on up to ``2N - 1`` and falls at edges 2, 4 and so on
  up to ``2N``,
* flash_mosi changes only at the falling edges, to bit ``31 - k`` at edge ``2k``, and
  returns low at edge ``2N``,
* bit ``k`` of flash_miso is taken at edge ``2k + 2``, the falling edge that follows the
  rising edge at which the flash took bit ``k`` of flash_mosi,
* FLASH_CONTROL.busy is set from edge 0 to edge ``2N``, which is 16 cycles per byte, 64
  cycles (1.28 us) for four bytes.

The clock idles low. We take flash_miso a whole SPI period after the falling edge at which
the flash launched the bit, and not at the next rising edge, because the launch goes
through USRMCLK, the flash's output delay and the input pad, which could leave too little
of the 20 ns half period. All three pins and the clock use fabric flip-flops in clk_reg, and
the routed figures below come from release 1.0 (commit 77ccd5a, seed 3, ``make io-check``).
The database has no entry for USRMCLK, so its delay to the clock pin is assumed.

=====================================================  ======  ==========================
Item                                                   ns      Source
=====================================================  ======  ==========================
clk_reg edge to the USRMCLK input                      7.85    routed
USRMCLK to the flash clock pin                         3.0     assumed
board, each way                                        0.5     assumed
flash output delay after its clock falls               8.0     assumed
LVCMOS33 input buffer                                  0.97    database
``flash_miso`` buffer to the first flip-flop, one LUT   7.72    routed
clk_reg edge to the ``flash_mosi`` buffer               8.27    routed
clk_reg edge to the ``flash_cs_n`` buffer               7.23    routed
LVCMOS33 output buffer                                 2.19    database
=====================================================  ======  ==========================

A read bit arrives 7.85 + 3.0 + 0.5 + 8.0 + 0.5 + 0.97 + 7.72 = 28.54 ns after the falling
edge that launched it and is taken 40 ns after that edge, which leaves 11.46 ns. The input
path alone is 8.69 ns, because the first LUT behind ``flash_miso`` was placed far from the
pin. It would shrink to about 1.3 ns with the sampling register in the I/O cell, which the
budget does not need. ``flash_mosi`` reaches its pin 8.27 + 2.19 = 10.46 ns after a falling
edge, while the next rising edge reaches the flash 20 + 7.85 + 3.0 + 0.5 = 31.35 ns after
it, which leaves about 20 ns of setup. ``flash_cs_n`` reaches its pin 7.23 + 2.19 = 9.42 ns
after its edge. It changes only with a FLASH_CONTROL write, a command of its own ahead of
the FLASH_DATA writes, so its setup and hold at the flash span many clk_reg cycles. The hold
side is safe because the flash cannot change its output before it has seen the next falling
edge through the same path, and ``flash_mosi`` changes only 20 ns after the rising edge. The
assumed figures must be checked against the fitted flash.

Requests that meet
~~~~~~~~~~~~~~~~~~

==============================  ===============================================================
Request while a transfer runs   Outcome
==============================  ===============================================================
FLASH_DATA write                held on the bus until busy falls, then started, so transfers
                                keep the order of their writes
FLASH_CONTROL write             held until busy falls, so chip select and the byte count never
                                change within a transfer
FLASH_DATA read                 held until busy falls, so it always returns a whole transfer
FLASH_CONTROL read              answered at once with busy set
==============================  ===============================================================

A held request waits at most 64 clk_reg cycles, and the bus master's strobe then follows in
the next cycle. A reset of clk_reg returns flash_cs_n high and the clock and flash_mosi low
at once, clears select, the byte count and FLASH_DATA, and cuts a transfer short. The
flash then ignores a program or erase command whose last byte was incomplete, while one
that the flash had already begun runs to its end, so the host reads the status until the
write-in-progress bit clears before it goes on.

Command sequences
~~~~~~~~~~~~~~~~~

The sequences use the commands common to 3-byte-address SPI flashes. In the table
``C(s, n)`` is a write of FLASH_CONTROL with select ``s`` and ``n`` bytes, ``D(x)`` a write
of FLASH_DATA and ``R`` a read of FLASH_DATA, and ``AAAAAA`` is the 24-bit flash address.

================  ===============================================================================
Operation         Sequence
================  ===============================================================================
write enable      ``C(1, 1)``, ``D(0x06000000)``, ``C(0, 1)``. The flash sets its write enable
                  latch only when chip select rises after the command.
read status       ``C(1, 2)``, ``D(0x05000000)``, ``R`` (status in bits 7:0, bit 0 write in
                  progress, bit 1 write enable latch), ``C(0, 1)``
sector erase      write enable, then ``C(1, 4)``, ``D(0x20AAAAAA)``, ``C(0, 1)``, then read
                  status until bit 0 is clear. This erases the 4 KiB sector holding
                  ``AAAAAA``. Command 0xD8 erases a 64 KiB block the same way.
page program      write enable, then ``C(1, 4)``, ``D(0x02AAAAAA)`` with ``AAAAAA`` at the start
                  of a 256-byte page, 64 writes ``D(data)`` of four bytes each, the byte for
                  the lowest address in bits 31:24, then ``C(0, 1)`` and read status until
                  bit 0 is clear. The flash wraps within the page, so a program never crosses
                  a page boundary.
read              ``C(1, 4)``, ``D(0x03AAAAAA)``, then for every four bytes ``D(0)`` and ``R``,
                  the byte at the lowest address in bits 31:24, and ``C(0, 1)`` at the end
read-back         the read above over the whole slot, compared with the image file, before
                  the new image is ever loaded
================  ===============================================================================

For example, reading the four bytes at 0x200100 takes ``C(1, 4)``, ``D(0x03200100)``,
``D(0)``, ``R`` and ``C(0, 1)``, five register requests, and ``R`` returns the byte at
0x200100 in bits 31:24. An uncompressed image of 1,927,725 bytes takes 471 sector erases
(or 30 block erases), 7,531 page programs and 481,932 four-byte reads for the read-back.

Flash map and boot
~~~~~~~~~~~~~~~~~~

The flash holds two image slots of 2 MiB and needs at least 32 Mbit. An uncompressed
LFE5U-85F bitstream takes 1,927,725 bytes (measured with ecppack), 169,427 bytes less than
a slot.

From release 1.1 on, the flash is laid out for the ECP5 dual boot. The image in use is the
primary at address 0, which the device loads at power-up. Release 1.0 stays in the upper
slot as the golden image, and the jump command at the end of the flash points to it.

=================  ==========  ==========  =========================================================
Region             Start       End         Contents
=================  ==========  ==========  =========================================================
primary slot       0x000000    0x1FFFFF    image in use (release 1.1 or later), the only region
                                           the host rewrites in an upgrade
golden slot        0x200000    0x3FEFFF    release 1.0, image data up to 0x3D6A2C, written once
                                           and then locked
jump sector        last 4 KiB  end of the  jump to the golden slot, 0x3FF000 on a 32 Mbit flash
                   sector      flash
=================  ==========  ==========  =========================================================

The primary and golden slots take the two bitstream files as ecppack writes them, from the
first byte of the slot. The golden slot ends where the jump sector starts, so it holds at
most 2,093,056 bytes on a 32 Mbit flash. ``tools/flash_image.py`` (``make flash-image``)
writes the jump sector and the whole flash from the two bitstream files. It refuses a golden
address off a 4 KiB sector boundary, a flash other than 32, 64 or 128 Mbit, a file that is not
an ecppack bitstream for IDCODE 0x41113043 (LFE5U-85F) and an image larger than its slot. With
``--check`` it checks a jump sector or a whole flash read back from a board.

The jump sector is erased (0xFF) except for the first 58 bytes of its last 256-byte page,
which hold the jump. That page (0x3FFF00 on 32 Mbit) is where ``ecpmulti`` and other public
ECP5 generators put the jump. We read this as the engine fetching the jump at 0xFFFF00, which
a flash of 128 Mbit or less maps to its own last page, and the tool refuses larger flashes for
that reason. The jump is a short bitstream of its own. For the golden slot it reads as
follows.

===========  =========================  =====================================================
Page offset  Bytes                      Contents
===========  =========================  =====================================================
0x00         16 x FF                    dummy bytes
0x10         FF FF BD B3                preamble
0x14         FF FF FF FF                dummy bytes
0x18         22 00 00 00 00 00 00 00    LSC_PROG_CNTRL0, control register 0 cleared
0x20         7E 00 00 00                JUMP, without CRC
0x24         03                         SPI read opcode that the engine uses (plain read)
0x25         20 00 00                   golden address, 24 bits, most significant byte first
0x28         18 x FF                    dummy bytes
0x3A         FF to the end of the page  erased
===========  =========================  =====================================================

The preamble, the dummy bytes and the command layout (an 8-bit command, 24 bits of
information whose top bit asks for a CRC, then the payload) are those of the Project Trellis
documentation (Bitstream format, Basic Structure and Control Commands), which also gives 0x22
for LSC_PROG_CNTRL0. The frame order is that of the jump command in the Dual Boot and
Multiple Boot Feature technical note, which gives the opcodes of the older families (0xFE for
the jump). Only the introduction of that note could be read here, so the frame order and the
ECP5 jump opcode 0x7E are taken from two public generators that agree on them. One is the
Project Trellis bitstream library behind ``ecpmulti``, and the other is the ECP5 jump script
of the TinyFPGA bootloader, written against the vendor tool's output. They differ in one
frame. The vendor tool's output, as that script records it, has no control register 0 write,
while ``ecpmulti`` clears the register before the jump. Both forms are reported to boot on
ECP5 boards. We keep the write, so that our page equals that of ``ecpmulti``.

=================================================  ========================================
Check                                              Result
=================================================  ========================================
jump sector against the table above                equal (``tools/tests/test_flash_image.py``)
jump sector against ``ecpmulti`` (Trellis          equal from 0x3FF000 to 0x3FFF39, where
1.4-12), golden at 0x200000 on 32 Mbit             ``ecpmulti`` ends its file, and 0xFF after
``ecpmulti --golden`` with no ``--address``        aborts on ``std::out_of_range`` (map::at)
``ecpmulti --golden`` with one input and one       refuses, one address per extra bitstream
``--address``
dual-boot flash on a board                         not tried
=================================================  ========================================

``ecpmulti`` writes a golden jump only when it gets a third image besides the primary and the
golden one. The comparison therefore runs it on three empty LFE5U-25F bitstreams, because the
jump bytes do not depend on the device. It cannot build our own flash. It writes our image
uncompressed in 2,157,463 bytes, more than a slot, and puts 256 bytes of 0xFF ahead of each
image, which our layout does not. Note also that its multi-boot option sets control register 0
to 0x40100000 instead of ecppack's 0x40000000 and writes a BOOTADDR into every image, while
our images are packed by ecppack without ``--bootaddr``. The sources read here do not say
whether the engine's fallback to the jump depends on that setting.

If the primary fails to load, because it is erased, partly programmed or fails its CRC, the
configuration engine follows the jump and loads the golden image. The host tells which image
runs from VERSION (0x0100 for release 1.0, 0x0101 for release 1.1, 0x0102 for release
1.2), so every image is built with a VERSION of its own. This fallback is the configuration
engine's behaviour as we read the ECP5 dual boot and multiple boot technical note (Dual Boot
and Multiple Boot Feature), and it has not been tried on a board.

Release 1.0 was shipped with its image at address 0 and a jump back to address 0. Moving to
the dual-boot layout is done once, in an order that leaves a loadable image at address 0 or
behind the jump at every step: the golden slot first, then the jump sector, and the primary
slot last (Operation, Writing an upgrade to flash). After that an upgrade rewrites only the
primary slot, and the golden slot should be locked in the flash's block protection so that a
wrong command from the host is refused by the flash itself. An upgrade is erase, program and
read-back of a region, and a region is never relied on before its read-back matches.

Synthesized alone the flash port takes 129 LUT4, 3 CCU2C, 108 flip-flops and the USRMCLK,
and out of context it reaches 225 MHz.

Register ranges
---------------

The loop registers accept any value, but the design is specified only within the ranges
below, and the host must keep to them. The last column says what goes wrong outside.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Register
     - Legal values
     - Outside them
   * - P_INIT
     - P_MIN to P_MAX, 0x1FD70A3D to 0x8199999A (3.98 to 16.2 samples)
     - The holds at the start of a run do not clamp ``P``, so it stays outside until the
       first update with crossings. At 1.0 sample or less ``inv_p`` overflows its 18 bits.
   * - B_INIT
     - 0xF8000000 to 0x7FFFFFFF (-1 to just below 16 samples)
     - A first boundary below -1 puts a symbol centre outside the window (B_INIT = -2 at
       ``P = 16`` needs window sample -10).
   * - PHASE_GAIN
     - at most 3,800
     - A phase step can reach a sample, which breaks the slot count of the record, and above
       about 4,140 the loop can slip a UI at 80 MBd during acquisition.
   * - FREQ_GAIN, RAMP_GAIN
     - the values of Loop design (Register values) for the baud rate
     - The loop's shape and margins are no longer those of Loop design. Scaled together with
       PHASE_GAIN, the gains keep the loop stable up to about 2.3 times their design values.

P_INIT must also be written at least 20 clk_sample cycles before LOOP_CONTROL.run is set,
because sets 0 to 31 take ``inv_p`` from a division of P_INIT made while the loop waits. Two
register writes are always further apart than that.

Resets and clock stop
=====================

Each clock domain has a reset of its own, asserted asynchronously and released on its clock.
RESET_CONTROL resets clk_sample, clk_capture_right, clk_sdram or clk_usb alone for 16
clk_reg cycles, and opcode 3 of the host protocol resets clk_reg. Both ends of each
two-clock FIFO and handshake are reset together when either domain is reset, and no port
accepts a transfer while the logic behind it is in reset. The bridge answers a request to
such logic with RESET, and nothing is done.

===================  ==========================================================================
Domain reset alone   Effect
===================  ==========================================================================
clk_sample           Conditioning, lanes, detector, loop, profile, histograms, BSN source,
                     snapshot fill and record packer return to reset. The sample registers take
                     their reset values, so LOOP_CONTROL.run is clear and the NCO returns to its
                     initial state. The far-side FIFO restarts, so the capture output stays
                     invalid until a training run with its cycle alignment has completed. A
                     running record ends with RESET, written by the SDRAM writer.
clk_capture_right    The right word assembly and the far-side FIFO restart. The output becomes
                     invalid at once, the loop holds, and a running record ends with INVALID.
                     The output becomes valid again only after a training run with its cycle
                     alignment.
clk_reg              Register file, training sequencer, clock-loss monitor, ADC and flash SPI and
                     the snapshot's read port return to reset. clk_reg registers take their reset
                     values and the sticky flags and counts are lost. The capture's handshakes
                     and the far-side FIFO are reset at both ends, so the output becomes invalid,
                     the loop holds. A running record ends with CLOCK_LOSS, because the monitor's
                     clock_present clears with the reset and the SDRAM writer takes that as a
                     clock loss before the invalid sets reach the packer. With auto_retrain set
                     (its reset value) the capture then trains as at power-up, which also returns
                     the ADC to normal data. Commands sent after the reset command stay in
                     the bridge chip behind the read fence until the reset has ended
                     (Host protocol, Resets).
clk_sdram            The SDRAM controller initializes again. A running record ends with RESET
                     (its BSN in RECORD_STATUS) and a readout in progress completes with zeros
                     and a RESET trailer. The SDRAM contents are kept.
clk_usb              The pin side of the bridge returns to idle. The reset takes effect only after
                     the response to the write that asked for it has been sent. Later commands
                     are treated as after a clk_reg reset.
===================  ==========================================================================

ADC clock stop
--------------

When the host reprograms the ADC its clock can stop, and clk_sample and clk_capture_right
stop with it. The clock-loss monitor in clk_reg declares the loss when the divided clocks
have not moved for 760 ns, so within 1 us of the last edge. It then clears
STATUS.clock_present, sets FLAGS.clock_loss and the flag_clock_loss pin, and counts
LOSS_COUNT. The sample logic is frozen with its clock, so the loop holds by construction.
Requests to clk_sample are refused at once with CLOCK_ABSENT, and one that was outstanding
is given up 8 clk_reg cycles after the loss by resetting both ends of the handshake. That
answer is truthful, because the sample side can't have acted without acknowledging first,
and the wait lets an acknowledge raised on the last edge arrive. The handshake reset still
holds in the first clk_sample edges after the return, and the sample register block and
every unit drop the given-up request in them, so it does not act later either. A running record ends with
CLOCK_LOSS.

When the clock returns, the capture restarts ECLKSYNCB and CLKDIVF in their documented order
and, with auto_retrain set, retrains all pairs. The output becomes valid within 1 ms of the
first returning edge (TRAIN_CYCLES below 50,000). The loop resumes from its held phase, with
``P`` and ``R`` set afresh by the long hold (Loop and NCO). Each training run starts with
the clock restart, so clk_sample stops for about 0.5 us at the start of each run. That is
shorter than the 760 ns the monitor waits, so it is never taken for a loss, and a sample
register request simply waits for it.

Sizes and margins
=================

Record rate and SDRAM efficiency
--------------------------------

A set gives 24 bits, so the record needs 24 x 80 MHz = 1.92 Gb/s = 240 MB/s, or 60 million
32-bit words per second. The SDRAM bus moves 4 bytes x 133.33 MHz = 533 MB/s at its peak
(532 MB/s at 133 MHz in the requirements), and 70% of 532 MB/s is 372 MB/s.

The writer loses cycles to row changes and refresh. A row of 512 words takes 64 bursts of 8
(512 cycles). Leaving it costs tWR, a precharge, the descriptor update (activate, one masked
burst, tWR, precharge) and the activation of the next row, 2 + 3 + 3 + 8 + 2 + 3 + 3 = 24
cycles. A refresh costs at most 17 cycles (tWR 2, tRP 3, tRFC 9, tRCD 3) every 1,000 cycles.

  efficiency = 512 / (512 + 24) x (1 - 17 / 1000) = 0.955 x 0.983 = 0.939

The sustained write rate is therefore 0.939 x 533 = 501 MB/s. The record uses 48% of it and
45% of the peak, inside the 70% allowance, without bank interleaving.

Capacity and readout
--------------------

Two 256 Mbit devices hold 64 MiB, that is 2^24 words. After the 16-word descriptor,
16,777,200 words remain, exactly 349,525 blocks of 48 words. A block lasts 64 x 12.5 ns =
0.8 us, so a record holds 349,525 x 0.8 us = 0.2796 s, the 0.28 s of the requirements.

The bridge moves 2 bytes x 100 MHz = 200 MB/s at most, while SDRAM reads sustain about 500
MB/s, so the readout is limited by the bridge. A full record takes 67.1 MB / 200 MB/s = 0.34
s to read. The four-word command and response carry 4 bytes of data in 16 bytes of traffic,
which would cap a readout through register reads at 50 MB/s. The readout therefore has a
streaming command.

FIFO depths
-----------

========  ===============================  =====  =========  ==========================================================
FIFO      Clocks                           Depth  Margin     Worst stall and the entries it fills
========  ===============================  =====  =========  ==========================================================
record    clk_sample to clk_sdram          512    19 x       refresh 17 + row change 24 + burst 8 cycles, plus 8 cycles
                                                             of pointer synchronization, 0.43 us at 60 M words/s = 26
                                                             words
readout   clk_sdram to clk_usb             512    23 x       the same 0.43 us at 50 M words/s = 22 words
command   clk_usb to clk_reg               8      n/a        flow-controlled at both ends, so the depth sets throughput
                                                             only
response  clk_reg to clk_usb               8      n/a        as the command FIFO
far-side  clk_capture_right to clk_sample  16     5 entries  read distance 1 to 11 cycles (4 nominal), which holds the
                                                             unknown phase of the two 80 MHz clocks and the cycle
                                                             alignment with room on both sides
========  ===============================  =====  =========  ==========================================================

The readout FIFO's other stall is the host, which can hold usb_txe_n high for any time. The
reader then stops, because it issues a burst only while 32 entries are free, enough for the
burst, the CAS latency and the pointer synchronization. The histogram and profile
read-modify-write pipelines forward instead of queueing, and the snapshot is a memory read
after its done flag, so neither has a FIFO.

Resources
---------

The table compares each unit with the customer's estimate. The synthesis column comes from
the whole-design synthesis (``flow/synth.sh``) of commit 77ccd5a (release 1.0), counted per unit by ``tools/unit_resources.py``. Synthesis flattens the design and
leaves source attributes on flip-flops, multipliers and carry cells only, so every other
cell is given the unit of the cells it feeds or, failing that, of the cells that feed it.
Checked against instance names, 90 to 97% of the LUT4 agree, so the LUT4 figures are good to
a few percent and the memory and multiplier figures are exact. LUT4 figures count each CCU2C
carry cell as two LUT4, as nextpnr does before packing.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Unit
     - Estimate (LUT, RAM, mult)
     - Synthesis (LUT4, EBR, MULT18)
     - Note
   * - adc_capture
     - 2,600, 0, 0
     - 2,588, 0, 0
     - pairs visited one at a time where possible, 65 distributed RAM blocks
   * - conditioning
     - 3,000, 8, 16
     - 3,849, 8, 32
     - one multiplier per lane for the power sums
   * - lane_array
     - 21,600, 16, 48
     - 31,516, 17, 37
     - interval units 13,204, levels and decisions 9,091, deltas and centre 7,238, slots
       1,983
   * - phase_detector
     - 2,400, 0, 4
     - 1,313, 0, 2
     - weight products in LUTs
   * - loop_nco
     - 3,800, 2, 16
     - 3,103, 0, 3
     - no loop trace
   * - ssc_profile
     - 3,000, 8, 6
     - 2,440, 8, 5
     -
   * - residual_hist
     - 5,000, 48, 0
     - 2,457, 48, 0
     -
   * - bsn_source, snapshot, record packer and FIFO, SDRAM controller
     - 4,400, 32, 0
     - 3,886, 17, 0
     - snapshot 16 EBR, record FIFO 1
   * - host_bridge, sample registers, readout, flash port
     - 2,800, 8, 0
     - 4,387, 1, 0
     - sample registers 2,609 of it
   * - clock_reset, common cells and top level
     -
     - 373, 0, 0
     -
   * - total
     - 48,600, 122, 90
     - 55,912, 99, 79
     -

The whole design of commit 77ccd5a synthesises to 41,472 LUT4, 7,220 CCU2C, 34,774
flip-flops, 99 DP16KD, 79 MULT18X18D and 134 distributed RAM blocks, 55,912 LUT4 with the
carry cells counted twice, 66.8% of the 83,640 LUT4 of the device. After packing it takes
59,980 TRELLIS_COMB cells on the committed seed (runs/full). That is 15% over the customer's 48,600, so the part holds the design with room for the upgrade, but
the customer's total is not met.

The design exceeds an estimate in these places:

* The lane array is 46% over. The estimate assumed that the lane holding a boundary
  interpolates, while every interval between the two symbol centres must be searched. The
  33 interval units (about 400 LUT4 each) and the deltas of six crossing levels for every
  window sample cost more than the plan's one interpolation per lane.
* Conditioning uses 32 multipliers against 16, because the power sums take one per lane
  for the squares. A squarer in LUTs would cost about 100 LUT4 per lane instead. Its LUT4
  count is 28% over as well.
* The sample register block alone nearly matches the estimate for the whole bridge,
  register bus and readout. About 1,900 of its LUT4 select among the 2,300 bits of LEVEL,
  MEAN_SUM and POWER_SUM, which the lane array and conditioning hold in flip-flops, at close
  to one LUT4 per bit. That part shrinks only if those units offer a narrower read path.

The histograms, the profile estimator and the record path came in under their estimates,
and the plan's loop trace is not built.

Crossing-to-NCO latency
-----------------------

Latency is counted, as in Main path (Latency), from the cycle in which the capture output
register first holds both samples of a crossing timed in set ``n`` to the cycle in which the
NCO first broadcasts set ``n + LOOP_DELAY``. The path from the capture register to that
broadcast is fixed.

=============================================================  ==============  ======
Stage                                                          Constant        Cycles
=============================================================  ==============  ======
table override, offset and gain                                COND_LATENCY    2
broadcast of set ``n`` (cycle ``n + 1`` at the lane input)      by definition   0
decisions, class, crossing search, interpolation, residual     LANE_LATENCY    7
weighting and normalisation                                    PD_LATENCY      2
loop update to the broadcast of the set it changes             LOOP_DELAY - 9  3
from cycle ``n + 1`` at the capture register                                   14
=============================================================  ==============  ======

The loop stage is LOOP_DELAY minus LANE_LATENCY and PD_LATENCY. A crossing whose later
sample lies in cycle ``n + 1`` therefore sees 14 cycles, one in cycle ``n`` 15, and one in
cycle ``n - 1`` (window samples -9 to -1, reached when ``B`` lies in [-1, 0) or ``P`` is
large) 16, exactly LATENCY_LIMIT. The lane array's rebuild for locality took one cycle more
than the per-slot search, which used the last spare cycle. The feedback loop itself holds
LOOP_DELAY = 12 cycles, because conditioning lies ahead of the lanes, and Loop design quotes
its margins on that delay.

Retrain after a clock stop
--------------------------

The sweep dominates the retrain. On the left side a tap takes 91 sample cycles (8 to settle,
64 checked, 18 for the eye tracker and one to step), and tap 0 settles 64 cycles longer
because the ADC may apply the deskew pattern up to 800 ns after its SPI write, so the 128
taps take 11,715 cycles or 146.4 us. Each delay line is then stepped alone to its centre
``c`` at two cycles per tap, which takes 55 + 2 x (sum of ``c``) cycles on a side, 54.7 us
when all 17 centres lie at the top tap. The marker search visits one pair at a time and
takes 16.3 us with the all-pairs check. The clock restart, four SPI frames of 131 clk_reg
cycles, cross-side alignment, release, handshakes and result reads add 17.9 us. Valid data
therefore return at most 235.3 us after the first returning edge, a margin of 4.2 against
the 1 ms of the requirements. A stop that cuts off a sweep delays the next run until that
sweep and its centering have ended, up to 201.1 us, so the worst case is 436.5 us, a margin
of 2.3. The capture unit testbench (commit cf992de) measured 207.60 to 215.27 us over six
clock stops, and ADC capture (Timing budget of a retrain) itemizes the figure.

Banks and pins
--------------

The customer fixes SDRAM and bridge on the top and bottom at 3.3 V. In CABGA381 the top
(banks 0 and 1) has 27 + 33 = 60 user pins and the bottom only the 13 pins of configuration
bank 8, 73 in all, against 57 + 26 = 83 for SDRAM and bridge. The package count is the
external figure and is kept, so the bridge moves to bank 3 on the right at 3.3 V, and the
ADC keeps banks 2, 6 and 7 at 2.5 V.

The ADC takes 68 pins (34 pairs), its SPI 4, the SDRAM 57, the bridge 26 and the rest
(reference, board reset, flash, LEDs and flags) 11, so 166 of 205 pins are used. Banks 0 and
1 hold 59 of their 60 pins, bank 3 holds 32 of 33 and banks 6 and 7 hold 40 of 65. Pin and
bank plan gives the pin of each port.

Field upgrade
=============

The pattern-dependent jitter upgrade averages the residuals of the timed crossings per class
and per preceding three symbols. It is a second set of four banks inside residual_hist. Each
bank holds, for every class and every pair of earlier symbols, a residual sum and a count,
and a short symbol history ahead of the banks gives each crossing its bin. The upgrade reads
the slot outputs that the histograms already take, shares their gate, clear and busy flag,
and feeds nothing back to the loop. Release 1.1 contains it, and release 1.0 answers its
register addresses with NO_UNIT.

The three symbols before a transition's new symbol ``s_k`` are its from-level (``a_k`` in
Main path) and the two symbols before that. The class already fixes ``a_k``, so only the two
earlier symbols add information, and a bank has 12 x 4^2 = 192 bins. A bank of 192 words
fits one 512 x 36 memory, so the upgrade takes 4 EBR. This is the reading the design
follows. The other reading, the three symbols before ``a_k``, would give 12 x 64 = 768 bins
per bank. Since each bank needs its own read and write port in every cycle, two banks can't
share a memory, and that upgrade would take 8 EBR, 1.5 more than a tenth of the 65 EBR of
the shipping lanes and histograms.

Bins
----

We number the kept boundaries of a run in UI order, so boundary ``j`` has the slot symbol
``s_j`` after it. For the transition at boundary ``j`` the from-level is the symbol of UI
``j - 1``, and the two earlier symbols are the slot symbols ``third = s_{j-3}`` and
``second = s_{j-2}``. Its bin is

  bin = 16 class + 4 third + second

which runs from 0 to 191. For example, a transition from 0 to 1 (class 0) after the symbols
1 and 3 goes to bin 7.

The class takes its from-level from ``a_j``, decided at ``p_j``, while ``s_{j-1}`` is decided
at ``q_{j-1}``. The two samples are the same or one apart (Lanes and slots), so the two
decisions differ only on a decision error, and the bin then follows ``a_j``.

Symbol history
--------------

A transition's earlier symbols can lie in earlier sets. At 320 MBd most sets keep four
boundaries, so slots 0 and 1 take both symbols from the previous set, slot 2 one from each,
and slot 3 both from its own set. At 80 MBd most sets keep one boundary, so slot 0 finds its
symbols two and three sets back, and further back across a set that keeps none (``B >= 16``,
about one set in 400 at 80 MBd with 0.5% down-spread).

The unit therefore keeps the last three slot symbols ``c3, c2, c1`` (``c1`` the newest) and a
count ``known`` (0 to 3) of how many of them follow each other without a break. With ``m``
the number of valid slots of a set, the set's symbols extend the list
``c3, c2, c1, s_0, ..., s_{m-1}``. Slot ``k`` takes ``third`` and ``second`` from places ``k``
and ``k + 1`` of this list (counting from 0), and its history is complete when ``known + k >= 3``. After the
set the history holds the last three entries of the list and ``known`` becomes
``min(known + m, 3)``.

==  ===================  ===================
m   History after        Slots whose history
    the set              is in the set
==  ===================  ===================
0   c3, c2, c1           none
1   c2, c1, s_0          none
2   c1, s_0, s_1         none
3   s_0, s_1, s_2        slot 2 (second)
4   s_1, s_2, s_3        slot 2 (second), slot 3 (both)
==  ===================  ===================

The history is a 6-bit register and a 2-bit count with a five-way multiplexer, one set per
cycle. It lies behind the slot outputs, so the loop never waits for it. The events below
decide whether the sequence of symbols goes on.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - History
   * - deferral (a fifth boundary opens the next set)
     - kept, no UI is lost
   * - set that keeps no boundary
     - kept
   * - invalid set (``set_ok`` low, as in a retrain or while the ADC clock returns)
     - cleared, ``known`` = 0. The loop's own holds at the start of a run come on valid sets
       and keep the history.
   * - no set (LOOP_CONTROL.run clear, so every restart)
     - cleared
   * - over-rate slip after the set
     - used by the set's own slots, then cleared, because one UI is missing
   * - clk_sample reset
     - cleared with every register

The slip is taken from bit 0 of SLIP_COUNT, delayed by SLOT_LATENCY cycles as in the record
packer, so that it stands beside the set after whose slot 3 the UI was dropped. SLIP_COUNT
returns to zero when LOOP_CONTROL.run is cleared, which can look like a slip, but the history
is cleared then anyway, because no set follows. After a
clear the next three kept boundaries have no complete history. At 320 MBd that costs slots
0 to 2 of the first set, and at 80 MBd the first three sets with a boundary.

Update rule
-----------

Slot ``k`` of a set adds to its bin in bank ``k`` when the set is inside a histogram gate,
set_strobe and set_ok are high, ``slot_cross[k]`` is high (a timed crossing, so a class below
12), the history is complete and the window is open (below). A transition without a crossing
(a miss), a slot without a transition and a crossing with an incomplete history add nothing.
Every valid slot still puts its symbol into the history, a miss included. The histograms
count every crossing as before, whatever its history.

Each slot has a read-modify-write pipeline like the histogram's. Stage A reads the bin, the
memory output is registered in stage B, stage C adds the residual and one to the count, and
stage D writes the word one cycle later. The word read for an update misses the writes of
the three updates of the same slot before it, so stage C takes the newest of those with the
same bin (D, then E, then F). A bin hit by one slot in consecutive sets therefore adds every
crossing. The clock-like pattern (0 and 3 alternating at 320 MBd) hits bin 35 (class 2,
third 0, second 3) in two banks and bin 156 (class 9, third 3, second 0) in the other two in
every set.

Word format and limits
----------------------

=====  ==========================================================================
Bits   Content
=====  ==========================================================================
23:0   signed sum of ``r' = min((r + 8) >>> 4, 2047)``, in 2^-10 UI (PDJ_SUM_W)
35:24  count of crossings (PDJ_COUNT_W), at most PDJ_COUNT_MAX (4,095)
=====  ==========================================================================

Here ``r`` is the crossing's ``resid_ui`` (2^-14 UI), and PDJ_RESID_SHIFT (4) brings it to
2^-10 UI with rounding half up. Any 16-bit ``r`` gives ``-2048 <= r' <= 2047``, so a bin's
sum lies within 4,095 x 2,048 = 8,386,560 of zero, below the 2^23 = 8,388,608 of a 24-bit
sum. The sum can't saturate before the count, and the word has no sum saturation. The
residuals that occur are far smaller. A crossing lies between the two symbol centres, so
``|r_s|`` is at most ``P / 2 + 0.5`` samples, 0.626 UI at P_MIN (``r'`` up to 641). The
model runs below reach 0.12 UI at 320 MBd and 0.10 UI at 80 MBd.

The shift costs little. The rounding adds 0.0003 UI RMS per crossing, against 0.01 UI of
random jitter in the test signals, and its mean error is 1/32 of an LSB. Keeping the full
``resid_ui`` would need 26 bits of sum against 10 of count, which stops the bins four times
earlier.

A count can reach its limit, because a gate can last 2^32 - 1 blocks while a bin of random
PAM4 gets about one crossing in 256 sets per bank (3/4 transitions per slot spread over 192
bins). When any bank count reaches 4,095, the window closes for all four banks. The set
whose update reached 4,095 is the last one added, in all four banks, and the updates of
every later set are dropped, also those already in the pipeline. Stage C flags the count
and a register holds the closed window, which stops stage C of the next set in the cycle
after. PDJ_STATUS.full is set, and PDJ_SETS keeps the number of gate sets, valid or not, up
to and including that set. PDJ_SETS counts in stage C, once per gate cycle with
``set_strobe`` high while the window is open, so a gate with the loop stopped counts nothing
and a window that closes at set ``n`` leaves it at set ``n``. The histograms go on counting to the end of the gate.

Windows under down-spread
~~~~~~~~~~~~~~~~~~~~~~~~~~

With one window for all bins, every bin of a gate averages over exactly the same sets. A
stop per bin would not. Under 0.5% down-spread at 33 kHz (2,424 sets per period) the loop's
residual follows the profile with an RMS of 0.006 to 0.015 UI at 320 MBd (SSC profile,
Figures and tolerances), the same size as the pattern-dependent jitter of the test signal
below. A common bin that stopped early would hold another part of that profile than a rare
bin, and the difference would show up as jitter of the pattern. In one window the tracking
error adds the same offset to every bin, and it drops out when bins are compared.

=====================================  ============  =================  ================
Traffic                                Bank count    Window closes at   SSC periods at
                                       per set                          33 kHz
=====================================  ============  =================  ================
random PAM4, 320 or 80 MBd             1/256         about 1.0 M sets   about 410
                                                     (12.5 ms)
random PAM4, gate of 1,250 blocks      1/256         never (about 310
                                                     counts per bin)
clock-like, 320 MBd                    1             4,095 sets         1.7
=====================================  ============  =================  ================

For random data a bank count reaches 4,095 on average after 4,095 x 256 = 1,048,320 sets,
and the first of the 768 bank bins gets there about three standard deviations (3 x 64
counts) earlier. The host should take the means only when PDJ_SETS covers many modulation
periods, at least 100 (242,400 sets) at 33 kHz.

Gate, clear and readout
-----------------------

The upgrade uses the histogram gate (Residual histograms, Gates). HIST_CONTROL.arm,
HIST_BLOCKS, HIST_FIRST_BSN and HIST_LAST_BSN apply to both, and HIST_STATUS.busy covers
both pipelines, because they drain in the same six cycles. Sharing the gate keeps the
histograms and the bins on the same sets until the window closes, needs no second state
machine, and frees the bins for readout exactly when the histogram banks are free. Gates
without a clear accumulate, as the histograms do, and a closed window stays closed until
the next clear.

HIST_CONTROL.clear zeroes all 512 words of the four banks in the same 512 cycles as the
histogram banks, clears PDJ_STATUS.full and PDJ_SETS, and so does the clear after a reset of
clk_sample. A gate lost to that reset takes its bins and its window with it.

Between gates the banks are frozen. PDJ_ADDR holds a bin. A read of PDJ_SUM returns the sum
of the four banks' sums at that bin (26 bits, sign-extended to 32) and latches the sum of
their counts (at most 4 x 4,095 = 16,380, 14 bits), which the next read of PDJ_COUNT
returns. That read also steps PDJ_ADDR by one, wrapping from 0xFF to 0, so after writing
PDJ_ADDR = 0, 192 pairs of reads give bins 0 to 191 in order. Bins 192 to 255 read zero. A
read of PDJ_SUM is answered five cycles after its strobe, like HIST_COUNT_LOW, and every
other request one cycle after it.

While the unit is busy, a read of PDJ_SUM returns zero and latches zero, and a read of
PDJ_COUNT returns zero and still steps PDJ_ADDR. The banks have no free read cycle in a gate,
because under the clock-like pattern they do a read-modify-write in every cycle.

PDJ_ADDR reads back the bin it holds, so after a clk_sample reset the host can see that it
returned to 0. The committed test cases write every read-write clk_sample register at their
start, except PDJ_ADDR and TABLE, which keeps those cases as they were before the upgrade.

================  ============================================  =====================================
Request           State                                         Outcome
================  ============================================  =====================================
PDJ_SUM read      idle                                          sums of bin PDJ_ADDR, count latched
PDJ_SUM read      busy                                          zero, zero latched
PDJ_COUNT read    any                                           latched count (zero while busy),
                                                                PDJ_ADDR steps
PDJ_ADDR write    any                                           takes effect in the answer's edge
update            window closed                                 dropped, the histograms still count
================  ============================================  =====================================

Mean
----

The host forms the mean of a bin as ``PDJ_SUM / (1024 PDJ_COUNT)`` UI. A divider in the fabric
would serve only 192 reads per gate, and the profile estimator forms its means on chip only
because it scans them for its own results. For example PDJ_SUM = 45,466 with PDJ_COUNT =
1,200 gives 37.9 LSB, a mean of +0.037 UI.

The pattern-dependent jitter of a class is the spread of its bin means. In the model run of a
known jitter below, without the applied displacement, class 0 (0 to 1) with ``third`` = 0
gives +0.038, +0.019, -0.005 and -0.037 UI for ``second`` = 0 to 3 at 320 MBd with a
post-cursor of 0.1 and 0.5% down-spread at 33 kHz, and ``third`` moves a mean by at most
0.003 UI, within the noise of the counts, as a channel with one post-cursor should.

Recovery of a known jitter
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bins must recover a pattern-dependent jitter that the test signal carries by design. The
signal model moves the edge of every transition by a displacement chosen per bin (its
``pdj_ui`` option, in local UI), on top of a post-cursor of 0.1, noise, 0.01 UI RMS of random
jitter and 0.5% down-spread at 33 kHz. Each rate runs twice on the same data, with and
without the displacement, over a gate that starts after lock and a window that closes at the
first full bank count (about one million sets). A bin's recovered displacement is the
difference of its two means plus the loop offset, because the loop moves the recovered clock
by the detector's weighted average of the displacement (-0.00087 UI at 320 MBd), and the two
runs' NCO phases measure that shift. A bin with at least 1,000 crossings in both runs passes
when it lies within

  4 sqrt(s1^2 / n1 + s2^2 / n2 + e^2) + 2^-10 UI + A T (1 / S1 + 1 / S2)

of the applied value. Here ``s`` is the RMS of the bin's ``r'`` and ``n`` its count in each
run, ``e`` the standard error of the loop offset, ``A`` the peak-to-peak SSC tracking error,
``T`` the modulation period and ``S`` the window in sets. The second term bounds the rounding
to 2^-10 UI. The third bounds the part of the tracking error that a window shares among its
bins and that does not cancel between the runs. The factor 4 leaves a 2.4% chance that one of
384 bins fails by chance.

======================================  ======================  ======================
Figure (runs/pdj, seeds 71 and 72)      320 MBd                 80 MBd
======================================  ======================  ======================
count per bin                           15,010 to 15,728        3,818 to 4,097
tolerance                               0.0020 to 0.0022 UI     0.0022 to 0.0026 UI
largest difference                      0.00025 UI              0.00047 UI
bins passed                             192 of 192              192 of 192
======================================  ======================  ======================

Seeds 81 and 82 pass in all 384 bins as well, the worst at 0.24 of its tolerance. The two
runs share their noise, so the tolerance is conservative, and an error below about 0.002 UI
in a single bin would pass.

Registers
---------

======  ==========  ======  =============================================================
Addr    Register    Access  Content
======  ==========  ======  =============================================================
0x122A  PDJ_STATUS  ro      bit 0 full, the window closed
0x122B  PDJ_SETS    ro      gate sets inside the window since the last clear, stopping at
                            2^32 - 1
0x122C  PDJ_ADDR    rw      bin: class in bits 7:4, third in bits 3:2, second in bits 1:0
0x122D  PDJ_SUM     ro      sum of the four banks' sums at PDJ_ADDR, 2^-10 UI
0x122E  PDJ_COUNT   ro      sum of the four banks' counts latched by the PDJ_SUM read
======  ==========  ======  =============================================================

residual_hist claims 0x1220 to 0x122E and takes three more inputs, all for the same set as
its slot inputs.

==============  =====  ======  ==========================================================
Port            Dir    Width   Function
==============  =====  ======  ==========================================================
slot_valid      in     4       slot ``k`` is kept (slots 0 to ``m - 1``)
slot_symbol     in     4 x 2   ``s_k`` of slot ``k``
slip_lsb        in     1       bit 0 of SLIP_COUNT, straight from loop_nco
==============  =====  ======  ==========================================================

A slip follows the set at the slot ports in cycle ``u`` when ``slip_lsb`` in cycle
``u - SLOT_LATENCY + 1`` differs from its value in cycle ``u - SLOT_LATENCY``. The NCO
updates on a set in the cycle after its broadcast, and the set reaches the slot ports
SLOT_LATENCY cycles after the broadcast.

Resources and timing
--------------------

A tenth of the shipping lanes and histograms is 3,397 LUT4, 6.5 EBR and 3.7 MULT18X18D
(31,516 + 2,457 LUT4, 17 + 48 EBR and 37 multipliers in Resources). A tenth of the
customer's estimates for the same units is 2,660 LUT, 6.4 RAM and 4.8 multipliers. The
plan leaves the lanes unchanged, so the whole planned growth falls in residual_hist.

===========================================  =====  ==========
Item                                         LUT4   Flip-flops
===========================================  =====  ==========
one slot: forwarding multiplexer, 36 bits    (72)   (110)
one slot: sum and count adders               (36)   (36)
one slot: rounding and clamp of ``r'``       (24)   (12)
one slot: bin keys, compare, valid, limit    (20)   (40)
one slot: clear and readout address mux      (52)   (24)
four slots, four times the rows above        816    888
four-bank read sums (26 and 14 bits)         114    40
history, slip delay                          20     17
window, PDJ_SETS counter                     46     34
register decode and read multiplexer         100    60
total                                        1,096  1,039
===========================================  =====  ==========

The rows in parentheses are one slot's share and are counted in the four-slot row only. The
estimate is 1,096 LUT4, 4 EBR and no multiplier. A synthesized sketch of the same logic, made
when the plan was reviewed, took about 1,430 LUT4 counted as the Resources table counts, 30%
above the estimate, so we plan on about 1,450 LUT4. That is 54% of the binding limit, the
tenth of the customer's estimate (2,660 LUT). For scale, residual_hist synthesized alone
(synth_ecp5 -nowidelut) takes 2,204 LUT4, 152 CCU2C, 1,483 flip-flops and 48 DP16KD, and
its four slot pipelines are of the same kind. The design grows to about 57,000 of the 83,640
LUT4 and 103 of the 208 block RAMs, and the upgrade adds no pins and no clocks.

The built upgrade, in the whole-design synthesis of release 1.1 (commit f200840) counted as
in Resources, takes 3,874 LUT4, 52 EBR and no multiplier in residual_hist (release 1.0:
2,457 LUT4 and 48 EBR) and 32,221 LUT4, 17 EBR and 37 multipliers in the lanes (release
1.0: 31,516). The lanes grew by 705 LUT4 with the level step of Lanes and slots, which
lifted the lane array above its out-of-context floor. Lanes and histograms together grow by
2,122 LUT4 (62% of the tenth of release 1.0 and 80% of the tenth of the customer's
estimate), 4 EBR (62% and 63%) and no multiplier. The whole design is 57,966 LUT4 (1.0:
55,912), 36,107 flip-flops, 103 DP16KD and 79 MULT18X18D. The first build of release 1.1
(commit b2ef15a) kept the lanes of release 1.0 and grew by 1,426 LUT4. Synthesis of the
same unit varies by about 100 LUT4 between netlists (the lanes took 32,329 LUT4 in commit
37cc230, whose lanes are those of f200840).

The bins sit behind the slot outputs, so LOOP_DELAY and the crossing-to-NCO latency (16
cycles, exactly the limit) are untouched. The widest step is stage C, a four-way selection
of 36 bits ahead of a 24-bit carry chain, which is shorter than the 36-bit count of the
histograms. Out of context the lane array and residual_hist are timed against 8.3 ns and
must reach at least 106.7 MHz, and the whole top is closed again on seeds 1 to 4, with seed
3 committed.

Checks
------

The model gets the bins as a function of a datapath run (the slot symbols, classes,
crossings, residuals, ``m``, set validity and the slip count) and the gate, with the history
and window rules above. The histogram unit testbench compares every bin of the four banks
after each case below, and the top-level testbench compares the bins of a 320 MBd and an
80 MBd case with a post-cursor and 0.5% down-spread. Every other case stays bit-exact. The
resources are counted per unit from the whole-design synthesis by
``tools/unit_resources.py``.

These cases must be worked through the design before its RTL is written.

* 320 MBd, a set after one with symbols 2, 1, 3, 0, keeping 1, 3, 0, 2 (four transitions).
  Slots 0 to 3 go to bins 7, 92, 145 and 23. Slots 0 and 1 take both earlier symbols from
  the previous set and slot 2 one of them, and the history becomes 3, 0, 2.
* 80 MBd, one boundary per set with symbols 2, 0, 3, 1, and the same with a set that keeps
  none between the last two. The transition from 3 to 1 goes to bin 168 in both.
* A bank count at 4,094 hit in set ``n`` by slot 0, with slots 1 to 3 of set ``n`` and a hit of
  the same bin in set ``n + 1`` already in the pipeline. Set ``n`` is added in all banks, set
  ``n + 1`` in none, and PDJ_SETS ends at set ``n``.
* A gate of 8 blocks across a hold of 100 invalid sets and a slip. The invalid sets count
  in PDJ_SETS and add nothing, and the three boundaries after each of them have no history.
* A clk_sample reset in the fourth block of a gate. The bins, PDJ_SETS, full and the history
  are gone, PDJ_SUM reads zero for 518 cycles, and the next gate starts afresh.
* One bin updated by the same slot in consecutive cycles, then in cycles two and three
  apart, with and without a window closing on it.
* A read of PDJ_SUM and PDJ_COUNT during a gate, and one in the cycle in which busy falls.

Changes from the plan
=====================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Reason
   * - every interval between the two symbol centres is searched, in two interval units per
       lane, and the slots only choose
     - A crossing outside the predicted boundary's sample interval can't be timed by the lane
       that holds the prediction. A first build that searched per slot needed about 2,300
       bits per slot per cycle and missed 80 MHz at full size on every run.
   * - LOOP_DELAY 12, one cycle more than the plan's latency table
     - The per-interval pipeline takes seven cycles to ``r_s``. The worst crossing still meets
       the 16-cycle limit.
   * - training with the ADC's deskew, marker and ramp patterns
     - Each pattern answers one question: the eye (all bits toggle), the bit and word
       position (one marker word in 8 cycles) and the cycle offset between the sides (a ramp
       that repeats after 16 cycles).
   * - one-word delay per pair
     - A tap wrap plus the bit slip, known only modulo four bits, can leave pairs of one side
       a whole word apart.
   * - cycle alignment after every far-side FIFO restart
     - A reset of one 80 MHz domain alone restarts the FIFO one cycle off without any clock
       loss, and only the cycle alignment can see it.
   * - recorded phase is the signed ``B``
     - A wrapping UI fraction gives wrong slot counts at a deferral.
   * - streaming readout command
     - Register reads carry data in only a quarter of the bridge's traffic.
   * - bridge in bank 3
     - Top and bottom hold 73 pins against the 83 of SDRAM and bridge.
   * - upgrade with 192 bins per bank and 4 EBR, not 768 bins and 8 EBR
     - The class fixes the last of the three preceding symbols, so 12 x 16 bins exist.

.. include:: main_path.rst

.. include:: capture.rst

.. include:: loop_design.rst

.. include:: lock.rst

.. include:: ring.rst

.. include:: clock_reset.rst

.. include:: test_plan.rst

.. include:: floorplan.rst

.. include:: operation.rst
