Release 1.0: every full-size result from a clean checkout
=========================================================

Release 1.0 remakes every full-size result of the memory controller from
committed files alone. We cloned commit fd032ad into a fresh folder, linked
its build/ to an empty folder and ran

```
make memctl-all MEMCTL_CORES=12
```

under `/usr/bin/time` on the 15-core machine, with PDK_ROOT and FLOW_HOME
set as the flow expects. The target builds the Python environment, runs
the stock flow to the start, judges the start in full, makes the baseline's
four pitches and the unedited ECO round, judges each, runs pardalote's pass
on the start and judges its result in full. Every judge run is a fresh
`signoff run` process (signoff 1.6d). CI's own run on a clean clone of the
same commit ran beside the flow for its first 23 minutes.

Time
----

The whole run took 13,009 s (3 h 37 min).

| Phase | Runs side by side | Time |
|---|---|---|
| Python environment and stock flow to the start | flow on 12 cores | 95 min |
| Start's judge run, baseline straps and ECO rounds | judge on 12 cores (15 min), two ECO rounds at a time on 4 cores each (19 to 20 min a pitch, 14 min the unedited round) | 52 min |
| Baseline's judge runs, pardalote's pass and its judge run | two baseline judges at a time on 4 cores (27 to 31 min each), then the unedited round's (5 min); pass (19.4 min), result's DEF and GDS, judge on 12 cores | 70 min |

The kit's density deck on the tool's result was run after the target, by
hand, since the target does not include it. The start's own density run
serves for the rebuilt start, whose layout is the same.

Start
-----

The rebuilt start's DEF and database are identical, byte for byte, to those
of the frozen start (SHA-256 e3d7bcea… of 6_final.def and 58e7a42d… of
6_final.odb). The GDS differs only in its time stamps, and KLayout's
strmcmp finds the two layouts equal. The start's judge run
(`memctl-start`) passed 27 checks, record among them, and failed slack and
electrical, as the start record describes. Its worst drop is 7.56 mV on VDD
and 6.85 mV on VSS. The workload figures (power 55.009 mW against 54.997 mW)
differ from the start record's table, because that table was written before
the bench gained its reset checks, which make the workload 56 cycles
longer.

Results
-------

Drop and current come from checks/drop.py and checks/current.py, timing
from checks/timing.py, each on the judge run named in the heading.

| Figure | Start `memctl-start` | Tool `memctl-fix` | Baseline 18.9 um | 12.6 um | 9.45 um | 8.4 um `memctl-baseline-8.4` |
|---|---|---|---|---|---|---|
| worst drop VDD, VSS (mV) | 7.56, 6.85 | 5.21, 4.85 | 3.83, 3.75 | 3.23, 3.22 | 2.93, 3.06 | 2.83, 2.87 |
| block's worst drop against the start | | −31% | −49% | −57% | −60% | −62% |
| instances over budget | 0 | 0 | 0 | 0 | 0 | 0 |
| worst current, share of the limit | 38%, 54% | 31%, 43% | 22%, 35% | 23%, 31% | 22%, 33% | 23%, 31% |
| setup WNS at slow (ns) | −1.695407 | −1.695407 | −1.801 | −1.845 | −1.884 | −1.900 |
| setup TNS at slow, func and bypass (ns) | −38.538, −36.710 | −38.540, −36.715 | −48.163, −45.386 | −52.924, −49.473 | −59.390, −55.337 | −62.352, −58.418 |
| hold WNS, worst view (ns) | 0.058288 | 0.058288 | 0.058 | 0.058 | 0.058 | 0.058 |
| placement, grid, routing, antenna, ir, DRC, LVS, equivalence, frozen | pass | pass | pass | pass | pass | pass |

Every baseline figure matches the earlier series of the baseline record to
within 0.01 mV, so the baseline's figure stays 2.87 mV at 8.4 um. All four
pitches now pass the mutants check with the current bench. Their verdicts
fail slack and electrical as the start does, and record, since
runs/signoff.csv holds no baseline rows.

The unedited ECO round (`memctl-noise`) gave the same band as the noise
record: setup TNS 8.2 ps worse in bypass and 1.5 ps worse in func at the
slow corner, and every WNS within 0.5 ps.

pardalote's pass ended with status open (exit 3), both hot spots left
with a feed cause at the selection's deadline: 283 candidates, 1,299
shapes, one timing check, 19.4 minutes. The tool's solver read 5.26 and
4.92 mV. The check found endpoints below their floors and every view's WNS
and TNS inside the noise bands, so it kept the result. Its timing against
the start, from checks/timing.py on `memctl-fix` (passes with 0.48 ps and
8.2 ps):

| View | Setup WNS | Setup TNS | Hold WNS |
|---|---|---|---|
| func, slow | +0 | −1.85 ps | −1 fs |
| func, fast | −12 fs | 0 | 0 |
| bypass, slow | +0 | −4.70 ps | −0.10 ps |
| bypass, fast | −46 fs | 0 | 0 |

The kit's density deck (`run_drc.py --density_only`, 9.6 minutes) found
the same 38 markers under the same twelve minimum-density and fill-coverage
rules on the result as on the start (M1.j to M5.j, TM1.c, TM2.c, M2Fil.h to
M5Fil.h and AFil.g), which fail for want of fill. No maximum-density rule
fails. TopMetal1 and TopMetal2 cover 17.33% and 23.62% of the die.

The judge of the result passed 27 checks, record among them (its figures
lie within 2% of the `memctl-fix` rows), and failed slack and electrical
with the same pins past their slew and capacitance limits as the start, in
both modes and at all three corners. The tool's record in runs/memctl
explains the rest of the pass.

Not run
-------

The reduced block is not part of this target. CI built and judged it on its
own clean clone of the same commit (23 minutes, 4 of 4 planted faults
caught).

Release 1.1 run: not released
=============================

We cloned commit a5647cf (version 1.1.0) into a fresh folder, linked its
build/ to an empty folder and ran `make memctl-all MEMCTL_CORES=9` on the
15-core machine, beside the ECC datapath's baseline series and passes.

| Phase | Time |
|---|---|
| Python environment and stock flow to the start | 53 min |
| start's judge run beside the baseline's straps and ECO rounds | 25 min |
| baseline's judge runs and the noise round, beside the tool's pass | 61 min (pass 60.2 min) |

The rebuilt start's DEF and database are again identical to the frozen
start's (SHA-256 e3d7bcea… and 58e7a42d…), and its judge run gave the same
verdict (slack and electrical fail, 27 checks pass). The baseline's four
pitches gave the figures of release 1.0 to the hundredth of a millivolt
(2.83 and 2.87 mV at 8.4 um), and the unedited round the same band.

The tool's pass ended open with 2 candidates and 76 shapes, 7.14 and 6.87
mV in its solver, against 5.21 and 4.85 mV judged for release 1.0. Its
solver figures and log show why:

- The first selection stopped at 5.78 and 6.08 mV, since the new band past
  a limit held the SRAM read-data nets less than 2 fF past their 64 fF
  limit, and 588 candidates were refused on them.
- Every timing check failed on a net newly past a limit (`net21861` past
  its slew limit in rounds 1 and 2, `u_host.g_rob[1].u_sram.rdata[17]` past
  its capacitance limit in round 3), and each round took out the candidates
  near it with their dependants: 4, 265 and 179 candidates.
- The selection had reached its hard stop, so the reworks were short.

The make target then failed in a way of its own. `memctl-fix` listed its
pass, judge and checks as prerequisites, so under `memctl-all`'s `-j 2` the
judge started once the baseline's slot came free, while the pass was still
running, found no result and failed. The target has since been changed to
run its steps in turn. The judge was not run again on this result, and no
second pass was made, because the pass had already fallen behind release
1.0 on bar 1. Release 1.1 is therefore not made, and the README keeps
release 1.0's figures.

Release 1.1 run, second: the hard stop
======================================

We cloned commit cc39b0d (version 1.1.0) into a fresh folder, linked its
build/ to an empty folder and ran `make memctl-all MEMCTL_CORES=5` on the
15-core machine, beside the netlist drop's flow, the ECC datapath's pass and
CI. A second pass of the same commit ran on the rebuilt start beside the
first, into a folder of its own.

| Phase | Time |
|---|---|
| Python environment and stock flow to the start | 68 min |
| start's judge run beside the baseline's straps and ECO rounds | 32 min |
| baseline's judge runs and the noise round, beside the tool's pass, its judge run and the density deck | 61 min |
| whole target | 2 h 41 min |

The rebuilt start's DEF and database are identical to the frozen start's
for the third time (SHA-256 e3d7bcea… and 58e7a42d…), its judge run gave
the same verdict (slack and electrical fail, 27 checks pass), and the
baseline's four pitches and the unedited round gave release 1.0's figures
again (2.83 and 2.87 mV at 8.4 um, 0.48 ps and 8.2 ps of band).

Both passes reached the hard stop in wall time. The selection ends at 24 of
the configuration's 30 minutes, and on the loaded machine the first pass
got there after 29 of its 80 batches and the second after 31, so their
change lists part at batch 30. Their reports say so:

```
the pass reached its hard stop in wall time, so its result is open and not the one that its budget of batches sets
```

The first pass (239 candidates, 1,098 shapes, one route of 165 nets, 27.6
minutes without the route and 37.6 with it) was judged in full as run
`memctl-fix`: 6.04 and 5.46 mV, timing within the band by checks/timing.py,
27 checks passing and slack and electrical failing as on the start, and the
kit's density deck the same 38 markers as on the start. That is behind
release 1.0's 5.21 and 4.85 mV.

A hard stop that a shared machine reaches makes the result depend on the
machine, which the batch budget exists to avoid. So release 1.1 is commit
610a286, which differs from cc39b0d only in the memory controller's hard
stop, now 60 minutes. No stage of the flow or the baseline reads that key,
so the start and baseline of this run stand for it as well.

Release 1.1
-----------

Two passes of commit 610a286 ran side by side on the rebuilt start above,
each into a folder of its own, beside the netlist drop's baseline and CI.
Neither reached the hard stop: each ended on its budget of batches after
31.6 and 31.3 minutes (24.4 without the route), and their change lists are
identical byte for byte (SHA-256 f4fe5f51…). The first was judged in full
as run `memctl-fix`.

| Figure | Start | Release 1.0 | Release 1.1 |
|---|---|---|---|
| worst drop VDD, VSS, judged (mV) | 7.56, 6.85 | 5.21, 4.85 | 6.00 (−21%), 5.43 (−21%) |
| worst drop VDD, VSS, tool's solver (mV) | 7.54, 6.87 | 5.26, 4.92 | 6.03, 5.48 |
| worst current, share of the limit | 38%, 54% | 31%, 43% | 30%, 41% |
| setup WNS at slow, both modes (ns) | −1.695407 | −1.695407 | −1.695407 |
| setup TNS at slow, func and bypass (ns) | −38.538, −36.710 | −38.540, −36.715 | −38.539, −36.710 |
| hold WNS, worst view (ns) | 0.058288 | 0.058288 | 0.058288 |
| pins past a limit, slow, fast and typical | 55, 13, 34 | | 55, 13, 34, the same pins |
| candidates, shapes | | 283, 1,299 | 275, 1,251 |
| pass time, route | | 19.4 min, none | 24.4 min, 7.1 min |

checks/timing.py passes against the start with the 0.48 ps and 8.2 ps
bands, and no pin is newly past a limit at any of the judge's three
corners. The judge passed 27 checks and failed slack and electrical as on
the start, and the kit's density deck (`make memctl-density`) found the
same 38 markers on the result as on the start.

The selection reached 5.02 and 4.83 mV in the solver. The check after the
route found `u_host.g_rob[1].u_sram.rdata[17]` newly past its capacitance
limit in bypass at the slow corner, and its round took out 75 candidates
with their dependants and kept the 204 nets of the failing paths clear
from then on:

```
timing round 1: outside the noise bands at net u_host.g_rob[1].u_sram.rdata[17] went past its capacitance limit in bypass/slow
timing round 1: removed 75 candidates, reworking their hot spots
```

The rework found almost nothing near those nets (5.479 to 5.478 mV on
VSS), so the pass ended at 6.03 and 5.48 mV. So release 1.1 reproduces from a clean checkout and on
a loaded machine, and holds timing and the limits, but its drop is behind
release 1.0's and misses bar 1 (25% below the start and below the
baseline's 2.87 mV), as the tool's record already says of this start.

Release 2.0: the netlist drop's start
=====================================

Release 2.0 is commit 2961d3f. We cloned it into a fresh
folder, linked build/ to an empty folder, ran `make venv`, then `make
ecc-all` and, a minute later, `make memctl-all` beside it on the 15-core
machine (the ECC datapath's release record has its half). Two passes of the
tool on this start and several judge runs shared the machine for most of
the run.

The memory controller's target ran from 12:45 to 14:56 (2 h 11 min): 30
minutes of flow to the start, 28 minutes of the start's judge run beside
the baseline's straps and ECO rounds, then the baseline's judge runs, the
pass, its judge run and the density deck. One baseline judge run (12.6 um)
was killed by the kernel for want of memory 220 s in, while eleven other
jobs were running, so the target stopped with an error once the rest was
done. `make memctl-baseline` in the same clone then made that judge run
and the unedited round's checks again and left every other result as it
was, since the stages are keyed by content (17 minutes).

This target builds only the netlist drop's start. The first release's
start stays reproducible from commit fd032ad, the commit from which the
release 1.0 run above rebuilt it.

Start
-----

The rebuilt start's DEF and database are identical, byte for byte, to the
frozen start's (SHA-256 30d2b73e… of 6_final.def and d41dd12e… of
6_final.odb). Its judge run (`memctl-start`) passed 28 checks, record
among them, and failed electrical on the six pins of the start record.

Results
-------

Drop and current come from checks/drop.py and checks/current.py, timing
from checks/timing.py, each on the judge run of its column.

| Figure | Start | Tool `memctl-fix` | Baseline 18.9 um | 12.6 um | 9.45 um | 8.4 um |
|---|---|---|---|---|---|---|
| worst drop VDD, VSS (mV) | 7.98, 7.71 | 4.88, 5.57 | 3.84, 4.16 | 3.05, 3.62 | 2.79, 2.71 | 2.41, 2.49 |
| against the start, VDD and VSS | | −39%, −28% | −52%, −46% | −62%, −53% | −65%, −65% | −70%, −68% |
| instances over budget | 0 | 0 | 0 | 0 | 0 | 0 |
| worst current, share of the limit | 52%, 43% | 39%, 33% | 34%, 29% | 24%, 27% | 28%, 25% | 26%, 23% |
| setup WNS at slow, func and bypass (ns) | 0.2535, 0.2236 | 0.2526, 0.2232 | 0.154, 0.154 | 0.072, 0.072 | 0.011, 0.011 | 0.002, 0.002 |
| setup WNS at fast, func and bypass (ns) | 3.9159, 3.9003 | 3.9158, 3.9001 | 3.901, 3.884 | 3.895, 3.879 | 3.889, 3.872 | 3.888, 3.871 |
| hold WNS, worst view (ns) | 0.0133 | 0.0131 | 0.018 | 0.020 | 0.021 | 0.021 |
| TNS, every view | 0 | 0 | 0 | 0 | 0 | 0 |

Every baseline figure equals the frozen record's, and the unedited round
moved the bypass mode's hold WNS at the slow corner by 2.1 ps (0.1374 to
0.1353 ns) and no TNS, inside the recorded 2.17 ps. The pass wrote the same
shapes and rip-ups as attempt 1 (the change lists differ only in their
headers, which hold the checkout's path), ended on its budget in 54.8
minutes, 38.6 without its two routes, and was judged to attempt 1's
figures. checks/timing.py passes against the start within 2.17 ps, the
judge fails electrical on the start's six pins and record (runs/signoff.csv
holds rows for the start only), and the density deck finds 42 markers on
the result, all of them on the start.

Bars
----

| Bar | Result |
|---|---|
| 1, every instance under budget | met (9% of the budget at worst) |
| 1, worst drop at least 25% below the start on each net | met (−39% and −28%) |
| 1, below the baseline's 2.49 mV | **not met** (5.57 mV) |
| 2, current limits | met (39% at worst) |
| 3, timing within the unedited round's band | met |
| 4, placement, DRC, LVS, routing, equivalence, density | met |
| pass under 30 minutes without the route | **not met** (38.6 min) |

Later attempts on this start are in the tool's full-size record.

Release 2.1
===========

Release 2.1 is commit 797317e. We cloned it into a fresh folder, linked
build/ to an empty folder, ran `make venv`, then `make ecc-all` and, a
minute later, `make memctl-all` beside it (the ECC datapath's release
record has its half). A CI run of the reduced block and two passes of the
tool on the ECC datapath shared the machine for much of the run. At most
two judge runs of each target ran at once (`JUDGE_SLOTS`), and none was
killed. The target ended with exit status 0.

| Phase | Time |
|---|---|
| Python environment and stock flow to the start | 47.3 min |
| Start's judge run beside the baseline's straps and ECO rounds | 27.3 min |
| Baseline's judge runs, the unedited round, the pass, its judge run and the density deck | 103.6 min |
| whole target | 2 h 58 min |

The rebuilt start's DEF and database are identical, byte for byte, to the
frozen start's (SHA-256 30d2b73e… of 6_final.def and d41dd12e… of
6_final.odb). Its judge run passed 28 checks and failed electrical on the
six pins of the start record, as before. Every baseline figure equals the
frozen record's.

| Figure | Start | Tool `memctl-fix` | Baseline 8.4 um |
|---|---|---|---|
| worst drop VDD, VSS (mV) | 7.98, 7.71 | 4.86, 4.90 | 2.41, 2.49 |
| against the start, VDD and VSS | | −39%, −36% | −70%, −68% |
| instances over budget | 0 | 0 | 0 |
| worst current, share of the limit | 52%, 43% | 38%, 31% | 26%, 23% |
| setup WNS at slow, func and bypass (ns) | 0.2535, 0.2236 | 0.2555, 0.2555 | 0.002, 0.002 |
| setup WNS at fast, func and bypass (ns) | 3.9159, 3.9003 | 3.9583, 3.9427 | 3.888, 3.871 |
| hold WNS at slow, func and bypass (ns) | 0.1899, 0.1374 | 0.1895, 0.1393 | 0.186, 0.117 |
| hold WNS at fast, func and bypass (ns) | 0.0515, 0.0133 | 0.0515, 0.0130 | 0.051, 0.021 |
| TNS, every view | 0 | 0 | 0 |

The pass ended open after 75.9 minutes, 28.5 of them without its routes,
with 353 candidates, 1945 shapes and three timing rounds. Its headroom step
protected 12 setup endpoints and rerouted 26 of their 83 data nets. It took
24 of them out because neighbours went past a slew or capacitance limit,
routed the other two again and kept them, and those two gained the
protected endpoints up to 108 ps, so every setup view at slow ended above
its start. The judge run failed electrical on the start's six pins alone
and passed record with the start's rows. checks/timing.py passes against
the start within 2.17 ps, and the density deck finds 43 markers on the
result, every one of them on the start.

A second pass of the same commit on the rebuilt start, from another clean
clone, then ran with no other job on the machine. It took 67.6 minutes,
24.9 of them without its routes (the room step's extraction and timing
counted), in 5.2 GB, and wrote a change list identical byte for byte to
the release run's (SHA-256 8a1ab447…). Its steps, without routes:

| Step | Time |
|---|---|
| check, dump, solve and the start's timing | 3.2 min |
| headroom step's plan, extraction and timing (route left out) | 3.9 min |
| selection, 26 batches | 13.7 min |
| timing checks of the written result, three rounds | 3.4 min |
| the rest | 0.8 min |

| Bar | Result |
|---|---|
| 1, every instance under budget | met (8% of the budget at worst) |
| 1, worst drop at least 25% below the start on each net | met (−39% and −36%) |
| 1, below the baseline's 2.49 mV | **not met** (4.90 mV) |
| 2, current limits | met (38% at worst) |
| 3, timing within the unedited round's band | met, every setup view at slow above its start |
| 4, placement, DRC, LVS, routing, equivalence, density | met |
| pass under 30 minutes without the route, timed alone | met (24.9 min) |
