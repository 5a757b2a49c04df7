import numpy as np
import pytest

from conftest import CASES, ConfigFolder
from pardalote import config as config_module
from pardalote import dump as dump_module
from pardalote import lef
from pardalote.shapes import Candidate, Via, Wire
from pardalote.tracks import SIGNALS, TrackMaps

TRACKS = CASES / "dumps" / "tracks"
CORE = (10000, 10000, 190000, 190000)
METAL5 = '[[policy.layer]]\nname = "Metal5"\ndirection = "horizontal"\nwidth_um = 1.2\n'


# The tracks dump
# A 200 um die with a 180 um core. TopMetal1 tracks at x = 1640 + 2280k. A
# 5 um VDD TopMetal2 stripe at y = 100..105 um and a VSS one at 140..145 um,
# a VSS TopMetal1 strap at x = 30..32.2 um, and a 0.44 um VDD Metal1 rail at
# y = 60 um. On TopMetal1 a signal wire n1 at x = 100..102 um and a clock
# wire at x = 150..152 um, both from y = 20 to 180 um.
#
# A 2.2 um TopMetal1 strap keeps 1.64 um (the layer's spacing) from other
# nets' metal, so its centre must be 1.1 + 1.64 = 2.74 um clear of it:
#   n1:        centres up to 97.26 or from 104.74; track 41 (95.12) and 46
#              (106.52) are free, 42 (97.40) and 45 (104.24) are not
#   VSS strap: up to 27.26 or from 34.94; 11 (26.72) and 15 (35.84) free,
#              12 (29.00) and 14 (33.56) not
#   clock:     the keep-out (1 um) never lowers the spacing, so up to 147.26
#              or from 154.74; 63 (145.28) and 68 (156.68) free, 64 and 67 not
# With a 4 um keep-out the clock rule is 5.1 um, up to 144.9 or from 157.1,
# so 63 and 68 are taken out as well.

def track(k):
    return 1640 + 2280 * k


@pytest.fixture(scope="module")
def tech(tech_lef):
    return lef.read_tech(str(tech_lef))


@pytest.fixture(scope="module")
def dump():
    return dump_module.read(str(TRACKS))


def maps_for(tmp_path, tech, dump, keepout=None, metal5=False):
    folder = ConfigFolder(tmp_path, "square.pads")
    if keepout is not None:
        folder.replace("keepout_um = 1.0", f"keepout_um = {keepout}")
    if metal5:
        folder.append(METAL5)
    return TrackMaps(tech, dump, config_module.load(folder.path), {"clk"})


def strap_of(candidate, layer):
    wires = [shape for shape in candidate.shapes if isinstance(shape, Wire) and shape.layer == layer]
    assert len(wires) == 1, candidate
    return wires[0]


def vias_of(candidate, cut_layer):
    return [shape for shape in candidate.shapes if isinstance(shape, Via) and shape.cut_layer == cut_layer]


def centres(candidates, layer="TopMetal1"):
    found = set()
    for candidate in candidates:
        wire = strap_of(candidate, layer)
        found.add((wire.x1 + wire.x2) // 2)
    return found


def gap(a, b):
    """Edge distance of two rectangles; 0 or less when they touch or overlap."""
    dx = max(b[0] - a[2], a[0] - b[2])
    dy = max(b[1] - a[3], a[1] - b[3])
    if dx > 0 and dy > 0:
        return (dx * dx + dy * dy) ** 0.5
    return max(dx, dy)


@pytest.fixture
def vdd_straps(tmp_path, tech, dump):
    maps = maps_for(tmp_path, tech, dump)
    return maps, maps.straps("VDD", "TopMetal1", CORE)


def test_strap_shape(vdd_straps):
    _, candidates = vdd_straps
    assert candidates
    for candidate in candidates:
        assert candidate.net == "VDD"
        wire = strap_of(candidate, "TopMetal1")
        assert wire.x2 - wire.x1 == 2200
        assert (wire.x1 + wire.x2) // 2 in {track(k) for k in range(87)}
        assert CORE[0] <= wire.x1 and wire.x2 <= CORE[2]
        assert CORE[1] <= wire.y1 and wire.y2 <= CORE[3]
        assert wire.y2 - wire.y1 >= 2200


@pytest.mark.parametrize("free, blocked", [
    ([41, 46], [42, 45]),           # beside n1
    ([11, 15], [12, 14]),           # beside the VSS strap
    ([63, 68], [64, 65, 66, 67]),   # beside the clock wire
])
def test_strap_spacing(vdd_straps, free, blocked):
    found = centres(vdd_straps[1])
    for k in free:
        assert track(k) in found, f"track {k} should be offered"
    for k in blocked:
        assert track(k) not in found, f"track {k} should be blocked"


def test_strap_clear_of_other_nets(vdd_straps, dump):
    others = [(100000, 20000, 102000, 180000), (150000, 20000, 152000, 180000),
              (30000, 10000, 32200, 190000)]
    for candidate in vdd_straps[1]:
        wire = strap_of(candidate, "TopMetal1")
        for other in others:
            assert gap(wire.rect, other) >= 1640, (wire, other)


def test_keepout_wider_than_spacing(tmp_path, tech, dump):
    found = centres(maps_for(tmp_path, tech, dump, keepout=4.0).straps("VDD", "TopMetal1", CORE))
    assert track(62) in found and track(69) in found
    assert track(63) not in found and track(68) not in found


def test_strap_vias(vdd_straps):
    # TopVia2 on a 2.2 x 5 um crossing: 500 nm enclosure leaves 1.2 x 4 um,
    # so one column (0.9) and two rows (0.9 + 1.06 + 0.9 = 2.86).
    for candidate in vdd_straps[1]:
        wire = strap_of(candidate, "TopMetal1")
        vias = vias_of(candidate, "TopVia2")
        assert len(vias) == 1, candidate
        via = vias[0]
        assert (via.bottom, via.top, via.net) == ("TopMetal1", "TopMetal2", "VDD")
        assert (via.cut_w, via.cut_h) == (900, 900)
        assert (via.rows, via.cols) == (2, 1)
        assert via.x == (wire.x1 + wire.x2) // 2
        assert 100000 <= via.y <= 105000
        assert 100000 <= via.top_rect[1] and via.top_rect[3] <= 105000
        assert wire.x1 <= via.bottom_rect[0] and via.bottom_rect[2] <= wire.x2
        assert min(via.enclosure_bottom) >= 500 and min(via.enclosure_top) >= 500


def test_vss_straps_join_vss(tmp_path, tech, dump):
    maps = maps_for(tmp_path, tech, dump)
    candidates = maps.straps("VSS", "TopMetal1", CORE)
    assert candidates
    for candidate in candidates:
        vias = vias_of(candidate, "TopVia2")
        assert vias and all(140000 <= via.y <= 145000 and via.net == "VSS" for via in vias)


def test_strap_without_via_dropped(tmp_path, tech, dump):
    # Below the TopMetal2 stripes a TopMetal1 strap has nothing to land on.
    maps = maps_for(tmp_path, tech, dump)
    assert maps.straps("VDD", "TopMetal1", (10000, 10000, 190000, 90000)) == []


# Stacks
# Under a 2.2 um TopMetal1 strap on a 0.44 um rail: Via1 to Via4 as one row
# of five cuts (5 x 0.19 + 4 x 0.22 = 1.83 um in the 2.1 um left inside the
# 50 nm enclosure, while the rail leaves 0.34 um for one row), and TopVia1 as
# two cuts.

def test_stack_under_strap(tmp_path, tech, dump):
    maps = maps_for(tmp_path, tech, dump)
    stack = maps.stacks("VDD", 50000, 60220, "TopMetal1")
    assert stack is not None
    for cut in ["Via1", "Via2", "Via3", "Via4"]:
        vias = vias_of(stack, cut)
        assert len(vias) == 1, cut
        assert (vias[0].rows, vias[0].cols) == (1, 5), cut
        assert (vias[0].cut_w, vias[0].cut_h) == (190, 190)
    top = vias_of(stack, "TopVia1")
    assert len(top) == 1 and top[0].cuts == 2
    assert all(shape.net == "VDD" for shape in stack.shapes)


# Claims

def test_claim_conflict(vdd_straps):
    maps, candidates = vdd_straps
    by_centre = {}
    for candidate in candidates:
        by_centre.setdefault((strap_of(candidate, "TopMetal1").x1 + 1100), candidate)
    first, second = by_centre[track(40)], by_centre[track(41)]

    # Neighbouring tracks are 2.28 um apart, so two 2.2 um straps would be 80 nm apart.
    assert maps.claim(first) is True
    assert maps.claim(second) is False
    maps.release(first)
    assert maps.claim(second) is True


def test_claimed_strap_blocks_map(vdd_straps):
    maps, candidates = vdd_straps
    chosen = next(c for c in candidates if strap_of(c, "TopMetal1").x1 + 1100 == track(30))
    assert maps.claim(chosen)
    found = centres(maps.straps("VDD", "TopMetal1", CORE))
    assert track(30) not in found and track(29) not in found and track(31) not in found


def test_dependant_loses_its_landing(tmp_path, tech, dump):
    # A Metal5 strap lands only on a claimed TopMetal1 strap. After that strap
    # is released, the rules pass finds the Metal5 strap's via in the air.
    maps = maps_for(tmp_path, tech, dump, metal5=True)
    region = (60000, 110000, 90000, 130000)
    assert maps.straps("VDD", "Metal5", region) == []

    strap = next(c for c in maps.straps("VDD", "TopMetal1", CORE)
                 if strap_of(c, "TopMetal1").x1 + 1100 == track(30))
    assert maps.claim(strap)
    dependants = maps.straps("VDD", "Metal5", region)
    assert dependants
    dependant = dependants[0]
    assert strap.id in dependant.depends_on
    assert vias_of(dependant, "TopVia1")
    assert maps.claim(dependant)
    assert maps.check([strap, dependant]) == []

    maps.release(strap)
    faults = [fault for _, fault in maps.check([dependant])]
    assert any("via lands on no VDD metal on TopMetal1" in fault for fault in faults), faults


# Rules pass

def test_clean_candidate(vdd_straps):
    maps, candidates = vdd_straps
    assert maps.check([candidates[0]]) == []


def faults_of(maps, shapes, net="VDD", layer="TopMetal1"):
    candidate = Candidate(900, net, "strap", layer, list(shapes))
    return [fault for _, fault in maps.check([candidate])]


def test_short_to_other_net(tmp_path, tech, dump):
    maps = maps_for(tmp_path, tech, dump)
    faults = faults_of(maps, [Wire("VDD", "TopMetal1", 30000, 10000, 32200, 190000)])
    assert any("short to net VSS on TopMetal1" in fault for fault in faults), faults


def test_via_in_the_air(tmp_path, tech, dump):
    # A TopVia2 under the VDD stripe with no TopMetal1 below it.
    maps = maps_for(tmp_path, tech, dump)
    via = Via("VDD", "TopVia2", "TopMetal1", "TopMetal2", 70000, 102500, 900, 900, 1, 1, 1060, 1060,
              (500, 500), (500, 500))
    faults = faults_of(maps, [via])
    assert any("via lands on no VDD metal on TopMetal1" in fault for fault in faults), faults


def test_keepout_of_clock(tmp_path, tech, dump):
    # A Metal3 wire 0.6 um from the Metal3 clock wire, inside the 1 um keep-out.
    maps = maps_for(tmp_path, tech, dump)
    faults = faults_of(maps, [Wire("VDD", "Metal3", 40800, 150000, 41300, 170000)], layer="Metal3")
    assert any("keep-out" in fault and "clk" in fault for fault in faults), faults


def test_table_spacing(tmp_path, tech, dump):
    # A 0.5 um Metal3 wire 0.22 um from a 12 um signal wire: the table's row
    # for width 0.39, parallel run 10, asks for 0.24 um.
    maps = maps_for(tmp_path, tech, dump)
    faults = faults_of(maps, [Wire("VDD", "Metal3", 60420, 148000, 60920, 164000)], layer="Metal3")
    assert any("gap 220 under the spacing 240" in fault for fault in faults), faults


def test_density(tmp_path, tech, dump):
    # A TopMetal2 plate of 160 x 30 um and 160 x 150 um covers far more than 70% of the die.
    maps = maps_for(tmp_path, tech, dump)
    plate = [Wire("VDD", "TopMetal2", 15000, 10000, 185000, 138000),
             Wire("VDD", "TopMetal2", 15000, 147000, 185000, 190000)]
    faults = faults_of(maps, plate, layer="TopMetal2")
    assert any("density" in fault and "TopMetal2" in fault for fault in faults), faults


def test_off_grid(tmp_path, tech, dump):
    maps = maps_for(tmp_path, tech, dump)
    faults = faults_of(maps, [Wire("VDD", "TopMetal1", 70001, 90000, 72201, 110000)])
    assert faults


def test_adjacent_cuts(tmp_path, tech, dump):
    # A 2 by 3 Via2 array at 0.22 um: the middle cuts have three neighbours
    # 0.22 um away, within 0.311 um, where the LEF asks for 0.29 um.
    maps = maps_for(tmp_path, tech, dump)
    via = Via("VDD", "Via2", "Metal2", "Metal3", 120000, 30000, 190, 190, 2, 3, 220, 220, (50, 50), (50, 50))
    pads = [Wire("VDD", "Metal2", 119000, 29000, 121000, 31000), Wire("VDD", "Metal3", 119000, 29000, 121000, 31000)]
    faults = faults_of(maps, [*pads, via], layer="Metal3")
    assert any("within 311" in fault and "290" in fault for fault in faults), faults

    # At 0.29 um the same array is legal as far as cuts go.
    legal = Via("VDD", "Via2", "Metal2", "Metal3", 120000, 30000, 190, 190, 2, 3, 290, 290, (50, 50), (50, 50))
    faults = faults_of(maps, [*pads, legal], layer="Metal3")
    assert not any("within 311" in fault for fault in faults), faults


# The sites dump
# The tracks dump's die, core and tracks, with VDD and VSS TopMetal2 stripes
# at y = 100..105 and 140..145 um, VSS and VDD TopMetal1 stripes at x =
# 30..32.2 and 170..172.2 um, and VDD and VSS Metal1 rails at y = 60 and
# 63.78 um. Two VDD via pads stand alone: a TopVia2 whose TopMetal2 pad is
# 80..81.9 by 108.19..110.09 um, and a TopVia1 whose TopMetal1 pad is
# 114.84..116.44 by 40..41.6 um. Signal wires: n1 and clk on TopMetal1 as in
# the tracks dump, s0 on TopMetal1 at x = 118.34..120.34 um from y = 41 to
# 60 um, and s3 (Metal3) and s4 (Metal4, with a Via3 cut at y = 60.5 um)
# across the VDD rail at x = 90 um.
# A macro obstruction (u_ram) lies on Metal4 and a cell's signal pin (u7)
# on Metal2.

SITES = CASES / "tracks" / "sites"


@pytest.fixture(scope="module")
def sites():
    return dump_module.read(str(SITES))


def sites_maps(tmp_path, tech, sites):
    return maps_for(tmp_path, tech, sites)


# Spacing to the own net
# Two shapes of one net that neither overlap nor touch keep the layer's
# spacing, 1.64 um on TopMetal1 and 2 um on TopMetal2 for straps up to 5 um
# wide. The gaps are those of the full block's rules pass: 870 nm between
# two VDD TopMetal1 straps and 1.81 um between two TopMetal2 ones.

PAIRS = {
    "TopMetal1": ((60000, 90000, 62200, 120000), (63070, 90000, 65270, 120000), (61960, 90000, 64160, 120000)),
    "TopMetal2": ((160000, 116000, 180000, 118200), (160000, 120010, 180000, 122210),
                  (160000, 117810, 180000, 120010)),
}
PAIR_FAULTS = {"TopMetal1": "TopMetal1 gap 870 under the spacing 1640 to net VDD added",
               "TopMetal2": "TopMetal2 gap 1810 under the spacing 2000 to net VDD added"}


@pytest.mark.parametrize("layer", ["TopMetal1", "TopMetal2"])
def test_claim_refuses_own_net_gap(tmp_path, tech, sites, layer):
    maps = sites_maps(tmp_path, tech, sites)
    first_rect, second_rect, _ = PAIRS[layer]
    first = maps.strap("VDD", Wire("VDD", layer, *first_rect))
    assert first is not None and maps.claim(first)

    assert maps.strap("VDD", Wire("VDD", layer, *second_rect)) is None
    second = maps.strap("VDD", Wire("VDD", layer, *second_rect), check=False)
    assert second is not None
    assert not maps.fits(second)
    assert maps.claim(second) is False

    # The final pass still finds the fault in a set that holds it
    faults = [fault for _, fault in maps.check([first, second])]
    assert any(PAIR_FAULTS[layer] in fault for fault in faults), faults


@pytest.mark.parametrize("layer", ["TopMetal1", "TopMetal2"])
def test_claim_admits_own_net_overlap(tmp_path, tech, sites, layer):
    maps = sites_maps(tmp_path, tech, sites)
    first_rect, _, merged_rect = PAIRS[layer]
    first = maps.strap("VDD", Wire("VDD", layer, *first_rect))
    assert maps.claim(first)
    merged = maps.strap("VDD", Wire("VDD", layer, *merged_rect))
    assert merged is not None
    assert maps.claim(merged) is True
    assert maps.check([first, merged]) == []


# Lanes beside via pads of the net
# A 10 um TopMetal1 lane 870 nm beside the TopMetal1 pad of a claimed VDD
# stack at (50, 60.22) um (48.95..51.05 um) and beside the database's
# TopVia1 pad, and the 20.2 um TopMetal2 lane that the band between the
# stripes would get, 1.81 um above the database's TopVia2 pad. Each lane
# that overlaps the pad instead is legal (the TopMetal2 one 5 um wide, so
# that 2 um to the VDD stripe is enough).

LANES = [
    ("TopMetal1", "stack", (51920, 55000, 61920, 120000), (50000, 55000, 60000, 120000),
     "TopMetal1 gap 870 under the spacing 1640 to net VDD added"),
    ("TopMetal1", "database", (103970, 30000, 113970, 110000), (105840, 30000, 115840, 110000),
     "TopMetal1 gap 870 under the spacing 1640 to net VDD at 114840 40000 116440 41600"),
    ("TopMetal2", "database", (20000, 111900, 180000, 132100), (20000, 109000, 180000, 114000),
     "TopMetal2 gap 1810 under the spacing 2000 to net VDD at 80000 108190 81900 110090"),
]


@pytest.mark.parametrize("layer, pad, beside, over, expected", LANES)
def test_lane_beside_own_pad(tmp_path, tech, sites, layer, pad, beside, over, expected):
    maps = sites_maps(tmp_path, tech, sites)
    held = []
    if pad == "stack":
        stack = maps.stacks("VDD", 50000, 60220, "TopMetal1")
        assert stack is not None and maps.claim(stack)
        held.append(stack)

    lane = maps.strap("VDD", Wire("VDD", layer, *beside), check=False)
    assert lane is not None
    assert maps.claim(lane) is False
    faults = [fault for _, fault in maps.check(held + [lane])]
    assert any(expected in fault for fault in faults), faults

    merged = maps.strap("VDD", Wire("VDD", layer, *over), check=False)
    assert merged is not None
    assert maps.claim(merged) is True
    assert maps.check(held + [merged]) == []


# Stretch ends beside pads of the net
# The TopVia1 pad merges with a strap on track 50 (x = 115.64 um), so it
# blocks nothing there, but s0 blocks the track from y = 39.361 um. The
# stretch below must then stop 1.64 um short of the pad (38.36 um) rather
# than 640 nm short. The claimed stack's pad (59.59 um up) does the same to
# track 21 for a span that ends at 59 um.

def test_stretch_stops_clear_of_database_pad(tmp_path, tech, sites):
    maps = sites_maps(tmp_path, tech, sites)
    stretches = maps.free("VDD", "TopMetal1", 50, (20000, 180000))
    assert stretches[0] == (20000, 38360), stretches
    centre = track(50)
    assert maps.fits(Candidate(900, "VDD", "strap", "TopMetal1",
                               [Wire("VDD", "TopMetal1", centre - 1100, 20000, centre + 1100, 38360)]))
    assert not maps.fits(Candidate(901, "VDD", "strap", "TopMetal1",
                                   [Wire("VDD", "TopMetal1", centre - 1100, 20000, centre + 1100, 39360)]))


def test_stretch_stops_clear_of_claimed_pad(tmp_path, tech, sites):
    maps = sites_maps(tmp_path, tech, sites)
    assert maps.free("VDD", "TopMetal1", 21, (20000, 59000)) == [(20000, 59000)]
    assert maps.claim(maps.stacks("VDD", 50000, 60220, "TopMetal1"))
    assert maps.free("VDD", "TopMetal1", 21, (20000, 59000)) == [(20000, 57950)]
    # A stretch that runs into the pad merges with it
    assert maps.free("VDD", "TopMetal1", 21, (20000, 70000)) == [(20000, 70000)]


# Claims of candidates that share an id
# Ids come from the maps and from the selection, and copies of a candidate
# keep its id, so a claim must not take a second candidate with a claimed
# id for the first.

def test_shared_id_is_checked(tmp_path, tech, sites):
    maps = sites_maps(tmp_path, tech, sites)
    first_rect, second_rect, _ = PAIRS["TopMetal1"]
    first = maps.strap("VDD", Wire("VDD", "TopMetal1", *first_rect))
    second = maps.strap("VDD", Wire("VDD", "TopMetal1", *second_rect), check=False)
    second.id = first.id
    assert maps.claim(first)
    assert maps.claim(second) is False
    faults = [fault for _, fault in maps.check([first, second])]
    assert any(PAIR_FAULTS["TopMetal1"] in fault for fault in faults), faults

    maps.release(first)
    assert maps.claim(second) is True
    assert maps.claim(first) is False


# Rip-ups
# blockers() names the signal nets in the way of a shape, and None when
# anything else is. The VSS stripe, the clock wire, the VDD stripe at a gap,
# the macro's obstruction, the cell's pin, a routing blockage and a claimed
# shape are each in the way of one of these rectangles.

@pytest.mark.parametrize("net, layer, rect, expected", [
    ("VDD", "TopMetal1", (103000, 50000, 105200, 60000), ["n1"]),
    ("VDD", "TopMetal1", (97000, 50000, 101000, 60000), ["n1"]),
    ("VDD", "TopMetal1", (60000, 50000, 62200, 60000), []),
    ("VDD", "TopMetal1", (169000, 50000, 171200, 60000), []),
    ("VDD", "TopMetal1", (166930, 50000, 169130, 60000), None),
    ("VDD", "TopMetal1", (33000, 50000, 35200, 60000), None),
    ("VDD", "TopMetal1", (153000, 50000, 155200, 60000), None),
    ("VDD", "Metal4", (26100, 72000, 26500, 78000), None),
    ("VDD", "Metal2", (60500, 61000, 60900, 63000), None),
    ("VDD", "Metal3", (91600, 59000, 92000, 61000), ["s3"]),
    ("VDD", "Metal3", (21000, 45000, 21400, 50000), None),
    ("VDD", "Via3", (89905, 60125, 90095, 60315), ["s4"]),
    ("VDD", "Via3", (89905, 59500, 90095, 59690), []),
])
def test_blockers(tmp_path, tech, sites, net, layer, rect, expected):
    blocked = dump_module.read(str(SITES))
    blocked.blockages = {"Metal3": np.array([[20000, 40000, 22000, 56000]], dtype=np.int64)}
    maps = maps_for(tmp_path, tech, blocked)
    assert maps.blockers(net, layer, rect) == expected


def test_blockers_of_claimed_shape(tmp_path, tech, sites):
    maps = sites_maps(tmp_path, tech, sites)
    strap = maps.strap("VSS", Wire("VSS", "TopMetal1", 60000, 130000, 62200, 160000))
    assert maps.claim(strap)
    assert maps.blockers("VDD", "TopMetal1", (63000, 130000, 65200, 160000)) is None
    assert maps.blockers("VSS", "TopMetal1", (61000, 130000, 63200, 160000)) == []


# A stack at x = 90 um meets s3 and s4 on Metal3, Via3 and Metal4. With
# both ignored it is built and claimed under a VDD strap, and its rip names
# them. The claim holds its own metal only, so every other candidate still
# sees s3 and s4.

def test_stack_with_rip_up(tmp_path, tech, sites):
    maps = sites_maps(tmp_path, tech, sites)
    strap = maps.strap("VDD", Wire("VDD", "TopMetal1", 88900, 55000, 91100, 110000))
    assert strap is not None and maps.claim(strap)
    assert maps.stacks("VDD", 90000, 60220, "TopMetal1") is None
    assert maps.stacks("VDD", 90000, 60220, "TopMetal1", ignore={"s3"}) is None

    found = maps.stacks("VDD", 90000, 60220, "TopMetal1", ignore=SIGNALS)
    assert found is not None and found.rip == {"s3", "s4"}
    assert maps.blockers_of(found) == ["s3", "s4"]

    stack = maps.stacks("VDD", 90000, 60220, "TopMetal1", ignore=frozenset({"s3", "s4"}))
    assert stack is not None and stack.rip == {"s3", "s4"}
    assert strap.id in stack.depends_on
    assert maps.claim(stack)
    assert maps.check([strap, stack]) == []

    # Without its rip the same shapes short s3 and s4
    bare = Candidate(902, "VDD", "stack", "TopMetal1", list(stack.shapes))
    faults = [fault for _, fault in maps.check([bare])]
    assert any("short to net s3" in fault for fault in faults), faults
    assert maps.blockers("VSS", "Metal3", (91600, 61000, 92000, 62500)) == ["s3"]


def test_free_with_rip_up(tmp_path, tech, sites):
    maps = sites_maps(tmp_path, tech, sites)
    span = (20000, 180000)
    # Tracks 42 to 45 (97.4 to 104.24 um) lie within reach of n1
    for number in (42, 43, 44, 45):
        assert maps.free("VDD", "TopMetal1", number, span) == []
        assert maps.free("VDD", "TopMetal1", number, span, ignore={"n1"}) == [span]
    # The clock net is protected, so it is never ignored
    assert maps.free("VDD", "TopMetal1", 65, span, ignore={"clk"}) == maps.free("VDD", "TopMetal1", 65, span)

    centre = track(43)
    strap = maps.strap("VDD", Wire("VDD", "TopMetal1", centre - 1100, 90000, centre + 1100, 120000),
                       ignore={"n1"})
    assert strap is not None and strap.rip == {"n1"}
    assert maps.claim(strap)
    assert maps.check([strap]) == []
    assert maps.blockers("VSS", "TopMetal1", (103200, 130000, 105400, 160000)) == ["n1"]


# Finest pitch
# Two 2.2 um TopMetal1 straps need 1.64 um, a pitch of 3.84 um, which takes
# two 2.28 um tracks. TopMetal2 straps need 2 um up to 5 um wide and 5 um
# beyond (TM2.bR), and Metal5 1.2 um straps 0.24 um from the LEF's table.

@pytest.mark.parametrize("layer, width, pitch", [
    ("TopMetal1", 2200, 3840),
    ("TopMetal2", 2200, 4200),
    ("TopMetal2", 6000, 11000),
    ("Metal5", 1200, 1440),
])
def test_finest_pitch(tmp_path, tech, sites, layer, width, pitch):
    assert sites_maps(tmp_path, tech, sites).finest_pitch(layer, width) == pitch


def test_pitch_tracks(tmp_path, tech, sites):
    maps = sites_maps(tmp_path, tech, sites)
    found = maps.pitch_tracks("TopMetal1", 2200, (40000, 0, 60000, 200000))
    assert found == [(18, track(18), 9), (20, track(20), 10), (22, track(22), 11), (24, track(24), 12)]
    assert maps.pitch_tracks("TopMetal2", 6000, (0, 0, 200000, 30000)) == [(3, 14000, 1), (6, 26000, 2)]
    assert [item[0] for item in maps.pitch_tracks("Metal5", 1200, (0, 9000, 200000, 13000))] == [24, 28]

    # Straps of the two nets in turn on those tracks are legal together
    straps = []
    for _, centre, slot in found:
        net = "VDD" if slot % 2 == 0 else "VSS"
        straps.append(maps.strap(net, Wire(net, "TopMetal1", centre - 1100, 95000, centre + 1100, 150000)))
    assert all(straps) and all(maps.claim(strap) for strap in straps)
    assert maps.check(straps) == []
