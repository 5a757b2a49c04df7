"""Each supply segment's and via's current, from the judge's ir current files, against the LEF's limit."""

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent


def fail(message):
    print(f"current: FAIL: {message}")
    sys.exit(1)


def read_limits(lef):
    # DCCURRENTDENSITY AVERAGE in mA per um of width, or mA per cut
    limits, widths, layer = {}, {}, None
    for line in Path(lef).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and len(words) == 3 and words[2] == ";":
            widths.setdefault(layer, float(words[1]))
        elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    if not limits:
        fail(f"{lef} has no DCCURRENTDENSITY")
    return limits, widths


class Buckets:
    """Rectangles binned on a square grid, for point and near queries."""

    def __init__(self, size):
        self.size = size
        self.bins = defaultdict(list)

    def add(self, rect, item):
        for bx in range(rect[0] // self.size, rect[2] // self.size + 1):
            for by in range(rect[1] // self.size, rect[3] // self.size + 1):
                self.bins[(bx, by)].append((rect, item))

    def near(self, point, reach=0):
        return self.over((point[0], point[1], point[0], point[1]), reach)

    def over(self, box, reach=0):
        found = {}
        for bx in range((box[0] - reach) // self.size, (box[2] + reach) // self.size + 1):
            for by in range((box[1] - reach) // self.size, (box[3] + reach) // self.size + 1):
                for rect, item in self.bins.get((bx, by), ()):
                    found[rect] = item
        return found.items()


def read_shapes(odb):
    with tempfile.TemporaryDirectory(prefix="current-") as scratch:
        out = Path(scratch) / "shapes.tsv"
        env = dict(os.environ, ODB=str(odb), OUT=str(out))
        result = subprocess.run(["openroad", "-no_init", "-exit", str(HERE / "pg_shapes.tcl")],
                                env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode or not out.exists():
            fail(f"the shape query on {odb} failed:\n{result.stdout[-2000:]}")
        rows = [line.split("\t") for line in out.read_text().splitlines()]
    dbu = int(rows[0][1])
    wires = defaultdict(lambda: Buckets(20 * dbu))
    vias = defaultdict(lambda: Buckets(20 * dbu))
    for row in rows[1:]:
        rect = tuple(int(value) for value in row[3:7])
        if row[0] == "W":
            wires[(row[1], row[2])].add(rect, None)
        else:
            vias[(row[1], row[2])].add(rect, int(row[7]))
    return dbu, wires, vias


NEAR_UM = 5.0
# A pin landing lies on a cell's supply pin, at most half a row (1.89 um) from its rail
LANDING_UM = 2.0


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return max(dx, dy)


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def width(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def along(span, rect):
    if rect[2] - rect[0] >= rect[3] - rect[1]:
        return rect[0] <= span[0] and span[2] <= rect[2]
    return rect[1] <= span[1] and span[3] <= rect[3]


def _joined_width(shapes, pads, a, b):
    """The narrowest wire on a chain of touching wires and pads from a wire
    that holds a to one that holds b, or None."""
    pieces = [(rect, True) for rect in shapes] + [(rect, False) for rect in pads]
    best = {index: width(rect) for index, (rect, wire) in enumerate(pieces) if wire and inside(a, rect)}
    queue = list(best)
    while queue:
        index = queue.pop()
        for other, (rect, wire) in enumerate(pieces):
            if gap(pieces[index][0], rect) > 0:
                continue
            value = min(best[index], width(rect)) if wire else best[index]
            if value > best.get(other, 0):
                best[other] = value
                queue.append(other)
    found = [value for index, value in best.items() if pieces[index][1] and inside(b, pieces[index][0])]
    return max(found) if found else None


def segment_width(wires, vias, a, b, dbu, min_width):
    """Width of the supply metal that carries a segment from a to b on one layer, or None."""
    span = (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
    middle = ((a[0] + b[0]) // 2, (a[1] + b[1]) // 2)
    reach = round(LANDING_UM * dbu)
    # Every wire along the segment, since a long one can run through pieces
    # that lie near neither its ends nor its middle
    shapes = list({rect for rect, _ in wires.over(span, reach)})

    holding = [width(rect) for rect in shapes if inside(a, rect) and inside(b, rect)]
    if holding:
        return max(holding)

    # Wires of the net that touch, directly or through a via's pad, are one
    # piece of metal (pieces of a wide strap meet over the strap that crosses
    # them), so a segment from one into another is held to the narrowest
    pads = list({rect for cut in vias for rect, _ in cut.over(span, reach)})
    joined = _joined_width(shapes, pads, a, b)
    if joined:
        return joined

    # The solver cuts each rail and the cells' supply pins on it into strips
    # and joins the middles of their shared edges in a zigzag, so many rail
    # segments end off the rail. Such a segment is still a piece of the rail
    # between two pin landings, and is held to the width of that rail.
    rails = sorted((gap(span, rect), -width(rect)) for rect in shapes if along(span, rect))
    if rails and rails[0][0] <= reach:
        return -rails[0][1]

    # The shape list lacks a via's own metal, so a segment inside a via gets
    # the layer's minimum width.
    if any(inside(a, rect) and inside(b, rect) for cut in vias for rect, _ in cut.near(middle)):
        return min_width
    return None


def read_segment(path, row, dbu):
    try:
        if len(row) != 7:
            raise ValueError
        a = (round(float(row[1]) * dbu), round(float(row[2]) * dbu))
        b = (round(float(row[4]) * dbu), round(float(row[5]) * dbu))
        return row[0], a, row[3], b, abs(float(row[6]))
    except ValueError:
        fail(f"{path}: unparsed line {','.join(row)!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("judged", help="the judge's output folder (holds ir/ and layout/)")
    parser.add_argument("--lef", required=True, help="the technology LEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    judged = Path(args.judged)
    limits, min_widths = read_limits(args.lef)
    cut_of, cuts_beside = {}, defaultdict(list)
    order = [name for name in re.findall(r"^LAYER (\S+)\s*$", Path(args.lef).read_text(), re.M)]
    for index, name in enumerate(order[1:-1], 1):
        if name.startswith(("Via", "TopVia")):
            cut_of[(order[index - 1], order[index + 1])] = name
            cuts_beside[order[index - 1]].append(name)
            cuts_beside[order[index + 1]].append(name)
    odb = judged / "layout" / "final.odb"
    if not odb.exists():
        fail(f"{odb} is missing")
    dbu, wires, vias = read_shapes(odb)
    reach = round(NEAR_UM * dbu)

    over, total = [], 0
    for net in args.nets:
        path = judged / "ir" / f"{net}.current.csv"
        if not path.exists():
            fail(f"{path} is missing")
        worst = (0.0, "")
        before = total
        with open(path) as stream:
            for row in csv.reader(stream):
                if not row or row[0].startswith("Node0"):
                    continue
                layer_a, a, layer_b, b, amps = read_segment(path, row, dbu)
                total += 1
                if layer_a == layer_b:
                    if layer_a not in limits:
                        fail(f"{path}: {layer_a} has no current limit in {args.lef}")
                    beside = [vias[(net, cut)] for cut in cuts_beside[layer_a]]
                    width = segment_width(wires[(net, layer_a)], beside, a, b, dbu,
                                          round(min_widths[layer_a] * dbu))
                    place = f"{layer_a} ({a[0] / dbu:g}, {a[1] / dbu:g})-({b[0] / dbu:g}, {b[1] / dbu:g})"
                    if width is None:
                        fail(f"{path}: no {layer_a} shape of {net} holds the segment {place}")
                    limit = limits[layer_a] * 1e-3 * width / dbu
                else:
                    cut = cut_of.get((layer_a, layer_b)) or cut_of.get((layer_b, layer_a))
                    # The solver's via nodes sit near, not always on, the via.
                    span = (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                    near = sorted((gap(span, rect), cuts) for point in (a, b)
                                  for rect, cuts in vias[(net, cut)].near(point, reach))
                    if cut is None or not near or near[0][0] > reach:
                        fail(f"{path}: no {cut or 'via'} of {net} at the segment {row[:6]}")
                    cuts = near[0][1]
                    limit = limits[cut] * 1e-3 * cuts
                    place = f"{cut} ({a[0] / dbu:g}, {a[1] / dbu:g}) {cuts} cuts"
                worst = max(worst, (amps / limit, place))
                if amps > limit:
                    over.append((net, place, amps * 1e3, limit * 1e3))
        # An interrupted solve leaves an empty file, which must not pass as a clean net
        if total == before:
            fail(f"{path} holds no segment")
        print(f"{net}: worst {100 * worst[0]:.0f}% of its limit at {worst[1]}")

    if not total:
        fail("the current files hold no segment")
    for net, place, amps, limit in over[:50]:
        print(f"over {net} {place} {amps:.3f} mA > {limit:.3f} mA")
    if over:
        fail(f"{len(over)} segments or vias over their limit")
    print("current: PASS")


if __name__ == "__main__":
    main()
