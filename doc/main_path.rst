Main path
=========

This section defines the data path from the capture output to the NCO bit by bit. The
model (``model/lawu/datapath.py``) and the RTL both implement exactly these rules, and the
testbench compares them cycle by cycle. Widths and constants are those of
``spec/lawu.toml``, which generates the SystemVerilog package ``lawu_pkg`` and the Python
module ``lawu.formats``. A value written Q.f has f fractional bits. ``>>>`` is an arithmetic
shift right (floor division by a power of two) and ``>>`` a logical one on an unsigned value.

Cycles and sample numbering
---------------------------

Every clk_sample cycle carries 16 samples, numbered 0 to 15 in time order. Sample ``i`` of a
cycle belongs to lane ``i``. Within a boundary set's window a sample is named by its index
``n`` relative to sample 0 of that set's cycle, from -9 (previous cycle, sample 7) to 24
(next cycle, sample 8). The lane of window sample ``n`` is ``n mod 16``.

The capture output carries ``sample_code[16]`` (adc_code, offset binary) and
``sample_valid``. The conditioned stream carries ``cond_sample[16]`` (cond_sample, S10) and
``cond_valid``.

Conditioning
------------

Table override
  When TABLE_CONTROL.enable is set in clk_sample, the table generator replaces the ADC data.
  In the ``j``-th enabled cycle (``j`` = 0 in the first), sample ``i`` is
  ``TABLE[(16 j + i) mod 1024]`` and the cycle is valid whatever the capture says. When
  enable is clear the capture's samples and valid bit pass. The table pointer restarts at 0
  every time enable goes from 0 to 1.

Offset and gain
  With ``x = code - 128`` (S8), ``t = x + LANE_OFFSET[i]`` (S9) and
  ``p = t * LANE_GAIN[i]`` (S25), the conditioned sample is
  ``c = sat10((p + 4096) >>> 13)``, saturated to -512 to 511. At unity gain (16384) one ADC
  code is two conditioned LSB.

Latency
  ``cond_sample`` of a cycle leaves conditioning COND_LATENCY clk_sample cycles after
  the capture output register held that cycle.

Mean and power sums
  A write of SUM_CONTROL.start starts an interval at the next conditioned cycle. Over
  SUM_INTERVAL x 64 cycles each lane accumulates ``c`` (mean_sum) and ``c * c``
  (power_sum) of its valid samples. At the end the sums are copied to MEAN_SUM and
  POWER_SUM and SUM_CONTROL.done is set. done clears at the next start.

The NCO and its boundary sets
-----------------------------

The NCO keeps the position ``B`` (nco_b, Q.27 samples) of the first boundary not yet
emitted, relative to sample 0 of the current cycle, the UI length ``P`` (nco_p, Q.27 samples per UI) and the
ramp integrator ``R`` (nco_r, Q.35). Boundary set ``n`` belongs to conditioned cycle ``n``.
Its boundaries are

  ``b_k = B_n + k P_n`` for ``k`` = 0 to 3, kept while ``b_k < 16``,

and ``m_n`` (0 to 4) is how many are kept. ``m_n`` = 0 when ``B_n >= 16``, which happens
near P = 16 (an update can push B past 16 even at P = 15.99). The lanes receive, per kept boundary, ``b12_k = b_k >>> 15``
(bnd_pos, Q.12) and, per set, ``h12 = P_n >> 16`` (half_p, P/2 in Q.12) and ``inv_p``.
Nothing of ``B`` and ``P`` below those bits reaches the lanes.

The NCO broadcasts set 0 in the first clk_sample cycle after it sees LOOP_CONTROL.run set,
and one set every cycle after that. Set ``n`` is broadcast in the cycle in which the lane
array's input holds the look-ahead cycle of the set, and this defines the numbering:
conditioned cycle ``n + 1`` is the one at the lane array's input while set ``n`` is
broadcast, so cycles -1 and 0 precede the first broadcast. While run is clear the NCO state
is ``B = B_INIT`` (sign-extended), ``P = P_INIT``, ``R = 0``, the delay line below holds
hold entries, and the lanes see no boundaries.

Update
  Let ``(e, w, hold)`` be the phase detector output of set ``n + 1 - LOOP_DELAY`` (a hold
  entry when that index is negative). Then

  * if ``hold`` and ``h_{n+1}`` = RESTART_HOLDS (a restart): ``dB = 0``, ``R_{n+1} = 0``,
    ``P_{n+1} = (P_INIT + (P_INIT >> RESTART_P_SHIFT) + (P_INIT >> (RESTART_P_SHIFT + 2)))
    mod 2^32``;
  * else if ``hold``: ``dB = 0``, ``P_{n+1} = P_n``, ``R_{n+1} = R_n``;
  * else if ``w = 0``: ``dB = 0``, ``R_{n+1} = R_n``,
    ``P_{n+1} = clamp(P_n + (R_n >>> RAMP_TO_P_SHIFT))``;
  * else: ``dB = (PHASE_GAIN * e) >>> PHASE_SHIFT``,
    ``P_{n+1} = clamp(P_n + (R_n >>> RAMP_TO_P_SHIFT) + ((FREQ_GAIN * e) >>> FREQ_SHIFT))``,
    ``R_{n+1} = sat32(R_n + ((RAMP_GAIN * e) >>> RAMP_SHIFT))`` when ``a_n`` =
    ACQUIRE_UPDATES and ``R_{n+1} = R_n`` otherwise;

  and ``B' = B_n + m_n P_n - 16 * 2^27 + dB``. clamp limits to P_MIN and P_MAX, and
  neither a hold nor a restart clamps ``P``. ``h`` counts the hold entries in a row:
  ``h_0`` = RESTART_HOLDS, ``h_{n+1} = min(h_n + 1, RESTART_HOLDS)`` when the entry is a
  hold and 0 otherwise. So the holds that open a run are restarts, and after invalid data
  the RESTART_HOLDS-th hold entry in a row and every one after it. ``a`` counts the entries
  that are not holds since the last restart: ``a_0 = 0``, ``a_{n+1} = 0`` after a restart,
  ``a_{n+1} = a_n`` after any other hold and ``a_{n+1} = min(a_n + 1, ACQUIRE_UPDATES)``
  otherwise. So the ramp path acts from the (ACQUIRE_UPDATES + 1)-th entry that is not a
  hold after a restart.

Deferral
  When ``m_n = 4`` and ``B_n + 4 P_n < 16``, a fifth boundary fell inside the cycle. It is
  not emitted here and DEFER_COUNT increments. It opens the next set, usually in [-1, 0).

Over-rate slip
  When ``B' < -1`` (``-2^27``) the NCO drops one UI: ``B_{n+1} = B' + P_n`` and SLIP_COUNT
  increments. Otherwise ``B_{n+1} = B'``. Let ``g_n`` be the number of updates in a row,
  ending with the update from set ``n - 1``, whose entry was not a hold, counted up to
  OVER_RATE_GRACE, with ``g_0 = 0``. A slip in the update from set ``n`` sets the sticky
  over-rate flag only when that update's entry is not a hold and ``g_n`` = OVER_RATE_GRACE.
  After a hold entry ``g_{n+1} = 0``, after any other ``g_{n+1} = min(g_n + 1,
  OVER_RATE_GRACE)``. So a slip in a hold, in the first LOOP_DELAY - 1 + OVER_RATE_GRACE
  updates of a run or in the OVER_RATE_GRACE updates after a hold is counted but not
  flagged.

Reciprocal of P
  In every set ``n`` with ``n mod 32 = 0`` the NCO latches ``P_n``. ``inv_p`` of sets
  ``n + 32`` to ``n + 63`` is ``floor(2^34 / (P_latched >> 11))`` (inv_p, Q.18). Sets 0 to
  31 use ``P_INIT`` in its place.

Lanes and slots
---------------

Levels
  Every lane ``l`` keeps four levels ``lev_l[0..3]`` (level, Q.6). They are held at
  LEVEL_INIT while LOOP_CONTROL.run is clear. The level state of set ``n`` is the state after
  the updates of all sets up to ``n - LEVEL_LAG``. From it come the thresholds
  ``th_l[j] = (lev_l[j] + lev_l[j+1]) >>> 1`` for ``j`` = 0 to 2 and the crossing levels
  ``L_l(a, b) = (lev_l[a] + lev_l[b]) >>> 1``.

Decision
  Every sample is decided once. Sample ``i`` of conditioned cycle ``c`` gets
  ``d = [x >= th_i[0]] + [x >= th_i[1]] + [x >= th_i[2]]`` with ``x = c_i << 6`` and the
  thresholds of the level state of set ``c``. Every set whose window holds the sample uses
  this one decision. ``d(n)`` below is the decision of window sample ``n``.

Symbols either side of a boundary
  For kept boundary ``k`` the centers are rounded to the nearest sample:
  ``p_k = (b12_k - h12 + 2048) >>> 12`` and ``q_k = (b12_k + h12 + 2048) >>> 12``. The
  symbol before the boundary is ``a_k = d(p_k)`` and after it ``s_k = d(q_k)``. ``s_k`` is
  the decided symbol of slot ``k``.

Class
  When ``a_k != s_k`` the boundary is a transition of class
  ``3 a + s - [s > a]`` (0 to 11, so 0 to 1 is class 0 and 3 to 2 is class 11).

Crossing search
  Every interval ``i`` from ``p_k`` to ``q_k - 1`` is searched, interval ``i`` lying
  between window samples ``i`` and ``i + 1``. With
  ``delta(n) = (c(n) << 6) - L_{n mod 16}(a_k, s_k)`` (cross_delta, with the level state
  of the set itself), interval ``i``
  straddles a rising transition (``s > a``) when ``delta(i) < 0 <= delta(i+1)`` and a
  falling one when ``delta(i+1) < 0 <= delta(i)``. Of the straddling intervals the one of
  lowest rank is taken, with ``f = b12_k >>> 12`` (the interval holding the predicted
  boundary) and rank ``2 (f - i)`` for ``i <= f`` and ``2 (i - f) - 1`` for ``i > f``. So
  ``f`` comes first, then ``f + 1``, ``f - 1``, ``f + 2`` and so on. When no interval
  straddles, the transition is a miss (MISS_COUNT) and gives no crossing.

Interpolation
  For a rising transition ``N = -delta(i)`` and ``D = delta(i+1) - delta(i)``, for a
  falling one ``N = delta(i)`` and ``D = delta(i) - delta(i+1)``, so ``1 <= D`` and
  ``0 <= N <= D``. With ``s`` the smallest shift for which ``D >> s < 512``,
  ``D' = D >> s`` and ``N' = N >> s``. The fraction is
  ``u = min((N' * RECIP[D'] + 16) >> 5, 4096)`` (interp_u, Q.12) with
  ``RECIP[d] = round(2^17 / d)`` for ``d`` = 1 to 511 and ``RECIP[0] = 0`` (recip_entry).
  ``round`` is half up.

Residual
  ``r_s = (i << 12) + u - b12_k`` (resid_s, Q.12 samples, positive when the crossing is
  later than predicted) and ``r_ui = (r_s * inv_p) >>> 16`` (resid_ui, Q.14 UI).

Level update
  Window samples are claimed in boundary order and, within a boundary, in sample order: for
  each kept boundary with ``a_k = s_k``, every window sample ``n`` from ``p_k`` to
  ``q_k - 1`` whose lane ``n mod 16`` has no claim yet in this set is claimed with symbol
  ``a_k``. So a lane is updated at most once per set, and its first claim wins. An update
  reads and writes the running level state, which already holds every earlier set's
  updates (the lagged state of set ``n`` serves only decisions and crossing levels). Each
  claim updates its lane with ``x = c(n) << 6`` and ``v = lev[a]``:
  ``lev[a] = v + ((x - v + 2^(LEVEL_SHIFT - 1)) >>> LEVEL_SHIFT)``, where the rounding term
  is 0 when LEVEL_SHIFT is 0.

  The spans are half open and reach into the neighbouring cycles, so that consecutive sets
  tile the sample stream when the grid stands still. Clipping them to the set's own cycle
  would leave the lanes at the cycle edge untrained for good at some phases (P = 4.000 with
  B = 3.4 never claims lane 0, which holds the second sample of every slot-3 crossing). The
  rounding term keeps the levels from settling half an LSB low, which would split rising and
  falling classes by about 0.006 UI.

Validity
  Set ``n`` is valid when conditioned cycles ``n - 1``, ``n`` and ``n + 1`` are all valid.
  An invalid set has no decided symbols, no crossings and no level updates, and its phase
  detector entry is a hold entry.

Phase detector
--------------

For the crossings of a set, ``W = sum CLASS_WEIGHT[class_k]`` (0 to 60) and
``S = sum CLASS_WEIGHT[class_k] * r_s_k``. The error is
``e = sat18((S * WRECIP[W]) >>> 16)`` (pd_error) with
``WRECIP[w] = round(2^16 / w)`` for ``w`` = 1 to 60 and ``WRECIP[0] = 0``. The entry passed to
the loop is ``(e, W, hold)``, with ``hold`` set for an invalid set.

Outputs per set
---------------

Each set gives, at the lane array's output and in the record, per slot ``k`` = 0 to 3:
``slot_valid`` (``k < m_n`` and the set valid), ``symbol`` (``s_k``), ``cross`` (a crossing
was timed), ``class``, ``r_s`` and ``r_ui``. The NCO gives ``B_n``, ``P_n``, ``m_n``, the
slip and deferral counts and the over-rate flag. A 16-bit cycle tag (the set index modulo
2^16) travels with every set so that the testbench can line up RTL and model.

Latency
-------

The crossing-to-NCO latency of a crossing timed in set ``n`` is counted from the clk_sample
cycle in which the capture output register first holds both of its samples to the cycle in
which the NCO first broadcasts set ``n + LOOP_DELAY``, the first set that contains set
``n``'s error. Set ``n`` is broadcast COND_LATENCY cycles after the capture register held
cycle ``n + 1``, so a crossing whose samples lie in cycle ``n + 1`` sees
COND_LATENCY + LOOP_DELAY = 14 cycles, one in cycle ``n`` 15, and one in cycle ``n - 1``
(window samples -9 to -1, reached when B lies in [-1, 0) or P is large) 16. That is exactly
the limit LATENCY_LIMIT (16).
