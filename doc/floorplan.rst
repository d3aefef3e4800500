Floorplan
=========

Only the pins are placed by hand. Every other cell of the design is placed by nextpnr's static
placer with no region, so the floorplan below is what the placer chose on the committed seed,
and we describe it so that a new colleague can read a timing report and know where its tiles
lie. ``make floorplan`` recomputes the figures and the picture from a routed result, so the
release run replaces the figures of this document with its own.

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

The figures in this section are those of the committed seed (commit fcb3e33, seed 3) in the
table and picture at the end of the document. A unit's box is the smallest rectangle that
holds all its logic, RAM and multiplier cells, and the middle box drops the outer 5% of its
cells on each side, which is the better guide for a spread unit. The column share is the width
of the box over the 123 logic columns.

The lane array holds 51,305 of the 95,071 placed cells, so it decides the floorplan. Its lane
levels and decisions fill the left two thirds of the die (middle box x 9 to 71), and the
interval units and the crossing-level deltas spread from the left edge to about x 95. The
interval units take their 33 multipliers from all three multiplier rows and the reciprocal
ROMs use all four block RAM rows, so nothing keeps the lanes in a band. The slots lie further
right (centroid x 82), towards the phase detector and the loop.

The capture has to start at both edges, because the IDDRX2F and DELAYF of every pair sit in
the I/O cells of their pins. Its fabric logic does not stay there. Both side engines, the
far-side FIFO and the sequencer lie along the top rows (y 2 to 26), the left side from the
left edge to x 68 and the right side between x 51 and 85. The right side's words therefore
cross most of the die in clk_capture_right on their way from the right edge to the merge at
x 63 to 76, which clk_capture_right affords (it reached 119.27 MHz against 80). The merge
sits just above the conditioning, which it feeds.

The conditioning lies in the middle (x 59 to 93, y 20 to 53), between the capture output at
the top and the lanes. Its 32 multipliers sit mostly in row 34 and its table in row 22. On
earlier netlists the worst clk_sample path ran from the conditioning output to a lane's
decision and on to the look-ahead gather near the slots, which is the path the region option
below was made for.

The loop side of the main path takes the right edge. The phase detector (centroid 101, 72), the
loop (x 100 to 123, y 48 to 78) and the profile estimator (x 107 to 123, y 18 to 45) are close
to each other and to the slots. So the detector, the loop and the NCO sit together, and of the
feedback loop only the slot outputs and the boundary broadcast back to the lanes cross the die.
The histograms lie in the lower right corner, and 43 of their 48 block RAMs are in rows 70 and
82 there.

The record path sits under the SDRAM pins in the upper right. The SDRAM controller is in the
top rows (x 78 to 116, y 2 to 11), its command and data registers in the I/O cells, with the
record packer, the record FIFO and the BSN source just below. The snapshot's 16 block RAMs
are all in row 22, near the capture output that it stores.

The host bridge, the bus master and the readout sit in the top right corner, beside the
SDRAM controller and the response FIFO. The USB pins are on the right edge lower down (y 47
to 92), so the bridge's pin registers lie 40 to 80 rows from their pins. On the committed seed
the worst input path (``usb_data[3]`` at 126, 89 to its register at 115, 16) has 5.11 ns of
routing and the worst output path takes 6.62 ns, and with these routes the bridge timing
budget (Host protocol, Timing budget) is not met. The fix is to put the bridge's input
registers into the I/O cells and its output multiplexers next to their pins, which is a
placement constraint of the kind described below. The flash port also lies at the top (x 85
to 93) while its pins are at the bottom left, and its input path takes 7.61 ns of routing,
which the flash budget (Flash port) allows for at 25 MHz.

The sample register block spreads over the middle of the die (x 29 to 98, y 20 to 60),
because it reads the lanes' levels and the conditioning's sums, which lie all over it.

The design takes 59,848 of the 83,640 logic cells, 99 of the 208 block RAMs and 79 of the 156
multipliers. The field upgrade needs 4 block RAMs beside the lanes and histograms, and rows 46
and 70 still have 43 and 33 free sites.

The other three seeds of the same netlist keep the broad arrangement. On all four the capture
lies along the top rows with its left side at the left, the SDRAM controller and the host
bridge sit under the top edge towards the right, and the slots and histograms lie right of
the centre. The conditioning, the loop, the profile estimator and the capture's right side
move from seed to seed. On seed 1, for example, the conditioning lies at the left edge
(centroid 16, 43), the loop in the upper middle (centroid 50, 28) and the right side of the
capture between x 8 and 42, about 100 columns from its pins, and that seed meets every clock
as well (``tools/floorplan.py`` on the routed results of seeds 1, 2 and 4).

Why the placement is left unconstrained
---------------------------------------

The committed netlist closes clk_sample on all four seeds without any region, at 93.24,
91.46, 93.96 and 93.91 MHz on seeds 1 to 4, with every other clock met. A region would only
be worth its cost if it closed a seed that misses, and on this netlist none does.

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

``flow/pnr.sh`` places with regions when ``PNR_REGIONS`` names the table, and
``flow/preplace_check.py`` then lists the cells that landed outside their region:

::

   PNR_REGIONS=flow/preplace_regions.py flow/pnr.sh SEED OUTDIR NETLIST
   python3 flow/preplace_check.py OUTDIR/routed.json

The committed table has one box, x 10 to 56 and y 30 to 80, that holds the conditioning, the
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
=======================  =====  ===========  ==========  =======================  ===============

On seed 2 the box met every clock, every crossing and the hold check where the
unconstrained placement missed by 3.2 MHz, and the worst path left the lanes. Its runs on
seeds 1 and 3 were stopped before routing ended, so the box is shown on one seed only. It
has not been run on the committed netlist, where seed 4's worst path (10.65 ns) is still the
one the box was made for.

Placement of the committed seed
-------------------------------

.. floorplan figures begin

.. Written by tools/floorplan.py from the routed result of commit fcb3e33, seed 3.
   Do not edit by hand.

.. figure:: ../runs/full/placement_fcb3e33_seed3.png

   Placement of commit fcb3e33, seed 3 (clk_sample 93.96 MHz). Each unit has the colour given in
   the table, and row 0 is at the top. Cells whose names carry no instance path are blue. Each
   tile is a square of four by four pixels.

.. list-table:: Placement per unit, commit fcb3e33, seed 3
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
     - 8472
     - 6293
     - 0
     - 0
     - 0
     - 0
     - 2..123
     - 5..93
     - 6..95
     - 11..91
     - 48, 55
     - 99%
     - 73%
   * - u_lanes: interval units
     - red
     - 11423
     - 2574
     - 0
     - 0
     - 33
     - 0
     - 2..120
     - 2..93
     - 3..93
     - 8..92
     - 40, 52
     - 97%
     - 74%
   * - u_lanes: lane levels and decisions
     - red
     - 9288
     - 3989
     - 0
     - 0
     - 0
     - 0
     - 3..91
     - 8..93
     - 9..71
     - 15..90
     - 30, 59
     - 72%
     - 51%
   * - u_lanes: slots
     - red
     - 3366
     - 2574
     - 0
     - 0
     - 4
     - 0
     - 28..124
     - 16..88
     - 55..108
     - 33..76
     - 82, 61
     - 79%
     - 44%
   * - u_lanes: crossing-level deltas
     - red
     - 0
     - 3468
     - 0
     - 0
     - 0
     - 0
     - 2..105
     - 5..93
     - 3..95
     - 7..92
     - 38, 50
     - 85%
     - 76%
   * - u_lanes: reciprocal ROMs
     - red
     - 2174
     - 0
     - 0
     - 17
     - 0
     - 0
     - 2..119
     - 2..93
     - 3..95
     - 5..91
     - 41, 53
     - 96%
     - 76%
   * - u_capture: right side
     - green
     - 1398
     - 545
     - 11
     - 0
     - 0
     - 32
     - 48..124
     - 2..31
     - 51..85
     - 2..25
     - 69, 12
     - 63%
     - 28%
   * - u_capture: left side
     - green
     - 1269
     - 559
     - 22
     - 0
     - 0
     - 34
     - 2..78
     - 2..30
     - 2..68
     - 2..26
     - 22, 15
     - 63%
     - 54%
   * - u_capture: sequencer, monitor and SPI
     - green
     - 658
     - 974
     - 0
     - 0
     - 0
     - 15
     - 13..97
     - 2..30
     - 35..90
     - 2..15
     - 67, 8
     - 69%
     - 46%
   * - u_capture: far-side FIFO and merge
     - green
     - 420
     - 226
     - 32
     - 0
     - 0
     - 12
     - 62..117
     - 6..31
     - 63..76
     - 11..26
     - 69, 21
     - 46%
     - 11%
   * - u_conditioning
     - yellow
     - 3450
     - 2453
     - 0
     - 8
     - 32
     - 0
     - 41..102
     - 10..58
     - 59..93
     - 20..53
     - 74, 38
     - 50%
     - 28%
   * - u_sample_regs
     - orange
     - 2828
     - 1908
     - 7
     - 0
     - 0
     - 0
     - 14..110
     - 11..85
     - 29..98
     - 20..60
     - 71, 44
     - 79%
     - 57%
   * - u_profile
     - purple
     - 2602
     - 1952
     - 0
     - 8
     - 5
     - 0
     - 44..124
     - 10..93
     - 107..123
     - 18..45
     - 116, 34
     - 66%
     - 14%
   * - u_loop
     - cyan
     - 2854
     - 690
     - 0
     - 0
     - 3
     - 0
     - 76..124
     - 33..93
     - 100..123
     - 48..78
     - 115, 62
     - 40%
     - 20%
   * - u_sdram
     - magenta
     - 1858
     - 1288
     - 16
     - 0
     - 0
     - 64
     - 58..124
     - 2..15
     - 78..116
     - 2..11
     - 97, 6
     - 54%
     - 32%
   * - u_hist
     - lime
     - 2054
     - 1057
     - 0
     - 48
     - 0
     - 0
     - 58..124
     - 33..90
     - 84..121
     - 68..88
     - 106, 79
     - 54%
     - 31%
   * - u_host
     - pink
     - 1447
     - 934
     - 31
     - 1
     - 0
     - 61
     - 34..124
     - 2..91
     - 81..123
     - 3..31
     - 108, 14
     - 74%
     - 35%
   * - u_record
     - lavender
     - 1141
     - 1167
     - 0
     - 0
     - 0
     - 0
     - 81..124
     - 4..49
     - 99..111
     - 15..43
     - 105, 25
     - 36%
     - 11%
   * - u_phase_detector
     - teal
     - 1583
     - 272
     - 0
     - 0
     - 2
     - 0
     - 86..124
     - 47..93
     - 88..123
     - 62..89
     - 101, 72
     - 32%
     - 29%
   * - u_bsn
     - brown
     - 559
     - 924
     - 0
     - 0
     - 0
     - 0
     - 85..116
     - 15..79
     - 87..104
     - 20..33
     - 94, 27
     - 26%
     - 15%
   * - u_snapshot
     - maroon
     - 457
     - 473
     - 0
     - 16
     - 0
     - 0
     - 33..110
     - 11..31
     - 70..89
     - 14..26
     - 81, 20
     - 63%
     - 16%
   * - u_clock_reset
     - olive
     - 323
     - 180
     - 0
     - 0
     - 0
     - 12
     - 49..119
     - 3..45
     - 55..108
     - 4..14
     - 76, 11
     - 58%
     - 44%
   * - u_record_fifo
     - grey
     - 166
     - 151
     - 0
     - 1
     - 0
     - 0
     - 98..115
     - 8..24
     - 100..114
     - 11..18
     - 106, 14
     - 15%
     - 12%
   * - u_flash
     - grey
     - 58
     - 38
     - 0
     - 0
     - 0
     - 1
     - 82..112
     - 12..17
     - 85..93
     - 13..16
     - 90, 15
     - 25%
     - 7%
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
   * - (pins tied to a constant)
     -
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - no fabric cell
     -
     -
     -
     -
     -
     -

Cells without an instance path in their name (4703 here, mostly carry cells that nextpnr split
off a chain and registers named after a port) are counted with the unit that most of their
loads, or else their drivers, belong to.

.. floorplan figures end
