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
| `make memctl-fix` | pardalote on the full-size start, judged, with the own checks |
| `make memctl-all` | every full-size result from committed files: start, baseline pitches, noise round, tool |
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

Figures below name the run that made them. Nothing here is a release: bar 1
is not met at full size, and the ECC datapath is not built.

| Part | State |
|---|---|
| pardalote: inputs, feed model, grid and solver, hot spots and causes, free tracks, selection, timing guard, change list and replay | built; unit tests pass but one expected failure (known issues) |
| memory controller RTL, testbench, ordering models, constraints, pad plan | built; bench, gate-level simulation and models pass; mutants 63% of 85% |
| memory controller flow, reduced configuration | built and judged in CI |
| memory controller flow, full size | routed, judged and frozen (start record in runs/memctl) |
| baseline script and noise band | judged at full size (baseline and noise records in runs/memctl) |
| pardalote at full size | run end to end and judged (the tool's full-size record in runs/memctl) |
| ECC datapath test block | not built |

### Full-size memory controller

Start: the flow at commit 739b883's settings, judged in full (run
`memctl-start`). Tool: `make memctl-fix` at commit ea0a97c, judged in full
in a fresh process (run `memctl-fix`). Baseline: `make memctl-baseline`,
each pitch judged in full (runs `memctl-baseline-18.9` and
`memctl-baseline-12.6`). Timing from checks/timing.py on each judge run's
parasitics.

| Figure | Start | Tool | Baseline 18.9 um | Baseline 12.6 um |
|---|---|---|---|---|
| worst drop VDD, VSS (mV) | 7.56, 6.85 | 6.85, 5.58 | 3.83, 3.75 | 3.22, 3.21 |
| block's worst drop against the start | | −9.4% | −49% | −57% |
| worst current, share of the limit | 77%, 96% | 61%, 74% | 54%, 58% | 52%, 47% |
| setup WNS at slow (ns) | −1.6954 | −1.6954 (20 fs worse) | −1.8009 | −1.8449 |
| setup TNS at slow, func and bypass (ns) | −38.538, −36.710 | −38.540, −36.712 | −48.163, −45.386 | −52.924, −49.473 |
| setup WNS at fast, func (ns) | 3.5869 | 3.5869 | 3.5748 | 3.5695 |
| hold WNS, worst view (ns) | 0.0583 | 0.0583 | 0.0583 | 0.0584 |
| DRC, LVS, routing, equivalence, frozen | pass | pass | pass | pass |
| pass time | | 19.4 min | | |

| Bar | Full size |
|---|---|
| 1. drop under budget, 25% below start, below baseline | under budget (12% at worst); 9.4% below the start; above the baseline's 3.22 mV. Not met |
| 2. current limits | met (74% at worst) |
| 3. timing no worse than start beyond the noise of an unedited rerun | WNS within 20 fs, hold within 14 fs, setup TNS 1.5 ps worse at the slow corner, all inside the unedited round's band of 0.48 ps WNS and 8.2 ps TNS (noise record). Met |
| 4. placement, DRC, LVS, no opens or shorts, logic unchanged | met (placement, drc, lvs, routing, equiv and frozen pass) |

### Reduced block

CI's run on a fresh clone at commit 6325402: worst drop 4.89 to 3.27 mV on
VDD (−33%) and 3.69 to 2.58 mV on VSS (−30%) as judged in that run, every
instance under budget, current at 37% of the limit at worst, timing within 0.2 ps in every
view against the start (checks/timing.py with the 0.7 ps noise band). The
pass took 4.9 minutes and added 484 shapes. CI took 30 minutes, all 366
tests that need no build and 16 of the 17 that need the built block passing
(one expected failure, known issues), and 3 of 3 planted faults caught. A
second run on a fresh clone of 54124aa gave the same figures and took 24
minutes.

Solver against the judge's analyze_power_grid on the same feed points: within
0.9% on the worst drop and 0.1 mV on each instance on the cases of the grid
document, and on the full start the tool read 7.54 and 6.87 mV against the
judge's 7.56 and 6.85 mV.

## Known issues

Every missed target, failing test, part not built and weakness found stands
here with its reason.

1. Bar 1 is not met at full size. The tool took the worst drop from 7.56 to
   6.85 mV (−9.4%, run `memctl-fix`), against the 25% asked and the
   baseline's 3.22 mV. Both nets form one hot spot caused by the feed, with
   the worst cells 600 um from the nearest pad. VDD stopped after 21
   candidates: most of the rest were refused because they touch nets that
   are already past their slew or capacitance limit at the start (SRAM data
   outputs, and a net 961 ps past its slew limit), which the guard lets take
   no added capacitance at all, and the others would move failing setup
   endpoints by more than the noise allowance. VSS was still improving when
   the selection's share of the 30 minutes ran out. The baseline gets its
   figure by rerouting, at 150 ps of setup WNS and 14 ns of TNS.
2. On the reduced block bar 1 against the baseline is not shown: the
   baseline has only been judged on the earlier reduced start (2.275 mV at
   18.9 um), below the tool's 3.27 mV on the rebuilt one.
3. The start fails setup at the slow corner (WNS −1.695 ns, 124 endpoints
   in func) and the judge's electrical check (SRAM inputs past their slew
   limit, SRAM outputs past their capacitance limit). The stock repair steps
   ran and this is what they leave. So the start's own judge verdict is FAIL.
4. The full block's timing noise allowance (0.2 ps an endpoint) was set
   before the unedited round was measured at full size. It lies inside the
   round's WNS band of 0.48 ps, but with 124 failing endpoints it would let
   setup TNS move by up to 24.8 ps against the round's 8.2 ps, so it breaks
   the bound that the floorplan document gives. The pass moved TNS by 1.5 ps.
5. `test_r2_written_drop_matches_report` is an expected failure: `analyze`
   of the written reduced block reads 0.5 to 0.8 uV below the report's drop
   after the pass (limit 0.2 uV). Where the tool's model of its own shapes
   and the dump of them differ has not been found.
6. The judge's mutants check fails on the full block's bench: 19 of 30
   mutants caught, against 85%. It misses a stuck reset synchroniser stage,
   an unreset mem_cmd and two faults in the scheduler's match logic. The
   judge's record table (runs/signoff.csv, written by `signoff run --record`)
   holds only the cell count, period and slacks of the start and the tool's
   result, from runs of the size and slack checks alone. The whole runs of
   the start and the result were made before it existed, so their record
   check failed, and power, drop and area are not in the table.
7. The full block's utilization is 75.5% against the aim of about 65%,
   since the placer packs the logic into the field beside the SRAM column.
8. The placement picture of the tool's result shows every supply strap, so
   the added ones are not told apart from the stock grid's.
9. The free-track maps do not stretch signal pads under the minimum area as
   the detailed router's checker does. The dump now reads the router's own
   patches, which removed a Metal2 spacing fault on the rebuilt reduced
   block, and the judged routing checks pass on every result since.
10. The selection calls the track maps' private strap builder and an
    undocumented free-stretch query, and does not check the result of a
    claim, so a candidate that conflicts with a later claim survives until
    the final rules pass removes it.
11. After a failed timing check the rework learns to avoid the data nets of
    a failing path but never its clock nets, so on a failing start it can
    spend a rework round on straps that the next check removes again.
12. The pass does not hash the database again when the timer reads it, so a
    start rebuilt during a pass mixes two databases.
13. The judge configuration signoff/memctl.toml can only judge databases
    under build/memctl/; the baseline writes a copy of it for its own results.
14. checks/current.py holds a Metal1 segment that lies off every supply shape
    (the judge's zigzag between cell pins) to the layer's minimum width, which
    is stricter than the metal there. checks/drop.py also judges filler cells,
    which the judge leaves out.
15. The memory controller's specification allows one request to wait without
    bound under continuous traffic (found by the ordering model); the
    testbench's memory model checks command order and bank state but not the
    bank timers at the pins, and the read-data FIFO is shallower than the
    ordering document asks, with the issue of reads held back instead.
16. The Murphi models run at two queue entries; three did not finish in ten
    minutes. They leave out the full-size parameters, the separate bank
    timings, the Gray pointers, the register bus and the bypass clock.
17. CI takes 24 to 30 minutes on a fresh clone (commits 6325402 and 54124aa)
    against an aim of 20. The
    reduced flow and its judge take about 17 and the pass about 6 on the
    shared machine, and the tests that need the built block run beside the
    judge of the result.
18. The full-size baseline tried the two finest pitches only (18.9 and
    12.6 um), since all four judged in full would not fit in 90 minutes.
    On the reduced block the drop fell with every finer pitch.
19. The ECC datapath test block is not built.
