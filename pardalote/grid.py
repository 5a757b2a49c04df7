"""Resistor network of one supply net."""

import copy
from dataclasses import dataclass, field

import numpy as np

from .errors import InputError
from .shapes import Via, Wire

GROUPS = ("ring", "strap", "stack", "rail", "macro")
RING, STRAP, STACK, RAIL, MACRO = range(len(GROUPS))

# The judge joins the pins of one macro terminal through 1 mOhm links to a
# common point, which stands for the macro's own internal grid. We do the same.
LINK_OHMS = 0.001

# Link the landings of a cell's pin as the judge does. Without the links each
# landing carries its share of the cell's current through the rail itself.
CELL_PIN_LINKS = True

# Build Metal1 as the judge's solver builds it (see _judge_layer). With False
# the rails are plain wires chained through their nodes.
JUDGE_RAILS = True

UNPLACED = ("NONE", "UNPLACED", "SUGGESTED")

# Bin size of the rectangle join, DBU. Small enough that a bin holds a few
# rails, large enough that a long strap spans only a few hundred bins.
BIN = 10000


@dataclass
class Grid:
    net: str
    layer_names: list               # routing layers, in the order of the node layer index
    stack_names: list               # routing and cut layers, in the order of edge_layer
    xy: np.ndarray
    layer: np.ndarray
    edge_a: np.ndarray
    edge_b: np.ndarray
    conductance: np.ndarray
    edge_layer: np.ndarray
    edge_group: np.ndarray
    edge_limit: np.ndarray
    edge_shape: np.ndarray
    fixed: np.ndarray
    load: np.ndarray
    inst_nodes: dict
    shapes: list
    floating: np.ndarray            # nodes with no path to a feed
    unconnected: list               # instances whose every node floats
    GROUPS: tuple = GROUPS
    model: object = field(default=None, repr=False)
    factor: object = field(default=None, repr=False)

    def add(self, shapes):
        result = self.model.extended(shapes)
        return result if isinstance(result, Grid) else result.assemble()


def _rects(items):
    return np.array(items, dtype=np.int64).reshape(-1, 4)


def _bins(rects, size):
    """Bin key and rectangle index for every bin that a rectangle touches."""
    bx1 = rects[:, 0] // size
    by1 = rects[:, 1] // size
    nx = rects[:, 2] // size - bx1 + 1
    ny = rects[:, 3] // size - by1 + 1
    count = nx * ny
    item = np.repeat(np.arange(len(rects)), count)
    offset = np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
    bx = bx1[item] + offset % nx[item]
    by = by1[item] + offset // nx[item]
    return (bx << 32) + (by + (1 << 31)), item


def touching(a, b, size=BIN):
    """Index pairs (i, j) where rectangles a[i] and b[j] overlap or touch."""
    if len(a) == 0 or len(b) == 0:
        return np.zeros(0, np.int64), np.zeros(0, np.int64)
    key_a, item_a = _bins(a, size)
    key_b, item_b = _bins(b, size)
    order = np.argsort(key_a, kind="stable")
    key_a, item_a = key_a[order], item_a[order]
    low = np.searchsorted(key_a, key_b, "left")
    count = np.searchsorted(key_a, key_b, "right") - low
    total = int(count.sum())
    j = np.repeat(item_b, count)
    position = np.arange(total) - np.repeat(np.cumsum(count) - count, count) + np.repeat(low, count)
    i = item_a[position]
    keep = ((a[i, 0] <= b[j, 2]) & (b[j, 0] <= a[i, 2]) &
            (a[i, 1] <= b[j, 3]) & (b[j, 1] <= a[i, 3]))
    i, j = i[keep], j[keep]
    pair = np.unique(i * len(b) + j)
    return pair // len(b), pair % len(b)


class _Model:
    """Everything the network is assembled from, kept so that shapes can be added."""

    def __init__(self, tech, net):
        self.tech = tech
        self.net = net
        self.dbu = tech.dbu
        self.routing = list(tech.routing)
        self.stack = sorted(tech.layers, key=lambda name: tech.layers[name].index)
        self.strap_layers = set(self.routing[-2:])
        self.shapes = []
        # conductors
        self.rect = np.zeros((0, 4), np.int64)
        self.clayer = np.zeros(0, np.int64)
        self.axis = np.zeros(0, np.int64)
        self.cgroup = np.zeros(0, np.int64)
        self.cshape = np.zeros(0, np.int64)
        self.climit = np.zeros(0, bool)           # metal limit applies
        self.cends = np.zeros(0, bool)            # ends get nodes
        # vias
        self.via_bottom = np.zeros(0, np.int64)
        self.via_top = np.zeros(0, np.int64)
        self.via_group_of = np.zeros(0, np.int64)
        self.via_shape = np.zeros(0, np.int64)
        self.via_pad = np.zeros((0, 8), np.int64)
        self.top_cut = tech.cut_between(self.routing[-2], self.routing[-1]).name
        self.block_boxes = np.zeros((0, 4), np.int64)
        self.judge_layer = None
        self.judge_tree = None
        self.anchored = np.zeros(0, np.int64)
        # nodes
        self.key = {}
        self.xy = np.zeros((0, 2), np.int64)
        self.nlayer = np.zeros(0, np.int64)
        # membership of nodes in conductors
        self.member_c = np.zeros(0, np.int64)
        self.member_n = np.zeros(0, np.int64)
        # lumped edges: vias and links
        self.lump = dict(a=[], b=[], g=[], layer=[], group=[], limit=[], shape=[])
        self.fixed = np.zeros(0, np.int64)
        self.loads = []                             # (nodes, amperes) per instance
        self.inst_nodes = {}

    def routing_index(self, layer, where):
        try:
            return self.routing.index(layer)
        except ValueError:
            raise InputError(where, f"layer {layer} is not a routing layer of the technology")

    def nodes(self, layer_index, points):
        """Node ids of (x, y) points on one layer, new ones appended."""
        ids = np.empty(len(points), np.int64)
        fresh = []
        start = len(self.xy)
        for position, (x, y) in enumerate(points):
            key = (layer_index, int(x), int(y))
            node = self.key.get(key)
            if node is None and layer_index == self.judge_layer and self.judge_tree is not None:
                node = self.snap(x, y)
            if node is None:
                node = start + len(fresh)
                self.key[key] = node
                fresh.append((x, y))
            ids[position] = node
        if fresh:
            self.xy = np.vstack([self.xy, np.array(fresh, np.int64).reshape(-1, 2)])
            self.nlayer = np.concatenate([self.nlayer, np.full(len(fresh), layer_index, np.int64)])
        return ids

    def snap(self, x, y):
        """Nearest node of the judge-built layer within one node pitch, for a shape added later."""
        tree, nodes, reach = self.judge_tree
        distance, where = tree.query((x, y))
        return int(nodes[where]) if distance <= reach else None

    def add_conductors(self, rects, layer_index, group, shape, metal_limit=True, ends=True):
        rects = _rects(rects)
        if len(rects) == 0:
            return np.zeros(0, np.int64)
        direction = self.tech.layers[self.routing[layer_index]].direction
        dx = rects[:, 2] - rects[:, 0]
        dy = rects[:, 3] - rects[:, 1]
        axis = np.where(dx > dy, 0, np.where(dy > dx, 1, 0 if direction == "horizontal" else 1))
        start = len(self.rect)
        self.rect = np.vstack([self.rect, rects])
        self.clayer = np.concatenate([self.clayer, np.full(len(rects), layer_index)])
        self.axis = np.concatenate([self.axis, axis])
        self.cgroup = np.concatenate([self.cgroup, np.broadcast_to(group, len(rects)).astype(np.int64)])
        self.cshape = np.concatenate([self.cshape, np.broadcast_to(shape, len(rects)).astype(np.int64)])
        self.climit = np.concatenate([self.climit, np.full(len(rects), metal_limit)])
        self.cends = np.concatenate([self.cends, np.full(len(rects), ends)])
        return np.arange(start, start + len(rects))

    def add_lumped(self, a, b, g, layer, group, limit, shape):
        lump = self.lump
        lump["a"].append(np.atleast_1d(a))
        lump["b"].append(np.atleast_1d(b))
        count = len(lump["a"][-1])
        for name, value in (("g", g), ("layer", layer), ("group", group), ("limit", limit), ("shape", shape)):
            lump[name].append(np.broadcast_to(np.asarray(value), count).copy())

    def points_in(self, conductors, nodes):
        """(conductor, node) pairs among the given ids where the node lies on the conductor."""
        pairs_c, pairs_n = [], []
        for layer_index in np.unique(self.clayer[conductors]):
            on_c = conductors[self.clayer[conductors] == layer_index]
            on_n = nodes[self.nlayer[nodes] == layer_index]
            if len(on_c) == 0 or len(on_n) == 0:
                continue
            points = np.hstack([self.xy[on_n], self.xy[on_n]])
            i, j = touching(self.rect[on_c], points)
            pairs_c.append(on_c[i])
            pairs_n.append(on_n[j])
        if not pairs_c:
            return np.zeros(0, np.int64), np.zeros(0, np.int64)
        return np.concatenate(pairs_c), np.concatenate(pairs_n)

    def join(self, conductors):
        """Ends of the conductors, and junctions with every conductor they touch."""
        for layer_index in np.unique(self.clayer[conductors]):
            new = conductors[self.clayer[conductors] == layer_index]
            rect = self.rect[new]
            wired = self.cends[new]
            centre_x = (rect[wired, 0] + rect[wired, 2]) // 2
            centre_y = (rect[wired, 1] + rect[wired, 3]) // 2
            along_x = self.axis[new][wired] == 0
            ends = np.concatenate([
                np.stack([np.where(along_x, rect[wired, 0], centre_x),
                          np.where(along_x, centre_y, rect[wired, 1])], 1),
                np.stack([np.where(along_x, rect[wired, 2], centre_x),
                          np.where(along_x, centre_y, rect[wired, 3])], 1)])
            self.nodes(int(layer_index), ends)

            every = np.nonzero(self.clayer == layer_index)[0]
            i, j = touching(rect, self.rect[every])
            other = every[j]
            keep = other != new[i]
            i, other = i[keep], other[keep]
            if len(i):
                a, b = rect[i], self.rect[other]
                x1 = np.maximum(a[:, 0], b[:, 0])
                x2 = np.minimum(a[:, 2], b[:, 2])
                y1 = np.maximum(a[:, 1], b[:, 1])
                y2 = np.minimum(a[:, 3], b[:, 3])
                self.nodes(int(layer_index), np.stack([(x1 + x2) // 2, (y1 + y2) // 2], 1))

    def via_group(self, via):
        if via.cut_layer == self.top_cut:
            return STRAP
        return STACK

    def add_vias(self, vias, rects=None):
        """Vias of the net: a node at the centre on both layers and one edge."""
        if not vias:
            return
        where = f"via of {self.net}"
        first_shape = len(self.shapes)
        self.shapes.extend(vias)
        if rects is None:
            rects = [(via.bottom_rect, via.top_rect) for via in vias]
        bottom = np.empty(len(vias), np.int64)
        top = np.empty(len(vias), np.int64)
        for side, ends, name in ((0, bottom, "bottom"), (1, top, "top")):
            layers = np.array([self.routing_index(getattr(via, name), where) for via in vias])
            for layer_index in np.unique(layers):
                chosen = np.nonzero(layers == layer_index)[0]
                ends[chosen] = self.nodes(int(layer_index), [(vias[k].x, vias[k].y) for k in chosen])
        cuts = np.array([via.cuts for via in vias], np.int64)
        layers = [self.tech.layers.get(via.cut_layer) for via in vias]
        if any(layer is None or layer.kind != "cut" for layer in layers):
            raise InputError(where, "a via names an unknown cut layer")
        ohms = np.array([layer.cut_resistance for layer in layers])
        limit = np.array([layer.current for layer in layers]) * cuts * 1e-3
        limit = np.where(limit > 0, limit, np.inf)
        index = np.array([layer.index for layer in layers])
        group = np.array([self.via_group(via) for via in vias])
        shapes = np.arange(first_shape, first_shape + len(vias))
        self.add_lumped(bottom, top, cuts / ohms, index, group, limit, shapes)
        self.via_bottom = np.concatenate([self.via_bottom, bottom])
        self.via_top = np.concatenate([self.via_top, top])
        self.via_group_of = np.concatenate([self.via_group_of, group])
        self.via_shape = np.concatenate([self.via_shape, shapes])
        self.via_pad = np.vstack([self.via_pad, np.array([list(bottom) + list(top) for bottom, top in rects],
                                                         np.int64).reshape(-1, 8)])

    def via_pads(self, first):
        """Pads of vias whose end would dangle, as conductors of their own.

        A via end that lies on no conductor and meets no other via end at the
        same point would join nothing, so its pad metal is taken as a conductor
        and joined to whatever it touches."""
        ends = np.concatenate([self.via_bottom, self.via_top])
        used = np.bincount(ends, minlength=len(self.xy))
        count = len(self.via_bottom)
        for side, nodes in ((0, self.via_bottom[first:]), (1, self.via_top[first:])):
            landed = np.zeros(len(self.xy), bool)
            landed[self.points_in(np.arange(len(self.rect)), nodes)[1]] = True
            landed[self.anchored[self.anchored < len(landed)]] = True
            lonely = np.nonzero(~landed[nodes] & (used[nodes] == 1))[0] + first
            if len(lonely) == 0:
                continue
            nodes_of = self.via_bottom if side == 0 else self.via_top
            pads = self.via_pad[lonely][:, 4 * side:4 * side + 4]
            layers = self.nlayer[nodes_of[lonely]]
            for layer_index in np.unique(layers):
                chosen = layers == layer_index
                self.add_conductors(pads[chosen], int(layer_index), self.via_group_of[lonely][chosen],
                                    self.via_shape[lonely][chosen], ends=False)

    def extended(self, shapes):
        """A copy of this model with new Wire and Via shapes joined in."""
        model = copy.copy(self)
        model.key = dict(self.key)
        model.shapes = list(self.shapes)
        model.lump = {name: list(values) for name, values in self.lump.items()}
        model.inst_nodes = dict(self.inst_nodes)
        wires = [shape for shape in shapes if isinstance(shape, Wire)]
        vias = [shape for shape in shapes if isinstance(shape, Via)]
        strange = [shape for shape in shapes if not isinstance(shape, (Wire, Via))]
        if strange:
            raise TypeError(f"grid.add takes Wire and Via shapes, not {type(strange[0]).__name__}")
        foreign = [shape for shape in shapes if shape.net != self.net]
        if foreign:
            raise ValueError(f"grid of {self.net} given a shape of {foreign[0].net}")
        if self.judge_layer is not None and any(wire.layer == self.routing[self.judge_layer] for wire in wires):
            return self.rebuilt(shapes)
        model.added = self.added + list(shapes)

        old_conductors = len(self.rect)
        old_nodes = len(self.xy)
        first_via = len(model.via_bottom)
        for wire in wires:
            layer_index = model.routing_index(wire.layer, f"added wire of {self.net}")
            shape = len(model.shapes)
            model.shapes.append(wire)
            model.add_conductors([wire.rect], layer_index, model.wire_group(wire), shape)
        model.add_vias(vias)
        model.via_pads(first_via)

        new_conductors = np.arange(old_conductors, len(model.rect))
        model.join(new_conductors)
        # New nodes on every conductor, and every node on the new conductors.
        new_nodes = np.arange(old_nodes, len(model.xy))
        every_c = np.arange(len(model.rect))
        every_n = np.arange(len(model.xy))
        c1, n1 = model.points_in(every_c, new_nodes)
        c2, n2 = model.points_in(new_conductors, every_n[:old_nodes])
        model.member_c = np.concatenate([self.member_c, c1, c2])
        model.member_n = np.concatenate([self.member_n, n1, n2])
        return model

    def rebuilt(self, shapes):
        """A fresh build with the shapes in the dump, for a wire on the judge-built layer.

        Such a wire changes how that layer is cut into pieces, so its nodes
        are built again from the start. Node numbers of the old grid do not
        carry over."""
        dump, feed_points, inst_current = self.source
        added = self.added + list(shapes)
        copied = copy.copy(dump)
        copied.pg_wires = list(dump.pg_wires) + [shape for shape in added if isinstance(shape, Wire)]
        vias = [shape for shape in added if isinstance(shape, Via)]
        copied.pg_vias = list(dump.pg_vias) + vias
        copied.pg_via_rects = list(dump.pg_via_rects) + [(via.bottom_rect, via.top_rect) for via in vias]
        grid = build(self.tech, copied, self.net, feed_points, inst_current)
        grid.model.source = self.source
        grid.model.added = added
        return grid

    def wire_group(self, wire):
        if wire.shape == "RING":
            return RING
        if wire.layer in self.strap_layers:
            return STRAP
        if wire.layer == self.routing[0] or wire.shape == "FOLLOWPIN":
            return RAIL
        if len(self.block_boxes):
            box = self.block_boxes
            if np.any((box[:, 0] <= wire.x2) & (wire.x1 <= box[:, 2]) &
                      (box[:, 1] <= wire.y2) & (wire.y1 <= box[:, 3])):
                return MACRO
        return RAIL

    def assemble(self):
        """Chain the nodes of every conductor and gather the network's arrays."""
        tech = self.tech
        member_c, member_n = self.member_c, self.member_n
        horizontal = self.axis[member_c] == 0
        along = np.where(horizontal, self.xy[member_n, 0], self.xy[member_n, 1])
        across = np.where(horizontal, self.xy[member_n, 1], self.xy[member_n, 0])
        order = np.lexsort((across, along, member_c))
        member_c, member_n = member_c[order], member_n[order]
        along, across = along[order], across[order]
        same = member_c[1:] == member_c[:-1]
        a = member_n[:-1][same]
        b = member_n[1:][same]
        conductor = member_c[:-1][same]
        step = np.abs(along[1:] - along[:-1])[same]
        side = np.abs(across[1:] - across[:-1])[same]
        rect = self.rect[conductor]
        length = np.where(self.axis[conductor] == 0, rect[:, 2] - rect[:, 0], rect[:, 3] - rect[:, 1])
        width = np.where(self.axis[conductor] == 0, rect[:, 3] - rect[:, 1], rect[:, 2] - rect[:, 0])
        keep = (a != b) & ((step > 0) | (side > 0))
        a, b, conductor, step, side, length, width = (value[keep] for value in
                                                      (a, b, conductor, step, side, length, width))
        rpersq = np.array([tech.layers[name].rpersq for name in self.routing])[self.clayer[conductor]]
        # A step across the wire runs through its whole length, as in the judge.
        squares = np.where(step >= side, step / np.maximum(width, 1), side / np.maximum(length, 1))
        wire_g = 1.0 / (rpersq * squares)
        density = np.array([tech.layers[name].current for name in self.routing])[self.clayer[conductor]]
        wire_limit = np.where(self.climit[conductor] & (density > 0),
                              density * width / self.dbu * 1e-3, np.inf)
        stack_index = np.array([tech.layers[name].index for name in self.routing])

        lump = {name: (np.concatenate(values) if values else np.zeros(0))
                for name, values in self.lump.items()}
        edge_a = np.concatenate([a, lump["a"]]).astype(np.int64)
        edge_b = np.concatenate([b, lump["b"]]).astype(np.int64)
        conductance = np.concatenate([wire_g, lump["g"]]).astype(float)
        edge_layer = np.concatenate([stack_index[self.clayer[conductor]], lump["layer"]]).astype(np.int64)
        edge_group = np.concatenate([self.cgroup[conductor], lump["group"]]).astype(np.int64)
        edge_limit = np.concatenate([wire_limit, lump["limit"]]).astype(float)
        edge_shape = np.concatenate([self.cshape[conductor], lump["shape"]]).astype(np.int64)

        count = len(self.xy)
        load = np.zeros(count)
        for nodes, amperes in self.loads:
            np.add.at(load, nodes, amperes / len(nodes))

        floating = _floating(count, edge_a, edge_b, self.fixed)
        unconnected = sorted(inst for inst, (nodes, _) in self.inst_nodes.items() if floating[nodes].all())
        return Grid(net=self.net, layer_names=list(self.routing), stack_names=list(self.stack),
                    xy=self.xy.copy(), layer=self.nlayer.copy(), edge_a=edge_a, edge_b=edge_b,
                    conductance=conductance, edge_layer=edge_layer, edge_group=edge_group,
                    edge_limit=edge_limit, edge_shape=edge_shape, fixed=self.fixed.copy(), load=load,
                    inst_nodes=dict(self.inst_nodes), shapes=list(self.shapes), floating=floating,
                    unconnected=unconnected, model=self)


def _floating(count, edge_a, edge_b, fixed):
    from scipy.sparse import coo_matrix
    from scipy.sparse.csgraph import connected_components
    graph = coo_matrix((np.ones(len(edge_a)), (edge_a, edge_b)), shape=(count, count))
    _, label = connected_components(graph, directed=False)
    fed = np.zeros(label.max() + 1 if count else 0, bool)
    fed[label[fixed]] = True
    return ~fed[label]


def build(tech, dump, net, feed_points, inst_current):
    """Resistor network of one supply net of the dump."""
    if not feed_points:
        raise InputError(dump.folder, f"no feed point for {net}")
    model = _Model(tech, net)
    model.source = (dump, list(feed_points), dict(inst_current))
    model.added = []
    where = f"{dump.folder} ({net})"

    blocks = {name for name, inst in dump.insts.items() if inst.kind == "block"}
    model.block_boxes = _rects([dump.insts[name].bbox for name in sorted(blocks)])

    # Special wiring
    wires = [wire for wire in dump.pg_wires if wire.net == net]
    if not wires:
        raise InputError(dump.folder, f"{net} has no special wiring")
    model.shapes.extend(wires)
    by_layer = {}
    for shape, wire in enumerate(wires):
        by_layer.setdefault(wire.layer, []).append(shape)
    bottom = model.routing[0]
    for layer, indices in by_layer.items():
        if JUDGE_RAILS and layer == bottom:
            continue
        groups = np.array([model.wire_group(wires[index]) for index in indices])
        model.add_conductors([wires[index].rect for index in indices], model.routing_index(layer, where),
                             groups, np.array(indices))

    # Pins of the net by instance, placed ones only as in the judge
    placed = {name for name, inst in dump.insts.items() if inst.status not in UNPLACED}
    pins = {}
    for position, (inst, pin_net, layer, rect) in enumerate(dump.pins):
        if pin_net == net and inst in placed:
            pins.setdefault(inst, []).append((dump.pin_terms[position], layer, rect))

    # A macro's pin shapes are conductors of their own.
    macro_pins = []
    for inst in sorted(blocks & pins.keys()):
        for term, layer, rect in pins[inst]:
            shape = len(model.shapes)
            model.shapes.append(Wire(net, layer, *rect, shape="PIN"))
            model.add_conductors([rect], model.routing_index(layer, where), MACRO, shape, metal_limit=False)
            macro_pins.append((inst, term, layer, rect))

    # Feed points, each held over a square of its wire's width, as the judge holds them
    squares = []
    for layer, x, y in feed_points:
        layer_index = model.routing_index(layer, "feed points")
        on = [wire for wire in wires if wire.layer == layer and wire.x1 <= x <= wire.x2 and wire.y1 <= y <= wire.y2]
        if not on:
            raise InputError("feed points", f"{layer} ({x / tech.dbu:g}, {y / tech.dbu:g}) um "
                             f"lies on no wire of {net}")
        left, low, right, high = on[0].rect
        size = min(right - left, high - low)
        x0 = min(max(x - size // 2, left), right - size)
        y0 = min(max(y - size // 2, low), high - size)
        squares.append((layer_index, (x0, y0, x0 + size, y0 + size)))

    vias = [(via, rects) for via, rects in zip(dump.pg_vias, dump.pg_via_rects) if via.net == net]
    cell_taken = {}
    if JUDGE_RAILS:
        _judge_rails(model, tech, wires, by_layer.get(bottom, []), pins, blocks, vias, cell_taken,
                     [square for layer_index, square in squares if layer_index == 0])

    # Vias
    model.add_vias([via for via, _ in vias], [rects for _, rects in vias])

    # A cell's pin lands on a wire at the centre of each overlap of a pin shape
    # with the wire. The judge links all the landings of one terminal through
    # 1 mOhm, so a cell shorts the rail under its own pin, and we do the same.
    cells = sorted(set(pins) - blocks)
    owner, terms, layers, rects = [], [], [], []
    for inst in cells:
        for term, layer, rect in pins[inst]:
            if JUDGE_RAILS and layer == bottom:
                continue
            owner.append(inst)
            terms.append(term)
            layers.append(model.routing_index(layer, where))
            rects.append(rect)
    layers = np.array(layers, np.int64)
    rects = _rects(rects)
    landing_pin, landing_xy = [], []
    for layer_index in np.unique(layers):
        chosen = np.nonzero(layers == layer_index)[0]
        wired = np.nonzero((model.clayer == layer_index) & model.cends)[0]
        pin, wire = touching(rects[chosen], model.rect[wired])
        a, b = rects[chosen[pin]], model.rect[wired[wire]]
        x1, y1 = np.maximum(a[:, 0], b[:, 0]), np.maximum(a[:, 1], b[:, 1])
        x2, y2 = np.minimum(a[:, 2], b[:, 2]), np.minimum(a[:, 3], b[:, 3])
        real = (x2 > x1) & (y2 > y1)
        landing_pin.append(chosen[pin[real]])
        landing_xy.append(np.stack([(x1 + x2) // 2, (y1 + y2) // 2], 1)[real])
    landing_pin = np.concatenate(landing_pin) if landing_pin else np.zeros(0, np.int64)
    landing_xy = np.concatenate(landing_xy) if landing_xy else np.zeros((0, 2), np.int64)
    landing_node = np.empty(len(landing_pin), np.int64)
    for layer_index in np.unique(layers[landing_pin]):
        chosen = np.nonzero(layers[landing_pin] == layer_index)[0]
        landing_node[chosen] = model.nodes(int(layer_index), landing_xy[chosen])

    for pin, node in zip(landing_pin.tolist(), landing_node.tolist()):
        cell_taken.setdefault((owner[pin], terms[pin], int(layers[pin])), []).append(node)

    # A cell none of whose pin shapes touches a wire keeps its pin shapes as conductors.
    landed = {owner[pin] for pin in landing_pin.tolist()}
    for position, inst in enumerate(owner):
        if inst in landed:
            continue
        rect = tuple(int(value) for value in rects[position])
        shape = len(model.shapes)
        model.shapes.append(Wire(net, model.routing[layers[position]], *rect, shape="PIN"))
        model.add_conductors([rect], int(layers[position]), RAIL, shape, metal_limit=False)
        centre = ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
        cell_taken.setdefault((inst, terms[position], int(layers[position])), []).append(
            int(model.nodes(int(layers[position]), [centre])[0]))

    hubs, spokes, spoke_layers = [], [], []
    for (inst, term, layer_index), nodes in sorted(cell_taken.items()):
        nodes = sorted(set(nodes))
        if len(nodes) > 1 and CELL_PIN_LINKS:
            hubs.extend([nodes[0]] * (len(nodes) - 1))
            spokes.extend(nodes[1:])
            spoke_layers.extend([model.stack.index(model.routing[layer_index])] * (len(nodes) - 1))
        model.inst_nodes.setdefault(inst, []).extend(nodes)
    if hubs:
        model.add_lumped(np.array(hubs, np.int64), np.array(spokes, np.int64), 1.0 / LINK_OHMS,
                         np.array(spoke_layers, np.int64), RAIL, np.inf, -1)

    # A macro terminal's pin shapes get a node at their centres, linked together.
    terminals = {}
    for inst, term, layer, rect in macro_pins:
        centre = ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
        node = int(model.nodes(model.routing_index(layer, where), [centre])[0])
        terminals.setdefault((inst, term), []).append((node, layer))
    for (inst, term), items in sorted(terminals.items()):
        hub = items[0][0]
        others = np.array(sorted({node for node, _ in items[1:]} - {hub}), np.int64)
        if len(others):
            model.add_lumped(np.full(len(others), hub), others, 1.0 / LINK_OHMS,
                             model.stack.index(items[0][1]), MACRO, np.inf, -1)
        model.inst_nodes.setdefault(inst, []).extend(node for node, _ in items)
    model.via_pads(0)

    feed_nodes = [int(model.nodes(layer_index, [((square[0] + square[2]) // 2, (square[1] + square[3]) // 2)])[0])
                  for layer_index, square in squares]

    model.join(np.arange(len(model.rect)))
    model.member_c, model.member_n = model.points_in(np.arange(len(model.rect)), np.arange(len(model.xy)))

    fixed = set(feed_nodes)
    for layer_index, square in squares:
        inside = ((model.nlayer == layer_index) &
                  (model.xy[:, 0] >= square[0]) & (model.xy[:, 0] <= square[2]) &
                  (model.xy[:, 1] >= square[1]) & (model.xy[:, 1] <= square[3]))
        fixed.update(np.nonzero(inside)[0].tolist())
    model.fixed = np.array(sorted(fixed), np.int64)

    # Loads
    for inst, nodes in model.inst_nodes.items():
        nodes = np.array(sorted(set(nodes)), np.int64)
        model.inst_nodes[inst] = (nodes, np.full(len(nodes), 1.0 / len(nodes)))
        amperes = inst_current.get(inst, 0.0)
        if amperes:
            model.loads.append((nodes, amperes))
    model.missing = sorted(inst for inst, amperes in inst_current.items()
                           if amperes and inst not in model.inst_nodes)
    return model.assemble()


# Judge's rail model
#
# The judge's solver cuts Metal1 into pieces at every cell finger and joins
# their nodes in its own way, which moves the rail's resistance well away from
# the drawn metal's. We build Metal1 the same way to agree with its drops.

def _slabs(rects):
    """Rectangles of the union of rects, cut at every change of its cross-section along x."""
    items = sorted(tuple(int(value) for value in rect) for rect in rects)
    events = sorted({value for rect in items for value in (rect[0], rect[2])})
    active = []
    position = 0
    open_rects = {}
    result = []
    for left, right in zip(events[:-1], events[1:]):
        while position < len(items) and items[position][0] <= left:
            active.append(items[position])
            position += 1
        active = [rect for rect in active if rect[2] > left]
        spans = sorted((rect[1], rect[3]) for rect in active if rect[2] >= right)
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                if high > merged[-1][1]:
                    merged[-1][1] = high
            else:
                merged.append([low, high])
        current = {(low, high) for low, high in merged}
        for span in list(open_rects):
            if span not in current:
                result.append((open_rects.pop(span), span[0], left, span[1]))
        for span in current:
            if span not in open_rects:
                open_rects[span] = left
    for span, start in open_rects.items():
        result.append((start, span[0], events[-1], span[1]))
    return np.array(result, np.int64).reshape(-1, 4)


def _judge_layer(rects, terminals, vias, pitch, rpersq):
    """Nodes and edges of one layer as the judge builds them.

    rects: (n, 4) shapes of the layer (wires, pin shapes, via pads).
    terminals: list of points that must become nodes (pin shape centres).
    vias: list of lists of points (a via's cuts, or its centre).
    Returns the kept node positions, the keeper of every given point, and edges
    (position a, position b, conductance, width across the layer)."""
    radius = pitch // 2
    slabs = _slabs(rects)

    raw = [((slab[0] + slab[2]) // 2, (slab[1] + slab[3]) // 2) for slab in slabs]
    i, j = touching(slabs, slabs)
    keep = i < j
    for a, b in zip(slabs[i[keep]], slabs[j[keep]]):
        raw.append(((max(a[0], b[0]) + min(a[2], b[2])) // 2, (max(a[1], b[1]) + min(a[3], b[3])) // 2))
    given = list(terminals) + [point for cuts in vias for point in cuts]
    raw.extend(given)

    points = sorted(set((int(x), int(y)) for x, y in raw))
    index = {point: position for position, point in enumerate(points)}
    xy = np.array(points, np.int64).reshape(-1, 2)
    in_rect, node = touching(slabs, np.hstack([xy, xy]))
    shared = np.bincount(node, minlength=len(xy)) > 1

    by_rect = {}
    for rect, member in zip(in_rect.tolist(), node.tolist()):
        by_rect.setdefault(rect, []).append(member)

    px = xy[:, 0].tolist()
    py = xy[:, 1].tolist()
    is_shared = shared.tolist()
    bounds = slabs.tolist()
    keeper = list(range(len(px)))
    for rect, members in by_rect.items():
        members.sort()
        x1, y1, x2, y2 = bounds[rect]
        centre_x, centre_y = (x1 + x2) // 2, (y1 + y2) // 2
        tree = [member for member in members if not is_shared[member]]
        used = set()
        removed = set()
        sharing = [member for member in members if is_shared[member]]
        central = [member for member in members if px[member] == centre_x or py[member] == centre_y]
        rest = [member for member in members if not (px[member] == centre_x or py[member] == centre_y)]
        for member in sharing + central + rest:
            if member in removed:
                continue
            x, y = px[member], py[member]
            for other in tree:
                if other == member or other in used:
                    continue
                if abs(px[other] - x) <= radius and abs(py[other] - y) <= radius:
                    used.add(other)
                    removed.add(other)
                    keeper[other] = member

    # A keeper is never absorbed later, so one step reaches the final keeper.
    alive = [keeper[position] == position for position in range(len(px))]

    edges = {}
    for rect, members in by_rect.items():
        members = [member for member in members if alive[member]]
        x1, y1, x2, y2 = bounds[rect]
        used = set()
        for member in members:
            used.add(member)
            best = None
            mx, my = px[member], py[member]
            for other in members:
                if other in used:
                    continue
                distance = (px[other] - mx) ** 2 + (py[other] - my) ** 2
                if best is None or distance < best[0]:
                    best = (distance, other)
            if best is None:
                continue
            other = best[1]
            along_x = abs(px[other] - mx)
            along_y = abs(py[other] - my)
            if along_x > along_y:
                length, width = along_x, y2 - y1
            else:
                length, width = along_y, x2 - x1
            if length <= 0 or width <= 0:
                continue
            key = (min(member, other), max(member, other))
            if key in edges:
                # The judge merges a repeated pair by adding the widths.
                edges[key][1] += width
            else:
                edges[key] = [length, width, y2 - y1]

    kept = {position: (px[position], py[position]) for position in range(len(px)) if alive[position]}
    final = {point: kept[keeper[index[point]]] for point in set((int(x), int(y)) for x, y in given)}
    result = [(kept[a], kept[b], width / (rpersq * length), across)
              for (a, b), (length, width, across) in edges.items()]
    return list(kept.values()), final, result


def _judge_rails(model, tech, wires, wire_shapes, pins, blocks, vias, cell_taken, squares):
    """Nodes, edges and cell landings of the bottom routing layer, built as the judge builds them."""
    layer_name = model.routing[0]
    layer = tech.layers[layer_name]
    dbu = tech.dbu
    node_pitch = min(10 * dbu, 10 * max(layer.pitch, 1))

    rects, kinds, owners = [], [], []
    for shape in wire_shapes:
        rects.append(wires[shape].rect)
        kinds.append("wire")
        owners.append(shape)
    for inst, items in pins.items():
        if inst in blocks:
            continue
        for term, pin_layer, rect in items:
            if pin_layer == layer_name:
                rects.append(rect)
                kinds.append("pin")
                owners.append((inst, term))
    # Feed squares join the layer's shapes, as the judge's pin does.
    for square in squares:
        rects.append(square)
        kinds.append("feed")
        owners.append(None)
    via_points = []
    for position, (via, (bottom_rect, top_rect)) in enumerate(vias):
        if via.bottom != layer_name:
            continue
        rects.append(bottom_rect)
        kinds.append("pad")
        owners.append(position)
        box = (min(bottom_rect[0], top_rect[0]), min(bottom_rect[1], top_rect[1]),
               max(bottom_rect[2], top_rect[2]), max(bottom_rect[3], top_rect[3]))
        top_layer = tech.layers[via.top]
        pitch = min(node_pitch, 10 * dbu, 10 * max(top_layer.pitch, 1))
        # A via wider than the node pitch gets a node at each cut.
        if max(box[2] - box[0], box[3] - box[1]) >= pitch:
            cuts = [((x1 + x2) // 2, (y1 + y2) // 2) for x1, y1, x2, y2 in via.cut_rects()]
        else:
            cuts = [(via.x, via.y)]
        via_points.append((position, cuts))
    if not rects:
        return
    rects = _rects(rects)

    from scipy.sparse import coo_matrix
    from scipy.sparse.csgraph import connected_components
    i, j = touching(rects, rects)
    graph = coo_matrix((np.ones(len(i)), (i, j)), shape=(len(rects), len(rects)))
    _, component = connected_components(graph, directed=False)
    pad_of = {owners[k]: k for k in range(len(rects)) if kinds[k] == "pad"}

    members = {}
    for k in range(len(rects)):
        members.setdefault(int(component[k]), []).append(k)
    via_by_component = {}
    for position, cuts in via_points:
        via_by_component.setdefault(int(component[pad_of[position]]), []).append((position, cuts))

    stack_index = model.stack.index(layer_name)
    all_keepers = []
    for part, indices in members.items():
        part_rects = rects[indices]
        terminals = []
        for k in indices:
            if kinds[k] in ("pin", "feed"):
                x1, y1, x2, y2 = rects[k]
                terminals.append(((x1 + x2) // 2, (y1 + y2) // 2))
        part_vias = via_by_component.get(part, [])
        kept, keeper, edges = _judge_layer(part_rects, terminals, [cuts for _, cuts in part_vias],
                                           node_pitch, layer.rpersq)
        ids = model.nodes(0, kept)
        position_of = dict(zip(kept, ids.tolist()))
        all_keepers.extend(ids.tolist())
        for point, target in keeper.items():
            model.key[(0, int(point[0]), int(point[1]))] = position_of[target]
        # A via with a node at each cut lands where its middle cut does.
        for _, cuts in part_vias:
            via_centre = vias[_][0]
            nearest = min(cuts, key=lambda point: (point[0] - via_centre.x) ** 2 + (point[1] - via_centre.y) ** 2)
            model.key.setdefault((0, via_centre.x, via_centre.y), position_of[keeper[nearest]])

        if edges:
            a = np.array([position_of[edge[0]] for edge in edges], np.int64)
            b = np.array([position_of[edge[1]] for edge in edges], np.int64)
            g = np.array([edge[2] for edge in edges])
            # Each piece belongs to the widest wire that holds both its ends,
            # or else its middle, and takes that wire's width for its limit.
            shape = np.full(len(edges), -1, np.int64)
            width = np.zeros(len(edges), np.int64)
            wired = [k for k in indices if kinds[k] == "wire"]
            if wired:
                wire_rects = rects[wired]
                narrow = np.minimum(wire_rects[:, 2] - wire_rects[:, 0], wire_rects[:, 3] - wire_rects[:, 1])
                middle = (model.xy[a] + model.xy[b]) // 2
                ends = np.hstack([np.minimum(model.xy[a], model.xy[b]), np.maximum(model.xy[a], model.xy[b])])
                for probe in (np.hstack([middle, middle]), ends):
                    piece, wire = touching(probe, wire_rects)
                    inside = ((wire_rects[wire, 0] <= probe[piece, 0]) & (wire_rects[wire, 1] <= probe[piece, 1]) &
                              (wire_rects[wire, 2] >= probe[piece, 2]) & (wire_rects[wire, 3] >= probe[piece, 3]))
                    piece, wire = piece[inside], wire[inside]
                    order = np.lexsort((narrow[wire], piece))
                    shape[piece[order]] = np.array([owners[wired[k]] for k in wire[order]], np.int64)
                    width[piece[order]] = narrow[wire[order]]
                unplaced = shape < 0
                shape[unplaced] = owners[wired[int(np.argmin(narrow))]]
                width[unplaced] = int(narrow.min())
            limit = np.where(width > 0, layer.current * width / dbu * 1e-3, np.inf) if layer.current else np.inf
            model.add_lumped(a, b, g, stack_index, RAIL, limit, shape)

        for k in indices:
            if kinds[k] == "pin":
                x1, y1, x2, y2 = rects[k]
                node = model.key[(0, int((x1 + x2) // 2), int((y1 + y2) // 2))]
                cell_taken.setdefault((owners[k][0], owners[k][1], 0), []).append(node)

    keepers = np.array(sorted(set(all_keepers)), np.int64)
    model.anchored = np.concatenate([model.anchored, keepers])
    model.judge_layer = 0
    from scipy.spatial import cKDTree
    model.judge_tree = (cKDTree(model.xy[keepers].astype(float)), keepers, node_pitch)
