"""Block configuration: one TOML file a block."""

import fnmatch
import hashlib
import json
import math
import os
import re
import tomllib
from dataclasses import asdict, dataclass, field

from .errors import InputError

# A budget may take at most this share of the nominal supply.
DROP_LIMIT = 0.05

DIRECTIONS = ("horizontal", "vertical")

# The detailed router's schedule ends here, and every other route of the pass
# runs to it
ROUTER_ITERATIONS = 64


@dataclass
class Block:
    name: str
    odb: str
    tech_lef: str
    lefs: list
    rcx_rules: str
    supply: dict
    route_settings: str = None


@dataclass
class Corner:
    name: str
    liberty: list
    spef: str


@dataclass
class Mode:
    name: str
    sdc: str


@dataclass
class Power:
    instances: str
    workload: str


@dataclass
class Pads:
    plan: str
    domain: str
    feed_step_um: float = 5.0


@dataclass
class Ring:
    io_width_um: float = 80.0
    io_depth_um: float = 180.0
    pitch_um: float = 100.0
    corner_um: float = 180.0
    core_gap_um: float = 45.0
    split_gap_um: float = 10.0


@dataclass
class Layer:
    name: str
    direction: str
    width_um: float
    max_width_um: float = None

    @property
    def widest_um(self):
        return self.max_width_um or self.width_um


@dataclass
class Budget:
    class_: str
    masters: list
    net: str
    budget_mv: float

    def matches(self, master, net):
        return (fnmatch.fnmatchcase(net, self.net)
                and any(fnmatch.fnmatchcase(master, pattern) for pattern in self.masters))


@dataclass
class Policy:
    target_mv: float | None
    target_share: float | None
    timing_guard_ns: float = 0.010
    dont_touch: list = field(default_factory=list)
    keepout_um: float = 1.0
    max_pass_minutes: float = 30.0
    layers: list = field(default_factory=list)
    budgets: list = field(default_factory=list)
    timing_noise_ns: float = 0.0
    timing_tns_noise_ns: float = 0.0
    timing_slew_noise_ns: float = 0.0
    timing_cap_noise_pf: float = 0.0
    past_limit: str = "noise"
    past_limit_band_pf: float = 0.0
    past_limit_band_ns: float = 0.0
    past_limit_move_pf: float = 0.0
    past_limit_move_ns: float = 0.0
    selection_batches: int | str = "auto"
    rework_batches: int | str = "auto"
    diagnostic_timing_off: bool = False
    reroute: bool = False
    reroute_margin_ns: float = 0.05
    reroute_max_nets: int = 200
    room: bool = False
    room_spacing: float = 2.0
    room_rounds: int = 3
    room_max_nets: int = 200
    room_group_nets: int = 26
    room_route_iterations: int = 24
    timing_guard_min_ns: float = 0.002


@dataclass
class Config:
    path: str
    block: Block
    corners: dict
    modes: list
    power: Power
    pads: Pads
    ring: Ring
    policy: Policy

    @property
    def folder(self):
        return os.path.dirname(self.path)

    @property
    def power_net(self):
        return next(net for net, volts in self.block.supply.items() if volts > 0)

    @property
    def ground_net(self):
        return next(net for net, volts in self.block.supply.items() if volts == 0)

    @property
    def nominal_v(self):
        return max(self.block.supply.values())

    def budget_for(self, master, net):
        for budget in self.policy.budgets:
            if budget.matches(master, net):
                return budget
        return None

    def settings(self):
        """Every resolved setting, as plain data."""
        data = asdict(self)
        del data["path"]
        return data

    @property
    def sha256(self):
        # Paths are hashed as the configuration could spell them, so that two
        # checkouts in different folders hash alike.
        text = json.dumps(_portable(self.settings(), self.folder), sort_keys=True, separators=(",", ":"))
        return hashlib.sha256(text.encode()).hexdigest()


def portable_path(path, folder):
    """A resolved path as a folder-free name: under $PDK_ROOT or $FLOW_HOME
    by that variable, else relative to `folder`."""
    roots = sorted(((os.path.abspath(os.environ[name]), name) for name in _EXPANDED if os.environ.get(name)),
                   key=lambda pair: -len(pair[0]))
    for root, name in roots:
        if os.path.commonpath([root, path]) == root:
            return "$" + name + "/" + os.path.relpath(path, root)
    return os.path.relpath(path, folder)


def _portable(value, folder):
    if isinstance(value, dict):
        return {key: _portable(item, folder) for key, item in value.items()}
    if isinstance(value, list):
        return [_portable(item, folder) for item in value]
    if isinstance(value, str) and os.path.isabs(value):
        return portable_path(value, folder)
    return value


def _show(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    return repr(value)


class _Reader:
    """Takes keys out of one TOML table and checks each as it goes."""

    def __init__(self, path, table, where):
        self.path = path
        self.table = dict(table)
        self.where = where

    def fault(self, key, text):
        name = f"{self.where}.{key}" if self.where else key
        raise InputError(self.path, f"{name} {text}")

    def take(self, key, kind, default=...):
        if key not in self.table:
            if default is ...:
                self.fault(key, "is missing")
            return default
        value = self.table.pop(key)
        if kind == "number":
            if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
                self.fault(key, f"must be a number, not {_show(value)}")
            return float(value)
        if kind == "string":
            if not isinstance(value, str) or not value:
                self.fault(key, f"must be a non-empty string, not {_show(value)}")
            return value
        if kind == "strings":
            if not isinstance(value, list) or not all(isinstance(item, str) and item for item in value):
                self.fault(key, f"must be a list of strings, not {_show(value)}")
            return value
        if kind == "bool":
            if not isinstance(value, bool):
                self.fault(key, f"must be true or false, not {_show(value)}")
            return value
        if kind == "count":
            if isinstance(value, bool) or not isinstance(value, int) or value < 1:
                self.fault(key, f"must be a whole number of one or more, not {_show(value)}")
            return value
        if kind == "budget":
            if value == "auto":
                return value
            if isinstance(value, bool) or not isinstance(value, int) or value < 1:
                self.fault(key, f"must be \"auto\" or a whole number of one or more, not {_show(value)}")
            return value
        if kind == "table":
            if not isinstance(value, dict):
                self.fault(key, f"must be a table, not {_show(value)}")
            return value
        if kind == "tables":
            if not isinstance(value, list) or not all(isinstance(item, dict) for item in value):
                self.fault(key, "must be an array of tables")
            return value
        raise AssertionError(kind)

    def positive(self, key, default=..., zero=False):
        value = self.take(key, "number", default)
        if value is not None and (value < 0 or (value == 0 and not zero)):
            self.fault(key, f"must be {'zero or more' if zero else 'above zero'}, not {value:g}")
        return value

    def done(self):
        if self.table:
            key = sorted(self.table)[0]
            self.fault(key, "is not a known key")


_VARIABLE = re.compile(r"\$(\{(\w+)\}|(\w+))")
_EXPANDED = ("PDK_ROOT", "FLOW_HOME")


def _resolve(path, folder, value, key):
    def expand(match):
        name = match.group(2) or match.group(3)
        if name not in _EXPANDED:
            raise InputError(path, f"{key} uses ${name}; only $PDK_ROOT and $FLOW_HOME are expanded")
        if not os.environ.get(name):
            raise InputError(path, f"{key} uses ${name}, which is not set")
        return os.environ[name]

    text = _VARIABLE.sub(expand, value)
    return os.path.normpath(os.path.join(folder, text))


def _existing(path, folder, value, key, required=True):
    resolved = _resolve(path, folder, value, key)
    if required and not os.path.isfile(resolved):
        raise InputError(resolved, f"no such file (named by {key} in {path})")
    return resolved


def _read_block(path, folder, table):
    reader = _Reader(path, table, "block")
    name = reader.take("name", "string")
    odb = _existing(path, folder, reader.take("odb", "string"), "block.odb")
    tech_lef = _existing(path, folder, reader.take("tech_lef", "string"), "block.tech_lef")
    lefs = [_existing(path, folder, item, "block.lefs")
            for item in reader.take("lefs", "strings", [])]
    rcx_rules = _existing(path, folder, reader.take("rcx_rules", "string"), "block.rcx_rules")
    route_settings = reader.take("route_settings", "string", None)
    if route_settings is not None:
        route_settings = _existing(path, folder, route_settings, "block.route_settings")

    supply = reader.take("supply", "table")
    for net, volts in supply.items():
        if isinstance(volts, bool) or not isinstance(volts, (int, float)) or not math.isfinite(volts) or volts < 0:
            raise InputError(path, f"block.supply.{net} must be a voltage of zero or more, not {_show(volts)}")
    supply = {net: float(volts) for net, volts in supply.items()}
    powers = [net for net, volts in supply.items() if volts > 0]
    grounds = [net for net, volts in supply.items() if volts == 0]
    if len(powers) != 1 or len(grounds) != 1:
        raise InputError(path, "block.supply must name exactly one power net (above 0 V) "
                               "and one ground net (0 V)")
    reader.done()
    return Block(name, odb, tech_lef, lefs, rcx_rules, supply, route_settings)


CORNERS = ("slow", "fast")

# Held to its slew and capacitance limits only, with no setup or hold views
LIMIT_CORNERS = ("typ",)


def _read_corners(path, folder, table, derived):
    if not table:
        raise InputError(path, "corner is missing (at least one [corner.NAME])")
    corners = {}
    for name, body in table.items():
        # Sign-off scales extracted capacitance by corner role, and the tool
        # takes the scale from the name
        if name not in CORNERS + LIMIT_CORNERS:
            raise InputError(path, f"corner.{name} is not a corner the tool knows; give slow and fast, "
                                   "and typ for the limits at the typical corner")
        if not isinstance(body, dict):
            raise InputError(path, f"corner.{name} must be a table")
        reader = _Reader(path, body, f"corner.{name}")
        liberty = reader.take("liberty", "strings")
        if not liberty:
            reader.fault("liberty", "is empty")
        liberty = [_existing(path, folder, item, f"corner.{name}.liberty") for item in liberty]
        spef = _existing(path, folder, reader.take("spef", "string"), f"corner.{name}.spef", derived)
        reader.done()
        corners[name] = Corner(name, liberty, spef)
    for name in CORNERS:
        if name not in corners:
            raise InputError(path, f"corner.{name} is missing")
    return {name: corners[name] for name in CORNERS + LIMIT_CORNERS if name in corners}


def _read_modes(path, folder, tables):
    if not tables:
        raise InputError(path, "mode is missing (at least one [[mode]])")
    modes = []
    for index, body in enumerate(tables):
        reader = _Reader(path, body, f"mode[{index}]")
        name = reader.take("name", "string")
        if not re.fullmatch(r"\w+", name):
            reader.fault("name", f"must be a plain word, not {name!r}")
        if any(mode.name == name for mode in modes):
            reader.fault("name", f"repeats the mode {name}")
        sdc = _existing(path, folder, reader.take("sdc", "string"), f"mode[{index}].sdc")
        reader.done()
        modes.append(Mode(name, sdc))
    return modes


def _read_policy(path, table, supply):
    reader = _Reader(path, table, "policy")
    target_mv = reader.positive("target_mv", None)
    target_share = reader.positive("target_share", None)
    if (target_mv is None) == (target_share is None):
        raise InputError(path, "policy must give exactly one of target_mv and target_share")
    if target_share is not None and target_share > 1:
        reader.fault("target_share", f"must be at most 1, not {target_share:g}")
    guard = reader.positive("timing_guard_ns", 0.010, zero=True)
    noise = reader.positive("timing_noise_ns", 0.0, zero=True)
    if noise > guard:
        reader.fault("timing_noise_ns", f"is {noise:g} ns, above timing_guard_ns ({guard:g} ns)")
    guard_min = reader.positive("timing_guard_min_ns", min(0.002, guard), zero=True)
    if guard_min > guard:
        reader.fault("timing_guard_min_ns", f"is {guard_min:g} ns, above timing_guard_ns ({guard:g} ns)")
    tns_noise = reader.positive("timing_tns_noise_ns", 0.0, zero=True)
    slew_noise = reader.positive("timing_slew_noise_ns", 0.0, zero=True)
    cap_noise = reader.positive("timing_cap_noise_pf", 0.0, zero=True)
    past_limit = reader.take("past_limit", "string", "noise")
    if past_limit not in ("noise", "timing"):
        reader.fault("past_limit", f"must be noise or timing, not {past_limit!r}")
    band_pf = reader.positive("past_limit_band_pf", 0.0, zero=True)
    band_ns = reader.positive("past_limit_band_ns", 0.0, zero=True)
    move_pf = reader.positive("past_limit_move_pf", 0.0, zero=True)
    move_ns = reader.positive("past_limit_move_ns", 0.0, zero=True)
    dont_touch = reader.take("dont_touch", "strings", [])
    keepout = reader.positive("keepout_um", 1.0, zero=True)
    minutes = reader.positive("max_pass_minutes", 30.0)
    batches = reader.take("selection_batches", "budget", "auto")
    rework = reader.take("rework_batches", "budget", "auto")
    timing_off = reader.take("diagnostic_timing_off", "bool", False)
    reroute = reader.take("reroute", "bool", False)
    reroute_margin = reader.positive("reroute_margin_ns", 0.05, zero=True)
    reroute_nets = reader.take("reroute_max_nets", "count", 200)
    room = reader.take("room", "bool", False)
    room_spacing = reader.positive("room_spacing", 2.0)
    if room_spacing < 1.0:
        reader.fault("room_spacing", f"is {room_spacing:g}, and the room rule never spaces nets closer than the "
                                     "layer's minimum")
    room_rounds = reader.take("room_rounds", "count", 3)
    room_nets = reader.take("room_max_nets", "count", 200)
    group_nets = reader.take("room_group_nets", "count", 26)
    route_iterations = reader.take("room_route_iterations", "count", 24)
    if route_iterations > ROUTER_ITERATIONS:
        reader.fault("room_route_iterations", f"is {route_iterations}, past the detailed router's last "
                                              f"iteration ({ROUTER_ITERATIONS})")

    layers = []
    for index, body in enumerate(reader.take("layer", "tables")):
        item = _Reader(path, body, f"policy.layer[{index}]")
        name = item.take("name", "string")
        if any(layer.name == name for layer in layers):
            item.fault("name", f"repeats the layer {name}")
        direction = item.take("direction", "string")
        if direction not in DIRECTIONS:
            item.fault("direction", f"must be horizontal or vertical, not {direction!r}")
        width = item.positive("width_um")
        widest = item.positive("max_width_um", None)
        if widest is not None and widest < width:
            item.fault("max_width_um", f"is under width_um ({widest:g} < {width:g})")
        item.done()
        layers.append(Layer(name, direction, width, widest))
    if not layers:
        raise InputError(path, "policy.layer is empty")

    # The drop limit is a share of the nominal supply, on the ground net too.
    nominal = max(supply.values())
    budgets = []
    for index, body in enumerate(reader.take("budget", "tables")):
        item = _Reader(path, body, f"policy.budget[{index}]")
        name = item.take("class", "string")
        masters = item.take("masters", "strings")
        if not masters:
            item.fault("masters", "is empty")
        net = item.take("net", "string")
        if not any(fnmatch.fnmatchcase(supply_net, net) for supply_net in supply):
            item.fault("net", f"{net!r} matches no supply net of block.supply")
        budget = item.positive("budget_mv")
        if budget > DROP_LIMIT * nominal * 1000:
            item.fault("budget_mv", f"is {budget:g} mV, above the drop limit of "
                                    f"{DROP_LIMIT * nominal * 1000:g} mV (5% of {nominal:g} V)")
        item.done()
        budgets.append(Budget(name, masters, net, budget))
    if not budgets:
        raise InputError(path, "policy.budget is empty")
    reader.done()
    return Policy(target_mv, target_share, guard, dont_touch, keepout, minutes, layers, budgets, noise,
                  timing_tns_noise_ns=tns_noise, timing_slew_noise_ns=slew_noise, timing_cap_noise_pf=cap_noise,
                  past_limit=past_limit, past_limit_band_pf=band_pf, past_limit_band_ns=band_ns,
                  past_limit_move_pf=move_pf, past_limit_move_ns=move_ns,
                  selection_batches=batches, rework_batches=rework,
                  diagnostic_timing_off=timing_off, reroute=reroute, reroute_margin_ns=reroute_margin,
                  reroute_max_nets=reroute_nets, room=room, room_spacing=room_spacing,
                  room_rounds=room_rounds, room_max_nets=room_nets, room_group_nets=group_nets,
                  room_route_iterations=route_iterations, timing_guard_min_ns=guard_min)


def load(path, derived=True):
    # The parasitics and the instance power come from the judged start, which
    # needs the feed points first, so `feeds` loads with derived=False.
    path = os.path.abspath(str(path))
    folder = os.path.dirname(path)
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except FileNotFoundError:
        raise InputError(path, "no such file") from None
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(path, f"cannot be read ({error.strerror if isinstance(error, OSError) else error})") from None
    except tomllib.TOMLDecodeError as error:
        raise InputError(path, f"not valid TOML ({error})") from None

    top = _Reader(path, data, "")
    block = _read_block(path, folder, top.take("block", "table"))
    corners = _read_corners(path, folder, top.take("corner", "table"), derived)
    modes = _read_modes(path, folder, top.take("mode", "tables"))

    power_table = _Reader(path, top.take("power", "table"), "power")
    instances = _existing(path, folder, power_table.take("instances", "string"), "power.instances",
                          derived)
    power = Power(instances, power_table.take("workload", "string"))
    power_table.done()

    pads_table = _Reader(path, top.take("pads", "table"), "pads")
    plan = _existing(path, folder, pads_table.take("plan", "string"), "pads.plan")
    pads = Pads(plan, pads_table.take("domain", "string"), pads_table.positive("feed_step_um", 5.0))
    pads_table.done()

    ring_table = _Reader(path, top.take("ring", "table", {}), "ring")
    defaults = Ring()
    ring = Ring(**{key: ring_table.positive(key, getattr(defaults, key), zero=key == "split_gap_um")
                   for key in ("io_width_um", "io_depth_um", "pitch_um", "corner_um",
                               "core_gap_um", "split_gap_um")})
    ring_table.done()

    policy = _read_policy(path, top.take("policy", "table"), block.supply)
    if policy.reroute and block.route_settings is None:
        raise InputError(path, "policy.reroute needs block.route_settings, the flow's global-route settings")
    top.done()
    return Config(path, block, corners, modes, power, pads, ring, policy)
