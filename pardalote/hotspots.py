"""Working targets, hot-spot tiles and their adjoint cause shares."""

import statistics
from dataclasses import dataclass, field

import numpy as np

from pardalote.errors import InputError

CAUSES = ("feed", "mesh", "stack", "rail", "macro", "current")

# Used only when no strap layer has two straps of one net to measure.
FALLBACK_PITCH_UM = 75.6

SHARE_TOLERANCE_V = 1e-6
SHARE_TOLERANCE_REL = 1e-4


class ShareError(RuntimeError):
    """The cause shares of a node do not add up to its solved drop."""


def budget_of(config, master, net):
    budget = config.budget_for(master, net)
    if budget is None:
        raise InputError(config.path, f"no policy.budget matches master {master} on net {net}")
    return budget.class_, float(budget.budget_mv)


class Targets:
    """Working target of every instance, in volts, fixed from the start solve."""

    def __init__(self, config, dump, grids, solutions):
        policy = config.policy
        self.policy_mv = {}
        self.start_worst_mv = {}
        self.by_net = {}
        self.budgets = {}
        self.classes = {}
        self.table = {}
        for net, grid in grids.items():
            drops = solutions[net].inst_drop
            worst = max(drops.values(), default=0.0) * 1e3
            self.start_worst_mv[net] = worst
            if policy.target_mv is not None:
                policy_mv = float(policy.target_mv)
            else:
                policy_mv = float(policy.target_share) * worst
            self.policy_mv[net] = policy_mv

            per_inst = {}
            per_class = {}
            classes = {}
            budgets = {}
            for inst in grid.inst_nodes:
                master = dump.insts[inst].master if inst in dump.insts else ""
                name, budget_mv = budget_of(config, master, net)
                target_mv = min(budget_mv, policy_mv)
                per_inst[inst] = target_mv * 1e-3
                budgets[inst] = budget_mv * 1e-3
                classes[inst] = name
                per_class[name] = {"budget_mv": budget_mv, "target_mv": target_mv}
            self.by_net[net] = per_inst
            self.budgets[net] = budgets
            self.classes[net] = classes
            self.table[net] = per_class

    def of(self, net, inst):
        return self.by_net[net][inst]

    def class_of(self, net, inst):
        return self.classes[net][inst]


@dataclass
class Frame:
    """Tiling of the core one top strap pitch across."""

    x0: int
    y0: int
    pitch: int
    core: tuple

    def key(self, x, y):
        return (int((x - self.x0) // self.pitch), int((y - self.y0) // self.pitch))

    def rect(self, key):
        """The tile, cut back to the core where it overhangs it."""
        x1 = self.x0 + key[0] * self.pitch
        y1 = self.y0 + key[1] * self.pitch
        x2, y2 = x1 + self.pitch, y1 + self.pitch
        if self.core:
            x1, y1 = max(x1, self.core[0]), max(y1, self.core[1])
            x2, y2 = max(min(x2, self.core[2]), x1 + 1), max(min(y2, self.core[3]), y1 + 1)
        return (x1, y1, x2, y2)

    def region(self, key, margin=None):
        margin = self.pitch // 2 if margin is None else margin
        x1, y1, x2, y2 = self.rect(key)
        return (x1 - margin, y1 - margin, x2 + margin, y2 + margin)


def strap_pitch(dump, tech=None):
    """Pitch of the widest-spaced strap layer: the median gap between
    neighbouring straps of one net on one layer, largest over layers."""
    centres = {}
    for wire in dump.pg_wires:
        if wire.shape not in ("STRIPE", "STRAP"):
            continue
        width = wire.x2 - wire.x1
        height = wire.y2 - wire.y1
        if width == height:
            continue
        if height > width:
            centres.setdefault((wire.net, wire.layer, "x"), set()).add((wire.x1 + wire.x2) // 2)
        else:
            centres.setdefault((wire.net, wire.layer, "y"), set()).add((wire.y1 + wire.y2) // 2)
    best = 0
    for values in centres.values():
        ordered = sorted(values)
        gaps = [b - a for a, b in zip(ordered, ordered[1:]) if b > a]
        if gaps:
            best = max(best, int(statistics.median(gaps)))
    if best == 0:
        best = int(round(FALLBACK_PITCH_UM * dump.dbu))
    return best


def make_frame(dump, tech=None):
    pitch = strap_pitch(dump, tech)
    core = tuple(dump.core)
    return Frame(core[0], core[1], pitch, core)


@dataclass
class Tile:
    net: str
    key: tuple
    rect: tuple
    worst_inst: str
    worst_node: int
    drop: float                  # volts at the worst node
    target: float                # working target of the worst instance
    insts: list = field(default_factory=list)
    shares: dict = field(default_factory=dict)
    cause: str = ""

    @property
    def excess(self):
        return self.drop - self.target


def worst_node(grid, solution, inst):
    nodes = grid.inst_nodes[inst]
    nodes = nodes[0] if isinstance(nodes, tuple) else nodes
    nodes = np.asarray(nodes, dtype=np.int64)
    return int(nodes[np.argmax(np.nan_to_num(solution.drop[nodes], nan=-np.inf))])


def instances_over(grid, solution, targets, net):
    """(instance, drop, target) for every instance above its working target."""
    over = []
    per_inst = targets.by_net[net]
    for inst, drop in solution.inst_drop.items():
        target = per_inst.get(inst)
        if target is not None and drop > target:
            over.append((inst, drop, target))
    return over


def tiles_over(grid, solution, targets, net, frame):
    tiles = {}
    for inst, drop, target in instances_over(grid, solution, targets, net):
        node = worst_node(grid, solution, inst)
        x, y = grid.xy[node]
        key = frame.key(x, y)
        tile = tiles.get(key)
        if tile is None:
            tile = Tile(net, key, frame.rect(key), inst, node, drop, target)
            tiles[key] = tile
        elif drop > tile.drop:
            tile.worst_inst, tile.worst_node, tile.drop, tile.target = inst, node, drop, target
        tile.insts.append(inst)
    return tiles


def neighbour_groups(keys):
    """Connected groups of tile keys, eight neighbours each."""
    left = set(keys)
    groups = []
    while left:
        seed = left.pop()
        group = [seed]
        stack = [seed]
        while stack:
            ix, iy = stack.pop()
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    other = (ix + dx, iy + dy)
                    if other in left:
                        left.remove(other)
                        group.append(other)
                        stack.append(other)
        groups.append(sorted(group))
    return groups


class EdgeClasses:
    """Cause of each edge of one grid. Straps are split into feed and mesh
    by the tile's region, and edges over their limit go to current."""

    def __init__(self, grid, tech):
        groups = list(grid.GROUPS)
        group = np.asarray(grid.edge_group)
        base = np.full(len(group), CAUSES.index("stack"), dtype=np.int8)
        base[group == groups.index("ring")] = CAUSES.index("feed")
        base[group == groups.index("rail")] = CAUSES.index("rail")
        base[group == groups.index("macro")] = CAUSES.index("macro")

        # TopVia2 joins the two top strap layers, so it goes with the straps
        top = len(layer_names(grid, tech)) - 1
        layer_a = np.asarray(grid.layer)[grid.edge_a]
        layer_b = np.asarray(grid.layer)[grid.edge_b]
        top_via = (np.minimum(layer_a, layer_b) == top - 1) & (np.maximum(layer_a, layer_b) == top)

        self.base = base
        self.strap = (group == groups.index("strap")) | (top_via & (group != groups.index("ring")))
        xy = np.asarray(grid.xy, dtype=float)
        self.mid = (xy[grid.edge_a] + xy[grid.edge_b]) / 2.0

    def causes(self, region, over_limit=None):
        x1, y1, x2, y2 = region
        inside = (self.mid[:, 0] >= x1) & (self.mid[:, 0] <= x2) & \
                 (self.mid[:, 1] >= y1) & (self.mid[:, 1] <= y2)
        cause = self.base.copy()
        cause[self.strap & inside] = CAUSES.index("mesh")
        cause[self.strap & ~inside] = CAUSES.index("feed")
        if over_limit is not None and len(over_limit):
            cause[over_limit] = CAUSES.index("current")
        return cause


def layer_names(grid, tech):
    """Routing layer names in the order of the grid's node layer index."""
    return list(grid.layer_names) if getattr(grid, "layer_names", None) else list(tech.routing)


def over_limit_edges(solution):
    over = np.asarray(solution.over_limit)
    if over.dtype == bool:
        return np.nonzero(over)[0]
    return over.astype(np.int64)


def adjoint_vector(solve_module, grid, node):
    la = np.asarray(solve_module.adjoint(grid, node), dtype=float).copy()
    fixed = np.asarray(grid.fixed)
    if fixed.dtype == bool:
        la[fixed] = 0.0
    elif len(fixed):
        la[fixed.astype(np.int64)] = 0.0
    return la


def edge_terms(grid, solution, la):
    """Each edge's part of the drop at the adjoint's node."""
    a = grid.edge_a
    b = grid.edge_b
    v = np.nan_to_num(solution.drop)
    return grid.conductance * (la[a] - la[b]) * (v[a] - v[b])


def split_drop(grid, solution, node, la, classes, region):
    """Cause shares (volts) of the drop at node, checked against the solve.

    The edge terms add up to the drop for any voltages that are zero at the
    feeds, so their sum checks the adjoint and the grouping. The loads seen
    through the adjoint check that the solution fits the grid."""
    terms = edge_terms(grid, solution, la)
    cause = classes.causes(region, over_limit_edges(solution))
    sums = np.bincount(cause, weights=terms, minlength=len(CAUSES))
    total = float(sums.sum())
    drop = float(solution.drop[node])
    tolerance = SHARE_TOLERANCE_V + SHARE_TOLERANCE_REL * abs(drop)
    if abs(total - drop) > tolerance:
        raise ShareError(f"cause shares at node {node} sum to {total * 1e3:.6f} mV "
                         f"but the solved drop is {drop * 1e3:.6f} mV")
    seen = float(la @ np.asarray(grid.load, dtype=float))
    if abs(seen - drop) > tolerance:
        raise ShareError(f"the loads give {seen * 1e3:.6f} mV at node {node} through its adjoint "
                         f"but the solved drop is {drop * 1e3:.6f} mV")
    return {name: float(sums[index]) for index, name in enumerate(CAUSES)}


def main_cause(shares):
    return max(CAUSES, key=lambda name: shares.get(name, 0.0))


def ring_drop(grid, solution, la):
    """Drop at the adjoint's node that lies in the core ring alone."""
    groups = list(grid.GROUPS)
    ring = np.asarray(grid.edge_group) == groups.index("ring")
    return float(edge_terms(grid, solution, la)[ring].sum())


@dataclass
class CurrentFinding:
    net: str
    edge: int
    shape: int
    layer: str
    kind: str                    # wire or via
    xy: tuple                    # DBU, the edge's midpoint
    current: float               # amperes
    limit: float
    place: tuple = ()            # the shape, as its layer and rectangle or centre


def current_findings(grid, solution, tech, net):
    """One finding per shape over its current limit, at its worst edge."""
    names = layer_names(grid, tech)
    worst = {}
    current = np.abs(np.asarray(solution.current))
    for edge in over_limit_edges(solution):
        shape = int(grid.edge_shape[edge]) if grid.edge_shape is not None else int(edge)
        ratio = current[edge] / grid.edge_limit[edge]
        if shape not in worst or ratio > worst[shape][0]:
            worst[shape] = (ratio, edge)
    findings = []
    for shape, (ratio, edge) in sorted(worst.items(), key=lambda item: -item[1][0]):
        a, b = grid.edge_a[edge], grid.edge_b[edge]
        la, lb = int(grid.layer[a]), int(grid.layer[b])
        kind = "via" if la != lb else "wire"
        if kind == "via":
            lower, upper = sorted((la, lb))
            layer = cut_name(tech, names[lower], names[upper])
        else:
            layer = names[la]
        mid = tuple(int(value) for value in (grid.xy[a] + grid.xy[b]) // 2)
        findings.append(CurrentFinding(net, int(edge), shape, layer, kind, mid,
                                       float(current[edge]), float(grid.edge_limit[edge]),
                                       shape_place(grid, shape)))
    return findings


def shape_place(grid, index):
    """A key for a shape that stays the same when the grid is extended."""
    shapes = getattr(grid, "shapes", None)
    if not shapes:
        return ("edge", index)
    shape = shapes[index]
    if hasattr(shape, "cut_layer"):
        return (shape.cut_layer, shape.x, shape.y)
    return (shape.layer, shape.x1, shape.y1, shape.x2, shape.y2)


def cut_name(tech, lower, upper):
    try:
        return tech.cut_between(lower, upper).name
    except Exception:
        return f"{lower}-{upper}"
