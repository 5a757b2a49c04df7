"""Change list: write, read and replay onto a database."""

import hashlib
import json
import os
import re
import shutil
import subprocess
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

from . import __version__
from .config import portable_path
from .errors import InputError
from .names import timer_name
from .shapes import Candidate, Via, Wire

FORMAT = "pardalote-changes/1"
# A list that rips up signal nets needs a reader that routes them again, so
# it carries the next format and an older reader refuses it.
ROUTED_FORMAT = "pardalote-changes/2"
# A list whose nets were first given room by the headroom step replays that
# route before its shapes, which the two formats above cannot say.
ROOM_FORMAT = "pardalote-changes/3"
SCRIPT = Path(__file__).parent / "tcl" / "apply.tcl"

# Shape types of special wires that a change list may name
WIRE_SHAPES = ("STRIPE", "RING", "FOLLOWPIN", "COREWIRE", "BLOCKWIRE", "PADRING", "BLOCKRING", "IOWIRE")

# OpenROAD gets this long to replay a list before the step is called failed (s)
APPLY_TIMEOUT = 1800

_hash_cache = {}


@dataclass
class Record:
    id: int
    candidate: int
    hotspot: str
    shape: object


@dataclass
class Rip:
    candidate: int
    hotspot: str
    nets: tuple


@dataclass
class RouteSettings:
    settings: str          # the flow's global-route settings, sourced before the route
    settings_sha256: str
    cores: int
    held: list             # clock and dont-touch nets, held as they are
    text: str = None       # the settings' own text, as a change list carries them


@dataclass
class RoomRecord:
    nets: list             # rerouted with the room rule, as the database names them
    spacing: list          # (layer, um)
    blockages: list        # (layer, x1, y1, x2, y2)
    routing_sha256: str    # the rerouted nets' routing rows
    sha256: str            # the database after the room route
    groups: list = None    # nets of each route in turn, each on the last one's database
    iterations: int = None # the detailed router's last iteration in those routes


@dataclass
class ChangeList:
    path: str
    tool_version: str
    dbu: int
    inputs: dict
    settings: str
    records: list = field(default_factory=list)
    rips: list = field(default_factory=list)
    route: RouteSettings = None
    room: RoomRecord = None

    @property
    def shapes(self):
        return [record.shape for record in self.records]


def sha256(path, cached=True):
    """Hash of a file, remembered while its size and time stay the same."""
    path = os.path.abspath(str(path))
    try:
        status = os.stat(path)
    except OSError:
        raise InputError(path, "cannot be read for its hash")
    key = (path, status.st_size, status.st_mtime_ns)
    if key not in _hash_cache or not cached:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        _hash_cache[key] = digest.hexdigest()
    return _hash_cache[key]


def input_hashes(config):
    """Hashes of every input file that the configuration names."""
    hashes = {"odb": sha256(config.block.odb), "config": sha256(config.path),
              "pad_plan": sha256(config.pads.plan), "power": sha256(config.power.instances)}
    for name, corner in sorted(config.corners.items()):
        hashes[f"spef_{name}"] = sha256(corner.spef)
    for mode in config.modes:
        hashes[f"sdc_{mode.name}"] = sha256(mode.sdc)
    return hashes


def _records(items):
    """(candidate id, hot spot, shape) in order, from candidates or bare shapes."""
    found = []
    for item in items:
        if isinstance(item, Rip):
            continue
        if isinstance(item, Candidate):
            found += [(item.id, item.hotspot, shape) for shape in item.shapes]
        elif isinstance(item, (Wire, Via)):
            found.append((0, "", item))
        elif isinstance(item, Record):
            found.append((item.candidate, item.hotspot, item.shape))
        elif isinstance(item, tuple) and len(item) == 3:
            found.append(item)
        else:
            raise TypeError(f"not a candidate or shape: {item!r}")
    return found


def _entry(number, candidate, hotspot, shape):
    entry = {"id": number, "candidate": candidate, "hotspot": hotspot, "net": shape.net}
    if isinstance(shape, Wire):
        entry.update(kind="wire", layer=shape.layer, rect=list(shape.rect), shape=shape.shape)
    else:
        entry.update(kind="via", cut_layer=shape.cut_layer, bottom=shape.bottom, top=shape.top,
                     center=[shape.x, shape.y], cut=[shape.cut_w, shape.cut_h], rows=shape.rows,
                     cols=shape.cols, spacing=[shape.spacing_x, shape.spacing_y],
                     enclosure_bottom=list(shape.enclosure_bottom), enclosure_top=list(shape.enclosure_top))
    return entry


def _rips(items):
    """Rip-ups in the order of the candidates, from candidates or Rip records."""
    found = []
    for item in items:
        if isinstance(item, Rip) and item.nets:
            found.append(Rip(item.candidate, item.hotspot, tuple(sorted(item.nets))))
        elif isinstance(item, Candidate) and item.rip:
            found.append(Rip(item.id, item.hotspot, tuple(sorted(item.rip))))
    return found


def write(path, *args):
    """Write a change list. The arguments after the path, in any order, are the
    shapes (candidates in the order they were taken, or bare shapes, and Rip
    records), the configuration, the dump or a dict of input hashes that
    replaces or adds to those of the configuration's files, and the router's
    RouteSettings, which a list with rip-ups must have. The header names no
    folder of the checkout."""
    config = next((arg for arg in args if hasattr(arg, "policy")), None)
    hashes = next((arg for arg in args if isinstance(arg, dict)), {})
    dump = next((arg for arg in args if hasattr(arg, "pg_wires")), None)
    items = next((arg for arg in args if isinstance(arg, (list, tuple))), [])
    route = next((arg for arg in args if isinstance(arg, RouteSettings)), None)
    room = next((arg for arg in args if isinstance(arg, RoomRecord)), None)
    if config is None and "odb" not in hashes:
        raise TypeError("changes.write needs the configuration or the database hash")
    inputs = input_hashes(config) if config is not None else {}
    inputs.update(hashes)
    settings = config.sha256 if config is not None else ""
    dbu = getattr(dump, "dbu", 0) or 1000
    entries = [_entry(number, candidate, hotspot, shape)
               for number, (candidate, hotspot, shape) in enumerate(_records(items), 1)]
    rips = _rips(items)
    if (rips or room) and route is None:
        raise TypeError("changes.write needs the router's RouteSettings for a list with rip-ups or room")
    form = ROOM_FORMAT if room else ROUTED_FORMAT if rips else FORMAT
    document = {"format": form, "tool_version": __version__, "dbu": dbu,
                "inputs": inputs, "settings": settings}
    keys = ["format", "tool_version", "dbu", "inputs", "settings"]
    if rips or room:
        name, text = _settings_text(route, config)
        document["reroute"] = {"settings": name, "settings_sha256": route.settings_sha256, "settings_tcl": text,
                               "cores": route.cores, "held": sorted(route.held)}
        document["rips"] = [{"candidate": rip.candidate, "hotspot": rip.hotspot, "nets": list(rip.nets)}
                            for rip in rips]
        keys.append("reroute")
    if room:
        document["room"] = {"nets": sorted(room.nets), "spacing": [list(pair) for pair in room.spacing],
                            "blockages": [list(row) for row in room.blockages],
                            "routing_sha256": room.routing_sha256, "sha256": room.sha256}
        if room.groups is not None:
            document["room"]["groups"] = [list(group) for group in room.groups]
            document["room"]["iterations"] = room.iterations
        keys.append("room")
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    scratch = path.with_name(path.name + ".part")
    with open(scratch, "w") as stream:
        # One shape or rip-up a line keeps the list readable and easy to compare.
        stream.write("{" + ",\n ".join(f"{json.dumps(key)}: {json.dumps(document[key])}" for key in keys))
        stream.write(',\n "shapes": [\n  ' + ",\n  ".join(json.dumps(entry) for entry in entries) + "\n ]")
        if rips or room:
            stream.write(',\n "rips": [\n  ' + ",\n  ".join(json.dumps(entry) for entry in document["rips"])
                         + "\n ]")
        stream.write("}\n")
    os.replace(scratch, path)
    return path


def _settings_text(route, config):
    """The route settings as the header gives them: a name without the
    checkout's folder, and the text itself, so that a replay needs no file."""
    if route.text is not None:
        return route.settings, route.text
    try:
        data = Path(route.settings).read_bytes()
    except OSError:
        raise InputError(route.settings, "cannot be read (the flow's global-route settings)")
    if hashlib.sha256(data).hexdigest() != route.settings_sha256:
        raise InputError(route.settings, "changed while the pass routed with it")
    written = getattr(config.block, "route_settings", None) if config is not None else None
    if written and os.path.realpath(written) == os.path.realpath(route.settings):
        name = portable_path(written, config.folder)
    else:
        name = os.path.basename(route.settings)
    try:
        return name, data.decode()
    except UnicodeDecodeError:
        raise InputError(route.settings, "is not UTF-8 text (the flow's global-route settings)") from None


def _pair(entry, key, path, number):
    value = entry.get(key)
    if not (isinstance(value, list) and len(value) == 2 and all(_integer(item) for item in value)):
        raise InputError(path, f"shape {number}: {key} must be two integers")
    return tuple(value)


def _integer(value):
    return isinstance(value, int) and not isinstance(value, bool)


def _text(entry, key, path, number):
    value = entry.get(key)
    if not isinstance(value, str) or not value or any(c in value for c in "\t\n"):
        raise InputError(path, f"shape {number}: {key} must be a name")
    return value


def read(path):
    path = str(path)
    try:
        with open(path) as stream:
            document = json.load(stream)
    except FileNotFoundError:
        raise InputError(path, "no such file")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(path, f"cannot be read ({error})")
    except json.JSONDecodeError as error:
        raise InputError(path, f"is not valid JSON (line {error.lineno}: {error.msg})")
    if not isinstance(document, dict) or document.get("format") not in (FORMAT, ROUTED_FORMAT, ROOM_FORMAT):
        raise InputError(path, f"is not a change list (format must be {FORMAT}, {ROUTED_FORMAT} "
                               f"or {ROOM_FORMAT})")
    for key in ("tool_version", "dbu", "inputs", "settings", "shapes"):
        if key not in document:
            raise InputError(path, f"has no {key}")
    inputs = document["inputs"]
    if not isinstance(inputs, dict) or not isinstance(inputs.get("odb"), str):
        raise InputError(path, "inputs has no odb hash")
    if not _integer(document["dbu"]) or document["dbu"] <= 0:
        raise InputError(path, "dbu must be a positive integer")
    if not isinstance(document["shapes"], list):
        raise InputError(path, "shapes must be a list")

    changes = ChangeList(path, str(document["tool_version"]), document["dbu"], inputs,
                         str(document["settings"]))
    for number, entry in enumerate(document["shapes"], 1):
        if not isinstance(entry, dict):
            raise InputError(path, f"shape {number} is not an object")
        net = _text(entry, "net", path, number)
        kind = entry.get("kind")
        if kind == "wire":
            rect = entry.get("rect")
            if not (isinstance(rect, list) and len(rect) == 4 and all(_integer(v) for v in rect)
                    and rect[0] < rect[2] and rect[1] < rect[3]):
                raise InputError(path, f"shape {number}: rect must be four integers x1 y1 x2 y2 "
                                       f"with x1 < x2 and y1 < y2")
            kind_of_wire = _text(entry, "shape", path, number) if "shape" in entry else "STRIPE"
            if kind_of_wire not in WIRE_SHAPES:
                raise InputError(path, f"shape {number}: {kind_of_wire} is not a special wire shape")
            shape = Wire(net, _text(entry, "layer", path, number), *rect, shape=kind_of_wire)
        elif kind == "via":
            rows, cols = entry.get("rows"), entry.get("cols")
            if not (_integer(rows) and _integer(cols) and rows > 0 and cols > 0):
                raise InputError(path, f"shape {number}: rows and cols must be positive integers")
            cut = _pair(entry, "cut", path, number)
            spacing = _pair(entry, "spacing", path, number)
            if min(cut) <= 0 or min(spacing) < 0:
                raise InputError(path, f"shape {number}: cut size must be positive and spacing not negative")
            enclosure_bottom = _pair(entry, "enclosure_bottom", path, number)
            enclosure_top = _pair(entry, "enclosure_top", path, number)
            if min(enclosure_bottom + enclosure_top) < 0:
                raise InputError(path, f"shape {number}: enclosures must not be negative")
            x, y = _pair(entry, "center", path, number)
            shape = Via(net, _text(entry, "cut_layer", path, number), _text(entry, "bottom", path, number),
                        _text(entry, "top", path, number), x, y, cut[0], cut[1], rows, cols,
                        spacing[0], spacing[1], enclosure_bottom, enclosure_top)
        else:
            raise InputError(path, f"shape {number}: kind must be wire or via, not {kind!r}")
        candidate = entry.get("candidate", 0)
        hotspot = entry.get("hotspot", "")
        if not _integer(candidate) or not isinstance(hotspot, str):
            raise InputError(path, f"shape {number}: candidate must be an integer and hotspot a string")
        record_id = entry.get("id", number)
        changes.records.append(Record(record_id if _integer(record_id) else number, candidate, hotspot, shape))
    if document["format"] in (ROUTED_FORMAT, ROOM_FORMAT):
        changes.route, changes.rips = _read_rips(document, path, empty=document["format"] == ROOM_FORMAT)
    elif "rips" in document or "reroute" in document:
        raise InputError(path, f"has rip-ups, which format {FORMAT} cannot carry")
    if document["format"] == ROOM_FORMAT:
        changes.room = _read_room(document, path, changes.route)
    elif "room" in document:
        raise InputError(path, f"has a room step, which format {document['format']} cannot carry")
    return changes


def _read_room(document, path, route):
    room = document.get("room")
    if not isinstance(room, dict):
        raise InputError(path, "has no room section")
    nets, spacing, blockages = room.get("nets"), room.get("spacing"), room.get("blockages")
    if not (isinstance(nets, list) and nets and all(isinstance(net, str) and net for net in nets)):
        raise InputError(path, "room.nets must be a list of at least one net name")
    if not (isinstance(spacing, list) and spacing and all(
            isinstance(pair, list) and len(pair) == 2 and isinstance(pair[0], str)
            and isinstance(pair[1], (int, float)) and pair[1] > 0 for pair in spacing)):
        raise InputError(path, "room.spacing must be a list of [layer, spacing in um] pairs")
    if not (isinstance(blockages, list) and all(
            isinstance(row, list) and len(row) == 5 and isinstance(row[0], str)
            and all(_integer(value) for value in row[1:]) for row in blockages)):
        raise InputError(path, "room.blockages must be a list of [layer, x1, y1, x2, y2]")
    for key in ("routing_sha256", "sha256"):
        if not (isinstance(room.get(key), str) and re.fullmatch(r"[0-9a-f]{64}", room[key])):
            raise InputError(path, f"room.{key} must be a SHA-256 hash")
    # A list without groups was routed in one route to the router's own last iteration
    groups, iterations = room.get("groups"), room.get("iterations")
    if (groups is None) != (iterations is None):
        raise InputError(path, "room.groups and room.iterations must come together")
    if groups is not None:
        if not (isinstance(groups, list) and groups and all(
                isinstance(group, list) and group and all(isinstance(net, str) and net for net in group)
                for group in groups)):
            raise InputError(path, "room.groups must be a list of lists of net names")
        missing = sorted(set(nets) - {net for group in groups for net in group})
        if missing:
            raise InputError(path, f"room net {missing[0]} is in none of room.groups")
        if not (_integer(iterations) and iterations >= 1):
            raise InputError(path, "room.iterations must be a whole number of one or more")
        groups = [list(group) for group in groups]
    return RoomRecord(list(nets), [tuple(pair) for pair in spacing], [tuple(row) for row in blockages],
                      room["routing_sha256"], room["sha256"], groups, iterations)


def _read_rips(document, path, empty=False):
    route = document.get("reroute")
    if not isinstance(route, dict):
        raise InputError(path, "has no reroute settings")
    held = route.get("held")
    cores = route.get("cores")
    if not (isinstance(route.get("settings"), str) and route["settings"]
            and isinstance(route.get("settings_sha256"), str)
            and isinstance(held, list) and all(isinstance(name, str) and name for name in held)
            and _integer(cores) and cores > 0):
        raise InputError(path, "reroute must give settings, settings_sha256, cores and the held nets")
    # A list from version 2.0 names the settings by their absolute path and
    # carries no text, and is replayed from that file.
    text = route.get("settings_tcl")
    if text is not None:
        if not isinstance(text, str) or hashlib.sha256(text.encode()).hexdigest() != route["settings_sha256"]:
            raise InputError(path, "reroute.settings_tcl does not match reroute.settings_sha256")
    elif not os.path.isabs(route["settings"]):
        raise InputError(path, "reroute has no settings_tcl, and its settings are not an absolute path")
    entries = document.get("rips")
    if not isinstance(entries, list) or not (entries or empty):
        raise InputError(path, "rips must be a list of at least one rip-up")
    rips = []
    for number, entry in enumerate(entries, 1):
        nets = entry.get("nets") if isinstance(entry, dict) else None
        if not (isinstance(nets, list) and nets and all(isinstance(net, str) and net for net in nets)
                and _integer(entry.get("candidate")) and isinstance(entry.get("hotspot", ""), str)):
            raise InputError(path, f"rip {number} must give a candidate and a list of net names")
        if set(nets) & set(held):
            raise InputError(path, f"rip {number} names the held net {sorted(set(nets) & set(held))[0]}")
        rips.append(Rip(entry["candidate"], entry.get("hotspot", ""), tuple(nets)))
    return RouteSettings(route["settings"], route["settings_sha256"], cores, list(held), text), rips


def _line(shape):
    if isinstance(shape, Wire):
        fields = ["W", shape.net, shape.layer, *shape.rect, shape.shape]
    else:
        fields = ["V", shape.net, shape.cut_layer, shape.bottom, shape.top, shape.x, shape.y,
                  shape.cut_w, shape.cut_h, shape.rows, shape.cols, shape.spacing_x, shape.spacing_y,
                  *shape.enclosure_bottom, *shape.enclosure_top, "STRIPE"]
    return "\t".join(str(field) for field in fields)


def apply(changes, db_in, db_out, def_out=None, route=True):
    """Replay a change list onto db_in and write db_out. The input is never
    written. A list with rip-ups is routed after its shapes are added, as the
    pass routed it, unless route is False, which gives the database that the
    pass hands to the router."""
    if not isinstance(changes, ChangeList):
        changes = read(changes)
    db_in, db_out = Path(db_in).resolve(), Path(db_out).resolve()
    if not db_in.is_file():
        raise InputError(db_in, "no such database")
    if db_in == db_out:
        raise InputError(db_out, "is the input database; apply never writes its input")
    found = sha256(db_in)
    # A list with a room step is replayed onto the start, whose room route
    # runs first, or onto the database that the pass's room route wrote
    room_given = changes.room is not None and found == changes.room.sha256
    if found != changes.inputs["odb"] and not room_given:
        raise InputError(changes.path, f"was made for a database with hash {changes.inputs['odb'][:12]}, "
                                       f"and {db_in} has {found[:12]}")
    openroad = shutil.which("openroad")
    if openroad is None:
        raise RuntimeError("openroad is not on PATH, so the change list cannot be applied")

    db_out.parent.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(prefix="apply-", dir=db_out.parent) as folder:
        if changes.room is not None and not room_given:
            db_in = _room_route(changes, db_in, Path(folder))
        shapes = Path(folder) / "shapes.tsv"
        shapes.write_text("".join(_line(shape) + "\n" for shape in changes.shapes))
        partial = Path(folder) / db_out.name
        routed = bool(changes.rips) and route
        environment = dict(os.environ, PARDALOTE_DB_IN=str(db_in), PARDALOTE_DB_OUT=str(partial),
                           PARDALOTE_SHAPES=str(shapes),
                           PARDALOTE_DEF_OUT="" if routed or not def_out else str(def_out))
        try:
            result = subprocess.run([openroad, "-exit", "-no_init", "-no_splash", str(SCRIPT)],
                                    capture_output=True, text=True, env=environment, cwd=folder,
                                    timeout=APPLY_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"replay of {changes.path} took over {APPLY_TIMEOUT} s")
        log = result.stdout + result.stderr
        faults = [line[len("apply: "):] for line in log.splitlines() if line.startswith("apply: shape")]
        if result.returncode == 2 and faults:
            raise InputError(changes.path, faults[0])
        if result.returncode != 0 or not partial.is_file():
            tail = " | ".join(log.strip().splitlines()[-4:])
            raise RuntimeError(f"replay of {changes.path} failed (exit {result.returncode}): {tail}")
        if routed:
            _route(changes, db_in, partial, db_out, Path(folder))
            if def_out:
                write_def(db_out, def_out)
        else:
            os.replace(partial, db_out)
    return db_out


def _router(changes, start, folder, held=None):
    from . import reroute

    if changes.route.text is not None:
        folder.mkdir(parents=True, exist_ok=True)
        settings = folder / "route_settings.tcl"
        settings.write_bytes(changes.route.text.encode())
    else:
        settings = Path(changes.route.settings)
        if not settings.is_file():
            raise InputError(changes.path, f"names the route settings {settings}, which do not exist")
        if sha256(settings) != changes.route.settings_sha256:
            raise InputError(changes.path, f"was routed with other settings than {settings} holds now")
    return reroute.Router(None, folder, changes.route.held if held is None else held, cores=changes.route.cores,
                          settings=settings, start=start)


def _room_route(changes, start, folder):
    """The headroom step's route on the start, checked against the pass's
    routing of the same nets."""
    from . import reroute, room

    # The room nets are held in the later route only
    groups = changes.room.groups or [list(changes.room.nets)]
    routed = set(changes.room.nets) | {net for group in groups for net in group}
    router = _router(changes, start, folder / "room", sorted(set(changes.route.held) - routed))
    router.iterations = changes.room.iterations
    out = Path(start)
    for number, group in enumerate(groups, 1):
        rule = reroute.RoomRule(tuple(group), tuple(changes.room.spacing), tuple(changes.room.blockages))
        previous, out = out, folder / f"room-{number}.odb"
        try:
            result = router.route(previous, {0: list(group)}, out, room=rule)
        except (reroute.RouteFailed, reroute.ProtectedNetMoved) as error:
            raise RuntimeError(f"replay of {changes.path}, room route {number}: {error}") from None
    routing = reroute.read_routing(result.folder / "routing.tsv")
    digest = room.routing_digest(routing, room.signal_nets(routing))
    if digest != changes.room.routing_sha256:
        raise RuntimeError(f"replay of {changes.path}: the room route gave other wires than the pass's "
                           f"(routing hash {digest[:12]}, recorded {changes.room.routing_sha256[:12]})")
    return out


def _route(changes, start, pre_route, db_out, folder):
    from . import reroute

    router = _router(changes, start, folder / "route")
    rips = {}
    for rip in changes.rips:
        rips.setdefault(rip.candidate, set()).update(rip.nets)
    try:
        router.route(pre_route, rips, db_out)
    except (reroute.RouteFailed, reroute.ProtectedNetMoved) as error:
        raise RuntimeError(f"replay of {changes.path}: {error}") from None
    except ValueError as error:
        raise InputError(changes.path, str(error)) from None


def apply_main(args):
    apply(args.changes, args.db, args.out)
    print(f"pardalote: applied {args.changes} to {args.db}, wrote {args.out}")
    return 0


def write_def(odb, def_path):
    """Write the DEF of a database, so that two results can be compared."""
    openroad = shutil.which("openroad")
    if openroad is None:
        raise RuntimeError("openroad is not on PATH, so no DEF can be written")
    with tempfile.TemporaryDirectory(prefix="def-") as folder:
        script = Path(folder) / "def.tcl"
        script.write_text(f"read_db {{{Path(odb).resolve()}}}\nwrite_def {{{Path(def_path).resolve()}}}\n")
        result = subprocess.run([openroad, "-exit", "-no_init", "-no_splash", str(script)],
                                capture_output=True, text=True, timeout=APPLY_TIMEOUT)
    if result.returncode != 0 or not Path(def_path).is_file():
        raise RuntimeError(f"DEF of {odb} failed (exit {result.returncode})")
    return def_path


def specialnets(def_path):
    """The SPECIALNETS section of a DEF file, for comparing two replays."""
    text = Path(def_path).read_text()
    start = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS", start)
    if start < 0 or end < 0:
        raise InputError(def_path, "has no SPECIALNETS section")
    return text[start + 1:end + len("\nEND SPECIALNETS")]
