# The owner's baseline on the memory controller

The baseline is what a block owner does today when the drop after routing is too high: add supply straps at a fixed pitch wherever a permitted layer is free, join them with vias where they fit, and reroute with the stock ECO round. Its worst drop is the figure that pardalote has to beat on the drop bar, so we build it as strong as the stock tools allow and never weaken it. Every pitch is judged in full, and the baseline's figure is the lowest judged worst drop among them, whatever their timing.

## How the straps are placed

The script is baseline/straps.tcl, run inside OpenROAD by baseline/baseline.py, which reads the permitted layers, directions and strap widths from the block's configuration (`[[policy.layer]]`: Metal5 horizontal 2.0 um, TopMetal1 vertical 2.2 um, TopMetal2 horizontal 2.2 um). The stock grid has VDD and VSS straps on TopMetal1 and TopMetal2 at a pitch of 75.6 um, with the two nets 37.8 um apart. New straps go into slots at half the chosen pitch, counted from the first stock strap, so at 18.9 um three new straps fall between each pair of stock straps. The slots take VDD and VSS in turn. TopMetal straps run the stock straps' full length and cross the core ring, so each one reaches the ring and every stock strap of its net. Metal5 runs along the Metal1 rails, so each Metal5 strap sits on the nearest rail of its own net, and stacks can drop straight onto it.

A strap is laid only in the stretches of its slot that are free. Every shape on the layer keeps the spacing from the technology LEF's table for the wider of the two shapes: signal wires and vias, router patches, special wiring, pins, obstructions and routing blockages. A shape of the strap's own net that lies inside its width merges with it, which is how a Metal5 strap passes over the stock grid's stack pads. A Metal5 stretch that reaches no shape of its net on TopMetal1 is dropped, since it would only parallel the rail under it.

Vias are arrays fitted to each overlap with the kit's cut rules, and they come out the same as the stock grid's own (one by two TopVia1 cuts on a 2.2 by 2.0 um crossing, one TopVia2 cut on 2.2 by 2.2). Each TopMetal1 strap gets a stack down to every Metal1 rail of its net that it crosses, built like the stock stack (a row of five cuts on Via1 to Via4 with narrow pads, two TopVia1 cuts, and one Metal5 patch over both Metal5 pads). Each Metal5 strap gets a Via1 to Via4 stack every 4.8 um along its rail. A stack goes in only where every pad and cut keeps its spacing. Before the shapes are written, every new shape is checked once more against everything that was there, and a signal net in the way would be rerouted. None has been found in the way on any run so far. The round that follows is the stock ECO round described in the noise record, and its router is free to move signal nets, which is why the baseline's timing moves.

We try pitches of 37.8, 25.2, 18.9 and 12.6 um, a half, a third, a quarter and a sixth of the stock pitch. The last one was added after the reduced block showed that 12.6 um still lowers the drop against 18.9 (2.00 against 2.54 mV).

| Command | Result | Judge run |
|---|---|---|
| `make memctl-baseline` | build/baseline/memctl/pitch_P/ | build/signoff/memctl-baseline-P/ |
| `make memctl-baseline-checks` | drop, current and timing checks and the table again | |
| `make memctl-baseline-small` | build/baseline/memctl_small/pitch_18.9/ | build/signoff/memctl_small-baseline-18.9/ |

`make memctl-baseline` runs three pitches at a time on two cores each (BASELINE_PARALLEL and BASELINE_CORES). Each result gets its DEF and GDS from the flow's own scripts (`make memctl-gds`), a full judge run, and the project's three checks: checks/drop.py against the class budgets, checks/current.py against the LEF's current limits, and checks/timing.py against the start's table. build/baseline/memctl/summary.md collects the figures.

## Full-size results

Not run yet. When this record was written the full-size flow had stopped in its clock-tree step (DPL-0036, detailed placement failed), so there was no start to add straps to, and no start's judge run to compare with.

## Reduced block

The script was developed on the reduced block (6,000 placed cells, two SRAMs). On its first version, `drt::check_drc` on the edited database before the ECO round reported 31 Metal2 spacing markers, each between a new stack pad and a signal via pad 0.55 um away, for example:

```
violation type: Metal Spacing
	srcs: net:VSS net:u_memctl.u_sched.depends\[2\]
	bbox = (88.2200, 570.9250) - (88.4200, 571.0500) on Layer Metal2
```

The signal pad there is 0.2 by 0.29 um, under Metal2's minimum area of 0.144 um², and the router counts it as stretched along the layer to that area. The script now indexes every signal shape under the minimum area at that length to each side, and the same check on the same start's edited database then reported no marker. The router's first pass in the ECO round still reports more Metal2 spacing markers with the straps (15 at 18.9 um, 18 at 12.6 um) than without them (6), and clears them all by its last pass. We did not trace those further. They show that the round does reroute some signal nets beside the new stacks.

The later runs on the reduced block, both from the same start, gave these figures. The 18.9 um result was judged with the checks that CI uses (`make memctl-baseline-small`), and the 12.6 um result with `ir` and `power` alone.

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

The judge's configuration, signoff/memctl.toml, puts every result under build/memctl/ and names the run after the result, and a run name may not hold a slash, so it cannot judge a result in build/baseline. baseline/judge_config.py writes a copy into build/baseline/BLOCK/judge/ with only the two paths and the name changed, and refuses a configuration in which it does not find exactly those lines.

The reduced block's start was rebuilt three times while these runs were made. The figures above come from runs that all read the same start and compare with that start's own judge run. The full deck runs (drc and lvs) were started on an earlier 18.9 um result, whose start had since been rebuilt, so they are not part of the table. On that result drc (main and extra rules, 118 minutes), lvs (40 minutes), antenna and equiv passed, and frozen failed on 20 changed cells and 82 moved ones against the rebuilt start. The ECO round neither moves nor resizes a cell, and the decks were not run again against the start that result came from. No full-size figure exists yet.
