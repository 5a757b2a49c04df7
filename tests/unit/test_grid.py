import shutil

import numpy as np
import pytest

from conftest import CASES
from pardalote import dump as dump_module
from pardalote import grid as grid_module
from pardalote import lef
from pardalote import solve as solve_module
from pardalote.errors import InputError
from pardalote.shapes import Via, Wire

DUMPS = CASES / "dumps"


@pytest.fixture(scope="module")
def tech(tech_lef):
    return lef.read_tech(str(tech_lef))


def network(tech, folder, feed, current, net="VDD"):
    dump = dump_module.read(str(folder))
    grid = grid_module.build(tech, dump, net, [feed], current)
    return grid, solve_module.solve(grid)


def over_limit(solution):
    flags = np.asarray(solution.over_limit)
    if flags.dtype == bool:
        return set(np.nonzero(flags)[0].tolist())
    return set(flags.tolist())


def edges_of(grid, match):
    shapes = [index for index, shape in enumerate(grid.shapes) if match(shape)]
    assert len(shapes) == 1, f"{len(shapes)} shapes match"
    return np.nonzero(np.asarray(grid.edge_shape) == shapes[0])[0]


def edit_rows(source, target, file, edit):
    shutil.copytree(source, target)
    path = target / file
    path.write_text("".join(edit(line) for line in path.read_text().splitlines(keepends=True)))
    return target


# Single strap
# strap: a 10,000 um by 1 um Metal1 rail, fed at its left end (x = 0), with
# one inverter whose VDD pin covers the last 0.2 um at the right end. Metal1
# is built as the judge builds it: the rail is one rectangle, with nodes at
# its centre, at the centre of the feed square (as wide as the rail, pushed
# inside it, so at x = 0.5 um) and at the pin's centre (x = 9999.9 um).
# R = 0.135 x 9999.4 / 1 = 1349.92 ohm, and at 10 uA the drop is 13.4992 mV.

STRAP_FEED = ("Metal1", 0, 50500)


def test_strap_drop(tech):
    grid, solution = network(tech, DUMPS / "strap", STRAP_FEED, {"u1": 10e-6})
    assert solution.inst_drop["u1"] == pytest.approx(13.4992e-3, rel=1e-4)
    assert np.nanmax(solution.drop) == pytest.approx(13.4992e-3, rel=1e-4)


def test_strap_drop_is_linear(tech):
    _, low = network(tech, DUMPS / "strap", STRAP_FEED, {"u1": 10e-6})
    _, high = network(tech, DUMPS / "strap", STRAP_FEED, {"u1": 30e-6})
    assert high.inst_drop["u1"] == pytest.approx(3 * low.inst_drop["u1"], rel=1e-9)


def test_strap_ground_net(tech, tmp_path):
    # The same rail as VSS: the drop (a rise above 0 V) is positive and alike.
    folder = tmp_path / "vss"
    shutil.copytree(DUMPS / "strap", folder)
    for name in ["pg.tsv", "insts.tsv"]:
        path = folder / name
        path.write_text(path.read_text().replace("\tVDD\t", "\tVSS\t"))
    _, solution = network(tech, folder, STRAP_FEED, {"u1": 10e-6}, net="VSS")
    assert solution.inst_drop["u1"] == pytest.approx(13.4992e-3, rel=1e-4)


def test_strap_on_metal4_with_macro(tech, tmp_path):
    # Metal4 at 0.103 ohm a square, with a macro's pin as the load: the pin's
    # node is its centre, so R = 0.103 x 9999.4 = 1029.94 ohm, 10.2994 mV.
    def to_metal4(line):
        line = line.replace("Metal1", "Metal4").replace("FOLLOWPIN", "STRIPE")
        return line.replace("sg13g2_inv_1\tcore", "RM_IHPSG13_1P_256x32_c2_bm_bist\tblock")
    folder = edit_rows(DUMPS / "strap", tmp_path / "metal4", "pg.tsv", to_metal4)
    path = folder / "insts.tsv"
    path.write_text("".join(to_metal4(line) for line in path.read_text().splitlines(keepends=True)))
    _, solution = network(tech, folder, ("Metal4", 0, 50500), {"u1": 10e-6})
    assert solution.inst_drop["u1"] == pytest.approx(10.2994e-3, rel=1e-4)


# Two parallel straps
# parallel: Metal1 straps 1 um and 3 um wide, from x = 10 to 10,030 um,
# joined at both ends by 20 x 20 um Metal1 blocks. Metal1 is cut into
# rectangles where its cross-section changes, at x = 20 and 10,020 um, so
# the straps are two rectangles 10,000 um long that meet the blocks at nodes
# in the middle of their common edges. The feed square (20 um, the left
# block's width) holds the left block. R1 = 0.135 x 10,000 = 1350 ohm, R3 =
# 450 ohm, together 0.135 x 10,000 / 4 = 337.5 ohm. In the right block the
# current runs 6, 10 and 6 um across a 20 um rectangle to the pin, another
# 0.108 ohm. At 10 uA the drop is 3.376 mV, and the narrow strap carries a
# quarter of the current.

PARALLEL_FEED = ("Metal1", 5000, 56000)


def test_parallel_drop(tech):
    grid, solution = network(tech, DUMPS / "parallel", PARALLEL_FEED, {"u1": 10e-6})
    assert solution.inst_drop["u1"] == pytest.approx(3.376e-3, rel=5e-4)


def test_parallel_split(tech):
    grid, solution = network(tech, DUMPS / "parallel", PARALLEL_FEED, {"u1": 10e-6})
    narrow = edges_of(grid, lambda shape: getattr(shape, "y1", None) == 45000)
    wide = edges_of(grid, lambda shape: getattr(shape, "y1", None) == 50000)
    current = np.abs(np.asarray(solution.current))
    assert current[narrow].max() == pytest.approx(2.5e-6, rel=1e-2)
    assert current[wide].max() == pytest.approx(7.5e-6, rel=1e-2)


# Via arrays
# via: a Metal2 plate fed at the via's centre, a Via1 array of n cuts, and an
# inverter pin at the same centre on a Metal1 pad. Only the via lies between
# feed and load, so R = 20 / n ohm. At 100 uA: 2 mV, 1 mV, 0.5 mV, 0.222 mV.

VIA_FEED = ("Metal2", 10000, 10000)


def via_with_cuts(tmp_path, cuts):
    def set_cuts(line):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "V":
            fields[7] = str(cuts)
        return "\t".join(fields) + "\n"
    return edit_rows(DUMPS / "via", tmp_path / f"via{cuts}", "pg.tsv", set_cuts)


@pytest.mark.parametrize("cuts", [1, 2, 4, 9])
def test_via_array_drop(tech, tmp_path, cuts):
    _, solution = network(tech, via_with_cuts(tmp_path, cuts), VIA_FEED, {"u1": 100e-6})
    assert solution.inst_drop["u1"] == pytest.approx(100e-6 * 20 / cuts, rel=1e-3)


def test_via_cause_is_stack(tech):
    grid, solution = network(tech, DUMPS / "via", VIA_FEED, {"u1": 100e-6})
    node = int(np.nanargmax(solution.drop))
    shares = solve_module.cause_shares(grid, solution, node)
    assert shares["stack"] == pytest.approx(0.5e-3, rel=1e-3)
    assert sum(shares.values()) == pytest.approx(solution.drop[node], rel=1e-9)


# Current against the limit
# A 1 um Metal1 wire may carry 1 mA, a Metal4 wire 2 mA, and a Via1 array
# 0.4 mA a cut. Each is loaded 1% under and 1% over.

@pytest.mark.parametrize("current, over", [(0.99e-3, False), (1.01e-3, True)])
def test_wire_limit(tech, current, over):
    grid, solution = network(tech, DUMPS / "strap", STRAP_FEED, {"u1": current})
    rail = edges_of(grid, lambda shape: getattr(shape, "layer", None) == "Metal1"
                    and getattr(shape, "x2", None) == 10000000)
    assert np.asarray(grid.edge_limit)[rail] == pytest.approx(1e-3, rel=1e-6)
    flagged = over_limit(solution) & set(rail.tolist())
    assert bool(flagged) == over


def test_current_at_limit_is_not_over(tech):
    # Bar 2 forbids exceeding the limit, so a piece that carries exactly its
    # 1 mA is not flagged. At 1 mA the rail's first piece does, to the bit.
    grid, solution = network(tech, DUMPS / "strap", STRAP_FEED, {"u1": 1e-3})
    current = np.abs(np.asarray(solution.current))
    at_limit = np.nonzero(current == np.asarray(grid.edge_limit))[0]
    assert at_limit.size, "no edge carries exactly its limit, so the case no longer pins the boundary"
    assert not over_limit(solution) & set(at_limit.tolist())


@pytest.mark.parametrize("current, over", [(0.79e-3, False), (0.81e-3, True)])
def test_via_limit(tech, tmp_path, current, over):
    grid, solution = network(tech, via_with_cuts(tmp_path, 2), VIA_FEED, {"u1": current})
    via = edges_of(grid, lambda shape: getattr(shape, "cut_layer", None) == "Via1")
    assert np.asarray(grid.edge_limit)[via] == pytest.approx(0.8e-3, rel=1e-6)
    assert bool(over_limit(solution) & set(via.tolist())) == over


# Adjoint
# The adjoint of the load node is its driving-point resistance, and the edge
# terms g (la_i - la_j)(v_i - v_j) add up to the node's drop.

def test_adjoint_strap(tech):
    grid, solution = network(tech, DUMPS / "strap", STRAP_FEED, {"u1": 10e-6})
    node = int(np.nanargmax(solution.drop))
    la = np.asarray(solve_module.adjoint(grid, node))
    assert la[node] == pytest.approx(1350.0, rel=5e-3)
    assert solution.drop[node] == pytest.approx(10e-6 * la[node], rel=1e-9)


@pytest.mark.parametrize("case, feed", [("parallel", PARALLEL_FEED), ("strap", STRAP_FEED),
                                        ("via", VIA_FEED)])
def test_cause_shares_sum(tech, case, feed):
    grid, solution = network(tech, DUMPS / case, feed, {"u1": 10e-6})
    for node in np.nonzero(np.nan_to_num(np.asarray(solution.drop)) > 0)[0][:20]:
        shares = solve_module.cause_shares(grid, solution, int(node))
        assert set(shares) == set(grid_module.GROUPS)
        assert sum(shares.values()) == pytest.approx(solution.drop[node], rel=1e-6)


# Adding shapes
# A third Metal1 strap, 3 um wide, between the parallel network's blocks:
# R = 0.135 x 10,000 / (1 + 3 + 3) = 192.86 ohm, and with the right block
# 1.930 mV at 10 uA. The network it was added to is left as it was, and a
# fresh build with the strap in the dump gives the same drop within 2e-8 V.

def test_add_parallel_strap(tech):
    grid, before = network(tech, DUMPS / "parallel", PARALLEL_FEED, {"u1": 10e-6})
    added = grid.add([Wire("VDD", "Metal1", 10000, 55000, 10030000, 58000)])
    after = solve_module.solve(added)
    assert after.inst_drop["u1"] == pytest.approx(1.930e-3, rel=5e-4)
    assert solve_module.solve(grid).inst_drop["u1"] == pytest.approx(before.inst_drop["u1"], rel=1e-12)


def test_add_matches_fresh_build(tech, tmp_path):
    strap = Wire("VDD", "Metal1", 10000, 55000, 10030000, 58000)
    grid, _ = network(tech, DUMPS / "parallel", PARALLEL_FEED, {"u1": 10e-6})
    added = solve_module.solve(grid.add([strap]))

    folder = tmp_path / "fresh"
    shutil.copytree(DUMPS / "parallel", folder)
    with open(folder / "pg.tsv", "a") as stream:
        stream.write("W\tVDD\tMetal1\t10000\t55000\t10030000\t58000\tSTRIPE\n")
    _, fresh = network(tech, folder, PARALLEL_FEED, {"u1": 10e-6})
    assert added.inst_drop["u1"] == pytest.approx(fresh.inst_drop["u1"], abs=2e-8)


def fresh_with(tech, source, folder, rows, feeds, current, edit=None):
    """The network of a dump with extra pg.tsv rows, built from the start."""
    shutil.copytree(source, folder)
    if edit:
        for name in ("pg.tsv", "insts.tsv"):
            path = folder / name
            path.write_text("".join(edit(line) for line in path.read_text().splitlines(keepends=True)))
    with open(folder / "pg.tsv", "a") as stream:
        stream.writelines(row + "\n" for row in rows)
    dump = dump_module.read(str(folder))
    grid = grid_module.build(tech, dump, "VDD", feeds, current)
    return grid, solve_module.solve(grid)


# A Via1 added onto a rail
# The strap rail, with a 1 um Metal2 wire from y = 50 to 150 um at x = 9000
# um, fed at its top (the square holds y = 149 to 150 um). A one-cut Via1 is
# added at (9000, 50.5) um. The judge cuts the rail with the via's pad in
# it and gives the via a node of its own, so the rail is chained through the
# feed (0.5 um), its centre (5000 um), the via and the pin (9999.9 um):
#   R to the Metal1 feed = 0.135 x 8999.5 = 1214.93 ohm
#   R to the Metal2 feed = 20 + 0.103 x 99 = 30.197 ohm
#   in parallel 29.465 ohm, and on to the pin 0.135 x 999.9 = 134.99 ohm
# so the drop is 10 uA x 164.451 ohm = 1.6445 mV, as in a fresh build.

def test_add_via_onto_rail(tech, tmp_path):
    plate = "W\tVDD\tMetal2\t8999500\t50000\t9000500\t150000\tSTRIPE"
    feeds = [STRAP_FEED, ("Metal2", 9000000, 149500)]
    grid, before = fresh_with(tech, DUMPS / "strap", tmp_path / "plate", [plate], feeds, {"u1": 10e-6})
    assert before.inst_drop["u1"] == pytest.approx(13.4992e-3, rel=1e-4)

    via = Via("VDD", "Via1", "Metal1", "Metal2", 9000000, 50500, 190, 190, 1, 1, 0, 0, (50, 50), (50, 50))
    added = solve_module.solve(grid.add([via]))
    assert added.inst_drop["u1"] == pytest.approx(1.6445e-3, rel=1e-4)

    pad = "\t".join(str(value) for value in via.bottom_rect)
    row = f"V\tVDD\tVia1\tMetal1\tMetal2\t9000000\t50500\t1\t{pad}\t{pad}\t190\t190\t1\t1\t0\t0"
    _, fresh = fresh_with(tech, DUMPS / "strap", tmp_path / "fresh", [plate, row], feeds, {"u1": 10e-6})
    assert added.inst_drop["u1"] == pytest.approx(fresh.inst_drop["u1"], rel=1e-9)


# Vias added onto a row of cells
# A 400 um rail with 20 cells above it and 20 below, their fingers 7 nm
# apart, fed at its left end, and two Metal2 wires fed 4.5 um above it at x
# = 150 and 250 um. A 1 by 4 Via1 array is added under each wire, 8 um from
# the nearest finger, where the judge gives it a node of its own. The
# judge's cuts of the rail are a finger or a gap long, so each via changes
# only the pieces around it, and the network is built again only in a window
# there. Every cell must see the drop of a fresh build of the same shapes.

def row_of_cells(folder):
    folder.mkdir()
    (folder / "block.tsv").write_text("dbu\t1000\ndie\t0\t0\t400000\t20000\ncore\t0\t0\t400000\t20000\n"
                                      "fill\t0\nnet\tVDD\tPOWER\t-\t-\nnet\tVSS\tGROUND\t-\t-\n")
    (folder / "nets.txt").write_text("VDD\nVSS\n")
    (folder / "shapes.tsv").write_text("")
    rows = ["W\tVDD\tMetal1\t0\t9780\t400000\t10220\tFOLLOWPIN"]
    rows += [f"W\tVDD\tMetal2\t{x - 500}\t9780\t{x + 500}\t15000\tSTRIPE" for x in (150000, 250000)]
    (folder / "pg.tsv").write_text("".join(row + "\n" for row in rows))
    cells = []
    for number in range(20):
        x = 1000 + 20000 * number
        for name, offset, rail, finger in ((f"a{number}", 0, (10000, 10220), (10220, 11000)),
                                           (f"b{number}", 7, (9780, 10000), (9000, 9780))):
            left = x + offset
            cells.append(f"I\t{name}\tsg13g2_inv_1\tcore\t{left}\t{finger[0]}\t{left + 1440}\t{finger[1]}\tR0\tPLACED")
            cells.append(f"P\t{name}\tVDD\tMetal1\t{left}\t{rail[0]}\t{left + 1440}\t{rail[1]}\tVDD")
            cells.append(f"P\t{name}\tVDD\tMetal1\t{left + 600}\t{finger[0]}\t{left + 860}\t{finger[1]}\tVDD")
    (folder / "insts.tsv").write_text("".join(row + "\n" for row in cells))
    return folder


def test_add_vias_onto_row(tech, tmp_path, monkeypatch):
    folder = row_of_cells(tmp_path / "row")
    feeds = [("Metal1", 0, 10000), ("Metal2", 150000, 14500), ("Metal2", 250000, 14500)]
    current = {f"{side}{number}": 5e-6 for side in "ab" for number in range(20)}
    grid = grid_module.build(tech, dump_module.read(str(folder)), "VDD", feeds, current)
    vias = [Via("VDD", "Via1", "Metal1", "Metal2", x, 10000, 190, 190, 1, 4, 290, 290, (50, 125), (50, 125))
            for x in (150000, 250000)]

    def whole(*args):
        raise AssertionError("the rail was built again whole")
    monkeypatch.setattr(grid_module._Model, "rail_rebuild", whole)
    added = solve_module.solve(grid.add(vias))
    monkeypatch.undo()

    with open(folder / "pg.tsv", "a") as stream:
        for via in vias:
            pad = "\t".join(str(value) for value in via.bottom_rect)
            stream.write(f"V\tVDD\tVia1\tMetal1\tMetal2\t{via.x}\t{via.y}\t4\t{pad}\t{pad}\t190\t190\t1\t4\t290\t0\n")
    fresh = solve_module.solve(grid_module.build(tech, dump_module.read(str(folder)), "VDD", feeds, current))
    assert max(fresh.inst_drop.values()) < 0.9 * max(solve_module.solve(grid).inst_drop.values())
    for name, drop in fresh.inst_drop.items():
        assert added.inst_drop[name] == pytest.approx(drop, rel=1e-9, abs=1e-15), name


# Added shapes in a feed square
# The strap moved to Metal4 with a macro pin as the load, fed at x = 0 (the
# square holds x = 0 to 1 um). A Metal5 wire from x = 0.8 um to the far end
# is added, with a Via4 at x = 0.9 um and one at the pin. The first via's
# Metal4 node lies in the square, so it is held like the square's other
# nodes, and the two paths from it to the pin are in parallel:
#   0.103 x 9999 = 1029.90 ohm, and 1029.90 + 2 x 20 = 1069.90 ohm
# together 524.76 ohm, so 5.2476 mV at 10 uA.

def test_add_in_feed_square(tech, tmp_path):
    def to_metal4(line):
        line = line.replace("Metal1", "Metal4").replace("FOLLOWPIN", "STRIPE")
        return line.replace("sg13g2_inv_1\tcore", "RM_IHPSG13_1P_256x32_c2_bm_bist\tblock")
    feeds = [("Metal4", 0, 50500)]
    grid, _ = fresh_with(tech, DUMPS / "strap", tmp_path / "metal4", [], feeds, {"u1": 10e-6}, to_metal4)

    strap = Wire("VDD", "Metal5", 800, 50000, 10000000, 51000)
    vias = [Via("VDD", "Via4", "Metal4", "Metal5", x, 50500, 190, 190, 1, 1, 0, 0, (50, 50), (50, 50))
            for x in (900, 9999900)]
    added_grid = grid.add([strap, *vias])
    added = solve_module.solve(added_grid)
    held = {(added_grid.layer_names[added_grid.layer[node]], *map(int, added_grid.xy[node]))
            for node in added_grid.fixed}
    assert ("Metal4", 900, 50500) in held
    assert added.inst_drop["u1"] == pytest.approx(5.2476e-3, rel=1e-4)

    rows = ["W\tVDD\tMetal5\t800\t50000\t10000000\t51000\tSTRIPE"]
    for via in vias:
        pad = "\t".join(str(value) for value in via.bottom_rect)
        rows.append(f"V\tVDD\tVia4\tMetal4\tMetal5\t{via.x}\t{via.y}\t1\t{pad}\t{pad}\t190\t190\t1\t1\t0\t0")
    _, fresh = fresh_with(tech, DUMPS / "strap", tmp_path / "fresh", rows, feeds, {"u1": 10e-6}, to_metal4)
    assert added.inst_drop["u1"] == pytest.approx(fresh.inst_drop["u1"], rel=1e-9)


# Via rows with their array
# The dump may give a via's rows, columns and gaps after the cut height.

@pytest.mark.parametrize("rows, cols", [(1, 1), (1, 2), (2, 2), (3, 3)])
def test_via_array_with_shape(tech, tmp_path, rows, cols):
    def set_array(line):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "V":
            fields[7] = str(rows * cols)
            fields = fields[:18] + [str(rows), str(cols), "220", "220"]
        return "\t".join(fields) + "\n"
    folder = edit_rows(DUMPS / "via", tmp_path / "array", "pg.tsv", set_array)
    _, solution = network(tech, folder, VIA_FEED, {"u1": 100e-6})
    assert solution.inst_drop["u1"] == pytest.approx(100e-6 * 20 / (rows * cols), rel=1e-3)


# Open grid and bad feeds

def test_floating_instance(tech, tmp_path):
    # A second rail with its own cell and no path to the feed.
    folder = tmp_path / "open"
    shutil.copytree(DUMPS / "strap", folder)
    with open(folder / "pg.tsv", "a") as stream:
        stream.write("W\tVDD\tMetal1\t0\t80000\t1000000\t81000\tFOLLOWPIN\n")
    with open(folder / "insts.tsv", "a") as stream:
        stream.write("I\tu2\tsg13g2_inv_1\tcore\t500000\t77220\t500200\t81000\tR0\tPLACED\n")
        stream.write("P\tu2\tVDD\tMetal1\t500000\t80000\t500200\t81000\n")
    grid, solution = network(tech, folder, STRAP_FEED, {"u1": 10e-6, "u2": 10e-6})
    assert "u2" in grid.unconnected
    assert "u2" in solution.unconnected
    assert "u2" not in solution.inst_drop
    assert solution.inst_drop["u1"] == pytest.approx(13.4992e-3, rel=1e-4)
    assert np.isnan(np.asarray(solution.drop)[np.asarray(grid.floating, dtype=bool)]).all() \
        if np.asarray(grid.floating).dtype == bool else \
        np.isnan(np.asarray(solution.drop)[np.asarray(grid.floating)]).all()


def test_feed_on_no_wire(tech):
    dump = dump_module.read(str(DUMPS / "strap"))
    with pytest.raises(InputError):
        grid_module.build(tech, dump, "VDD", [("Metal2", 0, 50500)], {"u1": 10e-6})
    with pytest.raises(InputError):
        grid_module.build(tech, dump, "VDD", [("Metal1", 0, 70000)], {"u1": 10e-6})


def test_instance_without_pin(tech, tmp_path):
    # u3 has a VSS pin and none on VDD: its current is not drawn from VDD.
    folder = tmp_path / "nopin"
    shutil.copytree(DUMPS / "strap", folder)
    with open(folder / "insts.tsv", "a") as stream:
        stream.write("I\tu3\tsg13g2_inv_1\tcore\t500000\t47220\t500200\t51000\tR0\tPLACED\n")
        stream.write("P\tu3\tVSS\tMetal1\t500000\t47220\t500200\t47660\n")
    grid, _ = network(tech, folder, STRAP_FEED, {"u1": 10e-6, "u3": 5e-6})
    assert "u3" in grid.model.missing
    assert float(np.sum(grid.load)) == pytest.approx(10e-6, rel=1e-12)


def test_adjoint_zero_at_feeds(tech):
    grid, solution = network(tech, DUMPS / "parallel", PARALLEL_FEED, {"u1": 10e-6})
    node = int(np.nanargmax(solution.drop))
    la = np.asarray(solve_module.adjoint(grid, node))
    assert len(grid.fixed) >= 2
    assert np.all(la[np.asarray(grid.fixed)] == 0)
    assert np.all(la[np.isfinite(la)] >= 0)


# A strap that raises another cell's drop
# r1: two 10,000 um Metal1 rails, each fed at its left end, with u_b (2 uA)
# at the right end of the lower one and u_a (10 uA) at the right end of the
# upper one. Apart they see 2.70 and 13.50 mV. A 1 um Metal1 strap joins the
# right ends, 100 um apart (13.5 ohm), so with R = 1350 ohm a rail, g = 1/R
# and s = 1/13.5:
#   (g + s) vb - s va = 2 uA,  -s vb + (g + s) va = 10 uA
#   vb + va = 12 uA / g = 16.2 mV,  va - vb = 8 uA / (g + 2s) = 0.054 mV
# so va = 8.127 mV and vb = 8.073 mV: the strap cures u_a and triples u_b.
# Cut into rectangles, the rails end at x = 9999 um and the pins move onto
# the joints within 0.9 um, which changes R by under 0.01%.

R1_FEEDS = [("Metal1", 0, 50500), ("Metal1", 0, 150500)]
R1_CURRENT = {"u_a": 10e-6, "u_b": 2e-6}


def test_strap_can_raise_another_drop(tech):
    dump = dump_module.read(str(DUMPS / "r1"))
    grid = grid_module.build(tech, dump, "VDD", R1_FEEDS, R1_CURRENT)
    before = solve_module.solve(grid)
    assert before.inst_drop["u_a"] == pytest.approx(13.4992e-3, rel=1e-3)
    assert before.inst_drop["u_b"] == pytest.approx(2.6998e-3, rel=1e-3)

    after = solve_module.solve(grid.add([Wire("VDD", "Metal1", 9999000, 50000, 10000000, 151000)]))
    assert after.inst_drop["u_a"] == pytest.approx(8.127e-3, rel=2e-3)
    assert after.inst_drop["u_b"] == pytest.approx(8.073e-3, rel=2e-3)


@pytest.mark.parametrize("status", ["NONE", "UNPLACED", "SUGGESTED"])
def test_unplaced_instance_left_out(tech, tmp_path, status):
    # An unplaced cell on the rail draws nothing and has no drop.
    folder = tmp_path / "unplaced"
    shutil.copytree(DUMPS / "strap", folder)
    with open(folder / "insts.tsv", "a") as stream:
        stream.write(f"I\tu4\tsg13g2_inv_1\tcore\t5000000\t47220\t5000200\t51000\tR0\t{status}\n")
        stream.write("P\tu4\tVDD\tMetal1\t5000000\t50000\t5000200\t51000\n")
    grid, solution = network(tech, folder, STRAP_FEED, {"u1": 10e-6, "u4": 10e-6})
    assert "u4" not in solution.inst_drop
    assert solution.inst_drop["u1"] == pytest.approx(13.4992e-3, rel=1e-4)
    assert float(np.sum(grid.load)) == pytest.approx(10e-6, rel=1e-12)
