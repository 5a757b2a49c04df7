"""`pardalote check`: every input, read and checked against the database."""

import math
import os
import shutil
import tempfile
from pathlib import Path

from . import config as config_module
from . import dump as dump_module
from . import feeds, lef, padplan, tracks
from .errors import InputError
from .names import timer_name

# Manufacturing grid of IHP SG13G2, the tolerance on the outline.
GRID_UM = 0.005


def _readable(path):
    try:
        with open(path, "rb") as stream:
            if not stream.read(1):
                raise InputError(path, "is empty")
    except OSError as error:
        raise InputError(path, f"cannot be read ({error.strerror})") from None


def spef_nets(path):
    """Names of the nets that a SPEF file holds parasitics for."""
    names = {}
    nets = set()
    section = None
    try:
        stream = open(path, encoding="utf-8", errors="strict")
    except OSError as error:
        raise InputError(path, f"cannot be read ({error.strerror})") from None
    with stream:
        try:
            for number, line in enumerate(stream, 1):
                if number == 1 and not line.startswith("*SPEF"):
                    raise InputError(path, "line 1: not a SPEF file (no *SPEF header)")
                if line.startswith("*NAME_MAP"):
                    section = "map"
                    continue
                if line.startswith("*D_NET"):
                    section = "net"
                    fields = line.split()
                    if len(fields) != 3:
                        raise InputError(path, f"line {number}: cannot parse {line.strip()!r}")
                    nets.add(names.get(fields[1], fields[1]))
                    continue
                if section == "map":
                    if not line.strip():
                        continue
                    if not line.startswith("*") or line[1:2].isalpha():
                        section = None
                        continue
                    fields = line.split()
                    if len(fields) != 2:
                        raise InputError(path, f"line {number}: cannot parse name map entry {line.strip()!r}")
                    names[fields[0]] = fields[1]
        except UnicodeDecodeError:
            raise InputError(path, "is not a text file") from None
    if not nets:
        raise InputError(path, "holds no *D_NET")
    return nets


def instance_power(path):
    """Power of each instance in watts, from a table in the judge's power/instances.tsv layout."""
    try:
        with open(path, encoding="utf-8") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise InputError(path, f"cannot be read ({error.strerror})") from None
    except UnicodeDecodeError:
        raise InputError(path, "is not a text file") from None
    if not lines:
        raise InputError(path, "is empty")

    header = lines[0].split("\t")
    for column in ("instance", "total_w"):
        if column not in header:
            raise InputError(path, f"line 1: the header has no {column} column")
    name_at, power_at = header.index("instance"), header.index("total_w")

    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(path, f"line {number}: {len(fields)} fields, the header has {len(header)}")
        name = fields[name_at]
        try:
            watts = float(fields[power_at])
        except ValueError:
            raise InputError(path, f"line {number}: power {fields[power_at]!r} of {name} is not a number") from None
        # The timer gives some antenna and tie cells a power of a few
        # picowatts below zero. The judge counts those as zero, and so do we.
        if not math.isfinite(watts) or watts < -1e-9:
            raise InputError(path, f"line {number}: power {fields[power_at]} of {name} is not a power")
        watts = max(watts, 0.0)
        if name in power:
            raise InputError(path, f"line {number}: instance {name} is listed twice")
        power[name] = watts
    if not power:
        raise InputError(path, "lists no instance")
    return power


def _check_layers(config, tech):
    for layer in config.policy.layers:
        found = tech.layers.get(layer.name)
        if found is None or found.kind != "routing":
            raise InputError(config.block.tech_lef, f"has no routing layer {layer.name} "
                                                    f"(named by policy.layer in {config.path})")
        if str(found.direction).lower() != layer.direction:
            raise InputError(config.path, f"policy.layer {layer.name} is {layer.direction}, but the "
                                          f"technology LEF makes it {str(found.direction).lower()}")


def _check_outline(config, plan, dump):
    x1, y1, x2, y2 = padplan.outline(plan, config.ring)
    width, height = x2 - x1, y2 - y1
    die = dump.die
    die_width, die_height = (die[2] - die[0]) / dump.dbu, (die[3] - die[1]) / dump.dbu
    if abs(width - die_width) > GRID_UM + 1e-9 or abs(height - die_height) > GRID_UM + 1e-9:
        raise InputError(plan.path, f"gives a block outline of {width:g} x {height:g} um, but the die of "
                                    f"{os.path.basename(config.block.odb)} is {die_width:g} x {die_height:g} um")


def _check_budgets(config, dump):
    used = set()
    for inst in dump.insts.values():
        if inst.kind not in ("core", "block"):
            continue
        for net in config.block.supply:
            budget = config.budget_for(inst.master, net)
            if budget is None:
                raise InputError(config.path, f"no policy.budget covers instance {inst.name} "
                                              f"({inst.master}) on {net}")
            used.add(id(budget))
    for index, budget in enumerate(config.policy.budgets):
        if id(budget) not in used:
            raise InputError(config.path, f"policy.budget[{index}] (class {budget.class_}) "
                                          f"is the first match of no instance in the database")


DERATE = 0.05


def _check_derates(path):
    # The floors are only as good as the views, and sign-off times with a 5% derate.
    found = {}
    for number, line in enumerate(open(path, encoding="utf-8").read().splitlines(), 1):
        words = line.split("#")[0].split()
        if words[:1] != ["set_timing_derate"]:
            continue
        factor = [word for word in words[1:] if not word.startswith("-")]
        try:
            value = float(factor[0])
        except (IndexError, ValueError):
            raise InputError(path, f"line {number}: set_timing_derate without a plain factor") from None
        for side in ("-early", "-late"):
            if side in words:
                found[side] = value
    if found.get("-early", 1.0) > 1 - DERATE + 1e-9 or found.get("-late", 1.0) < 1 + DERATE - 1e-9:
        raise InputError(path, f"sets no {100 * DERATE:g}% timing derate, early and late")


def run(config, keep=None):
    """Check every input; returns lines of a short summary. With keep, the
    grid dump that the check made is moved into that folder once every
    check has passed, so a pass need not dump the database twice."""
    plan = padplan.read(config.pads.plan)
    spans = padplan.feed_spans(plan, config.ring, config.pads.domain,
                               power=config.power_net, ground=config.ground_net)

    for path in [config.block.tech_lef, config.block.rcx_rules, *config.block.lefs]:
        _readable(path)
    for corner in config.corners.values():
        for path in corner.liberty:
            _readable(path)
    for mode in config.modes:
        _readable(mode.sdc)

    tech = lef.read_tech(config.block.tech_lef)
    _check_layers(config, tech)
    for mode in config.modes:
        _check_derates(mode.sdc)

    with tempfile.TemporaryDirectory(prefix="pardalote-check-") as work:
        dump_module.write(config, work)
        dump = dump_module.read(work)
        summary = _check_dump(config, plan, spans, dump)
        tracks.check_policy(tech, dump, config)
        if keep is not None:
            keep = Path(keep)
            keep.mkdir(parents=True, exist_ok=True)
            for name in (*dump_module.FILES, "dump.log"):
                shutil.move(os.path.join(work, name), keep / name)
    return summary


def _check_dump(config, plan, spans, dump):
    if dump.fill_count > 0:
        raise InputError(config.block.odb, f"holds {dump.fill_count} metal fill shapes; "
                                           "give the routed database before fill")
    for net, kind in ((config.power_net, "POWER"), (config.ground_net, "GROUND")):
        info = dump.nets.get(net)
        if info is None or info.sigtype != kind:
            raise InputError(config.path, f"block.supply names {net}, which is not a {kind.lower()} net "
                                          f"of {os.path.basename(config.block.odb)}")
    _check_outline(config, plan, dump)
    found = feeds.points(config, dump)
    for net in config.block.supply:
        if not found.get(net):
            raise InputError(plan.path, f"no feed span of {net} meets the core ring")

    all_nets = {timer_name(name) for name in dump.all_nets}
    for corner in config.corners.values():
        missing = sorted(timer_name(name) for name in spef_nets(corner.spef) if timer_name(name) not in all_nets)
        if missing:
            listed = ", ".join(missing[:3]) + (" and others" if len(missing) > 3 else "")
            raise InputError(corner.spef, f"{len(missing)} of its nets are not in the database ({listed})")

    power = instance_power(config.power.instances)
    instances = {timer_name(name) for name in dump.insts}
    for number, name in enumerate(power, 2):
        if timer_name(name) not in instances:
            raise InputError(config.power.instances, f"line {number}: instance {name} is not in the database")
    _check_budgets(config, dump)

    width, height = padplan.die_size(plan, config.ring)
    summary = [f"pad plan: die {width:g} x {height:g} um, "
               f"{len(spans)} feed spans in domain {config.pads.domain}"]
    summary += [f"{net}: {len(found[net])} feed points" for net in sorted(found)]
    summary.append(f"power: {len(power)} instances, {sum(power.values()) * 1e3:.4g} mW")
    return summary


def main(args):
    config = config_module.load(args.config)
    for line in run(config):
        print(f"pardalote check: {line}")
    print(f"pardalote check: {config.path}: inputs are consistent")
    return 0
