"""pardalote fix: the whole pass, from the routed database to a new one."""

import fnmatch
import shutil
import sys
import time
import traceback
from pathlib import Path

from pardalote import changes, check, report, timing
from pardalote import config as config_module
from pardalote.analyze import Steps, discard, log_line, prepare
from pardalote.errors import InputError
from pardalote.select import Selector, losing_side
from pardalote.tracks import TrackMaps

# Shares of the pass time by the end of each stage (read, solves, selection)
SELECTION_END = 17 / 30
REWORK_END = 26 / 30
REWORK_MINUTES = 2.0

# Timing rounds that rework the hot spots of removed candidates
REWORK_ROUNDS = 3


def protected_nets(config, dump, guard):
    protected = {name for name, info in dump.nets.items()
                 if getattr(info, "clock", False) or getattr(info, "dont_touch", False)}
    protected |= set(getattr(guard, "clock_nets", ()) or ())
    for pattern in config.policy.dont_touch:
        protected |= {name for name in dump.all_nets if fnmatch.fnmatchcase(name, pattern)}
    return protected


def rules_pass(selector, tracks, log):
    """Remove every candidate with a shape that is unconnected or breaks a
    rule, with its dependants, until the check is clean."""
    removed = set()
    for _ in range(len(selector.taken) + 1):
        faults = tracks.check(list(selector.taken))
        if not faults:
            return removed
        owners = set()
        for shape, fault in faults:
            owner = next((c for c in selector.taken if any(s is shape or s == shape for s in c.shapes)), None)
            if owner is None:
                raise RuntimeError(f"the rules pass names a shape that no candidate holds: {shape}")
            owners.add(owner.id)
            log(f"rules: candidate {owner.id} ({owner.hotspot}): {fault}")
        removed |= selector.remove(owners, rework=False, reason="its candidates broke a rule in the final rules pass")
    raise RuntimeError("the rules pass did not settle")


def failed_paths(guard):
    """Paths to the endpoints that the guard's last check found below their
    floors, as the guard wrote them for each view."""
    folder = Path(guard.folder) / f"verify-{guard.rounds}"
    rows = []
    for path in sorted(folder.glob("*/failing.tsv")):
        rows += timing.read_paths(path)
    return rows


def learned_rows(rows, clock_nets):
    """Failing paths as the selection should learn them: the losing side of
    each, and every clock net of its launch and capture paths.

    A clock net of a failing path reaches far beyond it. Load there moves the
    hold of the same endpoint, the paths launched from it, and port budgets
    set from the mean clock arrival, so the rework keeps clear of it too."""
    found = []
    for check, endpoint, slack, data, capture in rows:
        nets = losing_side(check, data, capture) | set(capture) | {net for net in data if net in clock_nets}
        # avoid() learns the losing side alone, so every net goes on that side
        if check == "setup":
            found.append((check, endpoint, slack, sorted(nets), []))
        else:
            found.append((check, endpoint, slack, [], sorted(nets)))
    return found


def narrow(guard, selector, offenders, rows):
    """The offenders whose estimated load lies on the side of a failing path
    that loses slack, or all of them when none does.

    The guard names every candidate near any net of a failing path, clock
    nets that both sides share included, and those cannot lower the slack.
    A net over its slew or capacitance limit, or an endpoint with no path
    written, has nothing to narrow by, so the guard's choice then stands."""
    below = Path(guard.folder) / f"verify-{guard.rounds}" / "below.tsv"
    if not rows or not below.exists():
        return offenders
    with open(below) as file:
        failing = [line.rstrip("\n").split("\t") for line in file if not line.startswith("#")]
    if any(len(fields) < 6 or fields[4] == "-" for fields in failing):
        return offenders
    if {fields[3] for fields in failing} - {row[1] for row in rows}:
        return offenders
    losing = set()
    for check, _, _, data, capture in rows:
        losing |= losing_side(check, data, capture)
    kept = set()
    for candidate in selector.taken:
        if candidate.id in offenders and set(guard.estimate(candidate)[0]) & losing:
            kept.add(candidate.id)
    return kept or offenders


def main(args):
    steps = Steps(log_line)
    started = time.monotonic()
    out = Path(args.out).resolve()
    fresh = not out.exists()
    try:
        with steps("check"):
            config = config_module.load(args.config)
            odb_sha256 = changes.sha256(config.block.odb, cached=False)
            work = out / "work"
            shutil.rmtree(work / "dump", ignore_errors=True)
            check.run(config, keep=work / "dump")
        budget = float(config.policy.max_pass_minutes) * 60.0
        design = prepare(config, work, steps, log_line, dumped=True)

        with steps("timing start"):
            guard = timing.Guard(config, design.dump, work / "timing", odb_sha256=odb_sha256)

        with steps("tracks"):
            tracks = TrackMaps(design.tech, design.dump, config, protected_nets(config, design.dump, guard))

        with steps("selection"):
            selector = Selector(design, tracks, guard, log_line)
            selector.run(started + SELECTION_END * budget)

        with steps("rules"):
            rules_pass(selector, tracks, log_line)

        odb = None
        rounds = 0
        notes = []
        while True:
            rounds += 1
            with steps("apply"):
                listing = work / f"changes-{rounds}.json"
                changes.write(listing, config, design.dump, selector.taken, {"odb": odb_sha256})
                odb = work / f"result-{rounds}.odb"
                changes.apply(listing, config.block.odb, odb)
            with steps("timing check"):
                offenders = set(guard.verify(odb, list(selector.taken)))
            if not offenders:
                break

            # The bar is judged on each view's WNS and TNS, so endpoints below
            # their own floors are kept when every view stays within the noise
            # bands, rather than taking out every candidate near them
            held, figure = guard.bar_held()
            if held:
                notes.append(f"round {rounds}: endpoints below their floors, every view's WNS and TNS "
                             f"within the noise bands; the result is kept")
                log_line(f"timing round {rounds}: {notes[-1]}")
                break
            log_line(f"timing round {rounds}: outside the noise bands at {figure}")

            # With nothing added the result is the start, whose slacks are the
            # floors by definition, so a flag here is the check's own noise
            if not selector.taken:
                notes.append(f"the timing check flagged the unchanged start in round {rounds}; "
                             f"the start grid is written")
                log_line(f"timing round {rounds}: {notes[-1]}")
                break

            # An offender that is no longer held cannot be taken out, so the
            # only safe result left is the start grid
            if not offenders & {candidate.id for candidate in selector.taken}:
                offenders = {candidate.id for candidate in selector.taken}
            rows = failed_paths(guard)
            narrowed = narrow(guard, selector, offenders, rows)
            if narrowed != offenders:
                log_line(f"timing round {rounds}: {len(narrowed)} of the {len(offenders)} candidates named "
                         f"load the losing side of a failing path")
                offenders = narrowed
            learned = selector.avoid(learned_rows(rows, guard.clock_nets))
            if learned:
                log_line(f"timing round {rounds}: {learned} nets on failing paths are kept clear from now on")
            rework = rounds <= REWORK_ROUNDS
            removed = selector.remove(offenders, rework=rework)
            log_line(f"timing round {rounds}: removed {len(removed)} candidates"
                     f"{', reworking their hot spots' if rework else ''}")
            if rework:
                with steps("selection"):
                    deadline = min(time.monotonic() + REWORK_MINUTES * 60, started + REWORK_END * budget)
                    selector.run(deadline)
                with steps("rules"):
                    rules_pass(selector, tracks, log_line)

        with steps("final solve"):
            selector.finish()

        with steps("write"):
            changes.write(out / "changes.json", config, design.dump, selector.taken, {"odb": odb_sha256})
            shutil.copyfile(odb, out / "result.odb")

        elapsed = time.monotonic() - started
        extra = {"timing_rounds": rounds, "candidates": len(selector.taken),
                 "shapes": sum(len(c.shapes) for c in selector.taken), "solves": selector.solves,
                 "pass_seconds": round(elapsed, 1), "pass_budget_seconds": budget, "notes": notes}
        record = report.build(selector, steps.seconds, guard.summary(), extra)
        report.write(out, record)
    except InputError as error:
        discard(out, fresh)
        print(f"pardalote: {error}", file=sys.stderr)
        return 2
    except Exception as error:
        traceback.print_exc()
        print(f"pardalote: internal error: {error}", file=sys.stderr)
        for name in ("result.odb", "changes.json", "report.json", "report.txt"):
            (out / name).unlink(missing_ok=True)
        return 1
    log_line(f"status {record['status']}: {record['candidates']} candidates, {record['shapes']} shapes, "
             f"{rounds} timing rounds, {elapsed / 60:.1f} min; report in {out}")
    return 0 if record["status"] == "met" else 3
