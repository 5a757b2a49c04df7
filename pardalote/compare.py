"""Solver against OpenROAD's analyze_power_grid, on the same database and feeds."""

import argparse
import csv
import json
import math
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path
from types import SimpleNamespace

import numpy as np

from . import dump as dump_module
from . import grid as grid_module
from . import lef
from . import solve as solver
from .errors import InputError
from .names import timer_name

SCRIPT = Path(__file__).parent / "tcl" / "psm.tcl"
ROUNDS = 4


def read_sources(path, dbu):
    """Feed points from lines of net, layer, x and y in um."""
    points = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4:
            raise InputError(path, f"line {number}: expected net, layer, x and y")
        try:
            x, y = float(fields[2]), float(fields[3])
        except ValueError:
            raise InputError(path, f"line {number}: x and y must be numbers")
        points.setdefault(fields[0], []).append((fields[1], int(round(x * dbu)), int(round(y * dbu))))
    if not points:
        raise InputError(path, "no feed point")
    return points


def read_power(path):
    """Instance power in watts, from the sign-off table (header with instance and total_w)."""
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise InputError(path, "empty power table")
    header = lines[0].split("\t")
    if "instance" not in header or "total_w" not in header:
        raise InputError(path, "line 1: expected the columns instance and total_w")
    name, total = header.index("instance"), header.index("total_w")
    watts = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        try:
            watts[fields[name]] = float(fields[total])
        except (IndexError, ValueError):
            raise InputError(path, f"line {number}: unreadable row")
    return watts


def judge_squares(dump, net, points):
    """Each feed point as a square of its wire's width, clamped inside the wire."""
    squares = []
    for layer, x, y in points:
        under = [wire for wire in dump.pg_wires if wire.net == net and wire.layer == layer
                 and wire.x1 <= x <= wire.x2 and wire.y1 <= y <= wire.y2]
        if not under:
            raise InputError("feed points", f"{layer} ({x}, {y}) lies on no wire of {net}")
        left, low, right, high = under[0].rect
        size = min(right - left, high - low)
        x0 = min(max(x - size // 2, left), right - size)
        y0 = min(max(y - size // 2, low), high - size)
        squares.append((layer, (x0, y0, x0 + size, y0 + size)))
    return squares


def _inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def stretch(dump, net, squares, current_csv):
    """The judge's fix for a square that holds no solver node: reach along the wire to the nearest one."""
    dbu = dump.dbu
    nodes = {}
    with open(current_csv) as stream:
        for row in csv.reader(stream):
            if not row or row[0].startswith("Node0"):
                continue
            for layer, x, y in (row[0:3], row[3:6]):
                nodes.setdefault(layer, set()).add((round(float(x) * dbu), round(float(y) * dbu)))
    result = []
    for layer, box in squares:
        on = nodes.get(layer, set())
        if any(_inside(node, box) for node in on):
            result.append((layer, box))
            continue
        near = []
        for wire in dump.pg_wires:
            if wire.net != net or wire.layer != layer or not (wire.x1 <= box[2] and box[0] <= wire.x2
                                                               and wire.y1 <= box[3] and box[1] <= wire.y2):
                continue
            for node in on:
                if _inside(node, wire.rect):
                    near.append((math.dist(node, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)), node, wire.rect))
        if not near:
            result.append((layer, box))
            continue
        _, node, wire = min(near)
        result.append((layer, (max(wire[0], min(box[0], node[0] - 1)), max(wire[1], min(box[1], node[1] - 1)),
                               min(wire[2], max(box[2], node[0] + 1)), min(wire[3], max(box[3], node[1] + 1)))))
    return result


def run_psm(odb, net, volts, watts, squares, ohms, folder, nodes=False):
    """analyze_power_grid on one net, fed as the judge feeds it; returns the log text."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "power.tsv").write_text("".join(f"{name}\t{value!r}\n" for name, value in sorted(watts.items())))
    (folder / "sources.tsv").write_text("".join(f"{layer}\t{box[0]}\t{box[1]}\t{box[2]}\t{box[3]}\n"
                                                for layer, box in squares))
    (folder / "ohms.tsv").write_text("".join(f"{layer}\t{value!r}\n" for layer, value in ohms.items()))
    environment = dict(os.environ, PARDALOTE_ODB=str(odb), PARDALOTE_NET=net, PARDALOTE_VOLTS=repr(volts),
                       PARDALOTE_POWER=str(folder / "power.tsv"), PARDALOTE_SOURCES=str(folder / "sources.tsv"),
                       PARDALOTE_OHMS=str(folder / "ohms.tsv"), PARDALOTE_OUT=str(folder))
    if nodes:
        environment["PARDALOTE_NODES"] = "1"
    for name in ("voltage.csv", "current.csv"):
        (folder / name).unlink(missing_ok=True)
    openroad = shutil.which("openroad")
    if openroad is None:
        raise RuntimeError("openroad is not on PATH")
    result = subprocess.run([openroad, "-exit", "-no_init", "-no_splash", str(SCRIPT)], env=environment,
                            cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "psm.log").write_text(result.stdout)
    if result.returncode != 0 or not (folder / "voltage.csv").is_file():
        raise RuntimeError(f"analyze_power_grid on {net} failed; see {folder / 'psm.log'}")
    return result.stdout


def judge_run(dump, odb, net, volts, watts, points, ohms, folder, nodes=False):
    squares = judge_squares(dump, net, points)
    for _ in range(ROUNDS):
        log = run_psm(odb, net, volts, watts, squares, ohms, folder, nodes)
        used, squares = squares, stretch(dump, net, squares, folder / "current.csv")
        if squares == used:
            break
    if any(f"PSM-007{digit}]" in log for digit in "123"):
        raise RuntimeError(f"analyze_power_grid found no node under the sources of {net}")
    return log


def read_voltages(path, net_volts):
    drops = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            name = timer_name(row["Instance"])
            drop = abs(float(row["Voltage"]) - net_volts)
            drops[name] = max(drops.get(name, 0.0), drop)
    return drops


def compare_nodes(grid, solution, folder, net_volts, dbu):
    """Drops at the nodes that both networks have, from the judge's debug dump."""
    positions = {}
    for line in (folder / "psm_nodes.txt").read_text().splitlines():
        head, _, rest = line.partition(": ")
        if not rest.startswith("Node: "):
            continue
        point, _, layer = rest[len("Node: ("):].partition(") on ")
        x, y = (round(float(value) * dbu) for value in point.split(","))
        positions[int(head)] = (layer.strip(), x, y)
    voltages = {}
    for line in (folder / "psm_V.txt").read_text().splitlines():
        index, _, value = line.partition("] = ")
        voltages[int(index[2:])] = float(value)
    ours = {(grid.layer_names[layer], int(x), int(y)): node
            for node, (layer, (x, y)) in enumerate(zip(grid.layer.tolist(), grid.xy.tolist()))}
    worst = (0.0, None)
    matched = 0
    for index, key in positions.items():
        node = ours.get(key)
        if node is None or index not in voltages or np.isnan(solution.drop[node]):
            continue
        matched += 1
        difference = solution.drop[node] - abs(voltages[index] - net_volts)
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
    return dict(nodes_judge=len(positions), nodes_matched=matched, node_max_difference_mv=worst[0] * 1e3,
                node_max_difference_at=worst[1])


def read_via_currents(path, dbu):
    currents = {}
    with open(path) as stream:
        for row in csv.reader(stream):
            if not row or row[0].startswith("Node0") or row[0] == row[3]:
                continue
            key = (*sorted((row[0], row[3])), round(float(row[1]) * dbu), round(float(row[2]) * dbu))
            currents[key] = currents.get(key, 0.0) + abs(float(row[6]))
    return currents


def our_via_currents(grid, solution):
    names = grid.layer_names
    currents = {}
    a, b = grid.edge_a, grid.edge_b
    for edge in np.nonzero(grid.layer[a] != grid.layer[b])[0]:
        key = (*sorted((names[grid.layer[a[edge]]], names[grid.layer[b[edge]]])), *(int(v) for v in grid.xy[a[edge]]))
        currents[key] = currents.get(key, 0.0) + abs(float(solution.current[edge]))
    return currents


def compare_net(grid, solution, judge_drops, watts, dbu):
    # The judge's voltage file drops the escapes of instance names.
    plain = {timer_name(name): name for name in solution.inst_drop}
    judge_drops = {plain.get(name, name): value for name, value in judge_drops.items()}
    shared = sorted(set(solution.inst_drop) & set(judge_drops))
    ours = np.array([solution.inst_drop[name] for name in shared])
    theirs = np.array([judge_drops[name] for name in shared])
    difference = ours - theirs
    worst_at = int(np.argmax(np.abs(difference))) if len(shared) else 0
    loaded = [name for name in shared if watts.get(name, 0.0) > 0]
    our_worst = max((solution.inst_drop[name] for name in loaded), default=0.0)
    their_worst = max((judge_drops[name] for name in loaded), default=0.0)
    name = shared[worst_at] if shared else ""
    nodes = grid.inst_nodes[name][0] if name else []
    where = tuple(float(value) / dbu for value in grid.xy[nodes[0]]) if len(nodes) else None
    return dict(instances=len(shared), only_ours=len(set(solution.inst_drop) - set(judge_drops)),
                only_judge=len(set(judge_drops) - set(solution.inst_drop)),
                worst_ours_mv=our_worst * 1e3, worst_judge_mv=their_worst * 1e3,
                worst_relative=(our_worst - their_worst) / their_worst if their_worst else float("nan"),
                max_difference_mv=float(difference[worst_at]) * 1e3 if len(shared) else 0.0,
                max_difference_at=name, max_difference_um=where,
                mean_difference_mv=float(np.mean(difference)) * 1e3 if len(shared) else 0.0,
                over_half_mv=int(np.sum(np.abs(difference) > 0.5e-3)))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m pardalote.compare", description=__doc__)
    parser.add_argument("--config", help="block configuration (takes odb, LEFs, power and feeds from it)")
    parser.add_argument("--odb")
    parser.add_argument("--tech-lef")
    parser.add_argument("--power", help="instance power table with the columns instance and total_w")
    parser.add_argument("--sources", help="feed points: net, layer, x and y in um, a line each")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--net", action="append", help="net to compare (default: VDD and VSS)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reuse-dump", action="store_true")
    parser.add_argument("--nodes", action="store_true",
                        help="also compare node by node, from the judge's debug dump (slow on large blocks)")
    args = parser.parse_args(argv)

    work = Path(args.work).resolve()
    try:
        if args.config:
            from . import config as config_module
            from . import feeds
            config = config_module.load(args.config)
            odb, tech_lef, power_path = config.block.odb, config.block.tech_lef, config.power.instances
            block = config.block
            volts = max(config.block.supply.values())
        else:
            if not (args.odb and args.tech_lef and args.power and args.sources):
                parser.error("give --config, or --odb, --tech-lef, --power and --sources")
            odb, tech_lef, power_path = args.odb, args.tech_lef, args.power
            block = SimpleNamespace(odb=odb, lefs=[])
            volts = args.volts
        start = time.monotonic()
        if not (args.reuse_dump and (work / "dump" / "block.tsv").is_file()):
            dump_module.write(SimpleNamespace(block=block), work / "dump")
        dump = dump_module.read(work / "dump")
        dump_seconds = time.monotonic() - start
        tech = lef.read_tech(os.path.expandvars(tech_lef))
        if args.config:
            points = {net: [(layer, int(round(x * dump.dbu)), int(round(y * dump.dbu)))
                            for layer, x, y in found] for net, found in feeds.points(config, dump).items()}
        else:
            points = read_sources(args.sources, dump.dbu)
        watts = read_power(power_path)
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    ohms = {name: (layer.rpersq if layer.kind == "routing" else layer.cut_resistance)
            for name, layer in tech.layers.items()}
    currents = {name: value / volts for name, value in watts.items()}
    results = {"dump_seconds": round(dump_seconds, 2)}
    failed = False
    for net in args.net or ["VDD", "VSS"]:
        if net not in points:
            print(f"error: no feed point for {net}", file=sys.stderr)
            return 2
        start = time.monotonic()
        grid = grid_module.build(tech, dump, net, points[net], currents)
        built = time.monotonic() - start
        solution = solver.solve(grid)
        solved = time.monotonic() - start - built

        net_volts = volts if dump.nets.get(net) and dump.nets[net].sigtype == "POWER" else 0.0
        start = time.monotonic()
        judge_run(dump, Path(odb).resolve(), net, volts, watts, points[net], ohms, work / "psm" / net, args.nodes)
        judge_seconds = time.monotonic() - start
        judge_drops = read_voltages(work / "psm" / net / "voltage.csv", net_volts)

        result = compare_net(grid, solution, judge_drops, watts, dump.dbu)
        theirs = read_via_currents(work / "psm" / net / "current.csv", dump.dbu)
        ours = our_via_currents(grid, solution)
        common = sorted(set(ours) & set(theirs))
        via_difference = [abs(ours[key] - theirs[key]) for key in common]
        result.update(nodes=len(grid.xy), edges=len(grid.edge_a), fixed=len(grid.fixed),
                      build_seconds=round(built, 2), solve_seconds=round(solved, 2),
                      judge_seconds=round(judge_seconds, 1), vias_matched=len(common),
                      vias_ours=len(ours), vias_judge=len(theirs),
                      via_max_difference_ma=max(via_difference, default=0.0) * 1e3,
                      via_max_current_ma=max(theirs.values(), default=0.0) * 1e3,
                      over_limit=len(solution.over_limit))
        if args.nodes:
            result.update(compare_nodes(grid, solution, work / "psm" / net, net_volts, dump.dbu))
        results[net] = result
        agree = abs(result["worst_relative"]) <= 0.05 and abs(result["max_difference_mv"]) <= 0.5
        failed |= not agree
        print(f"{net}: worst drop {result['worst_ours_mv']:.3f} mV here, {result['worst_judge_mv']:.3f} mV "
              f"in analyze_power_grid ({100 * result['worst_relative']:+.2f}%); largest instance difference "
              f"{result['max_difference_mv']:+.3f} mV at {result['max_difference_at']} {result['max_difference_um']}; "
              f"{result['over_half_mv']} of {result['instances']} instances differ by over 0.5 mV; "
              f"{'agree' if agree else 'DISAGREE'}")
        print(f"{net}: {result['nodes']} nodes, {result['edges']} edges, build {built:.2f} s, solve {solved:.2f} s, "
              f"analyze_power_grid {judge_seconds:.1f} s; vias matched {len(common)} of {len(theirs)}, "
              f"largest via current difference {result['via_max_difference_ma']:.3f} mA "
              f"(largest via current {result['via_max_current_ma']:.3f} mA)")
        if args.nodes:
            print(f"{net}: {result['nodes_matched']} of {result['nodes_judge']} nodes at the same place, largest "
                  f"difference {result['node_max_difference_mv']:+.4f} mV at {result['node_max_difference_at']}")
    (work / "compare.json").write_text(json.dumps(results, indent=2) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
