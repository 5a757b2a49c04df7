pardalote on the full-size memory controller
============================================

Each attempt ran `pardalote fix blocks/memctl.toml` on the frozen start
(working target 2.7 mV on each net, noise bands 0.2 ps of WNS and 8.2 ps
of TNS, as the floorplan document derives them), wrote the result's DEF and
GDS with the flow's own scripts and, where it was judged, judged it with a
whole `signoff run signoff/memctl.toml` in a fresh process. The drop,
current and timing figures below come from checks/drop.py,
checks/current.py and checks/timing.py on those judge runs, against the
start's own judge run (`memctl-start`).

Result
------

The tool's figure for release 1.0 comes from the release run (release
record), which ran the pass at commit fd032ad with attempt 3's settings on
the start rebuilt from a clean checkout and judged the result in full as
run `memctl-fix`. It read 5.21 mV on VDD (−31.1%) and 4.85 mV on VSS
(−29.2%), with 283 candidates and 1,299 shapes in 19.4 minutes, and passed
the same checks as attempt 3. The kit's density deck found the same markers
on it as on the start, with TopMetal1 and TopMetal2 at 17.33% and 23.62%.
The selection stops at a deadline in wall time, so two passes with the same
settings end after a different number of batches when the machine's load
differs. The table below is attempt 3,
judged as run `memctl-fix3` (6 cores, about 30 minutes) and again, with
`--record`, as run `memctl-fix` before the release.

| Figure | Start | Attempt 3 |
|---|---|---|
| worst drop VDD, judged | 7.56 mV | 5.36 mV (−29.1%) |
| worst drop VSS, judged | 6.85 mV | 4.87 mV (−28.9%) |
| worst drop VDD and VSS, tool's solver | 7.54, 6.87 mV | 5.39, 4.93 mV |
| instances over budget | none | none (9% and 8% of the budget at worst) |
| worst current, share of the limit | 38%, 54% | 31%, 43% |
| setup WNS at slow, func and bypass (ns) | −1.695407, −1.695407 | −1.695407, −1.695407 |
| setup TNS at slow, func and bypass (ns) | −38.5384, −36.7104 | −38.5401, −36.7151 |
| setup WNS at fast, func and bypass (ns) | 3.586912, 3.608756 | 3.586902, 3.608710 |
| hold WNS at slow, func and bypass (ns) | 0.205158, 0.178480 | 0.205157, 0.178457 |
| hold WNS at fast, both modes (ns) | 0.058288 | 0.058288 |
| TopMetal1 and TopMetal2 density (kit's deck) | 7.25%, 7.26% | 17.56%, 22.99% |
| candidates, shapes, timing rounds, pass time | | 279, 1322, 1, 19.8 min |

The judge passed placement, grid, routing, antenna, ir, DRC, LVS,
equivalence, frozen, gate-level simulation and mutants. Its verdict is FAIL
on slack and electrical, as for the start, and on record for the run name
that has no row. The second run (`memctl-fix`, 8 cores, `--record`) gave the
same figures and failed only slack and electrical, and runs/signoff.csv
holds its rows. It found the same 9 pins past their slew limit and 46 past
their capacitance limit at the slow corner as on the start, and 30 past
their capacitance limit at the typical corner against the start's 29 (the
tool times the slow and fast corners only). `checks/timing.py` with the
0.48 ps and 8.2 ps bands passes: setup TNS moved by 1.7 ps in func and
4.7 ps in bypass, every WNS by 46 fs or less.

The kit's density deck (`run_drc.py --density_only`) found the same twelve
rules failing on the start and the result, all of them minimum densities
and fill coverage (M1.j to M5.j, TM1.c, TM2.c, M2Fil.h to M5Fil.h and
AFil.g), which fail because the flow adds no fill. No maximum density rule
fails on either.

Steps of the pass: check 71 s, dump 9 s, both solves 65 s, start timing
163 s, track maps 6 s, selection 708 s, rules 14 s, one check of all eight
views 131 s, final solve 12 s.

Attempts
--------

| Attempt | Code | Change | VDD, VSS (tool) | Judged |
|---|---|---|---|---|
| 1 | ea0a97c | 2.2 um straps, three a batch | 6.84, 5.58 mV | 6.85, 5.58 mV |
| 2 | between 06987ba and 2031f9e | lanes, density from the union of shapes, past_limit = timing, 24 a batch | 7.41, 6.67 mV | not judged |
| 3 | 2031f9e, grid model of 40ea209 | the check keeps a result within the noise bands, straps along the rails | 5.39, 4.93 mV | 5.36, 4.87 mV |
| 4 | 96a9786 | 48 a batch, selection to 21/30 of the pass | 6.32, 6.07 mV | not judged |
| release | fd032ad | attempt 3's settings, on the start rebuilt from a clean checkout | 5.26, 4.92 mV | 5.21, 4.85 mV |
| 5 (trial) | working copy before 8438a8e | dense pattern, variants, rip-ups and routes, one timing rule, batch budget | 6.51, 5.61 mV | not judged |
| 6 | 41fd573 | the same after a review of the implementation | 5.73, 5.71 mV | 5.69, 5.66 mV |
| ceiling | working copy before 8438a8e, timing off | attempt 5's remedies with `--diagnostic-timing-off` | 2.70, 2.67 mV | 2.67, 2.63 mV |

Attempt 1 is the previous record: single 2.2 um straps, three a batch,
each with a fresh solve, lowered VDD by 9.4% before the selection's time ran
out, and nets past their slew or capacitance limit took no added load at
all. Two causes were found later. The density estimate counted every
overlap twice and an SRAM's obstructions as solid, so it put Metal1 and
Metal2 at 66% and 68% of the die (the kit's deck reads 31.6% and 19.2%) and
refused every new stack. And a die-wide hot spot needs whole straps as wide
as the rules allow, many at a time.

Attempt 2 took lanes 12 to 16 a batch and brought both nets to about
4.9 mV in the selection, but the check of the written result found 38
endpoints below their floors. Its third round found one endpoint (u_sched.older[876], bypass
setup) 43 fs past its floor with no candidate near its paths and removed
every candidate that loads a clock net, 141 of them, most of the lanes,
though every view's WNS and TNS lay far inside the noise bands. The pass
ended at 7.41 mV and was not judged. The check now keeps a result whose
every view holds its WNS and TNS within the bands, as the bar judges them
(design review R19).

Attempt 3 is the result above. Its check found 38 endpoints below their
floors and every view inside the bands, so it kept the result after one
check. The remedy for a rail or stack cause never ran, since both hot spots
kept a feed cause to the end, and the selection stopped at its deadline
with both nets above the target.

Attempt 4 took up to 48 candidates a batch and gave the selection time up
to 21/30 of the pass. Its first check found bypass setup TNS 9.4 ps past
the start, outside the 8.2 ps band, and three removal rounds left 6.32 and
6.07 mV in 27.9 minutes. The settings went back to those of attempt 3.

What limits it
--------------

Bar 1 asks for each net at or below 0.75 of the start (5.67 and 5.14 mV),
which attempt 3 and the release run meet, and for the block's worst drop
below the baseline's 2.87 mV, which neither does.

The timing bar holds the tool to the unedited round's band of 0.48 ps of
WNS and 8.2 ps of TNS on a start with 124 failing setup endpoints, and the
straps that the guard refuses are mostly those over the scheduler's failing
paths. Of attempt 3's timing refusals, 438 were an endpoint's floor, 67
the delay horizon and 13 a net's margin (525, 44 and 13 in the release
run). The lanes taken lie mainly between the pads on the left side and the
SRAM column (picture `fix_placement.png` of the release run's result at commit fd032ad, added
shapes in green), while the worst cells sit in the scheduler in the
middle of the core. The baseline gets 2.87 mV at 204 ps of setup WNS and
24 ns of TNS.

Even without timing the remedies fall short of the baseline. With every
whole lane of both layers taken, alternating nets by band, the tool's solver
reads 3.18 and 3.14 mV, and 441 straps along the VDD rails with 2012 stacks
(on 23 lanes) bring VDD to 3.07 mV, against the baseline's 2.82 mV on VDD
(scratch runs outside the pass, on the start's dump). What remains lies in
the stacks and the Metal1 rails under the worst cells, where signal routing
blocks most stack sites.

Not run
-------

Attempts 2 and 4 were not judged, since their passes already showed a
higher drop than attempt 3. The scratch runs above were made with the
tool's own solver only.

Second round of remedies
------------------------

The remedies planned after the first release were built and run on the
start rebuilt in this round from the committed flow, byte for byte the
frozen one (6_final.def e3d7bcea…, 6_final.odb 58e7a42d…), judged as run
`memctl-start` with the same verdict and 7.56 and 6.85 mV. Every pass used
`blocks/memctl.toml` as committed with the code named in the table: the
selection's budget in batches (80), each view's allowance of 0.48 ps WNS
and 8.2 ps TNS, the typical corner for the limits, and rip-ups of signal
wires (at most 800 nets, 50 ps of margin).

The ceiling comes first, since it decides where the rest of the drop lies.
With the timing guard off and no rerouting (run `ceiling1`, on the
uncommitted working copy of this round before the rip-ups were added) the
pass stopped at 2.99 and
3.14 mV in its solver, judged 2.96 and 3.09 mV, still above the baseline.
At its worst node the adjoint put 1.37 mV in the stacks, 1.18 mV in the
feed and 0.38 mV in the rails:

```
VDD-1  causes (mV): feed 1.179  mesh 0.038  stack 1.373  rail 0.379  macro 0.019
```

So the remedy was extended to stack sites behind signal wires. With
rip-ups on (run `ceiling2`, a later working copy that commit 8438a8e
holds, with at most 1,500 ripped nets and 200 batches), the selection closed both nets at the 2.7 mV
target in 66 batches, 71 candidates ripped up 596 nets, the first route
failed the antenna rule on two ripped nets and the second routed 580 nets
(114 more moved by the router unasked). Judged in full in a fresh process:

| Figure | Start | Ceiling (timing off) | Baseline 8.4 um |
|---|---|---|---|
| worst drop VDD, VSS (mV) | 7.56, 6.85 | 2.67, 2.63 | 2.83, 2.87 |
| worst current, share of the limit | 38%, 54% | 28% (VSS) | 23%, 31% |
| setup WNS at slow (ns) | −1.6954 | −1.7296 | −1.900 |
| setup TNS at slow, func and bypass (ns) | −38.538, −36.710 | −45.327, −41.939 | −62.352, −58.418 |
| DRC, LVS, routing, antenna, equivalence, frozen | pass | pass | pass |
| pass time, route time | | 31.2 min, 20.2 min | |

The remedies therefore reach below the baseline when timing does not
limit them, at 34 ps of setup WNS and 6.8 ns of TNS against the baseline's
204 ps and 24 ns. This result is a diagnostic and never a result.

Attempt 6 is the whole pass with timing on, run twice side by side from two
clean clones of commit 41fd573 (runs `attempt6a` and `attempt6b`). The two
change lists hold the same shapes and rip-ups line for line. Their headers
differ only in the two fields that hold absolute paths, the configuration's
settings hash and the route settings' file, because the clones lay in
different folders. Attempt 6a was judged in full as run `memctl-fix`:

| Figure | Start | Attempt 6 |
|---|---|---|
| worst drop VDD, VSS, judged (mV) | 7.56, 6.85 | 5.69 (−24.7%), 5.66 (−17.4%) |
| worst drop VDD, VSS, tool's solver (mV) | 7.54, 6.87 | 5.73, 5.71 |
| worst current, share of the limit | 38%, 54% | 28%, 48% |
| setup WNS at slow, both modes (ns) | −1.6954 | −1.6954 |
| setup TNS at slow, func and bypass (ns) | −38.538, −36.710 | −38.411, −36.632 |
| setup WNS at fast, func and bypass (ns) | 3.5869, 3.6088 | 3.5881, 3.6099 |
| hold WNS, worst view (ns) | 0.0583 | 0.0583 |
| pins past a capacitance limit at the typical corner | 29 | 30 |
| verdict | slack, electrical fail | slack, electrical fail; the rest pass |
| pass time (route) | | 54.1 min (27.0 min of routes) |

checks/timing.py passes against the start with the bands. The extra pin
at the typical corner is an SRAM output (`u_host.g_rob[1].u_sram.u_macro/A_DOUT[15]`,
89.74 fF against 64 fF) that the guard's own typical-corner check did not
flag, so the bar on limits is missed at that corner as it was in attempt 3.
The drop is worse than the release run's, for three causes that the log
shows:

- The selection stopped at 4.39 and 4.00 mV. Of its refusals 1,326 were
  the allowance (an endpoint's floor or a view's TNS), 248 the delay horizon
  and 145 a net's margin; the dense pattern's seven batches took 6 to 9
  pieces of 50 to 70 each, the rest refused for timing.
- The final rules pass still removed 53 candidates for spacing to shapes of
  their own net (`TopMetal2 gap 1810 under the spacing 2000 to net VDD
  added`, `TopMetal1 gap 1010 under the spacing 1640`), which cost 0.42
  and 0.46 mV before the rework, which took two batches.
- The first route failed the antenna rule on a net that the router had moved
  unasked, and the half of the rip-ups dropped for it took 25 candidates
  along. The check after the second route found ten nets newly past a
  capacitance limit (SRAM read data in bypass at the slow corner) and the
  rework was cut by the hard stop, which at that commit still counted the
  route's time; commit after 41fd573 leaves it out.

The picture `attempt6_placement.png` shows the same pattern as the release
run's: the added metal (green) lies over the SRAM column and beside the
left side's pads, and almost none over the scheduler's logic on the right,
where the worst cells and the failing paths are.

Bar 1 is therefore not met after three well-founded attempts (1, 3 and 6),
and the best judged figure stays the release run's 5.21 and 4.85 mV. The
cause is timing: the remedies reach 2.67 mV without it, and with the
allowance of an unedited round they stop near 4 mV in the selection, since
the drop that is left lies under the scheduler, whose 124 failing setup
endpoints take the whole TNS allowance.


Third round: claims, blame and limits
-------------------------------------

The ECC datapath's passes and the release 1.1 run showed faults that also
bear on this block: candidates lost in the final rules pass to their own
net's via pads, rip-ups never blamed when beside a failing path, failed
routes using up the timing rounds, the band past a limit that the judge
counts as inside it, and the port budgets that follow the mean clock
arrival. Attempt 7 ran the pass of commit b0ad446, which holds the fixes of
all but the last (it charged the reference pin's clock path only), from a
clean clone on the frozen start, judged in full as run `memctl-attempt7`.

| Figure | Start | Attempt 7 |
|---|---|---|
| worst drop VDD, VSS, judged (mV) | 7.56, 6.85 | 4.95 (−34.5%), 5.56 (−18.8%) |
| worst drop VDD, VSS, tool's solver (mV) | 7.54, 6.87 | 5.00, 5.61 |
| worst current, share of the limit | 38%, 54% | 28%, 50% |
| setup WNS at slow, both modes (ns) | −1.695407 | −1.695408 |
| setup TNS at slow, func and bypass (ns) | −38.538, −36.710 | −38.531, −36.703 |
| hold WNS, worst view (ns) | 0.058288 | 0.058304 |
| pins past a slew or capacitance limit, every mode and corner | as the start | the same pins, none new |
| verdict | slack, electrical fail | slack, electrical fail; the rest pass |
| pass time (route) | | 38.9 min (14.8 min of two routes), 24.1 min without |

The first selection reached 4.66 and 4.78 mV in the solver, the best of any
timed attempt, and its rules pass removed nothing. The check after the
first route found `u_host.g_rob[1].u_sram.rdata[17]` past its capacitance
limit in bypass at the slow corner, a net that no rip-up had touched, and
took out 57 candidates with rework, after which VSS stood at 5.61 mV. The
second route's check passed and the pass wrote its result. checks/timing.py
passes against the start with the bands, and for the first time no pin is
newly past a limit at any of the judge's three corners. The kit's density
deck found the same 38 markers on the result as on the start (checks/density.py
passes).

Bar 1 is still missed: VDD is 34.5% below the start, but VSS only 18.8%,
and the block's worst drop, 5.56 mV, is above the baseline's 2.87 mV and
above release 1.0's 5.21 mV. The selection again ended on refusals by the
scheduler's failing endpoints (335 by a floor, 530 by the paths that the
check had found), so the cause stays the one of attempt 6.


Netlist drop start, attempt 1
-----------------------------

The tool's first pass on the netlist drop's frozen start ran commit ee92d02
(whose tool code is that of the capture clock's withdrawal, b120453) from a
clean clone
with `make memctl-fix`, after the start, its baseline (2.49 mV at 8.4 um)
and its noise round (2.17 ps of WNS, no TNS) were committed. The block
configuration holds the target of 2.3 mV, those allowances, rip-ups on and
the hard stop at 60 minutes. The pass ended on its budget, not the hard
stop, and was judged in full (run `memctl-fix`; its picture was later replaced by attempt 7's).

| Figure | Start | Attempt 1 | Baseline 8.4 um |
|---|---|---|---|
| worst drop VDD, VSS, judged (mV) | 7.98, 7.71 | 4.88 (−39%), 5.57 (−28%) | 2.41, 2.49 |
| worst drop VDD, VSS, tool's solver (mV) | 7.96, 7.72 | 4.92, 5.63 | |
| worst current, share of the limit | 52%, 43% | 39%, 33% | 26%, 23% |
| setup WNS at slow, func and bypass (ns) | 0.253470, 0.223556 | 0.252640, 0.223225 | 0.002, 0.002 |
| setup WNS at fast, func and bypass (ns) | 3.915926, 3.900270 | 3.915782, 3.900140 | 3.888, 3.871 |
| hold WNS, worst view (ns) | 0.013330 | 0.013092 | 0.021 |
| TNS, every view | 0 | 0 | 0 |
| pins past a limit, slow, fast, typical | 6, 0, 0 | the same 6, 0, 0 | the same 6, 0, 0 |
| candidates, shapes, rerouted nets | | 488, 2,095, 69 | |
| pass time, route | | 36.0 min, 14.6 min (two routes) | |

checks/timing.py passes against the start with 2.17 ps and no TNS, every
instance is under budget, and the judge passes 27 checks. It fails
electrical on the start's six pins, three of which moved a little further
past their limits (the logic net's slew from 2.622 to 2.649 ns, and the
two loads by 1.4 and 0.1 fF), which `past_limit = "timing"` allows for nets
further past than its band. Record fails because runs/signoff.csv holds
the first release's rows for `memctl-fix`. The kit's density deck
(`make memctl-density`) finds 42 markers on the result, every one of them
on the start, and the start's TopMetal1 and TopMetal2 minimum-density
markers (TM1.c, TM2.c) are gone, so bar 4 is met.

Both bars on the drop are missed: VSS is only 28% below the start, above
the baseline's 2.49 mV, and the pass took 36 minutes without the routes,
over the 30-minute aim. The log gives three causes:

- The first selection stopped at 4.69 and 4.23 mV after 40 batches, with
  340 refusals by nets kept clear (the 40 data nets of the paths to 3
  endpoints within 10 ps of a view's WNS, among them `host_valid` and the
  other host inputs of the fast corner's worst paths, which cross the
  core), 198 by an endpoint's floor and 146 by the 50 ps delay horizon.
- The check after the first route (523 nets rerouted, 47 moved unasked)
  found `net16277` newly past its capacitance limit in bypass at the slow
  corner, and the round took out 156 candidates with their dependants:

  ```
  timing round 1: outside the noise bands at net net16277 went past its capacitance limit in bypass/slow
  timing round 1: 53 rip-up candidates changed nets beside a failing path
  timing round 1: removed 156 candidates, reworking their hot spots
  ```

  The rework's 12 batches brought VSS back only to 5.63 mV.
- Each batch took about 40 s on the loaded machine, so the 40 batches and
  their retimes alone took 27 minutes.

This is one attempt on the new start. The remedies that the first
release's record names still apply: the fast corner's WNS paths hold lanes
away from the host port's inputs, and a rip-up's route that sends a net
past its limit costs every candidate near the failing path.

Netlist drop start, attempt 2
-----------------------------

Commit d06d355 changed two rules, each from a cause of attempt 1. A net
kept clear from the start now refuses only a strap that runs alongside it,
and a crossing is charged by the guard like any load (timing document,
"Critical paths kept clear"). A net is ripped up only with room for a detour
of 30% of its own load and slew (selection document, "Stacks behind signal
wires"). It ran from a clean clone with `make memctl-fix` on the frozen
start, with the same block configuration.

The first selection went further on VSS and stopped short on VDD. Refusals
by kept nets fell from 340 to 96. VSS reached 3.29 mV in 30 batches, but
VDD was left at 5.51 mV after 14, since its tile gained 0.91 of a predicted
3.93 mV on a feed batch and the quarter rule sent it on to rail and macro
remedies that gained nothing:

```
VDD-1: tile (3, 6) gained 0.911 of 3.931 mV predicted, so it moves on from feed, stack
VDD-1: 6.418 mV -> 5.507 mV with 19 candidates (117 taken, 10 solves, batch 9)
VDD-1 left: no further candidate lowers the solved drop, and others were refused for timing, ...
```

Then the timing rounds undid the pass. After the first route the check
found the SRAM output `g_wdata[0].u_sram.dout[15]` 2.7 fF heavier (61.93
to 64.63 fF against 64 fF) and func/slow setup 3.5 ps down. The net was
routed exactly as at the start, so its load came from three rerouted
neighbours (`net15984`, `wdata[23]` and `wdata[26]`), which the route blame
did not look at for a net past its limit. Each of the next three rounds
took out only the one or two straps that the estimate put near it, and the
fourth found none near it, so every candidate went:

```
timing round 3: outside the noise bands at net g_wdata[0].u_sram.dout[15] went past its capacitance limit in bypass/slow
timing: net g_wdata[0].u_sram.dout[15] in bypass/slow passed its capacitance limit with no candidate near it, so every candidate is removed
timing round 4: removed 511 candidates
status open: 0 candidates, 0 shapes, 5 timing rounds, 0 failed routes, 84.0 min
```

The result is the start grid, so it was not judged (`make memctl-fix`
stopped at checks/fix_report.py, "no shape was added", as it should). The
pass took 84 minutes, 52 without its four routes. The fixes went into
commits 2af0963 (a tile keeps a remedy that took a tenth of its excess),
2fbea15 (a net newly past a limit counts as a path of its own wires for
the route blame, and is kept clear after) and 8f8408e (with no strap near
such a net, the rip-ups go rather than every candidate).

A run of 925f8b1, which has the first of these but not the other two, was
stopped during its first route once attempt 2 showed the limit net's
cause. Its first selection had reached 3.75 and 3.25 mV in 41 batches.

Netlist drop start, attempt 3
-----------------------------

Commit 8f8408e adds the three fixes that attempt 2's log called for: a
tile keeps a remedy that took a tenth of its excess, a net newly past a
limit counts as a path of its own wires for the route's blame and is kept
clear after, and with no strap near such a net only the rip-ups go. It ran
`pardalote fix blocks/memctl.toml` on the frozen start from a clean clone,
and its result was written, judged and checked with the targets that
`make memctl-fix` runs after the pass (run `memctl-fix`, picture
fix_placement.png, later replaced by attempt 7's).

The first selection stopped at 3.75 and 3.24 mV after 56 batches (33.5
minutes), both hot spots left on the floors of the slow corner's WNS
endpoints (693 refusals by a floor, 243 by the delay horizon, 201 by kept
nets). The first route failed on an antenna ratio of a rerouted net, which
took its one rip-up candidate out. After the second route the check found
func/slow setup WNS 3.6 ps down (0.253470 to 0.249825 ns), past the
2.17 ps band, where the estimate held it within 1.1 ps. The round took out
86 candidates and reworked to 4.10 and 3.99 mV, and the check after the
third route passed:

```
timing round 2: outside the noise bands at func/slow/setup WNS 0.253470 -> 0.249825 ns, past its allowance of 2.168 ps
timing round 2: removed 86 candidates, reworking their hot spots
timing: verify 2: 0 views outside their allowance, 0 endpoints traced, 0 nets newly past their limits, 0 candidates to remove
status open: 685 candidates, 3972 shapes, 2 timing rounds, 1 failed routes, 74.7 min
```

| Figure | Start | Attempt 1 (release 2.0) | Attempt 3 | Baseline 8.4 um |
|---|---|---|---|---|
| worst drop VDD, VSS, judged (mV) | 7.98, 7.71 | 4.88, 5.57 | 4.01 (−50%), 3.94 (−49%) | 2.41, 2.49 |
| worst drop VDD, VSS, tool's solver (mV) | 7.96, 7.72 | 4.92, 5.63 | 4.10, 3.99 | |
| worst current, share of the limit | 52%, 43% | 39%, 33% | 33%, 29% | 26%, 23% |
| setup WNS at slow, func and bypass (ns) | 0.253470, 0.223556 | 0.252640, 0.223225 | 0.253078, 0.222405 | 0.002, 0.002 |
| setup WNS at fast, func and bypass (ns) | 3.915926, 3.900270 | 3.915782, 3.900140 | 3.915482, 3.899893 | 3.888, 3.871 |
| hold WNS, worst view (ns) | 0.013330 | 0.013092 | 0.013081 | 0.021 |
| TNS, every view | 0 | 0 | 0 | 0 |
| candidates, shapes, rerouted nets | | 488, 2,095, 69 | 685, 3,972, 229 | |
| pass time, routes | | 36.0 min, 14.6 min | 50.9 min, 23.8 min (three routes) | |

checks/timing.py passes against the start with 2.17 ps and no TNS. The
judge passes 27 checks and fails electrical and record. Electrical counts
the start's pins at the slow corner, four by slew and two by load with the
same worst pins, none at the fast or typical corner, and the worst of them
moved a little further past (2.622 to 2.641 ns, 306.3 to 310.4 fF), which
`past_limit = "timing"` allows. Record fails because runs/signoff.csv holds
the first release's rows for `memctl-fix`. The kit's density deck
(`make memctl-density`) finds 42 markers on the result, all of them on the
start, and the start's TM1.c and TM2.c markers are gone, so bar 4 is met.

Attempt 3 is the best figure on this start, 4.01 mV, half the start's
drop, but bar 1 is still missed against the baseline's 2.49 mV, and the
pass took 50.9 minutes without its routes, over the 30-minute aim. Its
selection ended on the floors of the two endpoints that set the slow
corner's WNS, and the check then found the estimate 2.5 ps short on one
of them. The baseline reaches its figure by giving up 251 ps of that
slack, a hundred times the band. After three attempts on this start, bar 1
stays listed with this figure and cause.

Netlist drop start, attempt 4
-----------------------------

The shortfall that attempt 3's check found was not in the coupling
estimate. A retime's unique-path search dropped the start's worst path to
`u_sched.cand[27]$_DFF_PN0_/D`, the ledger lost the link from that
endpoint to its data nets `net15011` and `_09616_`, and three straps that
cross them were admitted (tool's timing document, section "The estimate
near the WNS endpoints"). Commit 2a51fc5 keeps every link of earlier
ledgers, and bounds the start's pins past a limit by their start figure
plus the unedited round's largest move (5.4 aF, no slew).

Commit 89264fa adds the headroom step. Its plan priced the dense pattern
over 136 tiles (72,397 shapes), and 12 setup endpoints came out protected,
5 in func/slow, 3 in bypass/slow and 2 in each fast view, through 83 data
nets. 26 of them cross a planned tile. The first route of those 26 under
the room rule moved 180 more, and every protected endpoint gained, some by
more than 1 ns, but two nets beside them went past a limit, and the step
took out the 24 rerouted nets beside those two. The second route of the
other two held every view:

```
room 1: protected endpoints gained 12, lost 0, unchanged 0; largest gain 1218.23 ps, largest loss 0.00 ps
room 1: round 1: 26 nets rerouted, 180 moved unasked, 24 fail, route 509 s, timing 79 s
room 1: net15011 taken out, since net _16359_ beside it went past its slew limit in bypass/slow
room 2: protected endpoints gained 10, lost 0, unchanged 0; largest gain 108.14 ps, largest loss 0.00 ps
room 2: round 2: 2 nets rerouted, 3 moved unasked, 0 fail, route 371 s, timing 57 s
```

The kept routing gave this room at the slowest endpoints of each view
(start and room step's WNS, from the guard's tables):

| View | Start WNS (ns) | After the room step (ns) |
|---|---|---|
| func/slow | 0.2535 | 0.2565 |
| bypass/slow | 0.2236 | 0.2565 |
| func/fast | 3.9159 | 3.9594 |
| bypass/fast | 3.9003 | 3.9438 |

`_16359_` is one of the start's pins past its slew limit, which the new
bound holds to its start figure, so any load that a neighbour adds fails
it. The same bound refused 516 candidates in the selection ("a net past its
limit at the start"), against 132 by kept nets, 95 by the delay horizon and
only 52 by an endpoint's floor. So the floors that held attempt 3 no longer
held the selection. It was stopped instead by its hard stop in wall time,
which still counted from the pass's start and so charged the room step's
15 minutes of routes to it, at batch 30 with 4.75 and 4.63 mV in the
solver. The pass was stopped during its first route, since a result after
a hard stop is open by rule, and it was not judged. Commit b1724b8 counts
the hard stop from the end of the room step's routes and sets the batch
budget from this attempt's step times (20 and 3 batches).

| Step (attempt 4) | Time |
|---|---|
| check, dump, solve, start timing, tracks | 3.2 min |
| room plan | 1.5 min |
| room step: routes / extraction and timing | 14.7 min / 2.3 min |
| one batch, first selection (30 batches) | 47 s (candidates 25 s, retime 43 s each 24 commits) |

Netlist drop start, attempt 5
-----------------------------

Commit b1724b8 ran `make memctl-fix` from a clean clone with the hard stop
counted after the room step's routes and the batch budget set from
attempt 4's step times (20 batches, 3 in each rework). The room step made
the same choices as in attempt 4 and kept `_28065_` and `host_valid` (every
one of the 57 protected nets left out crosses no planned tile). The report
lists them:

| Net | Length (um) | Load (fF) | Worst protected slack (ns) |
|---|---|---|---|
| `_28065_` | 8.2 → 12.4 | 4.32 → 4.43 | func/slow 0.25347 → 0.25649 |
| `host_valid` | 1036.0 → 1027.2 | 177.0 → 121.8 | bypass/slow 0.22356 → 0.33169, func/fast 3.91593 → 3.95944 |

The selection ran 26 batches and wrote 360 candidates, 1,966 shapes, with
the refusals now led by the bound on the start's pins past a limit:

```
timing refusals: 451 by a net past its limit at the start, 106 by a critical path kept clear, 92 by the delay horizon, 64 by an endpoint's floor, 34 by a path that failed a check
timing round 1: outside the noise bands at net net15461 went past its capacitance limit in bypass/slow
timing: verify 3: 0 views outside their allowance, 0 endpoints traced, 0 nets newly past their limits, 0 candidates to remove
status open: 360 candidates, 1966 shapes, 3 timing rounds, 0 failed routes, 76.5 min
```

| Figure | Start | Attempt 3 | Attempt 5 | Baseline 8.4 um |
|---|---|---|---|---|
| worst drop VDD, VSS, judged (mV) | 7.98, 7.71 | 4.01, 3.94 | 4.95 (−38%), 4.98 (−35%) | 2.41, 2.49 |
| worst drop VDD, VSS, tool's solver (mV) | 7.96, 7.72 | 4.10, 3.99 | 5.02, 5.06 | |
| worst current, share of the limit | 52%, 43% | 33%, 29% | 39%, 31% | 26%, 23% |
| setup WNS at slow, func and bypass (ns) | 0.253470, 0.223556 | 0.253078, 0.222405 | 0.255630, 0.255630 | 0.002, 0.002 |
| setup WNS at fast, func and bypass (ns) | 3.915926, 3.900270 | 3.915482, 3.899893 | 3.958347, 3.942694 | 3.888, 3.871 |
| hold WNS, worst view (ns) | 0.013330 | 0.013081 | 0.012740 | 0.021 |
| TNS, every view | 0 | 0 | 0 | 0 |
| pass time without routes, routes | | 50.9 min, 23.8 min | 31.3 min, 45.3 min | |

checks/timing.py passes against the start with the 2.17 ps band and no
TNS. The judge passes 28 checks, record among them, and fails only
electrical, as the start does. The kit's density deck finds 43 markers on
the result, all of them on the start. Every setup view ends above its start, by
2.2 ps in func/slow and 32 ps in bypass/slow, so the room that the step
made was not spent. The batch budget for the 30-minute aim stopped the
selection at 5.02 and 5.06 mV in the solver, while attempt 3 had 56
batches. The pass took 31.3 minutes without its routes (room step's
extraction and timing included), over the aim by 1.3 minutes. Its retimes
ran before the fanout-cone read-back of commit 09b1a00, which took a
retime on this start from 40 to 50 s down to 14 to 22 s when replayed on
the frozen start (tool's timing document, section "Retime"), so about ten
retimes would save some 4 minutes. A reduced-block pass was running niced
beside it for 15 minutes and CI's run started during its last route. The
routes took 45.3 minutes, 15.6 of them in the room step.

So the headroom step does make room at the WNS endpoints, and the check
after every route held, but on this start the limit moved to the bound on
the six pins past a limit at the start, which refused 451 candidates, and
to the batch budget. Bar 1 stays missed: the best figure on this start is
attempt 3's 4.01 mV, against the baseline's 2.49 mV.

## Netlist drop, attempt 6: room on the paths charged through the clock tree, stopped

Attempt 6 ran `make memctl-fix-pass` at commit 529b371 from a clean clone,
with the headroom step's rule for endpoints charged through the clock tree
and the retime ceiling that gave the ECC datapath its attempt 12. Pricing
the clock load over all 475 hot tiles (216,324 shapes) on top of the 136
tiles of a rail or stack cause took the plan from 109 to 170 s. It
protected the same 12 setup endpoints as release 2.1's pass, but since most
of their paths are charged through the clock tree, all 83 of their data nets
were chosen, where the crossing rule had left 26:

```
room: pattern over 136 tiles of a rail or stack cause and clock load over 475, 288721 shapes priced; 12 setup endpoints protected (2 in bypass/fast, 3 in bypass/slow, 2 in func/fast, 5 in func/slow), 83 data nets, 83 to reroute, 0 left out
```

The detailed router could not place the 83 nets under the room rule among
the SRAM columns. After 28 minutes it was in its 14th round of stubborn
tiles with 13 violations left, and we stopped the pass so that the
release's second pass could be timed alone. It was not run again, so this
rule has no judged figure on the memory controller.

## Netlist drop, ceiling: the remedies' reach with nothing else stopping them

`make memctl-ceiling` at commit fdae6ff ran `pardalote fix
--diagnostic-ceiling` on the frozen netlist drop's start from a clean clone,
with the timing guard off (and with it the bound on the start's pins past
a limit), the batch budget and the hard stop off, and rip-ups on at the
block's 800 nets. It is a diagnostic and never a result. Its selection
ended on its own after 50 batches, with both hot spots left for the same
reason, at 3.23 mV on VDD and 3.08 mV on VSS in the solver:

```
VDD-1 left: no further candidate lowers the solved drop
VSS-1 left: no further candidate lowers the solved drop
step selection: 1949.6 s
```

The first route of 800 ripped nets failed the antenna rule on four of
them, which took out 91 candidates with their stacks, and the second
routed 703 nets. The judge run `memctl-ceiling` (placement, grid, routing,
ir and power) then read:

| Figure | Start | Ceiling | Baseline 8.4 um |
|---|---|---|---|
| worst drop VDD, VSS, judged (mV) | 7.98, 7.71 | 3.45, 4.38 | 2.41, 2.49 |
| worst drop VDD, VSS, solver after the failed route (mV) | 7.96, 7.72 | 3.52, 4.42 | |
| worst current, share of the limit | 52%, 43% | 31%, 35% | 26%, 23% |
| batches, pass time, route time | | 50, 58.7 min, 23.3 min | |

So the remedies did not reach the baseline's figure, on either net. We
solved the database before its route (`pardalote analyze` on the pass's
pre-route copy) to see where the drop was left. Every tile of the five hot
spots above the 2.3 mV target has its drop mostly in the feed, that is the
core ring and the top straps between the pads and the tile:

| Hot spot | Worst (mV) | Tiles (main cause) | Feed | Stack | Rail |
|---|---|---|---|---|---|
| VDD-1 | 3.23 | 13 feed, 4 stack | 1.30 | 1.44 | 0.47 |
| VDD-2 | 2.84 | 42 feed, 2 stack | 1.36 | 1.17 | 0.27 |
| VSS-1 | 3.08 | 177 feed | 1.88 | 0.87 | 0.31 |
| VSS-2 | 2.61 | 29 feed | 1.48 | 0.82 | 0.24 |
| VSS-3 | 2.36 | 6 feed | 1.58 | 0.50 | 0.22 |

The dense pattern went only to tiles of a rail or stack cause, and the
feed remedy offers straps one at a time, each worth a few microvolts, so
the stall rule left the hot spots while the owner's pattern over the whole
region would still have lowered them. The remedies of those tiles were
therefore changed first, as the plan asks: a hot spot whose own remedies
stop helping is widened once (selection document, section "Dense
pattern"). Replayed on the same pre-route copy with the widening (the
selection of commit 8955725, solver only, 51 batches in 12.7 minutes, not
routed or judged), the worst drop went from 3.23 and 3.08 mV
to 2.74 and 2.90 mV. It then stopped on the feed again:

```
VSS-1 left: drop in the feed beyond what added straps can lower: 1.81 of 2.90 mV at g_wdata\[3\].u_sram.u_macro_1004 lies in the feed (0.48 mV in the core ring), and no free track at the feed span or toward it gives a further gain
VDD-1 left: drop in the feed beyond what added straps can lower: 1.13 of 2.78 mV at clkbuf_4_1_0_clk_mem_int lies in the feed (0.23 mV in the core ring), and no free track at the feed span or toward it gives a further gain
```

The baseline lays 349 mm of each top layer over the whole die, and the
tool's feed bands reach only from each hot tile to the side of the core
that faces its nearest feed point. A second ceiling run with the widening
(commit 6b7920f) was stopped during its selection to give the judged
attempts the machine, so the widened ceiling has no judged figure.

## Netlist drop, attempt 7: limit nets, the room route in groups and the budget's rule

Attempt 7 ran `make memctl-fix` at commit d0ec05d from a clean clone, with
the start's four nets past a limit in the headroom step, one net blamed for
a neighbour past a limit, the room route in groups of 26 nets stopped
after iteration 24, the guard near WNS from the measured error, the
one-sided retime ceiling and the batch budget of the rule (170 batches).
It ran beside ECC attempts 13 and 14, two CI rehearsals and the filter
bank's baseline, at loads of 4 to 36 on 15 cores.

The plan chose 87 nets: the 83 data nets of the 12 protected endpoints and
`_16359_`, `g_wdata[0].u_sram.wdata[8]`, `net15461` and `net19122`, the
start's nets past a limit. The first group finished. The second left two
markers, so the one net they named was taken out and the other 25 routed
once more and kept. The third and fourth were each taken out whole:

```
room 1: group 3 of 26 nets did not finish and its markers name none of its nets (_30249_: antenna ratio over the rule's limit (.../route-4/check.tsv)); the group is taken out
room 1: group 4 of 9 nets did not finish and its markers name none of its nets (_30249_: antenna ratio over the rule's limit (.../route-5/check.tsv)); the group is taken out
room 1: protected endpoints gained 12, lost 0, unchanged 0; largest gain 1176.49 ps, largest loss 0.00 ps
room: 51 nets kept on the room rule, 36 taken out, 361 moved unasked; 56263 dump shapes replaced
```

The bounded route did what it was built for, and no group ran to the
router's 64 iterations, but its five routes still took 118 minutes on the
loaded machine (one route of 26 nets took 15 to 17 minutes), and both
groups that were taken out fell on `_30249_`, a net that neither of them
routed (README, known issues). The selection then ended with no candidate
left after 41 of its 170 batches, at 3.84 and 3.80 mV in the solver, with
385 refusals by an endpoint's floor, 129 by the delay horizon and 94 by a
critical path kept clear. The bound on the start's pins past a limit no
longer shows among the refusals. The first route failed the antenna rule
on one ripped net, and the first check found bypass/fast/hold outside its
allowance (13.33 to 10.60 ps) and took out 72 candidates, whose hot spots
were reworked; the second check was clean:

```
timing: check 1: guard near the WNS of func/slow/setup stays 2.000 ps, below the 171.815 ps that the largest error 85.908 ps asks for, because floors never rise
timing: verify 2: 0 views outside their allowance, 0 endpoints traced, 0 nets newly past their limits, 0 candidates to remove
status open: 501 candidates, 2577 shapes, 2 timing rounds, 1 failed routes, 191.4 min
```

The guard near WNS had shrunk to 2 ps on the retimes' small errors, and
the check after the rip-ups' routes then found errors of up to 86 ps,
which a guard that never grows cannot follow. Only the check of the written
result held those views.

The judge run `memctl-fix` passed every check, 29 in all, electrical
among them: the start's six pins past a limit (start record) are inside
their limits on this result, since the room route gave their nets double
spacing. It is the first result on this start with SIGNOFF PASS.
checks/timing.py passed against the start within the 2.17 ps band, with
setup WNS at slow up by 159 ps and 189 ps, and the kit's density deck
(`make memctl-density`) found 42 markers on the result, all of them on the
start.

| Figure | Start | Attempt 3 | Attempt 7 | Baseline 8.4 um |
|---|---|---|---|---|
| worst drop VDD, VSS (mV) | 7.98, 7.71 | 4.01, 3.94 | 3.88, 4.23 | 2.41, 2.49 |
| against the start | | −50%, −49% | −51%, −45% | −70%, −68% |
| worst current, share of the limit | 52%, 43% | 33%, 29% | 32%, 31% | 26%, 23% |
| setup WNS at slow, func and bypass (ns) | 0.2535, 0.2236 | 0.2531, 0.2224 | 0.4123, 0.4123 | 0.002, 0.002 |
| setup WNS at fast, func and bypass (ns) | 3.9159, 3.9003 | 3.9155, 3.8999 | 4.0767, 4.0922 | 3.888, 3.871 |
| hold WNS, worst view (ns) | 0.0133 | 0.0131 | 0.0133 | 0.021 |
| TNS, every view | 0 | 0 | 0 | 0 |
| verdict | electrical fails | electrical fails | SIGNOFF PASS | electrical fails |
| batches | | 56 | 54 (41 and the rework) | |
| pass time without routes | | 50.9 min | 49.2 min (loaded) | |
| routes, room step included | | | 142.2 min | |

Bar 1 is still missed: the block's worst, 4.23 mV on VSS, is 1.74 mV above
the baseline's 2.49 mV, though the result holds 159 ps more setup slack
at slow than the start where the baseline gives up 251 ps. With the
ceiling's finding, the drop that is left lies in the feed between the pads
and the hot spots, and the selection stops on the floors of endpoints, the
delay horizon and the critical paths kept clear before it gets there.
The placement picture fix_placement.png is attempt 7's (`make memctl-fix-picture`).
