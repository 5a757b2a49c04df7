memctl netlist drop
===================

The second release's RTL (three-stage pick, a flip-flop on every SRAM pin,
the age cap, the refresh range) was first run through the flow of
`flow/memctl/stages.py --until cts` on the 14-slot die, on 3 to 4 cores of a
shared machine, several times while the RTL was settled. Timing in the next
two sections is OpenSTA on the clock-tree database with propagated clocks,
the flow's SDC of each mode, the slow corner's Liberty and the placement's
wire estimate (`estimate_parasitics -placement`), so it is an estimate, not
a sign-off figure. Area is the sum of instance areas in the database. The
section "Full size" has the routed and judged builds.

Cause and fix
-------------

With the pick split into stages 1 and 2, the first placement showed the
host port's input path as the worst: `host_data[1]` (4 ns input delay) went
through the compare of the new address with all 32 entries into
`u_sched.depends[458]`, 10.169 ns against 9.556 ns, slack −0.613 ns. The
request now enters its queue a cycle after its last beat, from registered
copies, and that path is gone.

The next worst were stage 2's ends (`u_sched.s3_hide`), which started at
the write watermark's compare and at the age cap's counter compare. Both
are now registered. After that the clock tree's repair found no violation
and stopped at +0.3 to +0.9 ns, depending on the placement. Because the
first release's extraction read the scheduler's paths about 1 ns slower
than global routing's estimate, `SETUP_SLACK_MARGIN` is now 1.0 ns. The
repair then worked on 41 endpoints (`RSZ-0094 Found 41 endpoints with setup
violations`), at no measurable cost in area.

| Figure | First release start | Netlist drop, clock tree |
|---|---|---|
| logic cells after synthesis (no buffers, ties) | 32,310 | 34,324 |
| flip-flops | 4,797 | 5,776 |
| standard cells after synthesis, without buffers | 480,557 µm² | 533,551 µm² |
| standard cells after the clock tree | 636,912 µm² | 681,042 µm² |
| pad slots a side, outline | 13, 1,210 µm | 14, 1,310 µm |
| utilization, cells and SRAMs over the core | 75.5% (final) | 66.5% (clock tree) |
| setup WNS at slow, func and bypass | −1.695 ns (extracted, final) | +1.08 ns, +1.10 ns (estimate) |
| setup TNS at slow | −38.5 ns, −36.7 ns | 0, 0 |

The worst paths after the clock tree, in func:

    host_ready (output)                     8.11    7.03    1.08 (MET)
    u_sched.s3_hide[19]$_DFF_PN0_/D   11.86   10.73    1.13 (MET)

No net was past a slew or capacitance limit at the slow corner on the
placement's estimate (`report_check_types -max_slew -max_capacitance
-violators` printed nothing). The hold repair at the clock tree found 418
endpoints with hold violations, the worst of them at SRAM inputs, whose
flip-flops now sit beside the macros while the tree delays the macros'
clock.

Reduced block
-------------

`make memctl-small MEMCTL_SMALL_CORES=4` built and routed the reduced
block in 8 min 13 s. Its judge with `--only function,logic` passed every
check (mutants 28 of 30 and 16 of 20 in control logic, coverage 98.6% of
lines and 95.7% of branches, gate-level simulation 22 of 22), after a first
run that failed mutants at 24 of 30, which led to five more directed cases.
`--only timing` passed as well, with 2.69 ns of setup slack, 0.043 ns of
hold slack and no pin past a limit at the three corners.

Full size
---------

The start was then built three times with `make memctl-flow` on 10 cores
and judged in full after each routed build. Each build changed only flow
settings, never the RTL.

The first build stopped in global routing. After the timing repair's
buffers the incremental route failed with `GRT-0232 Routing congestion too
high`, on horizontal edges one track over capacity at both ends of the SRAM
bands (x from 100.8 to 108 µm and from 252 to 259.2 µm), where the nets of
the new SRAM flip-flops leave the bands. The bands were widened from 51 to
70 µm (`MEMCTL_SRAM_BAND`), which the 14-slot core still holds with 30 µm of
rows below the column.

The second build routed clean and was judged (25 checks passed). It failed
four:

```
fail setup/func/slow_1p08V_125C: -0.005958 ns (at least 0), u_sched.addr[19]$_DFFE_PN0P_/Q to u_sched.cand[24]$_DFF_PN0_/D; 1 of 6092 endpoints miss
fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_wdata[2].u_sram.u_macro/A_DOUT[17] 64.03 fF (at most 64)
fail slew/func/typ_1p20V_25C: 204.8 ps (at most 150), u_host.return_shift[6]$_DFFE_PN0P_/CLK; 4 of 5776 pins over
```

and record, whose rows were still the first release's. The setup path runs
through three single-strength gates each loaded with 108 to 121 fF, which
extraction read about 1.01 ns slower than global routing's estimate had
with 1.0 ns of margin. The clock pin sits in the channel beside the SRAM
column on a 730 µm wire straight from the level-7 buffer
`clkbuf_7_4_0_clk_ctl_regs`. The flow now repairs setup with 1.3 ns of
margin, keeps loads 15% inside their limits (`CAP_MARGIN`) as it keeps
slews, and buffers clock wires longer than 300 µm after the tree
(`repair_clock_nets -max_wire_length 300`, 55 buffers on 33 nets).

The third build is the start (start record). Slack and clocks pass, with
setup WNS +0.224 ns and hold WNS +13 ps at the worst views. Electrical
still finds six pins past their limits at the slow corner on four nets that
extraction read up to 20% heavier than the repair's estimate: three pins of
one logic net at 2.622 ns of slew against 2.507 ns, one SRAM data input
(A_DIN[11] of `u_host.g_rob[0]`) at 0.637 ns against 0.595 ns, and two
outputs at 306.3 and 302.3 fF against 300 fF. They are recorded with the
start.

| Figure | Clock tree only (above) | Second build | Start |
|---|---|---|---|
| setup WNS at slow, worst mode (ns) | +1.08 (estimate) | −0.006 | +0.224 |
| hold WNS, worst view (ns) | | +0.003 | +0.013 |
| pins past a limit, any corner | none (estimate) | 1 SRAM output, 4 clock pins | 5 logic pins and 1 SRAM input at slow |
| utilization | 66.5% | | 67.1% |
| power at the workload | | 65.7 mW | 66.7 mW |

Not run
-------

The tool has not been run on this start before its baseline and noise
round were committed (baseline and noise records).
