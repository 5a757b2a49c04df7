"""pardalote fix: the whole pass, from the routed database to a new one."""

import fnmatch
import shutil
import sys
import time
import traceback
from collections import defaultdict
from pathlib import Path

import numpy as np

from pardalote import budget as batch_budget
from pardalote import changes, check, report, reroute, room, timing
from pardalote import config as config_module
from pardalote.analyze import Steps, discard, log_line, prepare
from pardalote.errors import InputError
from pardalote.names import timer_name
from pardalote.select import Selector, losing_side
from pardalote.tracks import TrackMaps

# Hard stops in wall time, as shares of the pass time, not counting the
# route. The selection's own budget is counted in batches, so these are only
# reached on a slow or heavily loaded machine.
SELECTION_STOP = 24 / 30
REWORK_STOP = 27 / 30

# Timing rounds that rework the hot spots of removed candidates
REWORK_ROUNDS = 3

# Rounds of rework after the final rules pass removed candidates
RULES_ROUNDS = 2

# Cores of the router step; the change list records them, so that a replay
# routes alike
ROUTE_CORES = 4

# A route that fails on a net moved unasked blames the rip-ups whose ripped
# nets lie this close to that net's wiring at the start. After this many
# failed routes every rip-up is taken out.
BLAME_MARGIN_UM = 10.0
ROUTE_FAILURES = 3


class NoTiming:
    """Stands in for the timing guard in the diagnostic pass with timing off.
    It admits every candidate, so the pass shows how far its remedies reach
    when timing does not limit them. Its result is never a result."""

    clock_nets = frozenset()

    def admit(self, candidate):
        return True, None

    def commit(self, candidate):
        pass

    def remove(self, candidate):
        pass

    def spend(self, candidate):
        return 0.0

    def summary(self):
        return {}


# Bounds of the ceiling diagnostic, far past any pass so far
CEILING_BATCHES = 100000
CEILING_MINUTES = 24 * 60

DIAGNOSTIC = ("the timing guard was off (policy.diagnostic_timing_off), so no candidate was timed and the "
              "result shows the remedies' reach, not a result to sign off")


def protected_nets(config, dump, guard):
    protected = {name for name, info in dump.nets.items()
                 if getattr(info, "clock", False) or getattr(info, "dont_touch", False)}
    protected |= set(getattr(guard, "clock_nets", ()) or ())
    for pattern in config.policy.dont_touch:
        protected |= {name for name in dump.all_nets if fnmatch.fnmatchcase(name, pattern)}
    return protected


def rules_pass(selector, tracks, log, rework=False):
    """Remove every candidate with a shape that is unconnected or breaks a
    rule, with its dependants, until the check is clean. With rework the
    hot spots of the removed candidates are opened again."""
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
        removed |= selector.remove(owners, rework=rework, reason="its candidates broke a rule in the final rules pass")
    raise RuntimeError("the rules pass did not settle")


def checked_selection(selector, tracks, steps, log, batches, hard_stop, figures, label):
    """Selection, then the rules pass, then rework of the hot spots whose
    candidates the rules pass removed, until a rules pass removes nothing or
    the rounds are spent. The solver's worst drops are kept after each."""
    with steps("selection"):
        selector.run(batches, hard_stop, label=f"{label} selection")
    figures.append({"after": f"{label} selection", **selector.worst_mv()})
    for round_number in range(RULES_ROUNDS + 1):
        rework = round_number < RULES_ROUNDS and not selector.hard_stopped
        with steps("rules"):
            removed = rules_pass(selector, tracks, log, rework=rework)
        figures.append({"after": f"{label} rules pass {round_number + 1}", "removed": len(removed),
                        **selector.worst_mv()})
        if not removed or not rework:
            return
        log(f"rules pass {round_number + 1}: {len(removed)} candidates removed, reworking their hot spots")
        with steps("selection"):
            selector.run(max(1, batches // batch_budget.RULES_DIVISOR), hard_stop,
                         label=f"{label} rules pass {round_number + 1}")


def failed_paths(guard):
    """Paths to the endpoints that the guard's last check found below their
    floors, as the guard wrote them for each view."""
    folder = Path(guard.folder) / f"verify-{guard.rounds}"
    rows = []
    for path in sorted(folder.glob("*/failing.tsv")):
        rows += timing.read_paths(path)
    return rows


def critical_rows(guard, margin):
    """Every setup path of the start, in the rows of the timing check, to
    the endpoints within margin of their view's WNS. Those endpoints set the
    view's WNS, whose allowance is finer than the coupling estimate, so the
    selection keeps their data nets clear from the start."""
    rows = []
    clocks = getattr(guard, "clock_nets", set())
    for key in sorted(getattr(guard, "start", {}) or {}):
        table = guard.start[key]
        slack = np.asarray(table["setup"], dtype=float)
        finite = slack[np.isfinite(slack)]
        if not finite.size:
            continue
        bound = float(finite.min()) + margin
        paths = [row for row in table.get("paths", []) if row[0] == "setup"]
        critical = {row[1] for row in paths if row[2] <= bound}
        # Clock nets reach far beyond the path, so their load is charged to
        # the endpoints rather than kept off them
        rows += [(check, endpoint, path_slack,
                  [net for net in data if net not in clocks and not net.startswith(timing.MEAN_TOKEN)], capture)
                 for check, endpoint, path_slack, data, capture in paths if endpoint in critical]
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


def limit_rows(guard):
    """Nets that the last check found newly past a slew or capacitance
    limit: as setup rows whose data side is the net alone, for the route's
    blame, and by name with the limit, for the selection to keep clear."""
    past = {}
    for key, name, what in getattr(guard, "last_nets", None) or []:
        past.setdefault(name, f"{what} in {key[0]}/{key[1]}")
    return [("setup", name, 0.0, [name], []) for name in sorted(past)], past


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


def rip_owners(selector, result, rows):
    """Candidates whose rip-ups changed a net on a failing path, as rows of
    (check, endpoint, slack, data nets, capture nets)."""
    owners = {}
    for net, ids in (result.owners() if result is not None else {}).items():
        owners.setdefault(timer_name(net), set()).update(ids)
    found = set()
    for check_name, endpoint, slack, data, capture in rows:
        for net in set(data) | set(capture):
            found |= owners.get(timer_name(net), set())
    held = {candidate.id for candidate in selector.taken}
    return found & held


def net_wires(selector, names):
    """Rectangles of each named net's wiring in the grid dump, on every
    layer, by the timer's spelling of its name."""
    wires = {}
    for _, rects, owners in selector._layer_shapes():
        if owners is None or not len(rects):
            continue
        for rect, owner in zip(rects, owners):
            name = timer_name(owner)
            if name in names:
                wires.setdefault(name, []).append(rect)
    return {name: np.array(found, dtype=np.int64).reshape(-1, 4) for name, found in wires.items()}


def within(first, second, grow):
    """Whether any rectangle of one set lies within grow of any of the other,
    in plan view."""
    if not len(first) or not len(second):
        return False
    a = first[:, None, :]
    b = second[None, :, :]
    return bool(np.any((a[..., 0] - grow <= b[..., 2]) & (b[..., 0] <= a[..., 2] + grow) &
                       (a[..., 1] - grow <= b[..., 3]) & (b[..., 1] <= a[..., 3] + grow)))


def failed_route_blame(selector, rips, failed_nets, dbu):
    """Rip-up candidates to take out after a failed route: those that ripped
    a net the route failed on, else those whose ripped nets lie within the
    blame margin of a failed net that the router moved unasked, else the
    later half of them."""
    failed = {timer_name(net) for net in failed_nets}
    named = {cid for cid, nets in rips.items() if {timer_name(net) for net in nets} & failed}
    if named:
        return named, "ripped a net that failed"
    ripped = {timer_name(net) for nets in rips.values() for net in nets}
    wires = net_wires(selector, failed | ripped) if failed else {}
    grow = BLAME_MARGIN_UM * dbu
    targets = [wires[net] for net in sorted(failed) if net in wires]
    for cid, nets in rips.items():
        for net in nets:
            found = wires.get(timer_name(net))
            if found is not None and any(within(found, target, grow) for target in targets):
                named.add(cid)
                break
    if named:
        return named, f"ripped a net within {BLAME_MARGIN_UM:g} um of a failed net"
    order = sorted(rips)
    return (set(order[len(order) // 2:]) if len(order) > 1 else set(order)), "the later half of the rip-ups"


# Routing layers in order, for wires that cross on neighbouring layers
LAYER_ORDER = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

# A changed net this close to a path's wire on its own layer couples to it;
# the extraction rules' tables stop at 2.52 um on Metal2 to Metal5
BESIDE_UM = 2.52


def routed_wires(routing, names):
    """Each named net's wires and patches in a routing file, by layer, keyed
    by the timer's spelling of the net's name."""
    found = room.net_wires(routing, names, vias=False)
    return {name: {layer: np.array(rects, dtype=np.int64).reshape(-1, 4) for layer, rects in layers.items()}
            for name, layers in found.items()}


def coupled(first, second, grow):
    """Whether two nets' wires by layer run within grow of each other on one
    layer, or cross on neighbouring layers."""
    for layer, rects in first.items():
        if within(rects, second.get(layer, np.zeros((0, 4), dtype=np.int64)), grow):
            return True
        if layer not in LAYER_ORDER:
            continue
        position = LAYER_ORDER.index(layer)
        for other in LAYER_ORDER[position - 1:position] + LAYER_ORDER[position + 1:position + 2]:
            if within(rects, second.get(other, np.zeros((0, 4), dtype=np.int64)), 0):
                return True
    return False


def beside_owners(selector, result, rows, routing=None):
    """Candidates whose rip-ups changed a net that runs beside a failing
    path's nets without being one of them: a rerouted net blames the
    candidates that ripped it, and a net that the router moved unasked, on
    the path or beside it, blames those whose rerouted nets lie within the
    blame margin of it."""
    if result is None:
        return set()
    changed = {timer_name(net): set(ids) for net, ids in result.owners().items()}
    on_path = {timer_name(net) for _, _, _, data, capture in rows for net in set(data) | set(capture)}
    off_path = set(changed) - on_path
    moved_on_path = {net for net in set(changed) & on_path if not changed[net]}
    if not (off_path or moved_on_path) or not on_path:
        return set()
    routing = routing if routing is not None else reroute.read_routing(Path(result.folder) / "routing.tsv")
    wires = routed_wires(routing, on_path | set(changed))
    grow = round(BESIDE_UM * routing.dbu)
    margin = round(BLAME_MARGIN_UM * routing.dbu)
    paths = [wires[net] for net in sorted(on_path) if net in wires]
    rerouted = {net: ids for net, ids in changed.items() if ids}
    found = set()
    for net in sorted(off_path | moved_on_path):
        if net not in wires:
            continue
        if net in off_path and not any(coupled(wires[net], path, grow) for path in paths):
            continue
        if changed[net]:
            found |= changed[net]
            continue
        moved = np.concatenate(list(wires[net].values()))
        for other, ids in rerouted.items():
            if other in wires and within(np.concatenate(list(wires[other].values())), moved, margin):
                found |= ids
    held = {candidate.id for candidate in selector.taken}
    return found & held


# A room net's extracted load may rise this far above the room step's and
# the candidates' estimate before the route is blamed for it (pF)
ROOM_LOAD_TOLERANCE_PF = 0.0005


def room_rows(guard, selector, routed, kept):
    """Nets given room by the headroom step that the last route moved, or
    whose extracted load rose above the room step's by more than the
    estimate of the candidates beside them, as rows of their own wire for
    the route's blame, with the reason for each."""
    if not kept:
        return [], {}
    found = {}
    moved = {timer_name(net) for net in (routed.moved if routed is not None else ())}
    for net in sorted(moved & kept):
        found[net] = "the route moved its wires"
    base = getattr(guard, "base", None) or {}
    result = guard.result or {}
    estimate = defaultdict(float)
    for candidate in selector.taken:
        for net, cap in guard.estimate(candidate)[0].items():
            if net in kept:
                estimate[net] += cap
    for key, table in sorted(result.items()):
        before = base.get(key, {}).get("nets", {})
        scale = timing.CAP_SCALE.get(key[1], 1.0)
        for net in sorted(kept - set(found)):
            if net not in table["nets"] or net not in before:
                continue
            rise = table["nets"][net][3] - before[net][3]
            if rise > estimate[net] * scale + ROOM_LOAD_TOLERANCE_PF:
                found[net] = (f"its load rose {rise * 1e3:.2f} fF in {key[0]}/{key[1]}, "
                              f"{estimate[net] * scale * 1e3:.2f} fF by the estimate")
    return [("setup", net, 0.0, [net], []) for net in sorted(found)], found


def room_counts(plan, outcome, policy):
    """The report's counts of the headroom step, its nets past a limit and
    the cause of every net taken out."""
    taken = {}
    for net, cause in sorted(outcome.causes.items()) if outcome else ():
        taken[net] = {"cause": cause.kind, "reason": cause.text}
        if cause.neighbour:
            taken[net]["neighbour"] = cause.neighbour
    return {"chosen_nets": len(plan.chosen),
            "chosen_protected": sum(1 for net in plan.chosen if net in plan.nets),
            "chosen_limit": len(plan.limits),
            "limit_nets": dict(sorted(plan.limits.items())),
            "routed_nets": len(outcome.routed) if outcome else 0,
            "kept_nets": len(outcome.kept) if outcome else 0,
            "taken_out_nets": len(taken),
            "taken_out": taken,
            "group_nets": policy.room_group_nets,
            "route_iterations": policy.room_route_iterations,
            "routes": outcome.routes if outcome else 0,
            "kept_routes": len(outcome.groups) if outcome else 0}


def drop_rips(selector, ids, log, why):
    """Take out rip-up candidates without reworking their hot spots."""
    if not ids:
        return set()
    removed = selector.remove(ids, rework=False, reason=why)
    log(f"reroute: {len(removed)} candidates taken out, since {why}")
    return removed


def main(args):
    steps = Steps(log_line)
    started = time.monotonic()
    out = Path(args.out).resolve()
    fresh = not out.exists()
    try:
        with steps("check"):
            config = config_module.load(args.config)
            ceiling = getattr(args, "diagnostic_ceiling", False)
            if getattr(args, "diagnostic_timing_off", False) or ceiling:
                config.policy.diagnostic_timing_off = True
            if ceiling:
                # Nothing but the hot spots' own candidates may end the selection
                config.policy.max_pass_minutes = CEILING_MINUTES
            odb_sha256 = changes.sha256(config.block.odb, cached=False)
            work = out / "work"
            shutil.rmtree(work / "dump", ignore_errors=True)
            check.run(config, keep=work / "dump")
        budget = float(config.policy.max_pass_minutes) * 60.0
        design = prepare(config, work, steps, log_line, dumped=True)

        timing_off = config.policy.diagnostic_timing_off
        with steps("timing start"):
            if timing_off:
                log_line("diagnostic: " + DIAGNOSTIC)
                guard = NoTiming()
            else:
                guard = timing.Guard(config, design.dump, work / "timing", odb_sha256=odb_sha256)

        protected = protected_nets(config, design.dump, guard)
        with steps("tracks"):
            tracks = TrackMaps(design.tech, design.dump, config, protected)

        # Headroom step: room on the protected data nets before any metal
        route_seconds = 0.0
        base_odb = Path(config.block.odb)
        room_record = None
        room_kept = set()
        room_held = set()
        room_removed = {}
        room_extra = {}
        if getattr(config.policy, "room", False) and not timing_off:
            names = {timer_name(name): name for name in design.dump.all_nets}
            with steps("room plan"):
                planner = Selector(design, tracks, guard, lambda text: None)
                room_router = reroute.Router(config, work / "room", protected, log_line, cores=ROUTE_CORES)
                room_router.max_nets = config.policy.room_max_nets
                room_router.iterations = config.policy.room_route_iterations
                plan = room.plan(planner, guard, room_router.start_routing(), protected,
                                 config.policy.room_max_nets, log_line)
                del planner
            outcome = None
            if plan.chosen:
                with steps("room"):
                    outcome = room.step(plan, guard, room_router, base_odb, work / "room-step", design.tech, names,
                                        config.policy.room_spacing, config.policy.room_rounds, log_line,
                                        group_nets=config.policy.room_group_nets)
                route_seconds += outcome.route_seconds
            room_extra = {"protected_endpoints": len(plan.charge), "protected_nets": len(plan.nets),
                          "planned_tiles": len(plan.tiles), "clock_priced_tiles": len(plan.priced),
                          "priced_shapes": plan.shapes,
                          "left_out": dict(sorted(plan.left.items())),
                          "rounds": outcome.rounds if outcome else [],
                          "removed": dict(sorted(outcome.removed.items())) if outcome else {},
                          "rerouted": outcome.nets if outcome else {},
                          **room_counts(plan, outcome, config.policy)}
            if outcome is not None and outcome.kept:
                with steps("room adopt"):
                    routing = reroute.read_routing(outcome.result.folder / "routing.tsv")
                    moved = set(outcome.result.rerouted) | set(outcome.result.moved)
                    shapes = room.update_dump(design.dump, routing, moved)
                    guard.adopt(outcome.measured, design.dump)
                    base_odb = outcome.result.odb
                    room_kept = set(outcome.kept)
                    db_names = sorted(names.get(net, net) for net in outcome.kept)
                    room_record = changes.RoomRecord(db_names, list(outcome.rule.spacing), [],
                                                     room.routing_digest(routing, room.signal_nets(routing)),
                                                     changes.sha256(base_odb, cached=False),
                                                     [[names.get(net, net) for net in group]
                                                      for group in outcome.groups],
                                                     config.policy.room_route_iterations)
                    room_held = set(db_names)
                    tracks = TrackMaps(design.tech, design.dump, config, protected | room_held)
                log_line(f"room: {len(room_kept)} nets kept on the room rule, {len(outcome.removed)} taken out, "
                         f"{len(outcome.result.moved)} moved unasked; {shapes} dump shapes replaced")
            if outcome is not None:
                room_removed = dict(outcome.removed)

        figures = []
        with steps("selection"):
            selector = Selector(design, tracks, guard, log_line)
            margin = getattr(config.policy, "timing_guard_ns", 0.0)
            critical = critical_rows(guard, margin)
            if room_kept:
                # The room route's measured slack guards those nets now, so
                # metal may come alongside them as the ledger allows, outside
                # the keep-out that the track maps give every held net
                critical = [(check, endpoint, slack, [net for net in data if net not in room_kept], capture)
                            for check, endpoint, slack, data, capture in critical]
            if room_removed:
                kept = selector.avoid([("setup", net, 0.0, [net], []) for net in sorted(room_removed)],
                                      why="its room route was taken out, kept clear", crossings=True)
                log_line(f"{kept} nets taken out of the room step are kept clear")
            if critical:
                kept = selector.avoid(critical, why="within the guard of its view's WNS, kept clear",
                                      crossings=True)
                log_line(f"{kept} data nets of {len({row[1] for row in critical})} setup endpoints within "
                         f"{margin * 1000:g} ps of their view's WNS are kept clear")

        # Batch budget from the hot spots before the first batch
        sizing = batch_budget.size(selector.hotspots)
        budget_record = batch_budget.record(sizing, config.policy, off=ceiling)
        selection_batches = CEILING_BATCHES if ceiling else batch_budget.figure(config.policy.selection_batches,
                                                                                sizing.selection)
        rework_batches = batch_budget.figure(config.policy.rework_batches, sizing.rework)
        log_line(f"budget: {selection_batches} batches for the selection ({budget_record['selection_set_by']}), "
                 f"{rework_batches} for each timing round ({budget_record['rework_set_by']}); the rule gives "
                 f"{sizing.selection} for {sizing.counts['hot_spots']} hot spots, {sizing.counts['tiles']} tiles, "
                 f"{sizing.counts['pattern_tiles']} of them pattern tiles")
        checked_selection(selector, tracks, steps, log_line, selection_batches,
                          started + route_seconds + SELECTION_STOP * budget, figures, "first")

        router = None
        extras = []
        if config.policy.reroute:
            # The room nets are held like clock nets, so that the router's
            # repairs cannot give their room back
            router = reroute.Router(config, work / "route", protected | room_held, log_line, cores=ROUTE_CORES,
                                    start=base_odb)
            extras.append(router.route_settings())
        if room_record is not None:
            if router is None:
                extras.append(room_router.route_settings())
            extras.append(room_record)
        routed = None
        odb = None
        rounds = 0
        timing_rounds = 0
        failures = 0
        notes = []
        while True:
            rounds += 1
            rips = {candidate.id: candidate.rip for candidate in selector.taken if candidate.rip}
            with steps("apply"):
                listing = work / f"changes-{rounds}.json"
                changes.write(listing, config, design.dump, selector.taken, {"odb": odb_sha256}, *extras)
                odb = work / f"result-{rounds}.odb"
                # The database before a route is kept as it is, so that a
                # rejected rip-up goes back to it rather than to the start's wires
                changes.apply(listing, base_odb, work / f"pre-route-{rounds}.odb" if rips else odb,
                              route=False)
            routed = None
            if rips:
                with steps("route"):
                    route_started = time.monotonic()
                    try:
                        routed = router.route(work / f"pre-route-{rounds}.odb", rips, odb)
                    except reroute.RouteFailed as failure:
                        # Failed routes are counted apart from the timing
                        # rounds, so that they never use up the rework
                        failures += 1
                        if failures >= ROUTE_FAILURES:
                            named, blame = set(rips), f"the route failed {failures} times"
                        else:
                            named, blame = failed_route_blame(selector, rips, failure.nets, design.dump.dbu)
                        drop_rips(selector, named, log_line, f"the route failed ({failure.reason})")
                        notes.append(f"round {rounds}: the route failed ({failure.reason}); "
                                     f"{len(named)} rip-up candidates taken out ({blame})")
                        route_seconds += time.monotonic() - route_started
                        continue
                route_seconds += time.monotonic() - route_started
                log_line(f"reroute {rounds}: {len(routed.rerouted)} nets rerouted on purpose, "
                         f"{len(routed.moved)} moved unasked, {routed.seconds:.0f} s")
            if timing_off:
                break
            timing_rounds += 1
            timing.record_result(listing, odb)
            with steps("timing check"):
                offenders = set(guard.verify(odb, list(selector.taken), listing))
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
            # A rerouted net on or beside a failing path blames the candidate
            # that ripped it, and after the last rework round every rip-up goes.
            # A net newly past a limit counts as a path of its own wire, since
            # a rerouted neighbour loads it as much as a strap does.
            limits, past = limit_rows(guard)
            roomed, changed_room = room_rows(guard, selector, routed, room_kept)
            for net, why in changed_room.items():
                log_line(f"timing round {rounds}: room net {net}: {why}")
            limits += roomed
            if routed is not None:
                blamed = rip_owners(selector, routed, rows + limits)
                beside = beside_owners(selector, routed, rows + limits) - blamed
                if beside:
                    log_line(f"timing round {rounds}: {len(beside)} rip-up candidates changed nets beside "
                             f"a failing path or a net past its limit")
                blamed |= beside
                if timing_rounds > REWORK_ROUNDS:
                    blamed = {candidate.id for candidate in selector.taken if candidate.rip}
                offenders |= blamed
            learned = selector.avoid(learned_rows(rows, guard.clock_nets))
            learned += selector.avoid_nets(past)
            if learned:
                log_line(f"timing round {rounds}: {learned} nets on failing paths are kept clear from now on")
            rework = timing_rounds <= REWORK_ROUNDS and not selector.hard_stopped
            removed = selector.remove(offenders, rework=rework)
            log_line(f"timing round {rounds}: removed {len(removed)} candidates"
                     f"{', reworking their hot spots' if rework else ''}")
            if rework:
                checked_selection(selector, tracks, steps, log_line, rework_batches,
                                  started + route_seconds + REWORK_STOP * budget, figures,
                                  f"timing round {rounds}")

        with steps("final solve"):
            selector.finish()

        with steps("write"):
            changes.write(out / "changes.json", config, design.dump, selector.taken, {"odb": odb_sha256}, *extras)
            shutil.copyfile(odb, out / "result.odb")

        elapsed = time.monotonic() - started
        extra = {"timing_rounds": timing_rounds, "failed_routes": failures, "candidates": len(selector.taken),
                 "shapes": sum(len(c.shapes) for c in selector.taken), "solves": selector.solves,
                 "pass_seconds": round(elapsed, 1), "pass_budget_seconds": budget, "notes": notes,
                 "batches": selector.batches, "budget": budget_record, "selections": selector.selections,
                 "selection_end": selector.selections[0]["end"] if selector.selections else None,
                 "solver_figures": figures,
                 "lanes_clear_of_clocks": len(getattr(selector, "clock_gave_way", ())),
                 "hard_stop": selector.hard_stopped,
                 "route_seconds": round(route_seconds, 1),
                 "pass_seconds_without_route": round(elapsed - route_seconds, 1),
                 "rerouted_nets": ({net: sorted(owners) for net, owners in sorted(routed.owners().items())}
                                   if routed is not None else {})}
        if room_extra:
            extra["room"] = room_extra
        if timing_off:
            extra["diagnostic"] = DIAGNOSTIC
        if ceiling:
            extra["diagnostic"] += ("; ceiling: the batch budget and the hard stop were off, so the selection ran "
                                    "until no hot spot had a candidate left")
        if selector.hard_stopped:
            notes.append("the pass reached its hard stop in wall time, so its result is open and not the "
                         "one that its budget of batches sets")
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
             f"{timing_rounds} timing rounds, {failures} failed routes, {elapsed / 60:.1f} min; report in {out}")
    return 0 if record["status"] == "met" and not timing_off else 3
