# Noise band of an unedited ECO round

A flow that reroutes after an edit moves timing even where nothing was edited, because the detailed router rips up and reroutes nets around its own markers. We measure that motion by running the stock ECO round on the start with no edit at all and judging the result for timing. Whatever the round changes in setup WNS, TNS and hold is the noise band of a rerouting flow. A change in the baseline's timing smaller than this band cannot be told apart from the reroute itself. pardalote reroutes nothing, so its own band is zero.

The round is the same one that the baseline runs after its straps (baseline/straps.tcl without layers): the design's global-route settings from flow/memctl/fastroute.tcl, `global_route -start_incremental`, `global_route -end_incremental`, `detailed_route -droute_end_iter 64`, and `global_connect`. The result goes through the flow's DEF and GDS scripts and a judge run with `--only timing`. Setup and hold WNS and TNS in each mode and corner come from checks/timing.py on the judge's parasitics, against the same figures from the start's own judge run.

```
make memctl-noise            # build/baseline/memctl/noise/, judge in build/signoff/memctl-noise/
```

## Full-size memory controller, start from the mended RTL

The unedited round on the start from the mended RTL, laid out with its
clock tree built without regard to the SRAMs (run `memctl-noise`, timing
only, 3 minutes), against the start's judge run, from checks/timing.py
(ns):

| View | Setup WNS start | after | Hold WNS start | after |
|---|---|---|---|---|
| func, slow | 0.324129 | 0.324124 | 0.290061 | 0.286875 |
| func, fast | 4.083853 | 4.080821 | 0.091196 | 0.091195 |
| bypass, slow | 0.324129 | 0.324124 | 0.277975 | 0.277259 |
| bypass, fast | 4.117493 | 4.119105 | 0.091196 | 0.091195 |

The largest loss is 3.19 ps of hold WNS at func slow, then 3.03 ps of
setup WNS at func fast, and TNS stays zero in every view, so this start's
band is 3.19 ps of WNS and no TNS. The three SRAM pins past a limit stayed
where they were (A_DIN[7] 0.5977 ns, A_DOUT[14] 86.66 fF and A_DOUT[12]
73.21 fF at the slow corner). The tool has not run on this start, and
blocks/memctl.toml keeps the netlist drop's band below.

## Full-size memory controller after the netlist drop

`make memctl-baseline` ran the round on the netlist drop's frozen start
after the four pitches (185 s of ECO round) and judged it for timing alone
(run `memctl-noise`, 105 s). checks/timing.py read both judge runs'
parasitics (ns):

| View | Setup WNS start | after | Hold WNS start | after |
|---|---|---|---|---|
| func, slow | 0.253470 | 0.253482 | 0.189858 | 0.189872 |
| func, fast | 3.915926 | 3.916371 | 0.051527 | 0.051525 |
| bypass, slow | 0.223556 | 0.223905 | 0.137421 | 0.135253 |
| bypass, fast | 3.900270 | 3.900241 | 0.013330 | 0.015785 |

Setup and hold TNS are zero in every view before and after. The band on the
worse side is 2.17 ps of hold WNS (bypass at the slow corner), and setup
lost at most 29 fs. So every WNS is held to 2.17 ps and every TNS to zero
(`timing_noise_ns = 0.002168`, `timing_tns_noise_ns = 0`).

The judge's limit reports list the same six pins past a limit before and
after, with the same slews, and the capacitance of `place15462/X` fell by
5.4 aF. No pin went further past a limit, so the slew and capacitance
allowances are zero.

## Full-size memory controller, first release's start

`make memctl-baseline` ran the round on the frozen start after the two
pitches (12 minutes, all of it in the ECO round on 6 cores) and judged it
for timing alone in a fresh process (run `memctl-noise`, 4 minutes). The
router met no signal net in the way and left no marker. checks/timing.py
read both judge runs' parasitics (ns):

| View | Setup WNS start | after | Setup TNS start | after | Hold WNS start | after |
|---|---|---|---|---|---|---|
| func, slow | −1.695407 | −1.695234 | −38.538403 | −38.539930 | 0.205158 | 0.205158 |
| func, fast | 3.586912 | 3.587008 | 0 | 0 | 0.058288 | 0.058288 |
| bypass, slow | −1.695407 | −1.695234 | −36.710375 | −36.718575 | 0.178480 | 0.177997 |
| bypass, fast | 3.608756 | 3.608460 | 0 | 0 | 0.058288 | 0.058288 |

Hold TNS is zero in every view before and after. The band on the worse
side is 0.30 ps of setup WNS, 0.48 ps of hold WNS and 8.2 ps of setup TNS
(bypass at the slow corner). `make memctl-fix-checks` holds the tool's
result to 0.48 ps for every WNS and 8.2 ps for every TNS.

The release run (release record) ran the round again on the start rebuilt
from a clean checkout, and checks/timing.py read the same figures to the
last digit.

The judge's limit reports (max_slew.rpt and max_capacitance.rpt of both
runs) list the same pins before and after: 9 SRAM inputs past their slew
limit and 46 pins past their capacitance limit at the slow corner, 1 and 12
at the fast one. On those pins the round changed slew by +5 fs to −30 fs and
capacitance by +1.25 aF to −52.5 aF (slow corner, both modes), and no other
pin went past a limit.

The tool's timing noise allowance of 0.2 ps an endpoint (floorplan
document) lies inside the WNS band. With 124 endpoints failing in func at
the slow corner, though, the allowance would let TNS move by up to 24.8 ps,
beyond the 8.2 ps band, so the allowance is not bounded by the rule that the
document gives. The tool's pass moved TNS by 1.5 ps. The failing endpoints
of a view now share the 8.2 ps band (timing guard document, section
"Floors"), and the pass has not been run again with it.

## Reduced block

The same round was run on the reduced block's start while the full one was being built. Its router reported 34 spacing markers after its first pass (28 on Metal1, 6 on Metal2) and none at the end. The judge counts 237,784 um of signal wire and 39,784 vias on the start, and the router counts 237,779 um and 39,783 vias after the round.

| View | Start setup WNS | Change | Start hold WNS | Change |
|---|---|---|---|---|
| func, slow | 0.929 | −0.0004 | 0.069 | +0.0019 |
| func, fast | 3.870 | −0.0005 | 0.134 | +0.0011 |
| bypass, slow | 0.910 | −0.0001 | 0.087 | +0.0016 |
| bypass, fast | 3.864 | −0.0007 | 0.118 | −0.0002 |

All figures are in ns, and TNS is zero in every view before and after. On this block the band is under 1 ps of setup and 2 ps of hold. Note that the reduced block has 6,000 placed cells in a core that is 20% used, so its router has little to repair, and the full block's band is expected to be wider.

The same steps are `make memctl-noise-small`, with the result in build/baseline/memctl_small/noise/ and the judge run in build/signoff/memctl_small-noise/.

The reduced start has been laid out again since, with the mended RTL and with the clock tree built without regard to the SRAMs (flow settings of commit 1cde7bb). On that start the round (run `memctl_small-noise`, checks/timing.py against the start's judge run) moved setup WNS by −0.9 ps at func fast (4.2170 to 4.2161 ns), +0.8 ps at func slow, +0.5 ps at bypass fast and less than 0.1 ps at bypass slow, and no hold WNS or TNS. CI still holds the tool's result on the reduced block to the 0.7 ps measured above, which is the tighter of the two.
