import shutil
import time

import numpy as np
import pytest

from conftest import CASES, ConfigFolder
from pardalote import config as config_module
from pardalote import dump as dump_module
from pardalote import grid as grid_module
from pardalote import hotspots
from pardalote import lef
from pardalote import solve as solve_module
from pardalote.shapes import Candidate, Via, Wire

DUMPS = CASES / "dumps"


@pytest.fixture(scope="module")
def tech(tech_lef):
    return lef.read_tech(str(tech_lef))


def strap_start(tech, current=10e-6):
    dump = dump_module.read(str(DUMPS / "strap"))
    grid = grid_module.build(tech, dump, "VDD", [("Metal1", 0, 50500)], {"u1": current})
    return dump, {"VDD": grid}, {"VDD": solve_module.solve(grid)}


def config_with(tmp_path, target):
    folder = ConfigFolder(tmp_path, "square.pads")
    folder.replace("target_share = 0.70", target)
    return config_module.load(folder.path)


# Working target (D2)
# The strap network's only cell sees 13.5 mV at its start, far under the
# 59 mV budget of its class. A target of 20 mV flags nothing, but a target
# of 0.70 of the start's worst is 9.45 mV, so the cell is a hot spot.

def test_d2_budget_finds_nothing(tmp_path, tech):
    dump, grids, solutions = strap_start(tech)
    targets = hotspots.Targets(config_with(tmp_path, "target_mv = 20.0"), dump, grids, solutions)
    assert targets.of("VDD", "u1") == pytest.approx(20e-3)
    assert hotspots.instances_over(grids["VDD"], solutions["VDD"], targets, "VDD") == []


def test_d2_share_finds_hot_spot(tmp_path, tech):
    dump, grids, solutions = strap_start(tech)
    targets = hotspots.Targets(config_with(tmp_path, "target_share = 0.70"), dump, grids, solutions)
    assert targets.of("VDD", "u1") == pytest.approx(9.45e-3, rel=5e-3)
    found = hotspots.instances_over(grids["VDD"], solutions["VDD"], targets, "VDD")
    assert [entry[0] for entry in found] == ["u1"]
    assert found[0][1] == pytest.approx(13.5e-3, rel=5e-3)


def test_d2_budget_caps_target(tmp_path, tech):
    # At 100 uA the start is 135 mV, so 0.70 of it (94.5 mV) is above the
    # 59 mV budget, and the budget is the target.
    dump, grids, solutions = strap_start(tech, current=100e-6)
    targets = hotspots.Targets(config_with(tmp_path, "target_share = 0.70"), dump, grids, solutions)
    assert targets.of("VDD", "u1") == pytest.approx(59e-3)
    assert targets.class_of("VDD", "u1") == "stdcell"


# Selection on hand-made networks
# The selector runs on a real grid and solver, with track maps that offer a
# fixed list of candidates and a timing guard that admits everything, both
# through the interfaces of the Code structure document.

class OfferedTracks:
    def __init__(self, offers):
        self.offers = offers
        self.claimed = set()
        self.released = []

    def straps(self, net, layer, region):
        return [candidate for candidate in self.offers
                if candidate.net == net and candidate.id not in self.claimed]

    def stacks(self, net, x, y, top):
        return None

    def claim(self, candidate):
        self.claimed.add(candidate.id)
        return True

    def release(self, candidate):
        self.claimed.discard(candidate.id)
        self.released.append(candidate.id)

    def check(self, candidates):
        return []


class AdmittingGuard:
    clock_nets = frozenset()

    def __init__(self):
        self.committed = []
        self.removed = []

    def admit(self, candidate):
        return True, None

    def commit(self, candidate):
        self.committed.append(candidate.id)

    def remove(self, candidate):
        self.removed.append(candidate.id)


def selector_on(tmp_path, tech, folder, feeds, currents, target, budgets=None, offers=()):
    from pardalote.analyze import Design
    from pardalote.select import Selector

    config_folder = ConfigFolder(tmp_path, "square.pads")
    config_folder.replace("target_share = 0.70", target)
    if budgets:
        config_folder.replace('[[policy.budget]]\nclass = "sram"', budgets + '[[policy.budget]]\nclass = "sram"')
    config = config_module.load(config_folder.path)
    dump = dump_module.read(str(folder))
    grids = {"VDD": grid_module.build(tech, dump, "VDD", feeds, currents)}
    solutions = {"VDD": solve_module.solve(grids["VDD"])}
    targets = hotspots.Targets(config, dump, grids, solutions)
    design = Design(config, tmp_path, tech, dump, hotspots.make_frame(dump, tech), {"VDD": feeds},
                    currents, grids, solutions, targets)
    tracks = OfferedTracks(list(offers))
    guard = AdmittingGuard()
    return Selector(design, tracks, guard, log=lambda *args: None), tracks, guard


def run_selection(selector):
    selector.run(time.monotonic() + 120)
    selector.finish()


def via2(x, y):
    return Via("VDD", "TopVia2", "TopMetal1", "TopMetal2", x, y, 900, 900, 1, 1, 0, 0, (500, 500), (500, 500))


# A parallel strap (D6)
# d6: a TopMetal1 ring column fed at y = 500 um, a 2.2 um TopMetal2 strap S
# from it to a TopMetal1 strap T at x = 901 um, and a macro pin on T at
# y = 471 um drawing 1 mA. The path is TopVia2 (2.2 ohm), 890 um of S
# (0.0145 x 890 / 2.2 = 5.866 ohm), TopVia2 (2.2 ohm) and 28.9 um of T
# (0.276 ohm): 10.542 ohm, 10.54 mV. With target_share 0.45 the target is
# 4.74 mV.
#
# The only candidate is S2, a copy of S 6 um higher with a TopVia2 at each
# end. First order credits it with its conductance times the drop across it
# squared: (1 / 10.266) x 10.266 x 10.266 mV = 10.27 mV, which would put the
# macro at 0.28 mV, far under target. In fact S and S2 share the current:
# 10.266 ohm against 10.266 + 0.115 ohm (6 um of ring and of T), 5.161 ohm
# together, plus T's 0.276 ohm is 5.437 mV, still over target. The hot spot
# must stay open on that solved drop and be left.

D6_FEEDS = [("TopMetal1", 11100, 500000)]


def d6_candidate():
    return Candidate(1, "VDD", "strap", "TopMetal2",
                     [Wire("VDD", "TopMetal2", 5000, 504900, 995000, 507100),
                      via2(11100, 506000), via2(901100, 506000)])


def test_d6_start(tmp_path, tech):
    selector, _, _ = selector_on(tmp_path, tech, DUMPS / "d6", D6_FEEDS, {"m1": 1e-3}, "target_share = 0.45")
    assert selector.design.solutions["VDD"].inst_drop["m1"] == pytest.approx(10.542e-3, rel=5e-3)
    assert selector.targets.of("VDD", "m1") == pytest.approx(0.45 * 10.542e-3, rel=5e-3)
    assert [spot.id for spot in selector.hotspots] == ["VDD-1"]


def test_d6_closes_only_on_solved_drop(tmp_path, tech):
    candidate = d6_candidate()
    selector, tracks, _ = selector_on(tmp_path, tech, DUMPS / "d6", D6_FEEDS, {"m1": 1e-3},
                                      "target_share = 0.45", offers=[candidate])
    run_selection(selector)

    assert [taken.id for taken in selector.taken] == [1]
    spot = selector.hotspots[0]
    assert spot.status == "left"
    assert spot.reason
    assert spot.worst == pytest.approx(5.437e-3, rel=5e-3)
    assert selector.networks["VDD"].solution.inst_drop["m1"] == pytest.approx(5.437e-3, rel=5e-3)


# A cure that harms a passing place (R1)
# harm: a TopMetal1 ring column fed at y = 500 um. Macro m_b (0.2 mA) hangs
# on a short branch: TopVia2, 90 um of TopMetal2, TopVia2 (Rb = 4.993 ohm),
# then 28.9 um of TopMetal1 (0.276 ohm). Macro m_a (1 mA) hangs on a long
# one: 100 um of the column (0.955 ohm), TopVia2, 890 um of TopMetal2,
# TopVia2 and 28.9 um of TopMetal1, 11.496 ohm in all. At the start m_b sees
# 1.054 mV and m_a 11.496 mV.
#
# The candidate J is a TopMetal2 strap at y = 520 um from m_b's TopMetal1
# strap to m_a's, with a TopVia2 at each end: with 20 um and 51.1 um of
# TopMetal1 it joins node N (m_b's strap at y = 500 um) to m_a's pin through
# Rj = 10.351 ohm. Solving
#   (1/Rb + 1/Rj) N - P/Rj = 0.2 mA,  -N/Rj + (1/11.496 + 1/Rj) P = 1 mA
# gives P = 7.000 mV at m_a and N = 2.952 mV, so m_b sees 3.007 mV.
#
# With a 9 mV target J cures m_a. If m_b's class allows 2.5 mV, J pushes a
# passing macro over its budget and must be refused. If it allows 59 mV, J
# is taken and closes the hot spot.

HARM_FEEDS = [("TopMetal1", 11100, 500000)]
TIGHT = '[[policy.budget]]\nclass = "tight"\nmasters = ["RM_IHPSG13_1P_64x64*"]\nnet = "*"\nbudget_mv = 2.5\n'
LOOSE = '[[policy.budget]]\nclass = "loose"\nmasters = ["RM_IHPSG13_1P_64x64*"]\nnet = "*"\nbudget_mv = 60.0\n'


def joiner():
    return Candidate(1, "VDD", "strap", "TopMetal2",
                     [Wire("VDD", "TopMetal2", 95000, 518900, 905000, 521100),
                      via2(101100, 520000), via2(901100, 520000)])


def test_r1_premise(tech):
    dump = dump_module.read(str(DUMPS / "harm"))
    grid = grid_module.build(tech, dump, "VDD", HARM_FEEDS, {"m_a": 1e-3, "m_b": 0.2e-3})
    before = solve_module.solve(grid).inst_drop
    after = solve_module.solve(grid.add(joiner().shapes)).inst_drop
    assert before["m_a"] == pytest.approx(11.496e-3, rel=2e-3)
    assert before["m_b"] == pytest.approx(1.054e-3, rel=2e-3)
    assert after["m_a"] == pytest.approx(7.000e-3, rel=2e-3)
    assert after["m_b"] == pytest.approx(3.007e-3, rel=2e-3)


def test_r1_refused_for_drop(tmp_path, tech):
    selector, _, _ = selector_on(tmp_path, tech, DUMPS / "harm", HARM_FEEDS, {"m_a": 1e-3, "m_b": 0.2e-3},
                                 "target_mv = 9.0", budgets=TIGHT, offers=[joiner()])
    assert selector.targets.of("VDD", "m_b") == pytest.approx(2.5e-3)
    assert selector.targets.of("VDD", "m_a") == pytest.approx(9e-3)
    run_selection(selector)

    assert selector.taken == []
    solution = selector.networks["VDD"].solution
    assert solution.inst_drop["m_b"] == pytest.approx(1.054e-3, rel=2e-3)
    assert solution.inst_drop["m_a"] == pytest.approx(11.496e-3, rel=2e-3)
    spot = next(spot for spot in selector.hotspots if spot.status == "left")
    assert spot.reason.startswith("every candidate pushes a passing place over its limit"), spot.reason


def test_r1_taken_when_harmless(tmp_path, tech):
    selector, _, _ = selector_on(tmp_path, tech, DUMPS / "harm", HARM_FEEDS, {"m_a": 1e-3, "m_b": 0.2e-3},
                                 "target_mv = 9.0", budgets=LOOSE, offers=[joiner()])
    run_selection(selector)
    assert [taken.id for taken in selector.taken] == [1]
    assert all(spot.status == "closed" for spot in selector.hotspots)
    assert selector.networks["VDD"].solution.inst_drop["m_a"] == pytest.approx(7.000e-3, rel=2e-3)


def test_r1_crossing_target_only_opens_hot_spot(tmp_path, tech):
    # With target_share 0.25 every working target is 2.874 mV (a quarter of
    # m_a's 11.496 mV) under 45 mV budgets. J takes m_b from 1.054 to 3.007
    # mV, over its target but not its budget, so J is taken and m_b's tile
    # is worked too. The two TopMetal1 straps are 800 um apart, so tiles are
    # 800 um across: m_a's is (1, 0), m_b's (0, 0), and m_b joins m_a's hot
    # spot.
    selector, _, _ = selector_on(tmp_path, tech, DUMPS / "harm", HARM_FEEDS, {"m_a": 1e-3, "m_b": 0.2e-3},
                                 "target_share = 0.25", offers=[joiner()])
    assert selector.targets.of("VDD", "m_b") == pytest.approx(2.874e-3, rel=2e-3)
    assert [sorted(spot.tiles) for spot in selector.hotspots] == [[(1, 0)]]
    run_selection(selector)

    assert [taken.id for taken in selector.taken] == [1]
    assert selector.networks["VDD"].solution.inst_drop["m_b"] == pytest.approx(3.007e-3, rel=2e-3)
    assert [sorted(spot.tiles) for spot in selector.hotspots] == [[(0, 0), (1, 0)]]


# The same with a via over its limit
# m_a's two TopVia2 get two cuts each (1.1 ohm, 20 mA), so its branch is
# 9.296 ohm, and the loads are 19 times larger (19 mA and 3.8 mA). The
# targets are the class budgets (share 1.0): 45 mV for m_a, 60 mV for m_b.
# Per mA of m_a, J now gives P = 6.166 mV and N = 2.680 mV, so m_b's branch
# carries N / Rb = 0.537 mA, 10.20 mA at 19 times, over the 10 mA of its
# single-cut vias (3.8 mA at the start). m_b sees 51.97 mV, under its 60 mV,
# and m_a improves from 176.6 to 117.1 mV. J must be refused for the vias.

def test_r1_refused_for_via_current(tmp_path, tech):
    def two_cuts(line):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "V" and fields[6] == "600000":
            fields[7] = "2"
        return "\t".join(fields) + "\n"
    folder = tmp_path / "harm"
    shutil.copytree(DUMPS / "harm", folder)
    path = folder / "pg.tsv"
    path.write_text("".join(two_cuts(line) for line in path.read_text().splitlines(keepends=True)))

    selector, _, _ = selector_on(tmp_path, tech, folder, HARM_FEEDS, {"m_a": 19e-3, "m_b": 3.8e-3},
                                 "target_share = 1.0", budgets=LOOSE, offers=[joiner()])
    assert selector.networks["VDD"].solution.inst_drop["m_a"] == pytest.approx(176.6e-3, rel=2e-3)
    assert selector.targets.of("VDD", "m_b") == pytest.approx(60e-3)
    assert len(selector.networks["VDD"].solution.over_limit) == 0
    run_selection(selector)

    assert selector.taken == []
    assert len(selector.networks["VDD"].solution.over_limit) == 0
    spot = next(spot for spot in selector.hotspots if spot.status == "left")
    assert spot.reason.startswith("every candidate pushes a passing place over its limit"), spot.reason


# Removal takes dependants along (D9)
# On d6, S2 is taken, and two more candidates land on it: S3, a TopMetal1
# strip over S2 with its via (depends on S2), and S4 on S3 (depends on S3).
# Removing S2 must take S3 and S4 along, release all three on the track
# maps, take them back from the guard, and solve the net again.

def test_d9_dependants(tmp_path, tech):
    s2 = d6_candidate()
    s3 = Candidate(2, "VDD", "strap", "TopMetal1",
                   [Wire("VDD", "TopMetal1", 500000, 503000, 502200, 510000), via2(501100, 506000)],
                   depends_on={1})
    s4 = Candidate(3, "VDD", "strap", "TopMetal2",
                   [Wire("VDD", "TopMetal2", 495000, 508000, 505000, 510000), via2(501100, 509000)],
                   depends_on={2})
    selector, tracks, guard = selector_on(tmp_path, tech, DUMPS / "d6", D6_FEEDS, {"m1": 1e-3},
                                          "target_share = 0.45", offers=[s2])
    run_selection(selector)
    assert [taken.id for taken in selector.taken] == [1]

    # S3 and S4 are taken by hand, as if a later hot spot had chosen them.
    for candidate in (s3, s4):
        candidate.hotspot = "VDD-1"
        tracks.claim(candidate)
        guard.commit(candidate)
        selector.taken.append(candidate)

    assert selector.dependants({1}) == {1, 2, 3}
    assert selector.dependants({2}) == {2, 3}
    removed = selector.remove({1}, rework=False)
    assert set(removed) == {1, 2, 3}
    assert selector.taken == []
    assert sorted(tracks.released) == [1, 2, 3]
    assert sorted(guard.removed) == [1, 2, 3]
    assert selector.networks["VDD"].solution.inst_drop["m1"] == pytest.approx(10.542e-3, rel=5e-3)
    spot = selector.hotspots[0]
    assert spot.status == "left"
    assert spot.reason == "its candidates were removed after the timing check on the written result"


# Tiles
# Straps of one net on one layer: VDD TopMetal1 at x = 100, 150, 200 and
# 270 um (gaps 50, 50, 70, median 50), VSS TopMetal1 at 125 and 225 um (100),
# VDD TopMetal2 at y = 100 and 160 um (60). Rings and rails do not count. The
# tile is the largest median, 100 um. With one strap a layer and net there is
# no gap, and the tile falls back to 75.6 um.

def stripes_dump(tmp_path, rows):
    folder = tmp_path / "stripes"
    folder.mkdir()
    (folder / "block.tsv").write_text("dbu\t1000\ndie\t0\t0\t1000000\t1000000\ncore\t0\t0\t1000000\t990000\n"
                                      "fill\t0\nnet\tVDD\tPOWER\t-\t-\nnet\tVSS\tGROUND\t-\t-\n")
    (folder / "pg.tsv").write_text("".join(rows))
    (folder / "insts.tsv").write_text("")
    (folder / "nets.txt").write_text("VDD\nVSS\n")
    (folder / "shapes.tsv").write_text("")
    return dump_module.read(str(folder))


def vertical(net, x_um):
    x = int(x_um * 1000)
    return f"W\t{net}\tTopMetal1\t{x - 1100}\t0\t{x + 1100}\t990000\tSTRIPE\n"


def horizontal(net, y_um):
    y = int(y_um * 1000)
    return f"W\t{net}\tTopMetal2\t0\t{y - 1100}\t1000000\t{y + 1100}\tSTRIPE\n"


def test_tile_size(tmp_path, tech):
    rows = [vertical("VDD", x) for x in (100, 150, 200, 270)] + [vertical("VSS", x) for x in (125, 225)]
    rows += [horizontal("VDD", y) for y in (100, 160)]
    rows += ["W\tVDD\tTopMetal2\t0\t5000\t1000000\t10000\tRING\n",
             "W\tVDD\tMetal1\t0\t20000\t1000000\t20440\tFOLLOWPIN\n",
             "W\tVDD\tMetal1\t0\t23780\t1000000\t24220\tFOLLOWPIN\n"]
    dump = stripes_dump(tmp_path, rows)
    assert hotspots.strap_pitch(dump, tech) == 100000

    frame = hotspots.make_frame(dump, tech)
    assert frame.key(150000, 250000) == (1, 2)
    assert frame.rect((1, 2)) == (100000, 200000, 200000, 300000)
    # The top row of tiles is cut back to the core, which ends at y = 990 um.
    assert frame.rect((9, 9)) == (900000, 900000, 1000000, 990000)
    assert frame.region((1, 2)) == (50000, 150000, 250000, 350000)


def test_tile_size_fallback(tmp_path, tech):
    dump = stripes_dump(tmp_path, [vertical("VDD", 100), horizontal("VDD", 300), vertical("VSS", 500)])
    assert hotspots.strap_pitch(dump, tech) == 75600


def test_hot_spots_join_at_corners():
    groups = hotspots.neighbour_groups({(0, 0), (1, 1), (3, 3), (3, 4), (6, 0)})
    assert sorted(sorted(group) for group in groups) == [[(0, 0), (1, 1)], [(3, 3), (3, 4)], [(6, 0)]]


# Causes on d6
# The worst node is m1's pin at (901.1, 471.1) um. Its tile is (11, 6), 831.6
# to 907.2 by 453.6 to 529.2 um, and its region reaches 37.8 um further. The
# TopVia2 at the ring and most of S lie outside it (feed), T and the TopVia2
# on it inside (mesh). Every ohm of the path is feed or mesh: at least the
# ring's TopVia2 (2.2 mV) is feed and at least the other TopVia2 and most of
# T (2.2 mV and 0.27 to 0.28 mV, as the load sits on the 2.2 um pin) are
# mesh, and the two add up to the 10.54 mV.

def d6_split(tech):
    dump = dump_module.read(str(DUMPS / "d6"))
    grid = grid_module.build(tech, dump, "VDD", D6_FEEDS, {"m1": 1e-3})
    solution = solve_module.solve(grid)
    node = int(np.nanargmax(solution.drop))
    frame = hotspots.make_frame(dump, tech)
    x, y = grid.xy[node]
    region = frame.region(frame.key(int(x), int(y)))
    return grid, solution, node, region, hotspots.EdgeClasses(grid, tech)


def test_d6_causes(tech):
    grid, solution, node, region, classes = d6_split(tech)
    assert region == (793800, 415800, 945000, 567000)
    shares = hotspots.split_drop(grid, solution, node, solve_module.adjoint(grid, node), classes, region)
    assert set(shares) == {"feed", "mesh", "stack", "rail", "macro", "current"}
    assert sum(shares.values()) == pytest.approx(solution.drop[node], rel=1e-9)
    assert shares["feed"] + shares["mesh"] == pytest.approx(10.542e-3, rel=5e-3)
    assert shares["feed"] >= 2.2e-3 * 0.999
    assert shares["mesh"] >= 2.46e-3
    assert shares["stack"] == pytest.approx(0, abs=1e-9)
    assert shares["rail"] == pytest.approx(0, abs=1e-9)
    assert shares["current"] == pytest.approx(0, abs=1e-9)
    assert shares["macro"] < 1e-5


def test_split_guard_wrong_adjoint(tech):
    grid, solution, node, region, classes = d6_split(tech)
    other = int(np.nanargmin(np.where(np.asarray(solution.drop) > 0, solution.drop, np.nan)))
    with pytest.raises(hotspots.ShareError):
        hotspots.split_drop(grid, solution, node, solve_module.adjoint(grid, other), classes, region)


def test_split_guard_foreign_solution(tech):
    grid, solution, node, region, classes = d6_split(tech)
    solution.drop = np.array(solution.drop, dtype=float)
    solution.drop[node] += 1e-3
    with pytest.raises(hotspots.ShareError):
        hotspots.split_drop(grid, solution, node, solve_module.adjoint(grid, node), classes, region)


# Hot spots of current
# On the strap network at 1.01 mA the 1 um Metal1 rail carries 1% over its
# 1 mA limit, so it is a hot spot of its own, besides the cell's drop.

def test_current_hot_spot(tmp_path, tech):
    selector, _, _ = selector_on(tmp_path, tech, DUMPS / "strap", [("Metal1", 0, 50500)], {"u1": 1.01e-3},
                                 "target_share = 0.70")
    kinds = sorted(spot.kind for spot in selector.hotspots)
    assert kinds == ["current", "drop"]
    assert all(spot.id.startswith("VDD-") for spot in selector.hotspots)
    assert len({spot.id for spot in selector.hotspots}) == 2


def test_no_current_hot_spot_under_limit(tmp_path, tech):
    selector, _, _ = selector_on(tmp_path, tech, DUMPS / "strap", [("Metal1", 0, 50500)], {"u1": 0.99e-3},
                                 "target_share = 0.70")
    assert [spot.kind for spot in selector.hotspots] == ["drop"]
