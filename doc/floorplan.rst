Floorplan
=========

The pins are placed by hand, and the pin side of the USB bridge is kept next to its bank by a
placement region. Every other cell of the design is placed by nextpnr's static placer with no
region, so the floorplan below is what the placer chose on the committed seed, and we describe
it so that a new colleague can read a timing report and know where its tiles lie.
``make floorplan`` recomputes the figures and the picture from a routed result.

The device
----------

The LFE5U-85F has 123 columns of logic tiles (x 2 to 124) and logic rows from y 2 to 93, with
row 0 at the top. The block RAMs and multipliers are not in columns on this device. They sit
in horizontal rows that cross the whole die, and every row of them interrupts the logic rows.
Everything fixed by the pins and the clock plan is listed below.

===========================================  =================================================
Item                                         Tiles
===========================================  =================================================
MULT18X18D, 52 per row                       rows y 10, 34 and 58, x 4 to 119
DP16KD, 52 per row                           rows y 22, 46, 70 and 82, across the die
ADC sub-buses 0 and 1, frame, forwarded      left edge (x 0), y 11 to 56, banks 7 and 6
clock, ADC SPI
ADC sub-buses 2 and 3                        right edge (x 126), y 11 to 44, bank 2
SDRAM                                        top edge (y 0), x 6 to 121, banks 0 and 1
USB bridge, LEDs and flags                   right edge (x 126), y 47 to 92, bank 3
configuration flash                          bottom edge (y 95), x 11 to 15, bank 8
system PLL, bridge PLL                       upper-left corner, lower-right corner
edge clocks and dividers                     left edge at y 46 (both ECLKSYNCB, the left
                                             CLKDIVF and the ECLKBRIDGECS), right CLKDIVF at
                                             x 126, y 46
global buffers                               clk_sample on the left (x 3, y 46),
                                             clk_capture_right and clk_usb on the right
                                             (x 123, y 46), clk_reg and clk_sdram at the top
                                             (x 67, y 0)
===========================================  =================================================

Where the units sit
-------------------

The figures in this section are those of the committed seed of release 1.2 (commit 1ed98d2,
seed 3). The table and picture at the end of the document are those of the committed seed of
release 1.4 (commit 7d93664, seed 3). A unit's box is the smallest
rectangle that holds all its logic, RAM and multiplier cells, and the middle box drops the
outer 5% of its cells on each side, which is the better guide for a spread unit. The column
share is the width of the box over the 123 logic columns.

The lane array holds about 53,000 of the 98,700 placed cells, so it decides the floorplan. On
this seed it spreads over nearly the whole die. The lane levels and decisions lean to the
left (middle box x 3 to 60, y 7 to 86, centroid x 21), while the interval units, the
crossing-level deltas and the reciprocal ROMs fill x 6 to 91 and y 5 to 92. The interval
units take their 33 multipliers from all three multiplier rows and the reciprocal ROMs use
all four block RAM rows, so nothing keeps the lanes in a band. The slots lie right of the
middle (centroid x 83, y 71), towards the phase detector and the loop. The placement moves a
lot between netlists: on the first build of release 1.2 (a810951), whose netlist differs only
in the SDRAM engine, the slots sat at centroid x 69, y 67.

The capture has to start at both edges, because the IDDRX2F and DELAYF of every pair sit in
the I/O cells of their pins. The right side's engine stays at the right edge (middle box x
113 to 124, y 9 to 23), next to its pins. The left side's engine does not stay at its pins:
its middle box is x 3 to 107, y 5 to 23, and the far-side FIFO and the merge sit at x 69 to
88, y 14 to 20. The sequencer, the clock monitor and the ADC SPI master lie in the top right
(x 91 to 118, y 9 to 23).

The conditioning lies in the top rows (middle box x 42 to 78, y 3 to 31), and the sample
register block around and below it (x 20 to 100, y 4 to 49).

The loop side of the main path takes the lower right. The loop (middle box x 72 to 98, y 30
to 62), the histograms with the jitter bins (x 89 to 122, y 42 to 69) and the phase detector
(x 96 to 112, y 67 to 91) lie close to each other and to the slots, so of the feedback loop
only the slot outputs and the boundary broadcast back to the lanes cross the die. The profile
estimator lies in the bottom right corner (x 100 to 123, y 58 to 92).

The record path sits under the SDRAM pins. The SDRAM controller is in the top rows (middle
box x 76 to 122, y 2 to 11), its command and data registers in the I/O cells, with the record
FIFO near it (centroid x 104, y 12), the BSN source at x 91 to 117, y 24 to 39, and the record
packer at x 87 to 115, y 27 to 43. The snapshot's block RAMs are near the capture output that
it stores (x 75 to 100, y 16 to 24).

The host path takes the right edge. The bus master, the register file and the readout lie at
x 98 to 124, y 20 to 51, and the bridge's pin side is held in the region next to bank 3 (x
110 to 125, y 46 to 95). Its input registers sit in the I/O cells, and 226 of the 231 cells
that the region's patterns match landed in it, the 5 others within x 113 to 124, y 43 to 92.
The worst output path (``usb_txe_n`` to ``usb_data[5]``, 5.10 ns, and 4.65 ns on release
1.4) is within the 5.81 ns that the bridge budget gives an output (Host protocol, Timing
budget). The flash port lies at x 108 to 118 while its pins
are at the bottom left, and its input path takes 8.36 ns, which the flash budget (Flash port)
allows for at 25 MHz.

The design takes 62,220 of the 83,640 logic cells, 103 of the 208 block RAMs and 79 of the
156 multipliers.

The worst clk_sample path of this seed (10.90 ns) runs from the profile estimator's address
register to the answer of the sample register handshake, on seed 1 (10.61 ns) from the
conditioning output to the lanes' look-ahead gather, and on seeds 2 and 4 (10.98 and
11.35 ns) from a conditioning table block RAM to its shifter (runs/full, Release 1.2). The
other seeds were not drawn.

Where the placement is constrained
----------------------------------

Two boxes are always applied, one for the bridge's pin side and one for the phase detector,
the loop and the NCO (x 78 to 107, y 44 to 75). The detector's output, the loop's gain
multipliers and the NCO state form one recursion, and without the box the placer put the
detector 35 tiles from the loop on two of four seeds of commit 433e36f, whose worst path
then crossed that gap (83.86 MHz on seed 2). With the box the same netlist closed clk_sample
at 86.19 to 97.60 MHz on all four seeds (runs/full/regions.md, Detector, loop and NCO box).
The rest of the main path has no region, for the reasons below.

The release 1.2 netlist (commit 1ed98d2) closes every clock with no region in the main path on
all four seeds (clk_sample 88.09 to 94.26 MHz). Its first build (commit a810951) closed seeds
1 and 3 and missed clk_sdram on seed 2 and clk_sample and clk_sdram on seed 4. The release 1.1 netlist (commit f200840) closed seeds 1 to 3, at 90.33,
94.96 and 88.22 MHz, and missed on seed 4 at 73.21 MHz. The first build of release 1.1 (commit b2ef15a) closed all four seeds (86.46 to
92.96 MHz). Release 1.0 closed seeds 1 to 3 at 82.30, 88.57 and 92.33 MHz, and its seed 4
placed at an estimated 63.55 MHz and did not finish routing. Neither missed seed was tried
with the region option. A region would be worth its cost only if it closed such a seed
without losing the others, which the detector and loop box did. The bridge region is the
other exception, because its budget depends on timing that nextpnr does not see: the placer times no
path from a register to a pin against the bridge's clock, so it had put the bridge's pin side
40 rows from bank 3.

Regions have a cost. The static placer ignores them in its analytic phase and honours them only
in its legaliser, which pulls the cells in at a large cost in wirelength and run time. Boxes
large enough for the whole lane array did worse than no region at all. They left 120,000 to
140,000 arcs unrouted after 2,000 s, against 14,000 to 107,000 for the runs without regions, and
pulled the host and SDRAM logic away from their pins, and a band for the lanes made the SDRAM
clock miss by 2.9 MHz. A region is also tied to instance names, so a renamed instance stops the
run (the script refuses a region that catches no cell) rather than silently releasing the cells.
We keep the regions as an option for the seeds of a later netlist that misses. The first
build of the field upgrade closed on all four seeds without them, and the release on three.

The region option
-----------------

``flow/pnr.sh`` always runs ``flow/preplace_regions.py`` before placement, which applies the
bridge region, and adds the optional regions of its table when ``PNR_REGIONS`` is set, all of
them for 1 and otherwise those it names. ``flow/preplace_check.py`` then lists the cells that
landed outside their region, and ``flow/pnr.sh`` prints that list after every run. The list
is information only, also for the bridge, because the bridge budget rests on the routed path
to its pins, which the pin-cell check of every met seed measures (Host protocol, Timing
budget):

::

   PNR_REGIONS=loop flow/pnr.sh SEED OUTDIR NETLIST
   python3 flow/preplace_check.py OUTDIR/routed.json --optional loop

The optional part of the table has two boxes. The first, ``front``, x 10 to 56 and y 30 to
80, holds the conditioning, the 16 lane levels and the lane array's decisions and look-ahead
cells, about 17,000 packed cells. It spans the multiplier rows 34 and 58 and the block RAM
rows 46 and 70, and the script checks
that a box has enough multiplier and block RAM sites before placing, because the legaliser
loops without end when it has too few. About 60 cells escape the box, all within eight tiles
of it.

The second, ``loop``, holds the phase detector, the loop and the NCO and is no longer
optional. The ``front`` box was run on one seed of an earlier netlist, between the lane array
by interval and its final timing work, whose unconstrained runs had met on seed 1 and missed
on seed 2.

=======================  =====  ===========  ==========  =======================  ===============
Netlist                  Seed   Region       clk_sample  Worst clk_sample path    Place, route
=======================  =====  ===========  ==========  =======================  ===============
earlier netlist          1      none         84.44 MHz   conditioning output to   576 s, 1,880 s
                                                         a lane to the gather
earlier netlist          2      none         76.82 MHz   the same, 13.02 ns       574 s, 2,342 s
earlier netlist          2      the box      89.62 MHz   NCO position carry       550 s, 2,469 s
                                                         chain, 11.16 ns
commit fcb3e33           1, 2,  none         93.24,      level update inside      483 to 615 s,
                         3, 4                91.46,      lane 0 (seeds 1 to 3),   931 to 3,136 s
                                             93.96,      conditioning output to
                                             93.91 MHz   the gather (seed 4)
release 77ccd5a          1, 2,  the bridge   82.30,      not compared             509 to 625 s,
                         3      only         88.57,                               974 to 1,336 s
                                             92.33 MHz
release 77ccd5a          4      the bridge   not routed  placement estimate       659 s, stopped
                                only                     63.55 MHz                after 6,839 s
release b2ef15a          1, 2,  the bridge   86.46,      register read (1, 3),    578 to 694 s,
                         3, 4   only         92.96,      lane level (2),          674 to 1,510 s
                                             89.81,      conditioning table (4)
                                             88.10 MHz
release f200840          1, 2,  the bridge   90.33,      register read (1),       589 to 673 s,
                         3, 4   only         94.96,      conditioning table (2),  930 to 1,223 s
                                             88.22,      profile (3), detector
                                             73.21 MHz   placed apart (4)
build a810951            1, 2,  the bridge   87.54,      detector sum (1, 2),     1,022 to
                         3, 4   only         92.78,      table address to the     2,268 s in all
                                             90.07,      handshake (3), detector
                                             77.12 MHz   placed apart (4)
release 1ed98d2          1, 2,  the bridge   94.26,      conditioning output to   1,432 to
                         3, 4   only         91.04,      the gather (1), table    3,800 s in all
                                             91.74,      RAM to shifter (2, 4),
                                             88.09 MHz   profile address (3)
commit 433e36f           1, 2,  the bridge   90.13,      capture LUT RAM (1),     47 to 67 min
                         3, 4   only         83.86,      detector to the loop's   in all, on a
                                             94.93,      multipliers (2, 4),      loaded machine
                                             87.43 MHz   lane decision (3)
commit 45b5780           1, 2,  the bridge   97.60,      slot residual (1),       32 to 44 min
                         3, 4   and the      86.19,      power-sum multiplier     in all, on a
                                loop box     92.79,      (2), lane level (3),     loaded machine
                                             92.54 MHz   capture LUT RAM (4)
=======================  =====  ===========  ==========  =======================  ===============

On seed 2 the box met every clock, every crossing and the hold check where the
unconstrained placement missed by 3.2 MHz, and the worst path left the lanes. Its runs on
seeds 1 and 3 were stopped before routing ended, so the box is shown on one seed only. It
has not been run on commit fcb3e33 or on the release netlist. On fcb3e33 seed 4's worst path
(10.65 ns) was still the one the box was made for.

Placement of the committed seed
-------------------------------

.. floorplan figures begin

.. Written by tools/floorplan.py from the routed result of commit ec62933, seed 3.
   Do not edit by hand.

.. figure:: ../runs/full/placement_ec62933_seed3.png

   Placement of commit ec62933, seed 3 (clk_sample 81.59 MHz). Each unit has the colour given in
   the table, and row 0 is at the top. Cells whose names carry no instance path are orange. Each
   tile is a square of four by four pixels.

.. list-table:: Placement per unit, commit ec62933, seed 3
   :header-rows: 1

   * - Unit
     - Colour
     - COMB
     - FF
     - RAMW
     - EBR
     - MULT
     - I/O, clock
     - Box x
     - Box y
     - Middle 90% x
     - Middle 90% y
     - Centroid
     - Columns
     - Middle columns
   * - u_lanes: window, boundaries and look-ahead
     - red
     - 8457
     - 6347
     - 0
     - 0
     - 0
     - 0
     - 2..115
     - 13..93
     - 5..87
     - 26..92
     - 49, 63
     - 93%
     - 67%
   * - u_lanes: lane levels and decisions
     - red
     - 10041
     - 4019
     - 0
     - 0
     - 0
     - 0
     - 2..76
     - 12..92
     - 3..68
     - 20..87
     - 30, 44
     - 61%
     - 54%
   * - u_lanes: interval units
     - red
     - 11391
     - 2574
     - 0
     - 0
     - 33
     - 0
     - 2..113
     - 16..93
     - 7..89
     - 32..92
     - 47, 67
     - 91%
     - 67%
   * - u_lanes: slots
     - red
     - 2390
     - 2037
     - 0
     - 0
     - 4
     - 0
     - 26..120
     - 35..89
     - 60..109
     - 62..86
     - 83, 76
     - 77%
     - 41%
   * - u_lanes: crossing-level deltas
     - red
     - 0
     - 3468
     - 0
     - 0
     - 0
     - 0
     - 2..90
     - 24..93
     - 5..77
     - 29..93
     - 41, 65
     - 72%
     - 59%
   * - u_lanes: reciprocal ROMs
     - red
     - 2203
     - 0
     - 0
     - 17
     - 0
     - 0
     - 2..110
     - 16..93
     - 9..100
     - 37..91
     - 48, 71
     - 89%
     - 75%
   * - u_hist
     - green
     - 4393
     - 2524
     - 0
     - 52
     - 0
     - 0
     - 51..124
     - 12..93
     - 85..122
     - 36..91
     - 107, 72
     - 60%
     - 31%
   * - u_capture: sequencer, monitor and SPI
     - yellow
     - 1463
     - 1097
     - 0
     - 0
     - 0
     - 15
     - 2..121
     - 2..21
     - 48..116
     - 2..17
     - 99, 8
     - 98%
     - 56%
   * - u_capture: left side
     - yellow
     - 1122
     - 499
     - 32
     - 0
     - 0
     - 34
     - 2..124
     - 2..35
     - 3..98
     - 2..27
     - 29, 13
     - 100%
     - 78%
   * - u_capture: right side
     - yellow
     - 1048
     - 490
     - 16
     - 0
     - 0
     - 32
     - 97..124
     - 2..24
     - 113..124
     - 3..17
     - 119, 11
     - 23%
     - 10%
   * - u_capture: far-side FIFO and merge
     - yellow
     - 504
     - 296
     - 32
     - 0
     - 0
     - 16
     - 49..124
     - 2..18
     - 50..68
     - 6..15
     - 60, 11
     - 62%
     - 15%
   * - u_conditioning
     - blue
     - 3610
     - 2807
     - 0
     - 8
     - 32
     - 0
     - 2..100
     - 2..49
     - 4..69
     - 3..25
     - 32, 12
     - 80%
     - 54%
   * - u_sample_regs
     - purple
     - 2890
     - 2080
     - 7
     - 0
     - 0
     - 0
     - 2..120
     - 2..55
     - 4..90
     - 4..44
     - 33, 21
     - 97%
     - 71%
   * - u_profile
     - cyan
     - 2615
     - 1960
     - 0
     - 8
     - 5
     - 0
     - 59..124
     - 21..81
     - 108..124
     - 37..74
     - 118, 55
     - 54%
     - 14%
   * - u_sdram
     - magenta
     - 2729
     - 1698
     - 16
     - 0
     - 0
     - 64
     - 48..124
     - 2..47
     - 56..105
     - 2..31
     - 81, 9
     - 63%
     - 41%
   * - u_loop
     - lime
     - 3252
     - 784
     - 0
     - 0
     - 3
     - 0
     - 78..108
     - 41..74
     - 81..106
     - 44..64
     - 93, 53
     - 25%
     - 21%
   * - u_record
     - pink
     - 1503
     - 1358
     - 0
     - 0
     - 0
     - 0
     - 70..112
     - 7..63
     - 86..102
     - 17..42
     - 94, 27
     - 35%
     - 14%
   * - u_lock
     - teal
     - 1321
     - 1509
     - 0
     - 0
     - 0
     - 0
     - 54..124
     - 17..56
     - 103..123
     - 20..37
     - 113, 27
     - 58%
     - 17%
   * - u_host
     - lavender
     - 1375
     - 818
     - 31
     - 1
     - 0
     - 77
     - 50..124
     - 2..92
     - 71..124
     - 13..48
     - 110, 31
     - 61%
     - 44%
   * - u_phase_detector
     - brown
     - 1579
     - 288
     - 0
     - 0
     - 2
     - 0
     - 78..109
     - 44..75
     - 81..107
     - 52..75
     - 100, 66
     - 26%
     - 22%
   * - u_bsn
     - maroon
     - 506
     - 929
     - 0
     - 0
     - 0
     - 0
     - 76..112
     - 14..45
     - 78..94
     - 21..35
     - 84, 28
     - 30%
     - 14%
   * - u_snapshot
     - olive
     - 459
     - 473
     - 0
     - 16
     - 0
     - 0
     - 37..120
     - 4..26
     - 60..88
     - 15..23
     - 78, 19
     - 68%
     - 24%
   * - u_record_fifo
     - grey
     - 155
     - 146
     - 0
     - 1
     - 0
     - 0
     - 83..105
     - 3..30
     - 84..95
     - 12..17
     - 88, 14
     - 19%
     - 10%
   * - u_lock_gate
     - grey
     - 149
     - 95
     - 0
     - 0
     - 0
     - 0
     - 48..113
     - 7..19
     - 93..112
     - 9..18
     - 102, 13
     - 54%
     - 16%
   * - u_clock_reset
     - grey
     - 109
     - 77
     - 0
     - 0
     - 0
     - 12
     - 91..124
     - 3..24
     - 100..119
     - 5..16
     - 112, 10
     - 28%
     - 16%
   * - u_flash
     - grey
     - 58
     - 40
     - 0
     - 0
     - 0
     - 1
     - 103..111
     - 15..40
     - 105..108
     - 15..40
     - 107, 21
     - 7%
     - 3%
   * - (global clock buffers)
     -
     - 0
     - 0
     - 0
     - 0
     - 0
     - 5
     - no fabric cell
     -
     -
     -
     -
     -
     -

Cells without an instance path in their name (5250 here, mostly carry cells that nextpnr split
off a chain and registers named after a port) are counted with the unit that most of their
loads, or else their drivers, belong to.

.. floorplan figures end
