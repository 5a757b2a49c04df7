"""Technology LEF reader."""

import re
from dataclasses import dataclass, field

from .errors import InputError


@dataclass
class Layer:
    name: str
    kind: str                       # routing or cut
    index: int = 0
    direction: str = ""             # horizontal or vertical, routing only
    pitch: int = 0
    offset: int = 0
    width: int = 0                  # routing default width, or cut size
    min_width: int = 0
    max_width: int = 0
    rpersq: float = 0.0
    cut_resistance: float = 0.0
    current: float = 0.0            # mA per um of width, or mA per cut
    min_area: int = 0               # DBU squared
    below: str = None
    above: str = None
    spacing_prl: list = field(default_factory=list)
    spacing_rows: list = field(default_factory=list)   # (width, [spacing per prl])
    plain_spacing: int = 0
    adjacent_cuts: list = field(default_factory=list)  # (spacing, cuts, within)
    min_cuts: list = field(default_factory=list)       # (cuts, width)
    enclosures: list = field(default_factory=list)     # (below/above/any, x, y)
    preferred_enclosure: tuple = None
    wire_extension: int = 0
    max_density: float = None       # fraction of the window
    min_density: float = None
    density_window: tuple = None
    density_step: int = 0

    def spacing(self, width, prl=0):
        """Required spacing to a neighbour for a shape of this width and run length."""
        if self.kind == "cut":
            return self.plain_spacing
        value = self.plain_spacing
        if self.spacing_rows:
            row = self.spacing_rows[0][1]
            for row_width, entries in self.spacing_rows[1:]:
                if width > row_width:
                    row = entries
            column = 0
            for position, run in enumerate(self.spacing_prl):
                if position == 0 or prl > run:
                    column = position
            value = max(value, row[column])
        return value

    def enclosure(self, side):
        """Smallest (x, y) overhang of a cut on this layer for the metal below or above."""
        found = [(x, y) for where, x, y in self.enclosures if where in (side, "any")]
        return found[0] if found else (0, 0)


@dataclass
class ViaRule:
    name: str
    bottom: str
    cut: str
    top: str
    cut_size: tuple                 # (width, height)
    cut_pitch: tuple                # centre to centre, x and y
    enclosure_bottom: tuple
    enclosure_top: tuple
    resistance: float = 0.0

    @property
    def cut_spacing(self):
        return (self.cut_pitch[0] - self.cut_size[0], self.cut_pitch[1] - self.cut_size[1])


@dataclass
class FixedVia:
    name: str
    default: bool
    resistance: float
    rects: dict                     # layer to list of rectangles, DBU, about the via origin
    bottom: str = None
    cut: str = None
    top: str = None

    @property
    def cuts(self):
        return len(self.rects.get(self.cut, []))


@dataclass
class Tech:
    path: str
    dbu: int
    manufacturing_grid: int
    routing: list
    layers: dict
    via_rules: dict
    vias: dict
    other_layers: dict = field(default_factory=dict)   # masterslice and overlap

    def cut_between(self, lower, upper):
        lower = getattr(lower, "name", lower)
        upper = getattr(upper, "name", upper)
        layer = self.layers.get(lower)
        if layer is None or layer.kind != "routing" or layer.above is None:
            return None
        cut = self.layers[layer.above]
        return cut if cut.above == upper else None

    def via_rule_for(self, cut):
        cut = getattr(cut, "name", cut)
        for rule in self.via_rules.values():
            if rule.cut == cut:
                return rule
        return None

    def routing_index(self, name):
        return self.routing.index(name)


# Statements that carry nothing the grid, the rules or the track maps use.
_IGNORED = {
    "CAPACITANCE", "EDGECAPACITANCE", "THICKNESS", "HEIGHT", "PROPERTY",
    "ANTENNAMODEL", "ANTENNAAREARATIO", "ANTENNADIFFAREARATIO",
    "ANTENNACUMAREARATIO", "ANTENNACUMDIFFAREARATIO", "ANTENNASIDEAREARATIO",
    "ANTENNACUMSIDEAREARATIO", "ANTENNAAREAFACTOR", "ANTENNASIDEAREAFACTOR",
    "ANTENNACUMROUTINGPLUSCUT", "ANTENNAGATEPLUSDIFF", "ANTENNAAREAMINUSDIFF",
    "ANTENNAAREADIFFREDUCEPWL", "MINIMUMDENSITY_WINDOW",
}


class _Tokens:
    def __init__(self, path, text):
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                self.items.append((token, number))
        self.position = 0

    def done(self):
        return self.position >= len(self.items)

    def next(self):
        if self.done():
            raise InputError(self.path, "unexpected end of file")
        token, _ = self.items[self.position]
        self.position += 1
        return token

    def line(self):
        if self.done():
            return self.items[-1][1] if self.items else 0
        return self.items[self.position][1]

    def statement(self):
        """Tokens up to the next semicolon, which is dropped."""
        start = self.line()
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words, start
            words.append(token)

    def fail(self, fault, line=None):
        raise InputError(self.path, f"line {line or self.line()}: {fault}")


def read_tech(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(path, f"cannot read the technology LEF ({error.strerror})")
    return _Reader(str(path), text).read()


class _Reader:
    def __init__(self, path, text):
        self.path = path
        self.tokens = _Tokens(path, text)
        self.dbu = None
        self.grid = 0
        self.stack = []                 # routing and cut layers, bottom up
        self.other = {}
        self.rules = {}
        self.vias = {}

    def um(self, value, line):
        try:
            number = float(value)
        except ValueError:
            self.tokens.fail(f"expected a number, found {value!r}", line)
        if self.dbu is None:
            self.tokens.fail("a length comes before UNITS DATABASE MICRONS", line)
        return int(round(number * self.dbu))

    def number(self, value, line):
        try:
            return float(value)
        except ValueError:
            self.tokens.fail(f"expected a number, found {value!r}", line)

    def read(self):
        tokens = self.tokens
        while not tokens.done():
            line = tokens.line()
            word = tokens.next()
            upper = word.upper()
            if upper in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "NAMESCASESENSITIVE",
                         "NOWIREEXTENSIONATPIN", "CLEARANCEMEASURE", "USEMINSPACING"):
                tokens.statement()
            elif upper == "UNITS":
                self.read_units()
            elif upper == "MANUFACTURINGGRID":
                words, line = tokens.statement()
                self.grid = self.um(words[0], line)
            elif upper == "PROPERTYDEFINITIONS":
                self.skip_block("PROPERTYDEFINITIONS")
            elif upper == "LAYER":
                self.read_layer(tokens.next(), line)
            elif upper == "VIA":
                self.read_via(line)
            elif upper == "VIARULE":
                self.read_via_rule(line)
            elif upper == "END":
                name = tokens.next()
                if name.upper() != "LIBRARY":
                    tokens.fail(f"unexpected END {name}", line)
                break
            else:
                tokens.fail(f"unsupported statement {word}", line)
        if self.dbu is None:
            raise InputError(self.path, "no UNITS DATABASE MICRONS")
        return self.finish()

    def skip_block(self, name):
        while True:
            token = self.tokens.next()
            if token.upper() == "END" and self.tokens.next().upper() == name:
                return

    def read_units(self):
        tokens = self.tokens
        while True:
            line = tokens.line()
            word = tokens.next()
            if word.upper() == "END":
                tokens.next()
                return
            words, _ = tokens.statement()
            if word.upper() == "DATABASE" and words and words[0].upper() == "MICRONS":
                self.dbu = int(self.number(words[1], line))

    def read_layer(self, name, start):
        tokens = self.tokens
        body = []
        while True:
            line = tokens.line()
            word = tokens.next()
            if word.upper() == "END":
                closing = tokens.next()
                if closing != name:
                    tokens.fail(f"LAYER {name} ends with END {closing}", line)
                break
            words, line = tokens.statement()
            body.append((word.upper(), words, line))
        kinds = [words[0].upper() for keyword, words, _ in body if keyword == "TYPE"]
        if not kinds:
            tokens.fail(f"LAYER {name} has no TYPE", start)
        kind = kinds[0]
        if kind in ("MASTERSLICE", "OVERLAP", "IMPLANT"):
            self.other[name] = kind.lower()
            return
        if kind not in ("ROUTING", "CUT"):
            tokens.fail(f"LAYER {name} has unsupported TYPE {kind}", start)
        layer = Layer(name=name, kind=kind.lower())
        for keyword, words, line in body:
            self.layer_statement(layer, keyword, words, line)
        if layer.kind == "routing":
            if not layer.direction or not layer.width or not layer.pitch:
                tokens.fail(f"routing LAYER {name} lacks DIRECTION, WIDTH or PITCH", start)
            if not layer.rpersq:
                tokens.fail(f"routing LAYER {name} has no RESISTANCE RPERSQ", start)
            layer.min_width = layer.min_width or layer.width
        elif not layer.cut_resistance:
            tokens.fail(f"cut LAYER {name} has no RESISTANCE", start)
        self.stack.append(layer)

    def layer_statement(self, layer, keyword, words, line):
        um = lambda value: self.um(value, line)
        fail = lambda fault: self.tokens.fail(f"LAYER {layer.name}: {fault}", line)
        if keyword == "TYPE" or keyword in _IGNORED:
            return
        if keyword == "DIRECTION":
            direction = words[0].lower()
            if direction not in ("horizontal", "vertical"):
                fail(f"unsupported DIRECTION {words[0]}")
            layer.direction = direction
        elif keyword == "PITCH":
            if len(words) != 1:
                fail("a PITCH with separate x and y values is not supported")
            layer.pitch = um(words[0])
        elif keyword == "OFFSET":
            layer.offset = um(words[0])
        elif keyword == "WIDTH":
            layer.width = um(words[0])
        elif keyword == "MINWIDTH":
            layer.min_width = um(words[0])
        elif keyword == "MAXWIDTH":
            layer.max_width = um(words[0])
        elif keyword == "AREA":
            layer.min_area = int(round(self.number(words[0], line) * self.dbu * self.dbu))
        elif keyword == "WIREEXTENSION":
            layer.wire_extension = um(words[0])
        elif keyword == "RESISTANCE":
            if layer.kind == "routing":
                if words[0].upper() != "RPERSQ":
                    fail("routing RESISTANCE must be RPERSQ")
                layer.rpersq = self.number(words[1], line)
            else:
                layer.cut_resistance = self.number(words[0], line)
        elif keyword == "DCCURRENTDENSITY":
            if len(words) != 2 or words[0].upper() != "AVERAGE":
                fail("only DCCURRENTDENSITY AVERAGE with one value is supported")
            layer.current = self.number(words[1], line)
        elif keyword == "MAXIMUMDENSITY":
            layer.max_density = self.number(words[0], line) / 100.0
        elif keyword == "MINIMUMDENSITY":
            layer.min_density = self.number(words[0], line) / 100.0
        elif keyword == "DENSITYCHECKWINDOW":
            layer.density_window = (um(words[0]), um(words[1]))
        elif keyword == "DENSITYCHECKSTEP":
            layer.density_step = um(words[0])
        elif keyword == "SPACINGTABLE":
            self.spacing_table(layer, words, line)
        elif keyword == "SPACING":
            if len(words) == 1:
                layer.plain_spacing = max(layer.plain_spacing, um(words[0]))
            elif layer.kind == "cut" and len(words) == 5 and words[1].upper() == "ADJACENTCUTS" \
                    and words[3].upper() == "WITHIN":
                layer.adjacent_cuts.append((um(words[0]), int(words[2]), um(words[4])))
            else:
                fail(f"unsupported SPACING form: {' '.join(words)}")
        elif keyword == "MINIMUMCUT":
            if len(words) != 3 or words[1].upper() != "WIDTH":
                fail(f"unsupported MINIMUMCUT form: {' '.join(words)}")
            layer.min_cuts.append((int(words[0]), um(words[2])))
        elif keyword == "ENCLOSURE":
            side = "any"
            if words and words[0].upper() in ("BELOW", "ABOVE"):
                side = words[0].lower()
                words = words[1:]
            if len(words) != 2:
                fail(f"unsupported ENCLOSURE form: {' '.join(words)}")
            layer.enclosures.append((side, um(words[0]), um(words[1])))
        elif keyword == "PREFERENCLOSURE":
            layer.preferred_enclosure = (um(words[-2]), um(words[-1]))
        else:
            fail(f"unsupported statement {keyword}")

    def spacing_table(self, layer, words, line):
        fail = lambda fault: self.tokens.fail(f"LAYER {layer.name}: {fault}", line)
        if not words or words[0].upper() != "PARALLELRUNLENGTH":
            fail("only SPACINGTABLE PARALLELRUNLENGTH is supported")
        rest = words[1:]
        position = 0
        runs = []
        while position < len(rest) and rest[position].upper() != "WIDTH":
            runs.append(self.um(rest[position], line))
            position += 1
        rows = []
        while position < len(rest):
            if rest[position].upper() != "WIDTH":
                fail("malformed SPACINGTABLE")
            values = rest[position + 1:position + 2 + len(runs)]
            if len(values) != len(runs) + 1:
                fail("SPACINGTABLE row has the wrong number of entries")
            rows.append((self.um(values[0], line), [self.um(value, line) for value in values[1:]]))
            position += 2 + len(runs)
        if not runs or not rows:
            fail("empty SPACINGTABLE")
        layer.spacing_prl = runs
        layer.spacing_rows = rows

    def read_via(self, start):
        tokens = self.tokens
        name = tokens.next()
        default = False
        # The header has no semicolon, so DEFAULT and GENERATED are read by hand.
        while not tokens.done() and tokens.items[tokens.position][0].upper() in ("DEFAULT", "GENERATED"):
            default = default or tokens.next().upper() == "DEFAULT"
        resistance = 0.0
        rects = {}
        current = None
        while True:
            line = tokens.line()
            word = tokens.next()
            upper = word.upper()
            if upper == "END":
                closing = tokens.next()
                if closing != name:
                    tokens.fail(f"VIA {name} ends with END {closing}", line)
                break
            words, line = tokens.statement()
            if upper == "RESISTANCE":
                resistance = self.number(words[0], line)
            elif upper == "LAYER":
                current = words[0]
                rects.setdefault(current, [])
            elif upper == "RECT":
                if current is None or len(words) != 4:
                    tokens.fail(f"VIA {name}: RECT outside a LAYER or malformed", line)
                rects[current].append(tuple(self.um(value, line) for value in words))
            elif upper in ("PROPERTY", "FOREIGN"):
                continue
            else:
                tokens.fail(f"VIA {name}: unsupported statement {word}", line)
        self.vias[name] = FixedVia(name, default, resistance, rects)

    def read_via_rule(self, start):
        tokens = self.tokens
        name = tokens.next()
        if tokens.done() or tokens.items[tokens.position][0].upper() != "GENERATE":
            tokens.fail(f"VIARULE {name}: only VIARULE GENERATE is supported", start)
        tokens.next()
        if not tokens.done() and tokens.items[tokens.position][0].upper() == "DEFAULT":
            tokens.next()
        entries = []
        current = None
        while True:
            line = tokens.line()
            word = tokens.next()
            upper = word.upper()
            if upper == "END":
                closing = tokens.next()
                if closing != name:
                    tokens.fail(f"VIARULE {name} ends with END {closing}", line)
                break
            words, line = tokens.statement()
            if upper == "LAYER":
                current = {"layer": words[0]}
                entries.append(current)
            elif current is None:
                tokens.fail(f"VIARULE {name}: {word} before any LAYER", line)
            elif upper == "ENCLOSURE":
                current["enclosure"] = (self.um(words[0], line), self.um(words[1], line))
            elif upper == "RECT":
                current["rect"] = tuple(self.um(value, line) for value in words)
            elif upper == "SPACING":
                if len(words) != 3 or words[1].upper() != "BY":
                    tokens.fail(f"VIARULE {name}: malformed SPACING", line)
                current["pitch"] = (self.um(words[0], line), self.um(words[2], line))
            elif upper == "RESISTANCE":
                current["resistance"] = self.number(words[0], line)
            elif upper in ("WIDTH", "OVERHANG", "METALOVERHANG", "DIRECTION"):
                tokens.fail(f"VIARULE {name}: {word} is not supported", line)
            else:
                tokens.fail(f"VIARULE {name}: unsupported statement {word}", line)
        cuts = [entry for entry in entries if "rect" in entry]
        metals = [entry for entry in entries if "rect" not in entry]
        if len(cuts) != 1 or len(metals) != 2 or "pitch" not in cuts[0]:
            tokens.fail(f"VIARULE {name} needs two metal layers and one cut layer with RECT and SPACING",
                        start)
        rect = cuts[0]["rect"]
        self.rules[name] = dict(name=name, cut=cuts[0]["layer"], metals=metals,
                                size=(rect[2] - rect[0], rect[3] - rect[1]),
                                pitch=cuts[0]["pitch"], resistance=cuts[0].get("resistance", 0.0),
                                line=start)

    def finish(self):
        layers = {}
        routing = []
        for index, layer in enumerate(self.stack):
            layer.index = index
            layers[layer.name] = layer
            if layer.kind == "routing":
                routing.append(layer.name)

        # Link the routing stack through its cut layers. A cut layer below the
        # first metal (Cont) joins nothing that the grid uses.
        first = self.stack.index(layers[routing[0]]) if routing else 0
        for position in range(first, len(self.stack) - 1):
            lower, upper = self.stack[position], self.stack[position + 1]
            if lower.kind == upper.kind:
                raise InputError(self.path, f"LAYER {upper.name} follows {lower.name} of the same type")
            lower.above = upper.name
            upper.below = lower.name
        if routing and self.stack[-1].kind != "routing":
            raise InputError(self.path, f"cut LAYER {self.stack[-1].name} has no metal above it")

        rules = {}
        for name, entry in self.rules.items():
            cut = layers.get(entry["cut"])
            if cut is None or cut.kind != "cut" or cut.below is None:
                raise InputError(self.path, f"line {entry['line']}: VIARULE {name} names an unknown cut layer")
            enclosure = {metal["layer"]: metal.get("enclosure", (0, 0)) for metal in entry["metals"]}
            if set(enclosure) != {cut.below, cut.above}:
                raise InputError(self.path, f"line {entry['line']}: VIARULE {name} metals are not "
                                 f"{cut.below} and {cut.above}")
            rules[name] = ViaRule(name, cut.below, cut.name, cut.above, entry["size"], entry["pitch"],
                                  enclosure[cut.below], enclosure[cut.above], entry["resistance"])
            # Via1 states no WIDTH, so its cut size comes from the rule.
            if not cut.width:
                cut.width = entry["size"][0]

        for via in self.vias.values():
            cuts = [name for name in via.rects if name in layers and layers[name].kind == "cut"]
            if len(cuts) != 1:
                raise InputError(self.path, f"VIA {via.name} does not have exactly one cut layer")
            cut = layers[cuts[0]]
            via.cut, via.bottom, via.top = cut.name, cut.below, cut.above
            if set(via.rects) - {cut.name, cut.below, cut.above}:
                raise InputError(self.path, f"VIA {via.name} has shapes off its own layers")

        return Tech(self.path, self.dbu, self.grid, routing, layers, rules, self.vias, self.other)
