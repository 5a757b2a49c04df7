memctl start
============

The start is the full-size memory controller built by the stock flow with its
own grid and repair steps (`make memctl-flow`), copied to
`build/memctl/start` (`make memctl-start`) and judged by a whole
`signoff run signoff/memctl.toml -D result=start` in a fresh process
(`make memctl-judge`). The judge's parasitics and instance power are
then copied next to the start database for pardalote. Tools: OpenROAD 26Q2,
Yosys 0.69 with read_slang, signoff 1.6d, on the ihp-sg13g2 kit as installed.

Figures
-------

Judge run `memctl-start` (signoff 1.6d, every check, 7 cores, 19 minutes),
on the start built with the flow settings of commit 739b883. The table of figures
that `make memctl-record` writes from its report is start_figures.tsv.

| Figure | Start |
|---|---|
| cells after synthesis, logic and registers | 42,009 (32,310 logic, 4,797 registers) |
| placed instances, with fill and the 8 SRAMs | 44,387 |
| die, core | 1,210 × 1,210 µm, 1,174 × 1,172 µm |
| cell and SRAM area, utilization | 642,807 µm² (SRAMs 395,908), 75.5% |
| wire length, vias, router violations | 2.73 m, 313,869, 0 |
| power at the workload | 55.0 mW |
| worst drop VDD | 7.56 mV at the core's centre (576.96, 778.68 µm), 13% of the budget |
| worst drop VSS | 6.85 mV at (512.88, 631.26 µm), 12% of the budget |
| instances over budget | none (checks/drop.py) |
| worst current, share of the limit | VDD 77%, VSS 96%, none over (checks/current.py) |
| DRC, LVS, antenna, routing | pass, pass, pass, pass (no opens or shorts) |
| equivalence, gate-level simulation, frozen | pass |

Timing from the judge's parasitics (checks/timing.py, ns):

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS |
|---|---|---|---|---|---|
| func | slow | −1.6954 | −38.538 | 0.2052 | 0 |
| func | fast | 3.5869 | 0 | 0.0583 | 0 |
| bypass | slow | −1.6954 | −36.710 | 0.1785 | 0 |
| bypass | fast | 3.6088 | 0 | 0.0583 | 0 |

124 of 5,113 setup endpoints fail at the slow corner in func and 106 in
bypass, all in the scheduler's pick and dependency logic
(`u_sched.init_due` to `u_sched.s2_code[0]` is the worst path). The stock
repair at global routing took the worst slack from −1.378 to −0.669 ns by
its own estimate, and the extracted figure is −1.695 ns. Closing it is not
part of the start.

The judge's verdict is FAIL on four checks. Slack fails as above.
Electrical fails on SRAM pins (A_DIN[19] of u_host.g_rob[2] reaches 1.556 ns
of slew against 0.595 ns at the slow corner, and A_DOUT pins drive up to
99 fF against 64 fF) and on one gate at 362 fF against 300 fF. Mutants fails
with 19 of 30 caught (63% against 85%): the bench does not see a stuck reset
synchroniser stage, an unreset mem_cmd, or two faults in the scheduler's
match logic. Record fails because runs/signoff.csv has no row for the start.

Run times
---------

Each stage of `make memctl-flow` on a shared machine (10 to 12 cores from
global routing on): synthesis 259 s, floorplan 15 s, placement 204 s, clock
tree 713 s, global routing with its repair 1,721 s, detailed routing with
antenna repair 2,846 s, finishing 175 s, in all 99 minutes.

How the floorplan came about
----------------------------

The first layouts put the eight SRAMs in four rows of two, flush with the
core's left and right edges, with the pins of each row facing a band of
logic. Metal1 to Metal4 are blocked over the macros, so every band between
two rows was closed but for the 341 µm channel between the columns, and the
global router could not carry the traffic across the inner rows. With bands
of 160 µm the placer filled them with general logic; with bands of 80 µm the
macros' own buses still had to cross. Neither flat reserves of 0.2 nor
signals on TopMetal1 brought the overflow to zero:

| Layout, routing reserves | Congestion markers | Overflow | Where |
|---|---|---|---|
| rows, 160 µm bands, 0.65/0.5/0.15 | 4,613 | 15,965 | over the inner rows, 10,451 of it over the macros |
| rows, 80 µm bands, 0.65/0.5/0.15 | 6,682 | 17,656 | over the lower right macros |
| rows, 80 µm bands, flat 0.2 | 2,606 | 7,225 | the same |
| rows, 80 µm bands, 0.2 and TopMetal1 | 1,391 | 3,664 | TopMetal1 over the lower right macro |
| column at the left edge, diodes at every SRAM pin | 4,330 | 11,116 | over the column, both directions |
| column at the left edge, no diodes | 1,492 | 2,752 | over the lower macros, Metal5 at capacity 0 |
| column 60 µm in, Metal5 macro grid at 20 µm | 31 after 30 rounds | | |

The router's report of the first row (congestion-25.rpt) reads
`capacity:17 usage:19` in the channel and `capacity:0` over the macros. We
moved the macros into one column, in pairs facing a band that opens sideways
into the logic, stood the column 60 µm in from the core's left edge so that
the left side's pins reach the bands, and halved the Metal5 macro grid,
which had left no horizontal track across a macro. The diodes that the flow
put beside every SRAM pin were dropped: they overfilled the pin bands and,
legalised up to 2,000 sites away, pulled nets across the macros. The kit's
SRAM views carry antenna areas, so the router's own antenna repair covers
those nets.

Other failures on the way
-------------------------

The macro placer runs even when every macro is fixed, and stopped with
`MPL-0065 The movable cells do not fit in the macro placement area` because
it counted our halo blockages on top of its own halos. The blockages are now
made after it.

On the reduced block, a hold margin of 0.05 ns left hold misses at the SRAM
inputs in the judge (`hold/func/slow_1p08V_125C: -0.10649 ns`, `host_data[0]
to g_wdata[0] A_DIN[28]`), where the tree delays the macros' clock. A margin of
0.2 ns on every endpoint then gave the full block 4,301 endpoints to repair,
2,015 s of repair and a legaliser that could not place the result
(`DPL-0036`). The flow now repairs hold with 0.05 ns everywhere and 0.25 ns of
hold uncertainty on the SRAMs' clock pins alone, and the reduced block's hold
passes in all six views. The legaliser still found no room for 17 to 30 cells
after the tree's repair, so it retries with a reach of 2,000 sites and 300
rows.

Global routing of the final layout ran the stock repair of design and
timing (1,721 s, most of it in the timing repair's TNS pass) and then its
antenna repair, whose diodes overflowed a few edges, so the incremental
route stopped with `GRT-0232 Routing congestion too high`. Allowing
congestion in global routing did not reach that incremental route, and the
same error ended the second run. Antennas are now repaired after detailed
routing only (`MAX_REPAIR_ANTENNAS_ITER_GRT` empty), where the first round
fixed 83 violations, the second 2, and detailed routing ended clean. An
earlier layout that was routed without the global-routing repair served as
the provisional start of the tool's and the baseline's trials.

The reduced block also broke an SRAM input's slew limit after extraction
(`A_WEN 0.6133 ns (at most 0.5952)`), which the router's estimate had kept
below the limit. Single-strength gates that drive SRAM inputs are doubled
before global routing, and repair keeps slews 15% inside Liberty's limits.

Frozen
------

`make memctl-freeze` wrote runs/memctl/frozen.sha256 with the hashes of the
block's RTL, design file, flow settings and scripts, pad plan, judge
configuration and power sources, and of this record and its figures.
`make memctl-frozen` checks them.

After the start the bench gained reset-release, ROB and match-logic checks,
which bring the mutants check to 26 of 30. The bench is not part of the
layout, so the start's database, DEF, constraints and figures are unchanged.
The start was then judged whole again with `--record` (run `memctl-start`,
signoff 1.6d): 26 checks pass and it fails only slack and electrical, with
the figures above, and its rows in runs/signoff.csv come from that run. The
judge configuration later gained a result-folder variable, which judges the
same files, and the hash list was written again for it.
