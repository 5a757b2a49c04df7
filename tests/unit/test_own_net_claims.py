import pytest

from conftest import CASES, ConfigFolder
from pardalote import config as config_module
from pardalote import dump as dump_module
from pardalote import lef
from pardalote.shapes import Candidate, Via, Wire
from pardalote.tracks import TrackMaps

# The own_net dump
# The full memory controller's die, core and tracks with a few of its VDD
# stock shapes: TopMetal2 stripes at y = 69.2, 144.8, 749.6, 825.2, 900.8,
# 976.4 and 1052 um (2.2 um wide), TopMetal1 stripes at x = 68.06 and
# 143.66 um, and a Metal5 stripe at y = 72.46..74.46 um.
#
# In every case a candidate's via pad lies inside metal of its own net, so
# its own check passes over the pad, and a claimed shape that overlaps that
# metal ends beside the pad. The rules pass found these gaps on the full
# block and removed the claimed candidate.

OWN_NET = CASES / "tracks" / "own_net"


@pytest.fixture(scope="module")
def tech(tech_lef):
    return lef.read_tech(str(tech_lef))


@pytest.fixture(scope="module")
def block():
    return dump_module.read(str(OWN_NET))


def maps_for(tmp_path, tech, block):
    return TrackMaps(tech, block, config_module.load(ConfigFolder(tmp_path, "square.pads").path), set())


def pads(candidate, layer):
    found = []
    for shape in candidate.shapes:
        if isinstance(shape, Via):
            found += [rect for where, rect in ((shape.bottom, shape.bottom_rect), (shape.top, shape.top_rect))
                      if where == layer]
    return found


def rule_faults(maps, candidates):
    return [fault for _, fault in maps.check(candidates) if "gap" in fault]


# Pieces of one lane
# A 24.5 um TopMetal1 lane is cut at the TopMetal2 stripe at y = 69.2 um, and
# both pieces cover the stripe. The upper piece has no TopVia2 there, since
# the lower one's cuts fill the crossing, but its TopVia1 onto the Metal5
# stripe has a pad 1.01 um above the lower piece's end.

LOWER = Wire("VDD", "TopMetal1", 151090, 2400, 175590, 71400)
UPPER = Wire("VDD", "TopMetal1", 151090, 69200, 175590, 147000)
UPPER_VIA = Via("VDD", "TopVia1", "Metal5", "TopMetal1", 163340, 73460, 420, 420, 2, 28, 420, 420,
                (100, 100), (420, 420))
LANE_FAULT = "TopMetal1 gap 1010 under the spacing 1640 to net VDD added at 151370 72410 175310 74510"


def test_lane_piece_pad_beside_claimed_piece(tmp_path, tech, block):
    maps = maps_for(tmp_path, tech, block)
    lower = maps.strap("VDD", LOWER)
    assert lower is not None and maps.claim(lower)

    upper = Candidate(9001, "VDD", "strap", "TopMetal1", [UPPER, UPPER_VIA])
    assert UPPER_VIA.top_rect == (151370, 72410, 175310, 74510)
    assert not maps.fits(upper)
    assert maps.claim(upper) is False
    assert any(LANE_FAULT in fault for fault in rule_faults(maps, [lower, upper]))


def test_lane_piece_built_after_claim(tmp_path, tech, block):
    maps = maps_for(tmp_path, tech, block)
    lower = maps.strap("VDD", LOWER)
    assert maps.claim(lower)

    upper = maps.strap("VDD", UPPER)
    assert upper is not None
    assert UPPER_VIA.top_rect not in pads(upper, "TopMetal1")
    assert pads(upper, "TopMetal2"), "the via at the stripe at 144.8 um is kept"
    assert maps.claim(upper)
    assert rule_faults(maps, [lower, upper]) == []


# A strap across lane pieces
# Two pieces of a 20.2 um TopMetal2 lane meet at the TopMetal1 stripe at
# x = 68.06 um. A 2.2 um TopMetal1 strap on track 28 lands on the left piece
# with a TopVia2 whose pad ends 1.81 um left of the right piece, and on the
# stripes at 976.4 and 1052 um with one cut each.

LEFT = Wire("VDD", "TopMetal2", 1260, 911900, 70260, 932100)
RIGHT = Wire("VDD", "TopMetal2", 68060, 911900, 145860, 932100)
STRAP = Wire("VDD", "TopMetal1", 64200, 927200, 66400, 1082800)
STRAP_VIA = Via("VDD", "TopVia2", "TopMetal1", "TopMetal2", 65300, 929650, 900, 900, 2, 1, 1060, 1060,
                (500, 500), (500, 500))
STRIPE_VIAS = [Via("VDD", "TopVia2", "TopMetal1", "TopMetal2", 65300, y, 900, 900, 1, 1, 1060, 1060,
                   (500, 500), (500, 500)) for y in (977500, 1053100)]
STRAP_FAULT = "TopMetal2 gap 1810 under the spacing 2000 to net VDD added at 64350 927720 66250 931580"


def test_strap_pad_beside_claimed_lane_piece(tmp_path, tech, block):
    maps = maps_for(tmp_path, tech, block)
    left = maps.strap("VDD", LEFT)
    assert maps.claim(left)
    right = maps.strap("VDD", RIGHT)
    assert right is not None and maps.claim(right)

    strap = Candidate(9002, "VDD", "strap", "TopMetal1", [STRAP, STRAP_VIA] + STRIPE_VIAS)
    assert not maps.fits(strap)
    assert maps.claim(strap) is False
    assert any(STRAP_FAULT in fault for fault in rule_faults(maps, [left, right, strap]))


def test_strap_built_after_lane_pieces(tmp_path, tech, block):
    maps = maps_for(tmp_path, tech, block)
    left = maps.strap("VDD", LEFT)
    assert maps.claim(left)
    right = maps.strap("VDD", RIGHT)
    assert right is not None and maps.claim(right)

    strap = maps.strap("VDD", STRAP)
    assert strap is not None
    assert sorted((via.x, via.y) for via in strap.shapes if isinstance(via, Via)) == [(65300, 977500),
                                                                                      (65300, 1053100)]
    assert maps.claim(strap)
    assert rule_faults(maps, [left, right, strap]) == []


# A strap beside a narrow lane
# The rules pass also logged a TopVia2 pad at 554.35..556.25 by
# 825.5..827.4 um, 30 nm from a TopMetal1 shape of VDD. The run kept neither
# shape, so the neighbours here are a layout that gives the same pad and
# gap: a 2.2 um strap on track 242 (x = 552.12..554.32 um) and a 3 um lane
# piece centred at x = 555.3 um that overlaps it and starts 300 nm inside
# the stripe at y = 825.2 um.

TRACK_STRAP = Wire("VDD", "TopMetal1", 552120, 749600, 554320, 830000)
NARROW_LANE = Wire("VDD", "TopMetal1", 553800, 825500, 556800, 903000)
NARROW_FAULT = "TopMetal1 gap 30 under the spacing 1640 to net VDD added at 554350 825500 556250 827400"


def test_lane_pad_beside_claimed_strap(tmp_path, tech, block):
    maps = maps_for(tmp_path, tech, block)
    lane = maps.strap("VDD", NARROW_LANE, check=False)
    assert (554350, 825500, 556250, 827400) in pads(lane, "TopMetal1")
    strap = maps.strap("VDD", TRACK_STRAP)
    assert strap is not None and maps.claim(strap)

    assert not maps.fits(lane)
    assert maps.claim(lane) is False
    assert any(NARROW_FAULT in fault for fault in rule_faults(maps, [strap, lane]))

    # Built now, the lane keeps only its via at the stripe at 900.8 um
    lane = maps.strap("VDD", NARROW_LANE)
    assert lane is not None
    assert [(via.x, via.y) for via in lane.shapes if isinstance(via, Via)] == [(555300, 901900)]
    assert maps.claim(lane)
    assert rule_faults(maps, [strap, lane]) == []

