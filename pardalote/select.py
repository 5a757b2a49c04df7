"""Candidate ranking and worst-first selection with fresh solves."""

import copy
import heapq
import time
from dataclasses import dataclass, field

import numpy as np
from scipy.spatial import cKDTree

from pardalote import hotspots
from pardalote import solve as solver
from pardalote.names import timer_name
from pardalote.shapes import Candidate, Via, Wire
from pardalote.tracks import SIGNALS

# Candidates taken for one hot spot before the network is solved again
BATCH = 3

# Stack sites along a strap that runs on a rail (um)
RAIL_STACK_STEP_UM = 4.8

# Two lane pieces of one net on one band may share a crossing strap but
# no more (um)
LANE_OVERLAP_UM = 10.0

# A hot spot that spreads over much of the core takes one more candidate a
# batch for every so many open tiles, up to the wide limit, since one strap
# a solve cannot cover a die-wide excess in the pass time
TILES_PER_CANDIDATE = 12
BATCH_WIDE = 24

# Straps whose stacks are built in one batch; each stack search costs about
# as much as ranking every candidate
BUILD_LIMIT = 3 * BATCH

# Stop a batch once its predicted gain is this many times the hot spot's excess,
# because first-order gains of parallel straps overlap.
BATCH_GAIN_FACTOR = 1.5

# A batch that lowers its hot spot's worst drop by less than the first share
# of the excess is taken back. One that gains less than the second counts as
# a stall, and a hot spot is given up after this many stalls in a row.
UNDO_SHARE = 0.005
STALL_SHARE = 0.02
STALL_LIMIT = 4

# Tiles of a hot spot whose causes are worked in one round, worst first
TILES_PER_ROUND = 2

# Tiles whose rail or stack cause gets the dense pattern in one batch, with
# one solve and one retime for all of them
PATTERN_TILES = 4

# Margin of the dense pattern around its tile, as a share of the tile
PATTERN_MARGIN = 0.25

# A tile moves on to the remedy of its next cause when a batch gave it less
# than this share of the gain predicted for it, unless the batch still took
# the second share of the tile's excess over its target
REMEDY_YIELD = 0.25
REMEDY_KEEP_SHARE = 0.1

# Shortest stretch of an upright pattern strap (um)
PATTERN_MIN_UM = 10.0

# Variants of a strap refused for timing: tracks moved each way, nets of
# its estimate that it is split around, and the variants tried a batch
VARIANT_SHIFTS = (1, -1, 2, -2)
VARIANT_VICTIMS = 3
VARIANT_LIMIT = 24

# A cause's remedy is tried when it holds at least this share of the drop
SECOND_CAUSE_SHARE = 0.25

# Lowest share of its predicted gain that a kind of candidate is credited with
EFFICIENCY_FLOOR = 0.02

# Stack candidates given the exact rank-one gain
EXACT_STACKS = 4

# Nodes farther than this from a via are not taken as its landing (um)
LANDING_REACH_UM = 8.0

# Cost weights: a candidate costs 1, plus its metal and its coupling to signals
METAL_COST_UM2 = 2000.0
COUPLING_COST_UM = 200.0
CLOCK_WEIGHT = 10.0

# A lane piece beside clock wires is dropped when one clear of them gains at
# least this share of its gain
CLOCK_CLEAR_SHARE = 0.9


# Plan-view reach around a new wire, on every layer, within which a net on a
# path that failed a timing check refuses the candidate
AVOID_REACH_UM = 4.0

# A net kept clear from the start, before any check failed, refuses only a
# wire that runs alongside it. Where its metal spans no more than this along
# the new wire, it crosses the wire, and the guard charges that crossing like
# any other load (um)
CROSSING_SPAN_UM = 1.0

# Kept answers of the track maps are dropped within this distance of a claim
# or a release, which covers the spacing of every permitted layer
CACHE_MARGIN_UM = 10.0

# Ids of candidates made here rather than by the track maps
OWN_IDS = 10 ** 6

# A hot spot left for timing or for room is opened again at most this many
# times in a pass, so that it cannot swing between left and open. It keeps
# this many of its refusals that still stand, the earliest, to ask again.
REOPEN_LIMIT = 2
REOPEN_ASKS = 24

# A net within this of a limit that the guard holds is never ripped up, since
# a reroute changes its load. A detour can add a quarter of the net's own load
# (63 fF on 257 fF in one memory controller pass), so the room must also
# cover the shares below
REROUTE_CAP_PF = 0.005
REROUTE_SLEW_NS = 0.02
REROUTE_CAP_SHARE = 0.3
REROUTE_SLEW_SHARE = 0.3


class Network:
    """One supply net: its start grid, the grid with the taken shapes, and
    the solution of that grid."""

    def __init__(self, net, base, solution, tech):
        self.net = net
        self.base = base
        self.tech = tech
        self.grid = base
        self.solution = solution
        self._reset()

    def _reset(self):
        self._classes = None
        self._adjoints = {}
        self._trees = {}
        self._landed = {}
        self.names = hotspots.layer_names(self.grid, self.tech)

    def resolve(self, shapes):
        self.grid = self.base.add(list(shapes)) if shapes else self.base
        self.solution = solver.solve(self.grid)
        self._reset()

    def trial(self, shapes):
        grid = self.base.add(list(shapes)) if shapes else self.base
        return grid, solver.solve(grid)

    def adopt(self, grid, solution):
        self.grid = grid
        self.solution = solution
        self._reset()

    @property
    def classes(self):
        if self._classes is None:
            self._classes = hotspots.EdgeClasses(self.grid, self.tech)
        return self._classes

    def adjoint(self, node):
        if node not in self._adjoints:
            self._adjoints[node] = hotspots.adjoint_vector(solver, self.grid, node)
        return self._adjoints[node]

    def solve_for(self, rhs):
        """G^-1 rhs on the current grid, through the solver's own entry."""
        probe = copy.copy(self.grid)
        probe.load = np.asarray(rhs, dtype=float)
        result = np.nan_to_num(np.asarray(solver.solve(probe).drop, dtype=float))
        fixed = np.asarray(self.grid.fixed)
        if fixed.dtype == bool:
            result[fixed] = 0.0
        elif len(fixed):
            result[fixed.astype(np.int64)] = 0.0
        return result

    def landing(self, layer, x, y):
        """The point (x, y) on a layer of the grid, as the two ends of the
        wire edge under it with weights for linear interpolation, or None."""
        # Straps that differ only in where they stop share most of their
        # vias, so each point is found once per grid
        key = (layer, x, y)
        if key not in self._landed:
            self._landed[key] = self._landing(layer, x, y)
        return self._landed[key]

    def _landing(self, layer, x, y):
        if layer not in self.names:
            return None
        index = self.names.index(layer)
        if index not in self._trees:
            grid = self.grid
            node_layer = np.asarray(grid.layer)
            a, b = np.asarray(grid.edge_a), np.asarray(grid.edge_b)
            wire = np.nonzero((node_layer[a] == index) & (node_layer[b] == index))[0]
            xy = np.asarray(grid.xy, dtype=float)
            ends = (a[wire], b[wire], xy[a[wire]], xy[b[wire]])
            tree = cKDTree((ends[2] + ends[3]) / 2.0) if len(wire) else None
            lone = np.nonzero(node_layer == index)[0]
            lone_tree = cKDTree(xy[lone]) if len(lone) else None
            self._trees[index] = (tree, ends, lone_tree, lone)
        tree, (a, b, pa, pb), lone_tree, lone = self._trees[index]
        reach = LANDING_REACH_UM * self.tech.dbu
        point = np.array([x, y], dtype=float)
        if tree is not None:
            count = min(16, len(a))
            _, near = tree.query(point, k=count)
            near = np.atleast_1d(near)
            span = pb[near] - pa[near]
            length2 = np.maximum((span ** 2).sum(axis=1), 1e-9)
            t = np.clip(((point - pa[near]) * span).sum(axis=1) / length2, 0.0, 1.0)
            distance = np.hypot(*(pa[near] + t[:, None] * span - point).T)
            best = int(np.argmin(distance))
            if distance[best] <= reach:
                share = float(t[best])
                return (np.array([a[near[best]], b[near[best]]]), np.array([1.0 - share, share]))
        if lone_tree is not None:
            distance, where = lone_tree.query(point)
            if distance <= reach:
                return (np.array([lone[where]]), np.array([1.0]))
        return None


def via_resistance(tech, via):
    layer = tech.layers[via.cut_layer]
    return layer.cut_resistance / max(via.cuts, 1)


def wire_resistance(tech, layer, length, width):
    return tech.layers[layer].rpersq * length / max(width, 1)


def _stack_groups(vias):
    groups = {}
    for via in vias:
        groups.setdefault((via.x, via.y), []).append(via)
    return groups


class Model:
    """A candidate reduced to a conductance matrix between the grid points
    that it touches, enough for a first-order gain."""

    def __init__(self, network, candidate, stack_ohms=0.0, success=lambda x, y: 1.0):
        tech = network.tech
        wires = [shape for shape in candidate.shapes if isinstance(shape, Wire)]
        vias = [shape for shape in candidate.shapes if isinstance(shape, Via)]
        new_layers = {wire.layer for wire in wires}
        self.points = []
        links = []                      # (point, point, siemens)
        hooks = []                      # (point, x, y, ohms) onto a new wire

        # Each stack of vias reaches down or up to metal already in the grid
        for (x, y), group in _stack_groups(vias).items():
            resistance = sum(via_resistance(tech, via) for via in group)
            layers = [via.bottom for via in group] + [via.top for via in group]
            ends = sorted(set(layers), key=lambda name: tech.layers[name].index)
            lower, upper = ends[0], ends[-1]
            on_new = [end for end in (lower, upper) if end in new_layers]
            if not on_new:
                a = network.landing(upper, x, y)
                b = network.landing(lower, x, y)
                if a is not None and b is not None:
                    self.points += [a, b]
                    links.append((len(self.points) - 2, len(self.points) - 1, 1.0 / resistance))
                continue
            existing = lower if on_new[0] == upper else upper
            point = network.landing(existing, x, y)
            if point is not None:
                self.points.append(point)
                hooks.append((len(self.points) - 1, x, y, resistance))

        # Stacks still to be built, one at each rail the strap crosses, each
        # weakened by the share of stack sites found free nearby so far
        for x, y in _planned_sites(candidate, wires):
            point = network.landing(tech.routing[0], x, y)
            if point is not None:
                self.points.append(point)
                hooks.append((len(self.points) - 1, x, y, stack_ohms / success(x, y)))

        # Inner nodes where the hooks meet each new wire, joined by its pieces
        count = len(self.points)
        inner = {}
        for index, wire in enumerate(wires):
            vertical = (wire.y2 - wire.y1) >= (wire.x2 - wire.x1)
            along = []
            for point, x, y, ohms in hooks:
                if wire.x1 <= x <= wire.x2 and wire.y1 <= y <= wire.y2:
                    position = y if vertical else x
                    key = (index, position)
                    if key not in inner:
                        inner[key] = count + len(inner)
                        along.append(position)
                    links.append((point, inner[key], 1.0 / max(ohms, 1e-6)))
            along.sort()
            for p0, p1 in zip(along, along[1:]):
                piece = max(wire_resistance(tech, wire.layer, p1 - p0, wire.width), 1e-6)
                links.append((inner[(index, p0)], inner[(index, p1)], 1.0 / piece))

        # Kron reduction onto the grid points
        size = count + len(inner)
        full = np.zeros((size, size))
        for a, b, g in links:
            full[a, a] += g
            full[b, b] += g
            full[a, b] -= g
            full[b, a] -= g
        if inner:
            reach = full[count:, count:]
            keep = np.abs(np.diag(reach)) > 0
            inside = np.arange(count, size)[keep]
            coupling = full[:count][:, inside]
            self.reduced = full[:count, :count] - coupling @ np.linalg.solve(full[inside][:, inside], coupling.T)
        else:
            self.reduced = full

    def _values(self, vector):
        return np.array([vector[nodes] @ weights for nodes, weights in self.points])

    def first_order(self, weights, drop):
        """Predicted cut (volts) in the weighted sum of drops."""
        if not self.points:
            return 0.0
        return float(self._values(weights) @ self.reduced @ self._values(drop))

    @property
    def two_ended(self):
        return len(self.points) == 2

    def exact_single(self, network, weights, drop):
        """Exact cut for a candidate with two ends, by the rank-one update."""
        g = -self.reduced[0, 1]
        u = np.zeros(len(drop))
        (a_nodes, a_weights), (b_nodes, b_weights) = self.points
        np.add.at(u, a_nodes, a_weights)
        np.add.at(u, b_nodes, -b_weights)
        x = network.solve_for(u)
        resistance = float(u @ x)
        return g * float(u @ weights) * float(u @ drop) / (1.0 + g * resistance)


@dataclass
class HotSpot:
    id: str
    net: str
    kind: str                                  # drop or current
    tiles: set = field(default_factory=set)
    open_tiles: dict = field(default_factory=dict)
    before: dict = field(default_factory=dict)
    before_tiles: dict = field(default_factory=dict)
    finding: object = None                     # CurrentFinding of a current hot spot
    finding_after: object = None
    status: str = "open"                       # open, closed or left
    reason: str = ""
    taken: list = field(default_factory=list)
    generated: int = 0
    blocked_sites: int = 0
    refused: list = field(default_factory=list)
    rejected: list = field(default_factory=list)
    stalls: int = 0
    opened: str = "start"
    feed_left: object = None                   # feed candidates with a gain in the last round
    feed_refused: int = 0
    pattern_refused: int = 0
    ripped_sites: int = 0
    worked: dict = field(default_factory=dict)  # tile key to the remedies of the last batch
    retry: bool = False                        # the last batch took nothing but another remedy is left
    refusals: list = field(default_factory=list)  # (candidate, reason) of the first standing refusals
    left_for: str = ""                         # timing or room, when the reason may lift later
    left_at: int = 0                           # batch count when it was left
    reopened: int = 0
    lifted: list = field(default_factory=list)  # refused candidates that the guard now admits

    @property
    def worst(self):
        if self.kind == "current":
            finding = self.finding_after or self.finding
            return finding.current / finding.limit
        return max((tile.drop for tile in self.open_tiles.values()), default=0.0)

    @property
    def excess(self):
        """A drop hot spot's excess over target summed over its open tiles."""
        return sum(max(tile.drop - tile.target, 0.0) for tile in self.open_tiles.values())

    @property
    def is_open(self):
        if self.kind == "current":
            return self.finding_after is not None
        return bool(self.open_tiles)


def _edge_place(grid, edge):
    """The shape an edge belongs to, and the stretch of it that the edge spans."""
    shape = grid.shapes[int(grid.edge_shape[edge])]
    a, b = grid.xy[grid.edge_a[edge]], grid.xy[grid.edge_b[edge]]
    if isinstance(shape, Via):
        return ("V", shape.cut_layer, shape.x, shape.y), (0, 0)
    axis = 0 if (shape.x2 - shape.x1) >= (shape.y2 - shape.y1) else 1
    low, high = sorted((int(a[axis]), int(b[axis])))
    return ("W", shape.layer, shape.rect), (low, high)


def _finding_key(finding):
    return (finding.net, finding.place)


def _overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def _grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def _interval_along(rect, wire):
    """rect's projection on the long axis of wire, within the wire's own
    extent, as (low, high) with high below low when they miss."""
    axis = 0 if wire[2] - wire[0] >= wire[3] - wire[1] else 1
    return max(rect[axis], wire[axis]), min(rect[axis + 2], wire[axis + 2])


def _near_reason(avoided, net, shape):
    return (f"net {net} lies within {AVOID_REACH_UM:g} um of the new {shape.layer} metal "
            f"and is on the path to {avoided[net]}")


def _union_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is not None:
            low = max(low, end)
        if high > low:
            total += high - low
            end = high
    return total


def _keep_clear(selector, net, text, crossings):
    """Record net as kept clear with its refusal text, and return whether it
    was recorded. A net kept clear already keeps its first reason, unless it
    had a crossing allowance and the new entry takes it away."""
    crossable = getattr(selector, "crossable", None)
    if crossable is None:
        crossable = selector.crossable = set()
    if net in selector.avoided and (crossings or net not in crossable):
        return False
    selector.avoided[net] = text
    if crossings:
        crossable.add(net)
    else:
        crossable.discard(net)
    return True


def _kind(candidate):
    joins_rails = bool(getattr(candidate, "rails", None)) or any(
        isinstance(s, Via) and s.cut_layer == "Via1" for s in candidate.shapes)
    return (candidate.kind, candidate.layer, joins_rails)


def _planned_sites(candidate, wires):
    """Where a strap's stacks to the rails will be tried: along a strap that
    runs on a rail, its own sites, and on an upright one, each rail it crosses."""
    sites = getattr(candidate, "sites", None)
    if sites:
        return list(sites)
    found = []
    for y in getattr(candidate, "rails", None) or ():
        for wire in wires:
            if wire.y1 <= y <= wire.y2:
                found.append(((wire.x1 + wire.x2) // 2, y))
    return found


def _copied(candidate):
    """A copy of a kept candidate that the selection may change."""
    result = copy.copy(candidate)
    result.shapes = list(candidate.shapes)
    result.depends_on = set(candidate.depends_on)
    return result


def _signature(candidate):
    """What identifies a candidate across calls: its wires, or its vias when it
    has no wire, because stacks are added to a strap after it is proposed."""
    parts = []
    wires = [shape for shape in candidate.shapes if isinstance(shape, Wire)]
    for shape in wires or candidate.shapes:
        if isinstance(shape, Wire):
            parts.append(("W", shape.layer, shape.rect))
        else:
            parts.append(("V", shape.cut_layer, shape.x, shape.y, shape.rows, shape.cols))
    return (candidate.net, tuple(sorted(parts)))


class Selector:
    """Worst-first selection over both nets."""

    def __init__(self, design, tracks, guard, log=print):
        self.design = design
        self.tech = design.tech
        self.dump = design.dump
        self.config = design.config
        self.frame = design.frame
        self.targets = design.targets
        self.tracks = tracks
        self.guard = guard
        self.log = log
        self.networks = {net: Network(net, design.grids[net], design.solutions[net], design.tech)
                         for net in design.grids}
        self.hotspots = []
        self.taken = []
        self.banned = set()
        self.held = set()
        self.counter = {net: 0 for net in self.networks}
        self.solves = 0
        self.batches = 0
        self.hard_stopped = False
        self.end = None
        self.selections = []
        self.own_ids = OWN_IDS
        self._stack_ohms = None
        self.efficiency = {}
        self.stack_success = {}
        self._objective = None
        self.layers = {layer.name: layer for layer in self.config.policy.layers}
        self._coupling = None
        self._strap_cache = {}
        self._lane_cache = {}
        self._batch_rips = set()
        self.tile_tried = {}
        self.spent_tiles = set()
        self.avoided = {}
        self.crossable = set()
        self.clock_gave_way = set()
        self._avoid_index = None
        self._seen_taken = {}
        self._seen_retimes = 0
        for net in self.networks:
            self.rescan(net, first=True)

    # Hot spot registry

    def _new_id(self, net):
        self.counter[net] += 1
        return f"{net}-{self.counter[net]}"

    def rescan(self, net, first=False):
        network = self.networks[net]
        tiles = hotspots.tiles_over(network.grid, network.solution, self.targets, net, self.frame)
        mine = [spot for spot in self.hotspots if spot.net == net and spot.kind == "drop"]
        owner = {}
        for spot in mine:
            spot.open_tiles = {key: tiles[key] for key in spot.tiles if key in tiles}
            for key in spot.tiles:
                owner[key] = spot
        loose = [key for key in tiles if key not in owner]
        groups = hotspots.neighbour_groups(loose)
        groups.sort(key=lambda group: -max(tiles[key].drop for key in group))
        for group in groups:
            near = None
            for key in group:
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        spot = owner.get((key[0] + dx, key[1] + dy))
                        if spot is not None and (near is None or spot.worst > near.worst):
                            near = spot
            if near is None:
                near = HotSpot(self._new_id(net), net, "drop", opened="start" if first else "selection")
                self.hotspots.append(near)
            for key in group:
                near.tiles.add(key)
                near.open_tiles[key] = tiles[key]
                owner[key] = near
                if key not in near.before_tiles:
                    near.before_tiles[key] = copy.copy(tiles[key])
                    if near.before:
                        self._tile_causes(network, tiles[key])
                        near.before_tiles[key].shares = tiles[key].shares
                        near.before_tiles[key].cause = tiles[key].cause
        for spot in [s for s in self.hotspots if s.net == net and s.kind == "drop"]:
            if not spot.before and spot.open_tiles:
                self._describe_before(spot)
            if spot.is_open and spot.status == "closed":
                spot.status = "open"
            elif not spot.is_open and spot.status != "closed":
                spot.status = "closed"
                spot.reason = ""

        findings = hotspots.current_findings(network.grid, network.solution, self.tech, net)
        current = {_finding_key(finding): finding for finding in findings}
        known = {}
        for spot in self.hotspots:
            if spot.net == net and spot.kind == "current":
                spot.finding_after = current.get(_finding_key(spot.finding))
                known[_finding_key(spot.finding)] = spot
                if spot.is_open and spot.status == "closed":
                    spot.status = "open"
                elif not spot.is_open:
                    spot.status = "closed"
                    spot.reason = ""
        for key, finding in current.items():
            if key not in known:
                spot = HotSpot(self._new_id(net), net, "current", finding=finding, finding_after=finding,
                               opened="start" if first else "selection")
                spot.before = {"current_ma": finding.current * 1e3, "limit_ma": finding.limit * 1e3,
                               "layer": finding.layer, "kind": finding.kind}
                self.hotspots.append(spot)

    def _describe_before(self, spot):
        worst = max(spot.open_tiles.values(), key=lambda tile: tile.drop)
        network = self.networks[spot.net]
        la = network.adjoint(worst.worst_node)
        region = self.frame.region(worst.key)
        shares = hotspots.split_drop(network.grid, network.solution, worst.worst_node, la,
                                     network.classes, region)
        worst.shares = shares
        worst.cause = hotspots.main_cause(shares)
        start = self.design.solutions[spot.net].inst_drop.get(worst.worst_inst, worst.drop)
        spot.before = {"drop": worst.drop, "start_drop": start, "inst": worst.worst_inst, "target": worst.target,
                       "class": self.targets.class_of(spot.net, worst.worst_inst),
                       "shares": shares, "cause": worst.cause,
                       "ring": hotspots.ring_drop(network.grid, network.solution, la)}
        for key, tile in spot.open_tiles.items():
            if key in spot.before_tiles and not spot.before_tiles[key].shares:
                self._tile_causes(network, tile)
                spot.before_tiles[key].shares = tile.shares
                spot.before_tiles[key].cause = tile.cause

    def _tile_causes(self, network, tile):
        la = network.adjoint(tile.worst_node)
        tile.shares = hotspots.split_drop(network.grid, network.solution, tile.worst_node, la,
                                          network.classes, self.frame.region(tile.key))
        tile.cause = hotspots.main_cause(tile.shares)
        return la

    def region_of(self, spot):
        if spot.kind == "current":
            x, y = spot.finding.xy
            margin = self.frame.pitch // 4
            return (x - margin, y - margin, x + margin, y + margin)
        rects = [self.frame.rect(key) for key in spot.tiles]
        return (min(r[0] for r in rects), min(r[1] for r in rects),
                max(r[2] for r in rects), max(r[3] for r in rects))

    # Candidate generation

    def _permitted(self, names):
        return [name for name in names if name in self.layers]

    def _straps(self, net, layer, region):
        # The track maps only change where a candidate is claimed or released,
        # so their answers are kept until then
        key = (net, layer, tuple(int(v) for v in region))
        if key not in self._strap_cache:
            self._strap_cache[key] = self.tracks.straps(net, layer, region) or []
        return self._fresh_copies(key)

    def _fresh_copies(self, key):
        return [_copied(candidate) for candidate in self._strap_cache[key] if self._fresh(candidate)]

    def _forget(self, candidate):
        """Drop the kept strap answers whose region the candidate touches."""
        box = _grow(candidate.bbox(), CACHE_MARGIN_UM * self.tech.dbu)
        for key in [key for key in self._strap_cache if _overlap(key[2], box)]:
            del self._strap_cache[key]

    def _fresh(self, candidate):
        signature = _signature(candidate)
        return signature not in self.banned and signature not in self.held

    def _rails(self, net, region):
        rows = []
        for wire in self.dump.pg_wires:
            if wire.net == net and wire.layer == self.tech.routing[0] and \
                    wire.y1 <= region[3] and wire.y2 >= region[1]:
                rows.append((wire.y1 + wire.y2) // 2)
        return sorted(set(rows))

    def _net_wires(self, net, layer):
        wires = [w for w in self.dump.pg_wires if w.net == net and w.layer == layer]
        for candidate in self.taken:
            if candidate.net == net:
                wires += [s for s in candidate.shapes if isinstance(s, Wire) and s.layer == layer]
        return wires

    def _with_stacks(self, net, candidate, region, spot):
        """Stacks from a new strap down to the rails it crosses."""
        if any(isinstance(s, Via) and s.bottom == self.tech.routing[0] for s in candidate.shapes):
            return candidate
        wire = next((s for s in candidate.shapes if isinstance(s, Wire)), None)
        sites = getattr(candidate, "sites", None)
        if wire is None or (not sites and (wire.y2 - wire.y1) < (wire.x2 - wire.x1)):
            return candidate
        if not sites:
            x = (wire.x1 + wire.x2) // 2
            sites = [(x, y) for y in self._rails(net, (wire.x1, max(wire.y1, region[1]), wire.x2,
                                                        min(wire.y2, region[3])))
                     if wire.y1 <= y <= wire.y2]
        candidate.sites = None
        added = []
        tried = 0
        for x, y in sites:
            tried += 1
            stack = self.tracks.stacks(net, x, y, wire.layer)
            if stack is None:
                stack = self._ripped_stack(net, x, y, wire.layer)
                if stack is None:
                    spot.blocked_sites += 1
                    continue
                spot.ripped_sites += 1
                candidate.rip = frozenset(candidate.rip) | stack.rip
            added += [s for s in stack.shapes if isinstance(s, Via)]
            candidate.depends_on |= set(stack.depends_on)
        if tried:
            key = self.frame.key((wire.x1 + wire.x2) // 2, (wire.y1 + wire.y2) // 2)
            built = len({(v.x, v.y) for v in added}) / tried
            self.stack_success[key] = 0.5 * self.stack_success.get(key, 1.0) + 0.5 * built
        if not added:
            return None
        candidate.shapes = list(candidate.shapes) + added
        return candidate

    def _ripped_stack(self, net, x, y, top):
        """A stack at a site that signal wires block, with those wires to be
        ripped up and routed another way. Only when the policy allows rerouting,
        every blocking net may move and keeps a margin in every view, and the
        pass's count of ripped nets has room."""
        policy = self.config.policy
        if not policy.reroute or not hasattr(self.tracks, "blockers_of"):
            return None
        stack = self.tracks.stacks(net, x, y, top, ignore=SIGNALS)
        if stack is None:
            return None
        nets = self.tracks.blockers_of(stack)
        if not nets:
            return None
        ripped = set(self._batch_rips).union(*(candidate.rip for candidate in self.taken))
        fresh = set(nets) - ripped
        if len(ripped) + len(fresh) > policy.reroute_max_nets:
            return None
        if any(self.net_margin(name) < policy.reroute_margin_ns for name in fresh):
            return None
        if any(self.near_limit(name) for name in nets):
            return None
        self._batch_rips |= fresh
        stack.rip = frozenset(nets)
        return stack

    def near_limit(self, net):
        """True if the guard holds the net to a slew or capacitance limit at
        some corner and its margin there, after the load added so far, is too
        small to survive a reroute. A net that follows the timing bar alone
        past its limit has no limit floor and is not held."""
        ledger = getattr(self.guard, "ledger", None)
        if ledger is None:
            return False
        net = timer_name(net)
        for corner, nets in ledger.nets.items():
            entry = nets.get(net)
            if entry is None:
                continue
            cap, slew, _ = ledger.added.get(corner, {}).get(net, (0.0, 0.0, 0.0))
            cap_room, slew_room = ledger.room(corner, net)
            if np.isfinite(entry.cap_floor) and \
                    cap_room - cap < max(REROUTE_CAP_PF, REROUTE_CAP_SHARE * entry.load):
                return True
            if np.isfinite(entry.slew_floor) and \
                    slew_room - slew < max(REROUTE_SLEW_NS, REROUTE_SLEW_SHARE * entry.slew):
                return True
        return False

    def net_margin(self, net):
        """Least slack above its floor, after the charges so far, of the
        endpoints whose tracked paths use the net, over every view. An
        endpoint failing at the start has no room at all. A net on no tracked
        path lies beyond the horizon of the timer's paths."""
        ledger = getattr(self.guard, "ledger", None)
        if ledger is None:
            return float("inf")
        least = float("inf")
        net = timer_name(net)
        for view in ledger.views:
            indices = view.nets.get(net)
            if indices is None or not len(indices):
                continue
            room = view.slack[indices] - view.charge[indices] - np.maximum(view.floor[indices], 0.0)
            least = min(least, float(room.min()))
        return least

    def _feed_region(self, net, tile_region, layer):
        """A band through the tile's region along the layer, from the region
        to the side of the core that faces the nearest feed point."""
        core = self.frame.core
        x = (tile_region[0] + tile_region[2]) // 2
        y = (tile_region[1] + tile_region[3]) // 2
        points = self.design.feed_points.get(net) or []
        nearest = min(points, key=lambda p: abs(p[1] - x) + abs(p[2] - y)) if points else None
        if self.layers[layer].direction.startswith("v"):
            if nearest is None:
                return (tile_region[0], core[1], tile_region[2], core[3])
            if nearest[2] < y:
                return (tile_region[0], core[1], tile_region[2], tile_region[3])
            return (tile_region[0], tile_region[1], tile_region[2], core[3])
        if nearest is None:
            return (core[0], tile_region[1], core[2], tile_region[3])
        if nearest[1] < x:
            return (core[0], tile_region[1], tile_region[2], tile_region[3])
        return (tile_region[0], tile_region[1], core[2], tile_region[3])

    def spans(self, net):
        """Runs of a net's feed points along one side of the die, as (side,
        low, high) in DBU along that side."""
        die = self.dump.die
        step = max(int(round(self.config.pads.feed_step_um * self.tech.dbu)), 1)
        sides = {}
        for _, x, y in self.design.feed_points.get(net) or []:
            gaps = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
            side = min(gaps, key=gaps.get)
            sides.setdefault(side, set()).add(y if side in ("left", "right") else x)
        found = []
        for side, positions in sorted(sides.items()):
            run = []
            for value in sorted(positions):
                if run and value - run[-1] > 2 * step:
                    found.append((side, run[0] - step // 2, run[-1] + step // 2))
                    run = []
                run.append(value)
            found.append((side, run[0] - step // 2, run[-1] + step // 2))
        return found

    def _ring_edge(self, net, side):
        """Outer edge of the net's core ring on one side, or the die edge."""
        die = self.dump.die
        middle = ((die[0] + die[2]) // 2, (die[1] + die[3]) // 2)
        rings = [w for w in self.dump.pg_wires if w.net == net and w.shape == "RING"]
        if side == "left":
            return min([w.x1 for w in rings if w.x2 < middle[0]] or [die[0]])
        if side == "right":
            return max([w.x2 for w in rings if w.x1 > middle[0]] or [die[2]])
        if side == "bottom":
            return min([w.y1 for w in rings if w.y2 < middle[1]] or [die[1]])
        return max([w.y2 for w in rings if w.y1 > middle[1]] or [die[3]])

    def _track_centres(self, layer):
        axis = "x" if self.layers[layer].direction.startswith("v") else "y"
        positions = [origin + step * np.arange(count, dtype=np.int64)
                     for name, grid_axis, origin, step, count in self.dump.tracks
                     if name == layer and grid_axis == axis and count > 0]
        return np.unique(np.concatenate(positions)) if positions else np.zeros(0, dtype=np.int64)

    def _span_straps(self, net):
        """Straps that leave a feed span across the ring, on every free track
        facing the span or within a stock pitch of it, and short straps beside
        the ring that join them.

        The stock straps cross the ring at 75.6 um, so an 80 um span hands
        its whole current to one strap a layer and to the ring itself. The
        track maps stop straps at the core edge, so these are cut here to
        reach over the ring and offered to the maps for their vias and rules."""
        found = []
        core = self.frame.core
        pitch = self.frame.pitch
        for side, low, high in self.spans(net):
            upright = side in ("top", "bottom")
            outer = self._ring_edge(net, side)
            for layer in self._permitted(self.tech.routing[-2:]):
                if self.layers[layer].direction.startswith("v") != upright:
                    if side in ("left", "right"):
                        box = (core[0], low - pitch // 2, core[0] + pitch, high + pitch // 2) if side == "left" \
                            else (core[2] - pitch, low - pitch // 2, core[2], high + pitch // 2)
                    else:
                        box = (low - pitch // 2, core[1], high + pitch // 2, core[1] + pitch) if side == "bottom" \
                            else (low - pitch // 2, core[3] - pitch, high + pitch // 2, core[3])
                    found += self._straps(net, layer, box)
                    continue
                # A layer with lanes has a whole strap in every free band
                # that crosses the span already
                if self.layers[layer].widest_um <= self.layers[layer].width_um:
                    found += self._leaving(net, layer, side, low, high, outer)
        return found

    def _leaving(self, net, layer, side, low, high, outer):
        # Track maps that offer no free-stretch query or no single-strap build
        # (the interface only requires straps inside the core) get none of these
        if not hasattr(self.tracks, "free") or self._build_strap() is None:
            return []
        die = self.dump.die
        width = int(round(self.layers[layer].width_um * self.tech.dbu))
        half = width // 2
        grid = self.tech.manufacturing_grid or 1
        centres = self._track_centres(layer)
        upright = side in ("top", "bottom")
        along = (die[1], die[3]) if upright else (die[0], die[2])
        opposite = self._ring_edge(net, {"left": "right", "right": "left", "bottom": "top", "top": "bottom"}[side])
        stops = self._stops(net, layer, upright)
        found = []
        # Tracks just past the span are fed through a short stretch of ring,
        # and they are the way round a path that the guard protects
        reach = self.frame.pitch
        for track in np.nonzero((centres - half >= low - reach) & (centres + half <= high + reach))[0]:
            centre = int(centres[track])
            for start, end in self.tracks.free(net, layer, int(track), along):
                start = -(-start // grid) * grid
                end = end // grid * grid
                if not start <= outer <= end:
                    continue
                start, end = max(start, min(opposite, outer)), min(end, max(opposite, outer))
                ends = [start if outer == end else end]
                ends += [low_edge if outer > high_edge else high_edge for low_edge, high_edge in stops
                         if start < low_edge and high_edge < end]
                for stop in ends:
                    first, last = sorted((stop, outer))
                    if last - first < self.frame.pitch // 2:
                        continue
                    if upright:
                        wire = Wire(net, layer, centre - half, first, centre + half, last)
                    else:
                        wire = Wire(net, layer, first, centre - half, last, centre + half)
                    found += self._reaching(net, wire)
        return found

    def _stops(self, net, layer, upright):
        """Where a strap leaving a span may end: just past each stock strap
        of the net that it crosses on the other top layer. Shorter straps let
        the guard take one that stops before a net it must not load."""
        routing = self.tech.routing
        position = routing.index(layer)
        others = [name for name in routing[position - 1:position] + routing[position + 1:position + 2]
                  if name in routing[-2:]]
        stops = set()
        for wire in self.dump.pg_wires:
            if wire.net != net or wire.shape != "STRIPE" or wire.layer not in others:
                continue
            stops.add((wire.y1, wire.y2) if upright else (wire.x1, wire.x2))
        return sorted(stops)

    def _build_strap(self):
        return getattr(self.tracks, "strap", None)

    def _reaching(self, net, wire):
        key = (net, wire.layer, wire.rect)
        if key not in self._strap_cache:
            # A block with several pads a net offers thousands of these and a
            # batch takes three, so the rules check waits until one reaches
            # the head of the queue
            candidate = self._build_strap()(net, wire, check=False)
            if candidate is not None:
                candidate.unchecked = key
            self._strap_cache[key] = [candidate] if candidate is not None else []
        return self._fresh_copies(key)

    def _fits(self, candidate):
        """The rules check of a strap built without one. The answer is kept
        with the strap until a claim or a release near it drops the strap.
        A lane piece that fails is barred."""
        key = candidate.unchecked
        candidate.unchecked = None
        fits = self.tracks.fits(candidate)
        if key[0] in ("lane", "rail"):
            if not fits:
                self.banned.add(_signature(candidate))
            return fits
        if fits:
            for kept in self._strap_cache.get(key, ()):
                kept.unchecked = None
        else:
            self._strap_cache[key] = []
        return fits

    def _lanes(self, net):
        """The widest straps that the rules allow in the free bands of each
        top permitted layer that may be widened, from the net's ring on one
        side of the core to its ring on the other, whole and in pieces. They
        are laid out once, on the maps as they stand when first asked for,
        and each is checked again when it reaches the head of the queue."""
        if not hasattr(self.tracks, "lanes"):
            return []
        found = []
        for layer in self._permitted(self.tech.routing[-2:]):
            info = self.layers[layer]
            if info.widest_um <= info.width_um:
                continue
            if (net, layer) not in self._lane_cache:
                upright = info.direction.startswith("v")
                span = (self._ring_edge(net, "bottom"), self._ring_edge(net, "top")) if upright \
                    else (self._ring_edge(net, "left"), self._ring_edge(net, "right"))
                built = self.tracks.lanes(net, layer, span, int(round(info.widest_um * self.tech.dbu)))
                for candidate in built:
                    candidate.unchecked = ("lane", net, candidate.lane)
                self._lane_cache[(net, layer)] = built
                self._lane_cache[(net, layer, "span")] = span
                self.log(f"{net}: {len(built)} lane pieces on {layer}")
            # A lane is offered whole, and in pieces only once the whole lane
            # has been refused, so that a die-wide drop gets whole lanes first
            whole = {}
            for candidate in self._lane_cache[(net, layer)]:
                key = candidate.lane[:2]
                if candidate.lane[2:] == self._lane_cache[(net, layer, "span")]:
                    whole[key] = _signature(candidate) in self.banned
            reserved = self._reserved(net, layer)
            for candidate in self._lane_cache[(net, layer)]:
                is_whole = candidate.lane[2:] == self._lane_cache[(net, layer, "span")]
                if not is_whole and not whole.get(candidate.lane[:2], True):
                    continue
                if any(low <= candidate.lane[1] <= high for low, high in reserved):
                    continue
                if self._fresh(candidate):
                    found.append(_copied(candidate))
        return found

    def _reserved(self, net, layer):
        """Bands of a layer that face another net's feed span, within a stock
        pitch of it, while that net still has an open hot spot. They are kept
        for it, so that the first net to work does not take the tracks in
        front of the other net's pads."""
        upright = self.layers[layer].direction.startswith("v")
        sides = ("top", "bottom") if upright else ("left", "right")
        pitch = self.frame.pitch
        bands = []
        for other in self.networks:
            if other == net or not any(spot.net == other and spot.status == "open" for spot in self.hotspots):
                continue
            for side, low, high in self.spans(other):
                if side in sides:
                    bands.append((low - pitch, high + pitch))
        own = [(low, high) for side, low, high in self.spans(net) if side in sides]
        return [(low, high) for low, high in bands
                if not any(own_low < high and low < own_high for own_low, own_high in own)]

    def _lane_clash(self, candidate):
        """True if a lane piece lies on a band where a taken piece of another
        net lies, or one of its own net covers more than a crossing of it."""
        if candidate.lane is None:
            return False
        layer, centre, start, end = candidate.lane
        width = next(shape for shape in candidate.shapes if isinstance(shape, Wire)).width
        for other in self.taken:
            if other.lane is None or other.lane[0] != layer:
                continue
            other_width = next(shape for shape in other.shapes if isinstance(shape, Wire)).width
            if abs(other.lane[1] - centre) * 2 >= width + other_width:
                continue
            if other.net != candidate.net:
                return True
            if min(end, other.lane[3]) - max(start, other.lane[2]) > LANE_OVERLAP_UM * self.tech.dbu:
                return True
        return False

    def _refresh_vias(self, candidate):
        """A lane piece laid out before other straps were claimed gets its
        vias again, so that it lands on them too."""
        wire = next(shape for shape in candidate.shapes if isinstance(shape, Wire))
        fresh = self._build_strap()(candidate.net, wire, check=False)
        if fresh is None:
            return candidate
        candidate.shapes = fresh.shapes
        candidate.depends_on = set(fresh.depends_on)
        return candidate

    def _batch_limit(self, spot):
        if spot.kind != "drop":
            return BATCH
        return max(BATCH, min(BATCH_WIDE, len(spot.open_tiles) // TILES_PER_CANDIDATE))

    def _remedy(self, spot, tile, cause):
        net = spot.net
        top_layers = self._permitted(self.tech.routing[-2:])
        region = self.frame.region(tile.key)
        found = []
        if cause == "feed":
            found += self._span_straps(net)
            found += self._lanes(net)
        elif cause == "mesh":
            found += [candidate for candidate in self._lanes(net) if _overlap(candidate.bbox(), region)]
        if cause in ("feed", "mesh"):
            for layer in top_layers:
                area = self._feed_region(net, region, layer) if cause == "feed" else region
                found += self._straps(net, layer, area)
        elif cause == "stack":
            # Every crossing of the stock grid has its stack already, so more
            # stacks mostly come with new straps
            found += self._stacks_under(spot, net, region)
            found += self._rail_straps(spot, net, region)
            found += self._along_rails(net, region)
        elif cause == "rail":
            found += self._rail_straps(spot, net, region)
            found += self._along_rails(net, region)
        elif cause == "macro":
            found += self._macro(spot, net, region)
        return found

    def _pattern(self, net, tiles):
        """The baseline's pattern laid over the batch's tiles and a margin
        around them: narrow upright straps at the finest pitch with a stack
        onto every rail of the net that they cross, and straps along the rails
        with stacks at a fixed step. One pattern covers all the tiles, since
        two laid over neighbouring tiles would overlap with the same vias.
        Stacks are built when the batch takes the pieces."""
        core = self.frame.core
        rects = [self.frame.rect(tile.key) for tile in tiles]
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        region = _grow(box, int(self.frame.pitch * PATTERN_MARGIN))
        region = (max(region[0], core[0]), max(region[1], core[1]), min(region[2], core[2]), min(region[3], core[3]))
        key = ("pattern", net, region)
        if key in self._strap_cache:
            return self._fresh_copies(key)
        built = []
        for candidate in self._along_rails(net, region):
            candidate.pattern = tiles[0].key
            built.append(candidate)
        for layer in self._permitted(self.tech.routing[1:-1]):
            if not self.layers[layer].direction.startswith("v") or self._build_strap() is None:
                continue
            built += self._band_straps(net, layer, region, tiles[0].key, self.frame.pitch, rails=True)
        self._strap_cache[key] = built
        return self._fresh_copies(key)

    def _feed_pattern(self, net, tiles):
        """Narrow straps at the finest pitch on the top permitted layers over
        each tile's feed band, from the tile to the side of the core that
        faces its nearest feed point, as the baseline lays them there."""
        if self._build_strap() is None or not tiles:
            return []
        core = self.frame.core
        built = []
        for tile in tiles:
            region = self.frame.region(tile.key)
            for layer in self._permitted(self.tech.routing[-2:]):
                area = self._feed_region(net, region, layer)
                area = (max(area[0], core[0]), max(area[1], core[1]), min(area[2], core[2]), min(area[3], core[3]))
                key = (f"feed pattern {layer}", net, area)
                if key not in self._strap_cache:
                    self._strap_cache[key] = self._band_straps(net, layer, area, tile.key)
                built += self._fresh_copies(key)
        return built

    def _band_straps(self, net, layer, area, tile_key, length=None, rails=False):
        """Straps of the pattern on one layer over the area, on the finest-pitch
        tracks that the two nets take in turn, with one phase for every tile;
        a track belongs to the area when its centre does. length sets the
        pitch's run length, the area's own by default. With rails, each strap
        notes the rails of its net that it crosses, for its stacks."""
        width = int(round(self.layers[layer].width_um * self.tech.dbu))
        half = width // 2
        vertical = self.layers[layer].direction.startswith("v")
        if vertical:
            across, span = (area[0] - half, area[1], area[2] + half, area[3]), (area[1], area[3])
        else:
            across, span = (area[0], area[1] - half, area[2], area[3] + half), (area[0], area[2])
        nets = sorted(self.networks)
        shortest = int(PATTERN_MIN_UM * self.tech.dbu)
        found = []
        for track, centre, slot in self.tracks.pitch_tracks(layer, width, across,
                                                            span[1] - span[0] if length is None else length):
            if slot % len(nets) != nets.index(net):
                continue
            for start, end in self.tracks.free(net, layer, track, span):
                if end - start < shortest:
                    continue
                if vertical:
                    wire = Wire(net, layer, centre - half, start, centre + half, end)
                else:
                    wire = Wire(net, layer, start, centre - half, end, centre + half)
                candidate = self._build_strap()(net, wire, check=False)
                if candidate is None:
                    continue
                candidate.unchecked = ("rail", net, wire.rect)
                if rails:
                    candidate.rails = [y for y in self._rails(net, (wire.x1, start, wire.x2, end))
                                       if start <= y <= end]
                candidate.pattern = tile_key
                found.append(candidate)
        return found

    def _rail_straps(self, spot, net, region):
        """Upright straps that will take stacks down to the rails. The stacks
        are only built for candidates that rank well, since each one costs a
        search on every layer; until then the model assumes one at each rail."""
        found = []
        for layer in self._permitted(self.tech.routing[1:-1]):
            if not self.layers[layer].direction.startswith("v"):
                continue
            for candidate in self._straps(net, layer, region):
                if not any(isinstance(s, Via) and s.bottom == self.tech.routing[0] for s in candidate.shapes):
                    candidate.rails = [y for y in self._rails(net, region)]
                found.append(candidate)
        return found

    def _along_rails(self, net, region):
        """Straps on a permitted middle layer that runs along the Metal1 rails,
        each over a rail of the net on its free stretches within the region,
        with stacks down to the rail every few microns. Their vias up land on
        the net's straps above, and they merge with the stock stacks' pads."""
        if not hasattr(self.tracks, "free") or self._build_strap() is None:
            return []
        rail_layer = self.tech.routing[0]
        step = int(round(RAIL_STACK_STEP_UM * self.tech.dbu))
        found = []
        for layer in self._permitted(self.tech.routing[1:-2]):
            info = self.layers[layer]
            if info.direction != self.tech.layers[rail_layer].direction:
                continue
            centres = self._track_centres(layer)
            if not len(centres):
                continue
            half = int(round(info.width_um * self.tech.dbu)) // 2
            pitch = self.tech.layers[layer].pitch
            for y in self._rails(net, region):
                track = int(np.argmin(np.abs(centres - y)))
                if abs(int(centres[track]) - y) * 2 > pitch:
                    continue
                centre = int(centres[track])
                for start, end in self.tracks.free(net, layer, track, (region[0], region[2])):
                    if end - start < 2 * step:
                        continue
                    wire = Wire(net, layer, start, centre - half, end, centre + half)
                    key = ("rail", net, wire.rect)
                    if key not in self._strap_cache:
                        candidate = self._build_strap()(net, wire, check=False)
                        if candidate is not None:
                            candidate.unchecked = key
                            candidate.rails = [y]
                            candidate.rails_at = [y]
                            candidate.along_rail = True
                            candidate.sites = [(x, y) for x in range(start + step // 2, end - step // 2 + 1, step)]
                        self._strap_cache[key] = [candidate] if candidate is not None else []
                    found += self._fresh_copies(key)
        return found

    def _variants(self, candidate):
        """Coupling-aware variants of a strap that the timing guard refused:
        narrower, moved a track or two away, and split around the stretches of
        the nets that load it most. The guard charges each its own delay."""
        wire = next((shape for shape in candidate.shapes if isinstance(shape, Wire)), None)
        if wire is None or candidate.lane is not None or wire.layer not in self.layers \
                or self._build_strap() is None or not hasattr(self.tracks, "free"):
            return []
        net, layer = candidate.net, wire.layer
        vertical = (wire.y2 - wire.y1) >= (wire.x2 - wire.x1)
        centres = self._track_centres(layer)
        if not len(centres):
            return []
        centre = (wire.x1 + wire.x2) // 2 if vertical else (wire.y1 + wire.y2) // 2
        track = int(np.argmin(np.abs(centres - centre)))
        span = (wire.y1, wire.y2) if vertical else (wire.x1, wire.x2)
        along_rail = bool(getattr(candidate, "along_rail", False))
        narrow = self.tech.layers[layer].min_width
        grid = 2 * (self.tech.manufacturing_grid or 1)
        narrow = -(-narrow // grid) * grid
        shortest = int(PATTERN_MIN_UM * self.tech.dbu)
        pieces = []

        def add(track_index, width, low, high):
            middle = int(centres[track_index])
            half = width // 2
            for start, end in self.tracks.free(net, layer, track_index, (low, high), width=width):
                if end - start < shortest:
                    continue
                if vertical:
                    pieces.append(Wire(net, layer, middle - half, start, middle + half, end))
                else:
                    pieces.append(Wire(net, layer, start, middle - half, end, middle + half))

        if narrow < wire.width:
            add(track, narrow, *span)
        if not along_rail:
            for shift in VARIANT_SHIFTS:
                if 0 <= track + shift < len(centres):
                    add(track + shift, wire.width, *span)
        for low, high in self._split(candidate, wire, vertical):
            add(track, wire.width, low, high)

        found = []
        for piece in pieces:
            built = self._build_strap()(net, piece, check=False)
            if built is None:
                continue
            built.unchecked = ("rail", net, piece.rect)
            if along_rail:
                step = int(round(RAIL_STACK_STEP_UM * self.tech.dbu))
                built.rails = list(candidate.rails_at or [])
                built.sites = [(x, built.rails[0]) for x in range(piece.x1 + step // 2, piece.x2 - step // 2 + 1, step)] \
                    if built.rails else []
                built.along_rail = True
                built.rails_at = candidate.rails_at
            elif vertical:
                built.rails = [y for y in self._rails(net, (piece.x1, piece.y1, piece.x2, piece.y2))
                               if piece.y1 <= y <= piece.y2]
            built.pattern = getattr(candidate, "pattern", None)
            built.remedy = getattr(candidate, "remedy", "")
            built.variant_of = candidate.id
            if self._fresh(built):
                found.append(built)
        return found

    def _split(self, candidate, wire, vertical):
        """Stretches of a strap left when the stretches along it of the nets
        that its estimate loads most are cut out, with a pitch to spare."""
        estimate = getattr(self.guard, "estimate", None)
        if estimate is None:
            return []
        caps = estimate(candidate)[0]
        victims = {timer_name(name) for name in sorted(caps, key=lambda name: -caps[name])[:VARIANT_VICTIMS]}
        if not victims:
            return []
        reach = int(self.tech.layers[wire.layer].pitch) * 2
        band = _grow(wire.rect, reach)
        cuts = []
        for layer, rects, owners in self._layer_shapes():
            if owners is None:
                continue
            hit = np.flatnonzero((rects[:, 0] < band[2]) & (rects[:, 2] > band[0]) &
                                 (rects[:, 1] < band[3]) & (rects[:, 3] > band[1]))
            for index in hit:
                if timer_name(owners[int(index)]) in victims:
                    rect = rects[int(index)]
                    low, high = (rect[1], rect[3]) if vertical else (rect[0], rect[2])
                    cuts.append((int(low) - reach, int(high) + reach))
        if not cuts:
            return []
        cuts.sort()
        span = (wire.y1, wire.y2) if vertical else (wire.x1, wire.x2)
        left = []
        position = span[0]
        for low, high in cuts:
            if low > position:
                left.append((position, min(low, span[1])))
            position = max(position, high)
            if position >= span[1]:
                break
        if position < span[1]:
            left.append((position, span[1]))
        return [(low, high) for low, high in left if high > low]

    def _success(self, x, y):
        return max(self.stack_success.get(self.frame.key(x, y), 1.0), 0.05)

    def stack_resistance(self):
        """Typical resistance of a stack from a rail to the top strap layer,
        from the stacks already in the grid."""
        if self._stack_ohms is None:
            groups = {}
            for via in self.dump.pg_vias:
                groups.setdefault((via.net, via.x, via.y), []).append(via)
            rail = self.tech.routing[0]
            values = [sum(via_resistance(self.tech, via) for via in group)
                      for group in groups.values() if any(via.bottom == rail for via in group)]
            if values:
                self._stack_ohms = float(np.median(values))
            else:
                cuts = [layer for layer in self.tech.layers.values() if layer.kind == "cut"]
                self._stack_ohms = float(sum(layer.cut_resistance for layer in cuts))
        return self._stack_ohms

    def _stacks_under(self, spot, net, region):
        top = self.tech.routing[-2]
        taken = {(via.x, via.y) for via in self.dump.pg_vias if via.net == net}
        found = []
        for strap in self._net_wires(net, top):
            if strap.x2 < region[0] or strap.x1 > region[2]:
                continue
            if (strap.y2 - strap.y1) < (strap.x2 - strap.x1):
                continue
            # A wide strap gets a stack site every two policy widths across it
            step = 2 * int(round(self.layers[top].width_um * self.tech.dbu)) if top in self.layers else 0
            if step and strap.x2 - strap.x1 > 2 * step:
                places = list(range(strap.x1 + step // 2, strap.x2 - step // 2 + 1, step))
            else:
                places = [(strap.x1 + strap.x2) // 2]
            for x in places:
                for y in self._rails(net, region):
                    if not (strap.y1 <= y <= strap.y2) or (x, y) in taken:
                        continue
                    stack = self.tracks.stacks(net, x, y, top)
                    if stack is None:
                        spot.blocked_sites += 1
                    elif self._fresh(stack):
                        found.append(stack)
        return found

    def _macro(self, spot, net, region):
        macro_layer = self.tech.routing[4] if len(self.tech.routing) > 4 else None
        if macro_layer not in self.layers:
            return []
        pins = [rect for inst, pin_net, layer, rect in self.dump.pins
                if pin_net == net and self.dump.insts[inst].kind == "block" and _overlap(rect, region)]
        if not pins:
            return []
        area = (min(r[0] for r in pins), min(r[1] for r in pins),
                max(r[2] for r in pins), max(r[3] for r in pins))
        area = (max(area[0], region[0]), max(area[1], region[1]), min(area[2], region[2]), min(area[3], region[3]))
        return self._straps(net, macro_layer, area)

    def _current_remedy(self, spot):
        finding = spot.finding
        net = spot.net
        x, y = finding.xy
        region = self.frame.region(self.frame.key(x, y))
        found = []
        if finding.kind == "wire":
            if finding.layer in self.layers:
                found += self._straps(net, finding.layer, region)
            elif finding.layer == self.tech.routing[0]:
                # A rail over its limit is relieved by new stacks that share its current
                found += self._stacks_under(spot, net, region)
                found += self._rail_straps(spot, net, region)
            return found
        via = self._via_at(net, finding.layer, x, y)
        if via is not None:
            found += self._more_cuts(spot, via)
        return found

    def _via_at(self, net, cut_layer, x, y):
        best = None
        for via in self.dump.pg_vias:
            if via.net == net and via.cut_layer == cut_layer:
                distance = abs(via.x - x) + abs(via.y - y)
                if best is None or distance < best[0]:
                    best = (distance, via)
        return best[1] if best else None

    def _more_cuts(self, spot, via):
        """A copy of a via beside it, inside the crossing of its two wires."""
        width, height = via.cut_array()
        found = []
        for dx, dy in ((width + via.spacing_x, 0), (-width - via.spacing_x, 0),
                       (0, height + via.spacing_y), (0, -height - via.spacing_y)):
            extra = Via(via.net, via.cut_layer, via.bottom, via.top, via.x + dx, via.y + dy,
                        via.cut_w, via.cut_h, via.rows, via.cols, via.spacing_x, via.spacing_y,
                        via.enclosure_bottom, via.enclosure_top)
            if not (self._on_net_metal(via.net, via.bottom, extra.bottom_rect)
                    and self._on_net_metal(via.net, via.top, extra.top_rect)):
                continue
            self.own_ids += 1
            candidate = Candidate(self.own_ids, via.net, "vias", via.cut_layer, [extra])
            if not self.tracks.check([candidate]) and self._fresh(candidate):
                found.append(candidate)
        if not found:
            spot.blocked_sites += 1
        return found

    def _on_net_metal(self, net, layer, rect):
        for wire in self._net_wires(net, layer):
            if wire.x1 <= rect[0] and wire.y1 <= rect[1] and wire.x2 >= rect[2] and wire.y2 >= rect[3]:
                return True
        return False

    def _dense(self, net, tile):
        """A tile whose drop lies largely below the top straps, in its rails
        and stacks together, gets the dense pattern once."""
        tried = self.tile_tried.get((net, tile.key), ())
        if (net, tile.key) in self.spent_tiles:
            return "pattern" not in tried or "feed band" not in tried
        if "pattern" in tried:
            return False
        below = tile.shares.get("rail", 0.0) + tile.shares.get("stack", 0.0)
        return below >= SECOND_CAUSE_SHARE * max(tile.drop, 1e-12)

    def candidates(self, spot):
        network = self.networks[spot.net]
        spot.worked = {}
        if spot.kind == "current":
            found = self._current_remedy(spot)
        else:
            found = []
            ordered = sorted(spot.open_tiles.values(), key=lambda tile: -tile.drop)
            first = ordered[:TILES_PER_ROUND]
            for tile in first:
                self._tile_causes(network, tile)
            dense = [tile for tile in first if self._dense(spot.net, tile)]
            if not dense:
                # Spent tiles take the pattern in order of drop, since the
                # worst tiles may have had theirs already
                dense = [tile for tile in ordered if (spot.net, tile.key) in self.spent_tiles
                         and self._dense(spot.net, tile)][:1]
            if dense:
                # Tiles of a rail or stack cause share the batch, its solve and its retime
                for tile in ordered[TILES_PER_ROUND:2 * PATTERN_TILES]:
                    if len(dense) >= PATTERN_TILES:
                        break
                    self._tile_causes(network, tile)
                    if self._dense(spot.net, tile):
                        dense.append(tile)
                # A spent tile may have had its pattern already, and then
                # gets only its feed band
                plain = []
                for tile in dense:
                    tried = self.tile_tried.get((spot.net, tile.key), set())
                    spot.worked[tile.key] = {"pattern"}
                    if (spot.net, tile.key) in self.spent_tiles:
                        spot.worked[tile.key] = {"pattern", "feed band"} - tried
                    if "pattern" in spot.worked[tile.key]:
                        plain.append(tile)
                for candidate in (self._pattern(spot.net, plain) if plain else []):
                    candidate.remedy = "pattern"
                    found.append(candidate)
                spent = [tile for tile in dense if "feed band" in spot.worked[tile.key]]
                for candidate in self._feed_pattern(spot.net, spent):
                    candidate.remedy = "pattern"
                    found.append(candidate)
            else:
                for tile in first:
                    total = max(tile.drop, 1e-12)
                    causes = [name for name in hotspots.CAUSES
                              if name == tile.cause or tile.shares.get(name, 0.0) >= SECOND_CAUSE_SHARE * total]
                    tried = self.tile_tried.get((spot.net, tile.key), set())
                    # Once its own causes' remedies are spent, a tile goes on
                    # to the next cause by share that it has not tried
                    untried = [name for name in sorted(tile.shares, key=lambda name: -tile.shares[name])
                               if name not in tried and tile.shares[name] > 0.0]
                    causes = [name for name in causes if name not in tried] or untried[:1] or causes
                    spot.worked[tile.key] = set(causes)
                    for cause in causes:
                        for candidate in self._remedy(spot, tile, cause):
                            candidate.remedy = cause
                            found.append(candidate)
        # Refusals that a later change lifted come back once, as ordinary candidates
        for candidate in spot.lifted:
            if self._fresh(candidate):
                candidate.pattern = None
                found.append(candidate)
        spot.lifted = []
        unique = {}
        for candidate in found:
            unique.setdefault(_signature(candidate), candidate)
        spot.generated += len(unique)
        return list(unique.values())

    # Ranking

    def _weights(self, spot):
        """G^-1 applied to what the hot spot measures. For drop, that is the
        worst node of every open tile of the net, so one product credits a
        candidate with every hot spot it serves. For current, it is the
        overloaded edge, so the gain is the cut in that edge's current."""
        net = spot.net
        network = self.networks[net]
        rhs = np.zeros(len(network.solution.drop))
        self._objective = None
        if spot.kind == "current":
            edge = self._edge_of(network, spot.finding)
            if edge is None:
                return None
            grid = network.grid
            a, b = grid.edge_a[edge], grid.edge_b[edge]
            sign = 1.0 if network.solution.drop[a] >= network.solution.drop[b] else -1.0
            rhs[a] += sign * grid.conductance[edge]
            rhs[b] -= sign * grid.conductance[edge]
            return network.solve_for(rhs)
        for spot in self.hotspots:
            if spot.net == net and spot.kind == "drop" and spot.status != "left":
                for tile in spot.open_tiles.values():
                    rhs[tile.worst_node] += 1.0
        if not rhs.any():
            return None
        self._objective = rhs
        return network.solve_for(rhs)

    def _edge_of(self, network, finding):
        """The edge of the network's current grid that a finding names."""
        for other in hotspots.current_findings(network.grid, network.solution, self.tech, network.net):
            if _finding_key(other) == _finding_key(finding):
                return other.edge
        return None

    def _layer_shapes(self):
        """Each layer's shapes of the dump as (layer, rectangles, owners),
        owners None where the dump names none."""
        for layer, entry in self.dump.shapes.items():
            if isinstance(entry, tuple):
                rects, owners = entry
            else:
                rects, owners = entry, getattr(self.dump, "shape_owners", {}).get(layer)
            yield layer, np.asarray(rects, dtype=np.int64).reshape(-1, 4), owners

    def _coupling_index(self):
        if self._coupling is None:
            index = {}
            clocks = {name for name, info in self.dump.nets.items() if getattr(info, "clock", False)}
            for layer, rects, owners in self._layer_shapes():
                clock = np.zeros(len(rects), dtype=bool)
                if owners is not None:
                    clock = np.array([owner in clocks for owner in owners], dtype=bool)
                index[layer] = (rects, clock)
            self._coupling = index
        return self._coupling

    def cost(self, candidate):
        metal = 0.0
        coupled = 0.0
        clocked = 0.0
        index = self._coupling_index()
        dbu = self.tech.dbu
        for shape in candidate.shapes:
            if not isinstance(shape, Wire):
                continue
            # A lane's width is bounded by the rules and the density windows
            # already, so it costs the metal of a strap of the policy's width
            if candidate.lane is not None and shape.layer in self.layers:
                metal += shape.length * self.layers[shape.layer].width_um / dbu
            else:
                metal += (shape.x2 - shape.x1) * (shape.y2 - shape.y1) / dbu ** 2
            position = self.tech.routing.index(shape.layer) if shape.layer in self.tech.routing else -1
            near = self.tech.routing[max(position - 1, 0):position + 2] if position >= 0 else []
            halo = int(self.tech.layers[shape.layer].pitch) if shape.layer in self.tech.layers else 0
            box = _grow(shape.rect, halo)
            for layer in near:
                if layer not in index:
                    continue
                rects, clock = index[layer]
                if not len(rects):
                    continue
                hit = (rects[:, 0] < box[2]) & (rects[:, 2] > box[0]) & \
                      (rects[:, 1] < box[3]) & (rects[:, 3] > box[1])
                if not hit.any():
                    continue
                lengths = np.maximum(rects[hit, 2] - rects[hit, 0], rects[hit, 3] - rects[hit, 1]) / dbu
                weight = np.where(clock[hit], CLOCK_WEIGHT, 1.0)
                coupled += float((lengths * weight).sum())
                clocked += float(lengths[clock[hit]].sum())
        candidate.clock_um = clocked
        # The share of the timing allowance that the candidate would take
        spend = getattr(self.guard, "spend", None)
        allowance = spend(candidate) if spend is not None else 0.0
        return 1.0 + metal / METAL_COST_UM2 + coupled / COUPLING_COST_UM + allowance

    def _score(self, spot, candidate):
        network = self.networks[spot.net]
        weights, drop = self._ranking
        candidate._model = Model(network, candidate, self.stack_resistance(), self._success)
        candidate.predicted = candidate._model.first_order(weights, drop)
        candidate.benefit = candidate.predicted * self.efficiency.get(_kind(candidate), 1.0)
        candidate.cost = self.cost(candidate)

    def calibrate(self, batch, realized):
        """Scale later predictions for candidates of the batch's kinds by how
        much of its predicted gain the fresh solve showed."""
        predicted = sum(getattr(c, "predicted", 0.0) for c in batch)
        if predicted <= 0.0:
            return
        ratio = min(max(realized / predicted, EFFICIENCY_FLOOR), 1.5)
        for kind in {_kind(c) for c in batch}:
            self.efficiency[kind] = 0.5 * self.efficiency.get(kind, 1.0) + 0.5 * ratio

    def rank(self, spot, found):
        network = self.networks[spot.net]
        weights = self._weights(spot)
        if weights is None:
            return []
        drop = np.nan_to_num(np.asarray(network.solution.drop, dtype=float))
        self._ranking = (weights, drop)
        scored = []
        for candidate in found:
            model = Model(network, candidate, self.stack_resistance(), self._success)
            candidate.predicted = model.first_order(weights, drop)
            candidate._model = model
        stacks = [c for c in found if c._model.two_ended]
        stacks.sort(key=lambda c: -c.predicted)
        for candidate in stacks[:EXACT_STACKS]:
            candidate.predicted = candidate._model.exact_single(network, weights, drop)
        for candidate in found:
            candidate.benefit = candidate.predicted * self.efficiency.get(_kind(candidate), 1.0)
            if candidate.benefit <= 0.0:
                continue
            candidate.cost = self.cost(candidate)
            scored.append(candidate)
        scored = self._clear_of_clocks(scored)
        scored.sort(key=lambda c: -c.benefit / c.cost)
        return scored

    def _clear_of_clocks(self, scored):
        """Lane pieces that run beside clock wires give way where a lane piece
        on the same net and layer, clear of every clock wire, gains at least
        CLOCK_CLEAR_SHARE as much by the adjoint. A clock net carries the
        port budgets of the mean arrival and both sides of many paths, so its
        load costs far more than the coupling cost says."""
        best = {}
        banned = getattr(self, "banned", set())
        for candidate in scored:
            # Only a clear piece that the batch could take counts
            if candidate.lane is not None and not getattr(candidate, "clock_um", 0.0) \
                    and _signature(candidate) not in banned and not self._lane_clash(candidate):
                key = (candidate.net, candidate.layer)
                best[key] = max(best.get(key, 0.0), candidate.benefit)
        kept = []
        for candidate in scored:
            if candidate.lane is not None and getattr(candidate, "clock_um", 0.0) > 0.0 \
                    and best.get((candidate.net, candidate.layer), 0.0) >= CLOCK_CLEAR_SHARE * candidate.benefit:
                self.clock_gave_way = getattr(self, "clock_gave_way", set()) | {_signature(candidate)}
                continue
            kept.append(candidate)
        return kept

    # Selection

    def _conflicts(self, candidate, chosen):
        for other in chosen:
            for shape in candidate.shapes:
                for mine in other.shapes:
                    if _shapes_clash(self.tech, shape, mine):
                        return True
        return False

    def _violations(self, network, grid, solution):
        """Instances within their class budget, and segments and vias within
        their current limit, in the network's solution that are past them in
        the given one. An instance that only crosses its working target is
        not refused here, because the rescan opens a hot spot for it."""
        net = network.net
        budgets = self.targets.budgets[net]
        before = network.solution.inst_drop
        found = []
        for inst, drop in solution.inst_drop.items():
            budget = budgets.get(inst)
            if budget is not None and drop > budget and before.get(inst, 0.0) <= budget:
                found.append(f"instance {inst} to {drop * 1e3:.2f} mV, past its budget of {budget * 1e3:.1f} mV")
        # An edge counts as newly over its limit unless it lies on a stretch of
        # its shape that was already over, since new nodes split old edges.
        old = {}
        for edge in hotspots.over_limit_edges(network.solution):
            key, span = _edge_place(network.grid, edge)
            old.setdefault(key, []).append(span)
        for edge in hotspots.over_limit_edges(solution):
            key, span = _edge_place(grid, edge)
            if any(span[0] < other[1] and other[0] < span[1] or span == other for other in old.get(key, ())):
                continue
            x, y = (np.asarray(grid.xy[grid.edge_a[edge]]) + np.asarray(grid.xy[grid.edge_b[edge]])) / 2
            found.append(f"the {key[1]} {'via' if key[0] == 'V' else 'wire'} at "
                         f"({x / self.tech.dbu:.1f}, {y / self.tech.dbu:.1f}) um over its current limit")
        return found

    def _net_shapes(self, net, extra=()):
        shapes = []
        for candidate in self.taken + list(extra):
            if candidate.net == net:
                shapes += candidate.shapes
        return shapes

    def _take(self, candidate, spot):
        if not self.tracks.claim(candidate):
            return False
        self._forget(candidate)
        self.guard.commit(candidate)
        candidate.hotspot = spot.id
        self.taken.append(candidate)
        self.held.add(_signature(candidate))
        spot.taken.append(candidate.id)
        return True

    def _drop(self, candidate):
        self.tracks.release(candidate)
        self._forget(candidate)
        self.guard.remove(candidate)
        self.taken.remove(candidate)
        self.held.discard(_signature(candidate))
        for spot in self.hotspots:
            if candidate.id in spot.taken:
                spot.taken.remove(candidate.id)

    def step(self, spot):
        """One batch for one hot spot. Returns the candidates that stay."""
        started = time.monotonic()
        self._batch_rips = set()
        retime = getattr(self.guard, "retime_if_due", None)
        if retime is not None:
            retime()
        found = self.candidates(spot)
        gathered = time.monotonic()
        ranked = self.rank(spot, found)
        ranked_at = time.monotonic()
        spot.feed_left = sum(1 for c in ranked if getattr(c, "remedy", "") == "feed")
        # A dense pattern is laid whole, its pieces limited only by the rules
        # and the timing guard, and solved once
        dense = any(getattr(c, "pattern", None) is not None for c in ranked)
        if dense:
            ranked = [c for c in ranked if getattr(c, "pattern", None) is not None]
        if not ranked:
            return False
        # The batch stops once its gain at the hot spot's own worst node
        # would cover the excess there with margin
        need = None
        if spot.kind == "drop":
            worst = max(spot.open_tiles.values(), key=lambda tile: tile.drop)
            need = worst.drop - worst.target
            own = self.networks[spot.net].adjoint(worst.worst_node)
            drop = self._ranking[1]
        chosen = []
        predicted = 0.0
        built = 0
        refused = 0
        variants = 0
        fates = {"no stack": 0, "no gain": 0, "rules": 0, "claim": 0}
        queue = [(-c.benefit / c.cost, order, c) for order, c in enumerate(ranked)]
        heapq.heapify(queue)
        while queue:
            if not dense and len(chosen) >= self._batch_limit(spot):
                break
            if not dense and need is not None and chosen and predicted > BATCH_GAIN_FACTOR * need:
                break
            _, order, candidate = heapq.heappop(queue)

            # Build the stacks of a strap that ranked on assumed ones, score it
            # again, and put it back if it no longer leads
            if getattr(candidate, "rails", None):
                if not dense and built >= BUILD_LIMIT:
                    continue
                built += 1
                region = (candidate.bbox()[0], min(candidate.rails), candidate.bbox()[2], max(candidate.rails))
                candidate.rails = None
                if self._with_stacks(spot.net, candidate, region, spot) is None:
                    fates["no stack"] += 1
                    continue
                self._score(spot, candidate)
                if candidate.benefit <= 0.0:
                    fates["no gain"] += 1
                    continue
                if not dense and queue and -candidate.benefit / candidate.cost > queue[0][0]:
                    heapq.heappush(queue, (-candidate.benefit / candidate.cost, order, candidate))
                    continue
            if candidate.lane is not None:
                if self._lane_clash(candidate):
                    continue
                self._refresh_vias(candidate)
            if candidate.unchecked and not self._fits(candidate):
                fates["rules"] += 1
                continue
            if not dense and self._conflicts(candidate, chosen):
                continue
            admitted, reason = self._clear_of_failed(candidate)
            if admitted:
                admitted, reason = self.guard.admit(candidate)
            if not admitted:
                if variants < VARIANT_LIMIT and getattr(candidate, "variant_of", None) is None \
                        and self.guard_refusal(reason):
                    for variant in self._variants(candidate)[:VARIANT_LIMIT - variants]:
                        variants += 1
                        self._score(spot, variant)
                        if variant.benefit > 0.0:
                            heapq.heappush(queue, (-variant.benefit / variant.cost, len(ranked) + variants, variant))
                spot.refused.append(reason)
                if len(spot.refusals) < REOPEN_ASKS:
                    spot.refusals.append((candidate, reason))
                refused += 1
                if getattr(candidate, "remedy", "") == "feed":
                    spot.feed_refused += 1
                self.banned.add(_signature(candidate))
                continue
            if not self._take(candidate, spot):
                fates["claim"] += 1
                continue
            chosen.append(candidate)
            if need is not None:
                predicted += candidate._model.first_order(own, drop) * self.efficiency.get(_kind(candidate), 1.0)
        if refused:
            self.log(f"{spot.id}: {refused} candidates refused for timing, the last because {spot.refused[-1]}")
        if dense:
            spot.pattern_refused += refused
            self.log(f"{spot.id}: pattern of {len(ranked)} pieces, {len(chosen)} taken, {refused} refused for timing, "
                     + ", ".join(f"{count} {name}" for name, count in fates.items()))
        if not chosen:
            if dense:
                # The pattern was tried; its tiles go on to their next remedy
                self._tried(spot, None)
                spot.retry = True
            return []
        tile_gain = self._tile_predictions(spot, chosen, drop if need is not None else None)

        network = self.networks[spot.net]
        self._previous = (network.grid, network.solution)
        admitted_at = time.monotonic()
        grid, solution = network.trial(self._net_shapes(spot.net))
        self.solves += 1
        self.log(f"{spot.id}: {len(found)} candidates in {gathered - started:.0f} s, ranked in "
                 f"{ranked_at - gathered:.0f} s, {len(chosen)} taken in {admitted_at - ranked_at:.0f} s "
                 f"({', '.join(sorted({getattr(c, 'remedy', '') + ('-lane' if c.lane else '') for c in chosen}))}), "
                 f"solved in {time.monotonic() - admitted_at:.0f} s")
        harm = self._violations(network, grid, solution)
        if not harm:
            self._learn(chosen, solution)
            before = {key: tile.drop for key, tile in spot.open_tiles.items()}
            network.adopt(grid, solution)
            self.rescan(spot.net)
            self._judge_yield(spot, tile_gain, before, dense)
            return chosen
        if dense:
            # One solve a piece is out of reach for a whole pattern, so the
            # pattern is taken back and its tiles go on to their next remedy
            for candidate in chosen:
                self._drop(candidate)
                self.banned.add(_signature(candidate))
            spot.rejected.append(harm[0])
            self._tried(spot, None)
            self.rescan(spot.net)
            self.log(f"{spot.id}: pattern of {len(chosen)} pieces taken back, since {harm[0]}")
            spot.retry = True
            return []

        # Something passing now fails: try the batch one candidate at a time
        for candidate in chosen:
            self._drop(candidate)
        kept = []
        for candidate in chosen:
            if not self._take(candidate, spot):
                continue
            grid, solution = network.trial(self._net_shapes(spot.net))
            self.solves += 1
            harm = self._violations(network, grid, solution)
            if harm:
                self._drop(candidate)
                self.banned.add(_signature(candidate))
                spot.rejected.append(harm[0])
            else:
                network.adopt(grid, solution)
                kept.append(candidate)
        self.rescan(spot.net)
        return kept

    @staticmethod
    def guard_refusal(reason):
        """True for a refusal by an endpoint's floor or allowance, which a
        strap farther from the path or narrower may avoid."""
        return bool(reason) and ("endpoint" in reason or "allowance" in reason)

    def _tried(self, spot, remedy):
        for key, remedies in getattr(spot, "worked", {}).items():
            names = remedies if remedy is None else {remedy}
            self.tile_tried.setdefault((spot.net, key), set()).update(names)

    def _tile_predictions(self, spot, chosen, drop):
        """Gain predicted for each worked tile's worst node by the batch."""
        if spot.kind != "drop" or drop is None:
            return {}
        network = self.networks[spot.net]
        found = {}
        for key in getattr(spot, "worked", {}):
            tile = spot.open_tiles.get(key)
            if tile is None:
                continue
            adjoint = network.adjoint(tile.worst_node)
            found[key] = sum(c._model.first_order(adjoint, drop) * self.efficiency.get(_kind(c), 1.0)
                             for c in chosen)
        return found

    def _judge_yield(self, spot, predicted, before, dense):
        """A tile whose batch gave it under a quarter of the gain predicted
        for it moves on to the remedy of its next cause. First-order
        predictions of parallel straps overlap, so a batch that still took a
        tenth of the tile's excess keeps its remedy. A dense pattern is laid
        once a tile."""
        for key, gain in predicted.items():
            tile = spot.open_tiles.get(key)
            realized = before.get(key, 0.0) - (tile.drop if tile is not None else before.get(key, 0.0))
            if tile is None:
                continue
            excess = before.get(key, 0.0) - tile.target
            strong = excess > 0.0 and realized >= REMEDY_KEEP_SHARE * excess
            if dense or gain <= 0.0 or (realized < REMEDY_YIELD * gain and not strong):
                names = spot.worked.get(key, set())
                self.tile_tried.setdefault((spot.net, key), set()).update(names)
                if not dense:
                    self.log(f"{spot.id}: tile {key} gained {realized * 1e3:.3f} of {gain * 1e3:.3f} mV predicted, "
                             f"so it moves on from {', '.join(sorted(names))}")

    def _learn(self, batch, solution):
        old = self._previous[1].drop
        new = np.asarray(solution.drop)
        if self._objective is None or len(new) < len(old):
            return
        realized = float(self._objective @ np.nan_to_num(np.asarray(old) - new[:len(old)]))
        self.calibrate(batch, realized)

    def undo(self, spot, batch):
        """Take back a batch that did not help, and bar its candidates."""
        for candidate in batch:
            self._drop(candidate)
            self.banned.add(_signature(candidate))
        self.networks[spot.net].adopt(*self._previous)
        self.solves += 1
        self.rescan(spot.net)

    def next_spot(self):
        waiting = [spot for spot in self.hotspots if spot.status == "open"]
        if not waiting:
            return None
        current = [spot for spot in waiting if spot.kind == "current"]
        if current:
            return max(current, key=lambda spot: spot.worst)
        return max(waiting, key=lambda spot: spot.worst)

    def refusals(self):
        """Timing refusals of the pass counted by what refused them."""
        kinds = (("endpoint", "an endpoint's floor"), ("past its", "a net past its limit at the start"),
                 ("left below", "a net's slew or capacitance margin"), ("untracked", "the delay horizon"),
                 ("dont-touch", "a dont-touch net"), ("after a timing check", "a path that failed a check"),
                 ("kept clear", "a critical path kept clear"))
        tally = {}
        for spot in self.hotspots:
            for reason in spot.refused:
                kind = next((name for key, name in kinds if key in reason), "other")
                tally[kind] = tally.get(kind, 0) + 1
        return tally

    def run(self, batches, hard_stop=None, label="selection"):
        """Work the open hot spots for at most the given number of batches.
        Returns True when none is left open. The hard stop is a wall time
        that ends the selection early on a slow machine; the pass then says
        so, since its result is no longer the one that the budget sets."""
        first = self.batches
        self.end = None
        try:
            return self._run(batches, hard_stop)
        finally:
            self.selections.append({"after": label, "budget": batches, "batches": self.batches - first,
                                    "end": self.end})
            tally = self.refusals()
            if tally:
                self.log("timing refusals: " + ", ".join(f"{count} by {kind}" for kind, count in
                                                         sorted(tally.items(), key=lambda item: -item[1])))

    def _close_open(self, reason_taken, reason_none):
        for spot in self.hotspots:
            if spot.status == "open":
                spot.status = "left"
                spot.reason = reason_taken if spot.taken else reason_none
                spot.left_for = ""

    def _run(self, batches, hard_stop):
        spent = 0
        # Changes made between two selections, such as removals after a
        # timing check, come after every batch so far
        changed_in = self.batches + 1
        while True:
            stopped = hard_stop is not None and time.monotonic() > hard_stop
            released, retimed = self._changes()
            if spent < batches and not stopped:
                self._reopen(changed_in, released, retimed)
            spot = self.next_spot()
            if spot is None:
                self.end = "no candidate left"
                return True
            if stopped:
                self.hard_stopped = True
                self.end = "hard stop"
                self._close_open("the pass reached its hard stop in wall time before this hot spot was closed",
                                 "the pass reached its hard stop in wall time before this hot spot was worked")
                return False
            if spent >= batches:
                self.end = "budget"
                self._close_open("the selection's budget of batches was spent before this hot spot was closed",
                                 "the selection's budget of batches was spent before this hot spot was reached")
                return False
            spent += 1
            self.batches += 1
            changed_in = self.batches
            # A batch is judged on the excess summed over the open tiles, the
            # same objective that ranked it, since on a hot spot of hundreds
            # of tiles its worst node alone can hardly move while the rest fall
            before = spot.worst
            if spot.kind == "drop":
                excess = spot.excess
            else:
                excess = before - 1.0
            batch = self.step(spot)
            if not batch:
                if spot.retry:
                    spot.retry = False
                elif spot.status == "open" and not self._widen(spot):
                    self.leave(spot)
                continue
            if spot.kind == "drop":
                gain = excess - spot.excess if spot.is_open else excess
            else:
                gain = before - spot.worst if spot.is_open else excess
            after = self._show(spot, spot.worst) if spot.is_open else "closed"
            self.log(f"{spot.id}: {self._show(spot, before)} -> {after} "
                     f"with {len(batch)} candidates ({len(self.taken)} taken, {self.solves} solves, "
                     f"batch {self.batches})")

            # A batch that gains next to nothing is metal and timing risk for
            # nothing, so it is taken back and the next candidates tried
            if spot.is_open and gain < STALL_SHARE * max(excess, 1e-9):
                if gain < UNDO_SHARE * max(excess, 1e-9):
                    self.undo(spot, batch)
                spot.stalls += 1
                if spot.stalls >= STALL_LIMIT and not self._widen(spot):
                    self.leave(spot)
            else:
                spot.stalls = 0

    def worst_mv(self):
        """The solver's worst instance drop of each net on the taken shapes (mV)."""
        return {net: round(max(network.solution.inst_drop.values(), default=0.0) * 1e3, 4)
                for net, network in self.networks.items()}

    def _show(self, spot, value):
        return f"{value * 1e3:.3f} mV" if spot.kind == "drop" else f"{value:.3f} of its limit"

    # Paths that a timing check found below their floors

    def avoid(self, rows, why="below its floor after a timing check", crossings=False):
        """Learn the nets of paths to keep clear, as rows of (check, endpoint,
        slack, data nets, capture nets): those that a timing check found below
        their floors, or with crossings allowed, those kept clear from the
        start.

        Added load on a net that both sides of a path share cancels out, so
        only the side that hurts is kept: the data side for setup, the
        capture clock for hold. A net that fails a check after it was kept
        clear from the start loses its crossings."""
        learned = 0
        for check, endpoint, slack, data, capture in rows:
            for net in losing_side(check, data, capture):
                learned += _keep_clear(self, net, f"{endpoint} ({check}, {slack:.4f} ns), {why}", crossings)
        if learned:
            self._avoid_index = None
        return learned

    def avoid_nets(self, past):
        """Keep clear, like the nets of a failing path, each net that a check
        found newly past a limit, given as {net: limit and view}."""
        learned = 0
        for net, limit in sorted(past.items()):
            text = f"{net} itself, whose {limit} went over the limit after a timing check"
            learned += _keep_clear(self, net, text, crossings=False)
        if learned:
            self._avoid_index = None
        return learned

    def _avoid_rects(self):
        if self._avoid_index is None:
            found = []
            owners = []
            for layer, rects, names in self._layer_shapes():
                if names is None:
                    continue
                keep = [i for i, name in enumerate(names) if timer_name(name) in self.avoided]
                found.append(rects[keep])
                owners += [names[i] for i in keep]
            rects = np.concatenate(found) if found else np.zeros((0, 4), dtype=np.int64)
            self._avoid_index = (rects, owners)
        return self._avoid_index

    def _clear_of_failed(self, candidate):
        """Refuse a candidate whose metal comes within AVOID_REACH_UM, in plan
        view and on any layer, of a net on a path that a timing check found
        below its floor. The guard's own estimate missed those nets once, so
        a wider and layer-blind test is used for them. A net kept clear from
        the start refuses only a wire that runs alongside it, and a crossing
        is left to the guard's charge."""
        if not self.avoided:
            return True, None
        rects, owners = self._avoid_rects()
        if not len(rects):
            return True, None
        reach = AVOID_REACH_UM * self.tech.dbu
        crossable = getattr(self, "crossable", set())
        span = CROSSING_SPAN_UM * self.tech.dbu
        for shape in candidate.shapes:
            if not isinstance(shape, Wire):
                continue
            box = _grow(shape.rect, reach)
            hit = np.flatnonzero((rects[:, 0] < box[2]) & (rects[:, 2] > box[0]) &
                                 (rects[:, 1] < box[3]) & (rects[:, 3] > box[1]))
            pieces = {}
            for index in hit:
                net = timer_name(owners[int(index)])
                if net in crossable:
                    pieces.setdefault(net, []).append(_interval_along(rects[index], shape.rect))
                    continue
                return False, _near_reason(self.avoided, net, shape)
            for net, intervals in pieces.items():
                if _union_length(intervals) > span:
                    return False, _near_reason(self.avoided, net, shape)
        return True, None

    # Reasons

    def _widen(self, spot):
        """When no remedy of its own causes helps a hot spot any more, every
        open tile of it gets the baseline's pattern once, with the top
        straps of its feed band. The baseline lowers such a drop with metal
        over the whole region, each strap worth too little alone to pass the
        stall rule."""
        fresh = [tile for tile in spot.open_tiles.values() if (spot.net, tile.key) not in self.spent_tiles]
        if spot.kind != "drop" or not fresh:
            return False
        # A spot that timing or the room step holds back waits for them instead
        if self._reason(spot)[1]:
            return False
        self.spent_tiles.update((spot.net, tile.key) for tile in fresh)
        spot.stalls = 0
        self.log(f"{spot.id}: no remedy of its causes helps, so its {len(fresh)} open tiles get the "
                 f"baseline's pattern and their feed bands next")
        return True

    def leave(self, spot):
        spot.status = "left"
        spot.reason, spot.left_for = self._reason(spot)
        spot.left_at = self.batches
        self.log(f"{spot.id} left: {spot.reason}")

    def reason(self, spot):
        return self._reason(spot)[0]

    def _reason(self, spot):
        """The reason a hot spot is left, and timing or room when a later
        change can lift it."""
        names = ", ".join(self.layers) or "none"
        if spot.kind == "current":
            finding = spot.finding
            if spot.generated == 0:
                return (f"current limit on the {finding.layer} {finding.kind} at "
                        f"({finding.xy[0] / self.tech.dbu:.1f}, {finding.xy[1] / self.tech.dbu:.1f}) um, "
                        f"a shape the tool may not change"), ""
        elif spot.open_tiles:
            feed = self._feed_limit(spot)
            if feed:
                return feed, ""
        if spot.refused and not spot.taken:
            count = len(spot.refused)
            return (f"{count} candidate{'s' if count > 1 else ''} refused for timing, the first because "
                    f"{spot.refused[0]}"), "timing"
        if spot.rejected and not spot.taken:
            return "every candidate pushes a passing place over its limit: " + spot.rejected[0], ""
        if spot.generated == 0:
            if spot.blocked_sites:
                cuts = [layer.name for layer in self.tech.layers.values()
                        if getattr(layer, "kind", "") == "cut"]
                return f"via sites blocked on {', '.join(cuts) or 'the cut layers'}", "room"
            return f"no free stretch within reach on the permitted layers ({names})", "room"
        if spot.refused:
            return ("no further candidate lowers the solved drop, and others were refused for timing, "
                    f"the first because {spot.refused[0]}"), "timing"
        return "no further candidate lowers the solved drop", ""

    # Reopening

    def _changes(self):
        """Candidates released since the last look, in the order they were
        taken, and whether the guard retimed meanwhile. A candidate dropped
        and taken again in between does not count."""
        now = {id(candidate): candidate for candidate in self.taken}
        released = [candidate for key, candidate in self._seen_taken.items() if key not in now]
        retimes = getattr(self.guard, "retimes", 0)
        retimed = retimes != self._seen_retimes
        self._seen_taken = now
        self._seen_retimes = retimes
        return released, retimed

    def _reopen(self, changed_in, released, retimed):
        """Open again every hot spot left for timing or room before batch
        changed_in, whose changes may have lifted its reason."""
        for spot in self.hotspots:
            if spot.status != "left" or spot.left_for not in ("timing", "room") or spot.left_at >= changed_in \
                    or spot.reopened >= REOPEN_LIMIT or not spot.is_open:
                continue
            why = None
            if spot.left_for == "timing" and (released or retimed):
                lifted = self._lifted(spot)
                if lifted:
                    events = [f"{len(released)} removed candidate{'s' if len(released) > 1 else ''}"] if released else []
                    events += ["a retime"] if retimed else []
                    why = f"after {' and '.join(events)} the guard admits {len(lifted)} of its refused candidates"
            elif spot.left_for == "room":
                near = self._released_near(spot, released)
                if near is not None:
                    why = f"candidate {near.id} was removed within its reach"
            if why is None:
                continue
            spot.status = "open"
            spot.reason = ""
            spot.left_for = ""
            spot.stalls = 0
            spot.retry = False
            spot.reopened += 1
            self.log(f"{spot.id} reopened ({spot.reopened} of {REOPEN_LIMIT}): {why}")

    def _lifted(self, spot):
        """The hot spot's kept refusals that the test against failed paths
        and the guard admit now. They are struck from its refusals,
        unbarred and offered to its next batch."""
        lifted = []
        for item in list(spot.refusals):
            candidate, reason = item
            admitted, _ = self._clear_of_failed(candidate)
            if admitted:
                admitted, _ = self.guard.admit(candidate)
            if not admitted:
                continue
            lifted.append(candidate)
            spot.refusals.remove(item)
            if reason in spot.refused:
                spot.refused.remove(reason)
            if getattr(candidate, "remedy", "") == "feed":
                spot.feed_refused = max(0, spot.feed_refused - 1)
            self.banned.discard(_signature(candidate))
        spot.lifted += lifted
        return lifted

    def _reach(self, spot):
        """Where a drop hot spot's last search for candidates looked, grown
        by the cache margin: the box of its worked tiles' regions, or the
        whole die once a feed remedy was among them, since those straps
        leave the ring and the lanes run across the core."""
        margin = int(CACHE_MARGIN_UM * self.tech.dbu)
        if any("feed" in remedies for remedies in spot.worked.values()):
            return tuple(self.dump.die)
        rects = [self.frame.region(key) for key in spot.worked] or [_grow(self.region_of(spot), self.frame.pitch // 2)]
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        return _grow(box, margin)

    def _released_near(self, spot, released):
        """The first released candidate with a shape inside the hot spot's reach, or None."""
        if not released:
            return None
        reach = self._reach(spot)
        for candidate in released:
            if any(_overlap(rect, reach) for shape in candidate.shapes for _, rect in _layer_rects(shape)):
                return candidate
        return None

    def _feed_limit(self, spot):
        """The feed reason, when it holds: in the last solve the feed has the
        largest share at the worst node, and the last round found no feed
        candidate with a positive gain (every track leaving the span and every
        strap in the band toward it is taken, refused or useless)."""
        if spot.feed_left != 0 or spot.feed_refused:
            return None
        network = self.networks[spot.net]
        worst = max(spot.open_tiles.values(), key=lambda tile: tile.drop)
        la = self._tile_causes(network, worst)
        if worst.cause != "feed":
            return None
        ring = hotspots.ring_drop(network.grid, network.solution, la)
        return (f"drop in the feed beyond what added straps can lower: {worst.shares['feed'] * 1e3:.2f} of "
                f"{worst.drop * 1e3:.2f} mV at {worst.worst_inst} lies in the feed ({ring * 1e3:.2f} mV in the "
                f"core ring), and no free track at the feed span or toward it gives a further gain")

    # Removal

    def dependants(self, ids):
        removing = set(ids)
        grew = True
        while grew:
            grew = False
            for candidate in self.taken:
                if candidate.id not in removing and candidate.depends_on & removing:
                    removing.add(candidate.id)
                    grew = True
        return removing

    def remove(self, ids, rework, reason="its candidates were removed after the timing check on the written result"):
        """Remove candidates with their dependants. Returns the ids removed."""
        removing = self.dependants(ids)
        nets = set()
        spots = set()
        for candidate in [c for c in self.taken if c.id in removing]:
            self._drop(candidate)
            self.banned.add(_signature(candidate))
            nets.add(candidate.net)
            spots.add(candidate.hotspot)
        for net in nets:
            network = self.networks[net]
            network.resolve(self._net_shapes(net))
            self.solves += 1
            self.rescan(net)
        for spot in self.hotspots:
            if spot.id in spots and spot.is_open:
                if rework:
                    spot.status = "open"
                    spot.stalls = 0
                else:
                    spot.status = "left"
                    spot.reason = reason
                    spot.left_for = ""
        return removing

    def finish(self):
        """Solve both nets on the taken shapes, as written."""
        for net, network in self.networks.items():
            network.resolve(self._net_shapes(net))
            self.solves += 1
            self.rescan(net)
        for spot in self.hotspots:
            if spot.status == "open":
                spot.status = "left"
                spot.reason = spot.reason or self.reason(spot)


def losing_side(check, data, capture):
    """Nets of a path where added delay lowers its slack."""
    if check == "setup":
        return set(data) - set(capture)
    return set(capture) - set(data)


def _shapes_clash(tech, a, b):
    rects_a = _layer_rects(a)
    rects_b = _layer_rects(b)
    for layer, rect in rects_a:
        for other_layer, other in rects_b:
            if layer != other_layer:
                continue
            spacing = 0
            try:
                spacing = tech.layers[layer].spacing(min(rect[2] - rect[0], rect[3] - rect[1]), 0)
            except Exception:
                spacing = 0
            if _overlap(_grow(rect, spacing), other):
                return True
    return False


def _layer_rects(shape):
    if isinstance(shape, Wire):
        return [(shape.layer, shape.rect)]
    return [(shape.bottom, shape.bottom_rect), (shape.top, shape.top_rect)]
