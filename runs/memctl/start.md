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

Judge run `memctl-start` (signoff 1.6d, every check, 8 cores, 16 minutes
beside the filter bank's baseline runs), on the start built from the RTL
with the reset and bank timer mends (section "Starts of the mended RTL"
below) and the flow settings of commit 1cde7bb, whose clock tree is built
without regard to the SRAMs (section "Clock tree in bypass mode"). The
table of figures that `make memctl-record` writes from its report is
start_figures.tsv. Drop and current come from checks/drop.py and
checks/current.py on the same run.

| Figure | Start |
|---|---|
| cells after synthesis, logic and registers | 44,794 (34,178 logic, 5,808 registers) |
| placed instances, with fill and the 8 SRAMs | 46,587 |
| die, core | 1,310 × 1,310 µm, 1,274 × 1,270 µm |
| cell and SRAM area, utilization | 697,189 µm² (SRAMs 395,908), 67.5% |
| wire length, vias, router violations | 3.08 m, 336,289, 0 |
| power at the workload | 65.4 mW, 30.6 mW of it in the clock tree |
| worst drop VDD | 7.28 mV at place18138, 12% of the budget |
| worst drop VSS | 6.94 mV at clkbuf_5_18_0_clk_mem_int, 12% of the budget |
| instances over budget | none (checks/drop.py) |
| worst current, share of the limit | VDD 42%, VSS 50%, none over (checks/current.py) |
| DRC, LVS, antenna, routing | pass, pass, pass, pass (no opens or shorts) |
| equivalence, gate-level simulation, frozen | pass |
| bench, coverage, mutants | pass; lines 99.5%, branches 98.0%; 26 of 30 and 20 of 20 caught |

Timing from the judge's parasitics (checks/timing.py, ns):

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS |
|---|---|---|---|---|---|
| func | slow | 0.3241 | 0 | 0.2901 | 0 |
| func | fast | 4.0839 | 0 | 0.0912 | 0 |
| bypass | slow | 0.3241 | 0 | 0.2780 | 0 |
| bypass | fast | 4.1175 | 0 | 0.0912 | 0 |

The judge's verdict is OPEN on electrical, which signoff/pending lists with
its reason:

    FAIL  electrical   slew/func/slow_1p08V_125C: 1 pins over; worst u_host.g_rob[0].u_sram.u_macro/A_DIN[7] 0.5977 ns (at most 0.5952)
                       capacitance/func/slow_1p08V_125C: 2 pins over; worst u_host.g_rob[0].u_sram.u_macro/A_DOUT[14] 86.66 fF (at most 64), u_host.g_rob[0].u_sram.u_macro/A_DOUT[12] 73.21 fF (at most 64)

These are nets that extraction reads heavier than global routing's
estimate, as on the starts before, though repair keeps 30% margin.

Clock tree in bypass mode
-------------------------

The layout before this one, with the flow settings of commit 340272d,
failed hold and the port skew in bypass mode:

    FAIL  slack        hold/bypass/slow_1p08V_125C: -0.18154 ns (at least 0), mem_rdata[2] to u_memside.rdata_q[2]$_DFF_PN0_/D; 4 of 6118 endpoints miss
    FAIL  clocks       port_skew/bypass/slow_1p08V_125C/clk_ctl: 0.59409 ns (at most 0.5), u_memside.rdata_q[0]$_DFF_PN0_/CLK at 2.875, mean 2.281; 4 of 135 port registers over

The memory side's tree (clk_mem_int, behind `u_clk_mux`) has 902 sinks,
some in the channel left of the SRAM column and most right of it, so its
upper branch points fell on the SRAMs. Built around the macros, as the
flow does by default, those buffers were put in the bands between SRAMs,
up to 600 µm from the buffers that they drive, and the repair of long clock
wires after the tree then put one or two wire buffers on some legs and none
on others. The four `rdata_q` registers hung on a leaf behind two of them
(a `sg13g2_buf_2` and a `sg13g2_buf_8`, 0.48 ns), 0.39 ns after the memory
side's other port registers. In bypass mode the whole memory side is
already about 0.2 ns behind the mean of clk_ctl's registers, through the
mux, so those four registers were 0.59 ns from it, and the input's
0.5 ns hold budget no longer covered them.

The flow now builds the tree without regard to the macros
(`-no_obstruction_aware` in CTS_ARGS, commit 1cde7bb), and the legaliser
moves the buffers that land on an SRAM, by up to 172 µm. The long-wire
repair then found 21 long clock nets instead of 34, and hold repair at the
tree needed 1,446 buffers instead of 1,649 and no longer reported
endpoints that it could not repair. Only the tree and the steps after it
were run again. We compared the two settings on the same placement before
the run, timing the tree with placement parasitics at the slow corner
(bypass port skew 0.536 against 0.190 ns). Branch point buffers at the
bands' ends (`-branching_point_buffers_distance 100`) gave 0.210 ns with
0.3 ns more insertion delay, and a buffer distance of 60 µm left these
registers' arrivals as they were.

| Figure | Layout at 340272d | Start |
|---|---|---|
| verdict | FAIL (electrical, slack, clocks) | OPEN (electrical) |
| port skew, bypass, slow (at most 0.5 ns) | 0.594 ns | 0.223 ns |
| port skew, func, slow, clk_mem | 0.303 ns | 0.099 ns |
| hold WNS, bypass, slow | −0.1815 ns | 0.2780 ns |
| hold WNS, worst view | −0.1815 ns | 0.0912 ns (fast) |
| setup WNS at slow | 0.4348 ns | 0.3241 ns |
| clock latency, clock-pin slew at typical | 2.28 ns, 124 ps | 2.08 ns, 114 ps |
| cell and SRAM area, utilization | 700,221 µm², 67.7% | 697,189 µm², 67.5% |
| worst drop VDD, VSS | 7.34, 7.05 mV | 7.28, 6.94 mV |
| pins past a limit at slow | 7 | 3 |

The setup WNS at the slow corner lies in the scheduler (`u_sched.valid[8]`
to `u_sched.depends[690]`), whose logic the change did not touch. The
reduced block, built with the same settings, went from 0.60 to 0.76 ns of
bypass port skew to 0.270 ns (`signoff run signoff/memctl_small.toml --only
timing`, every timing check passing).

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
which gave the layout at 340272d, and the clock tree setting then gave the
start above.

| Figure | Start before the mends | First layout of the mends | Layout at 340272d |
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
runs): synthesis 58 s, floorplan 9 s, placement 147 s, clock tree 96 s,
global routing with its repair 173 s, detailed routing with antenna repair
1,562 s and finishing 126 s, about 36 minutes.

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
