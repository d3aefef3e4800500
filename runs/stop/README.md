# Clock stops under down-spread (`make stop-run`)

The stop run drives the bit-exact model through 512 ADC clock stops under 0.5% down-spread:
320 and 80 MBd, the design gains and the gains 20% low, triangle and sine at 25, 30, 35 and
40 kHz, 16 profile phases each, 60 to 90 us of lock, a stop of 2 to 8 us and the retrain's
invalid sets (179.6 to 233.6 us) after it, drawn per stop (`model/stop_run.py`). Each stop
is run beside the same input without the stop, and it passes when P stays in the spread, the
error against that run stays below 0.01 UI and no slip comes from 1,024 updates after the
first update that is not a hold, and the detector locks again within 0.1 ms and stays locked.

## Before and after

On the loop of release 1.3 (commit c553340, which adds only the run) 11 stops failed. Six ran
off at 320 MBd, five upwards to P of 4.05 to 15.0 samples and one to P_MIN with 252 slips.
Five more could not be judged, because the loop had run to P_MIN from its own start (547 to
589 slips), with the transmitter near the bottom of the spread. The cause is in
Specification (Loop and NCO): the held P and R leave a frequency error of up to the spread
depth and a wound-up ramp, beyond what the loop pulls in. From the 256th hold entry in a row,
and at the start of a run, the loop now restarts at P_INIT + 0.244% with R = 0.

| Run | Commit | Re-acquired | Run off | Not judged | Time, 4 processes |
|---|---|---|---|---|---|
| loop of release 1.3 | c553340 | 501 of 512 | 6 | 5 | 264 s |
| restart after a long hold | b162bbf | 512 of 512 | 0 | 0 | 214 s |

```
c553340:
 MBd gain    shape  kHz phase  lock stop  retr  held P   tx UI settle   P min   P max slips relock  result
 320  1.0     sine   25 0.369  68.4  3.9 180.3  4.0172  4.0001  11987  4.2120 15.0174     0      -  FAIL error, P, lock
 320  0.8 triangle   35 0.425  63.6  2.4 213.2  4.0173  4.0011  11987  3.9800  3.9802   252      -  FAIL error, P, slip, lock
501 of 512 stops re-acquired, 11 failed, 264 s with 4 processes

b162bbf:
 MBd gain   stops latest settling error after   relock us
 320  1.0   128             500      0.0032  19.2- 27.3
 320  0.8   128             635      0.0033  19.3- 26.5
  80  1.0   128             497      0.0075  19.2- 26.1
  80  0.8   128             516      0.0066  19.3- 25.8
512 of 512 stops re-acquired, 0 failed, 214 s with 4 processes
```

The latest settling after a return, 500 updates at the design gains and 635 with the gains
20% low at 320 MBd, lies above the linear figures of Specification (Loop and NCO), 482 and
532 updates, and inside the 1,024 updates of OVER_RATE_GRACE. The error after settling
reaches 0.0075 UI at 80 MBd against 0.01 UI. The run covers neither 160 MBd, nor a
transmitter offset in ppm, nor holds between 256 entries and a whole retrain, and it runs the
model only; the RTL equals the model set for set in the top-level cases `clock_stop`,
`lock_clock_stop` and `lock_clock_stop_table`.

`model/tests/test_clock_stop.py` runs the stop of 38,492 Hz sine, seed 1011, with lane
offsets, and the 35 kHz triangle stop at the gains 20% low in CI (about 8 s). Both failed on
c553340 (P out of the spread in 10,963 sets, and P_MIN with 235 slips) and pass on b162bbf.

## Ramp wait after a restart (commit f9da622)

`python3 model/stop_run.py --jobs 3` on a clean checkout of f9da622 (396 s), whose loop keeps
the ramp path off for the first 256 updates after a restart:

```
 MBd gain stops latest settling error after   relock us
 320  1.0   128             386      0.0037  19.2- 25.6
 320  0.8   128             502      0.0034  19.2- 26.0
  80  1.0   128             354      0.0076  19.2- 26.1
  80  0.8   128             357      0.0066  19.3- 25.8
512 of 512 stops re-acquired, 0 failed, 396 s with 3 processes
```

| Loop | Stops re-acquired | Latest settling at 320 MBd | Relock |
|---|---|---|---|
| release 1.4 (b162bbf) | 512 of 512 | 500 and 635 updates | 19.2 to 27.3 us |
| ramp wait (f9da622) | 512 of 512 | 386 and 502 updates | 19.2 to 26.1 us |

The latest settling now lies within the linear figures of Specification (Loop and NCO) with
the detector's wrap, 374 and 504 updates. The error after settling still reaches 0.0076 UI at
80 MBd against 0.01 UI. The limits of the run listed above stand; the hold lengths between
256 entries and a retrain and the start phases of a return are scanned by `make acquire-run`.
