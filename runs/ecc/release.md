Release 2.1 on the ECC datapath
===============================

Release 2.1 is commit 797317e. As for release 2.0, we cloned it into a
fresh folder, linked its build/ to an empty folder, ran `make venv`, then
`make ecc-all` and, a minute later, `make memctl-all` beside it. The
target ended with exit status 0. Every judge run is a fresh `signoff run`
process, and at most two of them ran at once (`JUDGE_SLOTS`); none was
killed.

| Phase | Time |
|---|---|
| Python environment and stock flow to the start | 21.0 min |
| Start's judge run beside the baseline's straps and ECO rounds | 21.4 min |
| Baseline's judge runs, the unedited round, the pass, its judge run and the density deck | 51.3 min |

The machine also ran the memory controller's target, a CI run of the
reduced block and two further passes of the tool for most of that time.

The rebuilt start's DEF and database are again identical, byte for byte,
to the frozen start's (SHA-256 8a43fca9… of 6_final.def and 7a1d3da7… of
6_final.odb), and its judge run passed all 28 checks. Every baseline and
noise figure equals the frozen record's.

| Figure | Start | Tool `ecc-fix` | Baseline 8.4 um |
|---|---|---|---|
| worst drop VDD, VSS (mV) | 14.12, 12.90 | 7.03, 6.84 | 5.55, 4.94 |
| against the start, VDD and VSS | | −50%, −47% | −61%, −62% |
| instances over budget | 0 | 0 | 0 |
| worst current, share of the limit | 46%, 35% | 26%, 27% | 39%, 22% |
| setup WNS slow, fast (ns) | 0.841491, 3.809661 | 0.841452, 3.809649 | 0.825, 3.805 |
| hold WNS slow, fast (ns) | 0.290262, 0.084610 | 0.290309, 0.084610 | 0.291, 0.086 |
| verdict | PASS | PASS (28 checks, record among them) | every check but record |

The pass ended open after 8.5 minutes with no route, 98 candidates and 439
shapes. Its headroom step found no tile with a rail or stack cause, so it
protected nothing, as in attempts 9 and 10 of the tool's record.
checks/timing.py passes against the start within the 0.17 ps band, and the
density deck finds 20 markers on the result, every one of them on the
start.

| Bar | Result |
|---|---|
| 1, every instance under budget | met (12% of the 57.6 mV budget at worst) |
| 1, worst drop at least 25% below the start on each net | met (−50% and −47%) |
| 1, below the baseline's 5.55 mV | **not met** (7.03 mV) |
| 2, current limits | met (27% at worst) |
| 3, timing within the unedited round's band | met |
| 4, placement, DRC, LVS, routing, equivalence, density | met |
| pass under 30 minutes without the route | met (8.5 min) |

Release 2.0 on the ECC datapath
===============================

Release 2.0 is commit 2961d3f, the tool as it stood once both
second-release starts were frozen with their baselines. We cloned it into a
fresh folder, linked its build/ to an empty folder and ran `make venv`,
then `make ecc-all` and, a minute later, `make memctl-all` beside it (the
memory controller's record is in its own release record). The target runs
the stock flow to the start, judges the start in full, makes the owner's
four pitches and the unedited ECO round, judges each, runs pardalote's pass
on the start, judges its result in full and runs the kit's density deck on
start and result. Every judge run is a fresh `signoff run` process (signoff
1.6d).

Time
----

The whole target took 59.7 minutes on the 15-core machine, shared with the
memory controller's flow and two passes of the tool.

| Phase | Time |
|---|---|
| Python environment and stock flow to the start | 14.3 min |
| Start's judge run beside the baseline's straps and ECO rounds | 14.2 min |
| Baseline's judge runs, the unedited round, the pass, its judge run and the density deck | 31.2 min |

Start
-----

The rebuilt start's DEF and database are identical, byte for byte, to the
frozen start's (SHA-256 8a43fca9… of 6_final.def and 7a1d3da7… of
6_final.odb). Its judge run (`ecc-start`) passed all 28 checks, record
among them, with 14.12 mV on VDD and 12.90 mV on VSS.

Results
-------

Drop and current come from checks/drop.py and checks/current.py, timing
from checks/timing.py, each on the judge run of its column.

| Figure | Start | Tool `ecc-fix` | Baseline 18.9 um | 12.6 um | 9.45 um | 8.4 um |
|---|---|---|---|---|---|---|
| worst drop VDD, VSS (mV) | 14.12, 12.90 | 7.28, 7.86 | 7.79, 7.37 | 6.77, 5.95 | 5.67, 5.36 | 5.55, 4.94 |
| against the start, VDD and VSS | | −48%, −39% | −45%, −43% | −52%, −54% | −60%, −58% | −61%, −62% |
| instances over budget | 0 | 0 | 0 | 0 | 0 | 0 |
| worst current, share of the limit | 46%, 35% | 23%, 34% | 51%, 29% | 46%, 24% | 39%, 23% | 39%, 22% |
| setup WNS slow, fast (ns) | 0.841491, 3.809661 | 0.841451, 3.809652 | 0.831, 3.807 | 0.829, 3.806 | 0.826, 3.805 | 0.825, 3.805 |
| hold WNS slow, fast (ns) | 0.290262, 0.084610 | 0.290260, 0.084610 | 0.290, 0.085 | 0.291, 0.085 | 0.291, 0.086 | 0.291, 0.086 |
| verdict | PASS | every check but record | every check but record | the same | the same | the same |

The baseline's figures are those of its frozen record, and the unedited
round again moved no WNS beyond the 0.17 ps band. The pass ended open
after 6.8 minutes with no route, 81 candidates and 365 shapes, and its
shapes are the same as those of attempt 5 in the tool's record (the two
change lists differ only in the tool's version). The judged figures equal
attempt 5's too. checks/timing.py passes against the start within the
band, and the density deck finds 20 markers on the result, every one of
them on the start.

Record fails on the baseline's and the tool's runs because
runs/signoff.csv holds rows for the start only.

Bars
----

| Bar | Result |
|---|---|
| 1, every instance under budget | met (13% and 14% of the 57.6 mV budget at worst) |
| 1, worst drop at least 25% below the start on each net | met (−48% and −39%) |
| 1, below the baseline's 5.55 mV | **not met** (7.86 mV) |
| 2, current limits | met (34% at worst) |
| 3, timing within the unedited round's band | met |
| 4, placement, DRC, LVS, routing, equivalence, density | met |
| pass under 30 minutes without the route | met (6.8 min) |

The baseline's part of bar 1 stays missed after the attempts in the tool's
record. Its cause is the unedited round's 0.17 ps band on the paths from
`reg_valid`, which set the slow corner's WNS. Their endpoints' floors refuse
every strap that loads the clock tree behind them, and on this block the
straps that would lower the drop cross that tree everywhere.
