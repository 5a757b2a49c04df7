dsp start
=========

The start is the full-size filter bank built by the stock flow with its own
grid and repair steps (`make dsp-flow`, the platform's grid with a Metal5
SRAM grid, repair at the slow and fast corners from the flow constraints of
both modes), copied to `build/dsp/start` (`make dsp-start`), given the feed
points of its core supply pads as power sources (`make dsp-sources`) and
judged by a whole `signoff run signoff/dsp.toml -D result=start --record`
in a fresh process. The judge's parasitics and instance power are then
copied next to the start database (`make dsp-start-files`). `make dsp` runs
the same steps without `--record`. Tools: OpenROAD 26Q2, Yosys 0.69 with
read_slang, signoff 1.6d, on the ihp-sg13g2 kit as installed. pardalote
itself was run on this block only as `pardalote feeds`, which writes the
judge's power sources from the pad plan and the core ring and computes no
figure of the block.

Figures
-------

Judge run `dsp-start` (signoff 1.6d, every check, 7 cores, 8 minutes
beside another full-size flow, most of it in rtl, drc and ir), on the start
built from the RTL with the register bus's `reg_phase`, the reset mends and
the late acknowledge mend (section "Starts of the mended RTL" below), with
the flow settings of commit e15c9c0 (antenna jumpers at global routing,
section "Antenna jumpers"). The table of figures that `make dsp-record`
writes from its report is start_figures.tsv. Drop and current come from
checks/drop.py and checks/current.py on the same run.

| Figure | Start |
|---|---|
| cells after synthesis, buffers and ties aside | 24,060 (1,879 registers), 24,000 planned |
| placed instances, without fill, with the 4 SRAMs | 29,523 |
| die, core | 910 × 910 µm, 874 × 869 µm |
| cell and SRAM area, utilization | 486,075 µm² (SRAMs 112,508), 64.0% |
| wire length, vias, router violations | 0.94 m, 172,677, 0 |
| power at the workload | 31.8 mW (clock 10.7, sequential 11.9, combinational 7.1, SRAMs 2.1) |
| worst drop VDD | 5.23 mV at clkbuf_leaf_171_clk_regs, 9% of the 59.0 mV budget |
| worst drop VSS | 5.12 mV at clkload29, 9% of the budget |
| instances over budget | none (checks/drop.py) |
| worst current, share of the limit | VDD 32%, VSS 26%, both on Metal1 rails, none over (checks/current.py) |
| DRC, LVS, antenna, routing | pass, pass, pass, pass (no opens or shorts) |
| equivalence, RTL match, gate-level simulation, frozen | pass |
| bench, coverage, mutants | pass; lines 99.2%, branches 97.1%; 28 of 30 and 20 of 20 caught |

Timing from the judge's parasitics (checks/timing.py, ns):

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS |
|---|---|---|---|---|---|
| func | slow | 0.6033 | 0 | 0.2036 | 0 |
| func | fast | 4.2429 | 0 | 0.0577 | 0 |
| test | slow | 0.6033 | 0 | 0.2036 | 0 |
| test | fast | 4.2451 | 0 | 0.0577 | 0 |

The paths that bind setup are the multipliers, from a window register to a
product register (`u_bank.window[2][7]` to `u_bank.product[2][61]` in the
judge's report). The typical corner has 3.33 ns of setup slack. The clock
tree's skew is 0.54 ns and its worst clock-pin slew 50 ps. The judge's
verdict is SIGNOFF PASS on 28 checks.

The rtl check left the product registers undecided, since they sit behind
restructured multipliers, and rests them on its random runs, as it says.
The two surviving mutants are `product_valid` without its reset
(`dsp_bank.sv:187`), which no output can see, because the register is
loaded from a reset register in every cycle, and the first stage of the
core reset synchroniser without its reset (`dsp_reset_sync.sv:10`), whose
value the second stage's reset hides until the first clk edge after the
release.

Antenna jumpers
---------------

The layout before this one, with the flow settings of commit 6295bdb,
failed antenna on one net alone:

    FAIL  antenna      fail nets: 1 nets break an antenna rule: net8148 on Metal2 at _53723_/A (ratio 229.42, at most 200.00)

The router had taken that net 278 µm up one Metal2 track, from its Metal3
stretch to the gate of `_53723_`, and the run had no free site beside the
gate. Each of the ten rounds of diode repair after detailed routing placed a
diode 15 to 34 µm further on, which the router joined above the run through
Metal4, so the Metal2 ratio stayed where it was. The flow now inserts
antenna jumpers on the global routes (flow/dsp/post_global_route.tcl, one
round of `repair_antennas -jumper_only`), and inserts no diodes there,
since those of global routing overflowed edges on the memory controller.
On the same global routes the jumpers took the global router's count of
antenna violations from 15 nets to 8, net8148 among the mended ones
(10 jumpers on 8 nets). The detailed router's first repair round then put
13 diodes on the rest and left none. Only global and detailed routing were
run again; synthesis, placement and the tree are those of the layout
before. The hook's and config.mk's comments were shortened after the run
(commit e15c9c0). Global routing and the steps after it, run again from
that commit's files, gave the same database and DEF byte for byte (the GDS
differs in its header's date).

| Figure | Layout at 6295bdb | Start |
|---|---|---|
| verdict | FAIL (antenna, one net) | PASS, 28 checks |
| antenna rounds after detailed routing, diodes | 10, each with one diode on net8148 | 1, 13 diodes |
| detailed routing with its repair | 1,952 s | 764 s |
| cell area, utilization | 373,627 µm², 64.0% | 373,567 µm², 64.0% |
| worst drop VDD, VSS | 5.24, 5.12 mV | 5.23, 5.12 mV |
| setup WNS at slow, hold WNS at fast (ns) | 0.630, 0.057 | 0.603, 0.058 |

The 27 ps of setup at the slow corner lie on the multiplier paths and come
from the new routes. The baseline and the unedited round of the layout at
6295bdb were judged on it (commit c910780) and run again on this start
(baseline record).

Starts of the mended RTL
------------------------

The start before the mends was built at commit 86a3ddf. Its register bus
moved beats at clk_half edges that a master could find only by counting clk
edges from the asynchronous `rst_n`, its access words were cleared by
`rst_reg_n`, so a coefficient write cut by that reset could store a mix of
two words, and a coefficient write that met `rst_n` could reach the SRAM
with address bits that the reset had half cleared. The new `reg_phase`
output takes the left side's last free pad slot, and the RTL adds one flop.
The start of those mends (commit fa2cb97) passed every check, and its
baseline was run; the design review's S9 then found that a short bus reset
let a cut coefficient read's late acknowledge end the next access, and its
mend (commit 3d49ea3) gave the layout at 6295bdb, and the antenna
jumpers then gave the start above.

| Figure | Start at 86a3ddf | Start at fa2cb97 | Layout at 6295bdb |
|---|---|---|---|
| verdict | PASS, 28 checks | PASS, 28 checks | FAIL (antenna, one net) |
| cells after synthesis, buffers and ties aside | 24,228 | 24,166 | 24,060 |
| cell area, utilization | 374,744 µm², 64.1% | 373,140 µm², 63.9% | 373,627 µm², 64.0% |
| worst drop VDD, VSS | 5.23, 5.25 mV | 5.16, 5.19 mV | 5.24, 5.12 mV |
| setup slack at slow, hold slack at fast (ns) | 0.756, 0.056 | 0.264, 0.033 | 0.630, 0.057 |
| baseline at 8.4 um | 2.01 mV | 1.86 mV | 2.11 mV (commit c910780) |

The setup slack at the slow corner moved by up to 0.49 ns on the
multiplier paths, whose logic the mends did not change; each netlist was
placed and repaired anew, and we took the flow's result as it came.

The first judged start
----------------------

The first whole judge run, on the start built at commit 3bd61e7, failed five
checks. Its lines:

    FAIL  grid         fail pins: 2 supply pins are on no net of their kind: u_half_drive/VDD, u_half_drive/VSS
    ERROR ir           error run: the current of u_half_drive cannot be counted, since their supply pins are on no supply net
    FAIL  electrical   capacitance/func/slow_1p08V_125C: 2 pins over; worst u_bank.g_coef[1].u_coef.u_macro/A_DOUT[2] 78.33 fF (at most 64)
                       slew/func/slow_1p08V_125C: 1 pins over; worst u_bank.u_history.u_macro/A_DIN[12] 0.6097 ns (at most 0.5952)
    FAIL  gatesim      synth/test=random,seed=1: BENCH FAIL random at cycle 7310: register 0x5 read 0xc7, expected 0x00
    FAIL  rtl          240 of 1873 registers' next states differ from the RTL: u_bank.chain[1][0], ...

The divider's inverter `u_half_drive` had been made dont-touch at the
floorplan, to keep the clock inverter repair from cloning it (the tree
builder had crashed with signal 11 on a clone). That also kept
global_connect off its supply pins. It is now made dont-touch just before
the tree (flow/dsp/pre_cts.tcl). The placer had pulled the SRAM output
flops towards the multipliers, up to 300 µm from the pins, and hold repair
had left weak delay cells far from the inputs, so flow/dsp/pre_global_route.tcl
now puts a buffer at each of the 172 SRAM signal pins. The random runs read
back coefficients that they had never written, which the gate-level runs
fill at random, so the bench now reads back written ones only. The result
chain was an unpacked array whose shift synthesis made into a memory, and
the judge could not pair its registers with the RTL, so it is now one
packed vector. That start was built at commit 86a3ddf.

| Figure | First judged start | Start |
|---|---|---|
| verdict | FAIL (grid, ir, electrical, gatesim, rtl) | PASS, 28 checks |
| cells after synthesis, buffers and ties aside | 24,564 | 24,228 |
| cell area, utilization | 373,799 µm², 64.0% | 374,744 µm², 64.1% |
| SRAM pins over a limit | 3 (78.33 fF, 70.02 fF, 0.610 ns) | none |
| setup slack at slow, hold slack at fast (ns) | 0.601, 0.034 | 0.756, 0.056 |
| power at the workload | 32.0 mW | 31.8 mW |

Earlier runs that stopped
-------------------------

The first flow run stopped in the tree with signal 11, after
repair_clock_inverters had cloned `u_half_drive`. The second was stopped
during detailed routing, because its repair had chased paths that join the
two modes through the register clock mux (hold −2.2 ns at
`u_reg_reset.rst_out_n`, setup −1.6 ns on the bus side). After the tree,
flow/dsp/flow.sdc now gives each mux input its own generated clock on the
mux output, and the two are physically exclusive.

Not checked
-----------

The kit's density deck was not run on the start, and the judge's DRC leaves
density out. The kit's extra DRC rules were off, as for every block over
10,000 cells. The SRAMs are black boxes to DRC and LVS.
