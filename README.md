# pardalote-pdn

pardalote strengthens the power grid of a routed IHP SG13G2 block after
detailed routing. It solves the static drop on VDD and VSS with the block fed
only where its core supply pads face the core ring, groups the instances above
target into hot spots, finds what causes each one, and fills free tracks of the
permitted layers with straps and vias, worst hot spot first. A hot spot
spread over the whole core gets lanes, straps on the top layers as wide as
the rules and the density windows allow. Every added shape keeps the
technology's rules, each candidate is admitted only while every timing
endpoint keeps its floor in eight views (two modes, slow and fast corners,
setup and hold), and the written result holds every view's WNS and TNS
within the noise of an unedited rerun. Where the drop lies in the rails and
stacks, a tile gets the owner's fixed-pitch pattern in one batch, and a
stack site that signal wires block can be freed by ripping those wires up
and routing them again, with clock and dont-touch nets held and compared
wire by wire with the start. The selection's budget is counted in batches,
so the same inputs give the same change list on any machine. The pass
writes a new database, a replayable change list and a report, and never
edits its input.

The repository also holds the memory controller test block, its flow and its
judge configuration, the block owner's fixed-pitch baseline script, and the
ECC datapath test block (specification, RTL, benches and flow, not yet
frozen).

## Use

```
bin/pardalote check   blocks/memctl.toml            # reads and checks every input
bin/pardalote analyze blocks/memctl.toml --out DIR  # hot spots and their causes
bin/pardalote fix     blocks/memctl.toml --out DIR  # the whole pass
bin/pardalote apply   DIR/changes.json --db START.odb --out NEW.odb
bin/pardalote feeds   blocks/memctl.toml --out signoff/memctl.sources.toml
```

Exit status 0 means every instance ended at or under target, 2 bad input
(one line names the file and the fault, and nothing is written) and 3 a
result with hot spots left, each with its reason in the report.

| Document | Content |
|---|---|
| doc/pardalote/user_guide.rst | for the block owner: inputs from the flow, configuration, a pass on the memory controller, the report, hot spots left |
| doc/pardalote/formats.rst | block configuration, pad plan, grid dump, change list, report |
| doc/pardalote/code.rst | modules and their interfaces |
| doc/pardalote/inputs.rst | inputs, feed model with a worked example, errors |
| doc/pardalote/grid.rst | grid model, solver, agreement with the judge |
| doc/pardalote/selection.rst | targets, hot spots, causes, selection, the fix pass |
| doc/pardalote/tracks.rst | free tracks, candidates, rules pass, replay |
| doc/pardalote/timing.rst | views, floors, admission, check loop |
| doc/pardalote/tests.rst | unit test plan |
| doc/design_review.rst | faults found in the plan, fixes and covering tests |
| doc/memctl.rst, doc/memctl_ordering.rst, doc/memctl_floorplan.rst | memory controller specification, ordering models, floorplan and budgets |
| doc/ecc.rst | ECC datapath specification, floorplan and budgets |

## Build and test

| Command | Does |
|---|---|
| `make ci` | the test command (below) |
| `make memctl` | the full-size memory controller start, judged |
| `make memctl-fix` | pardalote on the full-size start, judged, with the own checks |
| `make memctl-all` | every full-size result from committed files: start, baseline pitches, noise round, tool |
| `make memctl-baseline` | the owner's fixed-pitch script on the full start, each pitch judged, and the unedited round |
| `make memctl-small`, `make memctl-baseline-small` | the same for the reduced block |
| `make model` | the Murphi models of the memory controller's ordering rules (outside CI) |
| `make ecc`, `make ecc-small` | the ECC datapath's start, judged (not frozen yet) |
| `make ecc-bench-small`, `make ecc-bench`, `make ecc-check-bench` | the ECC datapath's benches |

The test command is `make ci`, which `bash .ci/run` calls after installing
the Python environment. It runs the unit tests, builds and judges the reduced
memory controller once, runs `pardalote fix` on it, judges the result
(placement, grid, routing, ir, power, frozen, timing), runs the project's own
drop, current and timing checks on the judged result against the start, runs
the unit tests that need the built block and the ECC datapath's small
bench, and plants the faults of
faults/table.tsv, failing unless each is caught.

build/ is not part of the repository; make it a link to a cache folder if you
want to keep stage databases across checkouts.

## Status

This is release 1.0. Its full-size figures come from the release run,
`make memctl-all` on a clean checkout of commit fd032ad with build/ empty
(3 h 37 min, release record in runs/memctl), which rebuilt the start, the
baseline's four pitches, the unedited ECO round and the tool's result from
committed files and judged each in a fresh process. Bars 2, 3 and 4 are met
on the full-size memory controller. Bar 1 is not: the block's worst drop
stays above the baseline's.

Since then main carries a second round of remedies (dense pattern, one
timing rule, coupling-aware variants, rip-ups with a route, the batch
budget). Their full-size runs, on the start rebuilt from the committed flow
byte for byte, are in the tool's full-size record, section "Second round of
remedies": with timing off the pass reaches 2.67 and 2.63 mV judged, below
the baseline's 2.87 mV, and with timing on (attempt 6, commit 41fd573) it
judged 5.69 and 5.66 mV, worse than the release run, with timing held. Bar
1 is not met after three well-founded attempts. Release 1.1 has not been
made: `make memctl-all` has not been run from a clean checkout of the
current code. The ECC datapath is built but not frozen, and the memory
controller's netlist drop is not started.

| Part | State |
|---|---|
| pardalote: inputs, feed model, grid and solver, hot spots and causes, free tracks and lanes, selection, timing guard, change list and replay | built; unit tests pass |
| pardalote: dense pattern, variants, rip-ups and route, batch budget, one timing rule, typical corner, diagnostic pass with timing off | built; unit tests and the reduced block's tests pass; run at full size (tool's full-size record) |
| user guide (doc/pardalote/user_guide.rst) | written, tried from a clean clone on the reduced block (first release's settings) |
| memory controller RTL, testbench, ordering models, constraints, pad plan | built; bench, gate-level simulation and models pass; mutants 26 of 30 (86.7%) |
| memory controller flow, reduced configuration | built and judged in CI |
| memory controller flow, full size | routed, judged and frozen (start record); rebuilt byte for byte from a clean checkout (release record) and again in the second round |
| baseline script and noise band | judged at full size down to 8.4 um, again in the release run (baseline and noise records) |
| pardalote at full size | six attempts, a ceiling with timing off and the release run; attempts 3 and 6, the ceiling and the release run judged in full (the tool's full-size record) |
| ECC datapath: specification, RTL, benches, flow | built (doc/ecc.rst); small bench in CI; start built and judged but not frozen, no baseline yet |
| memory controller after a netlist drop | not started; its review rows M1 to M5 are in the ECC review of the design review |

### Full-size memory controller

Every figure in this section comes from the release run. Start: the flow's
result, judged in full (run `memctl-start`). Tool: `pardalote fix
blocks/memctl.toml` at commit fd032ad, judged in full (run `memctl-fix`).
Baseline: each pitch judged in full (runs `memctl-baseline-P`). Drop and
current from checks/drop.py and checks/current.py, timing from
checks/timing.py, on each judge run.

| Figure | Start | Tool | Baseline 12.6 um | Baseline 8.4 um |
|---|---|---|---|---|
| worst drop VDD, VSS (mV) | 7.56, 6.85 | 5.21, 4.85 | 3.23, 3.22 | 2.83, 2.87 |
| block's worst drop against the start | | −31% | −57% | −62% |
| worst current, share of the limit | 38%, 54% | 31%, 43% | 23%, 31% | 23%, 31% |
| setup WNS at slow (ns) | −1.695407 | −1.695407 | −1.845 | −1.900 |
| setup TNS at slow, func and bypass (ns) | −38.538, −36.710 | −38.540, −36.715 | −52.924, −49.473 | −62.352, −58.418 |
| setup WNS at fast, func (ns) | 3.586912 | 3.586900 | 3.570 | 3.560 |
| hold WNS, worst view (ns) | 0.058288 | 0.058288 | 0.058 | 0.058 |
| DRC, LVS, routing, equivalence, frozen | pass | pass | pass | pass |
| pass time | | 19.4 min | | |

| Bar | Full size (release run) |
|---|---|
| 1. drop under budget, 25% below start, below baseline | under budget (9% at worst); VDD 31% and VSS 29% below the start (5.21 of 7.56 mV, 4.85 of 6.85 mV); above the baseline's 2.87 mV. Not met after four attempts (known issues) |
| 2. current limits | met (43% at worst) |
| 3. timing no worse than start beyond the noise of an unedited rerun | every WNS within 46 fs and hold within 0.10 ps, setup TNS 1.9 ps (func) and 4.7 ps (bypass) worse at the slow corner, inside the unedited round's band of 0.48 ps WNS and 8.2 ps TNS (noise record, measured again in the release run). Met |
| 4. placement, DRC, LVS, no opens or shorts, logic unchanged | met (placement, drc, lvs, routing, equiv and frozen pass; the kit's density rules fail alike on start and result for want of fill) |

### Reduced block

The reduced block's configuration now asks for 2.5 mV with rip-ups on, so
that CI's pass reaches stack sites that need a route. CI's run on a fresh
clone of commit ba6997c: worst drop 4.89 to 2.62 mV on VDD (−46%) and 3.69
to 2.72 mV on VSS (−26%) as judged in that run, every instance under
budget, checks/timing.py passing against the start with the reduced block's
noise band, two routes of 68 and 28 ripped nets, 437 shapes in 7.4
minutes. All 579 tests that need no build and the 29 that need the built
block passed (the router's, the remedies' and the determinism test among
them), the ECC datapath's small bench passed, and 5 of 5 planted faults
were caught. CI took 19 minutes. The owner's baseline at 18.9 um takes the
same start to 2.17 mV (run `memctl_small-baseline-18.9`, baseline record);
the reduced block's target of 2.5 mV is set for CI's time, not from that
figure.

Solver against the judge's analyze_power_grid on the same feed points: within
0.9% on the worst drop and 0.1 mV on each instance on the cases of the grid
document, and on the full start the tool read 7.54 and 6.87 mV against the
judge's 7.56 and 6.85 mV (5.26 and 4.92 against 5.21 and 4.85 mV on the
release run's result).

## Known issues

Every missed target, failing test, part not built and weakness found stands
here with its reason.

1. Bar 1 is not met at full size after three well-founded attempts
   (attempts 1, 3 and 6 of the tool's full-size record). The best judged
   result stays the release run's 5.21 and 4.85 mV, 31% and 29% below the
   start but above the baseline's 2.87 mV. With timing off the remedies of
   the second round reach 2.67 and 2.63 mV judged (run `memctl-ceiling2`),
   so the remedies no longer fall short. The timing bar does: it allows the
   unedited round's 0.48 ps of WNS and 8.2 ps of TNS on a start with 124
   failing setup endpoints, which sit in the scheduler where the drop that is
   left lies, and attempt 6's selection stopped at 4.39 and 4.00 mV after
   1,326 refusals by the allowance. Attempt 6 judged 5.69 and 5.66 mV, which
   misses even the 25% cut on VSS.
2. The final rules pass still removes candidates for spacing to shapes of
   their own net that the claims did not flag (53 in attempt 6, for example
   `TopMetal2 gap 1810 under the spacing 2000 to net VDD added`, next to
   lane pieces that the maps narrowed). Their hot spots go back to selection
   and the report gives the solver's figure before and after (0.42 and
   0.46 mV lost in attempt 6), but the cause in the track maps is not found.
3. The start fails setup at the slow corner (WNS −1.695 ns, 124 endpoints
   in func) and the judge's electrical check (SRAM inputs past their slew
   limit, SRAM outputs past their capacitance limit). The stock repair steps
   ran and this is what they leave. So the start's own judge verdict is FAIL.
4. The guard holds the typical corner's slew and capacitance limits now,
   but attempt 6's result still has 30 pins past their capacitance limit at
   the typical corner against the start's 29 (an SRAM output,
   `u_host.g_rob[1].u_sram.u_macro/A_DOUT[15]`, 89.74 fF against 64 fF),
   which the guard's own check after the route did not flag. With
   `past_limit = "timing"` a net past its capacitance limit at the slow
   corner may take added load. The judge found the same 29 pins past their capacitance limit
   at the typical corner on the release run's result as on the start (one
   of them 1.2 fF further past it), but 30 on attempt 3's result.
5. Admission carries a slew change through one stage of cells only (design
   review R11); a change further down a chain is seen only by the check of
   the written result.
6. A rip-up whose rerouted net runs beside a failing path, rather than on
   it, or a net that the router moved unasked, is not blamed (design review
   I3), and a failed route on a net that the router moved unasked drops the
   later half of the rip-ups rather than the one at fault (I5; 25
   candidates in attempt 6). A checker marker that a start already has
   would fail every route (I9). The routes themselves take 6 to 11 minutes
   each at full size, and the first route of attempt 6 and of the ceiling
   failed the antenna rule on a rerouted net.
7. The full block's utilization is 75.5% against the aim of about 65%,
   since the placer packs the logic into the field beside the SRAM column.
8. The free-track maps do not stretch signal pads under the minimum area as
   the detailed router's checker does. The dump reads the router's own
   patches, and the judged routing checks pass on every result.
9. The change list's header holds the configuration's settings hash and the
   route settings' file with absolute paths, so two passes from checkouts in
   different folders write change lists whose shapes and rip-ups agree line
   for line but whose headers differ (attempts 6a and 6b).
10. The memory controller's specification allows one request to wait
    without bound under continuous traffic (found by the ordering model);
    the testbench's memory model checks command order and bank state but
    not the bank timers at the pins, and the read-data FIFO is shallower
    than the ordering document asks, with the issue of reads held back
    instead. The mutants check passes at 26 of 30 with no margin: the four
    left are argued equivalent in the specification.
11. The Murphi models run at two queue entries; three did not finish in ten
    minutes. They leave out the full-size parameters, the separate bank
    timings, the Gray pointers, the register bus and the bypass clock.
12. The pass's hard stop in wall time, which only a slow machine should
    reach, cut attempt 6's rework because it still counted the routes' time
    at that commit. The hard stops now leave the routes out, but that has
    not been run at full size. The pass takes 27 minutes without its routes
    at full size and 54 minutes with them (attempt 6, two passes side by
    side on one machine).
13. CI took 19 minutes on a fresh clone of ba6997c on this machine, inside
    the aim of about 20, but earlier runs took 19.5 to 25.5 minutes, and
    the remedies' block tests (11 minutes) and the determinism test (7
    minutes) now run beside the rest, so a slower machine will go past it.
14. Release 1.1 has not been made: `make memctl-all` has not been run from
    a clean checkout of the current code, nor twice. The second round's
    runs used the start rebuilt byte for byte from the committed flow in a
    new checkout, and the determinism of the pass was shown by two passes
    from two clean clones (known issue 9).
15. The ECC datapath is not frozen: its start is built and judged (ECC
    start record: 22,331 cells, 60.4% utilization, 14.1 and 12.9 mV, every
    check but `record` passing), but its hash list and baseline series are
    not committed, its drop target is a provisional 0.70 of the start and its
    noise allowance is borrowed from the reduced memory controller, and the
    tool has not run on it. `make ecc-fix` and `make ecc-all` do not exist
    yet. Three of its 30 mutants survive at full size, two argued unreachable
    but not proved, and no run takes a counter to saturation. The memory controller's netlist drop (pipelined
    pick, registered SRAM ports, a wait bound, the read FIFO's depth, the die
    at 65%) is not started; its review found five faults in the plan (rows
    M1 to M5 of the design review).
16. The grid dump's reader cannot read a routing-blockage row (`B`), which
    the dump script writes for block obstructions, so a block that has one
    fails to load. Neither test block has any.

