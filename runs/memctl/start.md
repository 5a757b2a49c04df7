memctl start
============

The start is the full-size memory controller after the netlist drop, built
by the stock flow with its own grid and repair steps (`make memctl-flow`),
copied to `build/memctl/start` (`make memctl-start`) and judged by a whole
`signoff run signoff/memctl.toml -D result=start --record` in a fresh
process. The judge's parasitics and instance power are then copied next to
the start database for pardalote (`make memctl-start-files`). Tools:
OpenROAD 26Q2, Yosys 0.69 with read_slang, signoff 1.6d, on the ihp-sg13g2
kit as installed. The first release's start, its figures and this record's
earlier text are those of tag v1.0.0 (commit fd032ad); the netlist drop
record says what changed and why.

Figures
-------

Judge run `memctl-start` (signoff 1.6d, every check, 10 cores, 11 minutes),
on the start built with the flow settings of the commit that adds this
record. The table of figures that `make memctl-record` writes from its
report is start_figures.tsv. Drop and current come from checks/drop.py and
checks/current.py on the same run.

| Figure | Start |
|---|---|
| cells after synthesis, logic and registers | 44,468 (34,323 logic, 5,776 registers) |
| placed instances, with fill and the 8 SRAMs | 45,875 |
| die, core | 1,310 × 1,310 µm, 1,274 × 1,270 µm |
| cell and SRAM area, utilization | 689,592 µm² (SRAMs 395,908), 67.1% |
| wire length, vias, router violations | 2.74 m, 325,422, 0 |
| power at the workload | 66.7 mW, 32.1 mW of it in the clock tree |
| worst drop VDD | 7.98 mV at clkbuf_4_10_0_clk_mem_int, 14% of the budget |
| worst drop VSS | 7.71 mV at clkbuf_5_25_0_clk_mem_int, 13% of the budget |
| instances over budget | none (checks/drop.py) |
| worst current, share of the limit | VDD 52%, VSS 43%, none over (checks/current.py) |
| DRC, LVS, antenna, routing | pass, pass, pass, pass (no opens or shorts) |
| equivalence, gate-level simulation, mutants, frozen | pass (mutants 90%, 95% in control logic) |

Timing from the judge's parasitics (checks/timing.py, ns):

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS |
|---|---|---|---|---|---|
| func | slow | 0.2535 | 0 | 0.1899 | 0 |
| func | fast | 3.9159 | 0 | 0.0515 | 0 |
| bypass | slow | 0.2236 | 0 | 0.1374 | 0 |
| bypass | fast | 3.9003 | 0 | 0.0133 | 0 |

Every view meets setup and hold at both corners with the 5% derates, and
the clock slew at every register is within 150 ps at the typical corner.

The judge's verdict is FAIL on one check. Electrical finds six pins past
a Liberty limit at the slow corner, the same in both modes, and none at the
fast or typical corner (max_slew.rpt and max_capacitance.rpt of the judge
run):

| Pin | Limit | Value |
|---|---|---|
| place15834/A, _50212_/A2, _50135_/Y (one net) | 2.507 ns slew | 2.622 ns |
| u_host.g_rob[0].u_sram.u_macro/A_DIN[11] | 0.595 ns slew | 0.637 ns |
| u_host.chunk[8]$_DFFE_PN0P_/Q | 300 fF | 306.3 fF |
| place15462/X | 300 fF | 302.3 fF |

One of them is an SRAM input, so the netlist drop's aim of no SRAM pin past
a limit is missed by that pin. The flow's repair keeps slews and loads 15%
inside the limits on global routing's estimate, and extraction read these
nets up to 20% heavier. We stopped there, since every earlier build of this
netlist moved the misses to other nets (netlist drop record), and we record
them as the start's. The tool's bar asks that no pin be newly past a
limit.

Run times
---------

Each stage of the last `make memctl-flow` on a shared machine (10 cores):
synthesis 49 s (from the first build of this netlist), floorplan 11 s,
placement 417 s, clock tree 109 s, global routing with its repair 229 s,
detailed routing with antenna repair 1,625 s, finishing 131 s, in all about
43 minutes.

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
`make memctl-frozen` checks them. The rows of runs/signoff.csv for
`memctl-start` come from the judge run above.
