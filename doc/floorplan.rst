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

The figures in this section are those of the committed seed of release 1.2 (commit a810951,
seed 3) in the table and picture at the end of the document. A unit's box is the smallest
rectangle that holds all its logic, RAM and multiplier cells, and the middle box drops the
outer 5% of its cells on each side, which is the better guide for a spread unit. The column
share is the width of the box over the 123 logic columns.

The lane array holds about 53,000 of the 98,700 placed cells, so it decides the floorplan. On
this seed it spreads over nearly the whole die. The lane levels and decisions lean to the
left (middle box x 2 to 65, y 5 to 89, centroid x 19), while the interval units, the
crossing-level deltas and the reciprocal ROMs fill x 23 to 98 and y 4 to 92. The interval
units take their 33 multipliers from all three multiplier rows and the reciprocal ROMs use
all four block RAM rows, so nothing keeps the lanes in a band. The slots lie right of the
middle (centroid x 69, y 67), towards the phase detector and the loop. The placement moves a
lot between netlists: on release 1.1 the lane levels sat at centroid x 33 and the slots at
x 85, y 64.

The capture has to start at both edges, because the IDDRX2F and DELAYF of every pair sit in
the I/O cells of their pins. The right side's engine stays at the right edge (middle box x
108 to 124, y 5 to 31), next to its pins. The left side's engine does not stay at its pins:
its middle box is x 3 to 102, y 8 to 31, and the far-side FIFO and the merge sit at x 74 to
89, y 21 to 29. The sequencer, the clock monitor and the ADC SPI master lie in the top right
(x 108 to 122, y 8 to 30).

The conditioning lies in the upper middle (middle box x 46 to 84, y 19 to 48), and the sample
register block around it (x 15 to 95, y 21 to 54).

The loop side of the main path takes the right half. The loop (middle box x 90 to 122, y 49
to 76) and the histograms with the jitter bins (x 93 to 123, y 44 to 92) lie close to each
other and to the slots. The phase detector spreads over a tall box (x 66 to 103, y 7 to 83,
centroid x 92, y 67), so of the feedback loop the slot outputs, the detector and the boundary
broadcast back to the lanes cross the die. The profile estimator lies in the top rows (x 79
to 106, y 5 to 25).

The record path sits under the SDRAM pins. The SDRAM controller is in the top rows (middle
box x 65 to 117, y 2 to 12), its command and data registers in the I/O cells, with the record
FIFO near it (centroid x 87, y 15), the BSN source at x 93 to 116, y 30 to 41, and the record
packer at x 87 to 109, y 31 to 48. The snapshot's block RAMs are near the capture output that
it stores (x 80 to 106, y 23 to 31).

The host path takes the right edge. The bus master, the register file and the readout lie at
x 100 to 124, y 25 to 50, and the bridge's pin side is held in the region next to bank 3 (x
110 to 125, y 46 to 95). Its input registers sit in the I/O cells, and 278 of the 282 cells
that the region's patterns match landed in it, the 4 others within x 114 to 124, y 42 to 92.
The worst output path (``usb_txe_n`` to ``usb_data[0]``, 5.35 ns) meets the bridge budget
(Host protocol, Timing budget) by 0.96 ns. The flash port lies at x 112 to 115 while its pins
are at the bottom left, and its input path takes 8.24 ns, which the flash budget (Flash port)
allows for at 25 MHz.

The design takes 62,199 of the 83,640 logic cells, 103 of the 208 block RAMs and 79 of the
156 multipliers.

The worst clk_sample path of this seed (11.10 ns) runs from the sample register block's table
address to the answer register of the sample register handshake, and on seeds 1 and 2 (11.42
and 10.78 ns) inside the phase detector, from its reciprocal register to its error sum. Seed 2
missed clk_sdram and seed 4 both clk_sdram and clk_sample, the latter because the phase
detector and the loop were placed apart at the left edge (runs/full, Release 1.2). The other
seeds were not drawn.

Why the placement is left unconstrained
---------------------------------------

The release 1.2 netlist (commit a810951) closes every clock with no region in the main path on
seeds 1 and 3 (clk_sample 87.54 and 90.07 MHz), misses clk_sdram on seed 2 and clk_sample and
clk_sdram on seed 4. The release 1.1 netlist (commit f200840) closed seeds 1 to 3, at 90.33,
94.96 and 88.22 MHz, and missed on seed 4 at 73.21 MHz. The first build of release 1.1 (commit b2ef15a) closed all four seeds (86.46 to
92.96 MHz). Release 1.0 closed seeds 1 to 3 at 82.30, 88.57 and 92.33 MHz, and its seed 4
placed at an estimated 63.55 MHz and did not finish routing. Neither missed seed was tried
with the region option. A
region would be worth its cost only if it closed such a seed without losing the others. The bridge region is the
exception, because its budget depends on timing that nextpnr does not see: the placer times no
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
bridge region, and adds the optional regions of its table when ``PNR_REGIONS`` is set.
``flow/preplace_check.py`` then lists the cells that landed outside their region, and
``flow/pnr.sh`` prints that list after every run:

::

   PNR_REGIONS=1 flow/pnr.sh SEED OUTDIR NETLIST
   python3 flow/preplace_check.py OUTDIR/routed.json --optional

The optional part of the table has one box, x 10 to 56 and y 30 to 80, that holds the conditioning, the
16 lane levels and the lane array's decisions and look-ahead cells, about 17,000 packed cells.
It spans the multiplier rows 34 and 58 and the block RAM rows 46 and 70, and the script checks
that a box has enough multiplier and block RAM sites before placing, because the legaliser
loops without end when it has too few. About 60 cells escape the box, all within eight tiles
of it.

The box was run on one seed of an earlier netlist, between the lane array by interval and its
final timing work, whose unconstrained runs had met on seed 1 and missed on seed 2.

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
release a810951          1, 2,  the bridge   87.54,      detector sum (1, 2),     1,022 to
                         3, 4   only         92.78,      table address to the     2,268 s in all
                                             90.07,      handshake (3), detector
                                             77.12 MHz   placed apart (4)
=======================  =====  ===========  ==========  =======================  ===============

On seed 2 the box met every clock, every crossing and the hold check where the
unconstrained placement missed by 3.2 MHz, and the worst path left the lanes. Its runs on
seeds 1 and 3 were stopped before routing ended, so the box is shown on one seed only. It
has not been run on commit fcb3e33 or on the release netlist. On fcb3e33 seed 4's worst path
(10.65 ns) was still the one the box was made for.

Placement of the committed seed
-------------------------------

.. floorplan figures begin

.. Written by tools/floorplan.py from the routed result of commit a810951, seed 3.
   Do not edit by hand.

.. figure:: ../runs/full/placement_a810951_seed3.png

   Placement of commit a810951, seed 3 (clk_sample 90.07 MHz). Each unit has the colour given in
   the table, and row 0 is at the top. Cells whose names carry no instance path are purple. Each
   tile is a square of four by four pixels.

.. list-table:: Placement per unit, commit a810951, seed 3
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
     - 8488
     - 6354
     - 0
     - 0
     - 0
     - 0
     - 2..109
     - 2..93
     - 8..87
     - 7..91
     - 46, 55
     - 88%
     - 65%
   * - u_lanes: interval units
     - red
     - 11437
     - 2574
     - 0
     - 0
     - 33
     - 0
     - 12..103
     - 2..93
     - 23..86
     - 7..92
     - 47, 55
     - 75%
     - 52%
   * - u_lanes: lane levels and decisions
     - red
     - 10079
     - 3952
     - 0
     - 0
     - 0
     - 0
     - 2..78
     - 2..93
     - 2..65
     - 5..89
     - 19, 50
     - 63%
     - 52%
   * - u_lanes: slots
     - red
     - 2717
     - 2140
     - 0
     - 0
     - 4
     - 0
     - 37..124
     - 23..87
     - 45..100
     - 53..79
     - 69, 67
     - 72%
     - 46%
   * - u_lanes: crossing-level deltas
     - red
     - 0
     - 3468
     - 0
     - 0
     - 0
     - 0
     - 19..94
     - 2..93
     - 23..88
     - 4..92
     - 46, 55
     - 62%
     - 54%
   * - u_lanes: reciprocal ROMs
     - red
     - 2150
     - 0
     - 0
     - 17
     - 0
     - 0
     - 10..103
     - 5..93
     - 25..98
     - 9..92
     - 47, 56
     - 76%
     - 60%
   * - u_capture: sequencer, monitor and SPI
     - yellow
     - 1301
     - 1115
     - 0
     - 0
     - 0
     - 15
     - 74..124
     - 2..36
     - 108..122
     - 8..30
     - 114, 18
     - 41%
     - 12%
   * - u_capture: left side
     - yellow
     - 1200
     - 503
     - 32
     - 0
     - 0
     - 34
     - 2..124
     - 6..38
     - 3..102
     - 8..31
     - 44, 21
     - 100%
     - 81%
   * - u_capture: right side
     - yellow
     - 1157
     - 518
     - 16
     - 0
     - 0
     - 32
     - 2..124
     - 3..35
     - 108..124
     - 5..31
     - 119, 19
     - 100%
     - 14%
   * - u_capture: far-side FIFO and merge
     - yellow
     - 441
     - 214
     - 32
     - 0
     - 0
     - 16
     - 73..124
     - 18..35
     - 74..89
     - 21..29
     - 83, 25
     - 42%
     - 13%
   * - u_hist
     - green
     - 4097
     - 2368
     - 0
     - 52
     - 0
     - 0
     - 60..124
     - 21..93
     - 93..123
     - 44..92
     - 111, 75
     - 53%
     - 25%
   * - u_conditioning
     - blue
     - 3482
     - 2742
     - 0
     - 8
     - 32
     - 0
     - 36..111
     - 10..53
     - 46..84
     - 19..48
     - 66, 31
     - 62%
     - 32%
   * - u_sample_regs
     - orange
     - 2931
     - 2012
     - 7
     - 0
     - 0
     - 0
     - 13..116
     - 9..85
     - 15..95
     - 21..54
     - 59, 38
     - 85%
     - 66%
   * - u_profile
     - cyan
     - 2619
     - 1969
     - 0
     - 8
     - 5
     - 0
     - 49..120
     - 2..56
     - 79..106
     - 5..25
     - 94, 16
     - 59%
     - 23%
   * - u_loop
     - magenta
     - 2981
     - 754
     - 0
     - 0
     - 3
     - 0
     - 52..124
     - 2..86
     - 90..122
     - 49..76
     - 107, 60
     - 59%
     - 27%
   * - u_sdram
     - lime
     - 1873
     - 1291
     - 16
     - 0
     - 0
     - 64
     - 20..121
     - 2..38
     - 65..117
     - 2..12
     - 91, 6
     - 83%
     - 43%
   * - u_record
     - pink
     - 1568
     - 1407
     - 0
     - 0
     - 0
     - 0
     - 66..124
     - 11..69
     - 87..109
     - 31..48
     - 97, 40
     - 48%
     - 19%
   * - u_host
     - teal
     - 1340
     - 920
     - 31
     - 1
     - 0
     - 77
     - 61..124
     - 6..92
     - 100..124
     - 25..50
     - 116, 39
     - 52%
     - 20%
   * - u_phase_detector
     - lavender
     - 1557
     - 268
     - 0
     - 0
     - 2
     - 0
     - 62..106
     - 3..86
     - 66..103
     - 7..83
     - 92, 67
     - 37%
     - 31%
   * - u_snapshot
     - brown
     - 464
     - 473
     - 0
     - 16
     - 0
     - 0
     - 48..116
     - 14..33
     - 80..106
     - 23..31
     - 95, 27
     - 56%
     - 22%
   * - u_bsn
     - maroon
     - 24
     - 667
     - 0
     - 0
     - 0
     - 0
     - 90..119
     - 29..44
     - 93..116
     - 30..41
     - 103, 36
     - 24%
     - 20%
   * - u_record_fifo
     - olive
     - 157
     - 145
     - 0
     - 1
     - 0
     - 0
     - 79..124
     - 5..50
     - 80..123
     - 9..49
     - 87, 15
     - 37%
     - 36%
   * - u_clock_reset
     - grey
     - 80
     - 76
     - 0
     - 0
     - 0
     - 12
     - 87..124
     - 5..45
     - 110..124
     - 20..38
     - 119, 30
     - 31%
     - 12%
   * - u_flash
     - grey
     - 56
     - 39
     - 0
     - 0
     - 0
     - 1
     - 111..116
     - 29..43
     - 112..115
     - 30..43
     - 113, 35
     - 5%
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

Cells without an instance path in their name (4473 here, mostly carry cells that nextpnr split
off a chain and registers named after a port) are counted with the unit that most of their
loads, or else their drivers, belong to.

.. floorplan figures end
