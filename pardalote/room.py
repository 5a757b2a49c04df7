"""Headroom step: protected paths, the room route and its check."""

import hashlib
import math
import time
from collections import Counter, defaultdict
from dataclasses import dataclass, field
from pathlib import Path
from types import SimpleNamespace

import numpy as np

from . import reroute, timing
from .names import timer_name
from .select import PATTERN_MARGIN, SECOND_CAUSE_SHARE, _grow, _signature
from .shapes import Wire

# Layers whose spacing the room rule widens, and by how much
ROOM_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")

# Half the side of the via pads that a planned stack adds on every metal it
# passes, for pricing only; the batch builds the real stacks later
STACK_PAD_UM = 0.19

# Slack changes below this are the timer's rounding
GAIN_TOLERANCE_NS = 1e-6

# Names of the reasons a net is left out or taken out
HOLD_REASON = "its speed-up at the fast corner would take a hold endpoint below its floor"


@dataclass
class Plan:
    """The protected endpoints and nets of the planned pattern."""
    tiles: list = field(default_factory=list)        # (supply net, tile key) of a rail or stack cause
    regions: list = field(default_factory=list)      # pattern regions, dbu
    priced: list = field(default_factory=list)       # (supply net, tile key) priced for their clock load
    shapes: int = 0                                  # shapes priced, both patterns
    charge: dict = field(default_factory=dict)       # (mode, corner, endpoint) to the whole pattern's charge, ns
    nets: dict = field(default_factory=dict)         # data net to its protected (mode, corner, endpoint)
    hold: dict = field(default_factory=dict)         # data net to the hold (mode, corner, endpoint) it reaches
    speedup: dict = field(default_factory=dict)      # data net to its assumed speed-up at fast, ns
    left: dict = field(default_factory=dict)         # data net to the reason it is not rerouted
    chosen: list = field(default_factory=list)       # nets to reroute, in the order of their groups
    limits: dict = field(default_factory=dict)       # net past a limit at the start to why it is chosen
    past: dict = field(default_factory=dict)         # such a net to its worst share past the limit


@dataclass
class Cause:
    """Why the room step took a net out: the report's text, a short kind and
    the neighbour that the net pushed past a limit, if that was it."""
    text: str
    kind: str
    neighbour: str = None


@dataclass
class Outcome:
    """What the room step kept, and why it took nets out."""
    kept: list = field(default_factory=list)
    removed: dict = field(default_factory=dict)      # net to reason
    causes: dict = field(default_factory=dict)       # net to its Cause
    rounds: list = field(default_factory=list)       # one line a round
    measured: object = None                          # timing.Measured of the kept routing
    result: object = None                            # reroute.RouteResult of the kept routing
    rule: object = None
    nets: dict = field(default_factory=dict)         # net to its report row
    groups: list = field(default_factory=list)       # nets of each finished route of the kept round, in order
    routed: set = field(default_factory=set)         # nets that a finished route rerouted, any round
    routes: int = 0                                  # router calls, finished or not
    route_seconds: float = 0.0

    def take_out(self, net, text, kind, neighbour=None):
        self.removed[net] = text
        self.causes[net] = Cause(text, kind, neighbour)


def planned_tiles(selector, every=False):
    """Every open drop tile whose drop lies largely in its rails and stacks,
    or with every, each open drop tile, by supply net, in a fixed order."""
    found = []
    for spot in sorted((s for s in selector.hotspots if s.kind == "drop"), key=lambda s: s.id):
        network = selector.networks[spot.net]
        for key in sorted(spot.open_tiles):
            tile = spot.open_tiles[key]
            if every:
                found.append((spot.net, tile))
                continue
            if not tile.shares:
                selector._tile_causes(network, tile)
            below = tile.shares.get("rail", 0.0) + tile.shares.get("stack", 0.0)
            if below >= SECOND_CAUSE_SHARE * max(tile.drop, 1e-12):
                found.append((spot.net, tile))
    return found


def stack_pads(candidate, tech):
    """Pads on the metals between a pattern strap and the rails it crosses."""
    rails = getattr(candidate, "rails", None) or []
    wires = [shape for shape in candidate.shapes if isinstance(shape, Wire)]
    if not rails or not wires:
        return []
    wire = wires[0]
    half = int(round(STACK_PAD_UM * tech.dbu))
    x = (wire.x1 + wire.x2) // 2
    layers = list(tech.routing)
    top = layers.index(wire.layer) if wire.layer in layers else 0
    return [Wire(candidate.net, layer, x - half, y - half, x + half, y + half)
            for y in rails for layer in layers[1:top]]


def pattern_shapes(selector, tiles):
    """The dense pattern over every planned tile, each piece once, with the
    pads of its stacks."""
    unique = {}
    regions = []
    core = selector.frame.core
    for net, tile in tiles:
        for candidate in selector._pattern(net, [tile]):
            unique.setdefault(_signature(candidate), candidate)
        box = _grow(selector.frame.rect(tile.key), int(selector.frame.pitch * PATTERN_MARGIN))
        regions.append((max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])))
    shapes = []
    for key in sorted(unique):
        candidate = unique[key]
        shapes += list(candidate.shapes) + stack_pads(candidate, selector.tech)
    return shapes, regions


def coupling_caps(parasitics, net):
    """Coupling capacitance of a net in its SPEF section (pF, the file's unit)."""
    body = parasitics.section(net)
    if body is None or "*CAP" not in body:
        return 0.0
    start = body.index("*CAP")
    end = body.index("*RES") if "*RES" in body else body.index("*END")
    total = 0.0
    for line in body[start:end].splitlines()[1:]:
        fields = line.split()
        if len(fields) == 4:
            total += float(fields[3])
    return total


def _rows_of(table, check):
    return [row for row in table.get("paths", []) if row[0] == check]


def clock_caps(guard, shapes):
    """The admission estimate's added load on the clock nets alone, from an
    index of the clock nets' own wires, which is far quicker over a large
    pattern than the index of every net."""
    dump = getattr(guard, "dump", None)
    if dump is None:
        caps, _ = guard._coupling().estimate(shapes)
        return {net: cap for net, cap in caps.items() if net in guard.clock_nets}
    rects, owners = {}, {}
    for layer, names in (getattr(dump, "shape_owners", None) or {}).items():
        keep = [i for i, owner in enumerate(names) if timer_name(owner) in guard.clock_nets]
        if keep:
            rects[layer] = np.asarray(dump.shapes[layer])[keep]
            owners[layer] = [names[i] for i in keep]
    clocks = SimpleNamespace(shapes=rects, shape_owners=owners, dbu=dump.dbu)
    caps, _ = timing.Coupling(guard.rules, clocks, guard._coupling().routing).estimate(shapes)
    return caps


def _trials(guard, caps, check):
    """(view, endpoint indices, slack now, slack after) of every view of a
    check that the load reaches."""
    effects = guard.ledger.effects(caps)
    for view in guard.ledger.views:
        if view.check != check:
            continue
        trial = guard.ledger._trial(view, effects.get(view.corner, {}))
        if trial is not None:
            yield view, trial[0], trial[1], trial[2]


def protect(guard, shapes, held, caps=None):
    """Price the whole pattern's shapes by the admission estimate, or take
    the given caps, and find the setup endpoints that it would take below
    their floors, with the data nets of their paths. Returns (charge by
    endpoint, nets by endpoint, the estimate)."""
    if caps is None:
        caps, _ = guard._coupling().estimate(shapes)
    charge = {}
    nets = defaultdict(set)
    clocks = guard.clock_nets | guard.dont_touch | set(held)
    for view, indices, now, after in _trials(guard, caps, "setup"):
        below = view.passing[indices] & (after < view.floor[indices] - timing.TOLERANCE_NS)
        protected = {view.endpoints[i]: float(now[j] - after[j])
                     for j, i in enumerate(indices) if below[j]}
        for name, value in protected.items():
            charge[(view.mode, view.corner, name)] = value
        table = guard.start[(view.mode, view.corner)]
        for _, endpoint, _, data, _ in _rows_of(table, "setup"):
            if endpoint in protected:
                for net in data:
                    if net.startswith(timing.MEAN_TOKEN) or net in clocks:
                        continue
                    nets[net].add((view.mode, view.corner, endpoint))
    return charge, nets, caps


def hold_reach(guard, net_names):
    """For each named net, the hold endpoints of every timed corner whose
    tracked paths have it on their data side."""
    reach = defaultdict(set)
    for (mode, corner), table in sorted(guard.start.items()):
        if (mode, corner, "hold") not in guard.floors:
            continue
        for _, endpoint, _, data, _ in _rows_of(table, "hold"):
            for net in data:
                if net in net_names:
                    reach[net].add((mode, corner, endpoint))
    return reach


def hold_margin(guard, key, endpoint):
    """Start slack less floor of a hold endpoint, or infinity if it has none."""
    names, slack, floor = guard.floors[(key[0], key[1], "hold")]
    index = getattr(guard, "_hold_index", {}).get(key)
    if index is None:
        index = {name: i for i, name in enumerate(names)}
        guard.__dict__.setdefault("_hold_index", {})[key] = index
    i = index.get(endpoint)
    if i is None or not math.isfinite(slack[i]) or not math.isfinite(floor[i]):
        return math.inf
    return float(slack[i] - floor[i])


def speedups(guard, net_names, corner="fast"):
    """Largest speed-up a reroute can give each net at a corner: its whole
    coupling capacitance gone, at its delay slope."""
    table = guard.ledger.nets.get(corner, {})
    parasitics = guard.parasitics.get(corner)
    scale = timing.CAP_SCALE.get(corner, 1.0)
    found = {}
    for net in net_names:
        entry = table.get(net)
        if entry is None or parasitics is None:
            found[net] = math.inf
            continue
        found[net] = entry.delay * coupling_caps(parasitics, net) * scale
    return found


def hold_charges(guard, caps):
    """What the given load takes from each hold endpoint, by (mode, corner,
    endpoint), where it takes anything."""
    found = {}
    for view, indices, now, after in _trials(guard, caps, "hold"):
        for j, i in enumerate(indices):
            if now[j] - after[j] > 0:
                found[(view.mode, view.corner, view.endpoints[i])] = float(now[j] - after[j])
    return found


def net_wires(routing, names, vias=True):
    """Rectangles of each named net's wires and patches, and with vias its
    vias too, by layer, keyed by the timer's spelling of the net's name."""
    found = {}
    for net, rows in routing.rows.items():
        name = timer_name(net)
        if name not in names:
            continue
        layers = found.setdefault(name, {})
        for row in rows:
            if row[0] in "SR":
                layers.setdefault(row[1], []).append(row[2:6])
            elif row[0] == "V" and vias:
                for layer, rect in routing.vias.get(row[1], []):
                    x, y = row[2], row[3]
                    layers.setdefault(layer, []).append((rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
    return found


def crosses(wires, regions):
    for rects in wires.values():
        for rect in rects:
            for region in regions:
                if rect[0] <= region[2] and region[0] <= rect[2] and rect[1] <= region[3] and region[1] <= rect[3]:
                    return True
    return False


def limit_nets(guard):
    """Nets past a slew or capacitance limit at the start, in any mode and
    corner, each with its worst share past the limit and the words for it."""
    found = {}
    for (mode, corner), table in sorted(_start_nets(guard).items()):
        for net, row in sorted(table.get("nets", {}).items()):
            for value_at, margin_at, what, unit in ((3, 4, "capacitance", "fF"), (5, 6, "slew", "ps")):
                margin = row[margin_at]
                if not math.isfinite(margin) or margin >= 0:
                    continue
                limit = row[value_at] + margin
                share = -margin / limit if limit > 0 else math.inf
                if net not in found or share > found[net][0]:
                    found[net] = (share, f"its {what} is {-margin * 1e3:.3f} {unit} past its limit in "
                                         f"{mode}/{corner} at the start ({share * 100:.2f}% of the limit)")
    return found


def plan(selector, guard, routing, held, most, log):
    """The protected endpoints of the whole planned pattern, and the data nets
    of their paths that cross a planned tile and may be rerouted. The clock
    load is priced over every hot tile, and an endpoint that it alone takes
    below its floor has its data nets rerouted wherever they run. Nets past a
    limit at the start join them wherever they run."""
    found = Plan()
    tiles = planned_tiles(selector)
    found.tiles = [(net, tile.key) for net, tile in tiles]
    caps = {}
    if tiles:
        shapes, found.regions = pattern_shapes(selector, tiles)
        found.shapes = len(shapes)
        estimate, _ = guard._coupling().estimate(shapes)
        caps = {net: cap for net, cap in estimate.items() if net not in guard.clock_nets}
    else:
        log("room: no tile has a rail or stack cause")

    # A clock net's added delay reaches an endpoint wherever the metal lies,
    # so slack gained on the endpoint's data nets pays for it anywhere
    clock = {}
    every = planned_tiles(selector, every=True) if guard.clock_nets else []
    if every:
        shapes, _ = pattern_shapes(selector, every)
        found.priced = [(net, tile.key) for net, tile in every]
        found.shapes += len(shapes)
        clock = clock_caps(guard, shapes)
        for net, cap in clock.items():
            caps[net] = caps.get(net, 0.0) + cap
    found.charge, nets, _ = protect(guard, [], held, caps=caps)
    clocked = set()
    if clock:
        alone, clock_nets, _ = protect(guard, [], held, caps=clock)
        clocked = {net for net, keys in clock_nets.items() if keys & set(alone)}
        log(f"room: the pattern over all {len(every)} hot tiles, {len(shapes)} shapes, would take "
            f"{len(alone)} setup endpoints below their floors through the clock nets alone")
    limits = limit_nets(guard)
    if not nets and not limits:
        log("room: nothing is protected and no net is past a limit at the start")
        return found

    found.nets = dict(nets)
    candidates = set(nets) | set(limits)
    wires = net_wires(routing, candidates)
    kinds = {timer_name(net): kind for net, kind in routing.types.items()}
    barred = guard.clock_nets | guard.dont_touch | {timer_name(net) for net in held}
    reach = hold_reach(guard, candidates)
    held_back = hold_charges(guard, clock) if clock else {}
    speed = {"fast": speedups(guard, candidates)}
    found.speedup = speed["fast"]
    for net in sorted(candidates):
        if net in barred:
            found.left[net] = "it is a clock or dont-touch net"
            continue
        if net not in nets and kinds.get(net, "SIGNAL") != "SIGNAL":
            found.left[net] = f"it is a {kinds[net].lower()} net, not a plain signal net"
            continue
        if net not in wires:
            found.left[net] = "it has no routing of its own in the start"
            continue
        if net not in limits and net not in clocked and not crosses(wires[net], found.regions):
            found.left[net] = "it crosses no planned tile"
            continue

        # Every hold endpoint reached is checked after the route, and those
        # of the fast corner are weighed now, less the hold room that the
        # clock load will take later
        found.hold[net] = sorted(reach.get(net, ()))
        short = []
        for mode, corner, endpoint in found.hold[net]:
            if corner != "fast":
                continue
            margin = hold_margin(guard, (mode, corner), endpoint) - held_back.get((mode, corner, endpoint), 0.0)
            if margin < speed[corner][net]:
                short.append(((mode, corner), endpoint, margin, speed[corner][net]))
        if short:
            key, endpoint, margin, gain = min(short, key=lambda row: row[2] - row[3])
            found.left[net] = (f"{HOLD_REASON} ({endpoint} in {key[0]}/{key[1]}/hold has {margin * 1e3:.2f} ps "
                               f"against {gain * 1e3:.2f} ps)")
            continue
        found.chosen.append(net)
        if net in limits:
            found.past[net], found.limits[net] = limits[net]

    # Nets past a limit go first, worst first, so that every later group
    # keeps the room rule's distance from them
    weight = {net: sum(found.charge.get(key, 0.0) for key in nets.get(net, ())) for net in found.chosen}
    found.chosen.sort(key=lambda net: (0, -found.past[net], net) if net in found.limits else (1, -weight[net], net))
    for net in found.chosen[most:]:
        found.left[net] = f"more than {most} nets would be rerouted"
        found.limits.pop(net, None)
        found.past.pop(net, None)
    found.chosen = found.chosen[:most]
    for net in sorted(limits):
        if net in found.limits:
            log(f"room: {net} is chosen, since {found.limits[net]}")
        elif net in found.left:
            log(f"room: {net} is past a limit at the start but left out, since {found.left[net]}")
    views = defaultdict(int)
    for mode, corner, _ in found.charge:
        views[f"{mode}/{corner}"] += 1
    log(f"room: pattern over {len(tiles)} tiles of a rail or stack cause and clock load over {len(every)}, "
        f"{found.shapes} shapes priced; {len(found.charge)} setup endpoints protected ("
        + ", ".join(f"{count} in {name}" for name, count in sorted(views.items()))
        + f"), {len(nets)} data nets and {len(limits)} nets past a limit at the start, {len(found.chosen)} "
        f"to reroute, {len(found.left)} left out")
    return found


def min_spacing(layer):
    """A layer's minimum spacing (dbu): its plain rule, or the first entry of
    its spacing table, which is for the narrowest wires."""
    if layer.plain_spacing:
        return layer.plain_spacing
    if layer.spacing_rows and layer.spacing_rows[0][1]:
        return min(layer.spacing_rows[0][1])
    return 0


def room_rule(tech, nets, factor):
    spacing = tuple((name, round(factor * min_spacing(tech.layers[name]) / tech.dbu, 4))
                    for name in ROOM_LAYERS if name in tech.layers)
    if not spacing or any(value <= 0 for _, value in spacing):
        raise RuntimeError(f"the technology gives no minimum spacing on {', '.join(ROOM_LAYERS)}, "
                           "so the room rule cannot be set")
    return reroute.RoomRule(tuple(sorted(nets)), spacing)


def _slacks(tables, key, check):
    names, setup, hold = tables[key]["endpoints"]
    values = setup if check == "setup" else hold
    return {name: float(value) for name, value in zip(names, values)}


def judge(plan, guard, tables, nets, routing=None, moved=(), start_routing=None, notes=None):
    """Nets of the room route to take out, each with its Cause. A protected
    net stays when every protected endpoint of its paths kept its start slack
    and one gained. A net past a limit at the start stays when none of its
    slew and capacitance margins fell and each one past its limit gained.
    Either stays only while every hold endpoint it reaches kept its floor,
    every view stayed within its allowance of the start, and no net went
    newly past a limit. Lines for the log go to notes."""
    failing = {}
    slacks = {}

    def slack(mode, corner, check, endpoint):
        key = (mode, corner, check)
        if key not in slacks:
            slacks[key] = _slacks(tables, (mode, corner), check)
        return slacks[key].get(endpoint)

    start = {}
    for (mode, corner, check), (names, values, floors) in guard.floors.items():
        start[(mode, corner, check)] = {name: (float(v), float(f)) for name, v, f in zip(names, values, floors)}

    for net in sorted(nets):
        keys = plan.nets.get(net, ())
        if keys or net not in plan.limits:
            lost, gained = None, False
            for mode, corner, endpoint in sorted(keys):
                before = start[(mode, corner, "setup")].get(endpoint, (None, None))[0]
                after = slack(mode, corner, "setup", endpoint)
                if before is None or after is None or not math.isfinite(after):
                    continue
                if after < before - GAIN_TOLERANCE_NS:
                    lost = lost or (f"protected endpoint {endpoint} in {mode}/{corner}/setup went from "
                                    f"{before:.6f} to {after:.6f} ns")
                elif after > before + GAIN_TOLERANCE_NS:
                    gained = True
            if lost:
                failing[net] = Cause(lost, "lost_slack")
                continue
            if not gained:
                failing[net] = Cause("no protected endpoint of its paths gained", "no_gain")
                continue
        if net in plan.limits:
            cause = margin_change(guard, tables, net)
            if cause is not None:
                failing[net] = cause
                continue
        for mode, corner, endpoint in plan.hold.get(net, ()):
            for view_corner in ("fast", "slow"):
                before, floor = start.get((mode, view_corner, "hold"), {}).get(endpoint, (None, None))
                after = slack(mode, view_corner, "hold", endpoint)
                if floor is None or after is None or not math.isfinite(floor):
                    continue
                if after < floor - timing.TOLERANCE_NS:
                    failing[net] = Cause(f"hold endpoint {endpoint} in {mode}/{view_corner}/hold reached "
                                         f"{after:.6f} ns, below its floor {floor:.6f} ns", "lost_slack")
                    break
            if net in failing:
                break

    # Views against the start, and nets newly past a limit
    outside = []
    for (mode, corner, check), names, before, after, change in guard._changes(
            {key: table for key, table in tables.items() if key[1] in guard.timed}, missing_ok=True):
        if not change.held:
            outside.append(((mode, corner, check), names, before, after, change))
    rows = defaultdict(set)
    for source in (guard.start, tables):
        for key, table in source.items():
            for check, endpoint, _, data, capture in table.get("paths", []):
                rows[(key[0], key[1], check, endpoint)].update(
                    net for net in list(data) + list(capture) if not net.startswith(timing.MEAN_TOKEN))
    for (mode, corner, check), names, before, after, change in outside:
        on_path = set()
        for i in timing.losers(before, after, change, timing.LOSERS_PER_VIEW):
            on_path |= rows.get((mode, corner, check, names[i]), set())
        blamed = _blame(routing, on_path, set(nets), moved) if on_path else set()
        for net in sorted(blamed or nets):
            failing.setdefault(net, Cause(f"{change.words()}, and the net lies on or beside a path that lost"
                                          if blamed else f"{change.words()}, and no path that lost names a cause",
                                          "lost_slack"))

    # A neighbour past a limit takes out the one net whose new wires run
    # longest beside it, and only when none can be named every net near it
    for key, name, what in guard._past_nets(tables):
        where = f"{key[0]}/{key[1]}"
        if name in nets:
            failing.setdefault(name, Cause(f"it went past its {what} limit in {where}", "own_limit"))
            continue
        pusher = None
        if routing is not None and start_routing is not None:
            pusher = _pusher(routing, start_routing, name, set(nets))
        if pusher is not None:
            net, length = pusher
            failing.setdefault(net, Cause(f"net {name} went past its {what} limit in {where}, and the net's new "
                                          f"wires run {length:.1f} um beside it", "neighbour_limit", name))
            continue
        near = _blame(routing, {name}, set(nets), moved) if routing is not None else set()
        if notes is not None:
            notes.append(f"no single rerouted net can be named for {name}, which went past its {what} limit "
                         f"in {where}, so the {len(near or nets)} rerouted nets beside it or near a net moved "
                         f"unasked are taken out")
        for net in sorted(near or nets):
            failing.setdefault(net, Cause(f"net {name} beside it went past its {what} limit in {where}",
                                          "neighbour_limit", name))
    return failing


# The start's net rows at every corner, the typical one's limits included,
# as the guard reads them; stand-in guards of the tests carry only the tables
_start_nets = timing.Guard._start_nets


def margin_change(guard, tables, net):
    """The Cause to take out a net past a limit at the start, or None when
    none of its slew and capacitance margins fell in any view and each margin
    past its limit gained."""
    starts = _start_nets(guard)
    gained = False
    for key in sorted(tables):
        row = tables[key].get("nets", {}).get(net)
        before = starts.get(key, {}).get("nets", {}).get(net)
        if row is None or before is None:
            continue
        where = f"{key[0]}/{key[1]}"
        for at, what, unit in ((4, "capacitance", "fF"), (6, "slew", "ps")):
            old, new = before[at] * 1e3, row[at] * 1e3
            if row[at] < before[at] - timing.TOLERANCE_NS:
                return Cause(f"its {what} margin in {where} fell from {old:.3f} to {new:.3f} {unit}", "lost_margin")
            if before[at] < 0:
                if row[at] <= before[at] + timing.TOLERANCE_NS:
                    return Cause(f"its {what} margin in {where} did not gain ({old:.3f} to {new:.3f} {unit})",
                                 "no_gain")
                gained = True
    if not gained:
        return Cause("the route's timing reports none of its margins past a limit", "no_gain")
    return None


def _new_wires(routing, start_routing, names):
    """Wires and patches of each named net that the start does not have, by
    layer, keyed by the timer's spelling."""
    before = {timer_name(net): rows for net, rows in start_routing.rows.items() if timer_name(net) in names}
    found = {}
    for net, rows in routing.rows.items():
        name = timer_name(net)
        if name not in names:
            continue
        for row in (rows - before.get(name, Counter())).elements():
            if row[0] in "SR":
                found.setdefault(name, {}).setdefault(row[1], []).append(row[2:6])
    return _arrays(found)


def _run_beside(first, second, grow):
    """Length (dbu) over which rectangles of one set run within grow of the
    other's, summed over every pair."""
    if second is None or not len(first) or not len(second):
        return 0
    a = first[:, None, :]
    b = second[None, :, :]
    along_x = np.minimum(a[..., 2], b[..., 2]) - np.maximum(a[..., 0], b[..., 0])
    along_y = np.minimum(a[..., 3], b[..., 3]) - np.maximum(a[..., 1], b[..., 1])
    near = (along_x >= -grow) & (along_y >= -grow)
    return int(np.maximum(np.maximum(along_x, along_y), 0)[near].sum())


def _pusher(routing, start_routing, neighbour, nets):
    """The rerouted net whose new wires run longest beside a neighbour's
    wires on their own layer, with that length (um). None when no new wire
    comes within reach, or when two nets run alike."""
    from .fix import BESIDE_UM

    theirs = _arrays(net_wires(routing, {neighbour}, vias=False)).get(neighbour)
    if not theirs:
        return None
    grow = round(BESIDE_UM * routing.dbu)
    runs = {}
    for net, layers in _new_wires(routing, start_routing, nets).items():
        length = sum(_run_beside(rects, theirs.get(layer), grow) for layer, rects in layers.items())
        if length > 0:
            runs[net] = length
    ranked = sorted(runs.items(), key=lambda item: (-item[1], item[0]))
    if not ranked or (len(ranked) > 1 and ranked[1][1] == ranked[0][1]):
        return None
    return ranked[0][0], ranked[0][1] / routing.dbu


def gain_counts(plan, guard, tables, nets):
    """(gained, lost, unchanged, largest gain, largest loss) over the
    protected endpoints of the rerouted nets."""
    keys = set().union(*(plan.nets.get(net, set()) for net in nets)) if nets else set()
    counts = [0, 0, 0, 0.0, 0.0]
    for mode, corner, endpoint in keys:
        before = _start_slack(guard, mode, corner, endpoint)
        after = _slacks(tables, (mode, corner), "setup").get(endpoint)
        if before is None or after is None:
            continue
        delta = after - before
        if delta > GAIN_TOLERANCE_NS:
            counts[0] += 1
            counts[3] = max(counts[3], delta)
        elif delta < -GAIN_TOLERANCE_NS:
            counts[1] += 1
            counts[4] = max(counts[4], -delta)
        else:
            counts[2] += 1
    return tuple(counts)


def _start_slack(guard, mode, corner, endpoint):
    cache = guard.__dict__.setdefault("_setup_index", {})
    if (mode, corner) not in cache:
        names, values, _ = guard.floors[(mode, corner, "setup")]
        cache[(mode, corner)] = {name: float(value) for name, value in zip(names, values)}
    return cache[(mode, corner)].get(endpoint)


def _arrays(wires):
    return {net: {layer: np.array(rects, dtype=np.int64).reshape(-1, 4) for layer, rects in layers.items()}
            for net, layers in wires.items()}


def _blame(routing, on_path, nets, moved):
    """Rerouted nets to blame for a loss on the given path nets: those on the
    paths, those that run beside them, and those near a net that the router
    moved unasked on or beside them."""
    from .fix import BESIDE_UM, BLAME_MARGIN_UM, coupled, within

    found = set(on_path) & nets
    if routing is None:
        return found
    wires = _arrays(net_wires(routing, on_path | nets | set(moved)))
    grow = round(BESIDE_UM * routing.dbu)
    margin = round(BLAME_MARGIN_UM * routing.dbu)
    paths = [wires[net] for net in sorted(on_path) if net in wires]
    for net in sorted(nets - found):
        if net in wires and any(coupled(wires[net], path, grow) for path in paths):
            found.add(net)
    for other in sorted(set(moved) - nets):
        if other not in wires or not (other in on_path or any(coupled(wires[other], path, grow) for path in paths)):
            continue
        flat = np.concatenate(list(wires[other].values()))
        for net in sorted(nets - found):
            if net in wires and within(np.concatenate(list(wires[net].values())), flat, margin):
                found.add(net)
    return found


def signal_nets(routing):
    """Every net of a routing file, by the timer's spelling."""
    return {timer_name(net) for net in routing.rows}


def _plain_rows(routing, nets):
    return {timer_name(net): rows for net, rows in routing.rows.items() if timer_name(net) in nets}


def routing_digest(routing, nets):
    """Hash of the named nets' routing rows, to match a replayed room route."""
    digest = hashlib.sha256()
    found = _plain_rows(routing, set(nets))
    for net in sorted(nets):
        for row in sorted(found.get(net, {}).elements()):
            digest.update(("\t".join(str(value) for value in (net, *row)) + "\n").encode())
    return digest.hexdigest()


def lengths(routing, nets):
    """Wire length of each net (um), its segments' long sides summed."""
    found = {}
    rows = _plain_rows(routing, set(nets))
    for net in nets:
        total = 0
        for row, count in rows.get(net, {}).items():
            if row[0] == "S":
                total += count * max(row[4] - row[2], row[5] - row[3])
        found[net] = total / routing.dbu
    return found


def _worst(tables, keys):
    worst = {}
    for mode, corner, endpoint in keys:
        value = _slacks(tables, (mode, corner), "setup").get(endpoint)
        if value is not None:
            name = f"{mode}/{corner}"
            worst[name] = min(worst.get(name, math.inf), value)
    return worst


def loads(tables, net):
    """Largest load of a net over the timed views (pF)."""
    values = [table["nets"][net][3] for table in tables.values() if net in table.get("nets", {})]
    values = [value for value in values if math.isfinite(value)]
    return max(values) if values else None


def report_rows(plan, guard, start_routing, routing, tables, nets):
    """The report's row of each rerouted net: length, load and worst slack
    of its protected endpoints in each view, at the start and after."""
    before = lengths(start_routing, nets)
    after = lengths(routing, nets)
    rows = {}
    for net in sorted(nets):
        keys = plan.nets.get(net, ())
        old, new = _worst(guard.start, keys), _worst(tables, keys)
        start_load, load = loads(guard.start, net), loads(tables, net)
        rows[net] = {
            "length_um": [round(before.get(net, 0.0), 2), round(after.get(net, 0.0), 2)],
            "load_ff": [None if start_load is None else round(start_load * 1e3, 3),
                        None if load is None else round(load * 1e3, 3)],
            "worst_slack_ns": {name: [round(old[name], 6), round(new.get(name, math.nan), 6)] for name in sorted(old)},
            "protected_endpoints": len(keys),
        }
        if net in plan.limits:
            rows[net]["limit_margin"] = limit_margins(guard, tables, net)
    return rows


def limit_margins(guard, tables, net):
    """Each margin of a net that is past its limit at the start, by view and
    kind, at the start and after (fF or ps)."""
    found = {}
    for key, table in sorted(_start_nets(guard).items()):
        before = table.get("nets", {}).get(net)
        after = tables.get(key, {}).get("nets", {}).get(net)
        if before is None:
            continue
        for at, what in ((4, "capacitance_ff"), (6, "slew_ps")):
            if before[at] < 0:
                found[f"{key[0]}/{key[1]}/{what}"] = [round(before[at] * 1e3, 3),
                                                      None if after is None else round(after[at] * 1e3, 3)]
    return found


def step(plan, guard, router, start_odb, work, tech, names, factor, rounds, log, group_nets=None):
    """Reroute the chosen nets with the room rule in groups of group_nets
    (all at once without it), each group on the database that the groups
    before it left, time the whole result against the start, and take out
    the nets that fail until the rest pass or the rounds are spent. Nothing
    is credited before it is measured. names maps the timer's spelling of a
    net to the database's."""
    outcome = Outcome()
    nets = list(plan.chosen)
    start_routing = router.start_routing()
    work.mkdir(parents=True, exist_ok=True)
    for number in range(1, rounds + 1):
        if not nets:
            break
        groups, result = route_groups(router, start_odb, work, number, nets, group_nets or len(nets), tech, names,
                                      factor, outcome, log)
        nets = [net for net in nets if net not in outcome.removed]
        if result is None:
            outcome.rounds.append(f"round {number}: no group of {len(plan.chosen)} nets finished its route")
            log(f"room {number}: {outcome.rounds[-1]}")
            continue

        routing = reroute.read_routing(result.folder / "routing.tsv")
        measured = guard.measure(result.odb, f"room-{number}")
        notes = []
        failing = judge(plan, guard, measured.tables, nets, routing, {timer_name(net) for net in result.moved},
                        start_routing, notes)
        gains = gain_counts(plan, guard, measured.tables, nets)
        log(f"room {number}: protected endpoints gained {gains[0]}, lost {gains[1]}, unchanged {gains[2]}; "
            f"largest gain {gains[3] * 1e3:.2f} ps, largest loss {gains[4] * 1e3:.2f} ps")
        for note in notes:
            log(f"room {number}: {note}")

        # A net that the router left where it was gained nothing, and its
        # wires are the start's, so it leaves the step without costing the round
        unchanged = {timer_name(net) for net in result.unchanged} & set(nets)
        for net in sorted(unchanged):
            outcome.take_out(net, "the router left it as it was", "unchanged")
            failing.pop(net, None)
        outcome.rounds.append(f"round {number}: {len(nets)} nets rerouted, {len(result.moved)} moved unasked, "
                              f"{len(failing)} fail, route {result.route_seconds:.0f} s, "
                              f"timing {measured.seconds:.0f} s")
        log(f"room {number}: {outcome.rounds[-1]}")
        for net, cause in sorted(failing.items())[:20]:
            log(f"room {number}: {net} taken out, since {cause.text}")
        if not failing:
            nets = [net for net in nets if net not in unchanged]
            outcome.kept = list(nets)
            outcome.groups = groups
            outcome.measured, outcome.result = measured, result
            outcome.nets = report_rows(plan, guard, start_routing, routing, measured.tables, nets)
            return outcome
        measured.close()
        for net, cause in failing.items():
            outcome.take_out(net, cause.text, cause.kind, cause.neighbour)
        nets = [net for net in nets if net not in failing and net not in unchanged]
    for net in nets:
        if net not in outcome.removed:
            outcome.take_out(net, f"the room step's {rounds} rounds were spent", "rounds_spent")
    return outcome


def route_groups(router, start_odb, work, number, nets, size, tech, names, factor, outcome, log):
    """One round's routes: the nets in groups of size, in order, each group
    on the database that the finished groups before it left. A group that
    leaves markers goes back to that database, the nets its markers name are
    taken out and the rest are routed once more, and a group that fails
    again, or whose markers name none of its nets, is taken out whole.
    Returns the nets of each finished route and the RouteResult of the whole
    round, or None when no route finished."""
    base = Path(start_odb)
    finished = []
    for index, start in enumerate(range(0, len(nets), size), 1):
        group = list(nets[start:start + size])
        for attempt in (1, 2):
            rule = room_rule(tech, [names.get(net, net) for net in group], factor)
            odb = work / f"room-{number}-{index}-{attempt}.odb"
            started = time.monotonic()
            outcome.routes += 1
            try:
                result = router.route(base, {0: [names.get(net, net) for net in group]}, odb, room=rule)
            except reroute.RouteUnfinished as failure:
                outcome.route_seconds += time.monotonic() - started
                named = sorted({timer_name(net) for net in failure.nets} & set(group))
                where = f"room {number}: group {index} of {len(group)} nets"
                if attempt == 1 and named:
                    for net in named:
                        outcome.take_out(net, f"a marker of its group's route named it ({failure.reason})", "marker")
                    group = [net for net in group if net not in named]
                    log(f"{where} did not finish ({failure.reason}); {len(named)} nets named by its markers "
                        f"taken out, {len(group)} to route again")
                    if group:
                        continue
                    break

                # A second route of the same nets on the same database would
                # repeat the first, so a group whose markers name none of its
                # nets goes at once
                why = "twice" if attempt == 2 else "and its markers name none of its nets"
                for net in group:
                    outcome.take_out(net, f"its group's route did not finish {why} ({failure.reason})",
                                     "unfinished_group")
                log(f"{where} did not finish {why} ({failure.reason}); the group is taken out")
                break
            except reroute.RouteFailed as failure:
                raise RuntimeError(f"the room route of group {index} did not run to its end, so the nets it "
                                   f"keeps would depend on the machine: {failure.reason}") from None
            outcome.route_seconds += time.monotonic() - started
            outcome.rule = rule
            outcome.routed.update(group)
            finished.append((group, result))
            base = result.odb
            break
    if not finished:
        return [], None
    return [group for group, _ in finished], merged(finished)


def merged(finished):
    """The RouteResult of a chain of routes, each on the last one's database,
    as one route from the start: the last database and routing file, every
    route's nets, the nets moved unasked by the end, and those that their own
    route left as they were and no later route moved."""
    last = finished[-1][1]
    rerouted, unchanged = {}, set()
    for index, (_, result) in enumerate(finished):
        rerouted.update(result.rerouted)
        later = set().union(*(set(other.moved) for _, other in finished[index + 1:]))
        unchanged |= set(result.unchanged) - later
    return reroute.RouteResult(
        odb=last.odb, rerouted=dict(sorted(rerouted.items())),
        moved=sorted(net for net in last.moved if net not in rerouted), markers=0,
        seconds=sum(result.seconds for _, result in finished),
        route_seconds=sum(result.route_seconds for _, result in finished), folder=last.folder,
        unchanged=sorted(unchanged))


def update_dump(dump, routing, nets):
    """Put the routing of the named nets (database spelling) into the grid
    dump's signal shapes in place of their start wires, so that the track
    maps and the coupling estimate see where the room route put them."""
    plain = {timer_name(net): net for net in nets}
    wires = net_wires(routing, set(plain))
    changed = 0
    for layer in sorted(set(dump.shapes) | {layer for layers in wires.values() for layer in layers}):
        rects = np.asarray(dump.shapes.get(layer, np.zeros((0, 4), dtype=np.int64))).reshape(-1, 4)
        owners = list(dump.shape_owners.get(layer, []))
        keep = [i for i, owner in enumerate(owners) if timer_name(owner) not in plain]
        added = [(plain[net], rect) for net in sorted(wires) for rect in wires[net].get(layer, [])]
        if len(keep) == len(owners) and not added:
            continue
        new = rects[keep] if keep else np.zeros((0, 4), dtype=np.int64)
        if added:
            new = np.concatenate([new, np.array([rect for _, rect in added], dtype=np.int64).reshape(-1, 4)])
        dump.shapes[layer] = new
        dump.shape_owners[layer] = [owners[i] for i in keep] + [owner for owner, _ in added]
        changed += len(owners) - len(keep) + len(added)
    return changed
