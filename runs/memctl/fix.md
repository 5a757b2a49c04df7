pardalote on the full-size memory controller
============================================

`make memctl-fix` ran `pardalote fix blocks/memctl.toml` on the frozen start,
wrote the result's DEF and GDS with the flow's own scripts, judged it with a
whole `signoff run signoff/memctl.toml -D result=fix` in a fresh process
(6 cores, 23 minutes) and ran the project's own drop, current and timing
checks on that judge run. The tool ran at commit ea0a97c, with a working
target of 3.1 mV on each net and a timing noise allowance of 0.2 ps (block
configuration, derived in the floorplan document).

Result
------

| Figure | Start | Tool's result |
|---|---|---|
| worst drop VDD, judged | 7.56 mV | 6.85 mV (−9.4%) |
| worst drop VSS, judged | 6.85 mV | 5.58 mV (−18.5%) |
| worst drop VDD and VSS, tool's solver | 7.54, 6.87 mV | 6.84, 5.58 mV |
| instances over budget | none | none (12% and 9% of the budget at worst) |
| worst current, share of the limit | 77%, 96% | 61%, 74% |
| setup WNS at slow, func and bypass | −1.695407 ns | −1.695427 ns (20 fs worse) |
| setup TNS at slow, func and bypass | −38.5384, −36.7104 ns | −38.5399, −36.7117 ns |
| setup WNS at fast, func and bypass | 3.586912, 3.608756 ns | 3.586923, 3.608767 ns |
| hold WNS at slow, func and bypass | 0.205158, 0.178480 ns | 0.205166, 0.178466 ns |
| hold WNS at fast, both modes | 0.058288 ns | 0.058291 ns |
| DRC, LVS, routing, antenna, equivalence, frozen | pass | pass |
| candidates, shapes, timing rounds | | 63, 491, 1 |
| pass time | | 19.4 min |

The judge's verdict is FAIL on the same four checks as the start's (slack,
electrical, mutants, record), with the same electrical findings pin for pin
and the same worst figures. The timing rows come from checks/timing.py on
each judge run's parasitics.

Steps of the pass: check 75 s, dump 11 s, both solves 68 s, start timing
137 s, track maps 4 s, selection 728 s, one OpenRCX check of all eight views
112 s (clean in its first round), final solve 12 s.

What limited it
---------------

Both nets form one hot spot each, caused by the feed: the worst cells lie in
the middle of the core, 600 µm from the nearest pad, and 5.0 of VDD's 7.5 mV
lie in the core ring and the straps that leave it. The tool worked VDD
first and stopped after 21 candidates with "no further candidate lowers the
solved drop, and others were refused for timing". Of the refusals that the
log names, 14 of 20 were nets already past their slew or capacitance limit
at the start (SRAM data outputs such as `g_wdata[2].u_sram.rdata[3]` at
30.7 fF over, and a net 961 ps past its slew limit), which take no added
capacitance at all. The rest were failing setup endpoints in the scheduler
that a strap would move by more than the allowance. VSS took 42 candidates
and was still falling by about 0.05 mV a batch when the selection's share of
the pass time ran out.

The owner's baseline, which reroutes, lowers the same start much further at
a cost in setup (baseline record). So bar 1 is not met at full size: the
worst drop fell 9.4% against the 25% asked, and it stays above the
baseline's. Bars 2 and 4 are met as judged. Bar 3 is met within the noise
band of the unedited round on the same start (noise record: 0.48 ps of WNS
and 8.2 ps of TNS). The tool moved WNS by 20 fs, hold WNS by 14 fs and
setup TNS by 1.5 ps at the slow corner, and `make memctl-fix-checks` passes
with that band.

Not run
-------

The pass was run once on the final start. No second pass with other
settings was made, and the judge's record check fails for want of a row in
runs/signoff.csv.
