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
| `make memctl-baseline` | the owner's fixed-pitch script on the full start, each pitch judged |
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

Figures below name the run that made them.

## Known issues

Every missed target, failing test, part not built and weakness found stands
here with its reason.
