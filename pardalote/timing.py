"""Timing guard: start views, endpoint floors, admission and the OpenRCX check."""

import argparse
import bisect
import fnmatch
import math
import os
import re
import select
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from . import changes, lef
from .errors import InputError
from .names import timer_name
from .shapes import Wire

TCL = Path(__file__).parent / "tcl"

# Sign-off scales the nominal IHP extraction rules by the kit's spread, max RC
# at the slow corner and min RC at the fast one, and keeps them nominal at the
# typical corner. We extract the same way, so floors and checks see the
# capacitance that sign-off will see.
CAP_SCALE = {"slow": 1.12, "fast": 0.88, "typ": 1.0}

# Corners timed in setup and hold views. Any other corner of the
# configuration is held to its slew and capacitance limits only.
TIMED_CORNERS = ("slow", "fast")

# Sign-off times with 5% derates, early and late, on cells and nets
DERATE = 0.05

# Paths whose slack lies more than this above their floor are not tracked
# between retimes.
HORIZON_NS = 0.05
PATHS_PER_ENDPOINT = 8

# Endpoints traced in a view that the check finds outside its allowance
LOSERS_PER_VIEW = 60

# Hold is charged on the capture clock alone, which the paths to one
# endpoint share, so fewer are needed.
HOLD_PATHS_PER_ENDPOINT = 2

# Commits after which the next batch starts with a retime, the added load
# annotated
BATCH = 24
RETIME_PENDING = BATCH

# A retime reads back the fanout cone of the nets whose load changed, but a
# cone of more than this share of the nets reads slower than every net.
CONE_SHARE = 0.5

# Delay model, fitted to the timer: added delay is
# DELAY_SCALE * (delay slope + SLEW_WEIGHT * transition slope) * added load
DELAY_SCALE = 1.1
SLEW_WEIGHT = 0.5

# Capacitance model, fitted to OpenRCX. Every other layer couples, because
# the rules see through a layer that is empty at that place, and the fringe
# reaches further the more layers lie between.
REACH_UM = 1.0
REACH_PER_LAYER_UM = 0.5
VERTICAL_SCALE = 1.5

# Input slews above this are rare on a repaired block, so their table rows
# do not set the delay slope.
SLEW_ROW_LIMIT_NS = 0.7

SESSION_SECONDS = 3600
TOLERANCE_NS = 2e-6


# Extraction rules

class Rules:
    """Per-length capacitance tables of an OpenRCX rules file, in pF/um."""

    def __init__(self, path):
        self.path = str(path)
        self.tables = {}
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(path, f"cannot be read ({error.strerror})") from None
        key = None
        rows = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "Metal" and len(words) >= 4 and words[2] in ("OVER", "UNDER"):
                key = self._key(words, path, number)
                continue
            if words[0] == "Metal":
                key = None
                continue
            if words[:2] == ["DIST", "count"]:
                rows = [] if key else None
                continue
            if words[:2] == ["END", "DIST"]:
                if key and rows:
                    self.tables[key] = np.array(rows, dtype=float)
                key = None
                rows = None
                continue
            if rows is not None:
                try:
                    spacing, coupling, fringe = (float(word) for word in words[:3])
                except ValueError:
                    raise InputError(path, f"line {number}: expected spacing, coupling and fringe") from None
                rows.append((spacing, coupling + fringe))
        if not self.tables:
            raise InputError(path, "holds no OVER or UNDER capacitance table")

    @staticmethod
    def _key(words, path, number):
        try:
            metal = int(words[1])
            if words[2] == "OVER" and len(words) == 4:
                return (metal, int(words[3]), 0)
            if words[2] == "UNDER" and len(words) == 4:
                return (metal, 0, int(words[3]))
            if words[2] == "OVER" and len(words) == 6 and words[4] == "UNDER":
                return (metal, int(words[3]), int(words[5]))
        except ValueError:
            pass
        raise InputError(path, f"line {number}: cannot read pattern {' '.join(words)!r}")

    def _table(self, metal, over, under):
        table = self.tables.get((metal, over, under))
        if table is None and over:
            table = self.tables.get((metal, over - 1, under)) if over > 1 else None
        return table

    def _isolated(self, metal, over, under):
        table = self._table(metal, over, under)
        return None if table is None else float(table[-1, 1])

    def lateral(self, metal):
        """(spacings in um, added pF/um) for a new neighbour on the same layer,
        the worst over every pattern of planes below and above."""
        tables = [table for (victim, _, _), table in self.tables.items() if victim == metal]
        if not tables:
            return np.array([0.0]), np.array([0.0])
        spacings = np.unique(np.concatenate([table[:, 0] for table in tables]))
        added = np.zeros(len(spacings))
        for table in tables:
            gain = np.maximum(table[:, 1] - table[-1, 1], 0.0)
            added = np.maximum(added, np.interp(spacings, table[:, 0], gain, right=0.0))
        return spacings, added

    def vertical(self, victim, aggressor):
        """Added pF/um of victim length under or over a plane of the aggressor's layer."""
        below = max(victim - 1, 0)
        if aggressor > victim:
            covered = self._isolated(victim, below, aggressor)
            open_ = self._isolated(victim, below, 0)
        elif aggressor < victim:
            covered = self._isolated(victim, aggressor, 0)
            open_ = self._isolated(victim, 0, 0)
            if open_ is None:
                open_ = min((float(table[-1, 1]) for (metal, _, _), table in self.tables.items()
                             if metal == victim), default=None)
        else:
            return 0.0
        if covered is None or open_ is None:
            return 0.0
        return max(covered - open_, 0.0)


# Coupling of new metal to signal nets

class Coupling:
    """Added capacitance of candidate shapes to the signal nets beside, above and below them."""

    BIN = 20000

    def __init__(self, rules, dump, routing):
        self.rules = rules
        self.routing = list(routing)
        self.metal = {name: index + 1 for index, name in enumerate(self.routing)}
        self.dbu = dump.dbu or 1000
        self.names = []
        number = {}
        self.layers = {}
        owners_by_layer = getattr(dump, "shape_owners", {}) or {}
        for layer, rects in (dump.shapes or {}).items():
            if layer not in self.metal:
                continue
            owners = owners_by_layer.get(layer, [])
            keep = [i for i, owner in enumerate(owners) if not owner.startswith("inst:")]
            if not keep:
                continue
            ids = np.array([number.setdefault(timer_name(owners[i]), len(number)) for i in keep],
                           dtype=np.int64)
            self.layers[layer] = self._index(np.asarray(rects)[keep], ids)
        self.names = [None] * len(number)
        for name, index in number.items():
            self.names[index] = name
        self.spacing = {}
        for layer, metal in self.metal.items():
            spacings, added = rules.lateral(metal)
            self.spacing[layer] = (spacings, added)

    def _index(self, rects, ids):
        low = rects[:, :2] // self.BIN
        high = rects[:, 2:] // self.BIN
        spans = (high[:, 0] - low[:, 0] + 1) * (high[:, 1] - low[:, 1] + 1)
        rows = np.repeat(np.arange(len(rects)), spans)
        start = np.repeat(np.cumsum(spans) - spans, spans)
        offset = np.arange(len(rows)) - start
        width = (high[:, 0] - low[:, 0] + 1)[rows]
        bx = low[rows, 0] + offset % width
        by = low[rows, 1] + offset // width
        keys = bx * 1_000_003 + by
        order = np.argsort(keys, kind="stable")
        return rects, ids, keys[order], rows[order]

    def _near(self, layer, box):
        entry = self.layers.get(layer)
        if entry is None:
            return None
        rects, ids, keys, rows = entry
        x1, y1, x2, y2 = (int(v) // self.BIN for v in box)
        wanted = (np.arange(x1, x2 + 1)[:, None] * 1_000_003 + np.arange(y1, y2 + 1)[None, :]).ravel()
        left = np.searchsorted(keys, wanted, side="left")
        right = np.searchsorted(keys, wanted, side="right")
        if not np.any(right > left):
            return None
        found = np.unique(np.concatenate([rows[a:b] for a, b in zip(left, right) if b > a]))
        near = rects[found]
        inside = ((near[:, 0] < box[2]) & (near[:, 2] > box[0]) & (near[:, 1] < box[3]) & (near[:, 3] > box[1]))
        if not np.any(inside):
            return None
        return near[inside], ids[found[inside]]

    def metal_rects(self, shapes):
        for shape in shapes:
            if isinstance(shape, Wire):
                yield shape.layer, shape.rect
            else:
                yield shape.bottom, shape.bottom_rect
                yield shape.top, shape.top_rect

    def estimate(self, shapes, widen=1.0):
        """Added capacitance in pF (nominal rules) for each signal net, and the layers where it arises."""
        added = defaultdict(float)
        where = defaultdict(set)
        for layer, rect in self.metal_rects(shapes):
            metal = self.metal.get(layer)
            if metal is None:
                continue
            rect = np.array(rect, dtype=np.int64)
            spacings, per_um = self.spacing[layer]
            reach = int(max(spacings[per_um > 0].max(initial=0.0), REACH_UM) * self.dbu * widen)
            self._lateral(layer, rect, reach, spacings, per_um, added, where)
            for other in range(1, len(self.routing) + 1):
                if other != metal:
                    self._vertical(self.routing[other - 1], other, metal, rect, widen, added, where)
        return dict(added), {net: sorted(layers) for net, layers in where.items()}

    def _lateral(self, layer, rect, reach, spacings, per_um, added, where):
        found = self._near(layer, (rect[0] - reach, rect[1] - reach, rect[2] + reach, rect[3] + reach))
        if found is None:
            return
        near, ids = found
        overlap_x = np.minimum(near[:, 2], rect[2]) - np.maximum(near[:, 0], rect[0])
        overlap_y = np.minimum(near[:, 3], rect[3]) - np.maximum(near[:, 1], rect[1])
        gap_y = np.maximum(near[:, 1] - rect[3], rect[1] - near[:, 3])
        gap_x = np.maximum(near[:, 0] - rect[2], rect[0] - near[:, 2])
        beside_y = overlap_x > 0
        run = np.where(beside_y, overlap_x, np.maximum(overlap_y, 0))
        gap = np.where(beside_y, gap_y, gap_x)
        keep = (run > 0) & (gap <= reach)
        if not np.any(keep):
            return
        gap_um = np.maximum(gap[keep], 0) / self.dbu
        per = np.interp(gap_um, spacings, per_um, right=0.0)
        if per_um.max(initial=0.0) == 0.0:
            per = np.zeros_like(gap_um)
        values = per * run[keep] / self.dbu
        for net, value in zip(ids[keep], values):
            name = self.names[net]
            added[name] += float(value)
            where[name].add(layer)

    def _vertical(self, layer, victim, aggressor, rect, widen, added, where):
        per = VERTICAL_SCALE * self.rules.vertical(victim, aggressor)
        reach = int((REACH_UM + REACH_PER_LAYER_UM * (abs(victim - aggressor) - 1)) * self.dbu * widen)
        box = (rect[0] - reach, rect[1] - reach, rect[2] + reach, rect[3] + reach)
        found = self._near(layer, box)
        if found is None:
            return
        near, ids = found
        cover_x = np.minimum(near[:, 2], box[2]) - np.maximum(near[:, 0], box[0])
        cover_y = np.minimum(near[:, 3], box[3]) - np.maximum(near[:, 1], box[1])
        horizontal = (near[:, 2] - near[:, 0]) >= (near[:, 3] - near[:, 1])
        covered = np.where(horizontal, cover_x, cover_y)
        keep = (cover_x > 0) & (cover_y > 0)
        values = per * covered[keep] / self.dbu
        for net, value in zip(ids[keep], values):
            name = self.names[net]
            added[name] += float(value)
            where[name].add(layer)


# Liberty drive tables

_COMMENT = re.compile(r"/\*.*?\*/", re.S)
_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*\(([^)]*)\)\s*;|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*;|(\})')
_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def _numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", text)]


class Drives:
    """Delay and transition slopes of every output arc in a set of Liberty
    files, against load and against input transition."""

    def __init__(self, paths):
        self.arcs = defaultdict(list)
        self.cache = {}
        self.gains = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise InputError(path, f"cannot be read ({error.strerror})") from None
        text = _COMMENT.sub(" ", text.replace("\\\n", " "))
        templates = {}
        stack = []
        cell = pin = related = None
        table = None
        for match in _TOKEN.finditer(text):
            group, argument, complex_, values, simple, value, close = match.groups()
            if close:
                if not stack:
                    continue
                name, arg = stack.pop()
                if name in _TABLES and table is not None and cell and pin:
                    self._store(cell, pin, name, table, templates, related)
                    table = None
                elif name == "timing":
                    related = None
                elif name in ("pin", "bus") and stack and stack[-1][0] == "cell":
                    pin = None
                elif name == "cell":
                    cell = None
                elif name == "lu_table_template" and table is not None:
                    templates[arg] = table
                    table = None
                continue
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "cell":
                    cell = argument
                elif group in ("pin", "bus") and cell and stack[-2][0] == "cell":
                    pin = argument
                elif group in _TABLES or group == "lu_table_template":
                    table = {"template": argument}
                continue
            if complex_ and table is not None:
                table[complex_] = values
            elif simple and table is not None and stack and stack[-1][0] == "lu_table_template":
                table[simple] = value.strip().strip('"')
            elif simple == "related_pin" and stack and stack[-1][0] == "timing":
                related = value.strip().strip('"').split()

    def _store(self, cell, pin, kind, table, templates, related=None):
        template = templates.get(table["template"], {})
        variables = [template.get("variable_1", ""), template.get("variable_2", "")]
        index_1 = _numbers(table.get("index_1", template.get("index_1", "")))
        index_2 = _numbers(table.get("index_2", template.get("index_2", "")))
        values = _numbers(table.get("values", ""))
        if not index_1 or not index_2 or len(values) != len(index_1) * len(index_2):
            return
        grid = np.array(values).reshape(len(index_1), len(index_2))
        if "capacitance" in variables[0]:
            loads, slews, grid = np.array(index_1), np.array(index_2), grid.T
        else:
            loads, slews = np.array(index_2), np.array(index_1)
        self.arcs[(cell, pin)].append((kind.endswith("transition"), slews, loads, grid, tuple(related or ())))

    def slopes(self, cell, pin, load):
        """(delay slope, transition slope) in ns/pF at the given load, worst over arcs."""
        key = (cell, pin)
        if key not in self.cache:
            self.cache[key] = self._intervals(cell, pin)
        intervals = self.cache[key]
        if intervals is None:
            return None
        found = []
        for loads, slopes in intervals:
            if not loads:
                found.append(0.0)
                continue
            j = min(max(bisect.bisect_left(loads, load) - 1, 0), len(slopes) - 1)
            found.append(slopes[j])
        return found[0], found[1]

    def _intervals(self, cell, pin):
        """For delay and transition: the load breakpoints and the worst slope in each interval."""
        arcs = self.arcs.get((cell, pin)) or self.arcs.get((cell, re.sub(r"\[\d+\]$", "", pin or "")))
        if not arcs:
            return None
        merged = {False: {}, True: {}}
        for is_transition, slews, loads, grid, _ in arcs:
            if len(loads) < 2:
                continue
            slope = np.diff(grid, axis=1) / np.diff(loads)
            rows = slews <= max(SLEW_ROW_LIMIT_NS, slews[0])
            worst = slope[rows].max(axis=0)
            key = tuple(loads)
            old = merged[is_transition].get(key)
            merged[is_transition][key] = worst if old is None else np.maximum(old, worst)
        result = []
        for is_transition in (False, True):
            tables = merged[is_transition]
            if not tables:
                result.append(([], []))
                continue
            # Arcs on different load grids are folded onto the finest one
            loads = sorted(set().union(*tables))
            middle = [(a + b) / 2 for a, b in zip(loads, loads[1:])]
            slopes = np.zeros(len(middle))
            for grid, values in tables.items():
                at = np.clip(np.searchsorted(grid, middle) - 1, 0, len(values) - 1)
                slopes = np.maximum(slopes, np.asarray(values)[at])
            result.append((loads, slopes.tolist()))
        return result

    def slew_gains(self, cell, pin, output, load, slew):
        """(transition gain, delay gain): the added output transition and
        delay of the arcs from pin to output per ns of added transition at
        pin, at the output's load and the present input transition, worst
        over rise and fall. None where the cell has no such arc, as from a
        flip-flop's data pin to its output."""
        key = (cell, pin, output, round(load, 4), round(slew, 3))
        if key in self.gains:
            return self.gains[key]
        arcs = self.arcs.get((cell, output)) or self.arcs.get((cell, re.sub(r"\[\d+\]$", "", output or "")))
        base = re.sub(r"\[\d+\]$", "", pin or "")
        found = None
        for is_transition, slews, loads, grid, related in arcs or ():
            if (pin not in related and base not in related) or len(slews) < 2:
                continue
            if len(loads) > 1:
                j = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
                weight = min(max((load - loads[j - 1]) / (loads[j] - loads[j - 1]), 0.0), 1.0)
                column = grid[:, j - 1] * (1.0 - weight) + grid[:, j] * weight
            else:
                column = grid[:, 0]
            # The slope of the interval that holds the present slew and of the
            # next one, since the slew only rises
            at = min(max(bisect.bisect_left(slews, slew) - 1, 0), len(slews) - 2)
            ahead = min(at + 2, len(slews) - 1)
            gain = max(float(((column[at + 1:ahead + 1] - column[at:ahead])
                              / (slews[at + 1:ahead + 1] - slews[at:ahead])).max()), 0.0)
            found = found or {True: 0.0, False: 0.0}
            found[is_transition] = max(found[is_transition], gain)
        self.gains[key] = None if found is None else (found[True], found[False])
        return self.gains[key]

    def passes(self, cell, pin, output):
        """Whether a change at the input pin can reach the output: a timing
        arc relates them, or the output has no arc that we read, in which
        case any input may."""
        arcs = self.arcs.get((cell, output)) or self.arcs.get((cell, re.sub(r"\[\d+\]$", "", output or "")))
        if not arcs:
            return True
        base = re.sub(r"\[\d+\]$", "", pin or "")
        return any(not related or pin in related or base in related for *_, related in arcs)

    def worst(self):
        delay = transition = 0.0
        for (cell, pin), arcs in self.arcs.items():
            found = self.slopes(cell, pin, 0.0)
            if found:
                delay, transition = max(delay, found[0]), max(transition, found[1])
        return delay, transition


# Floors, allowances and charging

def floors(slack, guard, wns_spend=0.0, near=None):
    """Floor of each endpoint that passes at the start: the lower of its start
    slack and the guard above max(0, WNS), less what the estimate may spend of
    the view's WNS allowance, and never below zero. In a view with no failing
    endpoint, the endpoints within the guard of the WNS take the measured
    guard near in its place where that is smaller. An endpoint that fails at
    the start gets no floor of its own (minus infinity), because the view's
    WNS and TNS allowances bound it."""
    slack = np.asarray(slack, dtype=float)
    finite = np.isfinite(slack)
    wns = float(slack[finite].min()) if finite.any() else 0.0
    top = np.minimum(slack, guard + max(0.0, wns))
    if near is not None and wns >= 0 and near < guard:
        top = np.where(slack <= wns + guard, np.minimum(slack, wns + near), top)
    floor = np.maximum(top - wns_spend, 0.0)
    return np.where(finite & (slack >= 0), floor, -np.inf)


# The measured guard stays at least this many times the largest error seen
GUARD_ERROR_FACTOR = 2.0


@dataclass
class NearGuard:
    """The guard above one view's start WNS, shrunk from the estimate's
    error measured at the endpoints within the configured guard of it."""
    configured: float
    minimum: float
    passing: bool               # every endpoint passes at the start
    endpoints: list             # within the configured guard of the start WNS
    value: float = None         # in force
    largest: float = 0.0
    compared: int = 0
    lowered: int = 0            # endpoints whose floor it lowered
    changes: list = field(default_factory=list)

    def __post_init__(self):
        if self.value is None:
            self.value = self.configured

    @property
    def measured(self):
        """The guard that the errors so far support, or None before any."""
        if not self.compared:
            return None
        return max(self.minimum, GUARD_ERROR_FACTOR * self.largest)

    def observe(self, errors, where):
        """Fold in one comparison's errors (ns). True when the guard shrank."""
        if not self.passing or not len(errors):
            return False
        self.compared += len(errors)
        self.largest = max(self.largest, float(max(errors)))
        # Never below half the present guard in one step, so that the errors
        # at the loads that one step opens are seen before the next
        wanted = max(self.measured, self.value / 2)
        if wanted >= self.value - TOLERANCE_NS:
            return False
        self.value = wanted
        self.changes.append({"at": where, "guard_ns": round(wanted, 9), "largest_error_ns": round(self.largest, 9),
                             "compared": self.compared})
        return True


def near_endpoints(names, slack, guard):
    """Names of the endpoints that pass at the start within the guard of the view's start WNS."""
    slack = np.asarray(slack, dtype=float)
    finite = np.isfinite(slack)
    if not finite.any():
        return []
    bound = float(slack[finite].min()) + guard
    return [name for name, value in zip(names, slack) if math.isfinite(value) and 0 <= value <= bound]


def figures(slack):
    """(WNS, TNS) of one view's endpoint slacks."""
    slack = np.asarray(slack, dtype=float)
    slack = slack[np.isfinite(slack)]
    if not slack.size:
        return math.inf, 0.0
    return float(slack.min()), float(np.minimum(slack, 0.0).sum())


@dataclass
class Change:
    """One view of a timing check against the start, and its allowance."""
    name: str
    start_wns: float
    result_wns: float
    start_tns: float
    result_tns: float
    wns_allowance: float
    tns_allowance: float

    @property
    def wns_spent(self):
        return max(0.0, self.start_wns - self.result_wns)

    @property
    def tns_spent(self):
        return max(0.0, self.start_tns - self.result_tns)

    @property
    def held(self):
        return (self.wns_spent <= self.wns_allowance + TOLERANCE_NS
                and self.tns_spent <= self.tns_allowance + TOLERANCE_NS)

    def words(self):
        if self.wns_spent > self.wns_allowance + TOLERANCE_NS:
            return (f"{self.name} WNS {self.start_wns:.6f} -> {self.result_wns:.6f} ns, "
                    f"past its allowance of {self.wns_allowance * 1e3:.3f} ps")
        return (f"{self.name} TNS {self.start_tns:.6f} -> {self.result_tns:.6f} ns, "
                f"past its allowance of {self.tns_allowance * 1e3:.3f} ps")


def compare_view(name, start, result, wns_allowance, tns_allowance):
    """The measured change of one view, endpoints aligned. An endpoint that the
    result leaves unconstrained counts as unchanged."""
    start = np.asarray(start, dtype=float)
    result = np.where(np.isfinite(result), result, start)
    start_wns, start_tns = figures(start)
    result_wns, result_tns = figures(result)
    return Change(name, start_wns, result_wns, start_tns, result_tns, wns_allowance, tns_allowance)


def losers(start, result, change, most=None):
    """Indices of the endpoints to trace in a view outside its allowance,
    worst loss first: those below the start's WNS by more than half the WNS
    allowance, then those that lost the most TNS until what is left of the
    loss fits in half the TNS allowance."""
    start = np.asarray(start, dtype=float)
    result = np.where(np.isfinite(result), result, start)
    chosen = set()
    if change.wns_spent > change.wns_allowance + TOLERANCE_NS:
        chosen |= set(np.flatnonzero(result < change.start_wns - change.wns_allowance / 2).tolist())
    if change.tns_spent > change.tns_allowance + TOLERANCE_NS:
        loss = np.minimum(start, 0.0) - np.minimum(result, 0.0)
        excess = change.tns_spent - change.tns_allowance / 2
        for i in np.argsort(-loss, kind="stable"):
            if excess <= 0 or loss[i] <= 0:
                break
            chosen.add(int(i))
            excess -= loss[i]
    ordered = sorted(chosen, key=lambda i: result[i] - start[i])
    return ordered[:most] if most else ordered


def limit_floor(start_margin, allowance):
    """Lowest slew or capacitance margin a net may reach: zero, or its start
    margin less the allowance for a net already past its limit."""
    return start_margin - allowance if start_margin < 0 else 0.0


def net_delay(sensitivity, added_pf):
    return sensitivity * added_pf


@dataclass
class NetTiming:
    """A net at one corner: delay and transition slopes, what is left of its
    limits, and where its added slew goes."""
    delay: float                # ns/pF, calibrated
    transition: float           # ns/pF
    slew_margin: float = math.inf
    cap_margin: float = math.inf
    slew_floor: float = 0.0     # lowest margin allowed, below zero only past the limit at the start
    cap_floor: float = 0.0
    stages: tuple = ()          # (driven net, transition gain) through each cell on the net
    slew_delay: float = SLEW_WEIGHT     # delay added at the net's sinks per ns of added slew
    load: float = 0.0           # pF, worst mode at the start
    slew: float = 0.0           # ns, worst mode at the start


@dataclass
class Effect:
    """What a candidate adds to one net at one corner."""
    cap: float = 0.0            # pF
    slew: float = 0.0           # ns
    delay: float = 0.0          # ns
    through: str = None         # the loaded net whose slew reaches this one through a cell


@dataclass
class View:
    mode: str
    corner: str
    check: str                  # setup or hold
    endpoints: list
    slack: np.ndarray           # at the last retime
    floor: np.ndarray
    nets: dict = field(default_factory=dict)      # net to endpoint indices whose tracked paths use it
    charge: np.ndarray = None
    start: np.ndarray = None    # start slack, where it differs from slack
    wns_budget: float = 0.0     # what the estimate may spend, half of each allowance
    tns_budget: float = 0.0
    weights: dict = field(default_factory=dict)   # (net, endpoint index) to a share below one, while linking
    shares: dict = field(default_factory=dict)    # net to the frozen weights of its endpoints
    helped: dict = field(default_factory=dict)    # net to endpoint indices on the side of a path that it helps

    def __post_init__(self):
        self.index = {name: i for i, name in enumerate(self.endpoints)}
        self.slack = np.asarray(self.slack, dtype=float)
        if self.charge is None:
            self.charge = np.zeros(len(self.endpoints))
        self.start = self.slack.copy() if self.start is None else np.asarray(self.start, dtype=float)
        self.passing = self.start >= 0
        self.start_wns, self.start_tns = figures(self.start)
        self.settle()

    @property
    def name(self):
        return f"{self.mode}/{self.corner}/{self.check}"

    def link(self, endpoint, nets, weight=1.0):
        """Charge the delay added on each net to the endpoint, times the weight."""
        i = self.index.get(endpoint)
        if i is None:
            return
        # Only links below one are kept in weights, and a plain link wins
        for net in nets:
            found = self.nets.setdefault(net, set())
            plain = i in found and (net, i) not in self.weights
            if weight >= 1.0:
                self.weights.pop((net, i), None)
            elif not plain:
                self.weights[(net, i)] = max(weight, self.weights.get((net, i), 0.0))
            found.add(i)

    def help(self, endpoint, nets):
        """Note nets whose added delay helps the endpoint's check and is never charged."""
        i = self.index.get(endpoint)
        if i is None:
            return
        for net in nets:
            self.helped.setdefault(net, set()).add(i)

    def carry(self, earlier):
        """Keep every link of the same view in an earlier ledger, before freezing."""
        if earlier.endpoints != self.endpoints:
            raise RuntimeError(f"{self.name}: the endpoints differ from the earlier ledger's")
        for net, indices in earlier.helped.items():
            self.helped.setdefault(net, set()).update(int(i) for i in indices)
        weighted = {net for net, _ in self.weights}
        for net, indices in earlier.nets.items():
            shares = earlier.shares.get(net)
            if shares is None and net not in weighted:
                self.nets.setdefault(net, set()).update(indices.tolist())
                continue
            for i, weight in zip(indices.tolist(), shares if shares is not None else np.ones(len(indices))):
                self.link(self.endpoints[i], [net], float(weight))

    def freeze(self):
        frozen = {}
        self.shares = {}
        for net, indices in self.nets.items():
            frozen[net] = np.array(sorted(indices), dtype=np.int64)
            found = np.array([self.weights.get((net, i), 1.0) for i in frozen[net]])
            if np.any(found != 1.0):
                self.shares[net] = found
        self.nets = frozen
        self.helped = {net: np.array(sorted(indices), dtype=np.int64) for net, indices in self.helped.items()}

    def settle(self):
        now = self.slack - self.charge
        self.low = float(now.min()) if now.size else math.inf
        self.tns = float(np.minimum(now, 0.0).sum())

    def spent(self, low=None, tns=None):
        """(WNS, TNS) spent against the start, now or with the given figures."""
        low = self.low if low is None else low
        tns = self.tns if tns is None else tns
        return max(0.0, self.start_wns - low), max(0.0, self.start_tns - tns)

    def spent_after(self, now, after):
        low = min(self.low, float(after.min()))
        tns = self.tns + float((np.minimum(after, 0.0) - np.minimum(now, 0.0)).sum())
        return self.spent(low, tns)


def _limit_words(floor, what):
    if floor < 0:
        return f"of the noise allowance past its {what} limit"
    return f"below its {what} limit"


def _listing(what, names, most=5):
    if not names:
        return ""
    return f"{what} {', '.join(names[:most])}" + (f" and {len(names) - most} more" if len(names) > most else "")


# Spends below this are float noise
SPEND_EPSILON_NS = 1e-9


class Ledger:
    """Admission bookkeeping over the views, without any timer: the pure part of the guard."""

    def __init__(self, views, nets, scale=None):
        self.views = views
        self.nets = nets                  # corner to net name to NetTiming
        self.scale = scale or {corner: CAP_SCALE.get(corner, 1.0) for corner in nets}
        self.timed = {view.corner for view in views}
        self.added = {corner: defaultdict(lambda: [0.0, 0.0, 0.0]) for corner in nets}
        self.records = {}

    def effects(self, caps):
        """What nominal added capacitance caps (pF by net) adds at each corner:
        load, slew and delay on the loaded nets, and the slew that passes
        through the cells they drive to the nets those drive, one stage on."""
        found = {}
        for corner, table in self.nets.items():
            scale = self.scale.get(corner, 1.0)
            here = {}
            for net, cap in caps.items():
                timing = table.get(net)
                if timing is None or cap <= 0:
                    continue
                cap *= scale
                here[net] = Effect(cap, timing.transition * cap, net_delay(timing.delay, cap))
            for net, effect in list(here.items()):
                for driven, gain in table[net].stages:
                    other = table.get(driven)
                    slew = gain * effect.slew
                    if other is None or slew <= 0:
                        continue
                    entry = here.setdefault(driven, Effect(through=net))
                    entry.slew += slew
                    entry.delay += DELAY_SCALE * other.slew_delay * slew
            found[corner] = here
        return found

    @staticmethod
    def _trial(view, here):
        """(endpoint indices, slack now, slack after, nets) of the endpoints that the effects reach."""
        parts, values, touched = [], [], []
        for net, effect in here.items():
            indices = view.nets.get(net)
            if indices is None or effect.delay <= 0:
                continue
            parts.append(indices)
            shares = view.shares.get(net)
            values.append(np.full(len(indices), effect.delay) if shares is None else effect.delay * shares)
            touched.append(net)
        if not parts:
            return None
        unique, inverse = np.unique(np.concatenate(parts), return_inverse=True)
        delta = np.bincount(inverse, weights=np.concatenate(values))
        now = view.slack[unique] - view.charge[unique]
        return unique, now, now - delta, touched

    def delays(self, view, here):
        """Delay that the effects at the view's corner charge to each of its endpoints."""
        found = np.zeros(len(view.endpoints))
        trial = self._trial(view, here)
        if trial is not None:
            indices, now, after, _ = trial
            found[indices] = now - after
        return found

    def _through(self, view, touched, endpoint, clock_nets):
        nets = sorted(net for net in touched if endpoint in set(view.nets[net].tolist()))
        clocks = [net for net in nets if net in clock_nets]
        others = [net for net in nets if net not in clock_nets]
        return "; ".join(part for part in (_listing("clock nets", clocks), _listing("nets", others)) if part)

    def room(self, corner, net):
        """(capacitance, slew) that the net may still take at the corner
        above its floors, before what was added since the last retime."""
        timing = self.nets[corner][net]
        return timing.cap_margin - timing.cap_floor, timing.slew_margin - timing.slew_floor

    def check(self, caps, clock_nets=frozenset()):
        """(True, None) or (False, reason) for a candidate that adds caps (pF by net)."""
        effects = self.effects(caps)
        for corner, here in effects.items():
            for net, effect in sorted(here.items()):
                timing = self.nets[corner][net]
                cap, slew, delay = self.added[corner].get(net, (0.0, 0.0, 0.0))
                cap_room, slew_room = self.room(corner, net)
                if effect.cap > 0:
                    room = cap_room
                    if cap + effect.cap > room:
                        return False, (f"net {net} at {corner}: {(cap + effect.cap) * 1e3:.2f} fF added against "
                                       f"{room * 1e3:.2f} fF left {_limit_words(timing.cap_floor, 'capacitance')}")
                room = slew_room
                if slew + effect.slew > room or room < 0:
                    how = f" through the cells on {effect.through}" if effect.through else ""
                    return False, (f"net {net} at {corner}: slew would rise {(slew + effect.slew) * 1e3:.2f} ps{how} "
                                   f"against {room * 1e3:.2f} ps left {_limit_words(timing.slew_floor, 'slew')}")
                # Paths beyond the horizon are not tracked, so no single net may
                # take more delay than the horizon between two retimes.
                if corner in self.timed and delay + effect.delay > HORIZON_NS:
                    kind = "clock net" if net in clock_nets else "net"
                    return False, (f"{kind} {net} at {corner}: {(delay + effect.delay) * 1e3:.1f} ps "
                                   f"added, more than the {HORIZON_NS * 1e3:.0f} ps that untracked paths "
                                   "are known to have")
        for view in self.views:
            trial = self._trial(view, effects.get(view.corner, {}))
            if trial is None:
                continue
            indices, now, after, touched = trial
            below = np.flatnonzero(view.passing[indices] & (after < view.floor[indices] - TOLERANCE_NS))
            if below.size:
                worst = below[np.argmin(after[below] - view.floor[indices[below]])]
                endpoint = indices[worst]
                return False, (f"endpoint {view.endpoints[endpoint]} in {view.name} would reach "
                               f"{after[worst]:.4f} ns, below its floor {view.floor[endpoint]:.4f} ns, "
                               f"through {self._through(view, touched, endpoint, clock_nets)}"
                               + (f" ({below.size} endpoints in all)" if below.size > 1 else ""))
            wns_before, tns_before = view.spent()
            wns, tns = view.spent_after(now, after)
            if wns > wns_before + SPEND_EPSILON_NS and wns > view.wns_budget + SPEND_EPSILON_NS:
                endpoint = indices[np.argmin(after)]
                return False, (f"{view.name} would lose {wns * 1e3:.3f} ps of WNS, more than half its "
                               f"allowance ({view.wns_budget * 1e3:.3f} ps), at endpoint {view.endpoints[endpoint]} "
                               f"through {self._through(view, touched, endpoint, clock_nets)}")
            if tns > tns_before + SPEND_EPSILON_NS and tns > view.tns_budget + SPEND_EPSILON_NS:
                lost = np.flatnonzero(np.minimum(after, 0.0) < np.minimum(now, 0.0))
                endpoint = indices[lost[np.argmin(after[lost] - now[lost])]]
                return False, (f"{view.name} would lose {tns * 1e3:.3f} ps of TNS, more than half its "
                               f"allowance ({view.tns_budget * 1e3:.3f} ps), on {lost.size} endpoints "
                               f"through {_listing('nets', sorted(touched))}, most at "
                               f"{view.endpoints[endpoint]}")
        return True, None

    def spend(self, caps):
        """The largest share, over views, of what is left of the estimate's
        WNS or TNS spend that caps would take: 0 for a candidate that moves
        neither, 1 for one that takes all that is left."""
        effects = self.effects(caps)
        share = 0.0
        for view in self.views:
            trial = self._trial(view, effects.get(view.corner, {}))
            if trial is None:
                continue
            _, now, after, _ = trial
            before = view.spent()
            after_spend = view.spent_after(now, after)
            for used, old, budget in zip(after_spend, before, (view.wns_budget, view.tns_budget)):
                if used > old + SPEND_EPSILON_NS:
                    share = max(share, (used - old) / max(budget - old, TOLERANCE_NS))
        return share

    def _apply(self, caps, sign):
        effects = self.effects(caps)
        for corner, here in effects.items():
            for net, effect in here.items():
                entry = self.added[corner][net]
                entry[0] += sign * effect.cap
                entry[1] += sign * effect.slew
                entry[2] += sign * effect.delay
        for view in self.views:
            trial = self._trial(view, effects.get(view.corner, {}))
            if trial is None:
                continue
            indices, now, after, _ = trial
            view.charge[indices] += sign * (now - after)
            if sign > 0:
                view.tns += float((np.minimum(after, 0.0) - np.minimum(now, 0.0)).sum())
                view.low = min(view.low, float(after.min()))
            else:
                view.settle()

    def commit(self, key, caps):
        self.records[key] = caps
        self._apply(caps, 1.0)

    def remove(self, key):
        caps = self.records.pop(key, None)
        if caps is not None:
            self._apply(caps, -1.0)


# Slack that a view holds for an endpoint the timer gives no figure
UNTIMED = 1e9


def _slacks(table, check):
    """One check's slack by endpoint name in a timer table."""
    return dict(zip(table["endpoints"][0], (float(value) for value in table[check])))


def _path_nets(nets, means):
    """The nets of one side of a path, with a mean arrival token opened into its clock nets."""
    found = set()
    for net in nets:
        if net.startswith(MEAN_TOKEN):
            found.update(means.get(net[len(MEAN_TOKEN):], {}))
        else:
            found.add(net)
    return found


# OpenROAD sessions

def _tcl_word(value):
    text = str(value)
    if re.fullmatch(r"[\w./:+\-]+", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        raise ValueError(f"cannot pass {text!r} to Tcl")
    return "{" + text + "}"


def _tcl_list(values):
    return "{" + " ".join(_tcl_word(value) for value in values) + "}"


class Session:
    """One openroad process that takes Tcl commands on stdin and keeps its design loaded."""

    def __init__(self, name, log_path):
        openroad = shutil.which("openroad")
        if openroad is None:
            raise RuntimeError("openroad is not on PATH, so timing cannot run")
        self.name = name
        self.log = open(log_path, "w")
        self.process = subprocess.Popen([openroad, "-no_init", "-no_splash"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        self.buffer = b""
        try:
            self.send(f"source {_tcl_word(TCL / 'timing.tcl')}")
            self.wait()
        except Exception:
            self.close()
            raise

    def send(self, command):
        self.log.write(f"% {command[:2000]}\n")
        self.log.flush()
        wrapped = (f"if {{[catch {{{command}}} pardalote_message]}} "
                   "{ puts \"\\n@@error [string map {\\n { }} $pardalote_message]\" } "
                   "else { puts \"\\n@@done\" }\nflush stdout\n")
        self.process.stdin.write(wrapped.encode())
        self.process.stdin.flush()

    def wait(self, seconds=SESSION_SECONDS):
        deadline = time.monotonic() + seconds
        output = []
        fd = self.process.stdout.fileno()
        while True:
            while b"\n" in self.buffer:
                line, self.buffer = self.buffer.split(b"\n", 1)
                text = line.decode(errors="replace")
                if text.startswith("@@done"):
                    return "\n".join(output)
                if text.startswith("@@error input\t"):
                    _, path, fault = text.split("\t", 2)
                    raise InputError(path, f"the timer cannot use it ({fault.strip()})")
                if text.startswith("@@error"):
                    raise RuntimeError(f"timing session {self.name} failed: {text[8:]} (see {self.log.name})")
                output.append(text)
                self.log.write(text + "\n")
            left = deadline - time.monotonic()
            if left <= 0:
                self.close()
                raise RuntimeError(f"timing session {self.name} timed out after {seconds} s (see {self.log.name})")
            ready, _, _ = select.select([fd], [], [], min(left, 5.0))
            if ready:
                chunk = os.read(fd, 1 << 16)
                if not chunk:
                    self.log.flush()
                    raise RuntimeError(f"timing session {self.name} ended unexpectedly "
                                       f"(exit {self.process.wait()}, see {self.log.name})")
                self.buffer += chunk

    def close(self):
        if self.process.poll() is None:
            try:
                self.process.stdin.write(b"exit\n")
                self.process.stdin.flush()
                self.process.wait(timeout=30)
            except (OSError, subprocess.TimeoutExpired):
                self.process.kill()
                self.process.wait()
        self.log.close()


def run_all(sessions, commands, seconds=SESSION_SECONDS):
    """Send one command to each session, then wait for all of them."""
    for session, command in zip(sessions, commands):
        session.send(command)
    return [session.wait(seconds) for session in sessions]


# Files written by the sessions

def _float(text):
    text = text.strip()
    if text in ("-", "", "INF", "inf"):
        return math.inf
    if text in ("-INF", "-inf"):
        return -math.inf
    return float(text)


def read_endpoints(path):
    names, setup, hold = [], [], []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise RuntimeError(f"{path}: line {number}: expected pin, setup and hold slack")
            try:
                names.append(fields[0])
                setup.append(_float(fields[1]))
                hold.append(_float(fields[2]))
            except ValueError:
                raise RuntimeError(f"{path}: line {number}: slack is not a number") from None
    if not names:
        raise RuntimeError(f"{path}: the timer found no endpoint")
    return names, np.array(setup), np.array(hold)


def read_nets(path):
    found = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise RuntimeError(f"{path}: line {number}: expected 8 fields, found {len(fields)}")
            name, pin, cell, port, load, load_margin, transition, slew_margin = fields
            try:
                found[name] = (pin, cell, port, _float(load), _float(load_margin), _float(transition),
                               _float(slew_margin))
            except ValueError:
                raise RuntimeError(f"{path}: line {number}: a margin is not a number") from None
    return found


def read_mean_shares(path):
    """Clock to net to the share of the clock's registers behind the net."""
    shares = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 3:
                    raise ValueError
                shares.setdefault(fields[0], {})[fields[1]] = float(fields[2])
            except ValueError:
                raise RuntimeError(f"{path}: line {number}: cannot read mean share row") from None
    return shares


# A path row names this for the mean register arrival of a clock, which a
# port delay set at that arrival follows
MEAN_TOKEN = "@mean:"


def read_paths(path):
    """Rows of (check, endpoint, slack, launch and data nets, capture clock nets)."""
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "missing":
                raise RuntimeError(f"{path}: line {number}: endpoint {fields[1]} is not in the design")
            if len(fields) < 4 or "|" not in fields[3:]:
                raise RuntimeError(f"{path}: line {number}: cannot read path row")
            split = fields.index("|", 3)
            rows.append((fields[0], fields[1], float(fields[2]), fields[3:split], fields[split + 1:]))
    return rows


_REFERENCE = re.compile(r"^set_(input|output)_delay\s.*-reference_pin \[get_pins \{([^{}]*)\}\] "
                        r"\[get_ports \{([^{}]*)\}\]$")


def read_references(path):
    """(reference pin, input or output, ports) of every port delay that the
    constraints, as the timer writes them back, hang on a reference pin."""
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if "-reference_pin" not in line:
                continue
            match = _REFERENCE.match(line.strip())
            if match is None:
                raise RuntimeError(f"{path}: line {number}: cannot read the reference pin of a port delay")
            rows.append((match.group(2), match.group(1), match.group(3).split()))
    return rows


_DERATE = re.compile(r"^set_timing_derate\s+(.*)$", re.M)


def check_derates(sdc_text, source):
    """The design-wide derates of sign-off are all present: 5%, early and late,
    on cell and net delays, for clock and data paths and both edges."""
    have = set()
    for match in _DERATE.finditer(sdc_text):
        words = match.group(1).split()
        if any(word.startswith("[") for word in words):
            continue
        try:
            factor = float(words[-1])
        except (ValueError, IndexError):
            continue
        kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in words] or ["cell_delay", "net_delay"]
        paths = [path for path in ("clock", "data") if f"-{path}" in words] or ["clock", "data"]
        edges = [edge for edge in ("rise", "fall") if f"-{edge}" in words] or ["rise", "fall"]
        for side, wanted in (("early", 1 - DERATE), ("late", 1 + DERATE)):
            if f"-{side}" in words and abs(factor - wanted) < 1e-6:
                have.update((side, kind, path, edge) for kind in kinds for path in paths for edge in edges)
    missing = []
    for side in ("early", "late"):
        for kind in ("cell_delay", "net_delay"):
            if any((side, kind, path, edge) not in have for path in ("clock", "data") for edge in ("rise", "fall")):
                missing.append(f"{side} {kind.replace('_', ' ')}")
    if missing:
        raise InputError(source, f"sets no {DERATE:.0%} timing derate for {', '.join(missing)}")


# Extraction

def _cut_resistances(config):
    tech = lef.read_tech(config.block.tech_lef)
    return {name: layer.cut_resistance for name, layer in tech.layers.items()
            if layer.kind == "cut" and layer.cut_resistance}


def extract(config, odb, folder, wires=None):
    """OpenRCX on odb, written as one SPEF per corner. Returns (paths by corner, seconds)."""
    folder = Path(folder).resolve()
    odb = Path(odb).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    openroad = shutil.which("openroad")
    if openroad is None:
        raise RuntimeError("openroad is not on PATH, so extraction cannot run")
    raw = folder / "nominal.spef"
    raw.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "PARDALOTE_ODB": str(odb), "PARDALOTE_RULES": str(config.block.rcx_rules),
        "PARDALOTE_SPEF": str(raw), "PARDALOTE_WIRES": str(wires or ""),
        "PARDALOTE_CUTS": " ".join(f"{name} {ohms}" for name, ohms in _cut_resistances(config).items()),
    })
    start = time.monotonic()
    with open(folder / "extract.log", "w") as log:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(TCL / "extract.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=folder,
                                timeout=SESSION_SECONDS)
    seconds = time.monotonic() - start
    text = raw.read_text(errors="replace") if raw.exists() else ""
    if result.returncode != 0 or "*D_NET" not in text or "*C_UNIT 1 PF" not in text:
        raise RuntimeError(f"extraction of {odb} failed (exit {result.returncode}); see {folder / 'extract.log'}")
    header = text[:text.index("*D_NET")]
    if re.search(r"^\*\d+ \S*[^\\\s]/", header, re.M):
        # The netlist is flat, so a slash belongs to a name and not to a hierarchy
        text = text.replace("*DIVIDER /", "*DIVIDER |", 1)
    paths = {}
    for corner in config.corners:
        scale = CAP_SCALE.get(corner, 1.0)
        paths[corner] = folder / f"{corner}.spef"
        paths[corner].write_text(text.replace("*C_UNIT 1 PF", f"*C_UNIT {scale} PF", 1))
    raw.unlink()
    return paths, seconds


class Parasitics:
    """The D_NET sections of one SPEF, to write copies of single nets with added load."""

    def __init__(self, path, same=None):
        self.path = Path(path)
        if same is not None:
            # Corner files differ only in their header, so the sections are shared
            with open(path, errors="replace") as file:
                head = file.read(1 << 16)
            self.header = head[:head.index("*NAME_MAP")] if "*NAME_MAP" in head else same.header
            self.text, self.names, self.sections, self.by_name = same.text, same.names, same.sections, same.by_name
            return
        self.text = self.path.read_text(errors="replace")
        start = self.text.index("*NAME_MAP") if "*NAME_MAP" in self.text else self.text.index("*D_NET")
        first = self.text.index("*D_NET")
        self.header = self.text[:start]
        self.names = dict(re.findall(r"^\*(\d+) (\S+)$", self.text[start:first], re.M))
        self.sections = {}
        for match in re.finditer(r"^\*D_NET (\S+) ", self.text, re.M):
            self.sections[match.group(1)] = match.start()
        self.by_name = {}
        for key in self.sections:
            name = self.names.get(key[1:], key) if key.startswith("*") else key
            self.by_name[timer_name(name)] = key

    def section(self, net):
        key = self.by_name.get(net)
        if key is None:
            return None
        begin = self.sections[key]
        end = self.text.index("*END", begin) + len("*END\n")
        return self.text[begin:end]

    def write(self, path, added):
        """A SPEF of the nets in added (net to nominal pF), each with the extra load at its driver."""
        sections = []
        used = set()
        for net, cap in sorted(added.items()):
            body = self.section(net)
            if body is None:
                continue
            driver = re.search(r"^\*I (\S+) O\b", body, re.M) or re.search(r"^\*P (\S+) I\b", body, re.M)
            if driver is None or "*CAP" not in body:
                continue
            head = re.match(r"\*D_NET (\S+) (\S+)", body)
            total = float(head.group(2)) + cap
            body = body.replace(head.group(0), f"*D_NET {head.group(1)} {total:.6g}", 1)
            numbers = [int(n) for n in re.findall(r"^(\d+) ", body[body.index("*CAP"):body.index("*RES")
                                                           if "*RES" in body else None], re.M)]
            line = f"{max(numbers, default=0) + 1} {driver.group(1)} {cap:.6g}\n"
            at = body.index("*RES") if "*RES" in body else body.index("*END")
            body = body[:at] + line + body[at:]
            sections.append(body)
            used.update(re.findall(r"\*(\d+)", body))
        names = "".join(f"*{key} {self.names[key]}\n" for key in sorted(used, key=int) if key in self.names)
        Path(path).write_text(self.header + ("*NAME_MAP\n" + names + "\n" if self.names else "")
                              + "".join(sections))
        return len(sections)


# The guard

def timer_copy(odb, folder, expected=None):
    """A copy of the database for OpenRCX and the timer, and its hash, which
    must be the input's hash taken when the pass began (expected)."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "block.odb"
    shutil.copyfile(odb, copy)
    found = changes.sha256(copy, cached=False)
    if expected is not None and found != expected:
        now = changes.sha256(odb, cached=False)
        if now != expected:
            raise InputError(odb, f"changed during the pass (hash {expected[:12]} when the pass began, "
                                  f"{now[:12]} when the timer read it)")
        raise RuntimeError(f"the timer's copy {copy} has hash {found[:12]}, "
                           f"not the input's {expected[:12]}")
    return copy, found


# Databases built from a change list

def record_path(listing):
    """Where the hashes of a change list and of the database built from it are kept."""
    listing = Path(listing)
    return listing.with_name(listing.name + ".sha256")


def record_result(listing, odb):
    """Record, beside the change list, its hash and the hash of the database
    just built from it, in the form that sha256sum -c reads. Returns the
    database's hash."""
    listing, odb = Path(listing), Path(odb)
    rows = [(changes.sha256(listing, cached=False), listing.name), (changes.sha256(odb, cached=False), odb.name)]
    record_path(listing).write_text("".join(f"{digest}  {name}\n" for digest, name in rows))
    return rows[1][0]


def recorded_result(listing):
    """The database hash recorded for a change list, once the list itself is
    found unchanged since it was recorded."""
    path = record_path(listing)
    try:
        lines = path.read_text().splitlines()
    except OSError:
        raise RuntimeError(f"no database hash is recorded for {listing} ({path} is missing), so the database "
                           "that the check reads cannot be matched with it") from None
    rows = [line.split(None, 1) for line in lines if line.strip()]
    if len(rows) != 2 or not all(len(row) == 2 and re.fullmatch(r"[0-9a-f]{64}", row[0]) for row in rows):
        raise RuntimeError(f"{path}: expected the hashes of a change list and of its database")
    found = changes.sha256(listing, cached=False)
    if found != rows[0][0]:
        raise RuntimeError(f"change list {listing} has hash {found[:12]}, not the {rows[0][0][:12]} "
                           f"recorded when its database was built")
    return rows[1][0]


def _project_root(path):
    folder = Path(path).resolve().parent
    for parent in (folder, *folder.parents):
        if (parent / ".git").exists():
            return parent
    return folder


def read_stages(path):
    """Rows of (net, sink cell, input pin, output pin, driven net)."""
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise RuntimeError(f"{path}: line {number}: expected 5 fields, found {len(fields)}")
            rows.append(tuple(fields))
    if not rows:
        raise RuntimeError(f"{path}: the timer found no cell between two nets")
    return rows


def _finite(value, default=0.0):
    return value if math.isfinite(value) else default


@dataclass
class Measured:
    """A database extracted and timed in every view, its sessions still open."""
    odb: Path
    sha256: str
    spef: dict
    sessions: list
    tables: dict
    seconds: float

    def close(self):
        for session in self.sessions:
            session.close()
        self.sessions = []


class Guard:
    """Start views, floors, admission of candidates and the check after OpenRCX."""

    def __init__(self, config, dump, folder, log=None, odb_sha256=None):
        self.config = config
        self.dump = dump
        self.folder = Path(folder).resolve()
        self.folder.mkdir(parents=True, exist_ok=True)
        self.log = log or (lambda text: print(f"timing: {text}", file=sys.stderr))
        self.guard = float(config.policy.timing_guard_ns)
        self.noise = float(getattr(config.policy, "timing_noise_ns", 0.0))
        self.tns_noise = float(getattr(config.policy, "timing_tns_noise_ns", 0.0))
        self.slew_noise = float(getattr(config.policy, "timing_slew_noise_ns", 0.0))
        self.cap_noise = float(getattr(config.policy, "timing_cap_noise_pf", 0.0))
        self.past_limit = getattr(config.policy, "past_limit", "noise")
        self.cap_band = float(getattr(config.policy, "past_limit_band_pf", 0.0))
        self.slew_band = float(getattr(config.policy, "past_limit_band_ns", 0.0))
        self.cap_move = float(getattr(config.policy, "past_limit_move_pf", 0.0))
        self.slew_move = float(getattr(config.policy, "past_limit_move_ns", 0.0))
        self.timed = [name for name in config.corners if name in TIMED_CORNERS]
        self.seconds = {}
        self.rounds = 0
        self.result = None
        self.result_limits = {}
        self.last_nets = []
        self._check_inputs()

        # OpenRCX and the sessions read a private copy, hashed before they read
        # it, so a database rebuilt during the pass cannot slip in.
        odb, self.odb_sha256 = timer_copy(config.block.odb, self.folder / "start", odb_sha256)
        self.spef, self.seconds["start extraction"] = extract(config, odb, self.folder / "start")
        first = Parasitics(next(iter(self.spef.values())))
        self.parasitics = {corner: Parasitics(path, first) for corner, path in self.spef.items()}

        started = time.monotonic()
        self.sessions = self._open(odb, self.spef, "start")
        try:
            tables = self._views(self.sessions, self.folder / "start", first=True)
            stages = self.folder / "start" / "stages.tsv"
            stages.unlink(missing_ok=True)
            run_all(self.sessions[:1], [f"pardalote::write_stages {_tcl_word(stages)}"])
            self.stages = read_stages(stages)
        except Exception:
            self.close()
            raise
        odb.unlink()
        self.seconds["start views"] = time.monotonic() - started
        self.start = {key: table for key, table in tables.items() if key[1] in self.timed}
        self.start_limits = {key: table for key, table in tables.items() if key[1] not in self.timed}
        self.clock_nets = set().union(*(table["clock_nets"] for table in self.start.values()))
        self.clock_nets |= {timer_name(name) for name, info in (getattr(dump, "nets", None) or {}).items()
                            if getattr(info, "clock", False)}
        self.dont_touch = self._dont_touch()

        self.floors = {}
        self.near = {}
        minimum = min(float(getattr(config.policy, "timing_guard_min_ns", self.guard)), self.guard)
        for (mode, corner), table in self.start.items():
            for check in ("setup", "hold"):
                names, slack = table["endpoints"][0], table[check]
                self.floors[(mode, corner, check)] = (names, slack, floors(slack, self.guard, self.noise / 2))
                passing = bool(np.all(slack[np.isfinite(slack)] >= 0))
                self.near[(mode, corner, check)] = NearGuard(self.guard, minimum, passing,
                                                             near_endpoints(names, slack, self.guard))
        self._write_floors()
        self.limit_floors = self._limit_floors()

        self.drives = {corner: Drives(self.config.corners[corner].liberty) for corner in config.corners}
        self.ledger = self._ledger(tables)
        self.tables = tables
        self.coupling = None
        self.pending = 0
        self.annotated = {}
        self.caps = {}
        self.wide = {}
        self.retimes = 0
        self.last_retime = (time.monotonic(), 0.0)

    # inputs and sessions

    def _check_inputs(self):
        config = self.config
        for path, what in [(config.block.odb, "block database"), (config.block.rcx_rules, "extraction rules")] + \
                [(lib, f"liberty of corner {name}") for name, corner in config.corners.items() for lib in corner.liberty] + \
                [(mode.sdc, f"SDC of mode {mode.name}") for mode in config.modes]:
            if not Path(path).is_file():
                raise InputError(path, f"no such file ({what})")
        unknown = [name for name in config.corners if name not in CAP_SCALE]
        if unknown:
            raise InputError(config.path, f"corner {unknown[0]} is none of slow, fast and typ, "
                                          "so its extraction scale is unknown")
        missing = [name for name in TIMED_CORNERS if name not in config.corners]
        if missing:
            raise InputError(config.path, f"corner {missing[0]} is missing, and the guard times slow and fast")
        self.rules = Rules(config.block.rcx_rules)

    def _open(self, odb, spefs, label):
        sessions = []
        root = _project_root(self.config.path)
        commands = []
        try:
            for mode in self.config.modes:
                for corner in self.config.corners:
                    name = f"{mode.name}/{corner}"
                    log_path = self.folder / label / f"{mode.name}_{corner}.log"
                    log_path.parent.mkdir(parents=True, exist_ok=True)
                    session = Session(name, log_path)
                    session.key = (mode.name, corner)
                    sessions.append(session)
                    commands.append("pardalote::load " + " ".join([
                        _tcl_word(odb), _tcl_list(self.config.corners[corner].liberty), _tcl_word(spefs[corner]),
                        _tcl_list([mode.sdc]), _tcl_word(root)]))
            run_all(sessions, commands)
        except Exception:
            for session in sessions:
                session.close()
            raise
        return sessions

    def close(self):
        for session in getattr(self, "sessions", []):
            session.close()
        self.sessions = []

    def __del__(self):
        try:
            self.close()
        except Exception:
            pass

    def _view_folder(self, base, key):
        return Path(base) / f"{key[0]}_{key[1]}"

    def _views(self, sessions, base, first=False, paths=True):
        """Tables by (mode, corner): endpoints, nets, clock nets and tracked
        paths at a timed corner, and nets alone at a corner held to its limits."""
        folders = [self._view_folder(base, session.key) for session in sessions]
        for folder in folders:
            for name in ("endpoints.tsv", "nets.tsv", "clock_nets.txt", "paths.tsv"):
                (folder / name).unlink(missing_ok=True)
        run_all(sessions, [f"pardalote::{'views' if session.key[1] in self.timed else 'limits'} "
                           f"{_tcl_word(folder)}" for session, folder in zip(sessions, folders)])
        tables = {}
        for session, folder in zip(sessions, folders):
            if session.key[1] not in self.timed:
                tables[session.key] = {"nets": read_nets(folder / "nets.tsv")}
                continue
            mode = next(m for m in self.config.modes if m.name == session.key[0])
            if first:
                check_derates((folder / "constraints.sdc").read_text(errors="replace"), mode.sdc)
            names, setup, hold = read_endpoints(folder / "endpoints.tsv")
            tables[session.key] = {
                "endpoints": (names, setup, hold), "setup": setup, "hold": hold,
                "nets": read_nets(folder / "nets.tsv"),
                "clock_nets": set((folder / "clock_nets.txt").read_text().split()),
            }
        if paths:
            timed = [(session, folder) for session, folder in zip(sessions, folders) if session.key[1] in self.timed]
            commands = []
            for session, folder in timed:
                bounds = self._path_bounds(tables[session.key])
                commands.append(f"pardalote::write_paths {_tcl_word(folder / 'paths.tsv')} "
                                f"{bounds[0]:.6f} {PATHS_PER_ENDPOINT} {bounds[1]:.6f} {HOLD_PATHS_PER_ENDPOINT}")
            run_all([session for session, _ in timed], commands)
            for session, folder in timed:
                tables[session.key]["paths"] = read_paths(folder / "paths.tsv")
        if first:
            timed = [(session, folder) for session, folder in zip(sessions, folders) if session.key[1] in self.timed]
            run_all([session for session, _ in timed],
                    [f"pardalote::write_mean_shares {_tcl_word(folder / 'mean.tsv')}" for _, folder in timed])
            for session, folder in timed:
                tables[session.key]["mean"] = read_mean_shares(folder / "mean.tsv")
        return tables

    def _path_bounds(self, table):
        """Slack up to which setup and hold paths are tracked in a view."""
        bounds = []
        for check in ("setup", "hold"):
            slack = table[check]
            finite = slack[np.isfinite(slack)]
            wns = float(finite.min()) if finite.size else 0.0
            bounds.append(self.guard + max(0.0, wns) + HORIZON_NS)
        return bounds

    def _dont_touch(self):
        names = {timer_name(name) for name, info in (getattr(self.dump, "nets", None) or {}).items()
                 if getattr(info, "dont_touch", False)}
        patterns = list(self.config.policy.dont_touch)
        if patterns:
            every = {timer_name(name) for name in getattr(self.dump, "all_nets", None) or ()}
            for table in self.start.values():
                every |= set(table["nets"])
            names |= {name for name in every if any(fnmatch.fnmatchcase(name, p) for p in patterns)}
        return names

    def _write_floors(self):
        with open(self.folder / "floors.tsv", "w") as file:
            file.write("# mode\tcorner\tcheck\tendpoint\tstart slack (ns)\tfloor (ns), -inf where the view's "
                       "WNS and TNS allowances hold it\n")
            for (mode, corner, check), (names, slack, floor) in sorted(self.floors.items()):
                for name, value, low in zip(names, slack, floor):
                    if math.isfinite(value):
                        file.write(f"{mode}\t{corner}\t{check}\t{name}\t{value:.6f}\t{low:.6f}\n")

    def _past_floor(self, start_margin, allowance, band=0.0, move=0.0):
        # With past_limit = "timing" a net past its limit at the start may end
        # past it by its start figure plus the largest move that the unedited
        # round made on any such pin, either way, so that an unchanged start
        # passes. One past it by less than the band is held like a net under it,
        # because the judge counted such pins as within their limit (SRAM
        # outputs 0.7 to 1 fF past it by our reading) and then newly past once
        # they grew.
        if start_margin < -band and getattr(self, "past_limit", "noise") == "timing":
            return start_margin - move
        return limit_floor(start_margin, allowance)

    def _start_nets(self):
        tables = dict(getattr(self, "start_limits", {}) or {})
        tables.update(self.start)
        return tables

    def _limit_floors(self):
        """Slew and capacitance floors by corner and net, for the nets past a limit at the start."""
        found = {corner: {} for corner in self.config.corners}
        for (mode, corner), table in self._start_nets().items():
            for name, row in table["nets"].items():
                cap, slew = found[corner].get(name, (0.0, 0.0))
                cap = min(cap, self._past_floor(row[4], self.cap_noise, getattr(self, "cap_band", 0.0),
                                                getattr(self, "cap_move", 0.0)))
                slew = min(slew, self._past_floor(row[6], self.slew_noise, getattr(self, "slew_band", 0.0),
                                                  getattr(self, "slew_move", 0.0)))
                if cap < 0 or slew < 0:
                    found[corner][name] = (cap, slew)
        return found

    def _stage_index(self):
        """Stage rows by input net, and the input nets of the cells that drive each net."""
        if getattr(self, "stage_index", None) is None:
            rows, sources = defaultdict(list), defaultdict(set)
            for row in getattr(self, "stages", ()):
                rows[row[0]].append(row)
                sources[row[4]].add(row[0])
            self.stage_index = rows, sources
        return self.stage_index

    def _stages(self, corner, loads, slews, names=None):
        """For one corner: the driven nets and transition gain of each net's
        sink cells, and the delay that the net's sinks add per ns of added
        slew, for every net or for the named ones."""
        drives = self.drives[corner]
        stages = defaultdict(dict)
        slew_delay = {}
        rows = getattr(self, "stages", ())
        if names is not None:
            by_net = self._stage_index()[0]
            rows = [row for name in names for row in by_net.get(name, ())]
        for net, cell, pin, output, driven in rows:
            gains = drives.slew_gains(cell, pin, output, loads.get(driven, 0.0), slews.get(net, 0.0))
            if gains is None:
                # A data pin of a flip-flop or a macro: its setup and hold move
                # with the slew too, by the slope that the delay model assumes
                slew_delay[net] = max(slew_delay.get(net, 0.0), SLEW_WEIGHT)
                continue
            slew_delay[net] = max(slew_delay.get(net, 0.0), gains[1])
            if gains[0] > stages[net].get(driven, 0.0):
                stages[net][driven] = gains[0]
        return {net: tuple(found.items()) for net, found in stages.items()}, slew_delay

    def _ledger(self, tables, previous=None, moved=None, annotated=None):
        """A fresh ledger on the tables. Given the previous ledger and the
        nets whose rows changed since (moved), only those nets and the nets
        whose cells drive them are worked out again, since a net's slopes,
        margins and stages come from its own row and the rows of the nets
        that its cells drive. annotated is the nominal pF by net that the
        timer holds on top of the base, which the ceiling charges again."""
        names = None
        if previous is not None and moved is not None:
            sources = self._stage_index()[1]
            names = set(moved).union(*(sources.get(name, ()) for name in moved))
        nets = {}
        for corner in self.config.corners:
            drives = self.drives[corner]
            fallback = drives.worst()
            past = self.limit_floors.get(corner, {})
            merged = {}
            loads, slews = {}, {}
            for (mode, view_corner), table in tables.items():
                if view_corner != corner:
                    continue
                for name, (pin, cell, port, load, load_margin, transition, slew_margin) in table["nets"].items():
                    loads[name] = max(loads.get(name, 0.0), _finite(load))
                    slews[name] = max(slews.get(name, 0.0), _finite(transition))
                    if names is not None and name not in names:
                        continue
                    if pin == "-":
                        slopes = (0.0, 0.0)
                    else:
                        slopes = drives.slopes(cell, port, _finite(load)) or fallback
                    delay = DELAY_SCALE * (slopes[0] + SLEW_WEIGHT * slopes[1])
                    cap_floor, slew_floor = past.get(name, (0.0, 0.0))
                    entry = NetTiming(delay, slopes[1], slew_margin, load_margin, slew_floor, cap_floor)
                    if name in merged:
                        old = merged[name]
                        entry = NetTiming(max(old.delay, delay), max(old.transition, slopes[1]),
                                          min(old.slew_margin, slew_margin), min(old.cap_margin, load_margin),
                                          slew_floor, cap_floor)
                    merged[name] = entry
            stages, slew_delay = self._stages(corner, loads, slews, names)
            # A retime keeps each net's load and slew of the start
            known = self.__dict__.setdefault("start_sizes", {}).setdefault(corner, {})
            for name, entry in merged.items():
                entry.stages = stages.get(name, ())
                entry.slew_delay = slew_delay.get(name, SLEW_WEIGHT)
                entry.load, entry.slew = known.setdefault(name, (loads.get(name, 0.0), slews.get(name, 0.0)))
            nets[corner] = merged if names is None else {**previous.nets[corner], **merged}

        views = []
        ceilings = []
        earlier = {view.name: view for view in getattr(getattr(self, "ledger", None), "views", [])}
        measured = getattr(self, "base", None) or getattr(self, "start", None) or {}
        for (mode, corner), table in tables.items():
            if corner not in self.timed:
                continue
            index = {name: i for i, name in enumerate(table["endpoints"][0])}
            base = measured.get((mode, corner))
            base_index = {name: i for i, name in enumerate(base["endpoints"][0])} if base else {}
            for check in ("setup", "hold"):
                names, start, floor = self.floors[(mode, corner, check)]
                keep = np.flatnonzero(np.isfinite(start))
                now = table[check]
                # The timer drops endpoints that turn out unconstrained once it has
                # timed the design, so the views follow the start's names.
                slack = np.array([now[index[names[i]]] if names[i] in index else start[i] for i in keep])

                # A retime may take an endpoint below its measured slack but
                # never above it. The estimate errs differently on the two
                # clock branches of a path, so a gain that the timer shows
                # from loading the other branch is not banked. Where the base
                # has no figure of its own, the start's counts.
                ceiling = None
                if base is not None and len(keep):
                    ceiling = np.array([base[check][base_index[names[i]]] if names[i] in base_index else np.nan
                                        for i in keep], dtype=float)
                    ceiling = np.where(np.isfinite(ceiling), ceiling, start[keep])
                    slack = np.fmin(slack, ceiling)
                view = View(mode, corner, check, [names[i] for i in keep],
                            np.where(np.isfinite(slack), slack, UNTIMED), floor[keep], start=start[keep],
                            wns_budget=self.noise / 2, tns_budget=self.tns_noise / 2)
                means = (self.start.get((mode, corner)) or {}).get("mean", {})
                for row_check, endpoint, _, data, capture in table.get("paths", []):
                    if row_check == check:
                        # Added load on the capture clock helps setup and hurts hold, and on
                        # the data and launch clock the other way round.
                        side, other = (data, capture) if check == "setup" else (capture, data)
                        # A net common to the launch and capture clocks of a register
                        # moves both by the same delay, and the timer's common path
                        # pessimism removal takes it out. Port paths keep it, since
                        # their other side is a reference arrival.
                        register = "/" in endpoint and not any(net.startswith(MEAN_TOKEN) for net in other)
                        other_nets = _path_nets(other, means)
                        common = other_nets if register else set()
                        view.link(endpoint, [net for net in side if not net.startswith(MEAN_TOKEN)
                                             and net not in common])
                        for token in (net for net in side if net.startswith(MEAN_TOKEN)):
                            for net, share in means.get(token[len(MEAN_TOKEN):], {}).items():
                                view.link(endpoint, [net], share)
                        view.help(endpoint, sorted(other_nets - _path_nets(side, means)))
                # The timer's search for the worst paths to an endpoint can drop a
                # path that it found at an earlier retime while returning milder
                # ones, so a net once linked to an endpoint stays linked.
                if view.name in earlier:
                    view.carry(earlier[view.name])
                view.freeze()
                views.append(view)
                ceilings.append(ceiling)
        ledger = Ledger(views, nets)

        # One-sided ceiling
        # The timer's figure for an endpoint is the sum of what its charged
        # side lost and what its other side gained, and the estimate can put
        # a gain on the other side that extraction never finds. Where the
        # timer holds load on that side, the endpoint is also held at the
        # base less the charge of every load on its charged side.
        if annotated:
            effects = ledger.effects(annotated)
            for view, ceiling in zip(views, ceilings):
                here = effects.get(view.corner, {})
                if ceiling is None or not here:
                    continue
                reached = [view.helped[net] for net, effect in here.items()
                           if effect.delay > 0 and net in view.helped]
                if not reached:
                    continue
                helped = np.unique(np.concatenate(reached))
                held = ceiling[helped] - ledger.delays(view, here)[helped]
                view.slack[helped] = np.minimum(view.slack[helped], held)
                view.settle()
        return ledger

    # admission

    def _coupling(self):
        if self.coupling is None:
            tech = lef.read_tech(self.config.block.tech_lef)
            self.coupling = Coupling(self.rules, self.dump, tech.routing)
        return self.coupling

    def estimate(self, candidate):
        key = (candidate.id, tuple(candidate.shapes))
        if key not in self.caps:
            self.caps[key] = self._coupling().estimate(candidate.shapes)
        return self.caps[key]

    def retime_if_due(self):
        """Retime at a batch's start once enough candidates were committed
        since the last retime. Counted in candidates, never in seconds, so
        that the same inputs give the same pass on any machine."""
        if self.pending >= RETIME_PENDING:
            self.retime()

    def admit(self, candidate):
        caps, layers = self.estimate(candidate)
        touched = sorted(net for net in caps if net in self.dont_touch)
        if touched:
            return False, (f"dont-touch net {touched[0]} lies beside the new metal on "
                           f"{', '.join(layers[touched[0]])}")
        unknown = sorted(net for net in caps if not any(net in table for table in self.ledger.nets.values()))
        if unknown:
            return False, f"net {unknown[0]} beside the new metal is unknown to the timer"
        return self.ledger.check(caps, self.clock_nets)

    def spend(self, candidate):
        """Share of what is left of the estimate's WNS and TNS spend that the
        candidate would take, the largest over views: 0 with no timing effect."""
        caps, _ = self.estimate(candidate)
        return self.ledger.spend(caps)

    def commit(self, candidate):
        caps, _ = self.estimate(candidate)
        self.ledger.commit(candidate.id, caps)
        self.pending += 1

    def remove(self, candidate):
        # A candidate already annotated in the timer stays charged until the next retime
        if candidate.id in self.annotated:
            self.annotated.pop(candidate.id)
            self.pending += 1
        self.ledger.remove(candidate.id)

    def retime(self):
        """Annotate the added load of every committed candidate and read back
        what the nets whose load changed since the last retime can move."""
        started = time.monotonic()
        live = dict(self.ledger.records)
        live.update(self.annotated)
        totals = defaultdict(float)
        for caps in live.values():
            for net, cap in caps.items():
                totals[net] += cap
        last = getattr(self, "_last_totals", {})
        # A net has changed when the capacitor that the SPEF puts at its
        # driver is written differently, so the timer's other nets hold
        # exactly what they held at the last retime.
        changed = {net for net in set(totals) | set(last)
                   if f"{totals.get(net, 0.0):.6g}" != f"{last.get(net, 0.0):.6g}"}
        folder = self.folder / f"retime-{self.retimes + 1}"
        folder.mkdir(parents=True, exist_ok=True)
        if changed:
            spefs = {}
            for corner in sorted({session.key[1] for session in self.sessions}):
                spefs[corner] = folder / f"{corner}.spef"
                self.parasitics[corner].write(spefs[corner], {net: totals.get(net, 0.0) for net in changed})
            run_all(self.sessions, [f"pardalote::read_parasitics {_tcl_word(spefs[session.key[1]])}"
                                    for session in self.sessions])
        kept = getattr(self, "tables", None)
        cone, endpoints = (None, None) if kept is None else self._cone(changed)
        if cone is None or len(cone) > CONE_SHARE * len(next(iter(kept.values()))["nets"]):
            tables = self._views(self.sessions, folder)
            read = "every net" if cone is None else f"every net for a cone of {len(cone)} nets"
        else:
            tables = self._read_cone(folder, cone, endpoints)
            read = f"a cone of {len(cone)} nets and {len(endpoints)} endpoints"
        moved = None if kept is None else self._moved(kept, tables)
        if kept is not None:
            self._compare_retime(kept, tables, totals, last)
        self._last_totals = dict(totals)
        self.annotated = live
        self.ledger = self._ledger(tables, self.ledger, moved, totals)
        self.tables = tables
        self.pending = 0
        self.retimes += 1
        self.last_retime = (time.monotonic(), time.monotonic() - started)
        self.seconds["retimes"] = self.seconds.get("retimes", 0.0) + time.monotonic() - started
        self.log(f"retime {self.retimes}: {len(live)} candidates on {len(totals)} nets, {len(changed)} changed, "
                 f"{read} read back, {'every' if moved is None else len(moved)} net rows moved, "
                 f"in {time.monotonic() - started:.1f} s")

    # guard near a view's WNS

    def _compare_retime(self, before, after, totals, last):
        """Compare the slack change that the ledger estimated for the load
        added since the last retime with the timer's, at the endpoints near
        each passing view's WNS."""
        if not getattr(self, "near", None):
            return
        grown = {net: totals.get(net, 0.0) - last.get(net, 0.0) for net in set(totals) | set(last)}
        added = self.ledger.effects({net: value for net, value in grown.items() if value > 0})
        taken = self.ledger.effects({net: -value for net, value in grown.items() if value < 0})
        errors = {}
        for view in self.ledger.views:
            state = self.near.get((view.mode, view.corner, view.check))
            if state is None or not state.passing:
                continue
            estimate = (self.ledger.delays(view, taken.get(view.corner, {}))
                        - self.ledger.delays(view, added.get(view.corner, {})))
            old = _slacks(before[(view.mode, view.corner)], view.check)
            new = _slacks(after[(view.mode, view.corner)], view.check)
            found = []
            for name in state.endpoints:
                i = view.index.get(name)
                if i is None or not (math.isfinite(old.get(name, math.nan))
                                     and math.isfinite(new.get(name, math.nan))):
                    continue
                measured = new[name] - old[name]
                if abs(estimate[i]) > TOLERANCE_NS or abs(measured) > TOLERANCE_NS:
                    found.append(abs(estimate[i] - measured))
            errors[(view.mode, view.corner, view.check)] = found
        self._shrink(errors, f"retime {self.retimes + 1}")

    def _compare_check(self, tables):
        """Compare the slack that the ledger holds for each endpoint near a
        passing view's WNS with the extracted result's."""
        if not getattr(self, "near", None) or getattr(self, "ledger", None) is None:
            return
        measured = getattr(self, "base", None) or self.start
        errors = {}
        for view in self.ledger.views:
            state = self.near.get((view.mode, view.corner, view.check))
            if state is None or not state.passing or (view.mode, view.corner) not in tables:
                continue
            base = _slacks(measured[(view.mode, view.corner)], view.check)
            result = _slacks(tables[(view.mode, view.corner)], view.check)
            held = view.slack - view.charge
            found = []
            for name in state.endpoints:
                i = view.index.get(name)
                if i is None or view.slack[i] >= UNTIMED or not math.isfinite(result.get(name, math.nan)):
                    continue
                origin = base.get(name, view.start[i])
                if not math.isfinite(origin):
                    origin = view.start[i]
                if abs(held[i] - origin) > TOLERANCE_NS or abs(result[name] - origin) > TOLERANCE_NS:
                    found.append(abs(held[i] - result[name]))
            errors[(view.mode, view.corner, view.check)] = found
        self._shrink(errors, f"check {self.rounds}")

    def _shrink(self, errors, where):
        """Fold the errors by view into the guards, and lower the floors of
        every view whose guard shrank."""
        changed = False
        for key, found in sorted(errors.items()):
            state = self.near[key]
            before = state.value
            if state.observe(found, where):
                self._refloor(key)
                changed = True
                self.log(f"{where}: guard near the WNS of {'/'.join(key)} {before * 1e3:.3f} -> "
                         f"{state.value * 1e3:.3f} ps (largest error {state.largest * 1e3:.3f} ps over "
                         f"{state.compared} comparisons, minimum {state.minimum * 1e3:.3f} ps), "
                         f"{state.lowered} floors lowered")
            elif found and state.passing and state.measured > state.value + TOLERANCE_NS and state.changes:
                self.log(f"{where}: guard near the WNS of {'/'.join(key)} stays {state.value * 1e3:.3f} ps, "
                         f"below the {state.measured * 1e3:.3f} ps that the largest error "
                         f"{state.largest * 1e3:.3f} ps asks for, because floors never rise")
        if changed:
            self._write_floors()

    def _refloor(self, key):
        names, slack, floor = self.floors[key]
        state = self.near[key]
        spend = self.noise / 2
        lowered = np.minimum(floor, floors(slack, self.guard, spend, state.value))
        self.floors[key] = (names, slack, lowered)
        state.lowered = int(np.count_nonzero(lowered < floors(slack, self.guard, spend) - TOLERANCE_NS))

        # The check loop works on with the ledger it has
        keep = np.flatnonzero(np.isfinite(np.asarray(slack, dtype=float)))
        for view in getattr(getattr(self, "ledger", None), "views", []):
            if (view.mode, view.corner, view.check) == key:
                view.floor = lowered[keep]

    def _cone_graph(self):
        """What a retime follows from a changed net: the nets that each net's
        cells drive through a timing arc, the endpoints that each net moves
        without a cell between, and, for each pin that port delays are hung
        on, its net, the nets of those input ports and the output ports."""
        if getattr(self, "cone_graph", None) is not None:
            return self.cone_graph
        passes = {}
        fanout = defaultdict(set)
        for net, cell, pin, output, driven in getattr(self, "stages", ()):
            key = (cell, pin, output)
            if key not in passes:
                passes[key] = any(drives.passes(cell, pin, output) for drives in self.drives.values())
            if passes[key]:
                fanout[net].add(driven)

        # The reference pins differ by mode and corner, since each session
        # chose the register nearest its own mean arrival
        hung = defaultdict(lambda: {"input": set(), "output": set()})
        for key in self.start:
            for pin, direction, ports in read_references(self._view_folder(self.folder / "start", key)
                                                         / "constraints.sdc"):
                hung[pin][direction].update(ports)
        folder = self.folder / "cone"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "references.txt").write_text("".join(f"{pin}\n" for pin in sorted(hung)))
        run_all(self.sessions[:1], [f"pardalote::write_endpoint_nets {_tcl_word(folder / 'endpoints.tsv')} "
                                    f"{_tcl_word(folder / 'references.txt')}"])

        reached = defaultdict(set)
        pin_nets, port_nets = {}, {}
        with open(folder / "endpoints.tsv") as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "endpoint" and len(fields) >= 2:
                    for net in fields[2:]:
                        reached[net].add(fields[1])
                elif fields[0] in ("reference", "port") and len(fields) == 3:
                    (pin_nets if fields[0] == "reference" else port_nets)[fields[1]] = fields[2]
                else:
                    raise RuntimeError(f"{folder / 'endpoints.tsv'}: line {number}: cannot read cone row")
        references = []
        for pin, ports in sorted(hung.items()):
            missing = sorted(port for port in ports["input"] if port not in port_nets)
            if missing:
                raise RuntimeError(f"input port {missing[0]} with a delay on {pin} has no net")
            references.append((pin_nets[pin], {port_nets[port] for port in ports["input"]}, ports["output"]))
        self.cone_graph = fanout, reached, references
        return self.cone_graph

    def _cone(self, changed):
        """(nets, endpoints) that a change in the parasitics of the changed
        nets can move: every net in their fanout through timing arcs, the
        input ports whose delays hang on a pin in it, and every endpoint
        that one of those nets reaches or whose port delay hangs there."""
        if not changed:
            return set(), set()
        fanout, reached, references = self._cone_graph()
        nets, endpoints = set(), set()
        seeds = set(changed)
        fired = set()
        while seeds:
            stack = list(seeds - nets)
            nets.update(stack)
            while stack:
                for driven in fanout.get(stack.pop(), ()):
                    if driven not in nets:
                        nets.add(driven)
                        stack.append(driven)
            seeds = set()
            for number, (net, inputs, outputs) in enumerate(references):
                if number not in fired and net in nets:
                    fired.add(number)
                    seeds |= inputs - nets
                    endpoints |= outputs
        for net in nets:
            endpoints |= reached.get(net, set())
        return nets, endpoints

    @staticmethod
    def _moved(before, after):
        """Nets whose row in some session differs between two sets of tables."""
        return {name for key, table in after.items() for name, row in table["nets"].items()
                if before[key]["nets"].get(name) != row}

    def _read_cone(self, folder, nets, endpoints):
        """The kept tables with the rows of the cone's nets and endpoints read
        again, and the tracked paths to those endpoints."""
        tables = {key: dict(table) for key, table in self.tables.items()}
        if not nets:
            return tables
        net_names = folder / "cone_nets.txt"
        net_names.write_text("".join(f"{name}\n" for name in sorted(nets)))
        endpoint_names = folder / "cone_endpoints.txt"
        endpoint_names.write_text("".join(f"{name}\n" for name in sorted(endpoints)))
        folders = {session.key: self._view_folder(folder, session.key) for session in self.sessions}
        timed = [session for session in self.sessions if session.key[1] in self.timed]
        run_all(self.sessions, [
            f"pardalote::cone {_tcl_word(folders[session.key])} "
            f"{_tcl_word(endpoint_names if endpoints and session in timed else '')} {_tcl_word(net_names)}"
            for session in self.sessions])

        for session in self.sessions:
            table = tables[session.key]
            table["nets"] = {**table["nets"], **read_nets(folders[session.key] / "nets.tsv")}
            if session not in timed or not endpoints:
                continue
            names, setup, hold = table["endpoints"]
            index = {name: i for i, name in enumerate(names)}
            setup, hold = setup.copy(), hold.copy()
            for name, late, early in zip(*read_endpoints(folders[session.key] / "endpoints.tsv")):
                # An endpoint that the session's own start did not list has no view
                if name in index:
                    setup[index[name]], hold[index[name]] = late, early
            table.update({"endpoints": (names, setup, hold), "setup": setup, "hold": hold})

        # A path to an endpoint outside the cone keeps its slack, so it stays
        # tracked while it is within the bound. When a bound rises, paths
        # that the last read left out may come in, so that view's paths are
        # read in full. A path within rounding of the bound is read again.
        commands, partial = [], {}
        for session in timed:
            old = self._path_bounds(self.tables[session.key])
            new = self._path_bounds(tables[session.key])
            words = f"{new[0]:.6f} {PATHS_PER_ENDPOINT} {new[1]:.6f} {HOLD_PATHS_PER_ENDPOINT}"
            path = folders[session.key] / "paths.tsv"
            if any(float(f"{b:.6f}") > float(f"{a:.6f}") for a, b in zip(old, new)):
                commands.append(f"pardalote::write_paths {_tcl_word(path)} {words}")
                continue
            bound = {"setup": float(f"{new[0]:.6f}"), "hold": float(f"{new[1]:.6f}")}
            again = set(endpoints)
            kept = []
            for row in tables[session.key]["paths"]:
                check, endpoint, slack = row[:3]
                if abs(slack - bound[check]) <= 10 * TOLERANCE_NS:
                    again.add(endpoint)
                elif slack < bound[check]:
                    kept.append(row)
            partial[session.key] = kept, again
            names = folders[session.key] / "path_endpoints.txt"
            names.write_text("".join(f"{name}\n" for name in sorted(again)))
            commands.append(f"pardalote::write_paths {_tcl_word(path)} {words} {_tcl_word(names)}")
        run_all(timed, commands)
        for session in timed:
            rows = read_paths(folders[session.key] / "paths.tsv")
            if session.key in partial:
                kept, again = partial[session.key]
                rows = [row for row in kept if row[1] not in again] + rows
            tables[session.key]["paths"] = rows
        return tables

    # check after OpenRCX

    def _missing_ok(self):
        # The room step counts an endpoint that its route leaves unreported
        # as unchanged, and every later check on its base must count it so too
        return getattr(self, "base", None) is not None

    def _changes(self, tables, missing_ok=False):
        """The measured change of every view against the start, with the
        start's and the result's slacks of its endpoints, aligned. With
        missing_ok an endpoint that the result no longer reports counts as
        unchanged, as the room step reads it."""
        found = []
        for (mode, corner, check), (names, slack, _) in sorted(self.floors.items()):
            result = tables[(mode, corner)]
            index = {name: i for i, name in enumerate(result["endpoints"][0])}
            keep = [i for i, value in enumerate(slack) if math.isfinite(value)]
            missing = [names[i] for i in keep if names[i] not in index]
            if missing and not missing_ok:
                raise RuntimeError(f"endpoint {missing[0]} of the start is missing from the result "
                                   f"in {mode}/{corner}")
            start = np.array([slack[i] for i in keep])
            values = np.array([result[check][index[names[i]]] if names[i] in index else np.nan for i in keep])
            change = compare_view(f"{mode}/{corner}/{check}", start, values, self.noise, self.tns_noise)
            found.append(((mode, corner, check), [names[i] for i in keep], start, values, change))
        return found

    def _past_nets(self, tables):
        """(mode and corner, net, slew or capacitance) of every net newly past a limit."""
        nets = []
        starts = self._start_nets()
        for key, table in sorted(tables.items()):
            start = starts[key]["nets"]
            for name, row in table["nets"].items():
                before = start.get(name)
                if before is None:
                    continue
                for position, what, allowance, band, move in (
                        (4, "capacitance", self.cap_noise, getattr(self, "cap_band", 0.0), getattr(self, "cap_move", 0.0)),
                        (6, "slew", self.slew_noise, getattr(self, "slew_band", 0.0), getattr(self, "slew_move", 0.0))):
                    limit = self._past_floor(before[position], allowance, band, move)
                    if row[position] < limit - TOLERANCE_NS:
                        nets.append((key, name, what))
        return nets

    def _compare(self, tables):
        """(endpoints to trace, nets newly past a limit) of a check: the
        endpoints that lost the most in every view outside its allowance, as
        (mode, corner, check, endpoint, start slack, result slack)."""
        failing = []
        for (mode, corner, check), names, start, values, change in self._changes(
                {key: table for key, table in tables.items() if key[1] in self.timed}, self._missing_ok()):
            if change.held:
                continue
            for i in losers(start, values, change, LOSERS_PER_VIEW):
                failing.append((mode, corner, check, names[i], float(start[i]), float(values[i])))
        return failing, self._past_nets(tables)

    def verify(self, odb, candidates, changes_path=None, expected_sha256=None):
        """Extract and time a database built from the change list at
        changes_path, whose hash must be the one recorded for that list (or
        expected_sha256). Returns the candidates to remove: none when every
        view keeps its WNS and TNS within the allowance and no net went newly
        past a limit."""
        self.rounds += 1
        label = f"verify-{self.rounds}"
        folder = self.folder / label
        started = time.monotonic()
        if expected_sha256 is None:
            if changes_path is None:
                raise RuntimeError(f"the check of {odb} was given neither its change list nor its hash, "
                                   "so the database cannot be matched with the changes it should hold")
            expected_sha256 = recorded_result(changes_path)
        source = changes_path or "the pass"
        copy, found = timer_copy(odb, folder)
        if found != expected_sha256:
            copy.unlink()
            raise RuntimeError(f"database {odb} has hash {found[:12]}, not the {expected_sha256[:12]} "
                               f"recorded for {source} when it was built")
        spef, extraction = extract(self.config, copy, folder)
        sessions = self._open(copy, spef, label)
        copy.unlink()
        try:
            tables = self._views(sessions, folder, paths=False)
            failing, nets = self._compare(tables)
            self._compare_check({key: table for key, table in tables.items() if key[1] in self.timed})
            self.result = {key: table for key, table in tables.items() if key[1] in self.timed}
            self.result_limits = {key: table for key, table in tables.items() if key[1] not in self.timed}
            self.last_nets = nets
            paths = {}
            if failing:
                commands = []
                timed = [session for session in sessions if session.key[1] in self.timed]
                for session in timed:
                    rows = [value for (mode, corner, check, name, start, _) in failing
                            if (mode, corner) == session.key for value in (check, name, f"{start:.6f}")]
                    commands.append(f"pardalote::write_failing_paths "
                                    f"{_tcl_word(self._view_folder(folder, session.key) / 'failing.tsv')} "
                                    f"{_tcl_list(rows)} {PATHS_PER_ENDPOINT}")
                run_all(timed, commands)
                for session in timed:
                    paths[session.key] = read_paths(self._view_folder(folder, session.key) / "failing.tsv")
        finally:
            for session in sessions:
                session.close()
        changes_found = self._changes(self.result, self._missing_ok())
        with open(folder / "views.tsv", "w") as file:
            file.write("# mode\tcorner\tcheck\tstart WNS (ns)\tresult WNS (ns)\tstart TNS (ns)\t"
                       "result TNS (ns)\tWNS allowance (ns)\tTNS allowance (ns)\theld\n")
            for (mode, corner, check), _, _, _, change in changes_found:
                file.write(f"{mode}\t{corner}\t{check}\t{change.start_wns:.6f}\t{change.result_wns:.6f}\t"
                           f"{change.start_tns:.6f}\t{change.result_tns:.6f}\t{change.wns_allowance:.6f}\t"
                           f"{change.tns_allowance:.6f}\t{'yes' if change.held else 'no'}\n")
        with open(folder / "below.tsv", "w") as file:
            file.write("# mode\tcorner\tcheck\tendpoint or net\tstart (ns)\tresult (ns)\n")
            for mode, corner, check, name, start, value in failing:
                file.write(f"{mode}\t{corner}\t{check}\t{name}\t{start:.6f}\t{value:.6f}\n")
            for (mode, corner), name, what in nets:
                file.write(f"{mode}\t{corner}\t{what}\t{name}\t-\t-\n")
        outside = [change for *_, change in changes_found if not change.held]
        offenders = self._offenders(candidates, failing, nets, paths) if failing or nets else set()
        self.seconds[f"verify {self.rounds}"] = time.monotonic() - started
        self.log(f"verify {self.rounds}: {len(outside)} views outside their allowance, {len(failing)} endpoints "
                 f"traced, {len(nets)} nets newly past their limits, {len(offenders)} candidates to remove "
                 f"(extraction {extraction:.0f} s, all {time.monotonic() - started:.0f} s)")
        return sorted(offenders)

    # room step

    def measure(self, odb, label):
        """Extract and time a database in every view, with the tracked paths.
        The sessions stay open, so that adopt() can make it the base of the
        pass; close() them otherwise."""
        folder = self.folder / label
        started = time.monotonic()
        copy, digest = timer_copy(odb, folder)
        spef, extraction = extract(self.config, copy, folder)
        sessions = self._open(copy, spef, label)
        copy.unlink()
        try:
            tables = self._views(sessions, folder)
        except Exception:
            for session in sessions:
                session.close()
            raise
        seconds = time.monotonic() - started
        self.seconds[label] = seconds
        self.log(f"{label}: extraction {extraction:.0f} s, all {seconds:.0f} s")
        return Measured(Path(odb), digest, spef, sessions, tables, seconds)

    def adopt(self, measured, dump=None):
        """Make a measured database the base that retimes annotate. The
        floors and the start's loads and slews stay those of the start, so
        slack that the base gained is room that later metal may take."""
        self.close()
        self.sessions = measured.sessions
        measured.sessions = []
        first = Parasitics(next(iter(measured.spef.values())))
        self.parasitics = {corner: Parasitics(path, first) for corner, path in measured.spef.items()}
        self.base = {key: table for key, table in measured.tables.items()}
        # Later retimes read cones back into the base's tables
        self.tables = dict(measured.tables)
        self.ledger = self._ledger(measured.tables)
        self._last_totals = {}
        self.annotated = {}
        self.caps = {}
        self.wide = {}
        self.pending = 0
        if dump is not None:
            self.dump = dump
        self.coupling = None

    def _offenders(self, candidates, failing, nets, paths):
        near = defaultdict(set)
        for candidate in candidates:
            caps, _ = self.estimate(candidate)
            for net in caps:
                near[net].add(candidate.id)
        # Port budgets that follow the mean clock arrival move with any load on
        # the clock network, far from the path itself.
        clocked = set().union(*(near.get(net, set()) for net in self.clock_nets))
        offenders = set()
        for (mode, corner), rows in paths.items():
            for check, endpoint, slack, data, capture in rows:
                found = set().union(*(near.get(net, set()) for net in data + capture))
                if not found:
                    found = self._wide(candidates, set(data + capture))
                if not found and clocked:
                    self.log(f"{endpoint} in {mode}/{corner}/{check} at {slack:.6f} ns has no candidate near "
                             f"its paths, so the {len(clocked)} candidates on clock nets are removed")
                    found = clocked
                if not found:
                    self.log(f"{endpoint} in {mode}/{corner}/{check} at {slack:.6f} ns has no candidate near "
                             "its paths, so every candidate is removed")
                    found = {candidate.id for candidate in candidates}
                offenders |= found
        # With no strap near it, only a route can have moved a net's load, so
        # the rip-ups go before the rest
        ripped = {candidate.id for candidate in candidates if getattr(candidate, "rip", None)}
        for key, name, what in nets:
            found = near.get(name) or self._wide(candidates, {name})
            if not found and ripped:
                self.log(f"net {name} in {key[0]}/{key[1]} passed its {what} limit with no candidate near it, "
                         "so every rip-up candidate is removed")
                found = ripped
            if not found:
                self.log(f"net {name} in {key[0]}/{key[1]} passed its {what} limit with no candidate near it, "
                         "so every candidate is removed")
                found = {candidate.id for candidate in candidates}
            offenders |= found
        reported = {(mode, corner, check, endpoint) for (mode, corner), rows in paths.items()
                    for check, endpoint, *_ in rows}
        for mode, corner, check, name, start, value in failing:
            if (mode, corner, check, name) not in reported:
                self.log(f"{name} in {mode}/{corner}/{check} lost slack but the timer reports "
                         "no path to it, so every candidate is removed")
                offenders |= {candidate.id for candidate in candidates}
        return offenders

    def _wide(self, candidates, nets):
        """Candidates within four times the coupling distance of any of the nets."""
        found = set()
        for candidate in candidates:
            if candidate.id not in self.wide:
                caps, _ = self._coupling().estimate(candidate.shapes, widen=4.0)
                self.wide[candidate.id] = set(caps)
            if nets & self.wide[candidate.id]:
                found.add(candidate.id)
        return found

    def bar_held(self):
        """(True, None) if every view of the last check keeps its setup and
        hold WNS and TNS within the whole allowance of the start's, and no net
        went newly past a limit, which is exactly when verify names no
        candidate; else (False, the first figure that does not)."""
        if self.result is None:
            return False, "no check was made"
        if self.last_nets:
            (mode, corner), name, what = self.last_nets[0]
            return False, f"net {name} went past its {what} limit in {mode}/{corner}"
        for *_, change in self._changes(self.result, self._missing_ok()):
            if not change.held:
                return False, change.words()
        return True, None

    # figures

    @staticmethod
    def _figures(table):
        setup_wns, setup_tns = figures(table["setup"])
        hold_wns, hold_tns = figures(table["hold"])
        return {"wns": setup_wns if math.isfinite(setup_wns) else None, "tns": setup_tns,
                "hold": hold_wns if math.isfinite(hold_wns) else None, "hold_tns": hold_tns}

    def _near_figures(self, key):
        state = getattr(self, "near", {}).get(key)
        if state is None:
            return None
        return {"passing": state.passing, "configured_ns": state.configured, "minimum_ns": state.minimum,
                "measured_ns": state.measured, "guard_ns": state.value,
                "largest_error_ns": state.largest if state.compared else None, "compared": state.compared,
                "near_endpoints": len(state.endpoints), "lowered_floors": state.lowered,
                "changes": list(state.changes)}

    def summary(self):
        found = {}
        for key, table in self.start.items():
            row = {f"start_{name}": value for name, value in self._figures(table).items()}
            if self.result is not None and key in self.result:
                row.update({f"result_{name}": value for name, value in self._figures(self.result[key]).items()})
            guards = {check: self._near_figures((*key, check)) for check in ("setup", "hold")}
            if all(guards.values()):
                row["guard"] = guards
            found[f"{key[0]}/{key[1]}"] = row
        return found


# Calibration runs

def _spef_totals(path):
    parasitics = Parasitics(path)
    totals = {}
    for match in re.finditer(r"^\*D_NET (\S+) (\S+)", parasitics.text, re.M):
        key = match.group(1)
        name = parasitics.names.get(key[1:], key) if key.startswith("*") else key
        totals[timer_name(name)] = float(match.group(2))
    return totals


def _free_straps(dump, tech, net, layers, per_layer, seed=1):
    """Supply straps of the policy's kind on stretches where they overlap nothing."""
    generator = np.random.default_rng(seed)
    x1, y1, x2, y2 = dump.core
    straps = []
    for layer, width in layers:
        info = tech.layers[layer]
        rects = [np.asarray(dump.shapes.get(layer, np.zeros((0, 4))))]
        rects += [np.array([w.rect for w in dump.pg_wires if w.layer == layer]).reshape(-1, 4)]
        rects = np.concatenate(rects)
        spacing = int(max(info.spacing(width, 100000), info.min_width))
        placed = 0
        for _ in range(4000):
            if placed >= per_layer:
                break
            length = int(generator.uniform(30, 80) * dump.dbu)
            cx = int(generator.uniform(x1 + length // 2, x2 - length // 2))
            cy = int(generator.uniform(y1 + length // 2, y2 - length // 2))
            half = width // 2
            if info.direction == "vertical":
                box = (cx - half, cy - length // 2, cx + half, cy + length // 2)
            else:
                box = (cx - length // 2, cy - half, cx + length // 2, cy + half)
            grown = (box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing)
            clash = ((rects[:, 0] < grown[2]) & (rects[:, 2] > grown[0])
                     & (rects[:, 1] < grown[3]) & (rects[:, 3] > grown[1]))
            if clash.any():
                continue
            straps.append(Wire(net, layer, *box))
            rects = np.concatenate([rects, np.array([grown])])
            placed += 1
    return straps


def calibrate_coupling(config, dump, work, per_layer=8):
    """Compare the capacitance model with OpenRCX on straps added to a copy of the block."""
    work = Path(work).resolve()
    tech = lef.read_tech(config.block.tech_lef)
    widths = {layer.name: int(layer.width_um * tech.dbu) for layer in config.policy.layers}
    layers = [(name, widths.get(name, 4 * tech.layers[name].width)) for name in tech.routing[1:-1]]
    straps = _free_straps(dump, tech, config.power_net, layers, per_layer)
    wires = work / "straps.tsv"
    wires.parent.mkdir(parents=True, exist_ok=True)
    wires.write_text("".join(f"{s.net}\t{s.layer}\t{s.x1}\t{s.y1}\t{s.x2}\t{s.y2}\n" for s in straps))
    base, _ = extract(config, config.block.odb, work / "base")
    added, _ = extract(config, config.block.odb, work / "straps", wires)
    corner = next(iter(base))
    before, after = _spef_totals(base[corner]), _spef_totals(added[corner])
    coupling = Coupling(Rules(config.block.rcx_rules), dump, tech.routing)
    model = defaultdict(float)
    for strap in straps:
        caps, _ = coupling.estimate([strap])
        for net, cap in caps.items():
            model[net] += cap
    rows = []
    for net in sorted(set(model) | {n for n in after if abs(after[n] - before.get(n, after[n])) > 1e-6}):
        measured = after.get(net, 0.0) - before.get(net, 0.0)
        rows.append((net, measured, model.get(net, 0.0)))
    with open(work / "coupling.tsv", "w") as file:
        file.write("# net\tOpenRCX added pF\tmodel pF\n")
        for net, measured, estimate in rows:
            file.write(f"{net}\t{measured:.6g}\t{estimate:.6g}\n")
    return straps, rows


def near_wns_loads(config, work, changes_path, check, margin=None):
    """Estimated against extracted added load (nominal pF) on the nets of the
    start's setup paths to the endpoints within margin of their view's WNS,
    as rows of (net, clock net, endpoints, estimate, extracted)."""
    from . import dump as dump_module

    work = Path(work)
    folder = work / "timing"
    result = folder / f"verify-{check}"
    for path in (folder / "start", result, work / "dump"):
        if not path.is_dir():
            raise InputError(path, "no such folder in the pass's work folder")
    margin = float(config.policy.timing_guard_ns) if margin is None else margin

    # Endpoints near each view's WNS, and the nets of their setup paths
    found = {}
    clocks = set()
    for mode in config.modes:
        for corner in TIMED_CORNERS:
            view = folder / "start" / f"{mode.name}_{corner}"
            _, setup, _ = read_endpoints(view / "endpoints.tsv")
            clocks |= set((view / "clock_nets.txt").read_text().split())
            finite = setup[np.isfinite(setup)]
            if not finite.size:
                continue
            bound = float(finite.min()) + margin
            rows = [row for row in read_paths(view / "paths.tsv") if row[0] == "setup"]
            near = {row[1] for row in rows if row[2] <= bound}
            for _, endpoint, _, data, _ in rows:
                if endpoint in near:
                    for net in data:
                        if not net.startswith(MEAN_TOKEN):
                            views = found.setdefault(net, {}).setdefault(endpoint, set())
                            views.add(f"{mode.name}/{corner}")

    tech = lef.read_tech(config.block.tech_lef)
    coupling = Coupling(Rules(config.block.rcx_rules), dump_module.read(work / "dump"), tech.routing)
    estimate, _ = coupling.estimate(changes.read(changes_path).shapes)
    before = _spef_totals(folder / "start" / f"{TIMED_CORNERS[0]}.spef")
    after = _spef_totals(result / f"{TIMED_CORNERS[0]}.spef")
    rows = []
    for net, endpoints in sorted(found.items()):
        if net not in before or net not in after:
            raise RuntimeError(f"net {net} of a path near the WNS is missing from the parasitics of "
                               f"{folder / 'start'} or {result}")
        named = [f"{endpoint} ({', '.join(sorted(views))})" for endpoint, views in sorted(endpoints.items())]
        rows.append((net, net in clocks, named, estimate.get(net, 0.0), after[net] - before[net]))
    return rows


def calibrate_delay(guard, work, per_view=40, added_pf=0.005, seed=1):
    """Slack change of tracked endpoints as single nets take a known extra load."""
    work = Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    generator = np.random.default_rng(seed)
    commands = []
    trials = {}
    sessions = [session for session in guard.sessions if session.key in guard.start]
    for session in sessions:
        mode, corner = session.key
        table = guard.start[session.key]
        rows = []
        for check, endpoint, slack, data, capture in table["paths"]:
            nets = data if check == "setup" else capture
            rows += [(net, endpoint, check) for net in nets if net in table["nets"]]
        unique = {}
        for row in rows:
            unique.setdefault(row[0], row)
        chosen = [list(unique.values())[i] for i in
                  generator.permutation(len(unique))[:per_view]]
        folder = work / f"{mode}_{corner}"
        folder.mkdir(exist_ok=True)
        words = []
        for number, (net, endpoint, check) in enumerate(chosen):
            loaded = folder / f"trial{number}.spef"
            restore = folder / f"restore{number}.spef"
            if not guard.parasitics[corner].write(loaded, {net: added_pf}):
                continue
            guard.parasitics[corner].write(restore, {net: 0.0})
            words += [net, endpoint, check, str(loaded), str(restore)]
        trials[session.key] = folder / "probe.tsv"
        commands.append(f"pardalote::probe {_tcl_list(words)} {_tcl_word(folder / 'probe.tsv')}")
    run_all(sessions, commands)
    results = []
    for (mode, corner), path in trials.items():
        nets = guard.start[(mode, corner)]["nets"]
        drives = guard.drives[corner]
        for line in Path(path).read_text().splitlines():
            net, endpoint, check, before, after = line.split("\t")
            pin, cell, port, load, *_ = nets[net]
            slopes = drives.slopes(cell, port, load) or drives.worst()
            cap = added_pf * CAP_SCALE.get(corner, 1.0)
            results.append((mode, corner, check, net, cell, load, cap, float(before) - float(after),
                            slopes[0] * cap, slopes[1] * cap))
    with open(work / "delay.tsv", "w") as file:
        file.write("# mode\tcorner\tcheck\tnet\tdriver\tload pF\tadded pF\tslack loss ns\t"
                   "delay slope x added\ttransition slope x added\n")
        for row in results:
            file.write("\t".join(str(value) for value in row) + "\n")
    return results


# Command line for the calibration and measurement runs

def _load(arguments):
    from . import config as config_module
    from . import dump as dump_module
    config = config_module.load(arguments.config)
    work = Path(arguments.work)
    dump = None
    if getattr(arguments, "dump", None):
        dump = dump_module.read(arguments.dump)
    return config, work, dump


def _print_summary(guard):
    print(f"{'view':<16}{'WNS':>10}{'TNS':>10}{'hold':>10}{'hold TNS':>10}")
    for view, row in guard.summary().items():
        for stage in ("start", "result"):
            if f"{stage}_wns" in row:
                print(f"{view + ' ' + stage:<16}" + "".join(
                    f"{row[f'{stage}_{key}']:>10.4f}" for key in ("wns", "tns", "hold", "hold_tns")))


def _coupling_figures(rows):
    measured = np.array([row[1] for row in rows])
    model = np.array([row[2] for row in rows])
    seen = measured > 0.03e-3
    print(f"nets {len(rows)}, added by OpenRCX {measured.sum() * 1e3:.2f} fF, by the model {model.sum() * 1e3:.2f} fF")
    print(f"nets with more than 0.03 fF: {seen.sum()}, model at or above OpenRCX on {(model[seen] >= measured[seen]).sum()}, "
          f"at or above 0.8 of it on {(model[seen] >= 0.8 * measured[seen]).sum()}, none on {(model[seen] == 0).sum()}")


def _delay_figures(rows):
    measured = np.array([row[7] for row in rows])
    model = np.array([DELAY_SCALE * (row[8] + SLEW_WEIGHT * row[9]) for row in rows])
    seen = measured > 1e-4
    ratio = measured[seen] / model[seen]
    print(f"trials {len(rows)}, with a slack loss {seen.sum()}; loss over model: median {np.median(ratio):.2f}, "
          f"90% {np.quantile(ratio, 0.9):.2f}, largest {ratio.max():.2f}")


def _near_wns_figures(rows):
    # Changes under 1 aF are the extraction's rounding
    loaded = [row for row in rows if max(abs(row[3]), abs(row[4])) >= 1e-6]
    print(f"{'net':<36}{'estimate fF':>12}{'extracted fF':>14}{'short fF':>10}  endpoints")
    for net, clock, endpoints, estimate, extracted in sorted(loaded, key=lambda row: row[3] - row[4]):
        print(f"{net + (' (clock)' if clock else ''):<36}{estimate * 1e3:>12.3f}{extracted * 1e3:>14.3f}"
              f"{max(0.0, extracted - estimate) * 1e3:>10.3f}  {'; '.join(endpoints)}")
    short = [row for row in loaded if row[4] > row[3] + 1e-6]
    print(f"nets {len(rows)}, loaded by the estimate or the extraction {len(loaded)}, "
          f"extracted above the estimate {len(short)}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m pardalote.timing")
    parser.add_argument("command", choices=("start", "verify", "compare", "delay", "coupling", "near-wns"))
    parser.add_argument("config")
    parser.add_argument("--work", required=True, help="work folder, or the fix pass's own (near-wns)")
    parser.add_argument("--dump", help="grid dump folder (coupling)")
    parser.add_argument("--odb", help="database to verify (default: the block's own)")
    parser.add_argument("--changes", help="the change list that the database to verify was built from, "
                                          "or that the check compared with was made from (near-wns)")
    parser.add_argument("--trials", type=int, default=40, help="nets a view (delay) or straps a layer (coupling)")
    parser.add_argument("--check", type=int, help="number of the pass's check to compare with (near-wns)")
    arguments = parser.parse_args(argv)
    config, work, dump = _load(arguments)
    started = time.monotonic()
    if arguments.command == "near-wns":
        if not arguments.changes or arguments.check is None:
            raise SystemExit("near-wns takes --changes and --check, the change list of a pass and the "
                             "number of the check that timed it")
        _near_wns_figures(near_wns_loads(config, work, arguments.changes, arguments.check))
        return 0
    if arguments.command == "coupling":
        if dump is None:
            raise SystemExit("coupling needs --dump")
        straps, rows = calibrate_coupling(config, dump, work, arguments.trials)
        print(f"{len(straps)} straps on {', '.join(sorted({strap.layer for strap in straps}))}")
        _coupling_figures(rows)
        return 0
    guard = Guard(config, dump, work)
    try:
        if arguments.command == "verify":
            if bool(arguments.odb) != bool(arguments.changes):
                raise SystemExit("verify takes --odb and --changes together, a database and the change list "
                                 "that it was built from")
            if arguments.changes:
                guard.verify(arguments.odb, [], arguments.changes)
            else:
                guard.verify(config.block.odb, [], expected_sha256=guard.odb_sha256)
            held, figure = guard.bar_held()
            print("every view within its allowance" if held else f"outside: {figure}")
        elif arguments.command == "delay":
            _delay_figures(calibrate_delay(guard, work / "delay", arguments.trials))
        elif arguments.command == "compare":
            spefs = {name: corner.spef for name, corner in config.corners.items()}
            sessions = guard._open(config.block.odb, spefs, "flow")
            try:
                tables = guard._views(sessions, work / "flow", paths=False)
                guard.result = {key: table for key, table in tables.items() if key[1] in guard.timed}
            finally:
                for session in sessions:
                    session.close()
            print("result: the views on the flow's SPEF")
        for step, seconds in guard.seconds.items():
            print(f"{step}: {seconds:.1f} s")
        print(f"all: {time.monotonic() - started:.1f} s")
        _print_summary(guard)
    finally:
        guard.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
