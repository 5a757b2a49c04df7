# pardalote on the reduced memory controller, as CI runs it

## The batch budget's rule on the reduced block

The rule that sizes the batch budget (user guide, section "Batch budget")
gives this start 122 batches for the selection and 12 for each timing
round, against the 16 and 4 that its block file set by hand. We ran the
pass of commit bc9908e with the rule, from a copy of the block file
without the two figures, on the start that CI built at d303716, and
compared it with CI's own pass at d303716:

```
budget: 122 batches for the selection (rule), 12 for each timing round (rule); the rule gives 122 for 2 hot spots, 308 tiles, 114 of them pattern tiles
VDD-1 left: no further candidate lowers the solved drop, and others were refused for timing, the first because net net407 at slow: 169.6 ps added, ...
timing: verify 1: 0 views outside their allowance, 0 endpoints traced, 0 nets newly past their limits, 0 candidates to remove (extraction 3 s, all 16 s)
status open: 196 candidates, 1516 shapes, 1 timing rounds, 0 failed routes, 21.8 min
```

| Figure | Hand-set, CI at d303716 | Rule, bc9908e |
|---|---|---|
| selection budget, batches used | 16, 16 (on budget) | 122, 43 (no candidate left) |
| selection step | 267 s | 773 s |
| pass, without the routes | 13.2 min, 7.5 min | 21.8 min, 16.2 min |
| worst drop VDD, VSS, tool's solver (mV) | 3.77, 4.40 | 3.44, 4.28 |
| candidates, shapes | 119, 965 | 196, 1,516 |

With the rule the selection ran until both hot spots were left for
timing, after VSS-1 had been reopened twice. It gained 0.33 mV on VDD and
0.11 mV on VSS in the solver, and the pass took 8.7 minutes longer. CI's
pass lies on its critical path and CI already took 22 minutes, so the
reduced block keeps its hand-set figures, and its report marks them as set
by hand. The rule's pass ran beside the memory controller's ceiling
diagnostic, so its times are high by an unknown amount. Its result was not
judged, and its change list was not compared with a second pass.

## CI's runs at commits a95d2ea and e4803de

`bash .ci/run` on a fresh clone, with an empty HOME and an empty build
folder, took 27 minutes (1642 s) at commit a95d2ea on a machine that ran a
full-size judge run at the same time, and 19.5 minutes (1172 s) at commit
e4803de on an otherwise idle machine, after the removal tests were started
beside CI's own pass. Both gave the figures below (the pass took 3.9 and
3.4 minutes). The reduced block now permits lanes
on both TopMetals (`max_width_um = 30`), and CI judges the start's
parasitics and power first so that the pass starts before the start's other
checks end.

| Figure | Start | Result |
|---|---|---|
| worst drop VDD, judged | 4.89 mV | 3.26 mV (−33%) |
| worst drop VSS, judged | 3.69 mV | 2.54 mV (−31%) |
| worst current, share of the limit | | 17%, 20% |
| setup WNS func slow, bypass slow (ns) | 1.0600, 1.0376 | 1.0601, 1.0376 |
| setup WNS func fast, bypass fast (ns) | 3.9946, 3.9861 | 3.9946, 3.9860 |
| candidates, shapes, timing rounds, pass time | | 21, 154, 1, 3.4 min |

Every instance ended under its working target (status met). TNS is zero in
every view and each figure lies inside the 0.7 ps band. 471 tests that need
no build and 18 that need the built block passed, including the written
drop against the report, which was an expected failure before, and the four
planted faults (one of them in the lane split) were caught.

## CI's run at commit 6325402

`bash .ci/run` on a fresh clone of commit 6325402, in an empty build folder,
took 30 minutes. The reduced block is now built with the SRAM placement and
flow settings of the full block's column layout, the dump reads the
router's patches, and the tool has a timing noise allowance of 0.5 ps on this
block (floorplan document), which let VSS take the straps that the path to
`u_memctl.u_sched.older[13]` had refused before.

| Figure | Start | Result |
|---|---|---|
| worst drop VDD, judged | 4.89 mV | 3.27 mV (−33%) |
| worst drop VSS, judged | 3.69 mV | 2.58 mV (−30%) |
| worst current, share of the limit | | 34%, 37% |
| setup WNS func slow, bypass slow (ns) | 1.0600, 1.0376 | 1.0598, 1.0375 |
| setup WNS func fast, bypass fast (ns) | 3.9946, 3.9861 | 3.9946, 3.9860 |
| hold WNS func slow, bypass slow (ns) | 0.0043, 0.0246 | 0.0047, 0.0249 |
| candidates, shapes, timing rounds, pass time | | 44, 484, 1, 4.9 min |

TNS is zero in every view. Every figure is inside the 0.7 ps noise band
that CI holds it to. The owner's baseline has not been judged on this
rebuilt start (README, known issues). The test of the written drop against
the report failed by 0.5 to 0.8 uV and is marked as an expected failure.

## Earlier run at commit 2e5dd29

This run is CI's own sequence, `bash .ci/run`, on a fresh clone of commit
2e5dd29 in an empty build folder (no cached stage). The reduced block was
built by the flow in 606 s, judged, passed to `bin/pardalote fix
blocks/memctl_small.toml`, and the result judged again with the checks that CI
uses (placement, grid, routing, ir, power, frozen, timing). The picture
(placement.png, from flow/memctl/picture.tcl with MEMCTL_STRAPS set) shows the
result, with the added TopMetal straps fanning out of the left ring, where the
one VSS pad and the one VDD pad of this block feed it.

The block has one core supply pad a net, so nearly all of the drop lies in
the core ring and the few stock straps near each 80 um feed span. The tool's
first versions found that cause but could not touch it, since every strap was
clipped to the core and stopped 11 um short of the ring. With straps cut from
the ring's outer edge at the span, VDD closed. VSS stopped at 17%, because the
path that sets the slow-corner setup WNS (to `u_memctl.u_sched.older[13]`)
runs beside the VSS span, and its floor is its own start slack:

```
VSS-1 left: no further candidate lowers the solved drop, and others were refused for timing,
the first because endpoint u_memctl.u_sched.older[13]$_DFF_PN0_/D in func/slow/setup would
reach 1.1341 ns, below its floor 1.1346 ns, through nets _1523_, net1224
```

## Drop, judged

| Net | Start (mV) | Result (mV) | Change | Worst instance after |
|---|---|---|---|---|
| VDD | 4.85 | 3.34 | −31% | hold1752 |
| VSS | 3.67 | 3.03 | −17% | u_memctl.u_host.filled[4] |
| block | 4.846 | 3.343 | −31% | |

The tool's own solve read 4.83 and 3.67 mV before and 3.34 and 3.06 mV
after. Every instance is under its class budget (6% and 5% of it at worst,
checks/drop.py), and no supply segment or via is over its limit (34% and 43%
of it at worst, checks/current.py). The pass added 30 candidates, 253 shapes,
took 7.3 minutes and one timing round.

## Timing, judged (ns)

| View | Setup WNS start | after | Hold WNS start | after |
|---|---|---|---|---|
| func, slow | 1.134617 | 1.134632 | 0.205660 | 0.205801 |
| func, fast | 4.017344 | 4.017351 | 0.058964 | 0.058964 |
| bypass, slow | 1.108917 | 1.108916 | 0.199436 | 0.199511 |
| bypass, fast | 4.008721 | 4.008728 | 0.058964 | 0.058964 |

TNS is zero in every view. The bypass slow-corner setup WNS moved by 1 fs.

## Not checked

## Against the owner's baseline on the same start

`make memctl-baseline-small` on the same clone and start (18.9 um pitch, the
stock ECO round) was judged with placement, grid, routing, ir, power and
timing. It took the block's worst drop to 2.275 mV (VDD 2.28, VSS 2.11 mV),
53% below the start and well below the tool's 3.343 mV, and it cost 18 to
19 ps of setup WNS in every view (func at slow 1.1346 to 1.1166 ns, checked by
checks/timing.py against the start's table). The target's rule of the
baseline's figure is therefore missed by the tool on this block. The make
target stopped after the judge run, since it has no rule for the start's
timing table, so the table was made by hand with the command above.

## Not checked

DRC, LVS, antenna and equivalence were not run on either result.

## The guard near WNS and the one-sided retime ceiling

We ran `bin/pardalote fix blocks/memctl_small.toml` three times on the same
start, built by `make memctl-small`, on a machine with a load average of 20
to 30: at 731fb26 (before both changes), with the first rule for the guard
near WNS (e6bdb90, which let g fall to the 2 ps minimum at once and lowered
the floor of every endpoint above WNS + g), and with the present rule
(2bb4796, halving steps and the near endpoints only). The figures are the
solver's from `report.json`. None of the three results was judged.

The first rule took every view's guard from 10 to 2 ps at the first
retime, on one to six comparisons with errors of 0.12 to 0.49 ps, and
lowered about 1,970 floors a view. The second retime then measured errors
of 2.2 to 4.2 ps, which the guard could no longer follow:

```
timing: retime 1: guard near the WNS of func/fast/hold 10.000 -> 2.000 ps (largest error 0.164 ps over 6 comparisons, minimum 2.000 ps), 1959 floors lowered
timing: retime 2: guard near the WNS of func/fast/hold stays 2.000 ps, below the 8.380 ps that the largest error 4.190 ps asks for, because floors never rise
```

That led to the present rule. This block has one to six near endpoints a
view, so the present rule lowered at most three floors in a view and the
guard ended between 2.0 and 4.5 ps. The check of the written result found
every view within its allowance in all three passes.

| Figure | 731fb26 | first rule | present rule |
|---|---|---|---|
| worst drop VDD, VSS after, solver (mV) | 3.77, 4.40 | 3.72, 4.55 | 3.72, 4.60 |
| candidates, shapes | 119, 965 | 132, 899 | 132, 968 |
| floors lowered by the guard, a view | none | 1,959 to 1,979 | 0 to 3 |
| views outside their allowance, check 1 | 0 | 0 | 0 |
| pass time, without the routes (min) | 18.6, 10.9 | 18.4, 11.3 | 20.8, 11.0 |

All three stopped open after the configured 16 batches (start 7.09 and
5.80 mV). The present rule's VSS figure is 0.2 mV above the pass at
731fb26. The one-sided ceiling is the likely cause, since the guard
lowered almost no floor here, but no pass with one change alone was run to
show it. The ECC datapath, where about 9 ps separates the binding hold
endpoints from the WNS, has not been run with either change.
