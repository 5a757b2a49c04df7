"""Free tracks, candidate straps and via stacks, claims and the rules pass."""

import time
from dataclasses import dataclass

import numpy as np

from .errors import InputError
from .shapes import Candidate, Via, Wire

# Bin size of the spatial index (DBU)
BIN = 10000

# Owners that are no net: obstructions, pins of signal nets, blockages
NO_NET = -1
ADDED = -3

# Shape kinds in the index
OTHER, SUPPLY_WIRE, SUPPLY_PAD, SUPPLY_PIN, BLOCKAGE = 0, 1, 2, 3, 4

# Density rules of the kit's DRC deck as (window, step, maximum share). A
# window of None is the whole die (rules Mn.k, TM1.d and TM2.d), and the
# windowed rule is MnFil.k. The technology LEF states 60% and 70% in 200 um
# windows, which the deck does not check.
DECK_DENSITY = {
    "Metal1": [(None, None, 0.60), (800000, 400000, 0.75)],
    "Metal2": [(None, None, 0.60), (800000, 400000, 0.75)],
    "Metal3": [(None, None, 0.60), (800000, 400000, 0.75)],
    "Metal4": [(None, None, 0.60), (800000, 400000, 0.75)],
    "Metal5": [(None, None, 0.60), (800000, 400000, 0.75)],
    "TopMetal1": [(None, None, 0.70)],
    "TopMetal2": [(None, None, 0.70)],
}

# Density cells (DBU); every window and step above is a multiple
DENSITY_CELL = 100000

# Raster step (DBU) of the union of a layer's shapes in one density cell
DENSITY_RASTER = 200

# Kit rules that the technology LEF does not state, in um. TopMetal2 lines
# wider than 5 um need 5 um to a neighbour over a run of more than 50 um
# (TM2.bR). Metal wider than 30 um needs slits (Slt.c of the kit's extra
# rules), which the tool does not draw, so no strap is wider.
DECK_WIDE_SPACING_UM = {"TopMetal2": (5.0, 50.0, 5.0)}
SLIT_FREE_WIDTH_UM = 30.0

# Cut arrays tried at one crossing before it is given up
VIA_TRIES = 24

# A claim or release forgets the stacks found within this reach of its shapes
STACK_CACHE_REACH = 10000

# Asked for as ignore, every signal net that a rip-up may move
SIGNALS = "signals"


@dataclass
class CutRule:
    name: str
    bottom: str
    top: str
    size: int
    line_spacing: int          # cuts in one row or column
    array_spacing: int         # two or more rows and columns (adjacent-cut rule)
    enclosure_bottom: int      # what new vias get on all four sides
    enclosure_top: int
    allowed_bottom: tuple      # (x, y) pairs that the LEF accepts, either way round
    allowed_top: tuple


def check_policy(tech, dump, config):
    """Refuse a permitted layer whose widths or tracks the maps could not
    use, as building the maps would, without building them."""
    for item in config.policy.layers:
        _policy_layer(tech, dump, config, item)


def _policy_layer(tech, dump, config, item):
    """A permitted layer's widths and tracks in DBU, or InputError."""
    grid = tech.manufacturing_grid or 1
    slit_free_width = int(round(SLIT_FREE_WIDTH_UM * tech.dbu))
    layer = tech.layers.get(item.name)
    if layer is None or layer.kind != "routing":
        raise InputError(config.path, f"policy.layer {item.name} is not a routing layer of {tech.path}")
    if item.direction != layer.direction:
        raise InputError(config.path, f"policy.layer {item.name} runs {item.direction}, against the "
                                      f"layer's preferred direction ({layer.direction})")
    width = int(round(item.width_um * tech.dbu))
    if width < layer.min_width or (layer.max_width and width > layer.max_width):
        raise InputError(config.path, f"policy.layer {item.name} width {item.width_um:g} um is outside "
                                      f"the layer's width range")
    if width % (2 * grid):
        raise InputError(config.path, f"policy.layer {item.name} width {item.width_um:g} um puts the strap "
                                      f"edges off the manufacturing grid")
    widest = int(round(item.widest_um * tech.dbu))
    if (layer.max_width and widest > layer.max_width) or widest > slit_free_width:
        raise InputError(config.path, f"policy.layer {item.name} max_width_um {item.widest_um:g} is over the "
                                      f"widest metal the rules allow without slits")
    if widest % (2 * grid):
        raise InputError(config.path, f"policy.layer {item.name} max_width_um {item.widest_um:g} puts the "
                                      f"strap edges off the manufacturing grid")
    axis = "x" if item.direction == "vertical" else "y"
    positions = [origin + step * np.arange(count, dtype=np.int64)
                 for name, grid_axis, origin, step, count in dump.tracks
                 if name == item.name and grid_axis == axis and count > 0]
    if not positions:
        raise InputError(getattr(dump, "folder", "grid dump"),
                         f"no {axis} tracks on {item.name}, a permitted layer")
    return {"direction": item.direction, "width": width, "widest": widest,
            "tracks": np.unique(np.concatenate(positions))}


def _ignore_key(ignore):
    return SIGNALS if ignore is SIGNALS or ignore == SIGNALS else frozenset(ignore)


def _overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def _inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def _grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def _area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def _text(rect):
    return " ".join(str(int(value)) for value in rect)


def _pieces(shape):
    """(layer, rect, is_cut) of every piece of an added shape."""
    if isinstance(shape, Wire):
        return [(shape.layer, shape.rect, False)]
    pieces = [(shape.bottom, shape.bottom_rect, False), (shape.top, shape.top_rect, False)]
    return pieces + [(shape.cut_layer, rect, True) for rect in shape.cut_rects()]


def _merge(track, low, high):
    """Merge closed intervals on each track."""
    if len(track) == 0:
        return track, low, high
    order = np.lexsort((low, track))
    track, low, high = track[order], low[order], high[order]
    # Offsets keep the tracks apart, so one running maximum serves them all.
    shift = track.astype(np.int64) << 36
    low_key = low + shift
    high_key = high + shift
    running = np.maximum.accumulate(high_key)
    start = np.ones(len(track), dtype=bool)
    start[1:] = low_key[1:] > running[:-1] + 1
    group = np.cumsum(start) - 1
    merged_high = np.full(group[-1] + 1, np.iinfo(np.int64).min, dtype=np.int64)
    np.maximum.at(merged_high, group, high_key)
    return track[start], low[start], merged_high - shift[start]


def _complement(blocks, span_low, span_high):
    """Free closed stretches of [span_low, span_high] between sorted closed blocks."""
    free = []
    cursor = span_low
    for block_low, block_high in blocks:
        if block_high < cursor:
            continue
        if block_low > span_high:
            break
        if block_low > cursor:
            free.append((cursor, block_low - 1))
        cursor = max(cursor, block_high + 1)
    if cursor <= span_high:
        free.append((cursor, span_high))
    return free


def _trim(stretches, ends):
    """Stretches with each end moved back out of the gap before or after a pad
    of the net, given as (low, high, space) along the track. An end that
    touches or overlaps the pad stays."""
    found = []
    for start, end in stretches:
        moved = True
        while moved and start <= end:
            moved = False
            for low, high, space in ends:
                if low - space < end < low:
                    end = low - space
                    moved = True
                if high < start < high + space:
                    start = high + space
                    moved = True
        if start <= end:
            found.append((start, end))
    return found


class _Index:
    """Rectangles of one layer with owners and kinds, binned for window queries."""

    def __init__(self, rects, owners, kinds):
        self.rects = np.asarray(rects, dtype=np.int64).reshape(-1, 4)
        self.owners = np.asarray(owners, dtype=np.int64).reshape(-1)
        self.kinds = np.asarray(kinds, dtype=np.int8).reshape(-1)
        count = len(self.rects)
        if count == 0:
            self.keys = np.zeros(0, dtype=np.int64)
            self.items = np.zeros(0, dtype=np.int64)
            return
        rects = self.rects
        bx1 = rects[:, 0] // BIN
        by1 = rects[:, 1] // BIN
        nx = rects[:, 2] // BIN - bx1 + 1
        ny = rects[:, 3] // BIN - by1 + 1
        per = nx * ny
        item = np.repeat(np.arange(count), per)
        local = np.arange(len(item)) - np.repeat(np.cumsum(per) - per, per)
        keys = self._key(bx1[item] + local % nx[item], by1[item] + local // nx[item])
        order = np.argsort(keys, kind="stable")
        self.keys = keys[order]
        self.items = item[order]

    @staticmethod
    def _key(ix, iy):
        return (ix + (1 << 20)) * (1 << 22) + (iy + (1 << 20))

    def near(self, box, margin=0):
        """Indices of rectangles within margin of box, touching included."""
        if len(self.keys) == 0:
            return np.zeros(0, dtype=np.int64)
        x1, y1 = int(box[0] - margin) // BIN, int(box[1] - margin) // BIN
        x2, y2 = int(box[2] + margin) // BIN, int(box[3] + margin) // BIN
        if (x2 - x1 + 1) * (y2 - y1 + 1) <= 4:
            # Most queries are pads and cuts inside one to four bins.
            parts = []
            for ix in range(x1, x2 + 1):
                for iy in range(y1, y2 + 1):
                    key = self._key(ix, iy)
                    left = self.keys.searchsorted(key, "left")
                    right = self.keys.searchsorted(key, "right")
                    if right > left:
                        parts.append(self.items[left:right])
            if not parts:
                return np.zeros(0, dtype=np.int64)
            found = parts[0] if len(parts) == 1 else np.unique(np.concatenate(parts))
        else:
            ix, iy = np.meshgrid(np.arange(x1, x2 + 1), np.arange(y1, y2 + 1), indexing="ij")
            keys = self._key(ix.ravel(), iy.ravel())
            left = np.searchsorted(self.keys, keys, "left")
            right = np.searchsorted(self.keys, keys, "right")
            lengths = right - left
            total = lengths.sum()
            if total == 0:
                return np.zeros(0, dtype=np.int64)
            offsets = np.repeat(left - (np.cumsum(lengths) - lengths), lengths) + np.arange(total)
            found = np.unique(self.items[offsets])
        rects = self.rects[found]
        keep = ((rects[:, 0] <= box[2] + margin) & (rects[:, 2] >= box[0] - margin)
                & (rects[:, 1] <= box[3] + margin) & (rects[:, 3] >= box[1] - margin))
        return found[keep]


class _Pieces:
    """Added pieces of one layer: rects, owner codes, kinds and candidate ids,
    with a binned index made on the first query."""

    def __init__(self, rects, owners, kinds, ids):
        self.rects = np.asarray(rects, dtype=np.int64).reshape(-1, 4)
        self.owners = np.asarray(owners, dtype=np.int64)
        self.kinds = np.asarray(kinds, dtype=np.int8)
        self.ids = np.asarray(ids, dtype=np.int64)
        self._index = None

    def near(self, box, margin=0, exclude=None):
        """Indices of pieces within margin of box, less those of candidate exclude."""
        if len(self.rects) < 256:
            rects = self.rects
            found = np.nonzero((rects[:, 0] <= box[2] + margin) & (rects[:, 2] >= box[0] - margin)
                               & (rects[:, 1] <= box[3] + margin) & (rects[:, 3] >= box[1] - margin))[0]
        else:
            if self._index is None:
                self._index = _Index(self.rects, np.zeros(len(self.rects)), np.zeros(len(self.rects)))
            found = self._index.near(box, margin)
        if exclude is not None:
            found = found[self.ids[found] != exclude]
        return found

    def subset(self, box, margin=0, exclude=None):
        items = self.near(box, margin, exclude)
        return self.rects[items], self.owners[items], self.kinds[items], self.ids[items]


class _Joined:
    """Two tables of pieces read as one."""

    def __init__(self, *tables):
        self.tables = [table for table in tables if table is not None]

    def subset(self, box, margin=0, exclude=None):
        parts = [table.subset(box, margin, exclude) for table in self.tables]
        return tuple(np.concatenate([part[column] for part in parts]) for column in range(4))


class _Claims:
    """Claimed pieces of one layer. A base with its index is rebuilt only once
    enough claims have come since, and released candidates are filtered out by
    id until then, so a claim costs little however many came before."""

    REBUILD = 64

    def __init__(self):
        self.parts = {}            # candidate id to its pieces on the layer
        self.base = None
        self.base_ids = set()
        self.recent = set()
        self.gone = np.zeros(0, dtype=np.int64)      # released since the base was built
        self._recent = None

    def add(self, candidate_id, part):
        self.parts[candidate_id] = part
        self.recent.add(candidate_id)
        self._recent = None
        if len(self.recent) > self.REBUILD:
            self._rebuild()

    def remove(self, candidate_id):
        self.parts.pop(candidate_id, None)
        self.recent.discard(candidate_id)
        self._recent = None
        if candidate_id in self.base_ids:
            self.gone = np.append(self.gone, candidate_id)

    def _rebuild(self):
        parts = list(self.parts.values())
        self.base = _Pieces(*(np.concatenate([part[column] for part in parts]) for column in range(4))) \
            if parts else None
        self.base_ids = set(self.parts)
        self.recent = set()
        self.gone = np.zeros(0, dtype=np.int64)

    def subset(self, box, margin=0, exclude=None):
        found = []
        if self.base is not None:
            items = self.base.near(box, margin, exclude)
            if len(self.gone):
                items = items[~np.isin(self.base.ids[items], self.gone)]
            found.append(tuple(column[items] for column in (self.base.rects, self.base.owners,
                                                             self.base.kinds, self.base.ids)))
        if self.recent:
            if self._recent is None:
                parts = [self.parts[candidate_id] for candidate_id in sorted(self.recent)]
                self._recent = _Pieces(*(np.concatenate([part[column] for part in parts]) for column in range(4)))
            found.append(self._recent.subset(box, margin, exclude))
        if not found:
            return (np.zeros((0, 4), dtype=np.int64), np.zeros(0, dtype=np.int64),
                    np.zeros(0, dtype=np.int8), np.zeros(0, dtype=np.int64))
        return tuple(np.concatenate([part[column] for part in found]) for column in range(4))


class TrackMaps:
    def __init__(self, tech, dump, config, protected):
        started = time.monotonic()
        self.tech = tech
        self.dump = dump
        self.config = config
        self.grid = tech.manufacturing_grid or 1
        self.core = tuple(dump.core)
        self.die = tuple(dump.die)
        self.keepout = int(round(config.policy.keepout_um * tech.dbu))
        self.slit_free_width = int(round(SLIT_FREE_WIDTH_UM * tech.dbu))
        self.stats = {}
        self.next_id = 1
        self.claimed = {}          # claim key to candidate
        self._keys = {}            # id() of a claimed candidate to its key
        self._next_key = 1
        self._claimed_table = {}
        self._stack_cache = {}

        self.net_names = []
        self.net_codes = {}
        self.protected = set(protected or ())
        self.protected_codes = np.array(sorted(self._code(name) for name in self.protected), dtype=np.int64)
        supplies = {name for name, info in dump.nets.items() if info.sigtype in ("POWER", "GROUND")}
        supplies |= {wire.net for wire in dump.pg_wires} | {via.net for via in dump.pg_vias}
        supplies |= {net for _, net, _, _ in dump.pins}
        self.supply_codes = frozenset(self._code(name) for name in supplies)
        self.supply_array = np.array(sorted(self.supply_codes), dtype=np.int64)

        self.cut_rules = self._cut_rules()
        self.layers = {}
        for item in config.policy.layers:
            self.layers[item.name] = _policy_layer(tech, dump, config, item)

        self.index = {}
        self._collect()

        self.blocked = {}
        self.density = {}
        self.stats["index_s"] = round(time.monotonic() - started, 3)

    # Setup

    def _code(self, name):
        code = self.net_codes.get(name)
        if code is None:
            code = self.net_codes[name] = len(self.net_names)
            self.net_names.append(name)
        return code

    def _cut_rules(self):
        rules = {}
        tech = self.tech
        for name, layer in tech.layers.items():
            if layer.kind != "cut" or layer.below not in tech.routing or layer.above not in tech.routing:
                continue
            generate = tech.via_rule_for(name)
            size = layer.width or (generate.cut_size[0] if generate else 0)
            if not size:
                raise InputError(tech.path, f"cut layer {name} has no cut size")
            line = layer.plain_spacing
            array = max([line] + [value for value, _, _ in layer.adjacent_cuts])
            preferred = max(layer.preferred_enclosure or (0, 0))
            bottom = max(max(layer.enclosure("below")), preferred)
            top = max(max(layer.enclosure("above")), preferred)
            allowed = {side: tuple((x, y) for where, x, y in layer.enclosures if where in (side, "any"))
                       for side in ("below", "above")}
            rules[name] = CutRule(name, layer.below, layer.above, size, line, array, bottom, top,
                                  allowed["below"] or ((bottom, bottom),), allowed["above"] or ((top, top),))
        return rules

    def _collect(self):
        dump = self.dump
        parts = {}

        def put(layer, rects, owners, kind):
            rects = np.asarray(rects, dtype=np.int64).reshape(-1, 4)
            if len(rects):
                owners = np.broadcast_to(np.asarray(owners, dtype=np.int64), (len(rects),))
                parts.setdefault(layer, []).append((rects, owners, np.full(len(rects), kind)))

        owners_by_layer = getattr(dump, "shape_owners", {})
        for layer, rects in dump.shapes.items():
            names = owners_by_layer.get(layer, [])
            if len(names) != len(rects):
                raise InputError(getattr(dump, "folder", "grid dump"),
                                 f"{layer} has {len(rects)} shapes but {len(names)} owners")
            codes = [NO_NET if name.startswith("inst:") else self._code(name) for name in names]
            put(layer, rects, codes, OTHER)
        for layer, rects in dump.blockages.items():
            rules = getattr(dump, "blockage_rules", {}).get(layer)
            if rules is not None:
                rects = self._blockage_rects(layer, rects, rules)
            put(layer, rects, NO_NET, BLOCKAGE)

        grouped = {}
        # The grid generator writes the middle landings of its stacks as DRCFILL
        # wires. They are pads, and a strap of the net may run through them.
        for wire in dump.pg_wires:
            kind = SUPPLY_PAD if wire.shape == "DRCFILL" else SUPPLY_WIRE
            entry = grouped.setdefault((wire.layer, kind), ([], []))
            entry[0].append(wire.rect)
            entry[1].append(self._code(wire.net))
        for inst, net, layer, rect in dump.pins:
            grouped.setdefault((layer, SUPPLY_PIN), ([], []))
            grouped[(layer, SUPPLY_PIN)][0].append(rect)
            grouped[(layer, SUPPLY_PIN)][1].append(self._code(net))
        pads = getattr(dump, "pg_via_rects", None) or [(via.bottom_rect, via.top_rect) for via in dump.pg_vias]
        for via, (bottom, top) in zip(dump.pg_vias, pads):
            code = self._code(via.net)
            for layer, rects in ((via.bottom, [bottom]), (via.top, [top]), (via.cut_layer, via.cut_rects())):
                entry = grouped.setdefault((layer, SUPPLY_PAD), ([], []))
                entry[0].extend(rects)
                entry[1].extend([code] * len(rects))
        for (layer, kind), (rects, codes) in grouped.items():
            put(layer, rects, codes, kind)

        count = 0
        for layer, items in parts.items():
            self.index[layer] = _Index(np.concatenate([item[0] for item in items]),
                                       np.concatenate([item[1] for item in items]),
                                       np.concatenate([item[2] for item in items]))
            count += sum(len(item[0]) for item in items)
        self.stats["shapes"] = count

    def _blockage_rects(self, layer, rects, rules):
        """Blockages grown so that the layer's ordinary spacing to the grown
        rectangle covers their own SPACING or DESIGNRULEWIDTH. Every
        spacing the maps use is at least the plain one, so a blockage
        with its own spacing s grows by s less that, and one with a
        design-rule width w by the table's spacing for w at the longest
        run less that. This errs on the safe side."""
        rects = np.array(rects, dtype=np.int64).reshape(-1, 4)
        rules = np.asarray(rules, dtype=np.int64).reshape(-1, 2)
        if not (rules >= 0).any():
            return rects
        info = self.tech.layers.get(layer)
        where = getattr(self.dump, "folder", "grid dump")
        if info is None:
            raise InputError(where, f"a routing blockage with its own spacing or width lies on {layer}, "
                                    f"which {self.tech.path} lacks")
        if info.kind == "cut" and (rules[:, 1] >= 0).any():
            raise InputError(where, f"a routing blockage on the cut layer {layer} gives a design-rule width, "
                                    "which the track maps do not support")
        longest = max(self.die[2] - self.die[0], self.die[3] - self.die[1])
        # Metal1 to Metal5 give only a spacing table, whose narrowest entry
        # is the spacing that the maps keep anyway
        plain = info.plain_spacing or (min(info.spacing_rows[0][1]) if info.spacing_rows and info.spacing_rows[0][1]
                                       else 0)
        grow = np.where(rules[:, 0] >= 0, np.maximum(rules[:, 0] - plain, 0), 0)
        if info.kind != "cut":
            widths = np.maximum(rules[:, 1], 0)
            by_width = self._spacing(layer, widths, np.full(len(widths), longest)) - plain
            grow = np.maximum(grow, np.where(rules[:, 1] >= 0, by_width, 0))
        return rects + grow[:, None] * np.array([-1, -1, 1, 1], dtype=np.int64)

    def _layer_index(self, layer):
        found = self.index.get(layer)
        if found is None:
            found = self.index[layer] = _Index(np.zeros((0, 4)), np.zeros(0), np.zeros(0))
        return found

    def _hot(self, owners):
        codes = self.protected_codes
        if len(codes) == 0:
            return np.zeros(len(owners), dtype=bool)
        owners = np.asarray(owners)
        at = np.minimum(np.searchsorted(codes, owners), len(codes) - 1)
        return codes[at] == owners

    def _ignored(self, nets):
        """What a rip-up of nets may leave out of the checks: None, SIGNALS or
        an array of net codes. Supply and protected nets are never left out."""
        if nets is SIGNALS or nets == SIGNALS:
            return SIGNALS
        if not nets:
            return None
        codes = np.array(sorted(self.net_codes[name] for name in nets if name in self.net_codes), dtype=np.int64)
        codes = codes[self._rippable(codes)]
        return codes if len(codes) else None

    def _rippable(self, owners):
        """True for the owner codes of signal nets that are neither supply nor protected."""
        owners = np.asarray(owners, dtype=np.int64)
        return (owners >= 0) & ~np.isin(owners, self.supply_array) & ~self._hot(owners)

    def _kept(self, owners, skip):
        """True for the owners that a check with skip still sees."""
        if skip is None:
            return np.ones(len(owners), dtype=bool)
        if skip is SIGNALS:
            return ~self._rippable(owners)
        return ~np.isin(owners, skip)

    # Spacing

    def _spacing(self, layer, width, prl):
        """Required spacing for the wider width and run length, as Layer.spacing, vectorized."""
        info = self.tech.layers[layer]
        width = np.asarray(width, dtype=np.int64)
        prl = np.asarray(prl, dtype=np.int64)
        shape = np.broadcast(width, prl).shape
        value = np.full(shape, info.plain_spacing, dtype=np.int64)
        if info.kind == "routing" and info.spacing_rows:
            column = np.zeros(shape, dtype=np.int64)
            for position, run in enumerate(info.spacing_prl[1:], 1):
                column = np.where(prl > run, position, column)
            row = np.zeros(shape, dtype=np.int64)
            for position, (row_width, _) in enumerate(info.spacing_rows[1:], 1):
                row = np.where(width > row_width, position, row)
            table = np.array([entries for _, entries in info.spacing_rows], dtype=np.int64)
            value = np.maximum(value, table[row, column])
        wide = DECK_WIDE_SPACING_UM.get(layer)
        if wide is not None:
            over, run, space = (int(round(value_um * self.tech.dbu)) for value_um in wide)
            value = np.where((width > over) & (prl > run), np.maximum(value, space), value)
        return value

    def _cut_reach(self, layer):
        info = self.tech.layers[layer]
        return max([info.plain_spacing, self.keepout] + [within for _, _, within in info.adjacent_cuts])

    def _reach(self, layer):
        info = self.tech.layers[layer]
        values = [info.plain_spacing, self.keepout]
        for _, entries in info.spacing_rows:
            values += entries
        if layer in DECK_WIDE_SPACING_UM:
            values.append(int(round(DECK_WIDE_SPACING_UM[layer][2] * self.tech.dbu)))
        return max(values)

    # Track maps

    def _blocked(self, layer, net, width=None):
        """Blocked closed intervals and end zones of every track of a
        permitted layer, for straps of net of the given width (the policy's
        by default)."""
        info = self.layers[layer]
        width = width or info["width"]
        key = (layer, net, width)
        if key in self.blocked:
            return self.blocked[key]
        started = time.monotonic()
        index = self._layer_index(layer)
        entry = self._map(layer, net, width, index.rects, index.owners, index.kinds, info["tracks"])
        self.blocked[key] = entry
        self.stats[f"map {layer} {net} {width} s"] = round(time.monotonic() - started, 3)
        return entry

    def _map(self, layer, net, width, rects, owners, kinds, tracks):
        """Blocks and end zones that the given shapes put on the tracks, as
        (offsets, low, high) and (offsets, low, high, space) with the entries
        of track k from offsets[k] to offsets[k + 1]."""
        half = width // 2
        info = self.layers[layer]
        if info["direction"] == "vertical":
            across_low, along_low, across_high, along_high = rects.T
        else:
            along_low, across_low, along_high, across_high = rects.T
        along = along_high - along_low
        across = across_high - across_low
        space = self._spacing(layer, np.maximum(np.minimum(along, across), width), along)
        space = np.where(self._hot(owners), np.maximum(space, self.keepout), space)

        # Pads and pins of the net merge with a strap that covers them, so they
        # only block the positions that would leave a gap under the spacing.
        # Wires of the net block like any other shape.
        merging = (owners == self.net_codes.get(net, -2)) & (kinds >= SUPPLY_PAD)
        found_track, found_low, found_high = [], [], []

        def spread(select, band_low, band_high, strict=True):
            # Track centres between band_low and band_high, ends excluded when strict
            first = np.searchsorted(tracks, band_low[select], "right" if strict else "left")
            last = np.searchsorted(tracks, band_high[select], "left" if strict else "right")
            counts = np.maximum(last - first, 0)
            item = np.repeat(np.nonzero(select)[0], counts)
            offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
            return np.repeat(first, counts) + offset, item

        for select, band_low, band_high in ((~merging, across_low - half - space, across_high + half + space),
                                            (merging, across_low - half - space, across_low - half),
                                            (merging, across_high + half, across_high + half + space)):
            track, item = spread(select, band_low, band_high)
            found_track.append(track)
            found_low.append(along_low[item] - space[item] + 1)
            found_high.append(along_high[item] + space[item] - 1)
        track, low, high = _merge(np.concatenate(found_track), np.concatenate(found_low),
                                  np.concatenate(found_high))
        blocks = (np.searchsorted(track, np.arange(len(tracks) + 1)), low, high)

        # A strap that covers such a pad may still stop short of it along
        # the track, so the pad also marks where a stretch must not end.
        end_space = self._spacing(layer, np.maximum(np.minimum(along, across), width), np.minimum(across, width))
        track, item = spread(merging, across_low - half, across_high + half, strict=False)
        order = np.argsort(track, kind="stable")
        track, item = track[order], item[order]
        zones = (np.searchsorted(track, np.arange(len(tracks) + 1)), along_low[item], along_high[item],
                 end_space[item])
        return blocks, zones

    def free(self, net, layer, track, span, width=None, ignore=frozenset()):
        """Free closed stretches of one track (by index) within span for a
        strap of the given width, claims included. Shapes of the nets in
        ignore are treated as absent, as for a strap that needs them
        rerouted. A stretch never ends in the gap before or after a pad of
        the net that the strap would cover."""
        skip = self._ignored(ignore)
        if skip is None:
            blocks, zones = self._blocked(layer, net, width)
            number = track
        else:
            blocks, zones = self._track_map(layer, net, track, width, skip)
            number = 0
        offsets, low, high = blocks
        blocks = list(zip(low[offsets[number]:offsets[number + 1]].tolist(),
                          high[offsets[number]:offsets[number + 1]].tolist()))
        offsets, zone_low, zone_high, zone_space = zones
        ends = list(zip(zone_low[offsets[number]:offsets[number + 1]].tolist(),
                        zone_high[offsets[number]:offsets[number + 1]].tolist(),
                        zone_space[offsets[number]:offsets[number + 1]].tolist()))
        extra, extra_ends = self._claimed_blocks(net, layer, track, width)
        if extra:
            blocks = sorted(blocks + extra)
        stretches = _complement(blocks, span[0], span[1])
        if ends or extra_ends:
            stretches = _trim(stretches, ends + extra_ends)
        return stretches

    def _track_band(self, layer, track, width):
        """The band of the die within reach of a strap on one track."""
        info = self.layers[layer]
        centre = int(info["tracks"][track])
        reach = (width or info["width"]) // 2 + self._reach(layer)
        if info["direction"] == "vertical":
            return (centre - reach, self.die[1], centre + reach, self.die[3])
        return (self.die[0], centre - reach, self.die[2], centre + reach)

    def _track_map(self, layer, net, track, width, skip):
        """The map of one track with the shapes of the nets coded in skip left out."""
        info = self.layers[layer]
        width = width or info["width"]
        index = self._layer_index(layer)
        near = index.near(self._track_band(layer, track, width))
        near = near[self._kept(index.owners[near], skip)]
        return self._map(layer, net, width, index.rects[near], index.owners[near], index.kinds[near],
                         info["tracks"][track:track + 1])

    def _claimed_blocks(self, net, layer, track, width=None):
        """Blocks and end zones of one track from the claimed shapes."""
        table = self._claims().get(layer)
        if table is None:
            return [], []
        info = self.layers[layer]
        width = width or info["width"]
        half = width // 2
        centre = int(info["tracks"][track])
        rects, owners, kinds, _ = table.subset(self._track_band(layer, track, width))
        if len(rects) == 0:
            return [], []
        if info["direction"] == "vertical":
            across_low, along_low, across_high, along_high = rects.T
        else:
            along_low, across_low, along_high, across_high = rects.T
        along = along_high - along_low
        across = across_high - across_low
        space = self._spacing(layer, np.maximum(np.minimum(along, across), width), along)
        merging = (owners == self.net_codes.get(net, -2)) & (kinds == SUPPLY_PAD)
        near = (centre - half - space < across_high) & (across_low < centre + half + space)
        covered = (centre - half <= across_high) & (across_low <= centre + half)
        select = near & ~(merging & covered)
        blocks = list(zip((along_low[select] - space[select] + 1).tolist(),
                          (along_high[select] + space[select] - 1).tolist()))
        ends = merging & covered
        end_space = self._spacing(layer, np.maximum(np.minimum(along, across), width), np.minimum(across, width))
        return blocks, list(zip(along_low[ends].tolist(), along_high[ends].tolist(), end_space[ends].tolist()))

    def free_share(self, layer, net):
        """Share of the layer's track length inside the core that a strap of net could use."""
        info = self.layers[layer]
        tracks = info["tracks"]
        half = info["width"] // 2
        if info["direction"] == "vertical":
            across, along = (self.core[0], self.core[2]), (self.core[1], self.core[3])
        else:
            across, along = (self.core[1], self.core[3]), (self.core[0], self.core[2])
        inside = [i for i in range(len(tracks)) if across[0] + half <= tracks[i] <= across[1] - half]
        if not inside:
            return 0.0
        total = 0
        for track in inside:
            total += sum(end - start for start, end in self.free(net, layer, track, along))
        return total / (len(inside) * (along[1] - along[0]))

    # Candidates

    def _new_id(self):
        value = self.next_id
        self.next_id += 1
        return value

    def straps(self, net, layer, region, ignore=frozenset()):
        """Strap candidates on the free stretches of the layer's tracks inside
        region, with the shapes of the nets in ignore treated as absent."""
        if layer not in self.layers:
            return []
        info = self.layers[layer]
        vertical = info["direction"] == "vertical"
        half = info["width"] // 2
        tracks = info["tracks"]
        box = (max(region[0], self.core[0]), max(region[1], self.core[1]),
               min(region[2], self.core[2]), min(region[3], self.core[3]))
        if box[0] >= box[2] or box[1] >= box[3]:
            return []
        across, along = ((box[0], box[2]), (box[1], box[3])) if vertical else ((box[1], box[3]), (box[0], box[2]))
        found = []
        for track in range(np.searchsorted(tracks, across[0] + half, "left"),
                           np.searchsorted(tracks, across[1] - half, "right")):
            centre = int(tracks[track])
            for start, end in self.free(net, layer, track, along, ignore=ignore):
                start = -(-start // self.grid) * self.grid
                end = end // self.grid * self.grid
                if end - start < info["width"]:
                    continue
                if vertical:
                    wire = Wire(net, layer, centre - half, start, centre + half, end)
                else:
                    wire = Wire(net, layer, start, centre - half, end, centre + half)
                candidate = self._strap(net, wire, ignore=ignore)
                if candidate is not None:
                    found.append(candidate)
        return found

    def lanes(self, net, layer, span, max_width):
        """Straps as wide as the rules allow in each band of free tracks of a
        permitted layer that runs the whole span (DBU along the layer), one
        or more a band, each no wider than max_width, and the same straps
        cut into pieces between the net's straps that cross them on the
        layers above and below. Each is narrowed clear of the pads of its
        own net beside it. They are built without their rules check,
        which fits() makes. Each candidate's ``lane`` is (layer, centre,
        start, end)."""
        info = self.layers[layer]
        vertical = info["direction"] == "vertical"
        narrow = info["width"]
        tracks = info["tracks"]
        grid = 2 * self.grid
        length = span[1] - span[0]
        base = int(self._spacing(layer, narrow, length))
        full = [any(start <= span[0] and end >= span[1] for start, end in self.free(net, layer, track, span))
                for track in range(len(tracks))]
        planned = []
        track = 0
        while track < len(tracks):
            if not full[track]:
                track += 1
                continue
            last = track
            while last + 1 < len(tracks) and full[last + 1]:
                last += 1
            low = int(tracks[track]) - narrow // 2
            high = int(tracks[last]) + narrow // 2
            track = last + 1
            planned += self._split(layer, low, high, base, length, max_width)

        # Every lane of the layer may be filled, by one net or the other, so
        # each is narrowed by the share of its fullest window that they all
        # leave room for
        rects = [self._lane_rect(vertical, centre, width, span) for centre, width in planned]
        scale = self._density_scale(layer, rects)
        found = []
        for (centre, width), share in zip(planned, scale):
            width = int(width * share) // grid * grid
            if width < narrow:
                continue
            rect = self._clear_of_own(net, layer, vertical, self._lane_rect(vertical, centre, width, span))
            if rect is None:
                continue
            centre, width = ((rect[0] + rect[2]) // 2, rect[2] - rect[0]) if vertical \
                else ((rect[1] + rect[3]) // 2, rect[3] - rect[1])
            cuts = sorted(self._crossings(net, layer, rect, vertical))
            pieces = [(span[0], span[1])]
            pieces += [(cuts[position][0], cuts[position + 1][1]) for position in range(len(cuts) - 1)]
            for start, end in pieces:
                piece = self._lane_rect(vertical, centre, width, (start, end))
                candidate = self._strap(net, Wire(net, layer, *piece), check=False)
                if candidate is not None:
                    candidate.lane = (layer, centre, start, end)
                    found.append(candidate)
        return found

    def _clear_of_own(self, net, layer, vertical, rect):
        """The lane narrowed until no shape of its own net, in the database or
        claimed, lies beside it under the spacing without touching it, or
        None when less than the policy's width is left. The bands keep clear
        of other nets already, but a wide lane's edge falls between tracks,
        where a pad that merged with a narrow strap can be left in a gap."""
        code = self.net_codes.get(net, -2)
        index = self._layer_index(layer)
        claimed = self._claims().get(layer)
        grid = 2 * self.grid
        narrow = self.layers[layer]["width"]
        for _ in range(16):
            near = index.near(rect, self._reach(layer))
            rects = [index.rects[near][index.owners[near] == code]]
            if claimed is not None:
                found, owners, _, _ = claimed.subset(rect, self._reach(layer))
                rects.append(found[owners == code])
            rects = np.concatenate(rects).reshape(-1, 4)
            width = min(rect[2] - rect[0], rect[3] - rect[1])
            gap, need = self._gaps(layer, rect, width, rects)
            across = (rects[:, 0], rects[:, 2]) if vertical else (rects[:, 1], rects[:, 3])
            low, high = (rect[0], rect[2]) if vertical else (rect[1], rect[3])
            # Only a shape beside the lane can be cleared by narrowing it
            beside = (across[1] < low) | (across[0] > high)
            bad = beside & (gap > 0) & (gap < need)
            if not bad.any():
                return rect
            for item in np.nonzero(bad)[0]:
                if across[1][item] < low:
                    low = max(low, int(across[1][item] + need[item]))
                else:
                    high = min(high, int(across[0][item] - need[item]))
            centre = (low + high) // 2 // self.grid * self.grid
            width = (min(centre - low, high - centre) * 2) // grid * grid
            if width < narrow:
                return None
            rect = self._lane_rect(vertical, centre, width, (rect[1], rect[3]) if vertical else (rect[0], rect[2]))
        return None

    def _gaps(self, layer, rect, width, rects):
        """Edge distance of each rectangle to rect, and the spacing it needs
        to a shape of the given width, as the rules check counts them."""
        dx = np.maximum(0, np.maximum(rects[:, 0] - rect[2], rect[0] - rects[:, 2]))
        dy = np.maximum(0, np.maximum(rects[:, 1] - rect[3], rect[1] - rects[:, 3]))
        run_x = np.minimum(rects[:, 2], rect[2]) - np.maximum(rects[:, 0], rect[0])
        run_y = np.minimum(rects[:, 3], rect[3]) - np.maximum(rects[:, 1], rect[1])
        prl = np.where(dx > 0, run_y, run_x)
        widths = np.minimum(rects[:, 2] - rects[:, 0], rects[:, 3] - rects[:, 1])
        return np.hypot(dx, dy), self._spacing(layer, np.maximum(widths, width), prl)

    @staticmethod
    def _lane_rect(vertical, centre, width, span):
        if vertical:
            return (centre - width // 2, span[0], centre + width // 2, span[1])
        return (span[0], centre - width // 2, span[1], centre + width // 2)

    def _crossings(self, net, layer, rect, vertical):
        """Along-extents of the net's supply wires on the other permitted
        layers next to layer that cross rect from side to side, in the
        database and claimed."""
        routing = self.tech.routing
        position = routing.index(layer)
        found = set()
        for other in routing[max(position - 1, 0):position] + routing[position + 1:position + 2]:
            # Only the other top layer cuts a lane, since the macro grid's
            # Metal5 under a TopMetal1 lane would leave pieces too short to matter
            if other not in routing[-2:]:
                continue
            for wire, _ in self._landings(net, other, rect):
                if vertical and wire[0] <= rect[0] and wire[2] >= rect[2]:
                    found.add((wire[1], wire[3]))
                elif not vertical and wire[1] <= rect[1] and wire[3] >= rect[3]:
                    found.add((wire[0], wire[2]))
        return found

    def _widest_at(self, layer, space, length):
        """The widest strap on the grid that needs no more than space."""
        grid = 2 * self.grid
        low, high = 0, self.slit_free_width // grid
        while low < high:
            middle = (low + high + 1) // 2
            if int(self._spacing(layer, middle * grid, length)) <= space:
                low = middle
            else:
                high = middle - 1
        return low * grid

    def _density_scale(self, layer, rects):
        """For each rect, the share of its width that every density window it
        crosses has room for when all the rects are drawn."""
        scale = np.ones(len(rects))
        if not rects or (layer not in DECK_DENSITY and not self.tech.layers[layer].max_density):
            return scale
        grid = self._density_grid(layer)
        metal = grid["metal"] + grid["added"]
        units = []
        for rect in rects:
            unit = np.zeros_like(metal)
            _spread(unit, [rect], self.die)
            units.append(unit)
        total = np.sum(units, axis=0)
        for window, step, limit in grid["rules"]:
            for _, _, cells in _windows(metal.shape, window, step):
                need = total[cells].sum()
                if need <= 0:
                    continue
                room = max(limit * grid["cell_area"][cells].sum() - metal[cells].sum(), 0.0)
                share = min(1.0, room / need)
                if share < 1.0:
                    for number, unit in enumerate(units):
                        if unit[cells].sum() > 0:
                            scale[number] = min(scale[number], share)
        return scale

    def _split(self, layer, low, high, base, length, max_width):
        """Centres and widths of the fewest straps that fill the band [low,
        high]. A strap of the policy's width there keeps base spacing to
        whatever lies beyond, so a wider one gives up its extra spacing at
        each edge, and neighbours keep the spacing of their width."""
        grid = 2 * self.grid
        room = high - low
        cap = min(max_width, self.slit_free_width)
        spaces = sorted({int(self._spacing(layer, width, length)) for width in (self.layers[layer]["width"], cap)})
        for count in range(1, room // max(self.layers[layer]["width"], 1) + 2):
            widest = (room - (count - 1) * spaces[-1] - 2 * (spaces[-1] - base)) // count // grid * grid
            if widest > cap:
                continue
            width = widest if widest > 0 and int(self._spacing(layer, widest, length)) <= spaces[-1] else 0
            # A strap narrow enough for a smaller spacing may come out wider
            for space in spaces[:-1]:
                trial = (room - (count - 1) * space - 2 * (space - base)) // count // grid * grid
                trial = min(trial, self._widest_at(layer, space, length))
                if trial > width and int(self._spacing(layer, trial, length)) <= space:
                    width = trial
            if width <= 0:
                return []
            if width <= cap:
                space = int(self._spacing(layer, width, length))
                used = count * width + (count - 1) * space
                start = (low + (room - used) // 2) // self.grid * self.grid
                return [(start + position * (width + space) + width // 2, width) for position in range(count)]
        return []

    def _strap(self, net, wire, check=True, ignore=frozenset()):
        tech = self.tech
        skip = self._ignored(ignore)
        if _area(wire.rect) < tech.layers[wire.layer].min_area:
            return None
        vias = []
        depends = set()
        routing = tech.routing
        position = routing.index(wire.layer)
        for other in routing[position - 1:position] + routing[position + 1:position + 2]:
            below = routing.index(other) < position
            cut = tech.cut_between(other, wire.layer) if below else tech.cut_between(wire.layer, other)
            if cut is None:
                continue
            for rect, owner in self._landings(net, other, wire.rect):
                bottom, top = (rect, wire.rect) if below else (wire.rect, rect)
                via = self._via(net, cut.name, bottom, top, vias, skip)
                # A via is left out when a claimed shape would end too close
                # to its pad, as the rules pass would then remove that shape
                if via is None or self._faults_beside(Candidate(0, net, "strap", wire.layer, [wire, via])):
                    continue
                vias.append(via)
                if owner is not None:
                    depends.add(owner)
        if not vias and not self._merges(net, wire):
            return None
        candidate = Candidate(self._new_id(), net, "strap", wire.layer, [wire] + vias, depends)
        candidate.rip = _ignore_key(ignore)
        if check and self._faults(candidate, first=True):
            return None
        return self._ripped(candidate)

    def strap(self, net, wire, check=True, ignore=frozenset()):
        """One strap along wire with its vias to the net above and below, or
        None. Without check, fits() must pass before it is claimed. With
        ignore, the shapes of those signal nets are treated as absent and the
        candidate's rip names them."""
        return self._strap(net, wire, check, ignore)

    def fits(self, candidate):
        """True if no shape of the candidate breaks a rule against the
        database and the claimed shapes, those of its own net included, and
        no claimed shape would break one against the candidate's via pads."""
        return not self._faults(candidate, first=True)

    def _merges(self, net, wire):
        """True if the strap overlaps a supply shape of its own net on its layer."""
        code = self.net_codes.get(net, -2)
        index = self._layer_index(wire.layer)
        for item in index.near(wire.rect):
            if index.owners[item] == code and _overlaps(index.rects[item], wire.rect):
                return True
        return False

    def _landings(self, net, layer, rect):
        """Supply shapes of net on layer that overlap rect, each with the claimed
        candidate that owns it (None for the database's own)."""
        index = self._layer_index(layer)
        near = index.near(rect)
        rects = index.rects[near]
        keep = ((index.owners[near] == self.net_codes.get(net, -2))
                & ((index.kinds[near] == SUPPLY_WIRE) | (index.kinds[near] == SUPPLY_PIN))
                & (rects[:, 0] < rect[2]) & (rects[:, 2] > rect[0]) & (rects[:, 1] < rect[3]) & (rects[:, 3] > rect[1]))
        found = [(tuple(item), None) for item in rects[keep].tolist()]
        claimed = self._claims().get(layer)
        if claimed is not None:
            rects, owners, kinds, ids = claimed.subset(rect)
            keep = ((owners == self.net_codes.get(net, -2)) & (kinds == SUPPLY_WIRE)
                    & (rects[:, 0] < rect[2]) & (rects[:, 2] > rect[0])
                    & (rects[:, 1] < rect[3]) & (rects[:, 3] > rect[1]))
            found += [(tuple(item), self._claim_id(key)) for item, key in zip(rects[keep].tolist(), ids[keep])]
        return found

    def _centre(self, low, high, extent, where=0):
        """Grid-aligned centre of an extent inside [low, high], or None."""
        grid = self.grid
        lowest = -(-(low + extent // 2) // grid) * grid
        highest = (high - extent // 2) // grid * grid
        if lowest > highest:
            return None
        if where < 0:
            return lowest
        if where > 0:
            return highest
        return min(max((low + high) // 2 // grid * grid, lowest), highest)

    @staticmethod
    def _count(length, size, spacing):
        return (length - size) // (size + spacing) + 1 if length >= size else 0

    def _arrays(self, rule, width, height, need):
        """Cut arrays (cols, rows, spacing) that fit width by height, most cuts first."""
        options = []
        line = rule.line_spacing
        cols, rows = self._count(width, rule.size, line), self._count(height, rule.size, line)
        for count in range(cols, 0, -1):
            options.append((count, 1, line))
        for count in range(rows, 1, -1):
            options.append((1, count, line))
        spacing = rule.array_spacing
        cols, rows = self._count(width, rule.size, spacing), self._count(height, rule.size, spacing)
        for across in range(cols, 1, -1):
            for up in range(rows, 1, -1):
                options.append((across, up, spacing))
        options = [option for option in options if option[0] * option[1] >= need]
        options.sort(key=lambda option: (-option[0] * option[1], option[2]))
        return options

    def _min_cuts(self, layer, rect):
        width = min(rect[2] - rect[0], rect[3] - rect[1])
        need = 1
        for cuts, min_width in self.tech.layers[layer].min_cuts:
            if width >= min_width:
                need = max(need, cuts)
        return need

    def _via(self, net, cut, bottom, top, placed=(), skip=None):
        """The largest legal cut array joining two overlapping shapes of net,
        with each pad inside its own shape."""
        rule = self.cut_rules.get(cut)
        if rule is None:
            return None
        eb, et = rule.enclosure_bottom, rule.enclosure_top
        low_x = max(bottom[0] + eb, top[0] + et)
        high_x = min(bottom[2] - eb, top[2] - et)
        low_y = max(bottom[1] + eb, top[1] + et)
        high_y = min(bottom[3] - eb, top[3] - et)
        if high_x - low_x < rule.size or high_y - low_y < rule.size:
            return None
        need = max(self._min_cuts(rule.bottom, bottom), self._min_cuts(rule.top, top))
        reach = self._cut_reach(cut)
        extra = [rect for via in placed if isinstance(via, Via) and via.cut_layer == cut
                 and _overlaps(_grow(via.top_rect, reach + 1), (low_x, low_y, high_x, high_y))
                 for rect in via.cut_rects()]
        claimed = self._claims().get(cut)
        if claimed is not None:
            box = (min(bottom[0], top[0]), min(bottom[1], top[1]), max(bottom[2], top[2]), max(bottom[3], top[3]))
            extra += [tuple(rect) for rect in claimed.subset(box, self._cut_reach(cut))[0].tolist()]
        tries = 0
        for cols, rows, spacing in self._arrays(rule, high_x - low_x, high_y - low_y, need):
            array_w = cols * rule.size + (cols - 1) * spacing
            array_h = rows * rule.size + (rows - 1) * spacing
            for where_x, where_y in ((0, 0), (-1, -1), (1, 1), (-1, 1), (1, -1)):
                x = self._centre(low_x, high_x, array_w, where_x)
                y = self._centre(low_y, high_y, array_h, where_y)
                if x is None or y is None:
                    continue
                via = Via(net, cut, rule.bottom, rule.top, x, y, rule.size, rule.size, rows, cols,
                          spacing, spacing, (eb, eb), (et, et))
                if not self._cut_fault(via, extra, skip):
                    return via
                tries += 1
                if tries >= VIA_TRIES:
                    return None
        return None

    def stacks(self, net, x, y, top, ignore=frozenset()):
        """A via stack from top down to the net's Metal1 rail at (x, y), or None.
        Without a shape of the net on top at (x, y), the stack's top pad is
        left for a strap that is not claimed yet. With ignore, the shapes of
        those signal nets are treated as absent and the candidate's rip
        names them."""
        ignore = _ignore_key(ignore)
        key = (net, x, y, top, ignore)
        if key not in self._stack_cache:
            found = self._stack(net, x, y, top, ignore)
            self._stack_cache[key] = found and (tuple(found.shapes), frozenset(found.depends_on))
        cached = self._stack_cache[key]
        if not cached:
            return None
        candidate = Candidate(self._new_id(), net, "stack", top, list(cached[0]), set(cached[1]))
        candidate.rip = ignore
        return self._ripped(candidate)

    def _ripped(self, candidate):
        """A candidate built with SIGNALS ignored gets as rip the nets that
        actually block it, or is None if something else does."""
        if candidate.rip is not SIGNALS:
            return candidate
        nets = self.blockers_of(candidate)
        if nets is None:
            return None
        candidate.rip = frozenset(nets)
        return candidate

    def _forget_stacks(self, candidate):
        if not self._stack_cache:
            return
        rects = [rect for shape in candidate.shapes for _, rect, _ in _pieces(shape)]
        low_x = min(rect[0] for rect in rects) - STACK_CACHE_REACH
        low_y = min(rect[1] for rect in rects) - STACK_CACHE_REACH
        high_x = max(rect[2] for rect in rects) + STACK_CACHE_REACH
        high_y = max(rect[3] for rect in rects) + STACK_CACHE_REACH
        for key in [key for key in self._stack_cache if low_x <= key[1] <= high_x and low_y <= key[2] <= high_y]:
            del self._stack_cache[key]

    def _stack(self, net, x, y, top, ignore=frozenset()):
        routing = self.tech.routing
        if top not in routing or routing.index(top) == 0:
            return None
        # The largest shape under the point, so a rail wins over a cell's own pin
        rails = [rect for rect, _ in self._landings(net, routing[0], (x, y, x + 1, y + 1))]
        if not rails:
            return None
        rail = max(rails, key=_area)
        tops = self._landings(net, top, (x, y, x + 1, y + 1))
        landing, owner = max(tops, key=lambda item: _area(item[0])) if tops else (None, None)
        rail_vertical = (rail[3] - rail[1]) > (rail[2] - rail[0])
        if landing is not None:
            span = (landing[1], landing[3]) if rail_vertical else (landing[0], landing[2])
        else:
            width = self.layers[top]["width"] if top in self.layers else self.tech.layers[top].width
            centre = y if rail_vertical else x
            span = (centre - width // 2, centre + width // 2)
        # Under a strap much wider than the policy's, the stack keeps to the
        # usual size near the asked point, since one as wide as the strap
        # would rarely find room between the signal wires
        longest = self.layers[top]["width"] if top in self.layers else self.tech.layers[top].width
        point = y if rail_vertical else x
        if span[1] - span[0] > 2 * longest:
            span = (max(span[0], point - longest), min(span[1], point + longest))
        if rail_vertical:
            footprint = (rail[0], max(span[0], rail[1]), rail[2], min(span[1], rail[3]))
        else:
            footprint = (max(span[0], rail[0]), rail[1], min(span[1], rail[2]), rail[3])
        if landing is None:
            # The top pad must fit inside the strap that will cover it.
            reach = self.tech.layers[top].width * 4
            landing_box = (rail[0] - reach, span[0], rail[2] + reach, span[1]) if rail_vertical \
                else (span[0], rail[1] - reach, span[1], rail[3] + reach)
        else:
            landing_box = landing
        if footprint[0] >= footprint[2] or footprint[1] >= footprint[3]:
            return None

        axis_low, axis_high = (footprint[1], footprint[3]) if rail_vertical else (footprint[0], footprint[2])
        length = axis_high - axis_low
        tried = set()
        for share in (1.0, 0.75, 0.5, 0.3):
            part = int(length * share) // (2 * self.grid) * 2 * self.grid
            for where in (0, -1, 1):
                if where < 0:
                    low = axis_low
                elif where > 0:
                    low = axis_high - part
                else:
                    low = (axis_low + axis_high - part) // 2 // self.grid * self.grid
                box = (footprint[0], low, footprint[2], low + part) if rail_vertical \
                    else (low, footprint[1], low + part, footprint[3])
                if part <= 0 or box in tried:
                    continue
                tried.add(box)
                vias = self._stack_vias(net, rail, box, landing_box, top)
                if vias is None:
                    continue
                candidate = Candidate(self._new_id(), net, "stack", top, vias,
                                      {owner} if owner is not None else set())
                candidate.rip = ignore
                if not self._faults(candidate, first=True):
                    return candidate
        return None

    def _stack_vias(self, net, rail, box, landing, top):
        routing = self.tech.routing
        levels = routing[:routing.index(top) + 1]
        last = len(levels) - 2
        vias = []
        for position in range(len(levels) - 1):
            cut = self.tech.cut_between(levels[position], levels[position + 1])
            rule = self.cut_rules.get(cut.name) if cut is not None else None
            if rule is None:
                return None
            low_x, low_y, high_x, high_y = box
            if position == 0:
                enclosure = rule.enclosure_bottom
                low_x, low_y = max(low_x, rail[0] + enclosure), max(low_y, rail[1] + enclosure)
                high_x, high_y = min(high_x, rail[2] - enclosure), min(high_y, rail[3] - enclosure)
            if position == last:
                enclosure = rule.enclosure_top
                low_x, low_y = max(low_x, landing[0] + enclosure), max(low_y, landing[1] + enclosure)
                high_x, high_y = min(high_x, landing[2] - enclosure), min(high_y, landing[3] - enclosure)
            if position not in (0, last):
                # A middle layer has room around the footprint, so a row of
                # cuts too wide for it is centred on it.
                middle_x, middle_y = (low_x + high_x) // 2, (low_y + high_y) // 2
                low_x, high_x = min(low_x, middle_x - rule.size), max(high_x, middle_x + rule.size)
                low_y, high_y = min(low_y, middle_y - rule.size // 2 - 1), max(high_y, middle_y + rule.size // 2 + 1)
            if high_x - low_x < rule.size or high_y - low_y < rule.size:
                return None
            # Two cuts at least, so that the middle pads meet the minimum area.
            need = 1 if position == 0 and last == 0 else 2
            if position == last:
                need = max(need, self._min_cuts(rule.top, landing))
            arrays = self._arrays(rule, high_x - low_x, high_y - low_y, need)
            if not arrays:
                return None
            cols, rows, spacing = arrays[0]
            x = self._centre(low_x, high_x, cols * rule.size + (cols - 1) * spacing)
            y = self._centre(low_y, high_y, rows * rule.size + (rows - 1) * spacing)
            if x is None or y is None:
                return None
            vias.append(Via(net, cut.name, rule.bottom, rule.top, x, y, rule.size, rule.size, rows, cols,
                            spacing, spacing, (rule.enclosure_bottom,) * 2, (rule.enclosure_top,) * 2))
        return vias

    # Rip-ups

    def blockers(self, net, layer, rect):
        """Signal nets whose shapes on layer break the spacing to rect, a
        shape of net that the selection would like to place, as a sorted
        list (empty when nothing is in the way). None when anything else is
        in the way: a supply shape of the other net or at a gap, a pin, an
        obstruction, a blockage, a protected net's shape or keep-out, or a
        claimed shape."""
        info = self.tech.layers.get(layer)
        if info is None:
            raise ValueError(f"{layer} is not a layer of {self.tech.path}")
        code = self.net_codes.get(net, -2)
        index = self._layer_index(layer)
        reach = self._cut_reach(layer) if info.kind == "cut" else self._reach(layer)
        near = index.near(rect, reach)
        groups = [(index.rects[near], index.owners[near], index.kinds[near])]
        claimed = self._claims().get(layer)
        if claimed is not None:
            # Claimed shapes are never ripped up, so another net's counts as no net
            rects, owners, kinds, _ = claimed.subset(rect, reach)
            groups.append((rects, np.where(owners == code, owners, NO_NET), kinds))
        found = set()
        for rects, owners, kinds in groups:
            if not len(rects):
                continue
            signal = self._rippable(owners) & (kinds == OTHER)
            if info.kind == "cut":
                dx = np.maximum(0, np.maximum(rects[:, 0] - rect[2], rect[0] - rects[:, 2]))
                dy = np.maximum(0, np.maximum(rects[:, 1] - rect[3], rect[1] - rects[:, 3]))
                gap = np.hypot(dx, dy)
                # A signal cut under the adjacent-cut rule's spacing counts too,
                # as the rule's neighbour count depends on cuts not placed yet
                crowded = max([info.plain_spacing] + [value for value, _, _ in info.adjacent_cuts])
                need = np.where(signal, crowded, info.plain_spacing)
                need = np.where(self._hot(owners), np.maximum(need, self.keepout), need)
                bad = gap < need
            else:
                width = min(rect[2] - rect[0], rect[3] - rect[1])
                gap, need = self._gaps(layer, rect, width, rects)
                need = np.where(self._hot(owners), np.maximum(need, self.keepout), need)
                bad = np.where(gap == 0, owners != code, gap < need)
            if (bad & ~signal).any():
                return None
            found.update(self.net_names[owner] for owner in owners[bad].tolist())
        return sorted(found)

    def blockers_of(self, candidate):
        """blockers() over every pad, cut and wire of a candidate: the signal
        nets to rip up so that it fits, or None. Its own pieces and its own
        claim do not count."""
        found = set()
        for shape in candidate.shapes:
            for layer, rect, _ in _pieces(shape):
                nets = self.blockers(shape.net, layer, rect)
                if nets is None:
                    return None
                found.update(nets)
        return sorted(found)

    # Dense pattern

    def finest_pitch(self, layer, width, length=None):
        """The smallest centre-to-centre pitch (DBU) of two parallel straps of
        the given width on layer that keeps the spacing of the LEF and the
        deck, for straps that run alongside each other over length (the
        die's longer side by default)."""
        if length is None:
            length = max(self.die[2] - self.die[0], self.die[3] - self.die[1])
        return int(width + int(self._spacing(layer, width, length)))

    def pitch_tracks(self, layer, width, region, length=None):
        """Tracks of layer at the finest pitch for straps of width whose
        straps lie inside region, as (track index, centre, slot) triples.
        The tracks are every step-th one from the layer's first track, with
        step the fewest tracks that span the pitch, so every region gets the
        same phase. Straps of the two nets alternate by slot."""
        info = self.tech.layers.get(layer)
        if info is None or info.kind != "routing":
            raise ValueError(f"{layer} is not a routing layer of {self.tech.path}")
        if layer in self.layers:
            tracks = self.layers[layer]["tracks"]
        else:
            axis = "x" if info.direction == "vertical" else "y"
            parts = [origin + step * np.arange(count, dtype=np.int64)
                     for name, grid_axis, origin, step, count in self.dump.tracks
                     if name == layer and grid_axis == axis and count > 0]
            tracks = np.unique(np.concatenate(parts)) if parts else np.zeros(0, dtype=np.int64)
        if len(tracks) < 2:
            return []
        track_step = int(np.min(np.diff(tracks)))
        step = -(-self.finest_pitch(layer, width, length) // track_step)
        low, high = (region[0], region[2]) if info.direction == "vertical" else (region[1], region[3])
        half = width // 2
        found = []
        for number in range(0, len(tracks), step):
            centre = int(tracks[number])
            if low <= centre - half and centre + half <= high:
                found.append((number, centre, number // step))
        return found

    # Claims
    # A claim is kept under a key of its own rather than the candidate's id,
    # because ids come from the maps and from the selection alike and copies
    # of a candidate keep its id. A second candidate with a claimed id is
    # checked and held like any other.

    def claim(self, candidate):
        """Reserve the candidate's shapes. Returns False, and reserves nothing,
        if the candidate now breaks a rule against the database or the claimed
        shapes, those of its own net included, or a claimed shape would break
        one against the candidate's via pads. Shapes of the nets in
        candidate.rip are left out of its check, as they will be rerouted, but
        every other candidate still sees them."""
        if id(candidate) in self._keys:
            return True
        if self._faults(candidate, first=True):
            return False
        key = self._next_key
        self._next_key += 1
        self._keys[id(candidate)] = key
        self.claimed[key] = candidate
        for layer, part in self._candidate_table(candidate).items():
            self._claimed_table.setdefault(layer, _Claims()).add(key, part + (np.full(len(part[0]), key),))
        self._forget_stacks(candidate)
        self._density_add(candidate, 1)
        return True

    def release(self, candidate):
        key = self._keys.get(id(candidate))
        if key is None:
            # An equal copy of a claimed candidate releases the claim
            key = next((key for key, held in self.claimed.items()
                        if held.id == candidate.id and held.shapes == candidate.shapes), None)
        if key is None:
            return
        held = self.claimed.pop(key)
        self._keys.pop(id(held), None)
        for table in self._claimed_table.values():
            table.remove(key)
        self._forget_stacks(held)
        self._density_add(held, -1)

    def _claims(self):
        """Claimed pieces by layer."""
        return self._claimed_table

    def _claim_id(self, key):
        """The candidate id of a claim key."""
        return self.claimed[int(key)].id

    def _table(self, keyed):
        """Pieces by layer of (key, candidate) pairs, each piece tagged with its key."""
        parts = {}
        for key, candidate in keyed:
            for layer, part in self._candidate_table(candidate).items():
                parts.setdefault(layer, []).append(part + (np.full(len(part[0]), key),))
        return {layer: _Pieces(*(np.concatenate([part[column] for part in items]) for column in range(4)))
                for layer, items in parts.items()}

    def _candidate_table(self, candidate):
        """A candidate's pieces by layer as (rects, owners, kinds), kept with
        the candidate while its shapes stay the same. The cache holds the
        shapes list itself, so that a new list at a freed address never
        matches."""
        cached = getattr(candidate, "_track_table", None)
        if cached is not None and cached[0] is candidate.shapes and cached[1] == (len(candidate.shapes), candidate.net):
            return cached[2]
        items = {}
        code = self._code(candidate.net)
        for shape in candidate.shapes:
            kind = SUPPLY_WIRE if isinstance(shape, Wire) else SUPPLY_PAD
            for layer, rect, _ in _pieces(shape):
                items.setdefault(layer, []).append((rect, kind))
        table = {layer: (np.array([item[0] for item in found], dtype=np.int64).reshape(-1, 4),
                         np.full(len(found), code, dtype=np.int64),
                         np.array([item[1] for item in found], dtype=np.int8))
                 for layer, found in items.items()}
        try:
            candidate._track_table = (candidate.shapes, (len(candidate.shapes), candidate.net), table)
        except AttributeError:
            pass
        return table

    # Rules

    def check(self, candidates):
        """(shape, fault) for every shape of the candidates that is unconnected or
        breaks a rule against the database, the claimed shapes and each other."""
        candidates = list(candidates)
        given = {id(candidate) for candidate in candidates}
        others = [(key, candidate) for key, candidate in self.claimed.items() if id(candidate) not in given]
        # Candidates that are not claimed get keys below zero
        keyed = [(self._keys.get(id(candidate), -1 - number), candidate) for number, candidate in enumerate(candidates)]
        table = self._table(others + keyed)
        faults = []
        for key, candidate in keyed:
            faults += self._faults(candidate, table, key=key)
        faults += self._connection_faults(candidates, [candidate for _, candidate in others])
        faults += self._density_faults(candidates)
        return faults

    def _faults(self, candidate, table=None, first=False, key=None):
        """Rule faults of one candidate's shapes against the database and the
        other added shapes (the claimed ones unless a table is given, in which
        the candidate's own pieces carry key)."""
        if table is None:
            key = self._keys.get(id(candidate))
        others = (self._claims() if table is None else table, key)
        own = self._own_pieces(candidate)
        skip = self._ignored(getattr(candidate, "rip", ()))
        faults = []
        for shape in candidate.shapes:
            for fault in self._shape_faults(candidate, shape, others, own, skip):
                faults.append((shape, fault))
                if first:
                    return faults
        if table is None:
            faults += self._faults_beside(candidate)
            if first and faults:
                return faults
        if first and self._density_refused(candidate):
            faults.append((candidate.shapes[0], "metal density over the deck's maximum"))
        return faults

    def _faults_beside(self, candidate):
        """Faults that claimed metal would gain against the candidate's via
        pads, as the rules pass finds them from the claimed side.

        A pad held by metal of its own net adds no edge, so the candidate's
        own check passes over it. The rules pass still checks a claimed shape
        that overlaps the holding metal and ends short of the pad against it,
        and then removes the claimed candidate. Only faults that the pads
        bring count, since the candidate's own check covers its wires."""
        pads = {}
        for shape in candidate.shapes:
            if isinstance(shape, Via):
                for layer, rect in ((shape.bottom, shape.bottom_rect), (shape.top, shape.top_rect)):
                    pads.setdefault(layer, set()).add(rect)
        claims = self._claims()
        code = self._code(candidate.net)
        mine = self._keys.get(id(candidate))
        extra = None
        for layer in sorted(pads):
            table = claims.get(layer)
            if table is None:
                continue
            near = set()
            for rect in sorted(pads[layer]):
                rects, owners, _, keys = table.subset(rect, self._reach(layer), mine)
                if not len(rects):
                    continue
                gap, need = self._gaps(layer, rect, min(rect[2] - rect[0], rect[3] - rect[1]), rects)
                close = (gap < need) & ((gap > 0) | (owners != code))
                near.update(zip(keys[close].tolist(), map(tuple, rects[close].tolist())))
            if not near:
                continue
            if extra is None:
                wires = Candidate(0, candidate.net, candidate.kind, candidate.layer,
                                  [shape for shape in candidate.shapes if isinstance(shape, Wire)])
                extra = (self._table([(0, candidate)]), self._table([(0, wires)]))
            joined = {layer: _Joined(table, extra[0].get(layer))}
            unpadded = {layer: _Joined(table, extra[1].get(layer))}
            for key, piece in sorted(near):
                held = self.claimed[key]
                shape = next((shape for shape in held.shapes
                              if any(where == layer and rect == piece for where, rect, _ in _pieces(shape))), None)
                if shape is None:
                    continue
                own = self._own_table(held, shape)
                skip = self._ignored(getattr(held, "rip", ()))
                held_code = self._code(held.net)
                is_wire = isinstance(shape, Wire)
                after = self._metal_faults(held_code, layer, piece, is_wire, own, (joined, key), skip)
                if after and not self._metal_faults(held_code, layer, piece, is_wire, own, (unpadded, key), skip):
                    return [(candidate.shapes[0], f"claimed candidate {held.id} would have {after[0]}")]
        return []

    def _own_pieces(self, candidate):
        """Pieces of every shape of the candidate by layer, each tagged with
        its shape, so that one table serves the check of every shape."""
        tag = {}
        items = {}
        for shape in candidate.shapes:
            number = tag.setdefault(id(shape), len(tag))
            for layer, rect, _ in _pieces(shape):
                items.setdefault(layer, []).append((rect, number, isinstance(shape, Wire)))
        return tag, items, {}

    def _own_table(self, candidate, shape, own=None):
        """The candidate's pieces as added metal of its net, with the given
        shape's own left out."""
        code = self._code(shape.net)
        if own is None:
            own = self._own_pieces(candidate)
        tag, items, tables = own
        if code not in tables:
            tables[code] = {layer: _Pieces([item[0] for item in found], np.full(len(found), code),
                                           [SUPPLY_WIRE if item[2] else SUPPLY_PAD for item in found],
                                           [item[1] for item in found])
                            for layer, found in items.items()}
        return tables[code], tag[id(shape)]

    def _shape_faults(self, candidate, shape, others, own=None, skip=None):
        tech = self.tech
        code = self._code(shape.net)
        # The candidate's other pieces count as added metal of the same net.
        own = self._own_table(candidate, shape, own)
        if isinstance(shape, Wire):
            info = tech.layers.get(shape.layer)
            if info is None or info.kind != "routing":
                return [f"{shape.layer} is not a routing layer"]
            faults = []
            if shape.width < info.min_width:
                faults.append(f"width {shape.width} under the {shape.layer} minimum of {info.min_width}")
            if info.max_width and shape.width > info.max_width:
                faults.append(f"width {shape.width} over the {shape.layer} maximum of {info.max_width}")
            if shape.width > self.slit_free_width:
                faults.append(f"width {shape.width} over {self.slit_free_width}, which needs slits")
            if _area(shape.rect) < info.min_area:
                faults.append(f"area under the {shape.layer} minimum")
            if not _inside(shape.rect, self.die):
                faults.append("outside the die")
            if any(value % self.grid for value in shape.rect):
                faults.append("off the manufacturing grid")
            return faults + self._metal_faults(code, shape.layer, shape.rect, True, own, others, skip)

        rule = self.cut_rules.get(shape.cut_layer)
        if rule is None or (shape.bottom, shape.top) != (rule.bottom, rule.top):
            return [f"{shape.cut_layer} does not join {shape.bottom} and {shape.top}"]
        faults = []
        if (shape.cut_w, shape.cut_h) != (rule.size, rule.size):
            faults.append(f"cut {shape.cut_w} by {shape.cut_h} is not the {shape.cut_layer} size of {rule.size}")
        if shape.rows < 1 or shape.cols < 1:
            return faults + ["empty cut array"]
        need = rule.array_spacing if shape.rows > 1 and shape.cols > 1 else rule.line_spacing
        if (shape.cols > 1 and shape.spacing_x < need) or (shape.rows > 1 and shape.spacing_y < need):
            faults.append(f"cut spacing inside the array under {need}")
        for layer, have, allowed in ((shape.bottom, shape.enclosure_bottom, rule.allowed_bottom),
                                     (shape.top, shape.enclosure_top, rule.allowed_top)):
            if not any((have[0] >= x and have[1] >= y) or (have[0] >= y and have[1] >= x) for x, y in allowed):
                faults.append(f"enclosure {have[0]} by {have[1]} on {layer} is under the LEF's "
                              + " or ".join(f"{x} by {y}" for x, y in allowed))
        if any(value % self.grid for rect in shape.cut_rects() for value in rect):
            faults.append("cuts off the manufacturing grid")
        array = shape.cut_rects()
        box = (min(r[0] for r in array), min(r[1] for r in array), max(r[2] for r in array), max(r[3] for r in array))
        cuts = _added(own, others, shape.cut_layer, box, self._cut_reach(shape.cut_layer))[0]
        fault = self._cut_fault(shape, cuts, skip)
        if fault:
            faults.append(fault)
        for layer, rect in ((shape.bottom, shape.bottom_rect), (shape.top, shape.top_rect)):
            faults += self._metal_faults(code, layer, rect, False, own, others, skip)
            if tech.layers[layer].min_cuts:
                holder = self._holder(code, layer, rect, own, others)
                if holder is not None and shape.cuts < self._min_cuts(layer, holder):
                    faults.append(f"{shape.cuts} cuts on {layer} metal {min(holder[2] - holder[0], holder[3] - holder[1])} "
                                  f"wide, under the minimum cut count")
        return faults

    def _holder(self, code, layer, rect, own, others):
        """The widest metal of the net that holds the pad, or None."""
        best = None
        index = self._layer_index(layer)
        pool = [tuple(int(v) for v in index.rects[item]) for item in index.near(rect)
                if index.owners[item] == code]
        rects, owners, _ = _added(own, others, layer, rect)
        pool += [tuple(item) for item in rects[owners == code].tolist()]
        for item in pool:
            if _overlaps(item, rect) and (best is None or
                                          min(item[2] - item[0], item[3] - item[1]) > min(best[2] - best[0], best[3] - best[1])):
                best = item
        return best

    def _cut_fault(self, via, extra=(), skip=None):
        """Spacing of the via's cuts to every other cut on the layer, with the
        LEF's rule for cuts that have several close neighbours. Cuts of the
        nets coded in skip are left out."""
        layer = via.cut_layer
        info = self.tech.layers[layer]
        spacing = info.plain_spacing
        crowded = max(info.adjacent_cuts, default=None)
        reach = max(spacing, self.keepout, crowded[2] if crowded else 0)
        cuts = np.array(via.cut_rects(), dtype=np.int64)
        width, height = via.cut_array()
        bbox = (via.x - width // 2, via.y - height // 2, via.x - width // 2 + width, via.y - height // 2 + height)
        index = self._layer_index(layer)
        near = index.near(bbox, reach)
        if skip is not None:
            near = near[self._kept(index.owners[near], skip)]
        parts = [index.rects[near]]
        owners = [index.owners[near]]
        if len(extra):
            extra = np.asarray(extra, dtype=np.int64).reshape(-1, 4)
            extra = extra[(extra[:, 0] <= bbox[2] + reach) & (extra[:, 2] >= bbox[0] - reach)
                          & (extra[:, 1] <= bbox[3] + reach) & (extra[:, 3] >= bbox[1] - reach)]
            parts.append(extra)
            owners.append(np.full(len(extra), ADDED))
        rects = np.concatenate(parts)
        owners = np.concatenate(owners)
        need = np.where(self._hot(owners), max(spacing, self.keepout), spacing)
        for position, cut in enumerate(cuts):
            if len(rects):
                dx = np.maximum(0, np.maximum(rects[:, 0] - cut[2], cut[0] - rects[:, 2]))
                dy = np.maximum(0, np.maximum(rects[:, 1] - cut[3], cut[1] - rects[:, 3]))
                gap = np.hypot(dx, dy)
                bad = gap < need
                if bad.any():
                    item = int(np.nonzero(bad)[0][0])
                    return f"{layer} cut at {cut[0]} {cut[1]} is {gap[item]:.0f} from a cut at {_text(rects[item])}"
            if crowded is None:
                continue
            value, count, within = crowded
            neighbours = np.concatenate([rects, np.delete(cuts, position, axis=0)])
            dx = np.maximum(0, np.maximum(neighbours[:, 0] - cut[2], cut[0] - neighbours[:, 2]))
            dy = np.maximum(0, np.maximum(neighbours[:, 1] - cut[3], cut[1] - neighbours[:, 3]))
            gap = np.hypot(dx, dy)
            close = gap < within
            if close.sum() >= count and (gap[close] < value).any():
                return f"{layer} cut at {cut[0]} {cut[1]} has {int(close.sum())} cuts within {within} " \
                       f"and one under {value}"
        return None

    def _metal_faults(self, code, layer, rect, is_wire, own, others, skip=None):
        """Shorts, spacing and keep-outs of one piece of added metal, to other
        nets and to its own net alike. Shapes of the nets coded in skip are
        left out."""
        index = self._layer_index(layer)
        near = index.near(rect, self._reach(layer))
        if skip is not None:
            near = near[self._kept(index.owners[near], skip)]
        rects = index.rects[near]
        owners = index.owners[near]
        added_rects, added_owners, added_wires = _added(own, others, layer, rect, self._reach(layer))

        # A pad inside a wire of its own net adds no edge of its own. Another
        # new pad does not count, as it is no more legal than this one.
        if not is_wire:
            if _holds(rects, owners == code, rect) or _holds(added_rects, (added_owners == code) & added_wires, rect):
                return []
        width = min(rect[2] - rect[0], rect[3] - rect[1])
        fault = self._gap_fault(layer, rect, width, rects, owners, code, "")
        if fault is None and len(added_rects):
            fault = self._gap_fault(layer, rect, width, added_rects, added_owners, code, "added ")
        return [fault] if fault else []

    def _gap_fault(self, layer, rect, width, rects, owners, code, what):
        if len(rects) == 0:
            return None
        dx = np.maximum(0, np.maximum(rects[:, 0] - rect[2], rect[0] - rects[:, 2]))
        dy = np.maximum(0, np.maximum(rects[:, 1] - rect[3], rect[1] - rects[:, 3]))
        run_x = np.minimum(rects[:, 2], rect[2]) - np.maximum(rects[:, 0], rect[0])
        run_y = np.minimum(rects[:, 3], rect[3]) - np.maximum(rects[:, 1], rect[1])
        prl = np.where(dx > 0, run_y, run_x)
        widths = np.minimum(rects[:, 2] - rects[:, 0], rects[:, 3] - rects[:, 1])
        need = self._spacing(layer, np.maximum(widths, width), prl)
        hot = self._hot(owners)
        need = np.where(hot, np.maximum(need, self.keepout), need)
        gap = np.hypot(dx, dy)
        touching = (dx == 0) & (dy == 0)
        same = owners == code
        short = touching & ~same
        close = ~touching & (gap < need)
        if short.any():
            item = int(np.nonzero(short)[0][0])
            return f"short to {self._owner(owners[item])} {what}on {layer} at {_text(rects[item])}"
        if (close & hot).any():
            item = int(np.nonzero(close & hot)[0][0])
            return f"inside the keep-out of {self._owner(owners[item])} on {layer}"
        if close.any():
            item = int(np.nonzero(close)[0][0])
            return (f"{layer} gap {gap[item]:.0f} under the spacing {need[item]} to "
                    f"{self._owner(owners[item])} {what}at {_text(rects[item])}")
        return None

    def _owner(self, code):
        if code >= 0:
            return f"net {self.net_names[code]}"
        if code == ADDED:
            return "an added shape"
        return "an obstruction, pin or blockage"

    def _connection_faults(self, candidates, others):
        """Shapes of the candidates that do not reach the net's grid in the database.
        Vias must land on metal of their net on both layers."""
        shapes = [(candidate.id, shape) for candidate in candidates + others for shape in candidate.shapes]
        checked = {candidate.id for candidate in candidates}
        parent = np.arange(len(shapes))

        def find(item):
            root = item
            while parent[root] != root:
                root = parent[root]
            while parent[item] != root:
                parent[item], item = root, parent[item]
            return root

        # Metal pieces by net and layer, as arrays
        grouped = {}
        for position, (_, shape) in enumerate(shapes):
            for layer, rect, is_cut in _pieces(shape):
                if not is_cut:
                    grouped.setdefault((shape.net, layer), []).append((rect, position))
        metal = {key: _Pieces([item[0] for item in items], np.zeros(len(items)), np.zeros(len(items)),
                              [item[1] for item in items])
                 for key, items in grouped.items()}
        for pieces in metal.values():
            for rect, owner in zip(pieces.rects, pieces.ids):
                items = pieces.near(rect)
                rects = pieces.rects[items]
                wide = np.minimum(rects[:, 2], rect[2]) - np.maximum(rects[:, 0], rect[0])
                high = np.minimum(rects[:, 3], rect[3]) - np.maximum(rects[:, 1], rect[1])
                joined = (wide >= 0) & (high >= 0) & ((wide > 0) | (high > 0))
                for other in np.unique(pieces.ids[items][joined]):
                    first, second = find(int(owner)), find(int(other))
                    if first != second:
                        parent[first] = second

        grounded = []
        faults = []
        for position, (candidate_id, shape) in enumerate(shapes):
            if isinstance(shape, Via):
                for layer, rect in ((shape.bottom, shape.bottom_rect), (shape.top, shape.top_rect)):
                    if self._on_base(shape.net, layer, rect):
                        grounded.append(position)
                        continue
                    pieces = metal[(shape.net, layer)]
                    items = pieces.near(rect, 0, position)
                    rects = pieces.rects[items]
                    over = ((rects[:, 0] < rect[2]) & (rects[:, 2] > rect[0])
                            & (rects[:, 1] < rect[3]) & (rects[:, 3] > rect[1]))
                    if not over.any() and candidate_id in checked:
                        faults.append((shape, f"via lands on no {shape.net} metal on {layer}"))
            elif self._on_base(shape.net, shape.layer, shape.rect):
                grounded.append(position)
        roots = {find(position) for position in grounded}
        for position, (candidate_id, shape) in enumerate(shapes):
            if candidate_id in checked and find(position) not in roots:
                faults.append((shape, f"not connected to the {shape.net} grid"))
        return faults

    def _on_base(self, net, layer, rect):
        code = self.net_codes.get(net, -2)
        index = self._layer_index(layer)
        for item in index.near(rect):
            if index.owners[item] == code and _overlaps(index.rects[item], rect):
                return True
        return False

    # Density

    def _density_grid(self, layer):
        found = self.density.get(layer)
        if found is None:
            die = self.die
            columns = max(1, -(-(die[2] - die[0]) // DENSITY_CELL))
            rows = max(1, -(-(die[3] - die[1]) // DENSITY_CELL))
            index = self._layer_index(layer)
            # Overlapping shapes count once. An obstruction counts as solid
            # metal, which errs high inside a macro. A routing blockage
            # holds no metal.
            metal = _union_cells(index.rects[index.kinds != BLOCKAGE], die, columns, rows)
            found = self.density[layer] = {"metal": metal, "added": np.zeros_like(metal),
                                           "cell_area": _cell_areas(die, columns, rows), "origin": die[:2],
                                           "rules": self._density_rules(layer)}
        return found

    def _density_rules(self, layer):
        """(window, step, maximum) of the deck, and on a permitted layer those
        of the technology LEF too."""
        rules = list(DECK_DENSITY.get(layer, []))
        info = self.tech.layers.get(layer)
        # Straps add metal in bulk only on the permitted layers. Below them the
        # tool adds via pads alone, and a window there that holds a macro's
        # obstruction, counted as solid, would refuse every stack near it.
        if layer in self.layers and info is not None and info.max_density and info.density_window:
            window = int(max(info.density_window))
            step = int(info.density_step or window)
            if window % DENSITY_CELL == 0 and step % DENSITY_CELL == 0:
                rules.append((window, step, info.max_density))
        return rules

    def _added_metal(self, candidate):
        """New metal by layer. A pad inside metal of its own net adds none."""
        pieces = {}
        for shape in candidate.shapes:
            if isinstance(shape, Wire):
                pieces.setdefault(shape.layer, []).append(shape.rect)
                continue
            for layer, rect in ((shape.bottom, shape.bottom_rect), (shape.top, shape.top_rect)):
                if not self._covered(shape.net, layer, rect, candidate):
                    pieces.setdefault(layer, []).append(rect)
        return {layer: np.array(rects, dtype=np.int64) for layer, rects in pieces.items()}

    def _covered(self, net, layer, rect, candidate):
        code = self.net_codes.get(net, -2)
        index = self._layer_index(layer)
        for item in index.near(rect):
            if index.owners[item] == code and _inside(rect, index.rects[item]):
                return True
        return any(isinstance(shape, Wire) and shape.layer == layer and _inside(rect, shape.rect)
                   for shape in candidate.shapes)

    def _density_add(self, candidate, sign):
        for layer, rects in self._added_metal(candidate).items():
            if layer in DECK_DENSITY:
                _spread(self._density_grid(layer)["added"], rects, self.die, sign)

    def _density_refused(self, candidate):
        for layer, rects in self._added_metal(candidate).items():
            if layer not in DECK_DENSITY:
                continue
            grid = self._density_grid(layer)
            extra = np.zeros_like(grid["metal"])
            _spread(extra, rects, self.die)
            if _over(grid, grid["added"] + extra, layer, extra):
                return True
        return False

    def _density_faults(self, candidates):
        faults = []
        by_layer = {}
        for candidate in candidates:
            for layer, rects in self._added_metal(candidate).items():
                by_layer.setdefault(layer, []).append((candidate, rects))
        for layer, items in by_layer.items():
            if layer not in DECK_DENSITY:
                continue
            grid = self._density_grid(layer)
            added = np.zeros_like(grid["metal"])
            for _, rects in items:
                _spread(added, rects, self.die)
            for window, share, limit in _over(grid, added, layer, added):
                for candidate, rects in items:
                    if window is None or any(_overlaps(rect, window) for rect in rects):
                        faults.append((candidate.shapes[0], f"{layer} density {share:.1%} over the deck's "
                                                            f"{limit:.0%}" + (f" in the window {_text(window)}"
                                                                              if window else "")))
        return faults

    def density_share(self, layer):
        """Worst window share and whole-die share of a layer, claims included."""
        grid = self._density_grid(layer)
        metal = grid["metal"] + grid["added"]
        whole = metal.sum() / grid["cell_area"].sum()
        worst = whole
        for window, step, _ in grid["rules"]:
            if window is None:
                continue
            for _, _, cells in _windows(metal.shape, window, step):
                worst = max(worst, metal[cells].sum() / grid["cell_area"][cells].sum())
        return worst, whole


def _added(own, others, layer, box, margin=0):
    """Added pieces on a layer near box: the candidate's own and the others',
    each given as (pieces by layer, candidate id left out)."""
    parts = []
    for table, exclude in (own, others):
        pieces = table.get(layer)
        if pieces is None:
            continue
        rects, owners, kinds, _ = pieces.subset(box, margin, exclude)
        parts.append((rects, owners, kinds == SUPPLY_WIRE))
    if not parts:
        return np.zeros((0, 4), dtype=np.int64), np.zeros(0, dtype=np.int64), np.zeros(0, dtype=bool)
    return (np.concatenate([part[0] for part in parts]).reshape(-1, 4), np.concatenate([part[1] for part in parts]),
            np.concatenate([part[2] for part in parts]))


def _holds(rects, select, rect):
    """True if a selected rectangle contains rect."""
    if not len(rects):
        return False
    return bool(np.any(select & (rects[:, 0] <= rect[0]) & (rects[:, 1] <= rect[1])
                       & (rects[:, 2] >= rect[2]) & (rects[:, 3] >= rect[3])))


def _spread(cells, rects, die, sign=1):
    """Add each rectangle's area, clipped to the die, to the density cells it covers."""
    rects = np.asarray(rects, dtype=np.int64).reshape(-1, 4)
    if len(rects) == 0:
        return
    x1 = np.clip(rects[:, 0], die[0], die[2]) - die[0]
    y1 = np.clip(rects[:, 1], die[1], die[3]) - die[1]
    x2 = np.clip(rects[:, 2], die[0], die[2]) - die[0]
    y2 = np.clip(rects[:, 3], die[1], die[3]) - die[1]
    columns, rows = cells.shape
    c1 = np.minimum(x1 // DENSITY_CELL, columns - 1)
    c2 = np.minimum(np.maximum(x2 - 1, 0) // DENSITY_CELL, columns - 1)
    r1 = np.minimum(y1 // DENSITY_CELL, rows - 1)
    r2 = np.minimum(np.maximum(y2 - 1, 0) // DENSITY_CELL, rows - 1)
    nx = np.maximum(c2 - c1 + 1, 0)
    ny = np.maximum(r2 - r1 + 1, 0)
    per = nx * ny
    item = np.repeat(np.arange(len(rects)), per)
    local = np.arange(per.sum()) - np.repeat(np.cumsum(per) - per, per)
    column = c1[item] + local % nx[item]
    row = r1[item] + local // nx[item]
    wide = np.minimum(x2[item], (column + 1) * DENSITY_CELL) - np.maximum(x1[item], column * DENSITY_CELL)
    high = np.minimum(y2[item], (row + 1) * DENSITY_CELL) - np.maximum(y1[item], row * DENSITY_CELL)
    area = np.maximum(wide, 0).astype(float) * np.maximum(high, 0).astype(float)
    np.add.at(cells, (column, row), sign * area)


def _union_cells(rects, die, columns, rows):
    """Area of the union of the rectangles in each density cell, from a
    raster of DENSITY_RASTER steps with edges rounded to the nearest step."""
    rects = np.asarray(rects, dtype=np.int64).reshape(-1, 4)
    cells = np.zeros((columns, rows))
    if not len(rects):
        return cells
    raster = DENSITY_RASTER
    per_cell = DENSITY_CELL // raster
    width = columns * per_cell
    x1 = (np.clip(rects[:, 0], die[0], die[2]) - die[0] + raster // 2) // raster
    x2 = (np.clip(rects[:, 2], die[0], die[2]) - die[0] + raster // 2) // raster
    y1 = (np.clip(rects[:, 1], die[1], die[3]) - die[1] + raster // 2) // raster
    y2 = (np.clip(rects[:, 3], die[1], die[3]) - die[1] + raster // 2) // raster
    keep = (x2 > x1) & (y2 > y1)
    x1, x2, y1, y2 = x1[keep], x2[keep], y1[keep], y2[keep]
    for row in range(rows):
        low, high = row * per_cell, (row + 1) * per_cell
        inside = (y1 < high) & (y2 > low)
        if not inside.any():
            continue
        a1, a2 = x1[inside], x2[inside]
        b1, b2 = np.maximum(y1[inside], low) - low, np.minimum(y2[inside], high) - low
        steps = np.zeros((per_cell + 1, width + 1), dtype=np.int32)
        np.add.at(steps, (b1, a1), 1)
        np.add.at(steps, (b1, a2), -1)
        np.add.at(steps, (b2, a1), -1)
        np.add.at(steps, (b2, a2), 1)
        covered = steps.cumsum(axis=0).cumsum(axis=1)[:per_cell, :width] > 0
        cells[:, row] = covered.reshape(per_cell, columns, per_cell).sum(axis=(0, 2)) * float(raster) ** 2
    return cells


def _cell_areas(die, columns, rows):
    widths = np.minimum(DENSITY_CELL, (die[2] - die[0]) - np.arange(columns) * DENSITY_CELL).astype(float)
    heights = np.minimum(DENSITY_CELL, (die[3] - die[1]) - np.arange(rows) * DENSITY_CELL).astype(float)
    return np.outer(widths, heights)


def _over(grid, added, layer, extra):
    """Windows where extra adds metal and the share passes the deck's maximum:
    (window rect or None for the whole die, share, limit)."""
    metal = grid["metal"]
    cell_area = grid["cell_area"]
    found = []
    for window, step, limit in grid["rules"]:
        if window is None:
            share = (metal.sum() + added.sum()) / cell_area.sum()
            if share > limit and extra.sum() > 0:
                found.append((None, share, limit))
            continue
        size = window // DENSITY_CELL
        for column, row, cells in _windows(metal.shape, window, step):
            if extra[cells].sum() <= 0:
                continue
            share = (metal[cells].sum() + added[cells].sum()) / cell_area[cells].sum()
            if share > limit:
                x, y = grid["origin"]
                found.append(((x + column * DENSITY_CELL, y + row * DENSITY_CELL,
                               x + (column + size) * DENSITY_CELL, y + (row + size) * DENSITY_CELL), share, limit))
    return found


def _windows(shape, window, step):
    """(column, row, cells) of every density window, the whole die for None."""
    columns, rows = shape
    if window is None:
        yield 0, 0, (slice(0, columns), slice(0, rows))
        return
    size, stride = window // DENSITY_CELL, step // DENSITY_CELL
    for column in range(0, max(columns - size, 0) + 1, stride):
        for row in range(0, max(rows - size, 0) + 1, stride):
            yield column, row, (slice(column, column + size), slice(row, row + size))
