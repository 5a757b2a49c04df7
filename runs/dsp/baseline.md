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
each) on the start laid out with the register bus's `reg_phase` and the
reset mends (start record), on a machine shared with other full-size runs.
It took 47 minutes: 4 to 5 minutes of straps and ECO round a pitch, 8 to 9
minutes of judging a pitch, and 2 minutes of round and 1 minute of judging
for the unedited round. Each pitch was judged in full in a fresh process
(runs `dsp-baseline-P`). Drop and current come from checks/drop.py and
checks/current.py on each judge run, and timing from checks/timing.py on the
judge's parasitics. The figures of the start before the mends (built at commit
86a3ddf, its baseline run with the files of commit a753062) are kept below
them.

## Results

| Figure | Start | 18.9 um | 12.6 um | 9.45 um | 8.4 um |
|---|---|---|---|---|---|
| worst drop VDD (mV) | 5.16 | 2.80 | 2.29 | 2.06 | 1.86 |
| worst drop VSS (mV) | 5.19 | 2.57 | 2.03 | 1.75 | 1.70 |
| block's worst drop against the start | | −46% | −56% | −60% | −64% |
| instances over budget | 0 | 0 | 0 | 0 | 0 |
| worst current VDD, VSS (share of the limit) | 30%, 23% | 17%, 16% | 16%, 12% | 13%, 15% | 13%, 13% |
| setup WNS, slow (ns) | 0.264 | 0.139 | 0.082 | 0.040 | 0.030 |
| setup WNS, fast, func (ns) | 4.254 | 4.248 | 4.248 | 4.245 | 4.244 |
| hold WNS, slow and fast, func (ns) | 0.221, 0.064 | 0.221, 0.064 | 0.221, 0.064 | 0.221, 0.064 | 0.221, 0.064 |
| hold WNS, fast, test (ns) | 0.0330 | 0.0327 | 0.0322 | 0.0325 | 0.0325 |
| setup and hold TNS | 0 | 0 | 0 | 0 | 0 |
| TopMetal1, TopMetal2, Metal5 added (mm) | | 62, 63, 67 | 104, 103, 101 | 145, 145, 135 | 166, 166, 150 |
| rail stacks from TopMetal1, from Metal5 | | 745, 2,324 | 935, 3,462 | 888, 4,578 | 666, 5,247 |
| signal nets in the way | | 0 | 0 | 0 | 0 |

Every pitch passed every check of its judge run but record, since
runs/signoff.csv holds no baseline rows. The drop fell with every finer
pitch, so the baseline's figure is the 8.4 um result, **1.86 mV**, on VDD
at clkload8 (VSS 1.70 mV at clkbuf_leaf_113_clk_regs). It costs 233 ps of
setup WNS at the slow corner, on the multiplier paths that bind the start,
and no endpoint fails.

The start before the mends gave 2.01 and 1.78 mV at 8.4 um, from 5.23 and
5.25 mV, for 56 ps of setup WNS (0.756 to 0.700 ns at the slow corner).

## Noise band

The unedited round (run `dsp-noise`, timing only) against the start, from
checks/timing.py (ns):

| View | Setup WNS start | after | Hold WNS start | after |
|---|---|---|---|---|
| func, slow | 0.263663 | 0.263949 | 0.220800 | 0.220811 |
| func, fast | 4.254010 | 4.253938 | 0.063885 | 0.063892 |
| test, slow | 0.263663 | 0.263949 | 0.174015 | 0.174139 |
| test, fast | 4.257106 | 4.257079 | 0.033049 | 0.032765 |

The largest loss is 0.284 ps of hold WNS in test mode at the fast corner,
and TNS stays zero in every view, so the band is 0.284 ps of WNS and no TNS
(`DSP_NOISE_NS` and `DSP_TNS_NOISE_NS` in mk/dsp.mk, which `make dsp-fix`
holds the tool's result to). The start before the mends gave 0.132 ps of
setup WNS in test mode at the fast corner.

## Not run

The density deck was not run on any pitch. `make dsp-all` was not run as
one target, and the tool's pass on this block (`make dsp-fix`) was not run
at all.
