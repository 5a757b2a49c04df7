# The owner's baseline and the noise band on the ECC datapath

The baseline is the memory controller's (its baseline record describes the
script): supply straps at a fixed pitch in the free stretches of Metal5,
TopMetal1 and TopMetal2, stacks to the rails where they fit, and the stock
ECO round. The ECC datapath permits the same layers at the same widths, so
the sweep takes the same pitches, 18.9, 12.6, 9.45 and 8.4 um, the last
being the finest at which the script's 2.2 um TopMetal2 straps of the two
nets keep the 2.0 um of TM2.b. The unedited round is the same ECO round
with no straps, judged for timing alone, and gives the noise band.

```
make ecc-baseline BASELINE_CORES=8     # build/baseline/ecc/, judge runs build/signoff/ecc-baseline-P/
make ecc-noise                         # the unedited round alone
```

We ran `make ecc-baseline BASELINE_CORES=8` on the frozen start at commit
a886794, two pitches at a time on 4 cores each, beside the memory
controller's release run. It took 37 minutes: 4 to 5 minutes of straps and
ECO round a pitch, 10 to 13 minutes of judging a pitch, and 3 minutes of
round and 1 minute of judging for the unedited round. Each pitch was judged
in full in a fresh process (runs `ecc-baseline-P`). Drop and current come
from checks/drop.py and checks/current.py on each judge run, and timing
from checks/timing.py on the judge's parasitics.

## Results

| Figure | Start | 18.9 um | 12.6 um | 9.45 um | 8.4 um |
|---|---|---|---|---|---|
| worst drop VDD (mV) | 14.12 | 7.79 | 6.77 | 5.67 | 5.55 |
| worst drop VSS (mV) | 12.90 | 7.37 | 5.95 | 5.36 | 4.94 |
| block's worst drop against the start | | −45% | −52% | −60% | −61% |
| instances over budget | 0 | 0 | 0 | 0 | 0 |
| worst current VDD, VSS (share of the limit) | 46%, 35% | 51%, 29% | 46%, 24% | 39%, 23% | 39%, 22% |
| setup WNS, slow (ns) | 0.8415 | 0.831 | 0.829 | 0.826 | 0.825 |
| setup WNS, fast (ns) | 3.8097 | 3.807 | 3.806 | 3.805 | 3.805 |
| hold WNS, fast (ns) | 0.0846 | 0.085 | 0.085 | 0.086 | 0.086 |
| setup and hold TNS | 0 | 0 | 0 | 0 | 0 |
| TopMetal1, TopMetal2, Metal5 added (mm) | | 62, 63, 65 | 104, 103, 98 | 145, 145, 129 | 166, 166, 146 |
| rail stacks from TopMetal1, from Metal5 | | 1,246, 4,281 | 1,463, 6,363 | 1,206, 8,323 | 767, 9,592 |
| signal nets in the way | | 0 | 0 | 0 | 0 |

Every pitch passed every check of its judge run but record, since
runs/signoff.csv holds no baseline rows. The drop fell with every finer
pitch, so the baseline's figure is the 8.4 um result, **5.55 mV**, on VDD
at clkbuf_leaf_385_clk, which is also the start's worst cell on VDD. It
costs 16.6 ps of setup WNS at the slow corner (0.824919 ns), and no
endpoint fails, since the start has a positive slack everywhere. The
TopMetal1 strap's stacks to the rails find fewer free sites as the pitch
gets finer (767 of 21,252 at 8.4 um), while the Metal5 straps' stacks keep
growing. We have not looked into why.

## Noise band

The unedited round (run `ecc-baseline-noise`, timing only) against the
start, from checks/timing.py (ns):

| View | Setup WNS start | after | Hold WNS start | after |
|---|---|---|---|---|
| func, slow | 0.841491 | 0.841384 | 0.290262 | 0.290551 |
| func, fast | 3.809661 | 3.809493 | 0.084610 | 0.085343 |

TNS is zero in every view before and after. The band on the worse side is
0.17 ps of setup WNS (fast corner) and no TNS, so `make ecc-fix-checks`
holds the tool's result to 0.17 ps of every WNS and to no TNS at all, and
the block configuration's timing allowances are those figures.

## Targets

The bar asks for a worst drop at least 25% below the start's, 10.59 mV on
VDD and 9.68 mV on VSS, and below the baseline's 5.55 mV. The solver agrees
with the judge to within 5%, so the working target is 5.55 / 1.05 = 5.29
mV less a margin, 5.2 mV on both nets (`policy.target_mv`).

## Not checked

No limit report of the baseline's results was compared pin by pin with the
start's, since the start has no pin past a limit and every electrical check
passed.
