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
mends, the late acknowledge mend and antenna jumpers at global routing
(start record), on a machine shared with other full-size runs. It took 43
minutes: 5 minutes of straps and ECO round a pitch, 9 to 10 minutes of
judging a pitch, and 2 minutes of round and 1 minute of judging for the
unedited round. Each pitch was judged in full in a fresh process (runs
`dsp-baseline-P`). Drop and current come from checks/drop.py and
checks/current.py on each judge run, and timing from checks/timing.py on
the judge's parasitics. The figures of the starts before are kept below
them.

## Results

| Figure | Start | 18.9 um | 12.6 um | 9.45 um | 8.4 um |
|---|---|---|---|---|---|
| worst drop VDD (mV) | 5.23 | 2.52 | 2.16 | 1.70 | 1.61 |
| worst drop VSS (mV) | 5.12 | 2.89 | 2.45 | 2.19 | 2.11 |
| block's worst drop against the start | | −45% | −53% | −58% | −60% |
| instances over budget | 0 | 0 | 0 | 0 | 0 |
| worst current VDD, VSS (share of the limit) | 32%, 26% | 20%, 16% | 16%, 15% | 14%, 15% | 14%, 15% |
| setup WNS, slow (ns) | 0.603 | 0.536 | 0.505 | 0.477 | 0.465 |
| setup WNS, fast, func (ns) | 4.243 | 4.233 | 4.228 | 4.223 | 4.221 |
| hold WNS, slow and fast (ns) | 0.204, 0.058 | 0.204, 0.058 | 0.204, 0.059 | 0.204, 0.060 | 0.205, 0.060 |
| setup and hold TNS | 0 | 0 | 0 | 0 | 0 |
| TopMetal1, TopMetal2, Metal5 added (mm) | | 62, 63, 66 | 104, 103, 100 | 145, 145, 131 | 166, 166, 147 |
| rail stacks from TopMetal1, from Metal5 | | 817, 2,318 | 1,041, 3,450 | 985, 4,525 | 752, 5,238 |
| signal nets in the way | | 0 | 0 | 0 | 0 |

Every pitch passed every check of its judge run but record, since
runs/signoff.csv holds no baseline rows. The block's worst drop fell with
every finer pitch, so the baseline's figure is the 8.4 um result,
**2.11 mV**, on VSS at clkbuf_5_8_0_clk_regs (VDD 1.61 mV at hold10066).
It costs 138 ps of setup WNS at the slow corner, on the multiplier paths
that bind the start, and no endpoint fails.

The layout before the antenna jumpers (flow settings of commit 6295bdb,
baseline run at commit c910780) gave 1.93 and 2.11 mV at 8.4 um from 5.24
and 5.12 mV, for 142 ps of setup WNS and with antenna OPEN on its one net.
The start built at commit fa2cb97 gave 1.86 and 1.70 mV from 5.16 and
5.19 mV, for 233 ps, and the start before the mends (commit 86a3ddf,
baseline run with the files of commit a753062) gave 2.01 and 1.78 mV from
5.23 and 5.25 mV, for 56 ps.

## Noise band

The unedited round (run `dsp-noise`, timing only) against the start, from
checks/timing.py (ns):

| View | Setup WNS start | after | Hold WNS start | after |
|---|---|---|---|---|
| func, slow | 0.603347 | 0.603372 | 0.203557 | 0.203539 |
| func, fast | 4.242873 | 4.242973 | 0.057654 | 0.057653 |
| test, slow | 0.603347 | 0.603372 | 0.203557 | 0.203539 |
| test, fast | 4.245055 | 4.245155 | 0.057654 | 0.057653 |

The largest loss is 0.018 ps of hold WNS at the slow corner in both modes,
and TNS stays zero in every view, so the band is 0.018 ps of WNS and no TNS
(`DSP_NOISE_NS` and `DSP_TNS_NOISE_NS` in mk/dsp.mk, which `make dsp-fix`
holds the tool's result to). The layout before the jumpers gave the same
0.018 ps, and the starts before it 0.284 ps (fa2cb97) and 0.132 ps
(86a3ddf).

## Not run

The density deck was not run on any pitch. `make dsp-all` was not run as
one target, and the tool's pass on this block (`make dsp-fix`) was not run
at all.
