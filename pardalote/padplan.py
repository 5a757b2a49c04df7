"""Pad plan of the pad-limited die, and the feed spans of its core supply pads."""

import re
from dataclasses import dataclass

from .config import Ring
from .errors import InputError

SIDES = ("top", "right", "bottom", "left")

TYPES = {"p", "g", "a", "rf", "d", "c", "nc"}
FUNCTIONS = {"in", "out", "tri", "io", "analog", "vdd", "vss", "iovdd", "iovss", "none"}
RF_GROUPS = {"gsg", "gs", "sg", "gsgsg"}
DRIVES = {"4ma", "16ma", "30ma"}

_SPLIT = re.compile(r"===\s*(\S*)\s*(.*)$")
_SIZE = re.compile(r"\{(\d+(?:\.\d+)?)x(\d+(?:\.\d+)?)\}$")
_PITCH = re.compile(r"@(\d+(?:\.\d+)?)$")


@dataclass
class Entry:
    kind: str                      # pad, spacer or split
    side: str
    line: int
    name: str = ""                 # pad name, or the domain that a split starts
    function: str = ""             # IO function of a pad
    pitch_um: float | None = None  # own pitch, None for the ring's standard pitch


@dataclass
class PadPlan:
    path: str
    sides: dict                    # side -> list of Entry in physical order


@dataclass
class Pad:
    name: str
    side: str
    index: int                     # position among the side's entries
    line: int
    function: str
    domain: str
    net: str | None                # block supply net that it feeds, else None
    cell: tuple                    # IO cell (x1, y1, x2, y2), um, die coordinates


@dataclass
class Span:
    net: str
    side: str
    pad: str
    line: int
    x1: float                      # um, block coordinates, a segment of the outline edge
    y1: float
    x2: float
    y2: float

    @property
    def length(self):
        return max(self.x2 - self.x1, self.y2 - self.y1)


def _guess(name):
    upper = name.upper()
    for prefix, function in (("IOVDD", "iovdd"), ("IOVSS", "iovss"), ("VDD", "vdd"), ("VSS", "vss")):
        if upper.startswith(prefix):
            return function
    return None


def _parse_pad(path, side, number, text):
    tokens = text.split()
    for token in tokens:
        if token.startswith("[") and token.endswith("]") and token[1:-1].lower() in RF_GROUPS:
            raise InputError(path, f"line {number}: RF groups ({token}) are not supported")
    name = tokens[0]
    if name[0] in "[{@":
        raise InputError(path, f"line {number}: entry {text!r} has no pad name")

    kind = function = pitch = size = None
    for token in tokens[1:]:
        fault = None
        if token.startswith("[") and token.endswith("]"):
            tag = token[1:-1].lower()
            if tag in TYPES:
                fault = "a second type" if kind else None
                kind = tag
            elif tag in FUNCTIONS:
                fault = "a second IO function" if function else None
                function = tag
            elif tag not in DRIVES and tag != "lock":
                raise InputError(path, f"line {number}: unknown tag {token}")
        elif _PITCH.match(token):
            fault = "a second pitch" if pitch else None
            pitch = float(_PITCH.match(token).group(1))
            if pitch <= 0:
                fault = "a pitch of zero"
        elif _SIZE.match(token):
            fault = "a second bond pad size" if size else None
            size = token
        else:
            raise InputError(path, f"line {number}: unknown option {token!r} of pad {name}")
        if fault:
            raise InputError(path, f"line {number}: pad {name} has {fault}")

    # IO function by tag, else by type, else by name
    if function is None:
        if kind == "nc" or name.upper() == "NC":
            function = "none"
        else:
            function = _guess(name)
    if function is None:
        if kind in ("p", "g"):
            raise InputError(path, f"line {number}: supply pad {name} has no IO function; "
                                   "tag it [vdd], [vss], [iovdd] or [iovss]")
        function = "signal"
    return Entry("pad", side, number, name, function, pitch)


def read(path):
    path = str(path)
    try:
        with open(path, encoding="utf-8") as stream:
            lines = stream.read().splitlines()
    except FileNotFoundError:
        raise InputError(path, "no such file") from None
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(path, f"cannot be read ({error})") from None

    sides = {}
    side = None
    for number, raw in enumerate(lines, 1):
        text = raw.strip()
        if text.startswith("#"):
            continue
        if text.lower() in (f"[{name}]" for name in SIDES):
            side = text.lower()[1:-1]
            if side in sides:
                raise InputError(path, f"line {number}: side [{side}] is given twice")
            sides[side] = []
            continue
        if side is None:
            if not text:
                continue
            raise InputError(path, f"line {number}: entry {text!r} comes before the first side heading")
        if not text:
            sides[side].append(Entry("spacer", side, number))
        elif text.startswith("==="):
            match = _SPLIT.match(text)
            if not match.group(1) or match.group(2):
                raise InputError(path, f"line {number}: a power split is '=== NAME', not {text!r}")
            sides[side].append(Entry("split", side, number, match.group(1)))
        else:
            sides[side].append(_parse_pad(path, side, number, text))

    for name in SIDES:
        if name not in sides:
            raise InputError(path, f"side [{name}] is missing")
    return PadPlan(path, {name: sides[name] for name in SIDES})


def _size(entry, ring):
    if entry.kind == "split":
        return ring.split_gap_um
    return entry.pitch_um or ring.pitch_um


def runs(plan, ring=None):
    """Length of each side's run of pads, spacers and splits, in um."""
    ring = ring or Ring()
    return {side: sum(_size(entry, ring) for entry in entries) for side, entries in plan.sides.items()}


def die_size(plan, ring=None):
    ring = ring or Ring()
    run = runs(plan, ring)
    return (max(run["top"], run["bottom"]) + 2 * ring.corner_um,
            max(run["left"], run["right"]) + 2 * ring.corner_um)


def outline(plan, ring=None):
    """Block outline (x1, y1, x2, y2) in um, die coordinates."""
    ring = ring or Ring()
    width, height = die_size(plan, ring)
    inset = ring.io_depth_um + ring.core_gap_um
    if width <= 2 * inset or height <= 2 * inset:
        raise InputError(plan.path, f"the die of {width:g} x {height:g} um leaves no room for the block")
    return (inset, inset, width - inset, height - inset)


def _domains(plan, default):
    """Domain of every entry, walking clockwise from the top-left corner."""
    walk = (plan.sides["top"] + plan.sides["right"]
            + plan.sides["bottom"][::-1] + plan.sides["left"][::-1])
    splits = [entry.name for entry in walk if entry.kind == "split"]
    current = splits[-1] if splits else default
    domains = {}
    for entry in walk:
        if entry.kind == "split":
            current = entry.name
        domains[id(entry)] = current
    return domains


def pads(plan, ring=None, domain=None, power="VDD", ground="VSS"):
    """Every pad with its domain, the block net that it feeds, and its IO cell."""
    ring = ring or Ring()
    width, height = die_size(plan, ring)
    run = runs(plan, ring)
    domains = _domains(plan, domain)
    nets = {"vdd": power, "vss": ground}

    placed = []
    for side, entries in plan.sides.items():
        across = ("top", "bottom") if side in ("top", "bottom") else ("left", "right")
        longest = max(run[across[0]], run[across[1]])
        length = width if side in ("top", "bottom") else height
        # A shorter side is centred on the longer one.
        along = ring.corner_um + (longest - run[side]) / 2
        previous = None
        for index, entry in enumerate(entries):
            size = _size(entry, ring)
            if entry.kind == "pad":
                start = along + (size - ring.io_width_um) / 2
                end = start + ring.io_width_um
                if start < ring.corner_um - 1e-9 or end > length - ring.corner_um + 1e-9:
                    raise InputError(plan.path, f"line {entry.line}: the IO cell of pad {entry.name} "
                                                f"overlaps a corner cell")
                if previous and start < previous[1] - 1e-9:
                    raise InputError(plan.path, f"line {entry.line}: the IO cell of pad {entry.name} "
                                                f"overlaps that of pad {previous[0]}")
                previous = (entry.name, end)
                if side == "top":
                    cell = (start, height - ring.io_depth_um, end, height)
                elif side == "bottom":
                    cell = (start, 0.0, end, ring.io_depth_um)
                elif side == "left":
                    cell = (0.0, height - end, ring.io_depth_um, height - start)
                else:
                    cell = (width - ring.io_depth_um, height - end, width, height - start)
                own = domains[id(entry)]
                net = nets.get(entry.function) if own == domain else None
                placed.append(Pad(entry.name, side, index, entry.line, entry.function, own, net, cell))
            along += size
    return placed


def feed_spans(plan, ring=None, domain=None, power="VDD", ground="VSS"):
    """Feed span of every core supply pad of `domain`, in um, block coordinates."""
    ring = ring or Ring()
    x1, y1, x2, y2 = outline(plan, ring)
    width, height = x2 - x1, y2 - y1

    spans = []
    for pad in pads(plan, ring, domain, power, ground):
        if pad.net is None:
            continue
        left, low, right, high = pad.cell
        if pad.side in ("top", "bottom"):
            start, end = max(left - x1, 0.0), min(right - x1, width)
            level = height if pad.side == "top" else 0.0
            segment = (start, level, end, level)
        else:
            start, end = max(low - y1, 0.0), min(high - y1, height)
            level = width if pad.side == "right" else 0.0
            segment = (level, start, level, end)
        if end <= start:
            raise InputError(plan.path, f"line {pad.line}: pad {pad.name} faces no part of the block outline")
        spans.append(Span(pad.net, pad.side, pad.name, pad.line, *segment))

    for net in (power, ground):
        if not any(span.net == net for span in spans):
            raise InputError(plan.path, f"domain {domain} has no core supply pad for {net}")
    return spans
