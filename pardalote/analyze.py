"""pardalote analyze: both supply nets solved, hot spots and their causes."""

import shutil
import sys
import time
import traceback
from contextlib import contextmanager
from dataclasses import dataclass
from pathlib import Path

from pardalote import config as config_module
from pardalote import dump as dump_module
from pardalote import check, feeds, hotspots, lef, report
from pardalote import grid as grid_module
from pardalote import solve as solver
from pardalote.errors import InputError
from pardalote.names import timer_name


class Steps:
    def __init__(self, log=None):
        self.seconds = {}
        self.log = log

    @contextmanager
    def __call__(self, name):
        start = time.monotonic()
        try:
            yield
        finally:
            elapsed = time.monotonic() - start
            self.seconds[name] = self.seconds.get(name, 0.0) + elapsed
            if self.log:
                self.log(f"step {name}: {elapsed:.1f} s")


@dataclass
class Design:
    config: object
    work: Path
    tech: object
    dump: object
    frame: object
    feed_points: dict
    currents: dict
    grids: dict
    solutions: dict
    targets: object = None


def supply_nets(config):
    return list(config.block.supply)


def nominal_volts(config):
    return max(float(value) for value in config.block.supply.values())


def read_power(path, dump, volts):
    """Instance currents in amperes from the sign-off power table, keyed by
    the database's own spelling of each instance."""
    watts = check.instance_power(path)
    spelling = {timer_name(name): name for name in dump.insts}
    currents = {}
    for number, (name, power) in enumerate(watts.items(), 2):
        inst = spelling.get(timer_name(name))
        if inst is None:
            raise InputError(path, f"line {number}: instance {name} is not in the database")
        currents[inst] = power / volts
    return currents


def feed_points_of(points, net, dbu):
    """Feed points of one net in DBU, as the grid takes them; the feed step
    gives them in microns."""
    return [(layer, int(round(x * dbu)), int(round(y * dbu))) for layer, x, y in points[net]]


def prepare(config, work, steps, log=print, dumped=False):
    """Dump, read and solve the block. With dumped, WORK/dump already holds
    the dump of this database, as the check leaves it."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)

    with steps("dump"):
        if not dumped:
            dump_module.write(config, work / "dump")
        dump = dump_module.read(work / "dump")

    with steps("tech"):
        tech = lef.read_tech(config.block.tech_lef)

    with steps("feeds"):
        points = feeds.points(config, dump)

    with steps("power"):
        currents = read_power(config.power.instances, dump, nominal_volts(config))

    grids = {}
    solutions = {}
    feed = {}
    with steps("solve"):
        for net in supply_nets(config):
            feed[net] = feed_points_of(points, net, dump.dbu)
            grids[net] = grid_module.build(tech, dump, net, feed[net], currents)
            solutions[net] = solver.solve(grids[net])
            worst = max(solutions[net].inst_drop.values(), default=0.0)
            log(f"{net}: {len(grids[net].xy)} nodes, {len(grids[net].edge_a)} edges, "
                f"worst drop {worst * 1e3:.3f} mV")

    design = Design(config, work, tech, dump, hotspots.make_frame(dump, tech), feed, currents, grids, solutions)
    design.targets = hotspots.Targets(config, dump, grids, solutions)
    return design


def discard(out, fresh):
    """Take back what a run that stopped on bad input wrote."""
    if out is None:
        return
    if fresh:
        shutil.rmtree(out, ignore_errors=True)
    else:
        shutil.rmtree(out / "work", ignore_errors=True)


def log_line(message):
    print(message, file=sys.stderr, flush=True)


def main(args):
    from pardalote.select import Selector

    steps = Steps(log_line)
    out = None
    try:
        config = config_module.load(args.config)
        out = (Path(args.out) if getattr(args, "out", None) else Path.cwd() / f"{config.block.name}-analyze").resolve()
        fresh = not out.exists()
        design = prepare(config, out / "work", steps, log_line)
        with steps("hotspots"):
            selector = Selector(design, None, None, log_line)
        for spot in selector.hotspots:
            if spot.status == "open":
                spot.status = "left"
                spot.reason = "not worked, since analyze makes no change"
        record = report.build(selector, steps.seconds)
        report.write(out, record)
    except InputError as error:
        discard(out, fresh if out is not None else False)
        print(f"pardalote: {error}", file=sys.stderr)
        return 2
    except Exception as error:
        traceback.print_exc()
        print(f"pardalote: internal error: {error}", file=sys.stderr)
        return 1
    for spot in record["hotspots"]:
        if spot["status"] != "closed":
            log_line(f"{spot['id']}: {spot.get('drop_before_mv', spot.get('current_before_ma'))} "
                     f"cause {spot['cause']}")
    log_line(f"status {record['status']}, report in {out}")
    return 0 if record["status"] == "met" else 3
