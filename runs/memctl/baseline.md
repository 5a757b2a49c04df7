# The owner's baseline on the memory controller

The baseline is what a block owner does today when the drop after routing is too high: add supply straps at a fixed pitch wherever a permitted layer is free, join them with vias where they fit, and reroute with the stock ECO round. Its worst drop is the figure that pardalote has to beat on the drop bar, so we build it as strong as the stock tools allow and never weaken it. Every pitch is judged in full, and the baseline's figure is the lowest judged worst drop among them, whatever their timing.

## How the straps are placed

The script is baseline/straps.tcl, run inside OpenROAD by baseline/baseline.py, which reads the permitted layers, directions and strap widths from the block's configuration (`[[policy.layer]]`: Metal5 horizontal 2.0 um, TopMetal1 vertical 2.2 um, TopMetal2 horizontal 2.2 um). The stock grid has VDD and VSS straps on TopMetal1 and TopMetal2 at a pitch of 75.6 um, with the two nets 37.8 um apart. New straps go into slots at half the chosen pitch, counted from the first stock strap, so at 18.9 um three new straps fall between each pair of stock straps. The slots take VDD and VSS in turn. TopMetal straps run the stock straps' full length and cross the core ring, so each one reaches the ring and every stock strap of its net. Metal5 runs along the Metal1 rails, so each Metal5 strap sits on the nearest rail of its own net, and stacks can drop straight onto it.

A strap is laid only in the stretches of its slot that are free. Every shape on the layer keeps the spacing from the technology LEF's table for the wider of the two shapes: signal wires and vias, router patches, special wiring, pins, obstructions and routing blockages. A shape of the strap's own net that lies inside its width merges with it, which is how a Metal5 strap passes over the stock grid's stack pads. A stretch that ends short of such a shape stops a full spacing away from it, since a narrower gap is a spacing error to the deck though the router's checker passes it. A Metal5 stretch that reaches no shape of its net on TopMetal1 is dropped, since it would only parallel the rail under it.

Vias are arrays fitted to each overlap with the kit's cut rules, and they come out the same as the stock grid's own (one by two TopVia1 cuts on a 2.2 by 2.0 um crossing, one TopVia2 cut on 2.2 by 2.2). Each TopMetal1 strap gets a stack down to every Metal1 rail of its net that it crosses, built like the stock stack (a row of five cuts on Via1 to Via4 with narrow pads, two TopVia1 cuts, and one Metal5 patch over both Metal5 pads). Each Metal5 strap gets a Via1 to Via4 stack every 4.8 um along its rail. A stack goes in only where every pad and cut keeps its spacing. Before the shapes are written, every new shape is checked once more against everything that was there, and a signal net in the way would be rerouted. None has been found in the way on any run so far. The round that follows is the stock ECO round described in the noise record, and its router is free to move signal nets, which is why the baseline's timing moves.

On the reduced block we tried pitches of 37.8, 25.2, 18.9 and 12.6 um, a half, a third, a quarter and a sixth of the stock pitch. 12.6 um was added after the reduced block showed that it still lowers the drop against 18.9 (2.00 against 2.54 mV). At full size the sweep tries 18.9, 12.6, 9.45 and 8.4 um, the last being the finest pitch at which the straps keep their spacing. A coarser pitch adds less metal, and the drop fell with every step to a finer pitch on both blocks, so a coarser one is not expected to set the lowest drop.

| Command | Result | Judge run |
|---|---|---|
| `make memctl-baseline` | build/baseline/memctl/pitch_P/ | build/signoff/memctl-baseline-P/ |
| `make memctl-baseline-checks` | drop, current and timing checks and the table again | |
| `make memctl-baseline-small` | build/baseline/memctl_small/pitch_18.9/ | build/signoff/memctl_small-baseline-18.9/ |

`make memctl-baseline` runs the pitches side by side on half the cores each (BASELINE_CORES and BASELINE_PARALLEL, 8 and 2), then the unedited round of the noise record on all of them, then the table. Each result gets its DEF and GDS from the flow's own scripts (`make memctl-gds`), a full judge run, and the project's three checks: checks/drop.py against the class budgets, checks/current.py against the LEF's current limits, and checks/timing.py against the start's table, which comes from the start's own judge run in build/signoff/memctl-start-full. build/baseline/memctl/summary.md collects the figures.

A result is made again only when the content of something it reads changes. The straps read the start's database, the two baseline scripts, the permitted layers and the global-route settings. The judge reads its configuration, the start's netlist and DEF, the constraints and the flow settings, and the checks read their own scripts, the block configuration and the LEF. Their hashes are kept in build/baseline/memctl/*.sha256, which are rewritten only when a hash changes. A sweep that stopped therefore goes on with the results it lacks, and a copied but unchanged start costs nothing. A result's folder can be removed to make it again. The straps and ECO rounds run beside the start's own judge run, the checks wait for the start's figures from it, and a missing input stops the run with its name.

## Full-size results on the start from the mended RTL

`make memctl-baseline` (8 cores, two pitches at a time on 4 cores each)
ran on the start from the mended RTL, laid out with its clock tree built
without regard to the SRAMs (start record), beside CI rehearsals and other
full-size runs, in 71 minutes: 7 to 9 minutes of straps and ECO round a
pitch, 17 to 24 minutes of judge run a pitch, and 5 and 3 minutes for the
unedited round. Drop and current come from checks/drop.py and
checks/current.py on each judge run, and timing from checks/timing.py.

| Figure | Start | 18.9 um | 12.6 um | 9.45 um | 8.4 um |
|---|---|---|---|---|---|
| worst drop VDD (mV) | 7.28 | 3.62 | 2.97 | 2.62 | 2.39 |
| worst drop VSS (mV) | 6.94 | 3.59 | 2.95 | 2.89 | 2.51 |
| block's worst drop against the start | | −50% | −59% | −60% | −66% |
| instances over budget | 0 | 0 | 0 | 0 | 0 |
| worst current VDD, VSS (share of the limit) | 42%, 50% | 25%, 30% | 21%, 26% | 21%, 23% | 22%, 23% |
| setup WNS, slow, both modes (ns) | 0.324 | 0.283 | 0.263 | 0.236 | 0.226 |
| setup WNS, fast, func and bypass (ns) | 4.084, 4.117 | 4.074, 4.106 | 4.073, 4.099 | 4.069, 4.094 | 4.068, 4.091 |
| hold WNS, worst view (ns) | 0.091 | 0.091 | 0.091 | 0.090 | 0.090 |
| setup and hold TNS | 0 | 0 | 0 | 0 | 0 |
| slew of A_DIN[7], load of A_DOUT[14] at slow | 0.598 ns, 86.7 fF | 0.607, 87.5 | 0.611, 88.0 | 0.618, 88.7 | 0.620, 88.8 |
| TopMetal1, TopMetal2, Metal5 added (mm) | | 132, 131, 94 | 218, 218, 144 | 306, 306, 191 | 349, 349, 214 |
| rail stacks from TopMetal1, from Metal5 | | 535, 1,063 | 766, 1,405 | 861, 2,053 | 961, 2,206 |
| signal nets in the way | | 0 | 0 | 0 | 0 |

Every pitch passed every check of its judge run but record, since
runs/signoff.csv holds no baseline rows, and electrical, which reads OPEN on
the start's three SRAM pins that signoff/pending lists, each a little
further past its limit at every finer pitch. The block's worst drop fell
with every finer pitch, so the baseline's figure on this start is the 8.4
um result, **2.51 mV**, on VSS at clkbuf_5_18_0_clk_mem_int (VDD 2.39 mV
at place15540). It costs 98 ps of setup WNS at the slow corner and no
endpoint fails. The tool has not run on this start, and its settings for
the block (blocks/memctl.toml) still carry the netlist drop's noise band.

## Full-size results after the netlist drop

`make memctl-baseline BASELINE_CORES=8` ran the four pitches on the netlist
drop's frozen start, two at a time on 4 cores each, beside the release 1.1
passes and CI on the 15-core machine, in 54 minutes: 8 to 9 minutes of
straps and ECO round a pitch, 14 minutes of judge run a pitch, and the
unedited round (noise record). Every pitch was judged in full in a fresh
process (runs `memctl-baseline-P`). Drop and current come from
checks/drop.py and checks/current.py, timing from checks/timing.py against
the start's judge run.

| Figure | Start | 18.9 um | 12.6 um | 9.45 um | 8.4 um |
|---|---|---|---|---|---|
| worst drop VDD, VSS (mV) | 7.98, 7.71 | 3.84, 4.16 | 3.05, 3.62 | 2.79, 2.71 | 2.41, 2.49 |
| block's worst drop against the start | | −48% | −55% | −65% | −69% |
| worst current, share of the limit | 52%, 43% | 34%, 29% | 24%, 27% | 28%, 25% | 26%, 23% |
| setup WNS at slow, func and bypass (ns) | 0.253, 0.224 | 0.154, 0.154 | 0.072, 0.072 | 0.011, 0.011 | 0.002, 0.002 |
| setup TNS, every view | 0 | 0 | 0 | 0 | 0 |
| hold WNS, worst view (ns) | 0.013 | 0.018 | 0.020 | 0.021 | 0.021 |
| metal added, Metal5, TopMetal1, TopMetal2 (mm) | | 104, 132, 131 | 155, 218, 218 | 204, 306, 306 | 232, 349, 349 |
| verdict | electrical fails | electrical fails | electrical fails | electrical fails | electrical fails |

The drop falls with every pitch, so the baseline's figure is 2.49 mV at
8.4 um, 69% below the start. Placement, grid, routing, antenna, ir, DRC,
LVS, equivalence and frozen pass at every pitch. Electrical fails on the
start's pins at the slow corner, and record fails because
runs/signoff.csv holds no baseline rows. The straps cost up to 251 ps of
setup WNS at the slow corner, with no endpoint failing.

The tool's working target follows from that figure as before: 2.49 / 1.05
= 2.37 mV, less a margin, so `target_mv = 2.3` in blocks/memctl.toml.

## Full-size results on the first release's start

The first sweep ran 18.9 and 12.6 um side by side on 3 cores each, beside
the start's own judge run and the tool's pass. The drop was still falling at
12.6 um, so a second sweep went on to 9.45 and 8.4 um (an eighth and a ninth
of the stock pitch) on 4 cores each (`make BASELINE_PITCHES="18.9 12.6 9.45
8.4" BASELINE_CORES=8`). The script's straps are 2.2 um wide and the slots
lie at half the pitch, so at 8.4 um neighbouring TopMetal2 straps of the
two nets are 2.0 um apart, which is TM2.b exactly. Any finer pitch of the
stock series puts them closer, so 8.4 um is the finest at which the script
can place its straps under the deck's rules, and the series ends there.
Each result was judged in full in a fresh process (runs
`memctl-baseline-P`). The drop and current figures come from
checks/drop.py and checks/current.py on each judge run (as they read the
judge's files since fillers and rail segments are taken as the judge takes
them), and timing from checks/timing.py on each judge run's parasitics,
against the start's own judge run.

| | Start | 18.9 um | 12.6 um | 9.45 um | 8.4 um |
|---|---|---|---|---|---|
| Worst drop VDD, VSS (judge) | 7.56, 6.85 mV | 3.83, 3.75 mV | 3.22, 3.21 mV | 2.93, 3.06 mV | 2.82, 2.87 mV |
| Block's worst drop against the start | | −49% | −57% | −60% | −62% |
| Worst current, share of the limit | 38%, 54% | 22%, 35% | 23%, 31% | 22%, 33% | 23%, 31% |
| Setup WNS at slow, both modes (ns) | −1.6954 | −1.8009 | −1.8449 | −1.884 | −1.900 |
| Setup TNS at slow, func and bypass (ns) | −38.538, −36.710 | −48.163, −45.386 | −52.924, −49.473 | −59.390, −55.337 | −62.352, −58.418 |
| Setup WNS at fast, func and bypass (ns) | 3.5869, 3.6088 | 3.5748, 3.5964 | 3.5695, 3.5915 | 3.563, 3.585 | 3.560, 3.580 |
| Hold WNS at slow, func and bypass (ns) | 0.2052, 0.1785 | 0.2053, 0.1932 | 0.2055, 0.2006 | 0.206, 0.206 | 0.206, 0.206 |
| Hold WNS at fast, both modes (ns) | 0.0583 | 0.0583 | 0.0584 | 0.058 | 0.058 |
| Straps and ECO round, judge run (min) | | 23, 39 | 24, 41 | 20, 32 | 20, 32 |

The baseline's figure for the drop bar is 2.87 mV, from 8.4 um, the lowest
judged worst drop of the series. It costs 204 ps of setup WNS and 24 ns of
TNS at the slow corner. Every result passes placement, grid, routing,
antenna, ir, DRC, LVS, equivalence and frozen. Every verdict is FAIL on
slack, electrical, mutants and record: these judge runs used the bench from
before the reset checks were added, and the record holds no rows for
baseline runs. The current figures of the first sweep were
recomputed with the checks as they stand now (77% and 96% of the limit at
the start before, 38% and 54% now).

The release run (release record) made the whole series again from a clean
checkout and judged it with the current bench. Every drop figure came out
within 0.01 mV of the table above (2.83 and 2.87 mV at 8.4 um), the timing
figures to the last digit shown, and every pitch passed the mutants check.
Its verdicts fail slack, electrical and record only.

### Trial on a provisional start

Before the final start was built we ran 12.6 um, the finest pitch and so the slowest, on a provisional copy of the full-size start (eight SRAMs on a 1210 um die) on 5 cores, to measure each step and to find what breaks at this size. The start was judged again in a fresh process with the same checks as the result (placement, grid, routing, ir, power and timing), and the result was then judged in full.

| Step | Cores | Time |
|---|---|---|
| Straps, vias and stacks (Tcl) | 1 | 86 s |
| ECO round, pin access | 5 | 5.5 min |
| ECO round, track assignment and four routing passes | 5 | 9.8 min |
| ECO round in all | 5 | 15.6 min |
| DEF and GDS | 1 | 16 s |
| Judge, placement to timing | 2 | 19.4 min |
| Whole judge | 5 | 22.7 min |
| Own checks of one judge run | 4 | about 80 s |

The router found 73 markers after its first pass and none after its fourth, and the audit found no signal net in the way. The ECO round used 26 CPU minutes for pin access and 43 for routing, so it scales well with cores. The whole judge used about 105 CPU minutes, most of it in DRC, LVS, gate-level simulation and the mutants. Its ir check ended after 19 to 20 minutes in both judge runs, at 2 and at 5 cores, so no judge run of this block is shorter than that.

| | Start | 12.6 um |
|---|---|---|
| Worst drop VDD (judge) | 7.55 mV | 3.29 mV |
| Worst drop VSS (judge) | 6.85 mV | 3.23 mV |
| Worst current VDD and VSS, share of limit | 77%, 96% | 52%, 50% |
| Setup WNS at slow, both modes (ns) | −1.986 | −2.168 |
| Setup TNS at slow, func and bypass (ns) | −100.4, −94.9 | −162.4, −154.9 |
| Setup WNS at fast, func and bypass (ns) | 3.569, 3.586 | 3.543, 3.561 |
| Hold WNS at slow, func and bypass (ns) | 0.208, −0.108 | 0.209, −0.112 |
| Hold WNS at fast, func and bypass (ns) | 0.045, −0.034 | 0.042, −0.034 |
| Metal5, TopMetal1, TopMetal2 added (mm) | | 110, 187, 186 |
| Rail stacks from TopMetal1 and Metal5 | | 648 of 16,778, 664 of 14,271 |

The provisional start misses setup at the slow corner by 1.99 ns, so the timing rows show how far the straps move it and not whether it passes. The straps cost 182 ps of setup WNS at the slow corner and 25 to 26 ps at the fast one. Note that only 4 to 5% of the rail stack sites are free at full size, against 33% and 79% on the reduced block, because signal routing fills Metal2 to Metal5 between the rails. So almost all of the new metal reaches the cells through the stock grid's own stacks, and the drop fell by 56% on VDD and 53% on VSS.

The whole judge passed placement, grid, routing, antenna, ir, LVS, equivalence and frozen, and failed DRC on two M5.b markers (Metal5 space or notch, 0.21 um):

```
fail rule/M5.b: 2 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (599.35, 990.36) in memctl, (937.59, 873.18) in memctl
```

At each of them a new Metal5 strap stopped 0.055 um and 0.015 um short of a stock stack's Metal5 patch of the same net. The script merged that patch into the strap, so it did not keep spacing to it, and the strap's end was set by a signal wire beyond the patch. The router's checker does not flag a gap between two shapes of one net. A stretch that ends short of a merging shape now stops a full spacing away from it. We ran the same pitch again with that change and judged its DRC alone, which passed in 9.7 minutes on 5 cores. The change shortened Metal5 by 0.7 um in all and left the counts of straps, stacks and vias as they were, so the other figures above were not judged again.

These times gave the first sweep on the final start about 50 minutes for two pitches side by side on 4 cores each (1.5 minutes of straps, 19 of ECO round, 25 of whole judge, 3 of checks), then about 10 minutes for the unedited round on 8 cores. The four pitches of the whole series, two at a time, took about 55 minutes a pair on the final start (table above), so `make memctl-baseline` takes about two hours with the noise round.

## Reduced block

The script was developed on the reduced block (6,000 placed cells, two SRAMs). On its first version, `drt::check_drc` on the edited database before the ECO round reported 31 Metal2 spacing markers, each between a new stack pad and a signal via pad 0.55 um away, for example:

```
violation type: Metal Spacing
	srcs: net:VSS net:u_memctl.u_sched.depends\[2\]
	bbox = (88.2200, 570.9250) - (88.4200, 571.0500) on Layer Metal2
```

The signal pad there is 0.2 by 0.29 um, under Metal2's minimum area of 0.144 um², and the router counts it as stretched along the layer to that area. The script now indexes every signal shape under the minimum area at that length to each side, and the same check on the same start's edited database then reported no marker. The router's first pass in the ECO round still reports more Metal2 spacing markers with the straps (15 at 18.9 um, 18 at 12.6 um) than without them (6), and clears them all by its last pass. We did not trace those further. They show that the round does reroute some signal nets beside the new stacks.

The reduced block's start was rebuilt since, and `make memctl-baseline-small`
judged 18.9 um again on the current start (run `memctl_small-baseline-18.9`,
checks placement, grid, routing, ir, power and timing): 4.89 to 2.17 mV on
VDD and 3.69 to 2.00 mV on VSS, setup WNS 23 ps lower at the slow corner,
straps and ECO round 5 minutes, judge 6 minutes.

The earlier runs on the reduced block, both from an earlier start, gave these figures. The 18.9 um result was judged with the checks that CI uses (`make memctl-baseline-small`), and the 12.6 um result with `ir` and `power` alone.

| | Start | 18.9 um | 12.6 um |
|---|---|---|---|
| Judge's worst drop | 5.61 mV | 2.54 mV | 2.00 mV |
| Worst VDD and VSS drop, share of budget | 10%, 6% | 4%, 3% | |
| Worst VDD and VSS current, share of limit | 33%, 70% | 23%, 37% | |
| Setup WNS, func and bypass at slow (ns) | 0.929, 0.910 | 0.872, 0.854 | |
| Setup WNS, func and bypass at fast (ns) | 3.870, 3.864 | 3.852, 3.846 | |
| Hold WNS, func and bypass at slow (ns) | 0.069, 0.087 | 0.086, 0.103 | |
| Hold WNS, func and bypass at fast (ns) | 0.134, 0.118 | 0.155, 0.118 | |
| Metal5, TopMetal1, TopMetal2 added (mm) | | 87, 77, 78 | 131, 129, 128 |
| Rail stacks from TopMetal1 and Metal5 | | 4,408, 14,168 | 4,930, 21,305 |
| Straps and ECO round (min) | | 10 | 12 |

On this block the baseline's worst drop is 36% to 45% of the start's, so a target of 0.70 of the start's worst drop does not beat it. TNS is zero in every view. The straps cost 56 ps of setup slack at the slow corner, against a noise band under 1 ps on this block, so nearly all of it is the coupling of the new metal and not the reroute. Hold slack grew by up to 21 ps. The placement, grid, routing, power, ir, slack, clocks and electrical checks passed on the 18.9 um result, as on the start, and `sdc` failed on both.

## What failed or went unchecked

The judge's configuration, signoff/memctl.toml, puts every result under build/memctl/ and names the run after the result, and a run name may not hold a slash, so it cannot judge a result in build/baseline. baseline/judge_config.py writes a copy into build/baseline/BLOCK/judge/ with only the two paths and the name changed, and refuses a configuration in which it does not find exactly those lines. Given another build folder (`make BUILD=...`, as for the trial above), it also moves the other build/ paths there, so a trial never reads the start in build/memctl.

The reduced block's start was rebuilt three times while these runs were made. The figures above come from runs that all read the same start and compare with that start's own judge run. The full deck runs (drc and lvs) were started on an earlier 18.9 um result, whose start had since been rebuilt, so they are not part of the table. On that result drc (main and extra rules, 118 minutes), lvs (40 minutes), antenna and equiv passed, and frozen failed on 20 changed cells and 82 moved ones against the rebuilt start. The ECO round neither moves nor resizes a cell, and the decks were not run again against the start that result came from.

At full size the trial ran one pitch on a provisional start, so its figures are not the baseline's. The unedited round was not run at full size, and the pitches of 37.8 and 25.2 um were not run there at all.
