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

The figures in this section are those of the committed seed of release 1.0 (commit 77ccd5a,
seed 3) in the table and picture at the end of the document. A unit's box is the smallest
rectangle that holds all its logic, RAM and multiplier cells, and the middle box drops the
outer 5% of its cells on each side, which is the better guide for a spread unit. The column
share is the width of the box over the 123 logic columns.

The lane array holds about 51,000 of the 95,184 placed cells, so it decides the floorplan. Its
lane levels and decisions fill the left half of the die (middle box x 4 to 70, y 26 to 85),
and the interval units, the crossing-level deltas and the look-ahead logic spread from the
left edge to about x 95. The interval units take their 33 multipliers from all three
multiplier rows and the reciprocal ROMs use all four block RAM rows, so nothing keeps the lanes
in a band. The slots lie further right (centroid x 91, y 71), towards the phase detector and
the loop.

The capture has to start at both edges, because the IDDRX2F and DELAYF of every pair sit in
the I/O cells of their pins. The right side's engine stays at the right edge (x 113 to 124,
y 3 to 18), next to its pins. The left side's engine spreads along the top rows from the left
edge to about x 106, and the far-side FIFO and the merge sit at the top between x 48 and 69.
The sequencer, the clock monitor and the ADC SPI master lie in the top right corner.

The conditioning lies in the upper left (middle box x 3 to 60, y 3 to 25), between the merge
at the top and the lane levels below it. On earlier netlists the worst clk_sample path ran
from the conditioning output to a lane's decision and on to the look-ahead gather near the
slots, which is the path the region option below was made for.

The loop side of the main path takes the right edge. The phase detector (centroid 113, 78),
the loop (middle box x 92 to 123, y 40 to 68) and the histograms (x 99 to 123, y 53 to 85)
are close to each other and to the slots. So the detector, the loop and the NCO sit together,
and of the feedback loop only the slot outputs and the boundary broadcast back to the lanes
cross the die. The profile estimator lies above the loop (x 72 to 122, y 15 to 43).

The record path sits under the SDRAM pins. The SDRAM controller is in the top rows (x 58 to
95, y 2 to 11), its command and data registers in the I/O cells, with the record FIFO to its
right and the record packer and the BSN source just below it (x 95 to 117, y 17 to 40). The
snapshot's block RAMs are in row 22, near the capture output that it stores.

The host path spans the right half. The bus master, the register file and the readout lie
in the upper right (middle box x 86 to 123, y 13 to 49), and the bridge's pin side is held in
the region next to bank 3 (x 110 to 125, y 46 to 95). Its input registers sit in the I/O
cells, and 290 of its 295 cells landed in the region. The five that escaped include the LUT
that forms the refused-word select, which was placed at y 42, and the worst output path
(``usb_txe_n`` through that LUT to ``usb_data[10]``) takes 6.00 ns, which meets the bridge
budget (Host protocol, Timing budget) with little margin. The flash port lies at x 101 to 105
while its pins are at the bottom left, and its input path takes 7.72 ns of routing, which the
flash budget (Flash port) allows for at 25 MHz.

The sample register block spreads over the upper left half of the die (x 5 to 93, y 5 to 49),
because it reads the lanes' levels and the conditioning's sums.

The design takes 59,980 of the 83,640 logic cells, 99 of the 208 block RAMs and 79 of the 156
multipliers. The field upgrade needs 4 block RAMs beside the lanes and histograms, and the
block RAM rows still have 109 free sites.

The other seeds of the same netlist keep the broad arrangement: the capture along the top
rows, the SDRAM controller under the top edge, the slots, the loop and the histograms right of
the centre. The conditioning, the loop, the profile estimator and the capture's engines move
from seed to seed, and on earlier netlists the capture's right side was once placed about 100
columns from its pins on a seed that still met every clock.

Why the placement is left unconstrained
---------------------------------------

The release netlist closes clk_sample with no region in the main path on seeds 1 to 3, at
82.30, 88.57 and 92.33 MHz, with every other clock met. Seed 4 placed at an estimated
63.55 MHz and did not finish routing, and it has not been tried with the region option. A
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
We keep the regions as an option for the seeds of a later netlist that misses, such as the field
upgrade, which must close again on the same seeds.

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
=======================  =====  ===========  ==========  =======================  ===============

On seed 2 the box met every clock, every crossing and the hold check where the
unconstrained placement missed by 3.2 MHz, and the worst path left the lanes. Its runs on
seeds 1 and 3 were stopped before routing ended, so the box is shown on one seed only. It
has not been run on commit fcb3e33 or on the release netlist. On fcb3e33 seed 4's worst path
(10.65 ns) was still the one the box was made for.

Placement of the committed seed
-------------------------------

.. floorplan figures begin

.. Written by tools/floorplan.py from the routed result of commit 77ccd5a, seed 3.
   Do not edit by hand.

.. figure:: ../runs/full/placement_77ccd5a_seed3.png

   Placement of commit 77ccd5a, seed 3 (clk_sample 92.33 MHz). Each unit has the colour given in
   the table, and row 0 is at the top. Cells whose names carry no instance path are blue. Each
   tile is a square of four by four pixels.

.. list-table:: Placement per unit, commit 77ccd5a, seed 3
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
     - 8471
     - 6352
     - 0
     - 0
     - 0
     - 0
     - 2..124
     - 19..93
     - 7..96
     - 27..90
     - 56, 63
     - 100%
     - 73%
   * - u_lanes: interval units
     - red
     - 11378
     - 2574
     - 0
     - 0
     - 33
     - 0
     - 2..114
     - 21..93
     - 7..95
     - 31..92
     - 52, 68
     - 92%
     - 72%
   * - u_lanes: lane levels and decisions
     - red
     - 9292
     - 3926
     - 0
     - 0
     - 0
     - 0
     - 2..94
     - 20..89
     - 4..70
     - 26..85
     - 30, 50
     - 76%
     - 54%
   * - u_lanes: slots
     - red
     - 2827
     - 2197
     - 0
     - 0
     - 4
     - 0
     - 43..124
     - 32..85
     - 59..113
     - 39..81
     - 91, 71
     - 67%
     - 45%
   * - u_lanes: crossing-level deltas
     - red
     - 0
     - 3468
     - 0
     - 0
     - 0
     - 0
     - 2..100
     - 21..93
     - 6..91
     - 27..92
     - 48, 66
     - 80%
     - 70%
   * - u_lanes: reciprocal ROMs
     - red
     - 2214
     - 0
     - 0
     - 17
     - 0
     - 0
     - 2..113
     - 25..93
     - 6..106
     - 35..91
     - 52, 70
     - 91%
     - 82%
   * - u_capture: sequencer, monitor and SPI
     - green
     - 1159
     - 1092
     - 0
     - 0
     - 0
     - 15
     - 52..124
     - 2..28
     - 95..118
     - 2..17
     - 106, 7
     - 59%
     - 20%
   * - u_capture: left side
     - green
     - 1294
     - 560
     - 32
     - 0
     - 0
     - 34
     - 2..118
     - 2..31
     - 5..106
     - 2..26
     - 41, 13
     - 95%
     - 83%
   * - u_capture: right side
     - green
     - 1060
     - 475
     - 16
     - 0
     - 0
     - 32
     - 37..124
     - 2..25
     - 113..124
     - 3..18
     - 118, 11
     - 72%
     - 10%
   * - u_capture: far-side FIFO and merge
     - green
     - 396
     - 213
     - 32
     - 0
     - 0
     - 16
     - 47..124
     - 5..32
     - 48..69
     - 7..15
     - 60, 12
     - 63%
     - 18%
   * - u_conditioning
     - yellow
     - 3478
     - 2463
     - 0
     - 8
     - 32
     - 0
     - 2..106
     - 2..42
     - 3..60
     - 3..25
     - 27, 13
     - 85%
     - 47%
   * - u_sample_regs
     - orange
     - 3011
     - 2028
     - 7
     - 0
     - 0
     - 0
     - 2..113
     - 2..63
     - 5..93
     - 5..49
     - 31, 21
     - 91%
     - 72%
   * - u_profile
     - purple
     - 2582
     - 1951
     - 0
     - 8
     - 5
     - 0
     - 65..124
     - 10..93
     - 72..122
     - 15..43
     - 87, 28
     - 49%
     - 41%
   * - u_loop
     - cyan
     - 3002
     - 714
     - 0
     - 0
     - 3
     - 0
     - 77..124
     - 25..93
     - 92..123
     - 40..68
     - 109, 51
     - 39%
     - 26%
   * - u_hist
     - lime
     - 2053
     - 1078
     - 0
     - 48
     - 0
     - 0
     - 62..124
     - 24..87
     - 99..123
     - 53..85
     - 114, 69
     - 51%
     - 20%
   * - u_sdram
     - magenta
     - 1851
     - 1278
     - 16
     - 0
     - 0
     - 64
     - 46..115
     - 2..35
     - 58..95
     - 2..11
     - 77, 6
     - 57%
     - 31%
   * - u_host
     - pink
     - 1705
     - 1126
     - 31
     - 1
     - 0
     - 77
     - 45..124
     - 8..92
     - 86..123
     - 13..49
     - 109, 32
     - 65%
     - 31%
   * - u_bsn
     - teal
     - 1319
     - 1230
     - 0
     - 0
     - 0
     - 0
     - 70..123
     - 5..86
     - 88..117
     - 17..32
     - 102, 24
     - 44%
     - 24%
   * - u_phase_detector
     - lavender
     - 1430
     - 253
     - 0
     - 0
     - 2
     - 0
     - 100..124
     - 17..93
     - 103..123
     - 59..92
     - 113, 78
     - 20%
     - 17%
   * - u_record
     - brown
     - 535
     - 897
     - 0
     - 0
     - 0
     - 0
     - 79..118
     - 11..44
     - 95..115
     - 19..40
     - 105, 28
     - 33%
     - 17%
   * - u_snapshot
     - maroon
     - 611
     - 502
     - 0
     - 16
     - 0
     - 0
     - 43..124
     - 7..23
     - 60..115
     - 11..21
     - 85, 15
     - 67%
     - 46%
   * - u_record_fifo
     - olive
     - 199
     - 164
     - 0
     - 1
     - 0
     - 0
     - 82..122
     - 5..27
     - 84..121
     - 8..25
     - 94, 13
     - 33%
     - 31%
   * - u_clock_reset
     - grey
     - 58
     - 88
     - 0
     - 0
     - 0
     - 12
     - 75..123
     - 5..41
     - 102..122
     - 5..36
     - 111, 18
     - 40%
     - 17%
   * - u_flash
     - grey
     - 55
     - 7
     - 0
     - 0
     - 0
     - 1
     - 96..115
     - 15..36
     - 101..105
     - 30..36
     - 103, 33
     - 16%
     - 4%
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

Cells without an instance path in their name (4972 here, mostly carry cells that nextpnr split
off a chain and registers named after a port) are counted with the unit that most of their
loads, or else their drivers, belong to.

.. floorplan figures end
