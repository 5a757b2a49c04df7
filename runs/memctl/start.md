memctl start
============

The start is the full-size memory controller after the netlist drop and
the reset and bank timer mends, built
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

Judge run `memctl-start` (signoff 1.6d, every check, 8 cores, 18 minutes
beside another full judge run), on the start built from the RTL with the
reset and bank timer mends (section "Starts of the mended RTL" below) and
the flow settings of commit 340272d. The table of figures that `make
memctl-record` writes from its report is start_figures.tsv. Drop and
current come from checks/drop.py and checks/current.py on the same run.

| Figure | Start |
|---|---|
| cells after synthesis, logic and registers | 44,794 (34,178 logic, 5,808 registers) |
| placed instances, with fill and the 8 SRAMs | 46,760 |
| die, core | 1,310 × 1,310 µm, 1,274 × 1,270 µm |
| cell and SRAM area, utilization | 700,221 µm² (SRAMs 395,908), 67.7% |
| wire length, vias, router violations | 3.12 m, 337,583, 0 |
| power at the workload | 66.1 mW, 31.3 mW of it in the clock tree |
| worst drop VDD | 7.34 mV at clkload111, 12% of the budget |
| worst drop VSS | 7.05 mV at ANTENNA_251, 12% of the budget |
| instances over budget | none (checks/drop.py) |
| worst current, share of the limit | VDD 52%, VSS 50%, none over (checks/current.py) |
| DRC, LVS, antenna, routing | pass, pass, pass, pass (no opens or shorts) |
| equivalence, gate-level simulation, frozen | pass |
| bench, coverage, mutants | pass; lines 99.5%, branches 98.0%; 26 of 30 and 20 of 20 caught |

Timing from the judge's parasitics (checks/timing.py, ns):

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS |
|---|---|---|---|---|---|
| func | slow | 0.4348 | 0 | 0.0637 | 0 |
| func | fast | 4.0097 | 0 | 0.0660 | 0 |
| bypass | slow | 0.4348 | 0 | −0.1815 | −0.5087 |
| bypass | fast | 3.9899 | 0 | 0.0660 | 0 |

The judge's verdict is FAIL on three checks, which signoff/pending lists
with their reasons, so that a run of the start or of a result reads OPEN
on them:

    FAIL  electrical   slew/func/slow_1p08V_125C: 4 pins over; worst _76894_/B 3.195 ns (at most 2.507), _76877_/B1 3.189 ns
                       capacitance/func/slow_1p08V_125C: 3 pins over; worst place16192/X 340.4 fF (at most 300), u_host.g_rob[0].u_sram.u_macro/A_DOUT[14] 80.71 fF (at most 64)
    FAIL  slack        hold/bypass/slow_1p08V_125C: -0.18154 ns (at least 0), mem_rdata[2] to u_memside.rdata_q[2]$_DFF_PN0_/D; 4 of 6118 endpoints miss
    FAIL  clocks       port_skew/bypass/slow_1p08V_125C/clk_ctl: 0.59409 ns (at most 0.5), u_memside.rdata_q[0]$_DFF_PN0_/CLK at 2.875, mean 2.281; 4 of 135 port registers over

The hold misses and the port skew have one cause. In bypass mode the
memory side's input registers take clk_ctl through the clock mux and the
memory-side tree, whose leaves by the `mem_rdata` pins hang on two wire
buffers, so they see the clock 0.59 ns after the mean of the clk_ctl port
registers and the input's hold budget no longer covers it. In the reduced
block the same registers are 0.60 to 0.76 ns late. The start before the
mends passed both checks with 0.40 ns to spare. The electrical misses are
the same kind as that start's: nets that extraction reads heavier than
global routing's estimate, now with 30% margin in repair.

Starts of the mended RTL
------------------------

The start before this one was built from the netlist drop's RTL, frozen up
to commit 5e4a7f5. Its bank timers counted from the scheduler rather than
the pins, refresh could close a row opened after a REF before its column
command, a controller reset could catch a command FIFO push or a read FIFO
pop between edges, and a register read beside a reset could return 0.

The first layout of the mended RTL kept that start's flow settings (15%
slew and load margin, 50 ps hold margin, five antenna rounds). Its judge
run failed antenna (`net19591 ... ratio 529.35, at most 200.00`), slack
(`hold/func/slow_1p08V_125C: -0.011777 ns ... u_memside.gathered[92] to
u_memside.gathered[88]`, one endpoint in every view), electrical (12 pins
over the slew limit, up to 3.611 ns, and 4 over a load limit) and mutants
(25 of 30, since answered by four bench cases), and passed clocks with the
bypass port registers 0.398 ns from the mean. The flow then got 30%
margins, a 100 ps hold margin and ten antenna rounds (commit 340272d),
which gave the start above.

| Figure | Start before the mends | First layout of the mends | Start |
|---|---|---|---|
| verdict | FAIL (electrical) | FAIL (antenna, slack, electrical, mutants) | FAIL (electrical, slack, clocks) |
| logic cells, registers | 34,323, 5,776 | 34,178, 5,808 | 34,178, 5,808 |
| cell and SRAM area, utilization | 689,592 µm², 67.1% | | 700,221 µm², 67.7% |
| worst drop VDD, VSS | 7.98, 7.71 mV | | 7.34, 7.05 mV |
| setup WNS at slow | 0.2535 ns | | 0.4348 ns |
| hold WNS, worst view | 0.0133 ns | −0.0118 ns | −0.1815 ns (bypass, slow) |
| pins past a limit at slow | 6 | 16 | 7 |

Run times
---------

Each stage of the last `make memctl-flow` (8 cores, beside other full-size
runs): synthesis 58 s, floorplan 9 s, placement 147 s, clock tree 79 s,
global routing with its repair 174 s, detailed routing with antenna repair
1,643 s and finishing 148 s, about 38 minutes.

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
