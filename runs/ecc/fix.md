# pardalote on the ECC datapath

The start, its baseline and its noise band were committed and frozen before
the tool's first pass on this block (start and baseline records). The
tool reads only blocks/ecc.toml: target 5.2 mV on both nets, the unedited
round's band of 0.17 ps of WNS and no TNS as each view's allowance, a
selection budget of 80 batches, and the typical corner for the limits. Each
pass ran from a clean clone of the commit named, beside other full-size
runs on the 15-core machine, and its result was judged in full in a fresh
process by `make ecc-fix`, whose judge folder `ecc-fix` was then kept
under the attempt's own run name (`ecc-attempt2` and on; attempt 1's run
kept its own name). Drop and current come from
checks/drop.py and checks/current.py, timing from checks/timing.py against
the start with the band.

## Attempt 1: rip-ups on

Commit 910ef71, `make ecc-fix`, with `reroute = true` as on the memory
controller.

The start's drop lies in the feed. The tool's adjoint split the worst VDD
cell's 14.16 mV into 11.61 mV of feed (core ring and the straps leaving
it), 1.60 of rail, 0.87 of stack and 0.07 of mesh, and VSS likewise (11.45
of 12.92 mV in the feed). The block has two core supply pads a net, on
opposite sides, so most current crosses half the ring. The selection laid
feed lanes and feed straps and reached 5.52 and 5.40 mV in its solver after
its 80 batches (1,280 s).

Three things then took it apart:

```
rules pass 1: 26 candidates removed, reworking their hot spots
timing round 1: outside the noise bands at func/slow/setup WNS 0.841491 -> 0.841070 ns, past its allowance of 0.170 ps
timing round 2: outside the noise bands at func/fast/setup WNS 3.809661 -> 3.809474 ns, past its allowance of 0.170 ps
timing round 4: outside the noise bands at func/slow/setup WNS 0.841491 -> 0.841028 ns, past its allowance of 0.170 ps
timing round 4: removed 248 candidates
```

- The final rules pass removed 26 candidates for spacing to added shapes of
  their own net, the fault seen on the memory controller, which cost 0.30
  mV on VDD in the solver (5.52 to 5.82 mV).
- Every route of the 121, 55, 53 and 53 ripped nets moved a setup WNS by
  0.19 to 0.46 ps, more than the band, although each removed the candidates
  named. The band is as small as the noise that one route brings, so no
  route could stay.
- In the fourth timing round every rip-up goes, and with them the
  candidates whose vias land on them: 248 of the 284 left. The pass had also
  reached its hard stop in wall time, so nothing was reworked.

| Figure | Start | Attempt 1 |
|---|---|---|
| worst drop VDD, VSS, judged (mV) | 14.12, 12.90 | 13.48 (−4.5%), 11.23 (−12.9%) |
| worst current, share of the limit | 46%, 35% | 49%, 36% |
| setup WNS slow, fast (ns) | 0.8415, 3.8097 | 0.8415, 3.8097 |
| hold WNS slow, fast (ns) | 0.2903, 0.0846 | 0.2903, 0.0846 |
| candidates, shapes | | 36, 97 |
| pass time without the route, route | | 27.7 min, 20.9 min |
| verdict | PASS | every check but record passes |

Bar 1 is missed by far, bars 2, 3 and 4 are met. The claims were fixed so
that a claimed shape beside a candidate's own-net via pad is caught before
the rules pass (tracks document, "Claims"), and rip-ups were turned off for
this block.

## Attempt 2: claims that see their own net's via pads, no rip-ups

Commit 21e1006, the same configuration with `reroute = false`, and the
claims changed so that a candidate is refused when a claimed piece would
end within spacing of its via pads (tracks document, "Claims").

The first selection reached 5.43 and 5.53 mV in the solver after 80
batches (825 s), and the rules pass now removed nothing. The timing check
then found a setup WNS below the band in every round, first at the fast
corner and then at the slow one, always on the paths from the register bus
input `reg_valid` into the HCORR counter:

```
timing round 1: outside the noise bands at func/fast/setup WNS 3.809661 -> 3.809452 ns, past its allowance of 0.170 ps
timing round 3: outside the noise bands at func/slow/setup WNS 0.841491 -> 0.841026 ns, past its allowance of 0.170 ps
timing round 4: outside the noise bands at func/slow/setup WNS 0.841491 -> 0.841048 ns, past its allowance of 0.170 ps
timing round 4: removed 250 candidates
```

The estimate had admitted each strap with at most half the band on those
endpoints, and the check measured 0.21 to 0.47 ps. Each rework put metal
back beside the same paths, and after the third round the removal took 250
of the 296 candidates. The pass ended open after 24.1 minutes with 46
candidates, 13.28 and 11.24 mV in the solver. Its judge run (`ecc-attempt2`,
every check but record passing) read 13.13 and 11.15 mV, with every WNS
and hold within the band.

## Attempt 3: critical paths kept clear

Commit c2797d8: before the selection, the data nets of the setup paths to
the endpoints within 10 ps of their view's WNS take no new metal near them
(35 nets of 8 endpoints, all on the `reg_valid` paths). The first selection
reached 5.92 and 5.57 mV, and the checks still found the same paths
0.44 to 0.48 ps down:

```
timing round 2: outside the noise bands at func/slow/setup WNS 0.841491 -> 0.841013 ns, past its allowance of 0.170 ps
```

The data nets of that path had taken 2 aF in all, and its capture clock
nets up to 67 aF, which only adds setup slack. The loss came from the port
budget. The constraints set the host and register ports' delays at the
mean clock arrival of the registers (`at_mean_arrival`), which hangs each
delay on the clock pin of the register closest to the mean, here a leaf
under `clknet_1_1_0_clk`. The trunk and leaf nets to that pin had taken
1.13 fF (193 aF on `clknet_3_7_0_clk`, 359 aF on `clknet_4_15_0_clk`, 267 aF
on `clknet_7_124__leaf_clk`), so the launch of every port path came later,
and neither the estimate nor the path rows knew that clock path. The pass
ended open with 44 candidates, 13.74 and 11.12 mV in its solver (20.8
minutes). Its judge run (`ecc-attempt3`) read 13.64 and 11.02 mV, with
timing within the band.

## Attempt 4: the reference pin's clock path charged

Commit b0ad446: the nets from the start's reference pin back to the clock
root were added to the launch side of every path from an input port, so
that their added delay was charged to those endpoints. The first selection
reached only about 6.0 mV, since more candidates were refused, and every
one of ten timing rounds still found the slow-corner WNS 0.2 to 0.48 ps
down. The pass ended open with 241 candidates, 10.18 and 7.68 mV in its
solver (25.0 minutes). The cause: `at_mean_arrival` chooses its reference
pin again whenever the constraints are read, as the register closest to the
mean, so the port paths follow the mean arrival of all 4,051 registers and
not one pin's clock path. Its judge run (`ecc-attempt4`) read 9.90 and
7.58 mV, with timing within the band, since the last check had passed.

## Attempt 5: the mean clock arrival modelled

Commit fb1b82c: each clock net gets its share of the registers behind it,
and a port path's endpoint is charged the shares of the clock nets' added
delay (timing document, "Port paths and the mean clock arrival"). Now the
estimate saw the loss coming. The selection stopped after 14 batches at
7.53 and 7.92 mV, every further candidate refused by the WNS endpoint's
floor through the clock nets it would load (1,000 refusals by a floor):

```
VSS-1 left: no further candidate lowers the solved drop, and others were refused for timing, the first because endpoint u_regs.count[17]$_DFF_PN0_/D in func/slow/setup would reach 0.8414 ns, below its floor 0.8414 ns, through clock nets clknet_4_8_0_clk, clknet_5_16_0_clk, ...
timing: verify 1: 0 views outside their allowance, 0 endpoints traced, 0 nets newly past their limits, 0 candidates to remove
```

The first check passed, and the pass ended open after 5.1 minutes with 81
candidates and 365 shapes. Its result was judged in full (run
`ecc-attempt5`):

| Figure | Start | Attempt 5 |
|---|---|---|
| worst drop VDD, VSS, judged (mV) | 14.12, 12.90 | 7.28 (−48%), 7.86 (−39%) |
| worst drop VDD, VSS, tool's solver (mV) | 14.16, 12.92 | 7.53, 7.92 |
| worst current, share of the limit | 46%, 35% | 23%, 34% |
| setup WNS slow, fast (ns) | 0.841491, 3.809661 | 0.841451, 3.809652 |
| hold WNS slow, fast (ns) | 0.290262, 0.084610 | 0.290260, 0.084610 |
| verdict | PASS | every check but record passes |

checks/timing.py passes against the start with the band. The kit's density
deck (`run_drc.py --density_only`) found the same 20 markers under the same
twelve minimum-density and fill rules on the result as on the start, and
checks/density.py passes. Bars 2, 3 and 4 are met, and the 25% cut of bar
1, but not the baseline's 5.55 mV.

## Attempt 6: capture clock credited, common path removed

Commit bca31f1 is the next one after the credit's own commit, 0a7ff73, and
changes only the version. A setup path now gets back the delay that a strap
adds to its capture clock, at the early derate over the late one (0.905), and
nets that the launch and capture clocks share cost nothing (timing document,
"Capture clock and common path"). A lane over the tree's upper levels
therefore costs the share of the mean that lies outside the endpoint's own
branch, and no longer the whole share.

It did not free the selection. After 17 batches (256 s) it stopped at 7.55
and 7.59 mV in the solver, with 603 refusals by an endpoint's floor, nearly
all at the two ends of the `reg_valid` paths that set the WNS:

```
VDD-1: 187 candidates refused for timing, the last because endpoint u_regs.count[20]$_DFF_PN0_/D in func/slow/setup would reach 0.8507 ns, below its floor 0.8509 ns, through clock nets clknet_1_1_0_clk, clknet_1_1_1_clk, clknet_7_31__leaf_clk, clknet_7_74__leaf_clk, clknet_7_98__leaf_clk and 15 more (2 endpoints in all)
VDD-1 left: no further candidate lowers the solved drop, and others were refused for timing, the first because endpoint stage_word[224]$_DFF_PN0_/D in func/slow/hold would reach 0.2988 ns, below its floor 0.2990 ns, through clock nets clknet_4_8_0_clk, ...
timing: verify 1: 0 views outside their allowance, 0 endpoints traced, 0 nets newly past their limits, 0 candidates to remove (extraction 8 s, all 35 s)
```

Most of the tree lies outside the capture clock of the counters under
`u_regs`, so a lane over it still moves the mean against them, and the
estimate may spend 0.085 ps. The hold floor that stopped VDD comes
from the same loading seen from the capture side, and hold takes no credit.
The pass ended open after 7.1 minutes with 132 candidates and 557 shapes,
and its result was judged in full (run `ecc-attempt6`, picture
fix_placement.png from `make ecc-fix-picture`):

| Figure | Start | Attempt 5 | Attempt 6 |
|---|---|---|---|
| worst drop VDD, VSS, judged (mV) | 14.12, 12.90 | 7.28, 7.86 | 7.31 (−48%), 7.51 (−42%) |
| worst drop VDD, VSS, tool's solver (mV) | 14.16, 12.92 | 7.53, 7.92 | 7.55, 7.59 |
| worst current, share of the limit | 46%, 35% | 23%, 34% | 23%, 34% |
| setup WNS slow, fast (ns) | 0.8415, 3.8097 | 0.8415, 3.8097 | 0.8414, 3.8096 |
| hold WNS slow, fast (ns) | 0.2903, 0.0846 | 0.2903, 0.0846 | 0.2904, 0.0846 |
| verdict | PASS | every check but record passes | every check but record passes |

checks/timing.py passes against the start with the band, and the kit's
density deck finds the same 20 markers on the result as on the start. The
block's worst drop, 7.51 mV, is the best of the six attempts, but still
above the baseline's 5.55 mV. A review of the credit with OpenSTA runs on small
clock trees then found it optimistic (design review, G1 to G5), so it was
withdrawn, and the tool charges setup on the launch side only, as in
attempt 5.

## Attempt 7: crossings of kept nets charged, rip-up room as a share

The tool of commit d06d355 (the crossing allowance and the rip-up room,
made for the memory controller's netlist drop) ran from a clone of
4eeae24, which adds only documents to it, with `make ecc-fix`, as attempt
7 on this start. The nets kept clear
for the `reg_valid` paths now refuse only straps that run alongside them,
so kept nets refused 15 straps where the release run of the same start
(runs/ecc/release.md) counted 210 in its first batch alone. The
selection still ended on the WNS endpoint's floor through the clock
nets, with 767 refusals by a floor:

```
VSS-1 left: no further candidate lowers the solved drop, and others were refused for timing, the first because endpoint u_regs.count[17]$_DFF_PN0_/D in func/slow/setup would reach 0.8414 ns, below its floor 0.8414 ns, through clock nets clknet_4_8...
timing refusals: 767 by an endpoint's floor, 15 by a critical path kept clear, 11 by the delay horizon
timing: verify 1: 0 views outside their allowance, 0 endpoints traced, 0 nets newly past their limits, 0 candidates to remove
```

The pass ended open after 6.2 minutes with 94 candidates and 447 shapes
and no route. Judged in full (run `ecc-fix`, kept as
build/signoff/ecc-attempt7):

| Figure | Start | Attempt 5 (release 2.0) | Attempt 7 |
|---|---|---|---|
| worst drop VDD, VSS, judged (mV) | 14.12, 12.90 | 7.28, 7.86 | 6.97 (−51%), 7.38 (−43%) |
| worst drop VDD, VSS, tool's solver (mV) | 14.16, 12.92 | 7.53, 7.92 | 7.24, 7.46 |
| worst current, share of the limit | 46%, 35% | 23%, 34% | 23%, 31% |
| setup WNS slow, fast (ns) | 0.841491, 3.809661 | 0.841451, 3.809652 | 0.841435, 3.809644 |
| hold WNS slow, fast (ns) | 0.290262, 0.084610 | 0.290260, 0.084610 | 0.290237, 0.084607 |
| verdict | PASS | every check but record | every check but record |

checks/timing.py passes against the start within the 0.17 ps band, and the
density deck finds 20 markers on the result, all of them on the start.
Attempt 7 is the best judged block figure so far (7.38 mV), still above
the baseline's 5.55 mV. Its log also shows a feed batch that gained 0.36
of 1.90 mV predicted sending its tile on to other remedies, the case that
the next commit's remedy rule changes.

## Attempt 8: a strong remedy kept

Commit 925f8b1 adds the selection's rule that a tile keeps its remedy when
a batch lowered its worst node by a tenth of its excess, whatever the
prediction (selection document, step 5). It ran from the same clone with
`make ecc-fix`. The tiles stayed on their feed remedies, and the pass took
135 candidates before every further one was refused by a floor (1,091
refusals by a floor, 30 by kept nets, 11 by the delay horizon). The first
check passed, and the pass ended open after 7.1 minutes with 572 shapes
and no route. Judged in full (run `ecc-fix` of that run, picture
fix_placement.png):

| Figure | Start | Attempt 7 | Attempt 8 |
|---|---|---|---|
| worst drop VDD, VSS, judged (mV) | 14.12, 12.90 | 6.97, 7.38 | 6.92 (−51%), 7.19 (−44%) |
| worst drop VDD, VSS, tool's solver (mV) | 14.16, 12.92 | 7.24, 7.46 | 7.18, 7.28 |
| worst current, share of the limit | 46%, 35% | 23%, 31% | 23%, 32% |
| setup WNS slow, fast (ns) | 0.841491, 3.809661 | 0.841435, 3.809644 | 0.841426, 3.809643 |
| hold WNS slow, fast (ns) | 0.290262, 0.084610 | 0.290237, 0.084607 | 0.290236, 0.084607 |
| verdict | PASS | every check but record | every check but record |

checks/timing.py passes within the band, and the density deck finds 19
markers on the result, all of them on the start. Attempt 8 is the best
judged figure on this block, 7.19 mV, and still above the baseline's 5.55
mV. The floor of the slow corner's WNS endpoint holds it, as before.

## Attempt 9: headroom step, and the guard's new inputs

Commit 89264fa brought the headroom step (tool's timing document, section
"Headroom step"), the bound on pins past a limit, kept ledger links, clock
chains through muxes and the blockage rows. On the ECC datapath every hot
spot tile has a feed cause, so the plan found nothing to protect:

```
room: no tile has a rail or stack cause, so nothing is protected
timing refusals: 1091 by an endpoint's floor, 30 by a critical path kept clear, 11 by the delay horizon
```

The pass wrote 572 shapes in 9.3 min (beside a full-size pass of the
memory controller) and judged 6.92 and 7.19 mV, the figures of attempt 8,
with SIGNOFF PASS, record included, checks/timing.py passing with the band
and the density markers all on the start. So the new inputs changed
nothing on this block, as expected, and the headroom step has no room to
make here.

## Attempt 10: lanes clear of the clock tree

The refusals of attempt 9 name one endpoint, `u_regs.count[17]$_DFF_PN0_/D`
in func/slow, on the paths from `reg_valid` whose launch follows the mean
clock arrival, and they run through the clock nets under the lanes:

```
endpoint u_regs.count[17]$_DFF_PN0_/D in func/slow/setup would reach 0.8295 ns, below its floor 0.8414 ns, through clock nets clk, clknet_0_clk (7 endpoints in all)
```

So the limit is the port paths measured from the mean clock arrival, with
the clock tree under the feed lanes as the load that moves it. Commit
af70b45 drops a lane piece that runs within a pitch of a clock wire when a
piece on the same net and layer, clear of every clock wire, gains at least
0.9 as much (hot spots and selection document, section "Ranking"). 190
pieces gave way. The pass took 6.1 min with 446 shapes, and the refusals
by a floor fell from 1091 to 854, still all at the same endpoint.

| Figure | Start | Attempt 8 | Attempt 10 |
|---|---|---|---|
| worst drop VDD, VSS (mV) | 14.12, 12.90 | 6.92, 7.19 | 7.05, 6.83 |
| against the start | | −51%, −44% | −50%, −47% |
| worst current, share of the limit | 46%, 35% | 23%, 32% | 26%, 27% |
| setup WNS at slow, fast (ns) | 0.841491, 3.809661 | 0.841426, 3.809643 | 0.841452, 3.809649 |
| hold WNS at slow, fast (ns) | 0.290262, 0.084610 | 0.290236, 0.084607 | 0.290309, 0.084610 |
| density markers | 19 | all on the start | all on the start (19) |
| pass time | | 7.1 min | 6.1 min |

The block's worst drop fell from 7.19 to 7.05 mV, the best judged so far,
and the judge run passed every check, record included. It is still above
the baseline's 5.55 mV. What stops it is the same endpoint's floor, now
charged through the clock nets that the lanes still cross where no clear
piece was near as good.

## Attempt 11: room on the paths charged through the clock tree

Every attempt from 5 on stopped at the floor of `u_regs.count[17]$_DFF_PN0_/D`,
charged through the clock nets under the lanes, and the headroom step found
no tile with a rail or stack cause to plan over. Commit efda23a (with
c954b8a) prices the clock load of the dense pattern over every hot tile,
protects every setup endpoint that this load alone takes below its floor,
and reroutes the data nets of their paths wherever they run (timing
document, section "Headroom step"). The worst path runs from `reg_valid`
through `net14` (56 fF at slow) and a chain of about 25 gates into the
counter, so there was coupling to take off:

```
room: the pattern over all 291 hot tiles, 119664 shapes, would take 48 setup endpoints below their floors through the clock nets alone
room 1: protected endpoints gained 48, lost 0, unchanged 0; largest gain 113.25 ps, largest loss 0.00 ps
room 1: round 1: 157 nets rerouted, 117 moved unasked, 0 fail, route 538 s, timing 37 s
```

The room route kept 150 nets, and func/slow's setup WNS went from 0.8415 to
0.9388 ns in the judged result. The selection then ran to 5.63 mV in the
solver, but the check of the written result found the hold view at slow
outside its band, on a register path whose launch and capture clocks part
below the root:

```
timing round 1: outside the noise bands at func/slow/hold WNS 0.290262 -> 0.289771 ns, past its allowance of 0.170 ps
timing round 1: removed 114 candidates, reworking their hot spots
```

A retime had shown `stage_word[66]$_DFF_PN0_/D` 0.87 ps above its start
slack, because the estimate's load on the launch branch of the clock tree
was worth more than on the capture branch, and the selection spent that
gain. Extraction of the written result found the endpoint 0.25 ps below
its start. The pass ended after 37.2 minutes (27.5 without the room route)
with 370 candidates, and its result was judged in full (run `ecc-fix` of
the attempt's clone).

## Attempt 12: no estimated gain is banked

Commit c0eda8d lets a retime lower an endpoint's slack but never raise it
above the slack measured on the base, the start or the room route (timing
document, section "Retime"). Everything else is attempt 11's. The room
route gave the same 48 gains, the selection stopped at batch 65 with both
hot spots left on the hold floors at slow, and the first check of the
written result was clean:

```
VSS-1 left: no further candidate lowers the solved drop, and others were refused for timing, the first because endpoint stage_word[224]$_DFF_PN0_/D in func/slow/hold would reach 0.2962 ns, below its floor 0.2990 ns, through clock nets clk, clknet_0_clk (3 endpoints in all)
timing: verify 1: 0 views outside their allowance, 0 endpoints traced, 0 nets newly past their limits, 0 candidates to remove (extraction 9 s, all 50 s)
status open: 366 candidates, 1925 shapes, 1 timing rounds, 0 failed routes, 34.8 min
```

The pass took 34.8 minutes, 25.1 without the room route, on a machine that
also ran the memory controller's release target and attempt 11. The first
judge run of both attempts failed gatesim, size, equiv and record because
the attempts' build folders lacked the start's synthesized netlist; with it
copied in, each judge run was made again in full. checks/current.py then
failed on a 240 um TopMetal1 segment that runs through four overlapping
pieces of one strap, which it did not gather (fixed in 1bff5e2, and run
again on both results).

| Figure | Start | Attempt 10 | Attempt 11 | Attempt 12 |
|---|---|---|---|---|
| worst drop VDD, VSS (mV) | 14.12, 12.90 | 7.05, 6.83 | 6.38, 5.79 | **5.36, 5.53** |
| against the start | | −50%, −47% | −55%, −55% | −62%, −57% |
| worst current, share of the limit | 46%, 35% | 26%, 27% | 31%, 23% | 21%, 23% |
| setup WNS at slow, fast (ns) | 0.841491, 3.809661 | 0.841452, 3.809649 | 0.938844, 3.839070 | 0.939822, 3.839403 |
| hold WNS at slow, fast (ns) | 0.290262, 0.084610 | 0.290309, 0.084610 | 0.290670, 0.084695 | 0.290717, 0.084720 |
| verdict | PASS | PASS | PASS (28 checks) | PASS (28 checks) |
| pass time, without the room route | | 6.1 min | 27.5 min | 25.1 min |

Attempt 12's block worst, 5.53 mV on VSS, is below the baseline's 5.55 mV,
every instance is under 10% of its budget and both nets are more than 25%
below the start, so bar 1 is met. checks/timing.py passes against the start
within the band with every view at or above the start, the judge run
passed every check, record included, and the kit's density deck finds 18
markers on the result, every one of them on the start (attempt 11's the
same). The limit now is the hold floor of the
`stage_word` registers at slow, whose capture clock parts from the launch
clock below the root. The placement picture of this attempt was replaced by
attempt 14's (`make ecc-fix-picture`).

## What is left

Attempt 14 (commit adf3b51) meets bar 1 with 4.89 and 4.98 mV, 0.57 mV
below the baseline, with the rules of attempt 13 and the common clock nets
no longer charged. It is not a release run, and the pass was not timed
alone. What follows was written after attempt 12.

Attempt 12 (commit c0eda8d) meets bar 1 with 5.36 and 5.53 mV, below the
baseline's 5.55 mV, after eleven attempts that ended between 5.79 and
13.6 mV. From attempt 5 to 10 they were held by one constraint: with the
timing bar at the unedited round's 0.17 ps of WNS, the paths from
`reg_valid` could see about 0.085 ps of shift in the registers' mean clock
arrival, and the feed lanes cross the clock tree everywhere. The headroom
step of attempt 11 took that limit away by rerouting the data nets of those
paths, which gave them up to 113 ps, and attempt 12 stopped the retimes
from banking the estimate's gains on hold. The margin is small (0.02 mV),
and the pass has not yet been run from a release, nor on an idle machine.
What stops the selection now is the hold floor at slow of the registers
whose capture clock parts from the launch clock below the root.

| Attempt | Commit | Judged VDD, VSS (mV) | Candidates | Pass time, route |
|---|---|---|---|---|
| 1, rip-ups on | 910ef71 | 13.48, 11.23 | 36 | 27.7 min, 20.9 min |
| 2, own-net claims, no rip-ups | 21e1006 | 13.13, 11.15 | 46 | 24.1 min |
| 3, critical paths kept clear | c2797d8 | 13.64, 11.02 | 44 | 20.8 min |
| 4, reference pin's clock path charged | b0ad446 | 9.90, 7.58 | 241 | 25.0 min |
| 5, mean clock arrival modelled | fb1b82c | 7.28, 7.86 | 81 | 5.1 min |
| 6, capture clock credited | bca31f1 | 7.31, 7.51 | 132 | 7.1 min |
| 7, crossings of kept nets charged | d06d355 | 6.97, 7.38 | 94 | 6.2 min |
| 8, strong remedy kept | 925f8b1 | 6.92, 7.19 | 135 | 7.1 min |
| 9, headroom step (nothing to protect) | 89264fa | 6.92, 7.19 | 135 | 9.3 min |
| 10, lanes clear of clock wires | af70b45 | 7.05, 6.83 | 94 | 6.1 min |
| 11, room on paths charged through the clock tree | efda23a | 6.38, 5.79 | 370 | 27.5 min, 9.7 min |
| 12, no estimated gain banked | c0eda8d | **5.36, 5.53** | 366 | 25.1 min, 9.7 min |
| 13, release 2.2's rules | d0ec05d | 6.03, 6.35 | 187 | 16.7 min, 17.2 min |
| 14, common clock nets not charged | adf3b51 | **4.89, 4.98** | 138 | 19.7 min, 18.5 min |

Every attempt's judge run passed every check but record (attempts 9 to 12
passed record too, with the fix rows of the start), and checks/timing.py
passed on each against the start with the band.


## Attempt 13: the rules of release 2.2 together

Attempt 13 ran `make ecc-fix` at commit d0ec05d from a clean clone, with
the room route in groups (one group of 157 nets, stopped after iteration
24), the guard near WNS from the estimate's measured error, the one-sided
retime ceiling (design review N1) and the batch budget of the rule (90
batches). The room route kept 150 of its 157 nets, as in attempt 12. The
guard near WNS shrank to its 2 ps minimum in three views within three
retimes and lowered the floors of the few endpoints between 2 and 10 ps
above WNS, stage_word[224] among them (0.2990 to 0.2922 ns). But the
selection ended after 28 batches, with no candidate left, at 6.3 and
6.4 mV in the solver, held by the WNS endpoint of func/slow/hold itself:

```
VDD-1: 24 candidates refused for timing, the last because endpoint stage_word[158]$_DFF_PN0_/D in func/slow/hold would reach 0.2903 ns, below its floor 0.2903 ns, through clock nets clknet_2_2_0_c...
VSS-1: 3 candidates refused for timing, the last because endpoint stage_word[66]$_DFF_PN0_/D in func/slow/hold would reach 0.2902 ns, below its floor 0.2902 ns, through clock nets clknet_2_3_1_clk...
timing refusals: 97 by an endpoint's floor, 8 by a critical path kept clear, 3 by the delay horizon
```

Attempt 12 passed these floors because a retime gave back the charge of
clock load that the timer showed to cancel. Under the one-sided ceiling the
charge stays, and the ledger charged load on clock nets common to a
register's launch and capture clocks to its hold check, which the timer's
common path pessimism removal takes out. Commit adf3b51 stops charging
those nets.

| Figure | Start | Attempt 12 | Attempt 13 |
|---|---|---|---|
| worst drop VDD, VSS (mV) | 14.12, 12.90 | 5.36, 5.53 | 6.03, 6.35 |
| against the start | | −62%, −57% | −57%, −51% |
| worst current, share of the limit | 46%, 35% | 21%, 23% | 24%, 23% |
| setup WNS at slow, fast (ns) | 0.841491, 3.809661 | 0.939822, 3.839403 | 0.946277, 3.841481 |
| hold WNS at slow, fast (ns) | 0.290262, 0.084610 | 0.290717, 0.084720 | 0.290402, 0.084651 |
| verdict | PASS | PASS (28 checks) | PASS (28 checks) |
| batches, pass time without the room route | | 65, 25.1 min | 28, 16.7 min |

The judge run passed every check, checks/timing.py passed against the start
within the band, and the density deck found 18 markers on the result, all
on the start. Bar 1 is missed: 6.35 mV against the baseline's 5.55 mV. The
pass ran beside the memory controller's attempt 7 and CI, at a load of
about 30 on 15 cores.

## Attempt 14: no charge through clock nets common to launch and capture

Attempt 14 ran `make ecc-fix` at commit adf3b51 from a clean clone. The
only change from attempt 13 is that the ledger no longer charges a
register's check with load on a clock net that its launch and capture
clocks share, since the timer's common path pessimism removal (on by
default in OpenSTA, `sta_crpr_enabled` 1) takes that delay out. The room
route kept the same 150 of 157 nets. The selection closed both hot spots
at the 5.2 mV target in 33 of its 90 batches, and the check of the written
result was clean:

```
timing refusals: 142 by an endpoint's floor, 10 by a critical path kept clear, 8 by the delay horizon
status met: 138 candidates, 764 shapes, 1 timing rounds, 0 failed routes, 38.2 min
```

| Figure | Start | Attempt 12 | Attempt 13 | Attempt 14 | Baseline 8.4 um |
|---|---|---|---|---|---|
| worst drop VDD, VSS (mV) | 14.12, 12.90 | 5.36, 5.53 | 6.03, 6.35 | **4.89, 4.98** | 5.55, 4.94 |
| against the start | | −62%, −57% | −57%, −51% | −65%, −61% | −61%, −62% |
| worst current, share of the limit | 46%, 35% | 21%, 23% | 24%, 23% | 20%, 27% | 39%, 22% |
| setup WNS at slow, fast (ns) | 0.841491, 3.809661 | 0.939822, 3.839403 | 0.946277, 3.841481 | 0.942020, 3.840050 | 0.824919, 3.804578 |
| hold WNS at slow, fast (ns) | 0.290262, 0.084610 | 0.290717, 0.084720 | 0.290402, 0.084651 | 0.290375, 0.084662 | 0.291030, 0.085555 |
| verdict | PASS | PASS (28 checks) | PASS (28 checks) | PASS (28 checks) | |
| batches, pass time without the room route | | 65, 25.1 min | 28, 16.7 min | 33, 19.7 min | |

The block's worst drop, 4.98 mV, is 0.57 mV below the baseline's 5.55 mV,
with 138 straps and 626 vias where attempt 12 used 366 candidates. Every
instance is under 9% of its budget. Read net by net, VDD is 0.66 mV below
its own baseline figure and VSS 0.04 mV above the baseline's 4.94 mV on
that net (design review P1). The judge run passed every check, record
included, checks/timing.py passed against the start within the band with
every view at or above the start, and the density deck found 18 markers on
the result, all on the start. The pass ran beside the memory controller's
attempt 7, a CI rehearsal and the filter bank's baseline, and it is not a
release run. The placement picture fix_placement.png is attempt 14's.

## Batches by hot spot in attempts 11 and 12

The batch budget's rule (user guide, section "Batch budget") is sized from
these counts, read again from the two passes' logs. Both starts have the
same two hot spots, each a feed hot spot over the whole core with no
pattern tile (the rails and stacks hold under a quarter of every tile's
drop).

| Hot spot | Tiles over target | Attempt 11, first selection | Attempt 12 |
|---|---|---|---|
| VDD-1 | 145 | 23 batches | 28 batches |
| VSS-1 | 146 | 53 batches | 36 batches |
| both, with batches that took nothing | 291 | 78 | 65 |

That is one batch for every 3.7 tiles in attempt 11 and 4.5 in attempt 12.
In attempt 12 VSS-1 was left at batch 43, reopened after a retime at batch
49 and took 8 more batches. Attempt 11's rework after its first timing
round (114 candidates taken out) used its whole budget of 12 batches.
Attempt 12's report gives VSS-1 the hard stop's reason: the selection
reached 24 of the block's 30 minutes (the room route not counted) at batch
65 with VSS-1 still open, so 65 is a lower bound for that pass.
