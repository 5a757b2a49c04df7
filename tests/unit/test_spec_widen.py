import pytest

import test_remedies
from pardalote import hotspots, lef
from pardalote.shapes import Wire
from test_remedies import BLOCKED, DENSE, PATTERN, Guard, dense_selector, only_spot, track

# Widening a spent hot spot
# Both cases are the dense case of the remedy tests (VDD only, so VDD takes
# every slot of the finest pitch, the even TopMetal1 tracks). Its two tiles
# sit on the core's bottom row. The inner case moves every shape and feed
# point up by one tile (75.6 um) into a core of 10 to 390 um by 10 to 290 um,
# so the tiles are (1, 1) and (2, 1) and their regions lie inside the core.
#
# The feed points sit on the TopMetal2 stripe above the tiles, so each
# tile's TopMetal1 band runs from the bottom of its region up to the core's
# top. Tile (1, 1)'s region starts at x = 47.8 um, so the band holds tracks
# 22 to 28 left of the pattern, which covers tracks 30 to 82.

UP = 75600
INNER_CORE = (10000, 10000, 390000, 290000)
EDGE_CORE = (10000, 10000, 190000, 190000)
LEFT_OF_PATTERN = [22, 24, 26, 28]
PATTERN_TRACKS = set(range(30, 83, 2))
Y_COLUMNS = {"W": (4, 6), "V": (6, 9, 11, 13, 15), "I": (5, 7), "P": (5, 7), "S": (4, 6)}


@pytest.fixture(scope="module")
def tech(tech_lef):
    return lef.read_tech(str(tech_lef))


def inner_case(folder):
    folder.mkdir(parents=True)
    for name in ("pg.tsv", "insts.tsv", "shapes.tsv"):
        rows = []
        for line in (DENSE / name).read_text().splitlines():
            fields = line.split("\t")
            for column in Y_COLUMNS[fields[0]]:
                fields[column] = str(int(fields[column]) + UP)
            rows.append("\t".join(fields))
        (folder / name).write_text("\n".join(rows) + "\n")
    (folder / "nets.txt").write_text((DENSE / "nets.txt").read_text())
    (folder / "block.tsv").write_text(
        "dbu\t1000\ndie\t0\t0\t400000\t300000\ncore\t10000\t10000\t390000\t290000\nfill\t0\n"
        "track\tMetal5\ty\t0\t420\t714\ntrack\tTopMetal1\tx\t1640\t2280\t175\ntrack\tTopMetal2\ty\t2000\t4000\t75\n"
        "net\tVDD\tPOWER\t-\t-\nnet\tVSS\tGROUND\t-\t-\n")
    return folder


def causes_all(monkeypatch, cause):
    """Every tile's drop counted under one cause, so the tiles need no dense
    pattern of their own."""
    split = hotspots.split_drop

    def moved(*args, **kwargs):
        shares = split(*args, **kwargs)
        total = sum(shares.values())
        return {name: (total if name == cause else 0.0) for name in shares}

    monkeypatch.setattr(hotspots, "split_drop", moved)


def widen_selector(tmp_path, tech, monkeypatch, guard=None, inner=True, cause=None, remedies=None):
    case = DENSE
    if inner:
        case = inner_case(tmp_path / "case")
        feeds = [(layer, x, y + UP) for layer, x, y in test_remedies.DENSE_FEEDS]
        monkeypatch.setattr(test_remedies, "DENSE_FEEDS", feeds)
    if cause:
        causes_all(monkeypatch, cause)
    selector, maps = dense_selector(tmp_path / "config", tech, guard or Guard(), case=case)
    if remedies is not None:
        selector._remedy = remedies
    return selector, maps


def metal_on(selector, number):
    """Stretches (y1, y2) of taken TopMetal1 VDD wires centred on a track."""
    return sorted((shape.y1, shape.y2) for candidate in selector.taken for shape in candidate.shapes
                  if isinstance(shape, Wire) and shape.layer == "TopMetal1" and shape.net == "VDD"
                  and (shape.x1 + shape.x2) // 2 == track(number))


def covers(stretches, low, high):
    reached = low
    for start, end in stretches:
        if start > reached:
            return False
        reached = max(reached, end)
    return reached >= high


def inside(selector, core):
    return [shape for candidate in selector.taken for shape in candidate.shapes if isinstance(shape, Wire)
            and not (core[0] <= shape.x1 and shape.x2 <= core[2] and core[1] <= shape.y1 and shape.y2 <= core[3])]


def nothing(spot, tile, cause):
    return []


# No remedy left

def test_premise_inner_case(tmp_path, tech, monkeypatch):
    selector, _ = widen_selector(tmp_path, tech, monkeypatch)
    spot = only_spot(selector)
    assert sorted(spot.open_tiles) == [(1, 1), (2, 1)]
    for key in spot.open_tiles:
        region = selector.frame.region(key)
        assert INNER_CORE[0] <= region[0] and region[2] <= INNER_CORE[2]
        assert INNER_CORE[1] <= region[1] and region[3] <= INNER_CORE[3]
    assert selector.frame.region((1, 1))[:2] == (47800, 47800)


def test_spent_hot_spot_gets_pattern_and_band(tmp_path, tech, monkeypatch):
    selector, _ = widen_selector(tmp_path, tech, monkeypatch, cause="feed", remedies=nothing)
    spot = only_spot(selector)

    selector.run(40)

    # The pattern covers both open tiles, laid whole with one solve
    assert selector.solves == 1
    assert len(selector.taken) > selector._batch_limit(spot)
    for number in sorted(PATTERN_TRACKS - {52}):
        assert metal_on(selector, number), f"track {number} has no pattern strap"
    assert {(wire.x1 + wire.x2) // 2 for candidate in selector.taken for wire in candidate.shapes
            if isinstance(wire, Wire) and wire.layer == "TopMetal1"} >= PATTERN - {BLOCKED}

    # Band straps left of the pattern run from the region to the core's top
    for number in LEFT_OF_PATTERN:
        assert covers(metal_on(selector, number), 47800, INNER_CORE[3]), (number, metal_on(selector, number))
    assert not inside(selector, INNER_CORE)

    # Widened once, then left when nothing helps again
    assert spot.status == "left"
    assert "budget" not in spot.reason
    assert selector.batches == 3


def test_widened_hot_spot_not_widened_again(tmp_path, tech, monkeypatch):
    selector, _ = widen_selector(tmp_path, tech, monkeypatch, cause="feed", remedies=nothing)
    spot = only_spot(selector)
    selector.run(40)
    band = {candidate.id for candidate in selector.taken
            if any(isinstance(shape, Wire) and shape.y2 == INNER_CORE[3] for shape in candidate.shapes)}
    assert band

    # Rework after a removal finds nothing new and leaves the hot spot at once
    selector.remove(band, rework=True)
    assert spot.status == "open"
    solves, batches = selector.solves, selector.batches
    selector.run(40)
    assert spot.status == "left"
    assert selector.solves == solves
    assert selector.batches == batches + 1


# Held back by timing or room

def refuse_own(candidate):
    if getattr(candidate, "pattern", None) is None:
        return "endpoint r1/D in func/slow/setup would reach 0.1000 ns, below its floor 0.2000 ns, through nets s1"
    return None


def test_left_for_timing_is_not_widened(tmp_path, tech, monkeypatch):
    def one_strap(spot, tile, cause):
        wire = Wire("VDD", "TopMetal1", track(40) - 1100, 47800, track(40) + 1100, 199000)
        return [maps.strap("VDD", wire, check=False)]

    guard = Guard(refuse_own)
    selector, maps = widen_selector(tmp_path, tech, monkeypatch, guard=guard, cause="feed", remedies=one_strap)
    spot = only_spot(selector)

    selector.run(40)

    assert spot.status == "left" and spot.left_for == "timing", spot.reason
    assert selector.taken == [] and selector.solves == 0
    assert all(getattr(candidate, "pattern", None) is None for candidate in guard.asked)
    assert selector.batches == 1


def test_left_for_room_is_not_widened(tmp_path, tech, monkeypatch):
    guard = Guard()
    selector, _ = widen_selector(tmp_path, tech, monkeypatch, guard=guard, cause="mesh", remedies=nothing)
    spot = only_spot(selector)

    selector.run(40)

    assert spot.status == "left" and spot.left_for == "room", spot.reason
    assert selector.taken == [] and guard.asked == []
    assert selector.batches == 1


# Where the band falls short

def test_band_of_tile_at_core_edge(tmp_path, tech, monkeypatch):
    selector, _ = widen_selector(tmp_path, tech, monkeypatch, inner=False, cause="feed", remedies=nothing)
    selector.run(40)
    assert not inside(selector, EDGE_CORE)
    for number in LEFT_OF_PATTERN:
        assert covers(metal_on(selector, number), EDGE_CORE[1], EDGE_CORE[3]), (number, metal_on(selector, number))


def test_band_of_tile_that_had_its_pattern(tmp_path, tech, monkeypatch):
    selector, _ = widen_selector(tmp_path, tech, monkeypatch)
    spot = only_spot(selector)
    selector.run(40)
    assert spot.status == "left"
    for number in LEFT_OF_PATTERN:
        assert covers(metal_on(selector, number), 47800, INNER_CORE[3]), (number, metal_on(selector, number))


@pytest.mark.xfail(strict=True, reason="A band strap that shares a track with a pattern strap of the same batch "
                   "is refused by the rules check for the overlap, so over the pattern the band stops at the "
                   "pattern's edge (inner case, tracks 30 to 82 carry metal from 66.7 to 180.1 um only)")
def test_band_runs_over_pattern_to_core_side(tmp_path, tech, monkeypatch):
    selector, _ = widen_selector(tmp_path, tech, monkeypatch, cause="feed", remedies=nothing)
    selector.run(40)
    for number in sorted(PATTERN_TRACKS - {52}):
        assert covers(metal_on(selector, number), 47800, INNER_CORE[3]), (number, metal_on(selector, number))

