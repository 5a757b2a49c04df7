"""Grid dump: written by OpenROAD, read into plain Python and numpy."""

import os
import re
import shutil
import subprocess
import time
import warnings
from collections import namedtuple
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from .errors import InputError
from .shapes import Via, Wire

SCRIPT = Path(__file__).parent / "tcl" / "dump.tcl"
FILES = ("block.tsv", "pg.tsv", "insts.tsv", "nets.txt", "shapes.tsv")

NetInfo = namedtuple("NetInfo", "sigtype clock dont_touch")
Inst = namedtuple("Inst", "name master kind bbox orient status")
Blockage = namedtuple("Blockage", "layer rect spacing width kinds")

# Blockage kinds that leave supply wiring free: metal fill, slots, and
# signal routing alone (EXCEPTPGNET in DEF)
BLOCKAGE_KINDS = ("fills", "slots", "except_pg")


@dataclass
class Dump:
    folder: str
    dbu: int = 0
    die: tuple = None
    core: tuple = None
    fill_count: int = 0
    tracks: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    all_nets: set = field(default_factory=set)
    pg_wires: list = field(default_factory=list)
    pg_vias: list = field(default_factory=list)
    pg_via_rects: list = field(default_factory=list)   # (bottom, top) as dumped
    insts: dict = field(default_factory=dict)
    pins: list = field(default_factory=list)
    pin_terms: list = field(default_factory=list)      # terminal of each pin shape
    shapes: dict = field(default_factory=dict)
    shape_owners: dict = field(default_factory=dict)
    blockage_rows: list = field(default_factory=list)
    blockages: dict = field(default_factory=dict)        # layer to rects that bar supply shapes
    blockage_rules: dict = field(default_factory=dict)   # layer to (spacing, width) of those, -1 if none
    seconds: float = 0.0


def write(config, folder):
    """Run the dump script on config.block.odb and write the five files into folder."""
    folder = Path(folder).resolve()
    odb = Path(config.block.odb).resolve()
    if not odb.is_file():
        raise InputError(odb, "database not found")
    openroad = shutil.which("openroad")
    if openroad is None:
        raise RuntimeError("openroad is not on PATH, so the grid dump cannot run")
    folder.mkdir(parents=True, exist_ok=True)
    for name in FILES:
        (folder / name).unlink(missing_ok=True)

    environment = dict(os.environ)
    environment["PARDALOTE_ODB"] = str(odb)
    environment["PARDALOTE_DUMP"] = str(folder)
    environment["PARDALOTE_LEFS"] = "\n".join(str(path) for path in getattr(config.block, "lefs", []))
    start = time.monotonic()
    with open(folder / "dump.log", "w") as log:
        result = subprocess.run([openroad, "-exit", "-no_init", "-no_splash", str(SCRIPT)],
                                stdout=log, stderr=subprocess.STDOUT, env=environment,
                                cwd=folder)
    seconds = time.monotonic() - start
    missing = [name for name in FILES if not (folder / name).is_file()]
    if result.returncode == 3:
        # dump.tcl gives 3 for an input that OpenROAD cannot read or that the dump does not support.
        lines = (folder / "dump.log").read_text(errors="replace").splitlines()
        fault = next((line.split(": ", 1)[1] for line in lines if line.startswith("dump.tcl: ")),
                     "OpenROAD cannot read it")
        raise InputError(odb, fault)
    if result.returncode != 0 or missing:
        tail = (folder / "dump.log").read_text(errors="replace").strip().splitlines()[-5:]
        raise RuntimeError(f"grid dump of {odb} failed (exit {result.returncode}); "
                           f"see {folder / 'dump.log'}: " + " | ".join(tail))
    return seconds


def _int(value, path, number):
    # int() also takes "60_000", "+6" and padded text, which the dump never writes
    if not re.fullmatch(r"-?\d+", value):
        raise InputError(path, f"line {number}: expected an integer, found {value!r}")
    return int(value)


def _rows(path):
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                line = line.rstrip("\n")
                if line:
                    yield number, line.split("\t")
    except FileNotFoundError:
        raise InputError(path, "missing from the grid dump")


def _need(fields, count, path, number):
    if len(fields) < count:
        raise InputError(path, f"line {number}: {fields[0]} row has {len(fields)} fields, "
                         f"expected {count}")


def read(folder):
    folder = Path(folder)
    if not (folder / "block.tsv").is_file() and (folder / "dump" / "block.tsv").is_file():
        folder = folder / "dump"
    start = time.monotonic()
    dump = Dump(folder=str(folder))
    _read_block(dump, folder / "block.tsv")
    _read_pg(dump, folder / "pg.tsv")
    _read_insts(dump, folder / "insts.tsv")
    try:
        dump.all_nets = set((folder / "nets.txt").read_text().split("\n")) - {""}
    except FileNotFoundError:
        raise InputError(folder / "nets.txt", "missing from the grid dump")
    _read_shapes(dump, folder / "shapes.tsv")
    dump.seconds = time.monotonic() - start
    return dump


def _read_block(dump, path):
    seen = set()
    for number, fields in _rows(path):
        kind = fields[0]
        if kind == "dbu":
            _need(fields, 2, path, number)
            dump.dbu = _int(fields[1], path, number)
        elif kind in ("die", "core"):
            _need(fields, 5, path, number)
            setattr(dump, kind, tuple(_int(value, path, number) for value in fields[1:5]))
        elif kind == "fill":
            _need(fields, 2, path, number)
            dump.fill_count = _int(fields[1], path, number)
        elif kind == "track":
            _need(fields, 6, path, number)
            if fields[2] not in ("x", "y"):
                raise InputError(path, f"line {number}: track axis must be x or y")
            dump.tracks.append((fields[1], fields[2], *(_int(value, path, number)
                                                         for value in fields[3:6])))
        elif kind == "net":
            _need(fields, 5, path, number)
            dump.nets[fields[1]] = NetInfo(fields[2], fields[3] == "clock", fields[4] == "dont_touch")
        else:
            raise InputError(path, f"line {number}: unknown row kind {kind!r}")
        seen.add(kind)
    for kind in ("dbu", "die", "core", "fill"):
        if kind not in seen:
            raise InputError(path, f"no {kind} row")


def _read_pg(dump, path):
    for number, fields in _rows(path):
        kind = fields[0]
        if kind == "W":
            _need(fields, 8, path, number)
            x1, y1, x2, y2 = (_int(value, path, number) for value in fields[3:7])
            dump.pg_wires.append(Wire(fields[1], fields[2], x1, y1, x2, y2, fields[7]))
        elif kind == "V":
            _need(fields, 18, path, number)
            numbers = [_int(value, path, number) for value in fields[5:]]
            x, y, cuts = numbers[0:3]
            bottom, top = tuple(numbers[3:7]), tuple(numbers[7:11])
            cut_w, cut_h = numbers[11:13]
            if len(numbers) >= 17:
                rows, cols, spacing_x, spacing_y = numbers[13:17]
            else:
                rows, cols, spacing_x, spacing_y = 1, cuts, 0, 0
            if rows * cols != cuts or cuts < 1:
                # A via without its array fields, or an irregular one, keeps its
                # cut count as one row. Its pads are kept as dumped.
                rows, cols, spacing_x, spacing_y = 1, max(cuts, 1), 0, 0
            array_w = cols * cut_w + (cols - 1) * spacing_x
            array_h = rows * cut_h + (rows - 1) * spacing_y
            enclosure_bottom = (max(0, (bottom[2] - bottom[0] - array_w) // 2),
                                max(0, (bottom[3] - bottom[1] - array_h) // 2))
            enclosure_top = (max(0, (top[2] - top[0] - array_w) // 2),
                             max(0, (top[3] - top[1] - array_h) // 2))
            dump.pg_vias.append(Via(fields[1], fields[2], fields[3], fields[4], x, y, cut_w, cut_h,
                                    rows, cols, spacing_x, spacing_y, enclosure_bottom, enclosure_top))
            dump.pg_via_rects.append((bottom, top))
        else:
            raise InputError(path, f"line {number}: unknown row kind {kind!r}")


def _read_insts(dump, path):
    for number, fields in _rows(path):
        kind = fields[0]
        if kind == "I":
            _need(fields, 10, path, number)
            bbox = tuple(_int(value, path, number) for value in fields[4:8])
            dump.insts[fields[1]] = Inst(fields[1], fields[2], fields[3], bbox, fields[8], fields[9])
        elif kind == "P":
            _need(fields, 8, path, number)
            rect = tuple(_int(value, path, number) for value in fields[4:8])
            dump.pins.append((fields[1], fields[2], fields[3], rect))
            dump.pin_terms.append(fields[8] if len(fields) > 8 else fields[2])
        else:
            raise InputError(path, f"line {number}: unknown row kind {kind!r}")


def _read_shapes(dump, path):
    # Rectangles are gathered as text by layer and converted once, which is
    # several times faster than converting each row.
    texts = {}
    owners = {}
    try:
        stream = open(path)
    except FileNotFoundError:
        raise InputError(path, "missing from the grid dump")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t", 3)
            kind = fields[0]
            if kind == "S" or kind == "O":
                if len(fields) != 4 or fields[3].count("\t") != 3:
                    raise InputError(path, f"line {number}: {kind} row does not have 7 fields")
                layer = fields[2]
                texts.setdefault(layer, []).append(fields[3])
                owners.setdefault(layer, []).append(fields[1] if kind == "S" else "inst:" + fields[1])
            elif kind == "B":
                dump.blockage_rows.append(_blockage(line.rstrip("\n").split("\t"), path, number))
            elif line.strip():
                raise InputError(path, f"line {number}: unknown row kind {kind!r}")

    def convert(chunks):
        # fromstring stops quietly at the first bad number, so the count is checked.
        try:
            with warnings.catch_warnings():
                warnings.simplefilter("ignore")
                values = np.fromstring("\t".join(chunks), dtype=np.int64, sep="\t")
        except ValueError:
            values = ()
        if len(values) != 4 * len(chunks):
            raise InputError(path, "a rectangle holds a non-integer")
        return values.reshape(-1, 4)

    dump.shapes = {layer: convert(chunks) for layer, chunks in texts.items()}
    dump.shape_owners = owners
    barring = {}
    for row in dump.blockage_rows:
        if not row.kinds:
            barring.setdefault(row.layer, []).append(row)
    dump.blockages = {layer: np.array([row.rect for row in rows], dtype=np.int64).reshape(-1, 4)
                      for layer, rows in barring.items()}
    dump.blockage_rules = {layer: np.array([(row.spacing, row.width) for row in rows], dtype=np.int64).reshape(-1, 2)
                           for layer, rows in barring.items()}


def _blockage(fields, path, number):
    """One B row: layer, rectangle, spacing and design-rule width (DBU or -),
    and its kinds (a comma list of BLOCKAGE_KINDS, or -)."""
    if len(fields) != 9:
        raise InputError(path, f"line {number}: B row has {len(fields)} fields, expected 9")
    rect = tuple(_int(value, path, number) for value in fields[2:6])
    rules = []
    for value, what in ((fields[6], "spacing"), (fields[7], "width")):
        amount = -1 if value == "-" else _int(value, path, number)
        if value != "-" and amount < 0:
            raise InputError(path, f"line {number}: blockage {what} {value} is negative")
        rules.append(amount)
    kinds = () if fields[8] == "-" else tuple(fields[8].split(","))
    unknown = [word for word in kinds if word not in BLOCKAGE_KINDS]
    if unknown:
        raise InputError(path, f"line {number}: unknown blockage kind {unknown[0]!r}")
    return Blockage(fields[1], rect, rules[0], rules[1], kinds)
