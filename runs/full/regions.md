# Placement regions with the static placer

nextpnr-ecp5 0.11.1 gives its Python scripts `ctx.createRectangularRegion(name, x0, y0, x1,
y1)`, which makes a region of every bel in a rectangle of tiles, and
`ctx.constrainCellToRegion(cell, region)`. A `--pre-place` script runs after packing, so it
sees the packed cells under the names that Yosys gave them, which start with the instance
path (`u_lanes.g_slot[2].u_slot...`, `u_phase_detector...`). `flow/preplace_regions.py`
holds a table of regions, each a rectangle and a list of name prefixes, and constrains every
matching cell. `flow/pnr.sh` runs it when `PNR_REGIONS` names it, and otherwise places as
before. `flow/preplace_check.py` reads a placed or routed JSON back and fails when a cell of
a region landed outside it.

```
PNR_REGIONS=flow/preplace_regions.py flow/pnr.sh 1 OUTDIR NETLIST
python3 flow/preplace_check.py OUTDIR/routed.json
```

The static placer honours the regions almost, but not quite, completely. Its analytic phase
ignores them and spreads the cells by wirelength and density alone. The strict legaliser
that follows accepts a bel only inside the region of the cell (`legalise_placement_strict`
in `placer_static.cc`), which pulls the cells in at a large cost in wirelength, and the
annealing refinement then repairs part of it. The region test sits in the legaliser's path for cells outside a
cluster, and the few cells that escaped are all LUTs and flip-flops within ten tiles of the
edge, most likely cells that the packer tied into a cluster.

## Slots and phase detector in one rectangle

Every cell of the four slots and of the phase detector (prefixes `u_lanes.g_slot[` and
`u_phase_detector.`, 22,798 packed cells) was put into one rectangle in the upper right part
of the device, where the phase detector and the loop were placed before. The netlist is the
working tree at 19:56, the same as the seed 1 run of `runs/full/hold.md`, with seed 1 in every
run. The first run stopped after placement (20:02 to 20:18), the second was placed and routed
by `flow/pnr.sh` with `PNR_REGIONS` set (20:19 to 21:22).

```
PNR_REGION_RECORD=regions.txt nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json lawu_cdr_top.json \
  --lpf constraints/adc.lpf --lpf constraints/board.lpf --placer static --seed 1 \
  --pre-place flow/preplace_regions.py --no-route --timing-allow-fail --write placed.json
python3 flow/preplace_check.py placed.json
```

| Run | Rectangle (tiles) | Cells outside | Cells landed in | HPWL after legalising | Placement | clk_sample, placer estimate | clk_sample, routed |
|---|---|---|---|---|---|---|---|
| no region | | (5,745 outside the second rectangle) | x 29..124, y 14..93 | 391,240 | 156 s | 61.14 MHz | 71.01 MHz |
| placement only | x 64..123, y 28..82 | 63 | x 53..123, y 24..81 | 732,091 | 668 s | 63.48 MHz | |
| routed | x 56..123, y 24..85 | 75 | x 46..123, y 20..85 | 492,107 | 566 s | 67.29 MHz | 76.46 MHz |

The routed run closed clk_sample at 76.46 MHz against 71.01 MHz without the region, on the
same netlist and seed, but routing took 2,829 s instead of 1,169 s. Without the region the
worst clk_sample path (14.08 ns) stayed inside slot 0, whose cells were spread between tiles
79,72 and 116,44. With it the worst path (13.08 ns) runs from a slot register inside the
rectangle (tile 98,33) to the reciprocal ROM of `u_lanes.g_recip[1]`, which had no region and
sits above it (tile 111,16). The same run also missed one output path of clk_usb by 0.49 ns,
which the run without the region met.

The tree changed while these runs were going. Its netlist at 20:28 (reworked slots of about
800 cells each, 5,057 packed cells in the region) was placed and routed on seed 2 with and
without the same rectangle:

| Run | Cells outside | Cells landed in | Placement | Routing | clk_sample, placer estimate | clk_sample, routed |
|---|---|---|---|---|---|---|
| no region (`make full`, 20:28 to 20:55) | (447 outside the rectangle) | x 29..121, y 33..93 | 501 s | 574 s | 46.81 MHz | 70.79 MHz |
| region (20:58 to 21:14) | 4 | x 70..123, y 23..76 | 239 s | 433 s | 59.83 MHz | 76.55 MHz |

Here the region cost no time at all. The worst clk_sample path of the region run (13.06 ns)
starts at the conditioning output register (`cond_sample`, tile 25,14) and crosses the device
in one 6.53 ns net to the decision logic of lane 8 (tile 94,84), so the lanes are now the
part to pull in. Both comparisons rest on one seed each, and the earlier runs found a spread
of up to 9.5 MHz between seeds of nearly equal netlists, so they show that the regions are
worth running on more seeds, not yet that they close the clock.

## Keeping the lanes with the slots

The table in `flow/preplace_regions.py` is the place to change. A later run that keeps the
lanes and the slots together adds `u_lanes.` to the prefixes of a region, or gives the lanes
a region of their own beside the slots. A region that matches no cell stops the run, so that
a renamed instance is not taken for a constraint that holds. The rectangle must leave room:
the first rectangle above held about 17,000 LUTs of the slots in 3,300 tiles, and the
legaliser then needed 668 s and nearly doubled the wirelength. A rectangle that leaves out
a block the region's cells talk to (the reciprocal ROMs above) moves the critical path there.

## The lane decisions with the conditioning

The tree synthesised at 21:23 (39,783 LUT4, 7,099 CCU2C, 33,622 flip-flops, 99 DP16KD, 79
MULT18X18D, 57,875 TRELLIS_COMB after packing) was placed and routed without regions on
seeds 1 and 2 (the tree's own full build, with the same nextpnr options) and with several
region tables by `flow/pnr.sh`, all on the same netlist file.
The sites that a table has to respect are fixed by the die. Logic tiles cover x 2..124 and y
2..93, except the rows y 10, 34 and 58, which hold 52 MULT18X18D each (x 4..119), and y 22,
46, 70 and 82, which hold 52 DP16KD each. The ADC pins sit on the left and right edges
between y 11 and 56, the SDRAM along the top and the USB on the right below y 50.

Without regions the worst clk_sample path of both seeds is one cycle that crosses the lane
array twice (seed 2, 13.02 ns):

```
from u_conditioning.cond_sample register                           tile 25,41
  4.16 ns to the level comparator of a lane (lane_level decision)   tile 57,88
  2.96 ns from u_lanes.decision[17] to the look-ahead gather        tile 84,51
to   u_lanes.later_recent_1 register
```

The conditioning stays near the capture at the upper left, the lanes spread over the lower
two thirds, and the gather of the look-ahead symbols sits near the slots. The table that
fixed it (`front3`) puts the conditioning, the sixteen `lane_level` instances and the lane
array's `decision`, `decided` and `later_*` cells (17,000 packed cells) into one box at the
left edge of the lanes, x 10..56 and y 30..80, which spans the multiplier rows 34 and 58 and
the block RAM rows 46 and 70. Everything else is left to the placer. `front1` is the same
box without its top six rows and without the power sums of the conditioning.

| Run | Table | Seed | clk_sample | capture_right, reg, usb, sdram | Worst clk_sample path | Place, route |
|---|---|---|---|---|---|---|
| none | no regions | 1 | 84.44 met | 109.05, 89.30, 148.90, 160.72 | cond_sample to lane 0 to gather, 11.84 ns | 576 s, 1880 s |
| none | no regions | 2 | 76.82 | 104.37, 84.70, 137.68, 135.72 | cond_sample to lane 8 to gather, 13.02 ns | 574 s, 2342 s |
| sq1 | cond, slots, detector, loop x 40..86 y 30..72, lanes x 22..104 y 12..93 | 1 | stopped | | placer estimate 58.29 | 784 s, stopped after 2021 s with 140,519 arcs left |
| sq2 | lanes x 22..104 y 12..93, rest of the main path x 34..92 y 24..78 | 1 | stopped | | placer estimate 58.37 | 805 s, stopped after 2694 s with 120,472 arcs left |
| top1 | main path y 2..57, other clk_sample units y 58..93 | 1 | stopped | | | legaliser still running after 27 min |
| low1 | cond, slots, detector, loop x 36..90 y 34..80, lanes x 2..124 y 34..93 | 1 | 74.97 | 111.30, 84.74, 146.09, 130.46 missed | sample_regs to capture sequencer, 13.34 ns | 538 s, 2093 s |
| core1 | cond, slots, detector, loop x 56..123 y 24..85 | 1 | 78.46 | 113.29, 88.94, 146.13, 135.98 | cond_sample to lane 0 to gather, 12.75 ns | 576 s, 4218 s |
| front1 | front without the power sums, x 10..56 y 36..80 | 1 | 89.39 met | 112.93, 87.03, 132.14, 137.89 | slot 1 crossing flag to the phase detector's sum, 11.19 ns | 627 s, 4459 s |
| front1 | front without the power sums, x 10..56 y 36..80 | 2 | stopped | | placer estimate 77.41 | 459 s, stopped after 3782 s with 63,616 arcs left |
| front3 | front, x 10..56 y 30..80 | 2 | 89.62 met | 112.21, 91.32, 137.55, 136.35 | NCO position carry chain in the loop, 11.16 ns | 550 s, 2469 s |

All figures are MHz from routed timing. Every run missing from the clk_sample column was
stopped to free a core, and the run times are those of a machine loaded with 12 to 19
jobs. The `front1` run on seed 1 and the `front3` run on seed 2 met every clock, every
crossing and the hold check, and their bitstreams pack. The two tables differ only in the
power sums of the conditioning (3,846 cells, 16 multipliers), which `front1` leaves free,
and in the top of the box, so each has one seed that meets and neither has two yet. The
committed table is `front3`, whose prefixes do not overlap. Its runs on seeds 1 and 3 were
still routing when this was written (placer estimates 77.21 and 75.76 MHz, against 74.09
MHz for seed 2 and 60.27 and 68.39 MHz without regions). In both runs that met, the worst
clk_sample path no longer touches the lanes. It lies in the loop (`front3`) or runs from a
slot into the phase detector (`front1`), and most endpoints of `front3` above 10.3 ns sit
inside the detector and the loop.

The large tables did worse than no regions at all. Boxes that held the whole lane array
(`sq1`, `sq2`) left the router with 120,000 to 140,000 arcs to route after 2,000 s, where
the runs without regions had 14,000 to 107,000, and pulled the host and SDRAM logic away
from their pins (placer estimates of 76.51 MHz for clk_usb and 70.81 MHz for clk_sdram). A
band for the lanes (`low1`) pushed the host side into the top third, where the sample
register path to the capture sequencer became the worst clk_sample path and the SDRAM
engine missed by 2.9 MHz. A region for the detector and the loop alone (`core1`) left the
conditioning at the edge of its box and the lanes at the far left, so the same two-leg path
stayed worst. A region far from where the analytic placer puts its cells (`top1`) keeps the
strict legaliser busy for tens of minutes.

The first try of `low1` gave its inner box only 20 multiplier sites for 25 multipliers, and
the strict legaliser looped for 20 minutes without a message. `flow/preplace_regions.py` now
counts the MULT18X18D and DP16KD cells of each region, and of the regions that lie inside it,
against the sites of its rectangle and stops the run when they do not fit. On a small test
design with four multipliers a box with two multiplier sites stopped with `small needs 4
MULT18X18D, has 2` and a box with eight placed.

`flow/preplace_check.py` counts a cell under every region whose prefixes match it, while the
pre-place script constrains it to the first such region only. Tables whose prefixes overlap
(the power sums taken out of the conditioning in `front1`, `sq1`, `low1` and `core1`)
therefore show the 3,846 power-sum cells as escapes of the later region (3,810 for `front1`
on seed 1). Checked against the same constraint written with the conditioning's own name
stems instead, `front1` has 47 true escapes. The committed table has no overlapping
prefixes, so its check is exact. The 61 escapes of `front3` are, as before, cells within
eight tiles of the box (x 9..64, y 28..80).

## Detector, loop and NCO box

After the closure changes of commit 433e36f (runs/full, Closure margin) the netlist was placed
and routed on seeds 1 to 4 twice, without an optional region (`make full`) and with the box
`loop`, x 78..107 and y 44..75, around the phase detector and `loop_nco` (prefixes
`u_phase_detector.` and `u_loop.`, 5,694 packed cells, 5 multipliers on 14 sites). The eight
runs went side by side beside another worktree's four, on a machine loaded with 16 to 34 jobs
on 15 cores, so each nextpnr got about half a core.

```
PNR_REGIONS=loop flow/pnr.sh SEED build/full_loop/seedSEED build/synth/lawu_cdr_top.json
```

| Seed | Box | clk_sample, placer estimate | clk_sample, routed | Worst clk_sample path | Cells outside | nextpnr wall, CPU |
|---|---|---|---|---|---|---|
| 1 | none | 68.67 MHz | 90.13 MHz | capture left side's LUT RAM, 11.10 ns | | 53 min, 25 min |
| 2 | none | 68.64 MHz | 83.86 MHz | `pd_error` to the loop's gain multiplier (6.8 ns of route) and its carry chain, 11.93 ns | | 47 min, 23 min |
| 3 | none | 68.93 MHz | 94.93 MHz | lane decision to the look-ahead gather, 10.53 ns | | 57 min, 28 min |
| 4 | none | 69.02 MHz | 87.43 MHz | detector sum to `pd_error` through a multiplier 26 rows away, 11.44 ns | | 67 min, 37 min |
| 1 | loop | 72.65 MHz | 97.60 MHz | slot residual, 10.25 ns | 142 | 65 min, 35 min |
| 2 | loop | 59.30 MHz | 86.19 MHz | conditioning output to a power-sum multiplier at x 119, 11.60 ns | 57 | 48 min, 23 min |
| 3 | loop | 71.09 MHz | 92.79 MHz | a lane level's `current` register, 10.78 ns | 64 | 61 min, 31 min |
| 4 | loop | 70.47 MHz | 92.54 MHz | capture left side's LUT RAM, 10.81 ns | 54 | 53 min, 25 min |

Without the box the detector and the loop were placed apart on seeds 2 and 4 (detector at y 18
to 33 and the loop at y 54 to 74 on seed 2), and their connection was the worst path of both.
With it, no detector or loop path is the worst on any seed, and the slowest seed rose from
83.86 to 86.19 MHz. Every other clock and the same-clock hold were met in all eight runs
(worst hold slack 0.327 ns, seed 1 with the box), and the pin-cell check passed on all eight.
The cells that escaped lie within eight tiles of the box, as in the earlier trials. The
placer estimate of seed 2 fell to 59.30 MHz with the box, but the routed figure did not
follow it. We made the box part of the committed table, so every run now applies it.
