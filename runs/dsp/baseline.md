# The owner's baseline and the noise band on the filter bank

The baseline is the memory controller's script (its baseline record
describes it): supply straps at a fixed pitch in the free stretches of
Metal5, TopMetal1 and TopMetal2, stacks to the rails where they fit, and the
stock ECO round. The filter bank permits the same layers at the same widths
(blocks/dsp.toml), so the sweep takes the same pitches, 18.9, 12.6, 9.45 and
8.4 um. The unedited round is the same ECO round with no straps, judged for
timing alone, and gives the noise band.

```
make dsp-baseline BASELINE_CORES=6     # build/baseline/dsp/, judge runs build/signoff/dsp-baseline-P/
make dsp-noise                         # the unedited round alone
```

We ran `make dsp-baseline` (8 cores, two pitches at a time on 4 cores
each) on the start laid out with the register bus's `reg_phase`, the reset
mends and the late acknowledge mend (start record), on a machine shared with
other full-size runs. It took 30 minutes: 4 to 5 minutes of straps and ECO
round a pitch, 7 to 8 minutes of judging a pitch, and 2 minutes of round and
1 minute of judging for the unedited round. Each pitch was judged in full in
a fresh process (runs `dsp-baseline-P`). Drop and current come from
checks/drop.py and checks/current.py on each judge run, and timing from
checks/timing.py on the judge's parasitics. The figures of the two starts
before are kept below them.

## Results

| Figure | Start | 18.9 um | 12.6 um | 9.45 um | 8.4 um |
|---|---|---|---|---|---|
| worst drop VDD (mV) | 5.24 | 2.58 | 2.25 | 1.85 | 1.93 |
| worst drop VSS (mV) | 5.12 | 2.89 | 2.45 | 2.19 | 2.11 |
| block's worst drop against the start | | −45% | −53% | −58% | −60% |
| instances over budget | 0 | 0 | 0 | 0 | 0 |
| worst current VDD, VSS (share of the limit) | 32%, 26% | 22%, 16% | 21%, 15% | 20%, 15% | 22%, 15% |
| setup WNS, slow (ns) | 0.630 | 0.560 | 0.528 | 0.500 | 0.488 |
| setup WNS, fast, func (ns) | 4.207 | 4.204 | 4.202 | 4.201 | 4.200 |
| hold WNS, slow and fast (ns) | 0.202, 0.057 | 0.203, 0.058 | 0.203, 0.059 | 0.203, 0.060 | 0.203, 0.060 |
| setup and hold TNS | 0 | 0 | 0 | 0 | 0 |
| TopMetal1, TopMetal2, Metal5 added (mm) | | 62, 63, 65 | 104, 103, 100 | 145, 145, 131 | 166, 166, 148 |
| rail stacks from TopMetal1, from Metal5 | | 795, 2,331 | 1,038, 3,455 | 975, 4,526 | 745, 5,260 |
| signal nets in the way | | 0 | 0 | 0 | 0 |

Every pitch passed every check of its judge run but record, since
runs/signoff.csv holds no baseline rows, and antenna, which reads OPEN on
the start's one net that signoff/pending lists. The block's worst drop fell
with every finer pitch, so the baseline's figure is the 8.4 um result,
**2.11 mV**, on VSS at clkbuf_5_8_0_clk_regs (VDD 1.93 mV at hold10033,
above its 1.85 mV at 9.45 um). It costs 142 ps of setup WNS at the slow
corner, on the multiplier paths that bind the start, and no endpoint fails.

The start built at commit fa2cb97 gave 1.86 and 1.70 mV at 8.4 um from 5.16
and 5.19 mV, for 233 ps of setup WNS, and the start before the mends
(commit 86a3ddf, baseline run with the files of commit a753062) gave 2.01
and 1.78 mV from 5.23 and 5.25 mV, for 56 ps.

## Noise band

The unedited round (run `dsp-noise`, timing only) against the start, from
checks/timing.py (ns):

| View | Setup WNS start | after | Hold WNS start | after |
|---|---|---|---|---|
| func, slow | 0.629845 | 0.629869 | 0.202072 | 0.202054 |
| func, fast | 4.207419 | 4.207534 | 0.057443 | 0.057444 |
| test, slow | 0.629845 | 0.629869 | 0.202072 | 0.202054 |
| test, fast | 4.209611 | 4.209673 | 0.057443 | 0.057444 |

The largest loss is 0.018 ps of hold WNS at the slow corner in both modes,
and TNS stays zero in every view, so the band is 0.018 ps of WNS and no TNS
(`DSP_NOISE_NS` and `DSP_TNS_NOISE_NS` in mk/dsp.mk, which `make dsp-fix`
holds the tool's result to). The starts before gave 0.284 ps (fa2cb97) and
0.132 ps (86a3ddf).

## Not run

The density deck was not run on any pitch. `make dsp-all` was not run as
one target, and the tool's pass on this block (`make dsp-fix`) was not run
at all.
