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
within the noise of an unedited rerun. The pass writes a new database, a
replayable change list and a report, never edits its input and reroutes no
signal net.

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

This is release 1.0. Its full-size figures come from the release run,
`make memctl-all` on a clean checkout of commit fd032ad with build/ empty
(3 h 37 min, release record in runs/memctl), which rebuilt the start, the
baseline's four pitches, the unedited ECO round and the tool's result from
committed files and judged each in a fresh process. Commits after fd032ad
change only documents and records. Bars 2, 3 and 4 are met on the full-size
memory controller. Bar 1 is not: the block's worst drop stays above the
baseline's. The ECC datapath, which the second release needs, is not built.

| Part | State |
|---|---|
| pardalote: inputs, feed model, grid and solver, hot spots and causes, free tracks and lanes, selection, timing guard, change list and replay | built; unit tests pass |
| user guide (doc/pardalote/user_guide.rst) | written, tried from a clean clone on the reduced block |
| memory controller RTL, testbench, ordering models, constraints, pad plan | built; bench, gate-level simulation and models pass; mutants 26 of 30 (86.7%) |
| memory controller flow, reduced configuration | built and judged in CI |
| memory controller flow, full size | routed, judged and frozen (start record); rebuilt byte for byte from a clean checkout (release record) |
| baseline script and noise band | judged at full size down to 8.4 um, again in the release run (baseline and noise records) |
| pardalote at full size | four attempts and the release run; attempt 3 and the release run judged in full (the tool's full-size record) |
| ECC datapath test block | not built |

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

CI's run on a fresh clone of commit fd032ad, with lanes permitted on both
TopMetals: worst drop 4.89 to 3.26 mV on VDD (−33%) and 3.69 to 2.54 mV on
VSS (−31%) as judged in that run, every instance under target and budget,
current at 20% of the limit at worst, and checks/timing.py passing against
the start with the reduced block's noise band. The pass added 154 shapes in
4.5 minutes. CI took 23 minutes beside the release run's flow, with all 471
tests that need no build and the 18 that need the built block passing, and
4 of 4 planted faults caught. On a fresh clone of 32e8389 (records only
since fd032ad) it passed again in 25.5 minutes with the machine otherwise
idle (known issue 13). The owner's baseline at 18.9 um takes the same start
to 2.17 mV (run `memctl_small-baseline-18.9`, baseline record).

Solver against the judge's analyze_power_grid on the same feed points: within
0.9% on the worst drop and 0.1 mV on each instance on the cases of the grid
document, and on the full start the tool read 7.54 and 6.87 mV against the
judge's 7.56 and 6.85 mV (5.26 and 4.92 against 5.21 and 4.85 mV on the
release run's result).

## Known issues

Every missed target, failing test, part not built and weakness found stands
here with its reason.

1. Bar 1 is not met at full size after four attempts (the tool's full-size
   record). The release run takes VDD 31% and VSS 29% below the start,
   which meets the 25% asked, but its worst drop of 5.21 mV stays above the
   baseline's 2.87 mV. The timing bar allows the unedited round's 0.48 ps of
   WNS and 8.2 ps of TNS on a start with 124 failing setup endpoints, and
   the guard refuses most lanes over the scheduler's failing paths (525
   refusals by an endpoint's floor in the release run's pass), so the lanes
   taken lie mainly near the left side's pads and the SRAM column. The
   baseline's figure costs 204 ps of setup WNS and 24 ns of TNS. Even with
   every whole lane taken and no timing limit the tool's solver reads 3.18
   and 3.14 mV, and straps along the rails with their stacks bring VDD to
   3.07 mV, since signal routing blocks most stack sites under the worst
   cells.
2. The full-size passes of attempt 3 and the release run left both hot
   spots with a feed cause at the selection's deadline, so the remedies for
   rail and stack causes (stacks under wide straps, straps along the rails)
   have not run at full size. Larger batches (attempt 4) took the bypass
   TNS outside its band.
3. The start fails setup at the slow corner (WNS −1.695 ns, 124 endpoints
   in func) and the judge's electrical check (SRAM inputs past their slew
   limit, SRAM outputs past their capacitance limit). The stock repair steps
   ran and this is what they leave. So the start's own judge verdict is FAIL.
4. The tool times the slow and fast corners only. With `past_limit =
   "timing"` a net past its capacitance limit at the slow corner may take
   added load. The judge found the same 29 pins past their capacitance limit
   at the typical corner on the release run's result as on the start (one
   of them 1.2 fF further past it), but 30 on attempt 3's result.
5. Admission does not carry a slew change through a driver to the nets it
   drives (design review R11), so a net past its slew limit can be moved by
   a strap on the net before its driver. The check of the written result
   still sees it.
6. The final rules pass removes a few lane pieces a pass (10 in the release
   run) for same-net spacing between a piece and a via pad that the claim
   checks did not flag. The written result is clean, but the pieces are lost.
7. The full block's utilization is 75.5% against the aim of about 65%,
   since the placer packs the logic into the field beside the SRAM column.
8. The free-track maps do not stretch signal pads under the minimum area as
   the detailed router's checker does. The dump reads the router's own
   patches, and the judged routing checks pass on every result.
9. The timer reads a copy of the database hashed against the input's hash
   at the start of the pass, and a mismatch stops the pass. The database of
   each later timing check (the pass's own replay) is not hashed again.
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
12. The selection stops at a deadline in wall time, so the same pass on the
    same start can end after a different number of batches when the
    machine's load differs (5.39 and 5.26 mV in the tool's solver for
    attempt 3 and the release run, whose selection settings are the
    same).
13. CI takes 19.5 minutes (e4803de) to 25.5 minutes (32e8389) on this
    machine against the aim of about 20 minutes. Most of it is the reduced
    block's flow (routing alone 6.5 to 8 minutes) and the built-block tests.
    The same flow's routing took 395 s in one run and 475 s in another, with
    no change to the flow between them.
