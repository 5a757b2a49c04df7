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
so the same inputs give the same change list on any machine, and the pass
sizes it by one rule from the hot spots that it finds before the first
batch. The pass
writes a new database, a replayable change list and a report, and never
edits its input.

The repository also holds the test blocks, a memory controller, an ECC
datapath and a filter bank that the tool was never tuned on, with their
flows, pad plans and judge configurations, and the block owner's fixed-pitch
baseline script.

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
| doc/dsp.rst | filter bank specification, floorplan, pads and budgets |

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
| `make memctl-density`, `make ecc-density` | the kit's density deck on start and result, compared (checks/density.py) |
| `make ecc`, `make ecc-small` | the ECC datapath's start, judged (frozen: `make ecc-frozen`) |
| `make ecc-baseline`, `make ecc-fix`, `make ecc-all` | its baseline pitches and noise round, the tool's pass, every result |
| `make ecc-bench-small`, `make ecc-bench`, `make ecc-check-bench` | the ECC datapath's benches |
| `make dsp`, `make dsp-bench`, `make dsp-bench-small` | the filter bank's start, judged, and its benches |
| `make dsp-baseline`, `make dsp-fix`, `make dsp-all` | its baseline pitches and noise round, the tool's pass, every result |
| `make memctl-rdc`, `make dsp-rdc`, `make ecc-rdc` | reset crossings of the block's RTL: no register kept through a reset takes, through logic alone, a value that the reset's assertion changes (checks/reset_crossings.py) |

The test command is `make ci`, which `bash .ci/run` calls after installing
the Python environment. It runs the unit tests, builds and judges the reduced
memory controller once, runs `pardalote fix` on it, judges the result
(placement, grid, routing, ir, power, frozen, timing), runs the project's own
drop, current and timing checks on the judged result against the start, runs
the unit tests that need the built block and the small benches of the ECC
datapath and the filter bank, checks the three blocks' RTL for reset
crossings, and plants the faults of
faults/table.tsv, failing unless each is caught.

Full-size judge runs wait for one of `JUDGE_SLOTS` slots (2 unless set),
which every make on the same build/ folder shares, so that `make
memctl-all` and `make ecc-all` can run side by side. flow/judge.py runs
each of them. A run that is killed or leaves no report fails its target
with one line naming it, and its folder is moved aside to NAME.dead so that
no later step reads it. CI's runs on the reduced block take no slot.

The tool's result is held to its start. `make memctl-fix` and `make
ecc-fix` first give the result the start's rows of runs/signoff.csv
(flow/record_rows.py), so the judge's record check compares the result's
main figures (size, slack, power, wire length) with the start's, and their
judge step fails when the result fails a check that the start passes.

build/ is not part of the repository; make it a link to a cache folder if you
want to keep stage databases across checkouts.

## Status

Releases are named by their commits, since a clone holds no tags: release
1.0 is commit fd032ad, release 1.1 is commit 610a286, release 2.0 is
commit 2961d3f and release 2.1 is commit 797317e.

The current release is 2.1 (commit 797317e), on the ECC datapath and on
the memory controller after its netlist drop. Its release run, `make
ecc-all` and `make memctl-all` side by side on a clean checkout with build/
empty, ended with status 0 on both targets. It rebuilt both frozen starts
byte for byte and their baselines and unedited rounds to the frozen
figures, and no judge run was killed (release records). Bars 2, 3 and 4
are met on both blocks, every instance is far under budget and the 25% cut
is met on each net. The baseline's part of bar 1 is not met by the release
on either block: the ECC datapath's pass judged 7.03 and 6.84 mV (SIGNOFF
PASS, 8.5 minutes) against the baseline's 5.55 mV, and the memory
controller's 4.86 and 4.90 mV against 2.49 mV. A second pass of the same
commit on the rebuilt start, with no other job on the machine, took 24.9
minutes without its routes, under the 30-minute aim, and wrote a change
list identical byte for byte to the release run's.

Work on main after release 2.1 (version 2.2.0.dev0) protects the setup
endpoints that the clock load of metal over any hot tile would take below
their floors and reroutes their data nets wherever they run, lets a retime
lower an endpoint's slack but never raise it above what was measured, nor
let a gain on one side of a path pay for load on the other (Timing guard,
sections "Headroom step" and "Retime"). The headroom step now also takes
the nets that the start has past a limit, blames a neighbour past a limit
on the one net whose route pushed it, and routes in groups with an
iteration limit. The floors near a view's WNS follow the estimate's
measured error, the pass sizes its own batch budget, a hot spot whose
remedies stopped helping is widened once, and a ceiling diagnostic shows
the remedies' reach. On the ECC datapath, attempt 12 (commit c0eda8d, from
a clean clone) judged 5.36 and 5.53 mV, below the baseline's 5.55 mV, with
SIGNOFF PASS. Attempt 13 with all of the later rules (commit d0ec05d)
judged 6.03 and 6.35 mV, held by hold floors charged through clock nets
common to launch and capture, and attempt 14 (commit adf3b51), which stops
charging those nets, judged 4.89 and 4.98 mV, 0.57 mV below the baseline,
with SIGNOFF PASS and every view at or above the start (ECC record). So
bar 1 is met on the ECC datapath by attempt 14, though not yet by a
release. On the memory controller's
netlist drop the best figure stays attempt 3's 4.01 and 3.94 mV (commit
8f8408e) against 2.49 mV, and attempt 7 (commit d0ec05d) judged 3.88
and 4.23 mV with SIGNOFF PASS, the first result on that start to pass
every check. The ceiling diagnostic (commit fdae6ff) judged 3.45 and 4.38
mV with timing off, so bar 1 is not met there. The
first release's start of the memory controller stays reproducible from
commit fd032ad, and release 1.1 (commit 610a286) was its last release.

The test blocks then had defects mended in their RTL: the memory
controller's bank timers now count from the memory pins, a row opened after
a REF keeps its column command through the next refresh, a controller reset
takes effect at a clock edge so that no push, pop or count is split, and a
register access or counter keeps whole values through any reset; the filter
bank brings its register clock's phase out on `reg_phase`, and a bus or
core reset can no longer split a register or coefficient write or complete
an access with a late acknowledge. A reviewer found S1 to S16 in the
changed plan (design review), and the reset crossing check stands for the
hazards that zero-delay simulation cannot show. Both blocks were laid out
again. The filter bank's start, with antenna jumpers on the global routes
(flow settings of commit e15c9c0), passes every check (filter bank start
record). The memory controller's start, whose clock tree is now built
without regard to the SRAMs (commit 1cde7bb), passes hold and the port
skew in bypass mode and fails electrical alone, on two SRAM outputs and one
SRAM input, which signoff/pending lists (known issue 5). pardalote has not
run on either new start, so every figure of the tool on the
memory controller below belongs to the netlist drop's start as frozen up
to commit 5e4a7f5 (known issue 36).

| Part | State |
|---|---|
| pardalote: inputs, feed model, grid and solver, hot spots and causes, free tracks and lanes, selection, timing guard, change list and replay | built; unit tests pass |
| pardalote: dense pattern, variants, rip-ups and route, batch budget, one timing rule, typical corner, diagnostic pass with timing off | built; unit tests and the reduced block's tests pass; run at full size (tool's full-size record) |
| pardalote: own-net claims, route blame, band past a limit, critical paths kept clear with crossings charged, mean clock arrival of port paths, rip-up room as a share, remedies kept, limit nets blamed by route | built; unit tests written from the documents pass; run at full size on both blocks (both tool records), the limit-net rules in attempt 3 only |
| pardalote: headroom step, bound on start pins past a limit, kept ledger links, fanout-cone retime, clock chains through muxes, port delays on their own pins, routing blockages, reopened hot spots, folder-free change list, lane pieces clear of clock wires | built; unit tests written from the documents pass (six strict expected failures, known issue 6); run at full size on both blocks and judged (release 2.1, attempts 9 and 10 on the ECC datapath, 5 on the netlist drop) |
| pardalote: endpoints charged through the clock tree protected, retime ceiling, one-sided ceiling (review row N1) | built; unit tests written from the documents and a review's cases pass; judged at full size on the ECC datapath (attempts 11 to 14); on the netlist drop attempt 6 was stopped in its room route |
| pardalote: batch budget sized by a rule from the start's hot spots and their tile causes, reported with its counts and each selection's end | built; unit tests written from the documents pass; judged at full size on the ECC datapath (attempts 13 and 14, 28 and 33 of 90 batches) (known issue 27) |
| pardalote: headroom step with the start's limit nets, one net blamed for a neighbour past a limit, room route in groups with an iteration limit | built; unit tests written from the documents pass, one of them routing the reduced block in two groups; judged at full size on the ECC datapath (attempts 13 and 14, one group) |
| pardalote: guard near a view's WNS from the estimate's measured error | built; unit tests written from the documents pass; judged at full size on the ECC datapath (attempts 13 and 14) |
| pardalote: widening of a hot spot whose remedies stopped helping, ceiling diagnostic (`--diagnostic-ceiling`, `make memctl-ceiling`) | built; unit tests written from a description pass (one strict expected failure, known issue 28); the ceiling judged on the netlist drop before the widening, the widening replayed on its result in the solver only |
| user guide (doc/pardalote/user_guide.rst) | written; its first example tried from a clean clone on the reduced block (first release's settings); its ECC datapath example gives the commands and figures of the full-size records and was not run as a tutorial |
| reset crossing check of the blocks' RTL (checks/reset_crossings.py) | built; unit tests pass, each seen to fail on a bad case; in CI on all three blocks, which pass (the filter bank with 12 findings waived, each with its reason in mk/rdc.mk) |
| memory controller RTL, testbench, ordering models, constraints, pad plan | netlist drop and the reset and bank timer mends landed; bench (every command timed at the pins), gate-level simulation and models pass; mutants 26 of 30 and 20 of 20 |
| memory controller flow, reduced configuration | built and judged in CI |
| memory controller flow, full size | the mended RTL's start routed, judged (electrical pending, known issue 5) and frozen (start record); the netlist drop's start before it was rebuilt byte for byte by the release 2.0 and 2.1 runs, and the first release's start three times from its own commits |
| baseline script and noise band | judged at full size down to 8.4 um on the ECC datapath, the filter bank's start, the memory controller's start from the mended RTL (2.51 mV from 7.28 mV, band 3.19 ps of WNS) and its two starts before (baseline and noise records), and again in releases 2.0 and 2.1 |
| pardalote at full size, memory controller | seven attempts and a ceiling on the first release's start, six attempts on the netlist drop's start (the fourth and sixth stopped unjudged), five release runs (tool's full-size and release records) |
| ECC datapath: specification, RTL, benches, flow | built (doc/ecc.rst); small bench in CI; start judged (SIGNOFF PASS with its record row) and frozen (ECC start record) |
| ECC datapath: baseline, noise band, tool | baseline to 8.4 um and noise round judged in full; twelve passes of the tool and two release runs, each judged in full (ECC records); bar 1 met by attempt 12 |
| filter bank (third block, never tuned on): specification, RTL, benches, flow, pad plan | built (doc/dsp.rst), with `reg_phase` at the boundary and the bus reset's mends; small bench in CI; start laid out again, judged (SIGNOFF PASS) and frozen (filter bank start record); pardalote not run on it but for its feed points |
| filter bank: baseline, noise band | baseline to 8.4 um (2.11 mV, from 5.23 mV at the start) and noise round (0.018 ps of WNS, no TNS) judged on the start with antenna jumpers, frozen with it (filter bank baseline record); the tool not run on it |

### Full-size memory controller, netlist drop's start

Every figure in this section belongs to the netlist drop's start as frozen
up to commit 5e4a7f5, before the reset and bank timer mends. The mended
RTL's start (flow settings of commit 1cde7bb) has its own figures in the
start record: 7.28 and 6.94 mV, setup WNS 0.324 ns at slow, hold WNS
0.091 ns, OPEN on electrical alone. On it the baseline reaches 2.51 mV at
8.4 um for 98 ps of setup WNS, and the unedited round's band is 3.19 ps of
WNS and no TNS (baseline and noise records, judged at commit 1cde7bb's
settings).

Start: the frozen start, judged in full (run `memctl-start`). Baseline:
each pitch judged in full (runs `memctl-baseline-P`). Release 2.1: `make
memctl-all` at commit 797317e (run `memctl-fix` of the release run).
Attempt 3: `pardalote fix blocks/memctl.toml` at commit 8f8408e on the same
start, judged in full. Attempt 5: `make memctl-fix` at commit b1724b8 from a
clean clone on the same start. Drop and current from checks/drop.py and
checks/current.py, timing from checks/timing.py, on each judge run.

| Figure | Start | Release 2.1 | Attempt 3 | Attempt 5 | Baseline 8.4 um |
|---|---|---|---|---|---|
| worst drop VDD, VSS (mV) | 7.98, 7.71 | 4.86, 4.90 | 4.01, 3.94 | 4.95, 4.98 | 2.41, 2.49 |
| against the start, VDD and VSS | | −39%, −36% | −50%, −49% | −38%, −35% | −70%, −68% |
| worst current, share of the limit | 52%, 43% | 38%, 31% | 33%, 29% | 39%, 31% | 26%, 23% |
| setup WNS at slow, func and bypass (ns) | 0.2535, 0.2236 | 0.2555, 0.2555 | 0.2531, 0.2224 | 0.2556, 0.2556 | 0.002, 0.002 |
| setup WNS at fast, func and bypass (ns) | 3.9159, 3.9003 | 3.9583, 3.9427 | 3.9155, 3.8999 | 3.9583, 3.9427 | 3.888, 3.871 |
| hold WNS, worst view (ns) | 0.0133 | 0.0130 | 0.0131 | 0.0127 | 0.021 |
| TNS, every view | 0 | 0 | 0 | 0 | 0 |
| pass time without routes | | 24.9 min (alone) | 50.9 min | 31.3 min | |

| Bar | Release 2.1, attempts 3 and 5 |
|---|---|
| 1. drop under budget, 25% below start, below baseline | under budget (9% at worst) and the 25% cut met on each net; above the baseline's 2.49 mV. Not met after six attempts (known issues) |
| 2. current limits | met |
| 3. timing within the unedited round's 2.17 ps of WNS and no TNS | met by checks/timing.py; no pin newly past a limit at slow, fast or typical |
| 4. placement, DRC, LVS, no opens or shorts, logic unchanged | met (placement, drc, lvs, routing, equiv and frozen pass; the density deck finds no marker that the start lacks) |

### Full-size memory controller, first release's start

Every figure in this section comes from the release 1.0 run. Start: the flow's
result, judged in full (run `memctl-start`). Tool: `pardalote fix
blocks/memctl.toml` at commit fd032ad, judged in full (run `memctl-fix`).
Release 1.1's pass (commit 610a286) judged 6.00 and 5.43 mV with the same
timing and limits (release record).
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
| 1. drop under budget, 25% below start, below baseline | under budget (9% at worst); VDD 31% and VSS 29% below the start (5.21 of 7.56 mV, 4.85 of 6.85 mV); above the baseline's 2.87 mV. Not met (known issues) |
| 2. current limits | met (43% at worst) |
| 3. timing no worse than start beyond the noise of an unedited rerun | every WNS within 46 fs and hold within 0.10 ps, setup TNS 1.9 ps (func) and 4.7 ps (bypass) worse at the slow corner, inside the unedited round's band of 0.48 ps WNS and 8.2 ps TNS (noise record, measured again in the release run). Met |
| 4. placement, DRC, LVS, no opens or shorts, logic unchanged | met (placement, drc, lvs, routing, equiv and frozen pass; the kit's density rules fail alike on start and result for want of fill) |

### Full-size ECC datapath

Start: the flow's result, judged in full (run `ecc-start`, SIGNOFF PASS).
Baseline: each pitch judged in full (runs `ecc-baseline-P`, commit a886794,
and again in releases 2.0 and 2.1). Release 2.1: `make ecc-all` at commit
797317e (run `ecc-fix` of the release run). Attempts 10, 12, 13 and 14:
`make ecc-fix` at commits af70b45, c0eda8d, d0ec05d and adf3b51, each from a clean clone
on the same start. Drop and current from checks/drop.py and
checks/current.py, timing from checks/timing.py, on each judge run.

| Figure | Start | Release 2.1 | Attempt 10 | Attempt 12 | Attempt 13 | Attempt 14 | Baseline 8.4 um |
|---|---|---|---|---|---|---|---|
| worst drop VDD, VSS (mV) | 14.12, 12.90 | 7.03, 6.84 | 7.05, 6.83 | 5.36, 5.53 | 6.03, 6.35 | 4.89, 4.98 | 5.55, 4.94 |
| against the start, VDD and VSS | | −50%, −47% | −50%, −47% | −62%, −57% | −57%, −51% | −65%, −61% | −61%, −62% |
| worst current, share of the limit | 46%, 35% | 26%, 27% | 26%, 27% | 21%, 23% | 24%, 23% | 20%, 27% | 39%, 22% |
| setup WNS at slow, fast (ns) | 0.841491, 3.809661 | 0.841452, 3.809649 | 0.841452, 3.809649 | 0.939822, 3.839403 | 0.946277, 3.841481 | 0.942020, 3.840050 | 0.824919, 3.804578 |
| hold WNS at slow, fast (ns) | 0.290262, 0.084610 | 0.290309, 0.084610 | 0.290309, 0.084610 | 0.290717, 0.084720 | 0.290402, 0.084651 | 0.290375, 0.084662 | 0.291030, 0.085555 |
| placement, grid, routing, antenna, ir, DRC, LVS, equivalence, frozen, record | pass | pass | pass | pass | pass | pass | pass but record |
| pass time without the room route | | 8.5 min | 6.1 min | 25.1 min | 16.7 min | 19.7 min | |

| Bar | Release 2.1 | Attempt 14 |
|---|---|---|
| 1. drop under budget, 25% below start, below baseline | under budget (12% at worst) and the 25% cut met; above the baseline's 5.55 mV, not met | under budget (9% at worst), the 25% cut met, and 4.98 mV below the baseline's 5.55 mV (VDD 4.89 against its own 5.55, VSS 4.98 against its own 4.94). Met |
| 2. current limits | met (27% at worst) | met (27% at worst) |
| 3. timing within the unedited round's 0.17 ps of WNS and no TNS | met by checks/timing.py | met, every view at or above the start |
| 4. placement, DRC, LVS, no opens or shorts, logic unchanged | met, and the density deck finds no marker that the start lacks | met, and the density deck finds no marker that the start lacks |
| time, under 30 minutes without routes | met | met (19.7 min on a loaded machine) |

### Full-size filter bank

Start: the flow's result from the RTL with the register bus's `reg_phase`,
the reset mends and the late acknowledge mend, judged in full (run
`dsp-start`, SIGNOFF PASS on 28 checks) with the flow settings of commit
e15c9c0, which put antenna jumpers on the global routes. Worst drop 5.23 mV
on VDD and 5.12 mV on VSS, 9% of the 59.0 mV budget, worst current 32% of
the limit, setup WNS 0.603 ns at the slow corner and hold WNS 0.058 ns at
the fast one in both modes. The owner's baseline reaches 2.11 mV at 8.4 um
and costs 138 ps of setup WNS at the slow corner, and the unedited round's
band is 0.018 ps of WNS and no TNS (baseline record). The layout before the
jumpers (commit 6295bdb's settings) failed antenna on one net, and its
baseline gave the same 2.11 mV (commit c910780).
The starts before (commits 86a3ddf and fa2cb97) passed every check, with
5.23 and 5.25 mV and 5.16 and 5.19 mV, and baselines of 2.01 and 1.86 mV at
8.4 um (filter bank start and baseline records). The tool's settings for it
(blocks/dsp.toml) hold the block, corners, modes, pads, layers, budgets,
the target share and the dont-touch nets, and the rest (the noise band
among them) is still to be written from the user guide before its first
pass, which will be the block's held-out figure. The tool has not run on
it but to write the judge's feed points.

### Reduced block

A CI rehearsal on a fresh clone of commit e71beac, with an empty HOME,
while the full-size starts were not being built: the reduced block's start,
laid out with its clock tree built without regard to the SRAMs, passes
every check that CI runs (its bypass port skew 0.270 ns in a separate
timing run), and nothing of it stands in signoff/pending. The tool's solver
read 6.67 and 5.03 mV on it, and its result judged 5.37 mV on VDD and 4.88
mV on VSS, every instance under budget, checks/timing.py passing against
the start with the reduced block's noise band, 210 shapes in 20.7 minutes,
status open (known issue 37). 1,512 unit tests passed with the 10 strict
expected failures, the tests of the built block passed with one more
(`test_kept_nets_gained`), the small benches of the ECC datapath and the
filter bank and the three reset crossing checks passed, and 7 of 7 planted
faults were caught. CI took 29.7 minutes. The reduced block's start changed with the
netlist drop and again with the mends, so the owner's baseline figure of
2.17 mV at 18.9 um (run `memctl_small-baseline-18.9`, baseline record)
belongs to the first release's reduced block and was not taken again.

Solver against the judge's analyze_power_grid on the same feed points: within
0.9% on the worst drop and 0.1 mV on each instance on the cases of the grid
document, and on the full start the tool read 7.54 and 6.87 mV against the
judge's 7.56 and 6.85 mV (5.26 and 4.92 against 5.21 and 4.85 mV on the
release run's result).

## Known issues

Every missed target, failing test, part not built and weakness found stands
here with its reason.

1. Bar 1 is not met on the full memory controller after well-founded
   attempts 1, 3, 6 and 7 (tool's full-size record). The best block figure
   stays release 1.0's 5.21 and 4.85 mV, 31% and 29% below the start but
   above the baseline's 2.87 mV. Attempt 7 reached 4.95 mV on VDD (−34.5%)
   but only 5.56 mV on VSS (−18.8%). With timing off the remedies reach 2.67
   and 2.63 mV judged (run `memctl-ceiling2`), so the timing bar holds the
   rest: its allowance is the unedited round's 0.48 ps of WNS and 8.2 ps of
   TNS on a start with 124 failing setup endpoints, which sit in the
   scheduler where the drop that is left lies.
2. Bar 1 is met on the ECC datapath by attempt 14 (commit adf3b51), 4.89
   and 4.98 mV against the baseline's 5.55 mV, but not by a release: release
   2.1's pass judged 7.03 and 6.84 mV. Read net by net, VSS is 0.04 mV above
   the baseline's figure on that net (4.94 mV). Attempt 14 ran once, on a
   loaded machine. Attempt 13 (commit d0ec05d) judged 6.03 and 6.35 mV,
   because the ledger charged hold checks with load on clock nets that the
   launch and capture clocks share, which a retime could no longer give
   back under the one-sided ceiling.
3. Release 2.0's `make memctl-all` stopped with an error once one baseline
   judge run was killed by the kernel for want of memory. Release 2.1's run
   with two judge slots per target ended with status 0 and no run killed,
   but the default of two slots is not derived from a measured memory
   figure, and a killed run is still not retried. When signoff itself is
   killed, the tools that it started run on to their end (seen on the
   reduced block).
4. Bar 1 is not met on the netlist drop's start after seven attempts
   (tool's full-size record). The best stays attempt 3 (commit 8f8408e),
   4.01 and 3.94 mV, against the baseline's 2.49 mV, which gives up 251 ps
   of WNS. Attempt 3's check found 2.5 ps more loss than the estimate; the
   cause was a ledger link lost at a retime, now kept. Attempt 5 (commit
   b1724b8), the headroom step's judged pass, kept two rerouted nets that
   raised func/slow WNS by 2.2 ps and bypass/slow by 32 ps, but 24 of the
   26 nets it rerouted first were taken out because two neighbours went
   past a limit, the new bound on the start's pins past a limit refused 451
   candidates, and the batch budget set for the 30-minute aim stopped the
   selection at 26 batches, so it judged 4.95 and 4.98 mV. Attempt 4 was
   stopped unjudged after its hard stop counted the room step's routes
   (fixed in b1724b8). Release 2.1's pass judged 4.86 and 4.90 mV the same
   way. Attempt 6 (commit 529b371), with the rule that met bar 1 on the
   ECC datapath, chose all 83 data nets of the protected endpoints for the
   room route, which the router had not finished after 28 minutes among
   the SRAM columns (13 violations left), and it was stopped unjudged.
   The ceiling diagnostic (commit fdae6ff, timing guard, bound and batch
   budget off) stopped by itself after 50 batches at 3.23 and 3.08 mV in
   the solver and judged 3.45 and 4.38 mV after a failed route took out 91
   candidates, so the remedies themselves did not reach the baseline. Its
   hot spots were left with their drop in the feed, the top straps between
   the pads and the tiles (1.3 to 1.9 mV of about 3 mV), where the
   baseline lays 349 mm of each top layer over the whole die. The widening
   took the solver's figure on its result to 2.74 and 2.90 mV (not judged),
   still above 2.49 mV. Attempt 7 (commit d0ec05d), with the room route in
   groups, the limit nets and the batch budget's rule, kept 51 of 87 room
   nets (every protected endpoint gained, up to 1.18 ns), ended its
   selection with no candidate left after 41 of 170 batches, and judged
   3.88 and 4.23 mV with SIGNOFF PASS (electrical too, the start's pins
   past a limit now inside) and setup WNS at slow 159 ps above the start,
   held by endpoints' floors, the delay horizon and critical paths kept
   clear (tool's full-size record). It took 191 minutes, 142 of them in
   routes, on a loaded machine.
5. The memory controller's start from the mended RTL fails electrical,
   which signoff/pending lists so that its runs read OPEN on it (start
   record): the SRAM outputs `u_host.g_rob[0]` A_DOUT[14] and A_DOUT[12]
   drive 86.7 and 73.2 fF against 64 at the slow corner, and its input
   A_DIN[7] reaches 0.598 ns of slew against 0.595, though the flow's
   repair keeps 30% margin on global routing's estimate. Extraction reads
   these nets heavier than that estimate. The netlist drop's start had
   failed electrical alone, on six pins, and the first release's start
   failed setup (WNS −1.695 ns) and electrical on 9 SRAM inputs and 45
   SRAM outputs.
6. The timing guard's walk of a clock's registers follows every input
   that the timer says the clock reaches, and OpenSTA lists a clock on a
   mux input that case analysis switched off when the same clock reaches
   it by another route, so such a mux passes the walk on by both inputs
   and overstates the shares. Six tests from the timing document fail on it
   and are kept as strict expected failures (`test_spec_clock_chains.py`);
   the memory controller's mux has a different clock on each input. The
   walk ends at a generated clock's source pin, and neither block has one.
   A port delay on a reference pin without `-clock`, or on a pin inside the
   design, is refused rather than modelled.
7. The judge counts a pin as past its limit from some margin that its
   manual does not state; the guard's band of 2 fF and 10 ps is set from two
   SRAM outputs that the judge counted as inside at 0.69 and 0.97 fF past by
   our reading. The 10 ps slew band is not tested by any result.
8. Admission carries a slew change through one stage of cells only (design
   review R11); a change further down a chain is seen only by the check of
   the written result.
9. A failed route on a net that the router moved unasked blames rip-ups by
   distance (within 10 µm), not by proof, and a net moved unasked can still
   push a net past its limit (attempt 7's `rdata[17]`, untouched by any
   rip-up); the check then removes the candidates near it. A checker marker
   that a start already has would fail every route (I9). The routes take 6
   to 10 minutes each at full size.
10. The timing rounds after the third remove offending candidates without
    rework, and on the ECC datapath this took 248 and 250 candidates in
    attempts 1 and 2. A hot spot left for timing or room is reopened only
    by a removal or a retime after it was left, at most twice, and within
    one selection only a retime can reopen it. Attempt 3 on the netlist drop ran before the refusal text of
    a net kept clear after passing its limit was reworded, so its log counts
    such refusals as "a net past its limit at the start"; the decisions do
    not read that text.
11. The first release's memory controller was at 75.5% utilization against
    the aim of about 65%. The memory controller's start is at 67.7% on a 14-slot
    die.
12. The free-track maps do not stretch signal pads under the minimum area as
    the detailed router's checker does. The dump reads the router's own
    patches, and the judged routing checks pass on every result.
14. The memory controller's specification allows one request to wait
    without bound under continuous traffic (found by the ordering model),
    and the read-data FIFO is shallower than the ordering document asks.
    The Murphi models run at two queue entries, and at their short timings
    a row kept through a refresh never has to wait, so they show only that
    the keep rule breaks no other rule.
15. The ECC datapath's three surviving mutants at full size are argued
    unreachable, two of them not proved, and no run takes a counter to
    saturation. Its IO supply pads carry no judged current.
16. The kit's density deck is not part of the judge; `make memctl-density`
    and `ecc-density` run it beside the fix targets. On every start and
    result run so far it fails the minimum-density and fill rules alike, for
    want of fill.
17. CI took 23.2 minutes at commit 1cd5ba0 (its own run when the last
    work landed), and 29.7 minutes in a rehearsal on a fresh clone of
    commit e71beac, over the aim of about 20. The reduced block's own pass
    (20.7 minutes, six timing rounds on the current reduced start, known
    issue 37) and the tests that read its result lie on the critical path.
    The room route test routes the reduced block twice beside the pass.
18. CI asserts that hot spots are found, shapes added and both modes
    timed on the reduced block, not its figure. The reduced block's start
    changed with the netlist drop and has no baseline of its own.
19. rtl/ecc/ecc_reset_sync.sv is a copy of the memory controller's
    synchronizer, whose file is frozen.
20. The headroom step's weaknesses (design review K3, K5, K8, K10):
    endpoints that fail at the start are never protected; a Metal5 strap
    along a rail is priced with one stack of pads; a router marker in the
    room route takes out every room net that it does not name; overlapping
    tile margins are priced twice. Its fallback of routing around the
    pattern sites with blockages is supported by the route but never used.
    Whether the detailed router keeps later neighbours at the room rule's
    spacing from held room nets is not tested. The routes of the step took
    15.6 minutes on the full memory controller.
21. The memory controller's pass time aim is met by release 2.1's second
    pass, 24.9 minutes without its routes timed alone, but only by 5.1
    minutes, and the rule for endpoints charged through the clock tree
    adds about a minute of pricing to the plan there (attempt 6). Most
    retime cones on that block hold more than half the nets and are read
    in full.
22. The bound on the start's pins past a limit (5.4 aF, no slew) leaves
    the nets of those pins no room for rip-ups or lanes beside them; on the
    netlist drop it refused 451 candidates in attempt 5.
23. runs/memctl/start.md still names release 1.0 by its old tag, since it
    is in the start's frozen hash list. doc/pardalote/tests.rst has two
    tables that docutils does not parse.
24. The design review rows L1 to L4 of the rule for endpoints charged
    through the clock tree are fixed, but the hold endpoints that a
    rerouted net reaches at the slow corner are checked only after the
    route, not weighed before it as those at the fast corner are, and
    pricing the
    clock load over every hot tile took 170 s on the full memory
    controller (475 tiles, 216,000 shapes) against 109 s for the plan
    without it.
25. The first judge runs of ECC attempts 11 and 12 failed gatesim, size,
    equivalence and record because the attempts' build folders lacked the
    start's synthesized netlist; the judge runs were made again in full
    with it. checks/current.py failed on a long TopMetal1 segment through
    overlapping strap pieces until commit 1bff5e2, and was run again on
    both results.
26. The guard near a view's WNS never grows back once it has shrunk, so
    when a later comparison finds a larger error (ECC attempt 13: 3.2 ps
    at func/slow/setup against a guard of 5 ps, 1.4 ps at func/slow/hold
    against 2 ps) only the check of the written result holds that view's
    WNS. The one-sided ceiling knows the helping side of tracked paths
    only, and on the reduced block it raised the solver's VSS figure from
    4.40 to 4.60 mV (reduced block's record).
27. The batch budget's rule gives 172 batches on the netlist drop's start
    and 90 on the ECC datapath (user guide, section "Batch budget"),
    counted from the tiles that release 2.1's passes reported. ECC attempt
    13 and 14 used 28 and 33 of its 90 and ended with no candidate left; the netlist
    drop has no finished pass with it. The memory controller's hard stop is
    now 180 minutes, past its whole budget at 47 s a batch, so the
    30-minute aim will likely be missed there (known issue 21). The reduced
    block keeps its hand-set 16 and 4 because the rule's 122 made its pass
    8.7 minutes longer on CI's critical path, so one block file still
    carries a figure. The counts for a current hot spot and for reopening
    rest on no block with a current hot spot and on two reopenings only.
28. The widening's feed band stops a spacing short of a pattern strap on
    the same track, so over the pattern the band is only as long as its
    free stretches (one strict expected failure in
    `test_spec_widen.py`). The widened ceiling was stopped during its
    selection to give the judged attempts the machine, so the widening has
    no judged figure at full size.
29. The filter bank's tool settings are not finished (its noise band and
    the keys after it), so it has no held-out pass yet. The tool does not
    yet compare dont-touch nets wire by wire with the start after a route,
    as it does clock nets, and the six strict expected failures of the
    clock walk through a mux reached by both inputs (known issue 6) stand;
    the filter bank has such a mux and a generated clock. `make dsp` and
    `make dsp-all` were not run as single targets: the start, baseline and
    noise round were built step by step from the same commits. The filter
    bank has no reduced flow, and the density deck was not run on its
    start.
30. Since commit adf3b51 a register's clock nets that its launch and
    capture clocks share are charged to neither check, because the
    timer's common path pessimism removal takes their delay out. It does
    not take out the slew that such a load passes to the cells below, so
    on a small tree with the 5% derate the timer loses 2.83 ps of setup
    for 5 fF on a shared leaf while the ledger charges 0.007 ps, and 0.40
    and 0.50 ps of hold and setup for load on the trunk against 0.27 and
    0.25 ps (three strict expected failures in
    `test_spec_common_clock_timed.py`, design review G2). Admission can
    therefore spend more than it measures between retimes; the retimes
    and the check of the written result catch it, and ECC attempt 14's
    check removed nothing.
31. In memory controller attempt 7 the room route's third and fourth
    groups were both taken out for an antenna fault on `_30249_`, a net
    that neither group routed, so a fault left on a net moved unasked by
    an earlier group may take out every later group.
32. Zero-delay simulation cannot show a reset that asserts in a
    register's setup and hold window: the benches' cases of a controller
    reset at a command push and at a read FIFO pop, and of TAPS, SHIFT and
    CSEL writes cut by a bus reset, pass on the designs before their mends
    too. The reset crossing check stands for them, and it is structural:
    it follows structure rather than values (the filter bank's 12 findings
    on its access words are waived, each with its reason), sees no glitch,
    takes an SRAM's A_WEN that changes in its window as a write done or
    dropped, and counts a clock edge of the inactive polarity as harmless.
33. The memory controller's flush is synchronised and then drives
    asynchronous clear pins, so the path from those clears through the
    cleared registers into the kept ones is not timed by the judge, whose
    OpenSTA leaves preset and clear arcs out; it has the rest of a 10 ns
    clk_ctl cycle after the reset tree.
34. The memory controller's refresh range and wait bound hold from the
    first REF after the last write of REFI, TRCD or TRFC, since the refresh
    count keeps the interval loaded at the last REF (design review S5), so a
    timer write can cost one interval's keep. With the bank timers counted
    from the pins, W at the reset values grew from 1,293 to 3,483 cycles.
35. The filter bank's reset_release case cannot tell a master that counts
    clk edges from one that takes them from `reg_phase`, because in
    zero-delay simulation the release always lands on the same edge; it
    catches a wrong `reg_phase`. The memory controller's bench run at
    `+mem_ns=13.7` runs the memory side slower than clk_ctl, beyond the
    specification's clock limit, as a stress run.
36. pardalote has not run on the memory controller's and the filter bank's
    new starts. Every figure of the tool on the memory controller (release
    2.1, attempts 3 to 7 and the ceiling) rests on the netlist drop's start
    as frozen up to commit 5e4a7f5, whose RTL had the reset and timer
    defects that the new start mends. blocks/memctl.toml still carries that
    start's noise band (2.17 ps), while the new start's unedited round moved
    3.19 ps (noise record).
37. On the reduced start laid out with the clock tree built without regard
    to the SRAMs (commit 1cde7bb), the tool's pass in CI ends open with 210
    shapes, judged 5.37 mV on VDD and 4.88 mV on VSS from the start's 6.69
    and 5.03 mV. The reduced start before it (CI rehearsal at commit
    470f1c8) judged 3.60 and 3.86 mV with 1,610 shapes. The endpoints that
    the headroom step protects there are the `mem_rdata` input registers,
    which set func/fast setup WNS. The step took out every net whose route
    cost one of them up to 0.23 ps and kept none of its 25 nets, so
    `test_kept_nets_gained` has nothing to check and stands as a strict
    expected failure. The ECO routes then move that WNS by about 0.9 ps, as
    the unedited round does (noise record), past the block's 0.5 ps
    allowance, and six timing rounds took candidates back out. checks/timing.py
    passes the result against the start within 0.7 ps, and CI asserts hot
    spots, shapes and both modes timed, not the figure (known issue 18).
