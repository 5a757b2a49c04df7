"""Rip-up and incremental route of signal nets, and the checks after a route."""

import os
import shutil
import subprocess
import time
from collections import Counter, defaultdict
from dataclasses import dataclass, field
from pathlib import Path

from . import changes
from .errors import InputError

TCL = Path(__file__).parent / "tcl"

# OpenROAD gets this long for one route, and for one dump or check, before
# the step is called failed (s)
ROUTE_TIMEOUT = 4 * 3600
DUMP_TIMEOUT = 1800


class ProtectedNetMoved(Exception):
    """A clock or dont-touch net differs from the start after a route."""

    def __init__(self, net, difference):
        self.net = net
        self.difference = difference
        super().__init__(f"protected net {net} moved in the route: {difference}")


class RouteFailed(Exception):
    """The route left a marker, an open or an antenna violation, or did not
    run. `nets` names the nets of the faults found, when a check found any."""

    def __init__(self, reason, folder=None, nets=()):
        self.reason = reason
        self.folder = folder
        self.nets = tuple(sorted(set(nets)))
        super().__init__(reason)


class RouteUnfinished(RouteFailed):
    """The route ran to its end but left router markers, checker markers,
    opens or antenna faults."""


@dataclass
class RouteResult:
    odb: Path
    rerouted: dict        # ripped net: the candidates whose rip-ups ripped it
    moved: list           # nets that the router moved unasked
    markers: int          # router's markers left, zero in every returned result
    seconds: float        # the whole call, checks included
    route_seconds: float  # global and detailed routing alone
    folder: Path
    unchanged: list = field(default_factory=list)   # ripped nets routed again as they were

    def owners(self):
        """Every net whose routing differs from the start, with its owners
        (empty for a net moved unasked)."""
        found = {net: owners for net, owners in self.rerouted.items() if net not in self.unchanged}
        found.update((net, ()) for net in self.moved)
        return found


# Routing files

@dataclass
class Routing:
    dbu: int = 1000
    types: dict = field(default_factory=dict)      # net: signal type
    rows: dict = field(default_factory=dict)       # net: Counter of S, V and R rows
    vias: dict = field(default_factory=dict)       # via: [(layer, rect about its origin)]
    pins: dict = field(default_factory=dict)       # net: {pin: [(layer, rect)]}
    antenna: dict = field(default_factory=dict)    # net: violations


def _integers(fields, path, number):
    try:
        return tuple(int(value) for value in fields)
    except ValueError:
        raise RuntimeError(f"{path} line {number}: coordinates are not integers") from None


def read_routing(path):
    """A routing file written by wires.tcl, with pins and antenna rows when
    the file was written for named nets."""
    routing = Routing()
    sizes = {"U": 2, "N": 3, "S": 7, "R": 7, "V": 5, "D": 7, "A": 3}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "P":
                if not (len(fields) == 8 or (len(fields) == 4 and fields[3] == "-")):
                    raise RuntimeError(f"{path} line {number}: a pin row needs 8 fields")
                shapes = routing.pins.setdefault(fields[1], {}).setdefault(fields[2], [])
                if len(fields) == 8:
                    shapes.append((fields[3], _integers(fields[4:], path, number)))
                continue
            if sizes.get(kind) != len(fields):
                raise RuntimeError(f"{path} line {number}: cannot read {line.strip()!r}")
            if kind == "U":
                routing.dbu = _integers(fields[1:], path, number)[0]
            elif kind == "N":
                routing.types[fields[1]] = fields[2]
                routing.rows.setdefault(fields[1], Counter())
            elif kind in "SRV":
                rows = routing.rows.setdefault(fields[1], Counter())
                rows[(kind, fields[2], *_integers(fields[3:], path, number))] += 1
            elif kind == "D":
                routing.vias.setdefault(fields[1], []).append((fields[2], _integers(fields[3:], path, number)))
            else:
                routing.antenna[fields[1]] = _integers(fields[2:], path, number)[0]
    return routing


def _row_text(row, dbu):
    def um(values):
        return " ".join(f"{value / dbu:g}" for value in values)

    if row[0] == "V":
        return f"via {row[1]} at ({um(row[2:])}) um"
    kind = "wire" if row[0] == "S" else "patch"
    return f"{row[1]} {kind} ({um(row[2:])}) um"


def first_difference(before, after, dbu=1000):
    """The first row, in sorted order, that one side has and the other lacks."""
    lost = sorted((before - after).elements())
    found = sorted((after - before).elements())
    if lost and (not found or lost[0] <= found[0]):
        return f"the start's {_row_text(lost[0], dbu)} is gone"
    if found:
        return f"{_row_text(found[0], dbu)} is new"
    return "no difference"


def compare(start, result, protected):
    """Nets whose routing differs between two routing files, sorted. A
    protected net among them raises ProtectedNetMoved, the first by name."""
    names = sorted(set(start.rows) | set(result.rows))
    changed = [name for name in names if start.rows.get(name, Counter()) != result.rows.get(name, Counter())]
    for name in changed:
        if name in protected:
            if name not in result.rows:
                raise ProtectedNetMoved(name, "the result has no such net")
            if name not in start.rows:
                raise ProtectedNetMoved(name, "the start has no such net")
            raise ProtectedNetMoved(name, first_difference(start.rows[name], result.rows[name], result.dbu))
    return changed


# Connectivity

def _touch(a, b):
    # Shapes that overlap, or abut along an edge, are joined. Corners alone are not.
    across = min(a[2], b[2]) - max(a[0], b[0])
    up = min(a[3], b[3]) - max(a[1], b[1])
    return across >= 0 and up >= 0 and (across > 0 or up > 0)


def _find(parent, item):
    while parent[item] != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


def pieces(elements):
    """Groups of elements that touch. An element is a list of (layer, rect)
    that are joined already, such as a via's boxes or one pin's shapes."""
    parent = list(range(len(elements)))
    by_layer = defaultdict(list)
    for index, parts in enumerate(elements):
        for layer, rect in parts:
            by_layer[layer].append((rect, index))
    for items in by_layer.values():
        items.sort()
        active = []
        for rect, index in items:
            active = [item for item in active if item[0][2] >= rect[0]]
            for other, other_index in active:
                if _touch(rect, other):
                    parent[_find(parent, index)] = _find(parent, other_index)
            active.append((rect, index))
    groups = defaultdict(list)
    for index in range(len(elements)):
        groups[_find(parent, index)].append(index)
    return sorted(groups.values())


def connectivity(routing, net):
    """Faults of one net: pins that its wires do not join, a pin with no
    shape, and pieces of wire joined to no pin."""
    rows = routing.rows.get(net, Counter())
    pins = routing.pins.get(net, {})
    elements, names = [], []
    for name, shapes in sorted(pins.items()):
        if not shapes:
            return [f"{net}: pin {name} has no shape to connect to"]
        elements.append(shapes)
        names.append(name)
    pin_count = len(elements)
    for row in rows.elements():
        if row[0] == "V":
            via = routing.vias.get(row[1])
            if not via:
                raise RuntimeError(f"the routing file has no boxes of via {row[1]}")
            x, y = row[2], row[3]
            elements.append([(layer, (r[0] + x, r[1] + y, r[2] + x, r[3] + y)) for layer, r in via])
        else:
            elements.append([(row[1], row[2:])])
    if pin_count < 2 and len(elements) == pin_count:
        return []
    if len(elements) == pin_count:
        return [f"{net}: no wire joins its {pin_count} pins"]

    faults = []
    groups = pieces(elements)
    with_pins = [[index for index in group if index < pin_count] for group in groups]
    joined = [group for group in with_pins if group]
    if len(joined) > 1:
        joined.sort(key=len, reverse=True)
        apart = [names[group[0]] for group in joined[1:]]
        faults.append(f"{net}: open, its wires leave {len(joined)} groups of pins, "
                      f"{names[joined[0][0]]} is not joined to {', '.join(apart[:3])}"
                      f"{' and more' if len(apart) > 3 else ''}")
    floating = sum(1 for group in with_pins if not group)
    if floating:
        faults.append(f"{net}: {floating} piece{'s' if floating > 1 else ''} of wire joined to no pin")
    return faults


# Router

def _names_file(path, names):
    path.write_text("".join(f"{name}\n" for name in sorted(names)))
    return path


@dataclass
class Marker:
    text: str
    nets: tuple


def read_markers(path):
    """Markers of a router DRC report, each with a line of text (type, nets
    and place) and its nets. A clean report is empty."""
    markers = []
    for line in Path(path).read_text(errors="replace").splitlines():
        line = line.strip()
        if line.startswith("violation type:"):
            markers.append(([line.split(":", 1)[1].strip()], []))
        elif markers and line.startswith("srcs:"):
            sources = [item.split(":", 1) for item in line.split()[1:]]
            markers[-1][1].extend(name for kind, name in sources if kind == "net")
            markers[-1][0].append("between " + " and ".join(name for kind, name in sources))
        elif markers and line.startswith("bbox ="):
            markers[-1][0].append("at " + line[len("bbox = "):].replace(" on Layer ", " um on "))
        elif line:
            raise RuntimeError(f"{path}: cannot read the line {line!r}")
    return [Marker(" ".join(words), tuple(nets)) for words, nets in markers]


@dataclass
class RoomRule:
    """Nets routed with a wider spacing (layer, um) and kept out of the
    blockages (layer, x1, y1, x2, y2 in database units)."""
    nets: tuple
    spacing: tuple
    blockages: tuple = ()


class Router:
    """The router step of the pass: rip up signal nets, route them again
    with the flow's settings, and check the result against the start."""

    def __init__(self, config, work_folder, protected_nets, log=None, cores=4, settings=None, start=None):
        self.config = config
        self.folder = Path(work_folder).resolve()
        self.protected = frozenset(protected_nets)
        self.log = log or (lambda text: None)
        self.cores = int(cores)
        self.start = Path(start or config.block.odb).resolve()
        settings = settings or (getattr(config.block, "route_settings", None) if config else None)
        if not settings:
            raise InputError(config.path if config else self.start,
                             "block.route_settings is missing, and the reroute needs the flow's "
                             "global-route settings")
        self.settings = Path(settings).resolve()
        if not self.settings.is_file():
            raise InputError(self.settings, "no such file (the flow's global-route settings)")
        self.max_nets = config.policy.reroute_max_nets if config else None
        # Last iteration of the detailed router, or its own default
        self.iterations = None
        self.calls = 0
        self._start_routing = None

    def route_settings(self):
        """The settings that a change list records, so that apply routes alike."""
        return changes.RouteSettings(str(self.settings), changes.sha256(self.settings), self.cores,
                                     sorted(self.protected))

    # Sessions

    def _run(self, script, environment, folder, log_name, timeout):
        openroad = shutil.which("openroad")
        if openroad is None:
            raise RuntimeError("openroad is not on PATH, so the reroute cannot run")
        environment = dict(os.environ, **{key: str(value) for key, value in environment.items()})
        log_path = folder / log_name
        try:
            with open(log_path, "w") as log:
                result = subprocess.run([openroad, "-exit", "-no_init", "-no_splash", str(script)],
                                        stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=folder,
                                        timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RouteFailed(f"{script.name} ran past {timeout} s (log {log_path})", folder) from None
        text = log_path.read_text(errors="replace")
        return result.returncode, text, log_path

    def dump(self, odb, out, nets=None):
        """Write the routing file of a database: every signal net, or the
        named nets with their pins and antenna checks."""
        out = Path(out)
        out.unlink(missing_ok=True)
        environment = {"PARDALOTE_DB_IN": Path(odb).resolve(), "PARDALOTE_ROUTING": out.resolve()}
        if nets is not None:
            environment["PARDALOTE_NETS"] = _names_file(out.with_suffix(".nets"), nets).resolve()
        code, text, log_path = self._run(TCL / "routing.tcl", environment, out.parent,
                                         out.with_suffix(".log").name, DUMP_TIMEOUT)
        if code != 0 or not out.is_file():
            faults = [line for line in text.splitlines() if line.startswith("routing: ")]
            raise RuntimeError(f"routing dump of {odb} failed (exit {code}): "
                               f"{faults[-1] if faults else 'see ' + str(log_path)}")
        return read_routing(out)

    def start_routing(self):
        if self._start_routing is None:
            self.folder.mkdir(parents=True, exist_ok=True)
            digest = changes.sha256(self.start)
            path = self.folder / f"start-{digest[:16]}.tsv"
            self._start_routing = read_routing(path) if path.is_file() else self.dump(self.start, path)
        return self._start_routing

    # Checks

    def compare(self, odb, routing=None):
        """Nets of odb whose routing differs from the start. A protected net
        among them raises ProtectedNetMoved."""
        if routing is None:
            self.folder.mkdir(parents=True, exist_ok=True)
            routing = self.dump(odb, self.folder / f"compare-{Path(odb).stem}.tsv")
        return compare(self.start_routing(), routing, self.protected)

    def check(self, odb, nets, folder=None):
        """Connectivity and antenna faults of the named nets in odb, as text."""
        return [text for _, text in self._faults(odb, nets, folder)]

    def _faults(self, odb, nets, folder=None):
        if not nets:
            return []
        folder = Path(folder or self.folder)
        folder.mkdir(parents=True, exist_ok=True)
        routing = self.dump(odb, folder / "check.tsv", nets)
        faults = []
        for net in sorted(nets):
            faults += [(net, text) for text in connectivity(routing, net)]
            if net not in routing.antenna:
                raise RuntimeError(f"the check of {odb} has no antenna row for {net}")
            if routing.antenna[net]:
                faults.append((net, f"{net}: antenna ratio over the rule's limit"))
        return faults

    # Route

    def route(self, pre_route_odb, rips, out_odb, room=None):
        """Rip up the nets of `rips` ({candidate id: nets}) in pre_route_odb,
        route them again and write out_odb. pre_route_odb is never written.
        With room (a RoomRule), its nets are routed at its spacing and kept
        out of its blockages."""
        started = time.monotonic()
        pre_route = Path(pre_route_odb).resolve()
        out = Path(out_odb).resolve()
        if not pre_route.is_file():
            raise InputError(pre_route, "no such database")
        if out == pre_route or out == self.start:
            raise ValueError(f"{out}: the route never writes its input or the start")
        owners = defaultdict(list)
        for candidate, nets in sorted(rips.items()):
            for net in nets:
                owners[net].append(candidate)
        if not owners:
            raise ValueError("no net to rip up")
        held = sorted(set(owners) & self.protected)
        if held:
            raise ValueError(f"{held[0]} is a clock or dont-touch net and is never ripped up")
        if self.max_nets is not None and len(owners) > self.max_nets:
            raise ValueError(f"{len(owners)} nets to rip up, over policy.reroute_max_nets ({self.max_nets})")

        # Fresh work folder for this call
        self.calls += 1
        folder = self.folder / f"route-{self.calls}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        start_routing = self.start_routing()
        saved = changes.sha256(pre_route, cached=False)
        partial = folder / "routed.odb"
        environment = {
            "PARDALOTE_DB_IN": pre_route, "PARDALOTE_DB_OUT": partial, "PARDALOTE_SETTINGS": self.settings,
            "PARDALOTE_RIPS": _names_file(folder / "rips.txt", owners),
            "PARDALOTE_HELD": _names_file(folder / "held.txt", self.protected),
            "PARDALOTE_CORES": self.cores, "PARDALOTE_ROUTING": folder / "routing.tsv",
            "PARDALOTE_DRC": folder / "route_drc.rpt", "PARDALOTE_CHECK_DRC": folder / "check_drc.rpt",
            "PARDALOTE_SUMMARY": folder / "summary.tsv"}
        if self.iterations is not None:
            environment["PARDALOTE_ITERATIONS"] = int(self.iterations)
        if room is not None:
            environment["PARDALOTE_ROOM_NETS"] = _names_file(folder / "room_nets.txt", room.nets)
            environment["PARDALOTE_ROOM_RULE"] = " ".join(f"{layer} {spacing:g}"
                                                          for layer, spacing in room.spacing)
            if room.blockages:
                environment["PARDALOTE_BLOCKAGES"] = _names_file(
                    folder / "blockages.txt", [" ".join(str(value) for value in row) for row in room.blockages])
        self.log(f"reroute: {len(owners)} nets for {len(rips)} candidates, work in {folder}")
        code, text, log_path = self._run(TCL / "reroute.tcl", environment, folder, "route.log", ROUTE_TIMEOUT)
        if changes.sha256(pre_route, cached=False) != saved:
            raise RuntimeError(f"{pre_route} changed during the route, and it must stay the saved copy")
        messages = [line[len("reroute: "):] for line in text.splitlines() if line.startswith("reroute: ")]
        if code == 2:
            raise ValueError(messages[-1] if messages else f"the route refused its nets (log {log_path})")
        missing = [name for name in ("routing.tsv", "route_drc.rpt", "check_drc.rpt", "summary.tsv", "routed.odb")
                   if not (folder / name).is_file()]
        if code != 0 or missing:
            reason = messages[-1] if messages else f"openroad exited with {code}"
            raise RouteFailed(f"the route did not finish: {reason} (log {log_path})", folder)

        summary = dict(line.split("\t", 1) for line in (folder / "summary.tsv").read_text().splitlines())
        markers = int(summary["markers"])
        route_seconds = int(summary["route_ms"]) / 1000.0

        # Protected nets first, since a moved one stops the pass
        routing = read_routing(folder / "routing.tsv")
        changed = compare(start_routing, routing, self.protected)
        touched = summary.get("touched", "").split()
        if touched:
            raise RuntimeError(f"the router rewrote the held wire of {touched[0]} without moving it")

        # Router's DRC
        # The router does not count a marker between two shapes that it may
        # not move, such as an added strap and a held clock wire, so its
        # checker runs again on the whole result.
        reported = read_markers(folder / "route_drc.rpt")
        if len(reported) != markers:
            raise RouteFailed(f"the router counts {markers} markers and its report lists {len(reported)} "
                              f"({folder / 'route_drc.rpt'})", folder)
        if markers:
            raise RouteUnfinished(f"{markers} router marker{'s' if markers > 1 else ''} left after the route, "
                              f"first {reported[0].text} "
                              f"({folder / 'route_drc.rpt'})", folder,
                              [net for marker in reported for net in marker.nets])
        checked = read_markers(folder / "check_drc.rpt")
        if checked:
            raise RouteUnfinished(f"the router's checker finds {len(checked)} marker{'s' if len(checked) > 1 else ''} "
                              f"in the result, first "
                              f"{checked[0].text} ({folder / 'check_drc.rpt'})", folder,
                              [net for marker in checked for net in marker.nets])

        # Connectivity and antennas of every net that the route changed or ripped
        faults = self._faults(partial, set(changed) | set(owners), folder)
        if faults:
            more = f" and {len(faults) - 1} more" if len(faults) > 1 else ""
            raise RouteUnfinished(f"{faults[0][1]}{more} ({folder / 'check.tsv'})", folder,
                              [net for net, _ in faults])

        out.parent.mkdir(parents=True, exist_ok=True)
        shutil.move(partial, out)
        result = RouteResult(
            odb=out, rerouted={net: tuple(owners[net]) for net in sorted(owners)},
            moved=[net for net in changed if net not in owners], markers=markers,
            seconds=time.monotonic() - started, route_seconds=route_seconds, folder=folder,
            unchanged=[net for net in sorted(owners) if net not in changed])
        self.log(f"reroute: {len(owners) - len(result.unchanged)} nets rerouted, {len(result.moved)} moved "
                 f"unasked, {result.route_seconds:.0f} s routing, {result.seconds:.0f} s in all")
        return result
