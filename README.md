# pardalote-pdn

pardalote strengthens the power grid of a routed IHP SG13G2 block after
detailed routing. It solves the static drop on VDD and VSS with the block fed
only where its core supply pads face the core ring, groups the instances above
target into hot spots, finds what causes each one, and fills free tracks of the
permitted layers with straps and vias, worst hot spot first. Every added shape
keeps the technology's rules, and no timing endpoint may end below its floor in
any of eight views (two modes, slow and fast corners, setup and hold). The pass
writes a new database, a replayable change list and a report, never edits its
input and reroutes no signal net.

The repository also holds the memory controller test block, its flow and its
judge configuration, and the block owner's fixed-pitch baseline script. The
ECC datapath test block is not built yet.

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

## Build and test

| Command | Does |
|---|---|
| `make ci` | the test command (below) |
| `make memctl` | the full-size memory controller start, judged |
| `make memctl-baseline` | the owner's fixed-pitch script on the full start, each pitch judged, and the unedited round |
| `make memctl-small`, `make memctl-baseline-small` | the same for the reduced block |
| `make model` | the Murphi models of the memory controller's ordering rules (outside CI) |

The test command is `make ci`, which `bash .ci/run` calls after installing
the Python environment. It runs the unit tests, builds and judges the reduced
memory controller once, runs `pardalote fix` on it, judges the result
(placement, grid, routing, ir, power, frozen, timing), runs the project's own
drop, current and timing checks on the judged result against the start, runs
the unit tests that need the built block, and plants the faults of
faults/table.tsv, failing unless each is caught.

build/ is not part of the repository; make it a link to a cache folder if you
want to keep stage databases across checkouts.

## Status

Figures below name the run that made them. The full-size memory controller
has not been routed yet, so no bar has been judged at full size, and nothing
here is a release.

| Part | State |
|---|---|
| pardalote: inputs, feed model, grid and solver, hot spots and causes, free tracks, selection, timing guard, change list and replay | built; unit tests pass |
| memory controller RTL, testbench, ordering models, constraints, pad plan | built; bench and models pass |
| memory controller flow, reduced configuration | builds in about 9 minutes and is judged in CI |
| memory controller flow, full size | not yet routed (see known issues) |
| baseline script and noise band | built; judged on the reduced block only |
| ECC datapath test block | not built |

Solver against the judge's analyze_power_grid, worst drop on the same feed
points (grid document, `python -m pardalote.compare`): within 0.9% on every
case run, and within 0.1 mV on each instance. In CI's run at commit 2e5dd29
the tool's solve of the reduced start read 4.83 mV on VDD and 3.67 mV on VSS,
and the judge 4.85 and 3.67 mV.

Reduced block, judged, in CI's run at commit 2e5dd29 (runs/memctl_small/fix.md):

| Figure | Start | Tool's result |
|---|---|---|
| worst drop, block | 4.846 mV | 3.343 mV (−31%) |
| worst drop, VDD and VSS | 4.85, 3.67 mV | 3.34, 3.03 mV (−31%, −17%) |
| share of class budget, worst | | 6%, 5% |
| share of current limit, worst | | 34%, 43% |
| setup WNS, four views | 1.1346, 4.0173, 1.1089, 4.0087 ns | moved by 15 fs at most, 1 fs worse in bypass at slow |
| hold WNS, TNS | 0.2057, 0.0590, 0.1994, 0.0590 ns; TNS zero | unchanged or better; TNS zero |
| shapes added, pass time | | 253 shapes, 7.3 min |

| Bar | Reduced block | Full size |
|---|---|---|
| 1. drop under budget, 25% below start, below baseline | under budget and 31% below the start; VSS alone 17%; the baseline reaches 2.275 mV on the same start, below the tool | not run |
| 2. current limits | met | not run |
| 3. timing no worse than start | met within the noise band of an unedited rerun | not run |
| 4. placement, routing, frozen; DRC, LVS, equivalence | placement, routing and frozen pass; DRC, LVS and equivalence not run on the tool's result | not run |

CI's run time at that commit: 49 minutes on a fresh clone (see known issues).

## Known issues

Every missed target, failing test, part not built and weakness found stands
here with its reason.

1. The full-size memory controller has no routed start. Its flow stopped in
   clock-tree synthesis (DPL-0036) and later needed more global-routing room
   across the SRAM rows, and it was rerun from the floorplan. So the start's
   judged figures, the frozen list of start hashes, the baseline's pitches,
   the noise band and the tool's pass at full size (with its 30-minute budget)
   are all still open.
2. Bar 1 is not shown met on the reduced block. The block's worst drop fell
   31%, but VSS alone fell 17%, because the path that sets the slow-corner
   setup WNS runs beside the VSS feed span, and its floor is its own start
   slack, so the guard refuses every long VSS strap leaving the span. The
   owner's fixed-pitch baseline at 18.9 um, which reroutes, took the same
   start to 2.275 mV (judged), against the tool's 3.343 mV, for 18 to 19 ps of
   setup WNS in every view. The working target of 0.70 of the start's worst
   drop is too weak to beat it, and the block configurations do not yet take
   their target from the baseline's judged figure.
3. The tool's result can move setup WNS by 1 to 2 fs (1 fs in bypass at the
   slow corner in CI's run). Port budgets follow the mean clock arrival, which new metal
   beside a clock net moves. This is inside the 0.7 ps noise band of an
   unedited rerun that bar 3 allows, but not inside the plan's own rule that
   an endpoint never ends below its floor; the guard compares with a 2 fs
   tolerance.
4. DRC, LVS and equivalence have not been judged on a result of the tool.
   The router's checker and the kit's main DRC rules found nothing new on gcd
   and the reduced block (track document); the deck's extra rules did not
   finish on the reduced block within 90 minutes.
5. The free-track maps do not stretch signal pads under the minimum area as
   the detailed router's checker does (found by the baseline script, which
   met 31 markers from it). The judged routing check passed on the tool's
   reduced-block results, so it has not bitten yet.
6. The selection calls the track maps' private strap builder and an
   undocumented free-stretch query, and does not check the result of a claim,
   so a candidate that conflicts with a later claim survives until the final
   rules pass removes it.
7. The timing guard's list of candidates to remove after a failed check names
   candidates near clock nets that both sides of a path share, so it removes
   more than needed; the fix pass narrows it.
8. The pass does not hash the database again when the timer reads it, so a
   start rebuilt during a pass mixes two databases.
9. The judge configuration signoff/memctl.toml can only judge databases
    under build/memctl/; the baseline writes a copy of it for its own results.
10. checks/current.py holds a Metal1 segment that lies off every supply shape
    (the judge's zigzag between cell pins) to the layer's minimum width, which
    is stricter than the metal there. checks/drop.py also judges filler cells,
    which the judge leaves out.
11. The memory controller's specification allows one request to wait without
    bound under continuous traffic (found by the ordering model); the
    testbench's memory model checks command order and bank state but not the
    bank timers at the pins, and the read-data FIFO is shallower than the
    ordering document asks, with the issue of reads held back instead.
12. The Murphi models run at two queue entries; three did not finish in ten
    minutes. They leave out the full-size parameters, the separate bank
    timings, the Gray pointers, the register bus and the bypass clock.
13. CI took 49 minutes on a fresh clone at commit 2e5dd29, against an aim of
    20: the reduced flow 10, its judge 5, the pass 7, the judge of the result
    5, the tests that need the built block 17 (one of them runs a second fix
    pass), and the planted faults 5.
14. The ECC datapath test block is not built.
