Lock detector
=============

The lock detector tells the host, and the ring record, whether the recovered clock follows the
signal. It watches what the loop already forms for every set and judges it over windows of
LOCK_WINDOW sets. A window is good when the detector error is small, enough crossings were
timed, few transitions were missed, the UI length stayed inside its clamp, the NCO kept no more
boundaries than the UI length allows, the outer levels were seen and nothing held or slipped. A
run of LOCK_ACQUIRE good windows declares lock, and a run of LOCK_RELEASE bad windows declares
a loss. The detector sits beside the profile estimator on the phase detector's output and is
off the loop path, so the crossing-to-NCO latency does not change.

An input held at one level gives no crossing, or an occasional one from noise, so the
detector has little or no error to judge, no miss (a miss needs a symbol change) and no slip. The minimum crossing count of a good window keeps
such an input from reading as locked, both to acquire and to keep lock. A dead input is not
always that quiet. Noise at mid-scale, and the ADC's idle code too, can give about two
crossings per set once the lanes freeze on symbols 1 and 2 (below), and the outer-symbol test
is what rejects those.

Window statistic
----------------

Set ``n`` counts from 0 at the first set of a run, as in the model (``n`` is the set index
of the datapath run). For each set the detector takes its detector error ``e_n``
(``pd_error``), its weight ``w_n`` (``pd_weight``), its hold bit ``h_n`` (``pd_hold``), the
crossings ``c_n`` timed in its four slots, the misses ``m_n`` of its four slots, the
boundaries ``q_n`` that the NCO kept for it (``m`` of its broadcast, 0 to 4), the outer
symbols ``o_n`` (valid slots whose decided symbol is 0 or 3, 0 to 4), the slips
``s_n`` of its update (0 or 1), ``k_n``, which is 1 when the set's ``P`` equals P_MIN or
P_MAX, and the adjacent crossings ``a_n``. The valid slots of a set are its first ``v_n``
slots in boundary order, and ``x_{n,j}`` is 1 when valid slot ``j`` timed a crossing. Then
``a_n`` counts the valid slots ``j`` with ``x_{n,j} = 1`` whose boundary before also timed a
crossing: slot ``j - 1`` of the same set for ``j >= 1``, and for slot 0 the last valid slot
of the latest earlier set of the run that had one (none at set 0 of a run, or after a
clock-loss request). Window ``k`` holds sets ``kN`` to ``kN + N - 1``, with ``N`` the value of
LOCK_WINDOW, and gives

=====  ================================================  ===================================
Sum    Definition                                        Width and limit
=====  ================================================  ===================================
E      sum of ``|e_n|`` over the sets with ``w_n > 0``   32 bits, stops at 2^32 - 1
       and ``h_n = 0``
C      sum of ``c_n``                                    18 bits
M      sum of ``m_n``                                    18 bits
K      sum of ``q_n``                                    18 bits
O      sum of ``o_n``                                    18 bits
A      sum of ``a_n``                                    18 bits
S      sum of ``s_n``                                    8 bits, stops at 255
H      1 when any ``h_n`` is 1                           1 bit
X      1 when any ``k_n`` is 1                           1 bit
=====  ================================================  ===================================

The window is good when H = 0, S = 0, X = 0, C >= LOCK_MIN_CROSS, M <= LOCK_MAX_MISS, K <=
LOCK_MAX_KEPT, 8 O >= C, 8 A >= C and E <= LOCK_MAX_ERROR, and bad otherwise. C, M, K, O and
A never exceed 4 x 65,535, so they need no limit. Four limits grow with the window and must
be scaled together whenever the host changes LOCK_WINDOW: LOCK_MIN_CROSS, LOCK_MAX_ERROR,
LOCK_MAX_MISS and LOCK_MAX_KEPT. Operation (Lock detector) gives the rule for each from the
boundaries ``B`` of a window. The outer-symbol and adjacent-crossing tests are fixed ratios
and have no register, so they need no change with the baud rate or the window, although their
statistical margin shrinks with the symbols that a window holds. ``E`` is in the pd_error LSB
(2^-12 sample), so it also grows with the UI length, and its defaults are set per baud rate.

The clamp term is needed because a signal just beyond P_MIN or P_MAX is still followed by the
phase path, with a steady error that grows with the distance. At 0.01% beyond the clamp at
320 MBd the error is about 0.005 UI, well inside any error limit that admits the loop's own
tracking error, and slips start only about 1% beyond it.

The crossing count is what separates a signal at half the set baud rate. With the NCO at
``P = 4`` and a 160 MBd signal every real transition falls on every other boundary, so its
error is small, the boundaries between fall inside symbols and miss nothing, and only ``C`` is lower:
1.5 crossings per set for random PAM4 against 3.0 at the right rate. Lock is therefore
specified for signals with at least 0.55 transitions per UI (random PAM4 has 0.75), and
LOCK_MIN_CROSS is 0.55 times the UIs of a window less the binomial spread, so random data at
half the rate never passes. The defaults of Operation are derived that way. ``E`` and
``C`` are set together, because a window whose crossings come from few sets has a small
``E`` as well.

The crossing count alone does not hold for a half-rate signal that changes at almost every
one of its own symbols. A 160 MBd clock pattern on the 320 MBd registers gives 2 crossings
per set, as many as a signal at the set rate with 0.5 transitions per UI. The
adjacent-crossing test separates them. At half the rate the transitions fall on every other
boundary, so no crossing ever follows a crossing at the boundary before, and ``A`` is 0
whatever the pattern. At the set rate, ``B`` boundaries with ``C`` crossings among them have
at least 2 C - B adjacent pairs, so 8 A >= C holds for every signal whose timed crossings
make up 8/15 (0.533) of its boundaries or more. Random PAM4 gives A close to 0.75 C, six
times the limit. A signal at the set rate whose symbols all come in pairs is, sample for
sample, a signal at half the rate, and cannot be told from one. It reads as unlocked, and
LOCK_STATUS.paired shows why.

The boundary count is needed because the NCO can also settle on a fraction of the signal's
UI, away from the clamp. With the 80 MBd registers and a 70 MBd signal the loop was seen to
hold P at 9.15 samples, half the signal's UI, for up to 504 windows. Only the boundaries near
a real transition see one, so ``C`` is that of a signal at the set rate and the residuals
are as small as in a true lock, but ``K`` is about twice what P_INIT allows.

Whenever the loop follows a signal, at its UI or at a fraction of it, ``K`` counts the NCO's
UIs in the window, and ``B`` is that count at the set rate. So the bound of Operation,
LOCK_MAX_KEPT = 17 B / 16, limits the ratio of the signal's rate to the set rate to about
17/16. A signal up to 6% faster than the set rate can read as locked, one more than 6.25%
faster never does, and a loop on half or a quarter of the UI keeps 2 B or 4 B. A slower
signal does not meet the bound at all. Whether it reads as locked depends on how far the loop
pulls in from P_INIT and on the clamp, whose P_MAX of 16.2 samples sets the floor at 79.0 MBd.
For example a 320 MBd signal with the 160 MBd registers is followed at its own UI, where P
ends at about 4 samples (lock run, runs/lock). Every boundary is then a real one, and the
signal is rejected because it runs at twice the set rate, with ``K`` at 2 B.

``K`` can't exceed 4 N, four slots in each of the window's ``N`` sets, so a LOCK_MAX_KEPT of
4 N or more never fails a window. At 320 MBd ``B`` is 4 N already, and the bound can't act at
that rate, where the clamp (P_MIN of 3.98 samples, 321.6 MBd) limits the rate instead. The
reset value of 2,176 is above 4 N for the default window, so a host that programs a lower
rate and leaves LOCK_MAX_KEPT at reset turns the term off. A LOCK_MAX_KEPT of 0 fails every
window in which the NCO kept a boundary, so lock is never declared.

An input at mid-scale with noise is not always flat to the lanes. When the signal goes, each
lane's level tracker pulls only the level of the symbol it decides first toward zero, so its
threshold moves away from the noise and the lane keeps deciding that symbol. The lanes freeze
on a fixed pattern of symbols 1 and 2 that repeats every 16 samples. At 320 MBd that pattern
can have a transition at two of the four boundaries of every set, timed with a smaller error
than a real signal gives, and without the outer-symbol test the model kept lock on it in 5 of
the 24 removals at 320 MBd of the lock run (runs/lock). Symbols 0 and 3 are never decided then,
while random PAM4 decides them at half its boundaries and any PAM4 signal at some, so the
window also counts the outer symbols and needs at least an eighth of its crossing count of
them. Lock is therefore specified only for signals that decide symbols 0 or 3 at least that
often. Random PAM4 gives about two thirds, five times the limit, and a signal that never
leaves the inner levels never locks. In the noisy mid-scale removals of the lock run ``O``
stayed at 16 or less against ``C`` of 211 or more.

Deferrals are not used, although the loop has them, because a UI length that does not divide
16 samples defers a boundary in ordinary operation.

State
-----

The detector keeps the locked bit ``L``, a count ``g`` of good windows in a row while
unlocked and a count ``b`` of bad windows in a row while locked. All three are 0 after a
reset and while LOOP_CONTROL.run is clear, which the detector takes as a level, because no
set strobe comes while the loop is stopped. While the capture is invalid the sets go on as
holds. At the last set of each window:

============  ======  ==========================================================================
Window        ``L``   Action
============  ======  ==========================================================================
good          0       ``g`` = ``g`` + 1; when it reaches LOCK_ACQUIRE, ``L`` = 1, ``g`` = 0 and
                      lock is declared
good          1       ``b`` = 0
bad           0       ``g`` = 0
bad           1       ``b`` = ``b`` + 1; when it reaches LOCK_RELEASE, ``L`` = 0, ``b`` = 0 and
                      a loss is declared with cause RELEASE
============  ======  ==========================================================================

A window ends at the set in which its count of sets reaches LOCK_WINDOW, or at the next set
after a write that makes LOCK_WINDOW no larger than the count already reached. The other
registers are read at the last set of the window. A write takes effect in the edge after
its register strobe, the one in which the sample register block answers it, and counts for
the sets after that edge. LOCK_ACQUIRE and LOCK_RELEASE of 0 are taken as 1. LOCK_WINDOW
below 16 is stored as 16, so that ``L`` never falls and rises again within 16 sets (200 ns),
which the synchronizer into clk_reg would miss. A lock can still end in the next cycle, when
a clear follows the window that declared it, and the gate below sees such a lock through a
held copy of ``L``. LOCK_MIN_CROSS of 0 is
stored as 1, so that a window without a single crossing never passes. That alone does not
keep a flat input out. Noise on an input held near an outer level can give an occasional
crossing while every decided symbol is an outer one, and with LOCK_MIN_CROSS that low such a
window passes every test. With the defaults of Operation none of the removed or held inputs
of the lock run read as locked again (runs/lock).

When LOOP_CONTROL.run is cleared, ``L``, ``g``, ``b`` and the window return to 0 at once, and
a detector that was locked declares a loss with cause RUN_CLEARED. The next run starts with
window 0 at its set 0.

LOCK_PEAK_ERROR takes the larger of itself and ``E`` at the end of every window, except in
the window that declares lock, which sets it to 0. It therefore covers the windows after the
last declared lock and never the acquisition.

A declared lock stores the BSN of the block of the set that closed the deciding window
(``set_bsn`` at the detector's input) in LOCK_BSN, and a declared loss stores it in LOSS_BSN
with the cause in LOCK_STATUS. A read of the low half of either latches its high half, so
the two halves always belong to one event. A loss with cause RELEASE or RUN_CLEARED also
raises ``lock_loss`` for one cycle, which the ring record takes as a trigger (Event-ended
record). A loss with cause CLOCK raises no ``lock_loss``, because the writer has already
ended the record on the clock loss by the time the sample side runs again.

Clock loss
----------

clk_sample stops with the ADC clock, so ``L`` would hold its last value through a stop and
show lock for as long as the host reprograms the ADC. With TABLE_CONTROL.enable set the sets
after the clock's return are valid and the loop never holds, so the detector would not even
declare a loss then. The state that the host and the pin see is therefore formed in clk_reg
by the gate:

  ``locked = L_sync & clock_present & not pending & not unlock_request``

with ``L_sync`` the detector's ``L`` through a two-flop synchronizer. The detector sends a
copy of ``L`` in which every rise lasts at least three cycles (``locked_held``), because a
run clear or a request in the set after the window that declared lock leaves ``L`` set for
one clk_sample cycle (12.5 ns), which a synchronizer sampling every 20 ns can miss. Every
declared lock therefore shows in STATUS.locked and is counted when it falls. The gate asks
the sample side to clear its state with a four-phase handshake, ``unlock_request`` out and
``unlock_ack`` back, each through a two-flop synchronizer. In clk_reg, every cycle:

=====================================================  =========================================
Condition                                              Action
=====================================================  =========================================
clock_present is 0, or the gate is in reset            ``pending`` = 1 (reset value 1)
``pending``, no request and ``ack_sync`` = 0           ``unlock_request`` = 1
request, ``ack_sync`` = 1, clock_present = 1 and       ``unlock_request`` = 0, ``pending`` = 0,
``L_sync`` = 0                                         unless the first row sets ``pending`` again
=====================================================  =========================================

The sample side, while it sees the request, holds ``L``, ``g``, ``b`` and its window at 0 and
raises ``unlock_ack`` one cycle after ``L`` is 0. When the request falls it lowers the
acknowledge and starts window 0 at its next set, as after a run start, so lock is declared
again only from new good windows. Taking the request while ``L`` is 1 declares a loss with
cause CLOCK, which stores LOSS_BSN once the clock runs again, while clk_reg counted the loss
already at the monitor's detection. The BSN does not move while clk_sample is stopped, so
that BSN is the block in progress when the clock stopped or, when the stop fell in the last
few cycles of a block, the next one.

A clock loss raises ``pending`` for as long as clock_present is 0, and a request is raised
only once the acknowledge of the previous one has fallen, so two stops in short succession
each clear the sample side after their own return. A reset of clk_reg alone raises
``pending`` too, so the sample side is cleared then as well and the cause is again CLOCK.
The request reaches the sample side in its third cycle after a return. A window that closes
in the first two cycles still counts its verdict, and the request then clears whatever it
left. Without the table the sets after a return are holds and can't make a good window.

STATUS.locked is ``locked`` registered. Every fall of it counts LOCK_LOSS_COUNT and sets
FLAGS.lock_lost, and a fall and a write of 1 to FLAGS.lock_lost in one cycle leave the flag
set. A clock loss therefore counts as a loss of lock in the cycle after the monitor clears
clock_present, whether or not the detector ever declares one. LOCK_LOSS_COUNT is cleared only
by a reset of clk_reg. ``led[1]`` shows STATUS.locked. LOCK_STATUS.locked is the detector's
own ``L``, which the host can't read while the clock is absent (CLOCK_ABSENT) and which reads
the frozen value in the first cycles after a return, so the host judges lock from
STATUS.locked only.

Registers
---------

============  =================  ======  ==============================================================
Address       Register           Domain  Content
============  =================  ======  ==============================================================
0x0002        STATUS.locked      reg     bit 10, ``locked`` as above
0x0003        FLAGS.lock_lost    reg     bit 3, set at every fall of STATUS.locked, write 1 to clear
0x000B        LOCK_LOSS_COUNT    reg     falls of STATUS.locked, stops at 2^32 - 1
0x1240        LOCK_WINDOW        sample  sets per window ``N``, bits 15:0 kept, a kept value below 16 stored as 16
0x1241        LOCK_MIN_CROSS     sample  least ``C`` of a good window, bits 17:0 kept, a kept 0 stored as 1
0x1242        LOCK_MAX_ERROR     sample  largest ``E`` of a good window
0x1243        LOCK_MAX_MISS      sample  largest ``M`` of a good window, bits 17:0
0x1244        LOCK_COUNTS        sample  LOCK_ACQUIRE in bits 7:0, LOCK_RELEASE in bits 15:8
0x1245        LOCK_STATUS        sample  ``L``, the last window's verdict, H, S > 0, X, 8 O < C,
                                         8 A < C, K > LOCK_MAX_KEPT and the cause of the last loss
0x1246        LOCK_LAST_ERROR    sample  ``E`` of the last window
0x1247        LOCK_LAST_COUNTS   sample  ``C`` of the last window in bits 17:0, ``min(M, 16383)`` in
                                         bits 31:18
0x1248        LOCK_PEAK_ERROR    sample  largest ``E`` of a window since the last declared lock
0x1249        LOCK_MAX_KEPT      sample  largest ``K`` of a good window, bits 17:0
0x124A        LOCK_BSN_LOW/HIGH  sample  BSN of the block of the last declared lock (0x124A, 0x124B)
0x124C        LOSS_BSN_LOW/HIGH  sample  BSN of the block of the last declared loss (0x124C, 0x124D)
============  =================  ======  ==============================================================

The field layout and reset values are in the register map. The reset values of LOCK_WINDOW,
LOCK_MIN_CROSS, LOCK_MAX_ERROR, LOCK_MAX_MISS, LOCK_MAX_KEPT and LOCK_COUNTS are the defaults
for 320 MBd, and the operating section gives them for every baud rate. LOCK_PEAK_ERROR is
the margin that the false-loss rate of Operation is argued from, so the host can watch it
during a long measurement.

Resets and requests that meet
-----------------------------

=====================================  ========================================================
Event                                  Outcome
=====================================  ========================================================
clk_sample reset alone                 The detector and its registers take their reset
                                       values. ``L_sync`` falls, so STATUS.locked falls and
                                       counts a loss in clk_reg. The request handshake restarts
                                       at the sample end.
clk_reg reset alone                    STATUS.locked, FLAGS.lock_lost and LOCK_LOSS_COUNT
                                       return to 0 and ``pending`` to 1, so the sample side is
                                       cleared through the handshake (cause CLOCK when it was
                                       locked) and STATUS.locked stays 0 until clock_present is
                                       set again and lock is declared anew.
clk_capture_right reset alone          The capture output becomes invalid, the sets hold and
                                       the detector declares a loss after LOCK_RELEASE windows.
clk_sdram or clk_usb reset alone       no effect
clock loss while ``L`` = 0             The request still clears the window, so the windows
                                       after the return start afresh. clk_reg counts nothing,
                                       because STATUS.locked was already 0.
a window ends on the last edge before   The window's verdict is taken on that edge. The request
a clock stop                           is taken after the clock returns and clears whatever
                                       state the verdict left.
LOOP_CONTROL.run cleared and a         The cleared run wins and the loss has cause RUN_CLEARED.
window end in one set
register write during a window         LOCK_WINDOW as above; every other register is read at
                                       the window's last set.
=====================================  ========================================================

Ports
-----

The detector (``lock_detector``, clk_sample) takes one set per strobe with every input
aligned to it, and the top level delays the lane and NCO signals to meet the phase
detector's output. The gate (``lock_gate``, clk_reg) forms ``locked`` and its falls for the
register file.

=================  =====  =====  ==============================================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================================
set_strobe         in     1      one set, at the phase detector's output (``pd_strobe``)
run                in     1      LOOP_CONTROL.run, a level
set_error          in     18     ``e_n`` (``pd_error``)
set_weight         in     6      ``w_n`` (``pd_weight``)
set_hold           in     1      ``h_n`` (``pd_hold``)
set_cross          in     3      ``c_n``, 0 to 4
set_miss           in     3      ``m_n``, 0 to 4
set_slip           in     1      ``s_n``
set_kept           in     3      ``q_n``, the NCO's ``m`` of the set, 0 to 4
set_outer          in     3      ``o_n``, 0 to 4
set_slot_cross     in     4      ``x_{n,j}`` in bit ``j``, 0 on an invalid slot
set_slot_valid     in     4      the valid slots, the first ``v_n``
set_clamp          in     1      ``k_n``
set_bsn            in     64     BSN of the set's block
unlock_request     in     1      from clk_reg, not synchronized
unlock_ack         out    1      to clk_reg
locked             out    1      ``L``
locked_held        out    1      ``L`` with every rise held for at least three cycles, to clk_reg
lock_loss          out    1      one cycle at a declared loss with cause RELEASE or RUN_CLEARED
reg_*              both          register port of the sample kind, as the record packer's
=================  =====  =====  ==============================================================

=================  =====  =====  ==============================================================
Port (lock_gate)   Dir    Width  Function
=================  =====  =====  ==============================================================
sample_locked      in     1      ``locked_held`` of the detector, not synchronized
unlock_ack         in     1      not synchronized
clock_present      in     1      STATUS.clock_present of the monitor
unlock_request     out    1      to clk_sample
locked             out    1      STATUS.locked
lock_fall          out    1      one cycle at each fall of ``locked``
=================  =====  =====  ==============================================================

Timing
------

The detector works in four register stages off the loop path: the set and a copy of the
limits at its input, the window sums, the verdict, and the lock state with ``lock_loss``. A
window's verdict is therefore taken against the limits in force in the cycle its last set
reached the input, and ``L`` and ``lock_loss`` change four cycles after that set. A cleared
run or a request passes the same stages, so a window closed before it is judged first.

The input stage counts a set's adjacent crossings from ``set_slot_cross`` and
``set_slot_valid`` and one bit kept from the sets before, the crossing of the last valid slot
of the latest taken set that had one. That bit is cleared while run is clear or the request
is seen, so the first set after either pairs nothing with its slot 0.

The top level brings every input to the phase detector's output, LANE_LATENCY + PD_LATENCY
(9) cycles after the set's broadcast:

=====================================  ==================================================
Input                                  Source and delay
=====================================  ==================================================
``set_cross``, ``set_miss``,           popcounts of the slot outputs, one register
``set_outer``, ``set_bsn``
``set_slot_cross``,                    the slot outputs, one register
``set_slot_valid``
``set_kept``, ``set_clamp``            popcount of ``bnd_keep`` and ``nco_p`` against
                                       P_MIN and P_MAX at the broadcast, nine registers
``set_slip``                           change of bit 0 of SLIP_COUNT, which moves one cycle
                                       after the broadcast, eight registers
``run``                                LOOP_CONTROL.run as written, no delay
=====================================  ==================================================

The record packer registers its set inputs once, so it takes a set in the same cycle as the
detector's input does. A loss strobe four cycles after the closing set is registered by the
packer one cycle later, with the fifth set after the closing one, which gives
LOCK_TRIGGER_LAG = 5.

In clk_reg, ``L`` reaches STATUS.locked through its held copy, which follows a rise one
clk_sample cycle later and a fall three cycles later, the two synchronizer stages and the
gate's register, three or four clk_reg cycles after the copy changes, and ``led[1]`` one
cycle later.

Crossings
---------

=====================  ==============  ==============  ==================================
Signal                 From            To              Structure
=====================  ==============  ==============  ==================================
``locked_held``        clk_sample      clk_reg         sync2, a level whose rises last at
                                                       least three cycles
``unlock_request``     clk_reg         clk_sample      sync2, a level held until answered
``unlock_ack``         clk_sample      clk_reg         sync2, a level
=====================  ==============  ==============  ==================================

Model
-----

The bit-exact model (``lawu.lock``) forms the same window sums and state from the per-set
arrays of a datapath run (``pd_error``, ``pd_weight``, ``pd_hold``, ``m``, the ``symbol``
and ``cross`` of the valid slots (``slot_valid``), ``P`` against P_MIN and P_MAX, and the differences of ``cross_count``,
``miss_count`` and ``slip_count``) and gives the set of every declared lock and loss. Run clears are given as
the sets at which a new run starts, and the clock-loss request as the sets taken while the
sample side sees it, which belong to no window. A loss from a run clear or a request is
listed at the last set taken before it, whose ``set_bsn`` is still at the detector's input. The top-level cases compare the RTL's LOCK_BSN, LOSS_BSN and LOCK_STATUS with it.
