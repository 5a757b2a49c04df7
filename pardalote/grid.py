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
        self.via_lump = np.zeros(0, np.int64)     # lumped chunk and offset of each via's edge
        self.via_offset = np.zeros(0, np.int64)
        self.judge_layer = None
        self.rails = None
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
        self.squares = []                           # (layer index, feed square)
        self.loads = []                             # (nodes, amperes) per instance
        self.load_of = {}                           # instance -> position in loads
        self.inst_nodes = {}
        self.cell_nodes = {}                        # (inst, term, layer index) -> landings
        self.cell_keys = {}                         # inst -> its keys in cell_nodes
        self.cell_order = {}                        # key in cell_nodes -> its place in sorted order
        self.link_chunk = None
        self.link_owner = np.zeros(0, np.int64)     # cell_order of each link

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
            if node is None:
                node = start + len(fresh)
                self.key[key] = node
                fresh.append((x, y))
            ids[position] = node
        if fresh:
            self.xy = np.vstack([self.xy, np.array(fresh, np.int64).reshape(-1, 2)])
            self.nlayer = np.concatenate([self.nlayer, np.full(len(fresh), layer_index, np.int64)])
        return ids

    def held(self, nodes):
        """The given nodes that lie in a feed square of their layer, edges included."""
        found = [np.zeros(0, np.int64)]
        for layer_index, square in self.squares:
            x, y = self.xy[nodes, 0], self.xy[nodes, 1]
            inside = ((self.nlayer[nodes] == layer_index) & (x >= square[0]) & (x <= square[2]) &
                      (y >= square[1]) & (y <= square[3]))
            found.append(nodes[inside])
        return np.unique(np.concatenate(found))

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

    def add_lumped(self, a, b, g, layer, group, limit, shape, at=None):
        """Append a chunk of lumped edges, or replace chunk `at`. Returns the chunk's index."""
        a, b = np.atleast_1d(a), np.atleast_1d(b)
        values = {"a": a, "b": b}
        for name, value in (("g", g), ("layer", layer), ("group", group), ("limit", limit), ("shape", shape)):
            values[name] = np.broadcast_to(np.asarray(value), len(a)).copy()
        if at is None:
            at = len(self.lump["a"])
            for name, value in values.items():
                self.lump[name].append(value)
        else:
            for name, value in values.items():
                self.lump[name][at] = value
        return at

    def link_cells(self, keys):
        """Link the landings of each given cell terminal to its first one.

        The links of all cells are one chunk, in which those of the given
        terminals replace any they had before."""
        hubs, spokes, layers, owners = [], [], [], []
        for key in keys:
            nodes = self.cell_nodes[key]
            if len(nodes) > 1 and CELL_PIN_LINKS:
                count = len(nodes) - 1
                hubs.extend([nodes[0]] * count)
                spokes.extend(nodes[1:])
                layers.extend([self.stack.index(self.routing[key[2]])] * count)
                owners.extend([self.cell_order[key]] * count)
        a, b = np.array(hubs, np.int64), np.array(spokes, np.int64)
        layers, owners = np.array(layers, np.int64), np.array(owners, np.int64)
        if self.link_chunk is not None:
            keep = ~np.isin(self.link_owner, [self.cell_order[key] for key in keys])
            chunk = self.link_chunk
            a = np.concatenate([self.lump["a"][chunk][keep], a])
            b = np.concatenate([self.lump["b"][chunk][keep], b])
            layers = np.concatenate([self.lump["layer"][chunk][keep], layers])
            owners = np.concatenate([self.link_owner[keep], owners])
        elif not len(a):
            return
        self.link_chunk = self.add_lumped(a, b, 1.0 / LINK_OHMS, layers, RAIL, np.inf, -1, at=self.link_chunk)
        self.link_owner = owners

    def set_inst_nodes(self, inst, nodes):
        nodes = np.array(sorted(set(nodes)), np.int64)
        self.inst_nodes[inst] = (nodes, np.full(len(nodes), 1.0 / len(nodes)))
        if inst in self.load_of:
            position = self.load_of[inst]
            self.loads[position] = (nodes, self.loads[position][1])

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
        chunk = self.add_lumped(bottom, top, cuts / ohms, index, group, limit, shapes)
        self.via_lump = np.concatenate([self.via_lump, np.full(len(vias), chunk, np.int64)])
        self.via_offset = np.concatenate([self.via_offset, np.arange(len(vias), dtype=np.int64)])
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
        dropped = np.zeros(0, np.int64)
        if self.judge_layer is not None:
            bottom = self.routing[self.judge_layer]
            dropped = model.extend_rails([(first_via + k, via) for k, via in enumerate(vias) if via.bottom == bottom])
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

        # New nodes in a feed square are held, as a fresh build holds them,
        # and so is the node that a square's centre now lands on.
        centres = [model.key[(layer_index, (square[0] + square[2]) // 2, (square[1] + square[3]) // 2)]
                   for layer_index, square in model.squares]
        fixed = np.setdiff1d(np.union1d(self.fixed, model.held(new_nodes)), dropped)
        model.fixed = np.union1d(fixed, np.array(centres, np.int64))
        return model

    def rail_part(self, indices, vias, reuse=None):
        """Nodes and pieces of one polygon of the judge-built layer, given the
        indices of its shapes and of the vias on it. A kept point that is in
        reuse keeps that node. Returns the kept nodes and the pieces' chunk."""
        rails = self.rails
        layer_index = self.judge_layer
        layer = self.tech.layers[self.routing[layer_index]]
        terminals = [((x1 + x2) // 2, (y1 + y2) // 2)
                     for k, (x1, y1, x2, y2) in zip(indices, rails.rects[indices].tolist())
                     if rails.kinds[k] in ("pin", "feed")]
        kept, keeper, edges = _judge_layer(rails.rects[indices], terminals, [rails.vias[via][2] for via in vias],
                                           rails.pitch, layer.rpersq)
        for point in kept:
            if reuse and point in reuse:
                self.key[(layer_index, *point)] = reuse[point]
        ids = self.nodes(layer_index, kept)
        position_of = dict(zip(kept, ids.tolist()))
        for point, target in keeper.items():
            self.key[(layer_index, int(point[0]), int(point[1]))] = position_of[target]
        # A via with a node at each cut lands where its middle cut does.
        for position in vias:
            via, _, cuts = rails.vias[position]
            nearest = min(cuts, key=lambda point: (point[0] - via.x) ** 2 + (point[1] - via.y) ** 2)
            self.key.setdefault((layer_index, via.x, via.y), position_of[keeper[nearest]])
        if not edges:
            return ids, None

        a = np.array([position_of[edge[0]] for edge in edges], np.int64)
        b = np.array([position_of[edge[1]] for edge in edges], np.int64)
        g = np.array([edge[2] for edge in edges])
        limit, shape = self.rail_limits(a, b, indices)
        return ids, self.add_lumped(a, b, g, self.stack.index(self.routing[layer_index]), RAIL, limit, shape)

    def rail_limits(self, a, b, indices):
        """Current limit and wire shape of pieces a-b of the polygon with the given shapes.

        Each piece belongs to the widest wire that holds both its ends, or
        else its middle, and takes that wire's width for its limit."""
        rails = self.rails
        layer = self.tech.layers[self.routing[self.judge_layer]]
        shape = np.full(len(a), -1, np.int64)
        width = np.zeros(len(a), np.int64)
        wired = [k for k in indices if rails.kinds[k] == "wire"]
        if wired and len(a):
            wire_rects = rails.rects[wired]
            narrow = np.minimum(wire_rects[:, 2] - wire_rects[:, 0], wire_rects[:, 3] - wire_rects[:, 1])
            middle = (self.xy[a] + self.xy[b]) // 2
            ends = np.hstack([np.minimum(self.xy[a], self.xy[b]), np.maximum(self.xy[a], self.xy[b])])
            for probe in (np.hstack([middle, middle]), ends):
                piece, wire = touching(probe, wire_rects)
                inside = ((wire_rects[wire, 0] <= probe[piece, 0]) & (wire_rects[wire, 1] <= probe[piece, 1]) &
                          (wire_rects[wire, 2] >= probe[piece, 2]) & (wire_rects[wire, 3] >= probe[piece, 3]))
                piece, wire = piece[inside], wire[inside]
                order = np.lexsort((narrow[wire], piece))
                shape[piece[order]] = np.array([rails.owners[wired[k]] for k in wire[order]], np.int64)
                width[piece[order]] = narrow[wire[order]]
            unplaced = shape < 0
            shape[unplaced] = rails.owners[wired[int(np.argmin(narrow))]]
            width[unplaced] = int(narrow.min())
        limit = np.where(width > 0, layer.current * width / self.dbu * 1e-3, np.inf) if layer.current else \
            np.full(len(a), np.inf)
        return limit, shape

    def extend_rails(self, vias):
        """Join (via index, via) pairs onto the judge-built layer, one via at a time.

        A via changes how the judge cuts and joins its polygon only in the
        pieces that hold its pad and points and in their neighbours. So the
        polygon is built twice in a window around the via, without and with
        it, and the difference goes into the network (rail_window). A pad
        that joins two polygons or lies on none, or a window that would take
        half the polygon, builds the polygons again whole with all their new
        pads. Returns the nodes that left the network."""
        if not vias:
            return np.zeros(0, np.int64)
        rails = self.rails = self.rails.copy()
        layer_index = self.judge_layer
        first = min(position for position, _ in vias)
        start = len(rails.rects)
        pad_rects = _rects([via.bottom_rect for _, via in vias])
        pad, hit = touching(pad_rects, rails.rects)
        pad_a, pad_b = touching(pad_rects, pad_rects)
        for position, via in vias:
            rails.vias[position] = (via, len(rails.kinds),
                                    _via_points(self.tech, via, via.bottom_rect, via.top_rect, rails.pitch))
            rails.pads[len(rails.kinds)] = position
            rails.kinds.append("pad")
            rails.owners.append(position)
        rails.rects = np.vstack([rails.rects, pad_rects])
        rails.part = np.concatenate([rails.part, np.full(len(pad_rects), -1, np.int64)])

        self.via_bottom = self.via_bottom.copy()
        self.cell_nodes = dict(self.cell_nodes)
        self.loads = list(self.loads)
        change = _RailChange()
        whole = {}
        for k in range(len(vias)):
            touched = set(rails.part[hit[pad == k]].tolist())
            touched |= {int(rails.part[start + other]) for other in pad_b[pad_a == k].tolist() if other < k}
            if len(touched) == 1:
                part = next(iter(touched))
                if part not in whole and self.rail_window(part, start + k, change):
                    continue
                rails.part[start + k] = part
                whole.setdefault(part, []).append(start + k)
                continue
            pads_of = [start + k] + [index for part in touched for index in whole.pop(part, [])]
            self.rail_rebuild(sorted(touched), pads_of, change)
        for part, pads_of in whole.items():
            self.rail_rebuild([part], pads_of, change)

        # Old vias on the changed pieces move to their new landing
        copied = set()
        for position in sorted(change.vias):
            if position >= first:
                continue
            via = rails.vias[position][0]
            node = self.key[(layer_index, via.x, via.y)]
            if node != self.via_bottom[position]:
                self.via_bottom[position] = node
                chunk = int(self.via_lump[position])
                if chunk not in copied:
                    self.lump["a"][chunk] = self.lump["a"][chunk].copy()
                    copied.add(chunk)
                self.lump["a"][chunk][self.via_offset[position]] = node

        # Cells on the changed pieces land again
        for inst, term in change.terminals:
            landings = []
            for k in rails.pin_rects[(inst, term)]:
                x1, y1, x2, y2 = rails.rects[k].tolist()
                landings.append(self.key[(layer_index, (x1 + x2) // 2, (y1 + y2) // 2)])
            self.cell_nodes[(inst, term, layer_index)] = sorted(set(landings))
        for inst in {inst for inst, _ in change.terminals}:
            self.set_inst_nodes(inst, [node for key in self.cell_keys[inst] for node in self.cell_nodes[key]])
        self.link_cells(sorted((inst, term, layer_index) for inst, term in change.terminals))

        dropped = np.concatenate([np.zeros(0, np.int64)] + change.dropped)
        added = np.concatenate([np.zeros(0, np.int64)] + change.added)
        self.anchored = np.setdiff1d(np.union1d(self.anchored, added), dropped)
        return dropped

    def rail_rebuild(self, parts, pads, change):
        """Build the given polygons and new pads (shape indices) again as one."""
        rails = self.rails
        layer_index = self.judge_layer
        members = np.sort(np.concatenate([rails.members.pop(part) for part in parts] + [np.array(pads, np.int64)]))
        on = sorted(rails.pads[k] for k in members.tolist() if k in rails.pads)
        old_nodes = np.concatenate([rails.nodes.pop(part) for part in parts] + [np.zeros(0, np.int64)])
        for part in parts:
            chunk = rails.chunk.pop(part)
            if chunk is not None:
                self.add_lumped([], [], 0.0, 0, RAIL, np.inf, -1, at=chunk)

        # Forget the old polygons' points, so each is placed again
        points = [tuple(point) for point in self.xy[old_nodes].tolist()]
        for k in members.tolist():
            if rails.kinds[k] in ("pin", "feed"):
                x1, y1, x2, y2 = rails.rects[k].tolist()
                points.append(((x1 + x2) // 2, (y1 + y2) // 2))
        for position in on:
            via, _, cuts = rails.vias[position]
            points += [tuple(point) for point in cuts] + [(via.x, via.y)]
        for x, y in points:
            self.key.pop((layer_index, int(x), int(y)), None)

        reuse = {tuple(point): node for point, node in zip(self.xy[old_nodes].tolist(), old_nodes.tolist())}
        ids, chunk = self.rail_part(members.tolist(), on, reuse)
        label = rails.next_part
        rails.next_part += 1
        rails.part[members] = label
        rails.members[label] = members
        rails.nodes[label] = ids
        rails.chunk[label] = chunk
        change.dropped.append(np.setdiff1d(old_nodes, ids))
        change.added.append(ids)
        change.vias.update(on)
        change.terminals.update(rails.owners[k] for k in members.tolist() if rails.kinds[k] == "pin")

    def rail_window(self, part, index, change):
        """Add the new pad (shape index) and its via's points to one polygon
        by the difference of two builds of a window around it. Returns False,
        with nothing changed, when the window would take half the polygon or
        a changed point has no node."""
        rails = self.rails
        layer_index = self.judge_layer
        layer = self.tech.layers[self.routing[layer_index]]
        members = rails.members[part]
        shapes = rails.rects[members]
        points = rails.vias[rails.owners[index]][2]
        low = min(int(rails.rects[index, 0]), min(x for x, _ in points))
        high = max(int(rails.rects[index, 2]), max(x for x, _ in points))

        # The window grows until everything the via changes, and two rings
        # of neighbours around it, are clear of its cut ends, and until it
        # holds every via that it touches whole.
        margin = rails.pitch
        left, right = low - margin, high + margin
        span = shapes[:, 2].max() - shapes[:, 0].min()
        while True:
            if 2 * (right - left) > span:
                return False
            chosen = members[(shapes[:, 0] < right) & (shapes[:, 2] > left)]
            clipped = rails.rects[chosen].copy()
            clipped[:, 0] = np.maximum(clipped[:, 0], left)
            clipped[:, 2] = np.minimum(clipped[:, 2], right)
            with_via = np.vstack([clipped, rails.rects[index]])
            reach_low, reach_high = _window_reach(clipped, with_via, points)
            near = [rails.pads[k] for k in chosen.tolist() if k in rails.pads]
            for position in near:
                via, pad, cuts_of = rails.vias[position]
                reach_low = min(reach_low, int(rails.rects[pad, 0]), via.x, *(x for x, _ in cuts_of))
                reach_high = max(reach_high, int(rails.rects[pad, 2]), via.x, *(x for x, _ in cuts_of))
            if left < reach_low and reach_high < right:
                break
            margin *= 2
            left, right = min(left, reach_low - margin), max(right, reach_high + margin)

        terminals = []
        for k, (x1, y1, x2, y2) in zip(chosen.tolist(), rails.rects[chosen].tolist()):
            if rails.kinds[k] in ("pin", "feed") and left < (x1 + x2) // 2 < right:
                terminals.append(((x1 + x2) // 2, (y1 + y2) // 2))
        cuts = [rails.vias[position][2] for position in near]
        kept_before, keeper_before, edges_before = _judge_layer(clipped, terminals, cuts, rails.pitch, layer.rpersq)
        kept_after, keeper_after, edges_after = _judge_layer(with_via, terminals, cuts + [points], rails.pitch,
                                                             layer.rpersq)

        # What the via changes
        old_edges = {(a, b): g for a, b, g, _ in edges_before}
        new_edges = {(a, b): g for a, b, g, _ in edges_after}
        removed = [pair for pair, g in old_edges.items() if new_edges.get(pair) != g]
        added = [pair for pair, g in new_edges.items() if old_edges.get(pair) != g]
        gone = set(kept_before) - set(kept_after)
        born = sorted(set(kept_after) - set(kept_before))
        count = len(self.xy)
        born_at = {point: count + number for number, point in enumerate(born)}

        def node(point):
            found = born_at.get(point)
            return self.key[(layer_index, *point)] if found is None else found

        # Every node is found before anything changes, and a point that
        # cannot be found leaves the polygon to be built whole.
        try:
            gone_ids = np.array(sorted(self.key[(layer_index, *point)] for point in gone), np.int64)
            removed_ids = [(node(a), node(b)) for a, b in removed]
            landing = {point: node(target) for point, target in keeper_after.items()
                       if keeper_before.get(point) != target}
            new_a = np.array([node(a) for a, _ in added], np.int64)
            new_b = np.array([node(b) for _, b in added], np.int64)
        except KeyError:
            return False
        chunk = rails.chunk[part]
        if chunk is None:
            old_a = old_b = np.zeros(0, np.int64)
        else:
            old_a, old_b = self.lump["a"][chunk], self.lump["b"][chunk]
        size = count + len(born)
        pair_key = np.array([min(a, b) * size + max(a, b) for a, b in removed_ids], np.int64)
        drop = np.isin(np.minimum(old_a, old_b) * size + np.maximum(old_a, old_b), pair_key)
        if int(drop.sum()) != len(removed):
            return False

        # Nodes and landings
        for point in gone:
            self.key.pop((layer_index, *point))
        for point in born:
            self.key.pop((layer_index, *point), None)
        born_ids = self.nodes(layer_index, born)
        for point, target in landing.items():
            self.key[(layer_index, *point)] = target

        # A via centre that is neither a kept point nor a given one lands
        # where the via's middle cut does, as in rail_part.
        given = set(keeper_after)
        for position in near + [rails.owners[index]]:
            via, _, cuts_of = rails.vias[position]
            centre = (layer_index, via.x, via.y)
            found = self.key.get(centre)
            if (via.x, via.y) in given or (found is not None and tuple(self.xy[found]) == (via.x, via.y)):
                continue
            nearest = min(cuts_of, key=lambda point: (point[0] - via.x) ** 2 + (point[1] - via.y) ** 2)
            self.key[centre] = self.key[(layer_index, *nearest)]

        # Pieces
        new_g = np.array([new_edges[pair] for pair in added], float)
        limit, shape = self.rail_limits(new_a, new_b, members.tolist())
        keep = ~drop
        stack_index = self.stack.index(self.routing[layer_index])
        if chunk is None:
            rails.chunk[part] = self.add_lumped(new_a, new_b, new_g, stack_index, RAIL, limit, shape)
        else:
            lump = self.lump
            self.add_lumped(np.concatenate([old_a[keep], new_a]), np.concatenate([old_b[keep], new_b]),
                            np.concatenate([lump["g"][chunk][keep], new_g]),
                            np.concatenate([lump["layer"][chunk][keep], np.full(len(new_a), stack_index)]),
                            np.concatenate([lump["group"][chunk][keep], np.full(len(new_a), RAIL)]),
                            np.concatenate([lump["limit"][chunk][keep], limit]),
                            np.concatenate([lump["shape"][chunk][keep], shape]), at=chunk)

        rails.part[index] = part
        rails.members[part] = np.append(members, index)
        rails.nodes[part] = np.union1d(np.setdiff1d(rails.nodes[part], gone_ids), born_ids)
        change.dropped.append(gone_ids)
        change.added.append(born_ids)
        change.vias.update(near)
        change.terminals.update(rails.owners[k] for k in chosen.tolist() if rails.kinds[k] == "pin")
        return True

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

    for key, nodes in sorted(cell_taken.items()):
        model.cell_order[key] = len(model.cell_order)
        model.cell_nodes[key] = sorted(set(nodes))
        model.cell_keys.setdefault(key[0], []).append(key)
        model.inst_nodes.setdefault(key[0], []).extend(nodes)
    model.link_cells(sorted(cell_taken))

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

    model.squares = squares
    model.fixed = np.union1d(np.array(feed_nodes, np.int64), model.held(np.arange(len(model.xy))))

    # Loads
    for inst, nodes in model.inst_nodes.items():
        nodes = np.array(sorted(set(nodes)), np.int64)
        model.inst_nodes[inst] = (nodes, np.full(len(nodes), 1.0 / len(nodes)))
        amperes = inst_current.get(inst, 0.0)
        if amperes:
            model.load_of[inst] = len(model.loads)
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


@dataclass
class _Rails:
    """Shapes of the judge-built layer and the polygons that they form."""
    pitch: int                      # node pitch
    rects: np.ndarray
    kinds: list                     # wire, pin, feed or pad
    owners: list                    # wire shape, (inst, term), None or via index
    part: np.ndarray                # polygon of each shape
    vias: dict                      # via index -> (via, pad's shape index, points)
    pads: dict                      # pad's shape index -> via index
    pin_rects: dict                 # (inst, term) -> shape indices
    members: dict = field(default_factory=dict)     # polygon -> its shape indices
    nodes: dict = field(default_factory=dict)       # polygon -> kept nodes
    chunk: dict = field(default_factory=dict)       # polygon -> lumped chunk of its pieces
    next_part: int = 0

    def copy(self):
        return _Rails(self.pitch, self.rects, list(self.kinds), list(self.owners), self.part.copy(),
                      dict(self.vias), dict(self.pads), self.pin_rects, dict(self.members), dict(self.nodes),
                      dict(self.chunk), self.next_part)


@dataclass
class _RailChange:
    """What the vias added to the judge-built layer moved, gathered for the landings."""
    vias: set = field(default_factory=set)
    terminals: set = field(default_factory=set)
    dropped: list = field(default_factory=list)
    added: list = field(default_factory=list)


def _window_reach(before, after, points):
    """Span in x of the pieces that differ between two windows of a polygon
    or hold one of the points, with two rings of their neighbours."""
    old, new = _slabs(before), _slabs(after)
    old_set, new_set = set(map(tuple, old.tolist())), set(map(tuple, new.tolist()))
    changed = old_set ^ new_set
    for x, y in points:
        changed |= {slab for slab in new_set if slab[0] <= x <= slab[2] and slab[1] <= y <= slab[3]}
    low, high = min(x for x, _ in points), max(x for x, _ in points)
    for slabs in (old, new):
        i, j = touching(slabs, slabs)
        mark = np.array([tuple(slab) in changed for slab in slabs.tolist()], bool)
        for _ in range(2):
            grown = mark.copy()
            grown[i[mark[j]]] = True
            mark = grown
        if mark.any():
            low, high = min(low, int(slabs[mark, 0].min())), max(high, int(slabs[mark, 2].max()))
    return low, high


def _via_points(tech, via, bottom_rect, top_rect, node_pitch):
    """Where a via meets the judge-built layer: at its centre, or at each cut
    when the via is at least one node pitch wide."""
    box = (min(bottom_rect[0], top_rect[0]), min(bottom_rect[1], top_rect[1]),
           max(bottom_rect[2], top_rect[2]), max(bottom_rect[3], top_rect[3]))
    top_layer = tech.layers[via.top]
    pitch = min(node_pitch, 10 * tech.dbu, 10 * max(top_layer.pitch, 1))
    if max(box[2] - box[0], box[3] - box[1]) >= pitch:
        return [((x1 + x2) // 2, (y1 + y2) // 2) for x1, y1, x2, y2 in via.cut_rects()]
    return [(via.x, via.y)]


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
    on_layer = {}
    for position, (via, (bottom_rect, top_rect)) in enumerate(vias):
        if via.bottom != layer_name:
            continue
        on_layer[position] = (via, len(rects), _via_points(tech, via, bottom_rect, top_rect, node_pitch))
        rects.append(bottom_rect)
        kinds.append("pad")
        owners.append(position)
    if not rects:
        return
    rects = _rects(rects)

    from scipy.sparse import coo_matrix
    from scipy.sparse.csgraph import connected_components
    i, j = touching(rects, rects)
    graph = coo_matrix((np.ones(len(i)), (i, j)), shape=(len(rects), len(rects)))
    _, component = connected_components(graph, directed=False)
    pin_rects = {}
    for k in range(len(rects)):
        if kinds[k] == "pin":
            pin_rects.setdefault(owners[k], []).append(k)
    pads = {pad: position for position, (_, pad, _) in on_layer.items()}
    rails = model.rails = _Rails(node_pitch, rects, kinds, owners, component.astype(np.int64), on_layer, pads,
                                 pin_rects, next_part=int(component.max()) + 1)
    model.judge_layer = 0

    members = {}
    for k in range(len(rects)):
        members.setdefault(int(component[k]), []).append(k)
    via_by_component = {}
    for position, (_, pad, _) in on_layer.items():
        via_by_component.setdefault(int(component[pad]), []).append(position)
    for part, indices in members.items():
        rails.members[part] = np.array(indices, np.int64)
        rails.nodes[part], rails.chunk[part] = model.rail_part(indices, via_by_component.get(part, []))

    for (inst, term), indices in pin_rects.items():
        for k in indices:
            x1, y1, x2, y2 = rects[k].tolist()
            cell_taken.setdefault((inst, term, 0), []).append(model.key[(0, (x1 + x2) // 2, (y1 + y2) // 2)])
    model.anchored = np.concatenate([model.anchored, np.unique(np.concatenate(list(rails.nodes.values())))])
