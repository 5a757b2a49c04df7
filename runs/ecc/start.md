ecc start
=========

The start is the full-size ECC datapath built by the stock flow with its
own grid and repair steps (`make ecc-flow`, the platform's grid, repair at
the slow and fast corners), copied to `build/ecc/start` (`make ecc-start`),
given the feed points of its core supply pads as power sources
(`make ecc-sources`) and judged by a whole
`signoff run signoff/ecc.toml -D result=start` in a fresh process
(`make ecc-judge`). The judge's parasitics and instance power are then
copied next to the start database for pardalote. `make ecc` runs all four.
Tools: OpenROAD 26Q2, Yosys 0.69 with read_slang, signoff 1.6d, on the
ihp-sg13g2 kit as installed.

Figures
-------

Judge run `ecc-start` (signoff 1.6d, every check, 6 cores). The table of
figures that `make ecc-record` writes from its report is start_figures.tsv.

| Figure | Start |
|---|---|
| cells after synthesis, buffers and ties aside | 22,331 (4,051 registers), 24,000 planned |
| placed instances, without fill | 26,148 |
| die, core | 910 × 910 µm, 874 × 869 µm |
| cell area, utilization | 458,806 µm², 60.4% |
| wire length, vias, router violations | 1.06 m, 179,246, 0 |
| power at the workload | 53.3 mW (clock 19.1, sequential 26.4, combinational 7.8) |
| current a net, a core pad | 44.4 mA, 22.2 mA (two pads a net) |
| worst drop VDD | 14.1 mV at clkbuf_leaf_385_clk (659.28, 362.37 µm), 25% of the 57.6 mV budget |
| worst drop VSS | 12.9 mV at clkbuf_7_97__f_clk (578.64, 525.81 µm), 22% of the budget |
| instances over budget | none (checks/drop.py) |
| worst current, share of the limit | VDD 46%, VSS 35%, both on Metal1 rails, none over (checks/current.py) |
| DRC, LVS, antenna, routing | pass, pass, pass, pass (no opens or shorts) |
| equivalence, RTL match, gate-level simulation, frozen | pass |
| bench, coverage, mutants | pass; lines 100%, branches 98.2%; 27 of 30 and 20 of 20 caught |

Timing from the judge's parasitics (checks/timing.py, ns):

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS |
|---|---|---|---|---|---|
| func | slow | 0.8415 | 0 | 0.2903 | 0 |
| func | fast | 3.8097 | 0 | 0.0846 | 0 |

The worst setup path runs from `reg_valid` (4.0 ns input delay) through
the register bus's write decode into the HCORR counter
(`reg_valid to u_regs.count[17]$_DFF_PN0_/D`). The worst hold path is the
store into the read stage at the fast corner
(`store[1802]$_DFFE_PN0P_/Q to stage_word[158]$_DFF_PN0_/D`). The typical
corner, judged for its limits, has 2.76 ns of setup slack and no
electrical miss.

The first judge run's verdict was FAIL on one check, record, because
runs/signoff.csv had no row for `ecc-start`. The start was then judged again
in full with `--record` (6 cores, 7 minutes), which wrote its 21 figures to
runs/signoff.csv and gave SIGNOFF PASS: 27 checks passed, and lock, macros,
rebuilt, levels, goals, faults and record had nothing to judge. Every figure
of start_figures.tsv is the first run's but the bench's simulation time.
The placement picture of the start is
start_placement.png (`make ecc-picture`).

The prover left the three surviving mutants undecided. Two sit in the
host port's end-of-field tests (`ecc_host.sv:81` and `:94`), where we found
no frame that reaches them but have not proved it. The third is bit 1 of
the scrubber's uncorrectable count, which never exceeds one because a write
injects at most two errors (`ecc_regs.sv:136`).

Reduced block
-------------

`make ecc-small` built the reduced block in 4.5 minutes (4 cores). Its
whole judge run passed every check but record (utilization 14.7%, 9.88 mW,
worst drop 4.18 mV on VDD and 4.36 mV on VSS, setup slack 0.98 ns and hold
0.071 ns, 27 of 30 mutants with the bench of that time, 30 of 30 with the
final one in `make ecc-small-function`). That run took
21 minutes on a loaded machine, 21 of them in DRC, so `make
ecc-small-judge` runs only the quick checks (placement, grid, routing, ir,
power, timing), as the memory controller's reduced target does. Those 13
checks passed in 110 s on 4 cores, with the same figures.

Run times
---------

| Run | Cores | Time |
|---|---|---|
| `make ecc-flow`, first run | 6 | 915 s: synthesis 30, floorplan 7, placement 98, tree 28, global routing 71, detailed routing 618, finishing 58 |
| `make ecc`, from the final files | 6 | 1,215 s, of which the flow 799 s (detailed routing 544) and the judge about 400 s |
| first whole judge run | 6 | 380 s |
| `make ecc-small-flow` | 4 | 271 s |

The second flow run gave the same start as the first, figure for figure.
The first judge run had 25 of 30 mutants. The bench then gained the counter
and record cases that caught two of the five survivors, and the second run
was judged with it.

How the size came about
-----------------------

The plan was sized from a generic synthesis, 22,135 cells for eight words.
The flow's own synthesis (ABC's delay script, as for the memory
controller) made 33,072 cells of that RTL, 38% over the planned 24,000.
Trials in the flow's synthesis gave 21,318 cells for four words, 26,216
for three lanes of eight words, and, once the counter latches, the once-only
uncorrectable flags and the scrubber's holds were in, 27,049 for five words
and 22,331 for four. We took four words. With 40 pad slots the core is then
60% full; the next smaller ring, 36 slots, would be 77% full and leave one
core supply pad a net.

Not checked
-----------

The IO supply pads carry no judged current. The drop target and the timing
noise allowance of the block's configuration come from the owner's baseline
and the unedited ECO round on this start, which have their own record
(baseline.md). This record, the figures and the sources that made the start
are frozen by runs/ecc/frozen.sha256 (`make ecc-frozen`).
