import shutil

import numpy as np
import pytest

from conftest import CASES, ConfigFolder
from pardalote import config as config_module
from pardalote import dump as dump_module
from pardalote import grid as grid_module
from pardalote import hotspots
from pardalote import lef
from pardalote import solve as solve_module
from pardalote.errors import InputError
from pardalote.shapes import Candidate, Via, Wire
from pardalote.tracks import TrackMaps
from test_selection import AdmittingGuard, OfferedTracks

LANES = CASES / "lanes"
UM = 1000


# The lanes dump
# A 400 um die with a 320 um core. The VDD ring lies 5 to 15 um in from the
# die edge and the VSS ring 20 to 30 um, each with TopMetal1 on the left and
# right and TopMetal2 at the bottom and top. Stock 2.2 um straps: VDD
# TopMetal1 at x = 100 and 251.2 um, VSS TopMetal1 at x = 175.6 and 326.8 um,
# VDD TopMetal2 at y = 97.8 um and VSS TopMetal2 at y = 135.6 um, with
# TopVia2 arrays at every crossing of a net. A VDD Metal1 rail runs at
# y = 350 um. Short TopMetal2 signal wires (2 um by 10 um at x = 300 um) sit
# every 8 um from y = 36 to 92 um and from 142 to 366 um, so no track there is
# free over the whole span.
#
# TopMetal2 tracks are at y = 2 + 4k um. A 2.2 um strap keeps 2 um, so its
# centre must be 3.1 um clear of other metal. Between the stock straps
# (37.8 um apart) that leaves tracks 102 to 130 um, a band from 100.9 to
# 131.1 um (30.2 um). One strap wider than 5 um needs 5 um (TM2.bR), 3 um more
# than the band keeps at each edge, so it is 24.2 um wide, 5 um above the
# VDD strap.

SPAN = {"VDD": (5 * UM, 395 * UM), "VSS": (20 * UM, 380 * UM)}
DIE = (0, 0, 400 * UM, 400 * UM)
BAND = (100900, 131100)
TOP2 = 'name = "TopMetal2"\ndirection = "horizontal"\nwidth_um = 2.2\n'
TOP1 = 'name = "TopMetal1"\ndirection = "vertical"\nwidth_um = 2.2\n'


@pytest.fixture(scope="module")
def tech(tech_lef):
    return lef.read_tech(str(tech_lef))


@pytest.fixture(scope="module")
def dump():
    return dump_module.read(str(LANES))


def config_for(tmp_path, top2="30.0", top1=None):
    tmp_path.mkdir(parents=True, exist_ok=True)
    folder = ConfigFolder(tmp_path, "square.pads")
    if top2 is not None:
        folder.replace(TOP2, TOP2 + f"max_width_um = {top2}\n")
    if top1 is not None:
        folder.replace(TOP1, TOP1 + f"max_width_um = {top1}\n")
    return folder.path


def maps_for(tmp_path, tech, dump, top2="30.0", top1=None):
    return TrackMaps(tech, dump, config_module.load(config_for(tmp_path, top2, top1)), set())


def variant(tmp_path, name, drop=None, shapes=(), insts=()):
    """A copy of the lanes dump with shape rows left out or added."""
    folder = tmp_path / name
    shutil.copytree(LANES, folder)
    rows = (folder / "shapes.tsv").read_text().splitlines(keepends=True)
    if drop is not None:
        rows = [row for row in rows if not drop(row.rstrip("\n").split("\t"))]
    rows += [row + "\n" for row in shapes]
    (folder / "shapes.tsv").write_text("".join(rows))
    nets = {row.split("\t")[1] for row in rows if row.startswith("S")}
    (folder / "nets.txt").write_text("\n".join(["VDD", "VSS", *sorted(nets)]) + "\n")
    (folder / "insts.tsv").write_text("".join(row + "\n" for row in insts))
    return dump_module.read(str(folder))


def blockers_between(low_um, high_um):
    """Drops the signal wires centred from low_um to high_um."""
    def drop(fields):
        centre = (int(fields[4]) + int(fields[6])) // 2
        return fields[0] == "S" and low_um * UM <= centre <= high_um * UM
    return drop


def signal(name, y_um):
    y = int(y_um * UM)
    return f"S\t{name}\tTopMetal2\t300000\t{y - 1000}\t310000\t{y + 1000}"


def lanes_of(maps, net="VDD", max_width=30 * UM):
    return maps.lanes(net, "TopMetal2", SPAN[net], max_width)


def wire_of(candidate):
    wires = [shape for shape in candidate.shapes if isinstance(shape, Wire)]
    assert len(wires) == 1, candidate
    return wires[0]


def whole(candidates, net="VDD"):
    found = [candidate for candidate in candidates if tuple(candidate.lane[2:]) == SPAN[net]]
    return sorted(found, key=lambda candidate: candidate.lane[1])


def gap(a, b):
    """Edge distance of two rectangles; 0 or less when they touch or overlap."""
    dx = max(b[0] - a[2], a[0] - b[2])
    dy = max(b[1] - a[3], a[1] - b[3])
    if dx > 0 and dy > 0:
        return (dx * dx + dy * dy) ** 0.5
    return max(dx, dy)


def top2_metal(dump):
    """Every rectangle of TopMetal2 in the dump: supply wires, via pads,
    signal wires and obstructions."""
    rects = [wire.rect for wire in dump.pg_wires if wire.layer == "TopMetal2"]
    for via, (bottom, top) in zip(dump.pg_vias, dump.pg_via_rects):
        if via.top == "TopMetal2":
            rects.append(tuple(top))
        if via.bottom == "TopMetal2":
            rects.append(tuple(bottom))
    rects += [tuple(int(value) for value in rect) for rect in dump.shapes.get("TopMetal2", [])]
    return rects


def union_area(rects, window):
    """Exact area (DBU²) of the union of rects inside window."""
    clipped = []
    for rect in rects:
        box = (max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))
        if box[2] > box[0] and box[3] > box[1]:
            clipped.append(box)
    if not clipped:
        return 0.0
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    ys = sorted({value for box in clipped for value in (box[1], box[3])})
    covered = np.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for box in clipped:
        covered[xs.index(box[0]):xs.index(box[2]), ys.index(box[1]):ys.index(box[3])] = True
    cells = np.outer(np.diff(np.array(xs, dtype=float)), np.diff(np.array(ys, dtype=float)))
    return float(cells[covered].sum())


def windows():
    """The 200 um windows of the LEF, stepped by 100 um, and the whole die."""
    found = [(x, y, x + 200 * UM, y + 200 * UM) for x in range(0, 201 * UM, 100 * UM)
             for y in range(0, 201 * UM, 100 * UM)]
    return found + [DIE]


def share(rects, window):
    return union_area(rects, window) / ((window[2] - window[0]) * (window[3] - window[1]))


# Wide straps
# Free tracks, candidates and replay, section "Wide straps".

@pytest.mark.parametrize("net", ["VDD", "VSS"])
def test_band_between_stock_straps(tmp_path, tech, dump, net):
    maps = maps_for(tmp_path, tech, dump)
    lanes = whole(lanes_of(maps, net), net)
    assert len(lanes) == 1, [candidate.lane for candidate in lanes]
    wire = wire_of(lanes[0])
    assert wire.layer == "TopMetal2" and wire.net == net
    assert (wire.x1, wire.x2) == SPAN[net]
    assert BAND[0] <= wire.y1 and wire.y2 <= BAND[1]
    assert wire.width == 24200

    vdd_strap = (5 * UM, 96700, 395 * UM, 98900)
    vss_strap = (20 * UM, 134500, 380 * UM, 136700)
    assert gap(wire.rect, vdd_strap) >= 5000
    assert gap(wire.rect, vss_strap) >= 5000
    assert maps.check(lanes) == []


# Narrow bands
# More signal wires at x = 300 um leave one, two or three tracks of the band
# free (102, 106 and 110 um), 2.2, 6.2 and 10.2 um of band. A strap of 5 um
# or less needs only the 2 um that the band already keeps, so the widest
# strap is 2.2, 5.0 and 5.0 um.

@pytest.mark.parametrize("tracks, extra, widest", [
    (1, [110, 118, 126], 2200),
    (2, [114, 122, 130], 5000),
    (3, [118, 126], 5000),
])
def test_narrow_band(tmp_path, tech, tracks, extra, widest):
    narrow = variant(tmp_path, "narrow", shapes=[signal(f"q{centre}", centre) for centre in extra])
    maps = maps_for(tmp_path, tech, narrow)
    lanes = whole(lanes_of(maps))
    assert len(lanes) == 1, f"{tracks} free tracks gave {[c.lane for c in lanes]}"
    wire = wire_of(lanes[0])
    assert wire.width == widest

    gaps = [gap(wire.rect, rect) for rect in top2_metal(narrow)]
    assert min(gaps) >= 2000
    assert min(gaps) < 5000
    assert maps.fits(lanes[0])


# Width limit and split
# With the signal wires from 142 to 206 um taken out, tracks 142 to 206 um are
# free: a band from 140.9 to 207.1 um (66.2 um). Less 3 um at each edge, 60.2
# um is left for n straps with 5 um between them:
#   max 30 um: two of 27.6 um (one would be 60.2)
#   max 10 um: five of 8.04 um (four would be 11.3)
# With the wires from 142 to 182 um taken out, the band is 140.9 to 183.1 um
# (42.2 um). One strap would be 36.2 um, over the 30 um of the slit rule even
# when the caller allows 40 um, so it takes two of 15.6 um.

@pytest.mark.parametrize("opened, max_width, count", [
    (206, 30 * UM, 2),
    (206, 10 * UM, 5),
    (182, 40 * UM, 2),
])
def test_wide_band_split(tmp_path, tech, opened, max_width, count):
    split = variant(tmp_path, "split", drop=blockers_between(142, opened))
    maps = maps_for(tmp_path, tech, split)
    lanes = whole(lanes_of(maps, max_width=max_width))
    for candidate in lanes:
        assert wire_of(candidate).width <= min(max_width, 30 * UM), candidate.lane

    band = (140900, opened * UM + 1100)
    inside = [wire_of(c) for c in lanes if band[0] <= wire_of(c).y1 and wire_of(c).y2 <= band[1]]
    assert len(inside) == count, [wire.rect for wire in inside]
    room = band[1] - band[0] - 6000 - 5000 * (count - 1)
    for wire in inside:
        assert wire.width >= room // count - 10
    for lower, upper in zip(inside, inside[1:]):
        assert upper.y1 - lower.y2 >= 5000
    for wire in inside:
        for rect in top2_metal(split):
            assert gap(wire.rect, rect) >= 5000, (wire.rect, rect)
    assert all(maps.fits(candidate) for candidate in lanes)


# Density
# Without the signal wires every track between the rings and the stock
# straps is free. Filled at full width the bands would take the windows above
# the VSS strap well over 70%.

@pytest.mark.parametrize("net", ["VDD", "VSS"])
def test_density_windows(tmp_path, tech, net):
    full = variant(tmp_path, "full", drop=lambda fields: fields[0] == "S")
    maps = maps_for(tmp_path, tech, full)
    lanes = whole(lanes_of(maps, net), net)
    assert len(lanes) >= 5
    rects = [wire_of(candidate).rect for candidate in lanes]
    assert all(2200 <= wire_of(candidate).width <= 30 * UM for candidate in lanes)

    # The maps count the stock metal on a 0.2 um raster, which may shift an
    # edge by 0.1 um, so a window may come out a little over our exact count.
    metal = top2_metal(full)
    for window in windows():
        assert share(metal + rects, window) <= 0.70 + 1e-3, window

    middle = next(candidate for candidate in lanes if candidate.lane[1] == 116000)
    assert wire_of(middle).width < 24200


# A TopMetal2 obstruction from x = X to 300 um and y = 142 to 300 um (5 um
# above the VSS strap) nearly fills the window from 100 to 300 um in both
# directions. With the VSS strap (440 um² there) the window holds
#   X = 128 um: 27,176 + 440 um², leaving 384 um², 1.92 um over 200 um
#   X = 132 um: 26,544 + 440 um², leaving 1,016 um², 5.08 um over 200 um
# so the lane of the band is dropped in the first and narrowed in the second.

@pytest.mark.parametrize("left, kept", [(128, False), (132, True)])
def test_density_narrows_or_drops(tmp_path, tech, left, kept):
    block = variant(tmp_path, "dense", shapes=[f"O\tm2\tTopMetal2\t{left * UM}\t142000\t300000\t300000"],
                    insts=[f"I\tm2\tmacro_tm2\tblock\t{left * UM}\t142000\t300000\t300000\tR0\tFIRM"])
    window = (100 * UM, 100 * UM, 300 * UM, 300 * UM)
    assert share(top2_metal(block), window) == pytest.approx((27616 if left == 128 else 26984) / 40000)

    maps = maps_for(tmp_path, tech, block)
    lanes = whole(lanes_of(maps))
    if not kept:
        assert lanes == [], [wire_of(candidate).rect for candidate in lanes]
        return
    assert len(lanes) == 1
    wire = wire_of(lanes[0])
    assert 2200 <= wire.width < 24200
    assert share(top2_metal(block) + [wire.rect], window) <= 0.70 + 1e-3


# Pieces
# Each whole lane also comes cut between the net's TopMetal1 crossings: for
# VDD the ring at 5 to 15 um, the straps at 100 and 251.2 um and the ring at
# 385 to 395 um. The example on the Data formats page widens TopMetal2 alone,
# and the second case widens TopMetal1 as well.

def crossings(dump, net, wire):
    found = [w for w in dump.pg_wires if w.net == net and w.layer == "TopMetal1"
             and w.y1 <= wire.y1 and w.y2 >= wire.y2]
    return sorted((w.x1, w.x2) for w in found)


@pytest.mark.parametrize("top1", [None, "10.0"])
@pytest.mark.parametrize("net", ["VDD", "VSS"])
def test_lane_pieces(tmp_path, tech, dump, net, top1):
    maps = maps_for(tmp_path, tech, dump, top1=top1)
    found = lanes_of(maps, net)
    lanes = whole(found, net)
    assert lanes
    for lane in lanes:
        layer, centre, start, end = lane.lane
        wire = wire_of(lane)
        assert layer == "TopMetal2"
        assert (wire.y1 + wire.y2) // 2 == centre
        assert (start, end) == (wire.x1, wire.x2) == SPAN[net]
        cuts = crossings(dump, net, wire)
        assert len(cuts) == 4

        # A TopVia2 array at every crossing
        vias = [shape for shape in lane.shapes if isinstance(shape, Via) and shape.cut_layer == "TopVia2"]
        for low, high in cuts:
            assert any(low <= via.x <= high for via in vias), (low, high)

        pieces = [candidate for candidate in found if candidate.lane[:2] == (layer, centre)
                  and tuple(candidate.lane[2:]) != SPAN[net]]
        spans = sorted(tuple(candidate.lane[2:]) for candidate in pieces)
        assert spans == [(first[0], second[1]) for first, second in zip(cuts, cuts[1:])]
        for piece in pieces:
            piece_wire = wire_of(piece)
            assert piece_wire.rect == (piece.lane[2], wire.y1, piece.lane[3], wire.y2)
            piece_vias = [shape for shape in piece.shapes if isinstance(shape, Via)]
            assert any(via.x <= piece.lane[2] + 10 * UM for via in piece_vias)
            assert any(via.x >= piece.lane[3] - 10 * UM for via in piece_vias)


# Rules pass
# Free tracks, candidates and replay, sections "Rules pass" and "Density".

def faults_of(maps, shapes, net="VDD", layer="TopMetal2"):
    candidate = Candidate(900, net, "strap", layer, list(shapes))
    return candidate, [fault for _, fault in maps.check([candidate])]


# A VDD TopMetal2 wire below the VSS strap (134.5 to 136.7 um), from x = 200
# um. TM2.bR asks for 5 um only when the wire is wider than 5 um and runs
# beside the strap for more than 50 um.

@pytest.mark.parametrize("width, space, run, refused", [
    (6.0, 3.0, 60, True),
    (6.0, 5.0, 60, False),
    (5.0, 3.0, 60, False),
    (6.0, 3.0, 50, False),
    (6.0, 2.0, 40, False),
    (2.2, 1.9, 40, True),
])
def test_wide_spacing(tmp_path, tech, dump, width, space, run, refused):
    maps = maps_for(tmp_path, tech, dump)
    top = 134500 - int(space * UM)
    wire = Wire("VDD", "TopMetal2", 200 * UM, top - int(width * UM), (200 + run) * UM, top)
    candidate, faults = faults_of(maps, [wire])
    spacing = [fault for fault in faults if "spacing" in fault]
    if refused:
        assert spacing, faults
        assert not maps.fits(candidate)
    else:
        assert spacing == [], faults
        assert maps.fits(candidate)


@pytest.mark.parametrize("width, refused", [(30000, False), (30010, True), (31000, True)])
def test_slit_width(tmp_path, tech, dump, width, refused):
    maps = maps_for(tmp_path, tech, dump)
    wire = Wire("VDD", "TopMetal2", 150 * UM, 150 * UM, 250 * UM, 150 * UM + width)
    candidate, faults = faults_of(maps, [wire])
    assert maps.fits(candidate) is not refused
    if refused:
        assert any("width" in fault for fault in faults), faults


# A plate of VDD TopMetal2 wires 30 um wide and 5 um apart from x = 5 to
# 195 um, between y = 200 um and the VSS ring at 370 um. The window from
# (0, 200) to (200, 400) um already holds 3,750 um² of the rings. Five wires
# (145 um of width) add 27,550 um², 78% in all; four (115 um) add 21,850 um²,
# 64%. The whole die stays under 30%.

PLATE = [(200, 230), (235, 265), (270, 300), (305, 335), (340, 365)]


@pytest.mark.parametrize("rows, refused", [(PLATE, True), (PLATE[:3] + PLATE[4:], False)])
def test_window_density(tmp_path, tech, dump, rows, refused):
    maps = maps_for(tmp_path, tech, dump)
    wires = [Wire("VDD", "TopMetal2", 5 * UM, low * UM, 195 * UM, high * UM) for low, high in rows]
    assert share(top2_metal(dump) + [wire.rect for wire in wires], DIE) < 0.30
    candidate, faults = faults_of(maps, wires)
    density = [fault for fault in faults if "density" in fault]
    if refused:
        assert any("TopMetal2" in fault for fault in density), faults
        assert not maps.fits(candidate)
    else:
        assert density == [], faults
        assert maps.fits(candidate)


# A stack from the VDD TopMetal1 strap at x = 100 um to the rail at 350 um,
# found on the plain dump, then checked beside an SRAM whose Metal3
# obstruction covers 320 by 300 um, exactly 60% of the die (Mn.k). Its
# Metal3 pad takes the die over. With the obstruction 0.5 um lower (59.9%)
# the same stack fits.

@pytest.mark.parametrize("top_um, refused", [(340.0, True), (339.5, False)])
def test_stack_density(tmp_path, tech, dump, top_um, refused):
    plain = maps_for(tmp_path / "plain", tech, dump)
    stack = plain.stacks("VDD", 100 * UM, 350 * UM, "TopMetal1")
    assert stack is not None
    assert plain.check([stack]) == []

    top = int(top_um * UM)
    sram = variant(tmp_path, "sram", shapes=[f"O\tm1\tMetal3\t40000\t40000\t360000\t{top}"],
                   insts=[f"I\tm1\tRM_IHPSG13_1P_1024x64_c2_bm_bist\tblock\t40000\t40000\t360000\t{top}\tR0\tFIRM"])
    maps = maps_for(tmp_path, tech, sram)
    faults = [fault for _, fault in maps.check([stack])]
    if refused:
        assert any("Metal3" in fault and "density" in fault for fault in faults), faults
        assert not maps.fits(stack)
    else:
        assert faults == []
        assert maps.fits(stack)


# Two TopMetal2 signal wires in an empty part of the die: 100 by 50 um and
# 80 by 70 um, overlapping on 50 by 30 um. Their union is 9,100 um², 5.6875%
# of the die; counted twice the overlap would make it 6.625%.

def test_union_density(tmp_path, tech, dump):
    before = maps_for(tmp_path / "before", tech, dump).density_share("TopMetal2")
    overlap = variant(tmp_path, "overlap", shapes=["S\tn1\tTopMetal2\t150000\t200000\t250000\t250000",
                                                   "S\tn2\tTopMetal2\t200000\t220000\t280000\t290000"])
    after = maps_for(tmp_path, tech, overlap).density_share("TopMetal2")
    assert after[1] - before[1] == pytest.approx(9100 / 160000, abs=1e-9)
    assert before[1] == pytest.approx(share(top2_metal(dump), DIE), abs=2e-4)


# Configuration
# Data formats, section "Block configuration": max_width_um no less than
# width_um, on the manufacturing grid, and at most 30 um. It may be refused
# when the configuration is read or when the track maps are built.

def refusal(tmp_path, tech, dump, top2):
    path = config_for(tmp_path, top2=top2)
    try:
        TrackMaps(tech, dump, config_module.load(path), set())
    except InputError as error:
        return path, error
    return path, None


@pytest.mark.parametrize("value", ["2.0", "1.0", "30.5", "40.0", "10.003", "7.001"])
def test_max_width_refused(tmp_path, tech, dump, value):
    path, error = refusal(tmp_path, tech, dump, value)
    assert error is not None, f"max_width_um = {value} was accepted"
    assert str(error.path) == str(path)
    assert "max_width_um" in str(error)


# check refuses the same widths without building the maps
@pytest.mark.parametrize("value, refused", [("30.5", True), ("10.003", True), ("12.5", False)])
def test_check_refuses_widths(tmp_path, tech, dump, value, refused):
    from pardalote import tracks
    config = config_module.load(config_for(tmp_path, top2=value))
    if refused:
        with pytest.raises(InputError, match="max_width_um"):
            tracks.check_policy(tech, dump, config)
    else:
        tracks.check_policy(tech, dump, config)


@pytest.mark.parametrize("value", ["2.2", "12.5", "30.0"])
def test_max_width_accepted(tmp_path, tech, dump, value):
    path, error = refusal(tmp_path, tech, dump, value)
    assert error is None, str(error)
    assert config_module.load(path).policy.layers[1].max_width_um == float(value)


# Batch size
# Hot spots and selection, section "Selection", step 2: one candidate a
# batch for every 12 open tiles, at least three and up to 24.
#
# A block of upright VDD TopMetal1 straps 10 um apart, each fed at its top,
# so the tiles are 10 um across, and one cell on each strap every 10 um. The
# working target is 1 uV, so every tile with a cell is open and they form one
# hot spot. Strap 0 draws twice the current of the others and holds the
# worst node. Each other strap is offered four short TopMetal2 bypasses
# with a TopVia2 at each end. They help only the tiles of their own strap, so
# the batch never meets the gain at the worst node that would end it early.

def via2(x, y):
    return Via("VDD", "TopVia2", "TopMetal1", "TopMetal2", x, y, 900, 900, 1, 1, 0, 0, (500, 500), (500, 500))


def batch_dump(folder, straps, rows):
    width, height = straps * 10 * UM, rows * 10 * UM
    folder.mkdir()
    (folder / "block.tsv").write_text(f"dbu\t1000\ndie\t0\t0\t{width}\t{height}\ncore\t0\t0\t{width}\t{height}\n"
                                      "fill\t0\nnet\tVDD\tPOWER\t-\t-\nnet\tVSS\tGROUND\t-\t-\n")
    pg, insts = [], []
    for column in range(straps):
        x = 5 * UM + column * 10 * UM
        pg.append(f"W\tVDD\tTopMetal1\t{x - 1100}\t0\t{x + 1100}\t{height}\tSTRIPE\n")
        for row in range(rows):
            y = 5 * UM + row * 10 * UM
            name = f"u_{column}_{row}"
            insts.append(f"I\t{name}\tsg13g2_inv_1\tcore\t{x - 1100}\t{y - 1890}\t{x + 1100}\t{y + 1890}\tR0\tPLACED\n")
            insts.append(f"P\t{name}\tVDD\tTopMetal1\t{x - 1100}\t{y - 500}\t{x + 1100}\t{y + 500}\n")
    (folder / "pg.tsv").write_text("".join(pg))
    (folder / "insts.tsv").write_text("".join(insts))
    (folder / "nets.txt").write_text("VDD\nVSS\n")
    (folder / "shapes.tsv").write_text("")
    return dump_module.read(str(folder))


def batch_selector(tmp_path, tech, straps, rows):
    from pardalote.analyze import Design
    from pardalote.select import Selector

    folder = ConfigFolder(tmp_path, "square.pads")
    folder.replace("target_share = 0.70", "target_mv = 0.001")
    config = config_module.load(folder.path)
    dump = batch_dump(tmp_path / "batch", straps, rows)
    height = rows * 10 * UM
    feeds = [("TopMetal1", 5 * UM + column * 10 * UM, height - 500) for column in range(straps)]
    currents = {f"u_{column}_{row}": (2e-4 if column == 0 else 1e-4)
                for column in range(straps) for row in range(rows)}
    grids = {"VDD": grid_module.build(tech, dump, "VDD", feeds, currents)}
    solutions = {"VDD": solve_module.solve(grids["VDD"])}
    targets = hotspots.Targets(config, dump, grids, solutions)
    design = Design(config, tmp_path, tech, dump, hotspots.make_frame(dump, tech), {"VDD": feeds},
                    currents, grids, solutions, targets)

    offers = []
    for column in range(1, straps):
        x = 5 * UM + column * 10 * UM
        for low, high in ((0.05, 0.2), (0.3, 0.45), (0.55, 0.7), (0.8, 0.95)):
            y1, y2 = int(low * height), int(high * height)
            shapes = [Wire("VDD", "TopMetal2", x - 1100, y1, x + 1100, y2), via2(x, y1 + 1100), via2(x, y2 - 1100)]
            offers.append(Candidate(len(offers) + 1, "VDD", "strap", "TopMetal2", shapes))
    tracks = OfferedTracks(offers)
    guard = AdmittingGuard()
    return Selector(design, tracks, guard, log=lambda *args: None), guard


@pytest.mark.parametrize("straps, rows, low, high", [
    (2, 4, 3, 3),          # 8 tiles
    (10, 6, 5, 5),         # 60 tiles
    (30, 20, 24, 24),      # 400 tiles
])
def test_batch_grows_with_tiles(tmp_path, tech, straps, rows, low, high):
    selector, guard = batch_selector(tmp_path, tech, straps, rows)
    spots = [spot for spot in selector.hotspots if spot.kind == "drop"]
    assert len(spots) == 1
    spot = spots[0]
    assert len(spot.open_tiles) == straps * rows

    count = len(selector.step(spot))
    assert len(guard.committed) == count
    assert low <= count <= high, f"{straps * rows} open tiles took {count} candidates"


# Pads of the lane's own net
# In the sites dump (see test_tracks.py) the band between the VDD and VSS
# TopMetal2 stripes runs from 108.9 to 135.1 um and would take one 20.2 um
# lane from 111.9 to 132.1 um. The database's VDD TopVia2 pad (108.19 to
# 110.09 um) merges with the strap on the band's first track, so the band
# keeps it, but it would sit 1.81 um below the lane, under the 2 um spacing.
# The lane gives up 190 nm at that edge instead, so it is 20.01 um wide.

def test_lane_narrowed_by_own_pad(tmp_path, tech):
    sites = dump_module.read(str(CASES / "tracks" / "sites"))
    maps = maps_for(tmp_path, tech, sites)
    lanes = [candidate for candidate in maps.lanes("VDD", "TopMetal2", (20000, 180000), 30 * UM)
             if 108900 <= wire_of(candidate).y1 and wire_of(candidate).y2 <= 135100]
    assert lanes
    for candidate in lanes:
        wire = wire_of(candidate)
        assert (wire.y1, wire.y2) == (112090, 132100), candidate.lane
        assert gap(wire.rect, (80000, 108190, 81900, 110090)) >= 2000
        assert maps.fits(candidate)
    assert maps.check(lanes[:1]) == []
