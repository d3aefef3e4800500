Clocks and resets
=================

The module runs on six clocks. Two PLLs make the board-side clocks, the ADC's forwarded
clock makes the capture clocks, and every domain has its own reset, asserted
asynchronously and released on its own clock. Data crosses between domains only through
the five named structures of the architecture: a gray-pointer FIFO, a request and
acknowledge handshake, a dual-clock RAM read after a synchronized done flag, a two-flop
synchronizer for level signals, and a reset synchronizer.

Clocks
------

=======================  ===========  =============================  ====================================
Clock                    Frequency    Source                         Contents
=======================  ===========  =============================  ====================================
``eclk`` left and right  160 MHz      ``adc_dco`` through ECLKSYNCB  IDDRX2F only
                                      (left) and ECLKBRIDGECS
                                      (right)
``clk_sample``           80 MHz       left CLKDIVF                   capture output, conditioning, lanes,
                                                                     detector, loop, BSN, histograms,
                                                                     profile, record packer, snapshot
                                                                     writes, sample registers
``clk_capture_right``    80 MHz       right CLKDIVF                  right IDDRX2F, far-side FIFO writes
``clk_sdram``            133.333 MHz  system PLL, CLKOP              SDRAM controller, record FIFO reads,
                                                                     readout engine and FIFO writes
``clk_reg``              50.000 MHz   system PLL, CLKOS              bus master, registers, training,
                                                                     clock-loss monitor, ADC SPI, reset
                                                                     controller
``clk_usb``              100.000 MHz  bridge PLL, CLKOP              bridge pins, host FIFO ends
=======================  ===========  =============================  ====================================

``constraints/board.lpf`` gives every one of these a FREQUENCY by port or net name, so that
nextpnr times them.

PLL settings
------------

Both PLLs take their feedback from CLKOP, so ``f_CLKOP = f_in * CLKFB_DIV / CLKI_DIV`` and
the VCO runs at ``f_CLKOP * CLKOP_DIV``. The VCO must lie between 400 and 800 MHz and the
phase detector between 3.125 and 400 MHz.

======  =======  ========  =========  =========  =========  =======  ====================
PLL     Input    CLKI_DIV  CLKFB_DIV  CLKOP_DIV  CLKOS_DIV  VCO      Outputs
======  =======  ========  =========  =========  =========  =======  ====================
system  25 MHz   3         16         6          16         800 MHz  133.333 MHz (CLKOP),
                                                                     50.000 MHz (CLKOS)
bridge  100 MHz  1         1          6          unused     600 MHz  100.000 MHz (CLKOP)
======  =======  ========  =========  =========  =========  =======  ====================

The two system outputs only share a VCO at 400 or 800 MHz, the common multiples of
133.33 and 50 MHz inside the VCO range. ecppll picks a 666.67 MHz VCO for the 133.33 MHz
output, which leaves 51.28 MHz as the nearest second output, so we set the system PLL by
hand with the VCO at the top of its range. The phase detector then runs at
8.333 MHz. Both outputs are exact, so the SDRAM and register clocks have a fixed phase
relation, although no path relies on it. The bridge settings are the ones ecppll gives for
100 MHz in and out. Both PLLs use the loop-filter attributes that ecppll writes for every
setting. The CPHASE values place both outputs on the same VCO edge.

We use the bridge PLL only to remove the insertion delay of the global clock tree, so that
``clk_usb`` edges sit on ``usb_clk`` edges at the pins. Its input is the lower-right corner
PLL input (U16), and nextpnr places it in the lower-right PLL. The system PLL takes the
upper-left PLL input of bank 0 (A6) and is placed in the upper-left PLL, which leaves the
upper-right PLL free.

Resets
------

The board reset ``reset_n`` and the system PLL lock together drive a reset synchronizer in
``clk_reg`` that resets a small controller. The controller owns one enable flop per
reset below. A request from the register bus (a ``RESET_CONTROL`` write, opcode 3, or the
bus master giving up a sample request after a clock stop) holds the matching enable low for
RESET_HOLD_CYCLES (16) ``clk_reg`` cycles. Every reset is asserted from its flop without a
gate in between, and released through a three-flop reset synchronizer in its own clock, so
it reaches every flop of its domain within the same cycle.

==========================  =====================  ==================================================
Reset                       Clock                  Asserted by
==========================  =====================  ==================================================
``rst_reg_n``               ``clk_reg``            board, system PLL, opcode 3
``rst_usb_n``               ``clk_usb``            board, system PLL, bridge PLL,
                                                   ``RESET_CONTROL.usb``
``rst_sdram_n``             ``clk_sdram``          board, system PLL, ``RESET_CONTROL.sdram``
``rst_sample_n``            ``clk_sample``         board, system PLL, ``RESET_CONTROL.sample``
``rst_capture_right_n``     ``clk_capture_right``  board, system PLL, ``RESET_CONTROL.capture_right``
``rst_link_usb_n``          ``clk_usb``            everything that resets ``clk_usb`` or ``clk_reg``
``rst_link_reg_n``          ``clk_reg``            everything that resets ``clk_usb`` or ``clk_reg``
``rst_handshake_reg_n``     ``clk_reg``            everything that resets ``clk_reg`` or
                                                   ``clk_sample``, and the bus master giving up a
                                                   request
``rst_handshake_sample_n``  ``clk_sample``         everything that resets ``clk_reg`` or
                                                   ``clk_sample``, and the bus master giving up a
                                                   request
``rst_record_sample_n``     ``clk_sample``         everything that resets ``clk_sdram`` or
                                                   ``clk_sample``
``rst_record_sdram_n``      ``clk_sdram``          everything that resets ``clk_sdram`` or
                                                   ``clk_sample``
==========================  =====================  ==================================================

The last six rows are the reset pairs of the host crossings and of the record FIFO. Both ends of a FIFO or
handshake share one enable flop, so a reset of either domain resets both ends at once, and
each end also passes the other end's reset through a two-flop synchronizer and refuses
transfers until it has seen the other end released. The system PLL is in every row because
the reset requests and the peers of every crossing run on ``clk_reg``.

A domain whose clock is stopped goes into reset at once and stays there until its clock
returns, because the release needs three edges. The ``STATUS`` register shows each
domain's reset as sampled in ``clk_reg``. The bridge chip's own reset ``usb_reset_n`` follows
only the board reset and the system PLL, so domain resets never drop the USB link.

A loss of the ADC clock resets nothing. The capture's clock-loss monitor raises a sticky
flag, the loop holds, and the capture restarts and retrains itself, as the capture unit
description explains.

Crossings
---------

Data crosses between clocks only through the five structures above, and the first flop
that samples a crossing in the other domain must belong to one of them:

================================  ==============================================================
Capture                           What the capturing flop is
================================  ==============================================================
two-flop synchronizer             the first stage (``meta``) of a ``sync2``, fed by one register
                                  with nothing but buffers or inverters between
reset synchronizer                the asynchronous reset of any stage of a ``reset_sync``
gray pointer                      the first stage of the ``sync2`` of a gray-coded FIFO pointer,
                                  fed straight from the pointer register
held word                         any flop that takes a word the protocol holds still from
                                  before its synchronized flag leaves until it has been read
RAM after its flag                a read of memory contents that a synchronized pointer or done
                                  flag has shown to be written
================================  ==============================================================

The bound of a crossing is the smaller of its two clock periods, and the routed delay from
the launching flop to the capturing one must stay below it. For a synchronizer this keeps
most of a cycle for the first stage to settle. For a held word it means that the word has
arrived before the flag, which needs two flops to cross, announces it. nextpnr times these
paths like any other but ignores false paths, so the bound is checked on its routed delays.
A row's worst path is the one with the least margin to its bound.

.. list-table::
   :header-rows: 1
   :widths: 24 17 17 30 6 6

   * - Crossing
     - From
     - To
     - Structure
     - Worst (ns)
     - Bound (ns)
   * - Host commands
     - ``clk_usb``
     - ``clk_reg``
     - gray FIFO of 8 x 64 bits
     - 1.15
     - 10
   * - Host responses
     - ``clk_reg``
     - ``clk_usb``
     - gray FIFO of 8 x 64 bits
     - 5.08
     - 10
   * - Host FIFO read pointers
     - either end
     - the other end
     - gray pointers through sync2
     - 1.11
     - 10
   * - FIFO peer resets
     - either end
     - the other end
     - sync2
     - 1.67
     - 7.5
   * - Sample register requests
     - ``clk_reg``
     - ``clk_sample``
     - handshake, ``req_seq`` through sync2, request word held
     - 2.02
     - 12.5
   * - Sample register answers
     - ``clk_sample``
     - ``clk_reg``
     - handshake, ``ack_seq`` through sync2, response word held
     - 4.19
     - 12.5
   * - SDRAM register requests
     - ``clk_reg``
     - ``clk_sdram``
     - handshake, as the sample one
     - 5.94
     - 7.5
   * - Readout start
     - ``clk_usb``
     - ``clk_sdram``
     - handshake
     - 3.04
     - 7.5
   * - Handshake peer resets
     - either end
     - the other end
     - sync2
     - 1.17
     - 7.5
   * - Over-rate
     - ``clk_sample``
     - ``clk_reg``
     - sync2, a level whose rises last at least three cycles
     - 1.36
     - 12.5
   * - Detector lock
     - ``clk_sample``
     - ``clk_reg``
     - sync2, a level whose rises last at least three cycles
     - 1.11
     - 12.5
   * - Clock-loss unlock request
     - ``clk_reg``
     - ``clk_sample``
     - sync2, a level held until answered
     - 1.14
     - 12.5
   * - Clock-loss unlock answer
     - ``clk_sample``
     - ``clk_reg``
     - sync2, a level
     - 1.13
     - 12.5
   * - Domain reset state
     - ``clk_usb``, ``clk_sdram``, ``clk_sample``, ``clk_capture_right``
     - ``clk_reg``
     - sync2
     - 1.01
     - 7.5
   * - Bridge PLL lock
     - asynchronous
     - ``clk_reg``
     - sync2
     - none
     - none
   * - Reset enables
     - ``clk_reg``
     - each domain
     - reset synchronizer
     - 2.06
     - 7.5
   * - Pair and unit resets
     - any domain
     - the other ends
     - reset synchronizer
     - 2.49
     - 7.5
   * - Capture commands
     - ``clk_reg``
     - ``clk_sample``, ``clk_capture_right``
     - toggle through sync2, command code and result index held
     - 5.13
     - 12.5
   * - Capture results
     - ``clk_sample``, ``clk_capture_right``
     - ``clk_reg``
     - done toggle through sync2, results held, pair memories read after it
     - 7.51
     - 12.5
   * - Capture clock beats and drift
     - ``clk_sample``, ``clk_capture_right``
     - ``clk_reg``
     - sync2
     - 1.34
     - 12.5
   * - Capture valid release
     - ``clk_reg``
     - ``clk_sample``
     - reset synchronizer
     - 2.08
     - 12.5
   * - Gearbox reset
     - ``clk_reg``
     - ``clk_sample``, ``clk_capture_right``
     - held by the restart order
     - 5.84
     - 12.5
   * - Far-side samples
     - ``clk_capture_right``
     - ``clk_sample``
     - gray FIFO of 16 x 64 bits
     - 1.12
     - 12.5
   * - Record words
     - ``clk_sample``
     - ``clk_sdram``
     - gray FIFO in a DP16KD
     - 1.17
     - 7.5
   * - Writer halt and reason
     - ``clk_sdram``
     - ``clk_sample``
     - sync2, reason held while halted
     - 5.63
     - 7.5
   * - Readout active, clear and clock lost
     - ``clk_sdram``, ``clk_sample``, ``clk_reg``
     - the other end
     - sync2
     - 1.82
     - 7.5
   * - Readout words
     - ``clk_sdram``
     - ``clk_usb``
     - gray FIFO in a DP16KD
     - 1.35
     - 7.5
   * - Snapshot arm and done
     - ``clk_reg``, ``clk_sample``
     - the other end
     - sync2
     - 1.33
     - 12.5
   * - Snapshot BSN and invalid flag
     - ``clk_sample``
     - ``clk_reg``
     - held from the end of the fill to the next arm
     - 1.83
     - 12.5
   * - Snapshot RAM
     - ``clk_sample``
     - ``clk_reg``
     - dual-clock RAM read after done
     - 0.00
     - 12.5

The worst routed delays are those of the committed seed of release 1.4 (commit 7d93664,
seed 3), on which all 3,005 paths between two clocks map to a row (``make crossings``).

A run clear can leave NCO_STATUS.over_rate or the detector's lock set for a single
``clk_sample`` cycle (12.5 ns), and a synchronizer that samples every 20 ns misses such a
pulse whenever none of its edges falls within it, in three cases of eight. Both levels
therefore cross from a ``rise_stretch`` copy (``over_rate_held`` and ``locked_held``) that
holds every rise for three cycles. Within 37.5 ns at least one ``clk_reg`` edge falls
8.75 ns or more from either end of the pulse, so the first stage samples it cleanly. A gray
FIFO's memory is written in the same edge as the pointer that exposes it, and that pointer
needs two read-clock flops to arrive, so its read is a RAM after its flag. The request word
of a handshake changes in the same ``clk_reg`` edge as ``req_seq`` and then stays put until
the answer has been taken, and the response word likewise changes with ``ack_seq``. The
record and readout FIFOs and the snapshot keep their memories in DP16KD blocks written on one
port and read on the other, so their contents cross inside the block with no routed delay.
Bridge PLL lock comes from the PLL, which nextpnr does not time, so it has no routed path.

The capture unit talks to its engines through toggles and holds its command code and result
index while an engine runs, as the capture unit description explains. Its gearbox reset
(``ddr_reset`` into every IDDRX2F) counts as a held word, because the restart order releases
it only while the edge clocks are stopped. An abort (clock loss or a capture-domain reset) can
drop it while the clocks run, but the next run restarts the clocks in order before any sample
is used. The stop and divider resets themselves end on
ECLKSYNCB and CLKDIVF, which nextpnr treats as asynchronous ends.

How the check works
~~~~~~~~~~~~~~~~~~~

``make crossings`` runs ``tools/crossings.py`` on a routed result (``build/full/seed3`` unless
``CROSSINGS_RUN`` names another). ``flow/pnr.sh`` runs two scripts in nextpnr after routing
(``flow/post_route.py``), and ``flow/crossing_capture.py`` among them writes every net with
its driver, its users and their routed delays, and every cell with its type, placement,
clock nets and source line. The tool walks from every register through the logic to every
register of another clock, adding clock-to-out, routing, LUT and setup delays from the speed
grade file as nextpnr does. It reports every launching and capturing pair, maps it to a row of
the table above through ``flow/crossings.toml``, checks that the capture is of the kind its
row allows, and compares each row's worst path with its bound.

A flop is named by the net on its output, which carries the RTL register name and its
aliases. Yosys builds cell names from neighbouring nets, so a cell name can point at the wrong
register, and the map never matches one. Where Yosys dropped a register name (registers it
merges), the map names the always block by its source line instead, for example
``src:rtl/common/req_ack.sv:52`` for the request side of a handshake, and an I/O cell goes by
its pin. These lines must follow the RTL, and a moved line shows up as a path with no row.

The tool fails on a path that maps to no row or to rows of different kinds, on a capture
that is not of its row's kind, on a delay above its bound, on a table row with no entry in the
map or the reverse, on a row with no path, on a clock net that is not one of the five clocks
above, and on an asynchronous end that is neither a pin nor a clock control listed in the
map. It also rebuilds nextpnr's worst path for every pair of clocks and fails unless it agrees
with the critical path of nextpnr's report within 0.01 ns. Contents of distributed RAM that
cross on their way to a read (the gray FIFOs and the capture engines' pair memories) are timed
from the write clock with the RAM's clock-to-output delay, which nextpnr does not do, so they
stay out of that comparison.

On commit fcb3e33 the check failed on two groups of paths in the capture unit, and both were
fixed before the release. Each capture engine loaded its eye-tracker stage registers in every
cycle from its pair memories, whose read address was the sequencer's ``result_index`` in
``clk_reg`` while the engine was idle, so the registers sampled a value that changed in
another clock (306 paths, worst 5.30 ns). The values were reloaded before use, so nothing
went wrong, but the capture was of none of the five kinds. The engine now reads through its
own probe index only, and the result port has a read of its own on the ``clk_reg`` index.
Yosys's FSM pass had also re-encoded the sequencer's command codes and the engines' state
registers, and the new flops carried neither a register name nor a source line (145 paths).
These registers are now kept as written (``fsm_encoding`` none). The two ``merge_code`` flops
still lose their name to a downstream LUT, so the map takes them by their source line.

Hold
~~~~

Every register input keeps a hold margin of at least 0.327 ns against its own clock on the
committed seed (0.408 ns on every clock but clk_sample, whose tightest input is a block RAM
address), and each run's summary lists the worst per clock (``summary.md`` beside the
routed result). nextpnr checks hold only between registers of one clock or of related
clocks, and no two clocks here are related, so the crossings get no hold check. They need
none. A synchronizer or reset synchronizer resolves whatever it samples, early or late, and a
held word, a gray FIFO's memory word and a snapshot entry do not change while they can be
sampled. Inputs from pins and outputs to pins are covered by the interface timing budgets of
the specification (section Interface timing), checked on the routed pin cells by
``make io-check``, not by nextpnr. nextpnr also assumes that the global clock networks have
no skew, and no figure for that skew was found, so the hold margins within a clock stand
without it.

An earlier full-size run showed the reset of the ``clk_sdram`` reset synchronizer 2.5 ns late
on its own clock (-1.27 and -2.54 ns from ``clk_reg`` to ``clk_sdram`` in the hold summary,
read as if the two clocks had aligned edges). At that time ``clk_sdram`` drove only the three
flops of that synchronizer and the PLL feedback, because the SDRAM controller was not yet in
the design. nextpnr-ecp5 puts a clock on a global network only when it drives at least five
clock pins, so these three were clocked through general routing. The figure itself was
harmless. A reset synchronizer resolves its release whatever the skew, so a late clock moves
the release by one cycle at most, and the three flops shared the same late clock. The skew
would have cost setup margin only once the synchronizer released flops on the global network,
2.5 ns of the 7.5 ns period on the release path. Since the SDRAM controller landed, the global
``$glbnet$clk_sdram`` has 1,670 loads, and the three flops of the synchronizer hang on it with
no clock routing delay, like every other flop of their domain, so no fix is needed. The
crossing check fails if any clocked cell hangs on a clock net other than the five global ones,
so a clock left off the global network cannot pass unseen.

Resets of one domain
--------------------

The testbench case ``reset_each_domain`` resets every domain alone in mid-traffic and makes
an access in the first cycle after each reset ends, and ``clock_stop`` stops the ADC clock
under register traffic. What the host sees in each case is given in the host protocol
description, section Resets.
