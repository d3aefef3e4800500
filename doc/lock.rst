Lock detector
=============

The lock detector tells the host, and the ring record, whether the recovered clock follows
the signal. It watches what the loop already forms for every set and judges it over windows
of LOCK_WINDOW sets. A window is good when the detector error is small, enough crossings were
timed, few transitions were missed and nothing held or slipped. A run of LOCK_ACQUIRE good
windows declares lock, and a run of LOCK_RELEASE bad windows declares a loss. The detector
sits beside the profile estimator on the phase detector's output and is off the loop path,
so the crossing-to-NCO latency does not change.

A flat or dead input gives no crossing, so the detector has no error to judge, no miss
(a miss needs a symbol change) and no slip. The minimum crossing count of a good window is
therefore what keeps such an input from ever reading as locked, both to acquire and to keep
lock.

Window statistic
----------------

Set ``n`` counts from 0 at the first set of a run, as in the model (``n`` is the set index
of the datapath run). For each set the detector takes its detector error ``e_n``
(``pd_error``), its weight ``w_n`` (``pd_weight``), its hold bit ``h_n`` (``pd_hold``), the
crossings ``c_n`` timed in its four slots, the misses ``m_n`` of its four slots and the slips
``s_n`` of its update (0 or 1). Window ``k`` holds sets ``kN`` to ``kN + N - 1``, with ``N``
the value of LOCK_WINDOW, and gives

=====  ================================================  ===================================
Sum    Definition                                        Width and limit
=====  ================================================  ===================================
E      sum of ``|e_n|`` over the sets with ``w_n > 0``   32 bits, stops at 2^32 - 1
       and ``h_n = 0``
C      sum of ``c_n``                                    18 bits
M      sum of ``m_n``                                    18 bits
S      sum of ``s_n``                                    8 bits, stops at 255
H      1 when any ``h_n`` is 1                           1 bit
=====  ================================================  ===================================

The window is good when H = 0, S = 0, C >= LOCK_MIN_CROSS, M <= LOCK_MAX_MISS and
E <= LOCK_MAX_ERROR, and bad otherwise. ``E`` is in the pd_error LSB (2^-12 sample), so it
grows with the window length and the UI length, and its defaults are set per baud rate.
Deferrals are not used, because a UI length that does not divide 16 samples defers a
boundary in ordinary operation.

State
-----

The detector keeps the locked bit ``L``, a count ``g`` of good windows in a row while
unlocked and a count ``b`` of bad windows in a row while locked. All three are 0 after a
reset and while LOOP_CONTROL.run is clear. At the last set of each window:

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
registers are read at the last set of the window. LOCK_ACQUIRE and LOCK_RELEASE of 0 are
taken as 1.

When LOOP_CONTROL.run is cleared, ``L``, ``g``, ``b`` and the window return to 0 at once, and
a detector that was locked declares a loss with cause RUN_CLEARED. The next run starts with
window 0 at its set 0.

A declared lock stores the BSN of the block of the set that closed the deciding window in
LOCK_BSN, and a declared loss stores it in LOSS_BSN with the cause in LOCK_STATUS. A declared
loss also raises ``lock_loss`` for one cycle, which the ring record takes as a trigger
(Event-ended record).

Clock loss
----------

clk_sample stops with the ADC clock, so ``L`` would hold its last value through a stop and
show lock for as long as the host reprograms the ADC. With TABLE_CONTROL.enable set the sets
after the clock's return are valid and the loop never holds, so the detector would not even
declare a loss then. The state that the host and the pin see is therefore formed in clk_reg:

  ``locked = L_sync & clock_present & not unlock_request``

with ``L_sync`` the detector's ``L`` through a two-flop synchronizer. ``unlock_request`` is a
clk_reg flop, set in the cycle in which the monitor clears clock_present, and held until the
sample side has answered. The sample side takes the request through a synchronizer, clears
``L``, ``g``, ``b`` and its window while the request is seen, and raises ``unlock_ack``, a
flop that follows the synchronized request one cycle after ``L`` has been cleared. clk_reg
clears the request when it sees ``unlock_ack`` through a synchronizer and ``L_sync`` at 0.
The sample side then restarts with window 0 at the next set, as after a run start, so lock
is declared again only from new good windows. The request is taken by the sample side as a
loss with cause CLOCK_LOSS when ``L`` was 1, which stores LOSS_BSN. BSN does not move while
clk_sample is stopped, so that BSN is the block in progress when the clock stopped or, when
the stop fell in the last two cycles of a block, the next one.

STATUS.locked is ``locked`` registered. Every fall of it counts LOCK_LOSS_COUNT and sets
FLAGS.lock_lost, so a clock loss counts as a loss of lock in the cycle after the monitor
clears clock_present, whether or not the detector ever declares one. ``led[1]`` shows
STATUS.locked.

Registers
---------

============  =================  ======  ==============================================================
Address       Register           Domain  Content
============  =================  ======  ==============================================================
0x0002        STATUS.locked      reg     bit 10, ``locked`` as above
0x0003        FLAGS.lock_lost    reg     bit 3, set at every fall of STATUS.locked, write 1 to clear
0x000B        LOCK_LOSS_COUNT    reg     falls of STATUS.locked, stops at 2^32 - 1
0x1240        LOCK_WINDOW        sample  sets per window ``N``, bits 15:0, 0 stored as 1
0x1241        LOCK_MIN_CROSS     sample  least ``C`` of a good window, bits 17:0
0x1242        LOCK_MAX_ERROR     sample  largest ``E`` of a good window
0x1243        LOCK_MAX_MISS      sample  largest ``M`` of a good window, bits 17:0
0x1244        LOCK_COUNTS        sample  LOCK_ACQUIRE in bits 7:0, LOCK_RELEASE in bits 15:8
0x1245        LOCK_STATUS        sample  ``L``, the last window's verdict, H and S > 0, and the cause of
                                         the last loss
0x1246        LOCK_LAST_ERROR    sample  ``E`` of the last window
0x1247        LOCK_LAST_COUNTS   sample  ``C`` of the last window in bits 17:0, ``min(M, 16383)`` in
                                         bits 31:18
0x1248        LOCK_PEAK_ERROR    sample  largest ``E`` of a window since the last declared lock
0x124A        LOCK_BSN_LOW/HIGH  sample  BSN of the block of the last declared lock (0x124A, 0x124B)
0x124C        LOSS_BSN_LOW/HIGH  sample  BSN of the block of the last declared loss (0x124C, 0x124D)
============  =================  ======  ==============================================================

The field layout and reset values are in the register map. The reset values of LOCK_WINDOW,
LOCK_MIN_CROSS, LOCK_MAX_ERROR, LOCK_MAX_MISS and LOCK_COUNTS are the defaults for 320 MBd,
and the operating section gives them for every baud rate. LOCK_PEAK_ERROR is the margin that
the false-loss rate of Operation is argued from, so the host can watch it during a long
measurement.

Resets and requests that meet
-----------------------------

=====================================  ========================================================
Event                                  Outcome
=====================================  ========================================================
clk_sample reset alone                 The detector and its registers take their reset
                                       values. ``L_sync`` falls, so STATUS.locked falls and
                                       counts a loss in clk_reg. The request handshake restarts
                                       at the sample end.
clk_reg reset alone                    STATUS.locked, FLAGS.lock_lost, LOCK_LOSS_COUNT and the
                                       request return to 0. STATUS.locked stays 0 until
                                       clock_present is set again. The capture's handshakes are
                                       reset, so the loop holds and the detector declares a
                                       loss after LOCK_RELEASE bad windows.
clk_capture_right reset alone          The capture output becomes invalid, the sets hold and
                                       the detector declares a loss after LOCK_RELEASE windows.
clk_sdram or clk_usb reset alone       no effect
clock loss while ``L`` = 0             The request still clears the window, so the windows
                                       after the return start afresh. Nothing is counted.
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
set_run            in     1      LOOP_CONTROL.run for this set
set_error          in     18     ``e_n`` (``pd_error``)
set_weight         in     6      ``w_n`` (``pd_weight``)
set_hold           in     1      ``h_n`` (``pd_hold``)
set_cross          in     3      ``c_n``, 0 to 4
set_miss           in     3      ``m_n``, 0 to 4
set_slip           in     1      ``s_n``
set_bsn            in     64     BSN of the set's block
unlock_request     in     1      from clk_reg, not synchronized
unlock_ack         out    1      to clk_reg
locked             out    1      ``L``
lock_loss          out    1      one cycle at a declared loss, any cause
reg_*              both          register port of the sample kind, as the record packer's
=================  =====  =====  ==============================================================

=================  =====  =====  ==============================================================
Port (lock_gate)   Dir    Width  Function
=================  =====  =====  ==============================================================
sample_locked      in     1      ``L``, not synchronized
unlock_ack         in     1      not synchronized
clock_present      in     1      STATUS.clock_present of the monitor
unlock_request     out    1      to clk_sample
locked             out    1      STATUS.locked
lock_fall          out    1      one cycle at each fall of ``locked``
=================  =====  =====  ==============================================================

Crossings
---------

=====================  ==============  ==============  ==================================
Signal                 From            To              Structure
=====================  ==============  ==============  ==================================
``L``                  clk_sample      clk_reg         sync2, a level
``unlock_request``     clk_reg         clk_sample      sync2, a level held until answered
``unlock_ack``         clk_sample      clk_reg         sync2, a level
=====================  ==============  ==============  ==================================

Model
-----

The bit-exact model forms the same window sums and state from the per-set arrays of a
datapath run (``pd_error``, ``pd_weight``, ``pd_hold`` and the differences of
``cross_count``, ``miss_count`` and ``slip_count``) and gives the set of every declared lock
and loss. The top-level cases compare the RTL's LOCK_BSN, LOSS_BSN and LOCK_STATUS with it.
