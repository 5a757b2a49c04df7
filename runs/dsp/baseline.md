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

We ran `make dsp-baseline BASELINE_CORES=6 BASELINE_PARALLEL=2` on the
frozen start with the files of commit a753062, two pitches at a time on 3 cores each, on a
machine shared with other full-size runs. It took 40 minutes: 5 to 6
minutes of straps and ECO round a pitch, 11 to 12 minutes of judging a
pitch, and 3 minutes of round and 1 minute of judging for the unedited
round. Each pitch was judged in full in a fresh process (runs
`dsp-baseline-P`). Drop and current come from checks/drop.py and
checks/current.py on each judge run, and timing from checks/timing.py on the
judge's parasitics.

## Results

| Figure | Start | 18.9 um | 12.6 um | 9.45 um | 8.4 um |
|---|---|---|---|---|---|
| worst drop VDD (mV) | 5.23 | 2.62 | 2.33 | 2.06 | 2.01 |
| worst drop VSS (mV) | 5.25 | 2.58 | 2.13 | 1.78 | 1.78 |
| block's worst drop against the start | | −50% | −56% | −61% | −62% |
| instances over budget | 0 | 0 | 0 | 0 | 0 |
| worst current VDD, VSS (share of the limit) | 30%, 26% | 18%, 19% | 15%, 19% | 15%, 18% | 15%, 18% |
| setup WNS, slow (ns) | 0.756 | 0.732 | 0.713 | 0.706 | 0.700 |
| setup WNS, fast, func (ns) | 4.486 | 4.471 | 4.470 | 4.464 | 4.463 |
| hold WNS, slow and fast (ns) | 0.202, 0.056 | 0.202, 0.056 | 0.201, 0.056 | 0.201, 0.056 | 0.201, 0.056 |
| setup and hold TNS | 0 | 0 | 0 | 0 | 0 |
| TopMetal1, TopMetal2, Metal5 added (mm) | | 62, 63, 67 | 104, 103, 101 | 145, 145, 131 | 166, 166, 148 |
| rail stacks from TopMetal1, from Metal5 | | 766, 2,424 | 918, 3,655 | 892, 4,654 | 620, 5,407 |
| signal nets in the way | | 0 | 0 | 0 | 0 |

Both modes give the same figures but the fast corner's setup, which is
4.486 ns at the start in test mode too. Every pitch passed every check of
its judge run but record, since runs/signoff.csv holds no baseline rows.
The drop fell with every finer pitch, so the baseline's figure is the 8.4 um
result, **2.01 mV**, on VDD at delaybuf_13_clk (VSS 1.78 mV at
clkbuf_5_8_0_clk_regs). It costs 56 ps of setup WNS at the slow corner,
and no endpoint fails.

## Noise band

The unedited round (run `dsp-noise`, timing only) against the start, from
checks/timing.py (ns):

| View | Setup WNS start | after | Hold WNS start | after |
|---|---|---|---|---|
| func, slow | 0.756206 | 0.756236 | 0.201873 | 0.201872 |
| func, fast | 4.485552 | 4.485551 | 0.055860 | 0.055861 |
| test, slow | 0.756206 | 0.756236 | 0.201873 | 0.201872 |
| test, fast | 4.486518 | 4.486386 | 0.055860 | 0.055861 |

The largest loss is 0.132 ps of setup WNS in test mode at the fast corner,
and TNS stays zero in every view, so the band is 0.132 ps of WNS and no TNS
(`DSP_NOISE_NS` and `DSP_TNS_NOISE_NS` in mk/dsp.mk, which `make dsp-fix`
holds the tool's result to). The round's own check against the start failed
on four views that moved by 1 fs to 0.132 ps, which is the band itself.

## Not run

The density deck was not run on any pitch. `make dsp-all` was not run, and
the tool's pass on this block (`make dsp-fix`) was not run at all.
