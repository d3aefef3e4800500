# Phase detector range

The loop analysis of Loop and NCO needs the range over which the phase detector's error
follows the phase. `make detector-run` (`model/detector_run.py`) measures it open loop on the
bit-exact data path: the gains are 0, the signal runs at exactly the UI that the run start
gives the NCO (P_INIT + 0.244%), and B_INIT places the NCO a fixed offset early, in steps of
1/64 UI over the whole UI. Each point runs 1,500 sets and takes the mean and the spread of
`pd_error / P` over the sets with a crossing from set 200 on. Two inputs at 320 and 80 MBd:
a repeated 256-symbol pattern with a 0.35 UI edge and the ADC's lane offsets and gains (the
pattern that ran off at a restart), and random PAM4 with the ISI, noise, jitter and lane
offsets of the TIE run.

Run on commit ec62933 with `python3 model/detector_run.py --jobs 4 --out build/detector/results.json`
(summary copied to `summary.txt`, about 10 s). A point counts as linear when its mean lies
within 0.02 UI of the offset plus the input's static offset (the mean at offset 0, which the
ISI leaves) and its spread is below 0.1 UI.

| Input | Static offset | Linear within | Mean (spread) at 0.375 UI | at 0.4375 UI | at 0.5 UI |
|---|---|---|---|---|---|
| pattern, 320 MBd | +0.020 UI | 0.312 UI | +0.290 (0.224) | +0.128 (0.372) | -0.052 (0.399) |
| pattern, 80 MBd | +0.005 UI | 0.375 UI | +0.380 (0.007) | +0.312 (0.306) | -0.066 (0.450) |
| random, 320 MBd | +0.034 UI | 0.250 UI | +0.228 (0.275) | +0.083 (0.374) | -0.088 (0.378) |
| random, 80 MBd | +0.016 UI | 0.281 UI | +0.294 (0.247) | +0.248 (0.339) | -0.134 (0.413) |

Past its linear range the detector decides the symbols either side of a boundary from
samples inside the transition. The mean then falls back towards 0 and the spread grows to
0.3 to 0.45 UI, and at half a UI the error wraps to the neighbouring boundary. So the range in
which the loop gets a usable error is about 0.25 to 0.31 UI at 320 MBd, not half a UI, and it
is widest for fast edges at the slow rate, where the edge is a smaller part of the UI.

Not covered: other edge rates and channels, the gain 20% low (which the open-loop
characteristic does not depend on), and negative offsets beyond the table above, which
`results.json` gives but which were only read, not judged separately (the linear range is the
smaller of the two sides).
