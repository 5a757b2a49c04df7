import dataclasses
import os
import re
import shutil
import subprocess
from types import SimpleNamespace

import pytest

from conftest import CASES, ConfigFolder
from pardalote import config as config_module
from pardalote import dump as dump_module
from pardalote import lef
from pardalote.errors import InputError
from pardalote.shapes import Candidate, Via, Wire
from pardalote.tracks import TrackMaps

# The case
# A 200 um block whose only supply metal is a VDD TopMetal1 stripe at
# x = 98.9 to 101.1 um and a VDD Metal1 rail at y = 40 to 40.44 um. Metal5
# (2.0 um), TopMetal1 and TopMetal2 (2.2 um) are permitted, so a TopMetal2
# strap joins the stripe by one TopVia2 cut and a Metal5 strap by TopVia1.
#
# Routing blockages that bar every shape:
#   TopMetal2  x = 80 to 120 um, y = 60 to 63 um
#   TopVia2    x = 99 to 101 um, y = 118 to 122 um, on the stripe
#   Metal5     x = 20 to 180 um, y = 150 to 151 um
#   Metal5     x = 95 to 105 um, y = 38 to 42 um, over the rail crossing
# and four on Metal2 to Via1 at (150, 150) um with a spacing, a width or
# kinds, far from any supply shape.
#
# TopMetal2 tracks lie at y = 2 + 4k um. A 2.2 um strap keeps the plain
# 2 um from the 3 um by 40 um blockage (TM2.bR needs a run over 50 um), so
# its centre lies at 56.9 um or below, or at 66.1 um or above: tracks 13
# (54) and 17 (70) are offered, 14 to 16 are not. A TopVia2 cut (0.9 um)
# keeps 1.06 um from the cut blockage, so the strap's only via fits on
# tracks 28 (114) and 31 (126) and not on 29 and 30.
#
# Metal5 tracks lie at y = 0.48k um. A 2.0 um strap beside the 160 um long
# Metal5 blockage takes the table's 0.24 um (width over 0.39 um, run over
# 10 um), so centres up to 148.76 um or from 152.24 um: tracks 309 and 318
# are offered, 310 to 317 are not.

CASE = CASES / "dumps" / "spec_blockage"
CORE = (10000, 10000, 190000, 190000)
STRIPE_X = 100000
TM2_BLOCKAGE = (80000, 60000, 120000, 63000)
CUT_BLOCKAGE = (99000, 118000, 101000, 122000)
M5_BLOCKAGE = (20000, 150000, 180000, 151000)
M5_CROSSING = (95000, 38000, 105000, 42000)
RAIL_Y = 40220


def tm2_track(k):
    return 2000 + 4000 * k


def m5_track(k):
    return 480 * k


def gap(a, b):
    """Gap between two rectangles with square corners, negative when they overlap."""
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def row(layer, rect, spacing="-", width="-", kinds="-"):
    return "\t".join(["B", layer, *map(str, rect), str(spacing), str(width), kinds])


BASE_ROWS = (CASE / "shapes.tsv").read_text().splitlines()


def replaced(rect, *rows):
    """The case's rows with the blockage at rect swapped for the given rows."""
    text = "\t".join(map(str, rect))
    kept = [line for line in BASE_ROWS if text not in line]
    assert len(kept) == len(BASE_ROWS) - 1, f"no single blockage at {rect}"
    return kept + list(rows)


@pytest.fixture(scope="module")
def tech(tech_lef):
    return lef.read_tech(str(tech_lef))


@pytest.fixture(scope="module")
def config(tmp_path_factory):
    folder = ConfigFolder(tmp_path_factory.mktemp("config"), "square.pads")
    folder.replace('[[policy.layer]]\nname = "TopMetal1"',
                   '[[policy.layer]]\nname = "Metal5"\ndirection = "horizontal"\nwidth_um = 2.0\n'
                   '[[policy.layer]]\nname = "TopMetal1"')
    return config_module.load(folder.path)


def case_folder(tmp_path, rows=None):
    folder = tmp_path / "dump"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(CASE, folder, ignore=shutil.ignore_patterns("*.tcl"))
    if rows is not None:
        (folder / "shapes.tsv").write_text("".join(line + "\n" for line in rows))
    return folder


def maps_of(tmp_path, tech, config, rows=None):
    return TrackMaps(tech, dump_module.read(str(case_folder(tmp_path, rows))), config, set())


def wires(candidates, layer):
    return [shape for candidate in candidates for shape in candidate.shapes
            if isinstance(shape, Wire) and shape.layer == layer]


def offered(maps, layer):
    """Centres of the straps on layer that reach the stripe."""
    return {(wire.y1 + wire.y2) // 2 for wire in wires(maps.straps("VDD", layer, CORE), layer)
            if wire.x1 <= STRIPE_X <= wire.x2}


def pads_on(candidates, layer):
    rects = []
    for candidate in candidates:
        for shape in candidate.shapes:
            if isinstance(shape, Via):
                if shape.bottom == layer:
                    rects.append(shape.bottom_rect)
                if shape.top == layer:
                    rects.append(shape.top_rect)
    return rects


def cuts_on(candidates, layer):
    return [cut for candidate in candidates for shape in candidate.shapes
            if isinstance(shape, Via) and shape.cut_layer == layer for cut in shape.cut_rects()]


def moved(candidate, dy, number):
    shapes = [dataclasses.replace(shape, y1=shape.y1 + dy, y2=shape.y2 + dy) if isinstance(shape, Wire)
              else dataclasses.replace(shape, y=shape.y + dy) for shape in candidate.shapes]
    return Candidate(number, candidate.net, candidate.kind, candidate.layer, shapes)


# Rows of the dump

def test_dump_writes_routing_blockages(tmp_path):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH", pytrace=False)
    odb = tmp_path / "case.odb"
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(CASE / "block.tcl")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300,
                            env=dict(os.environ, PARDALOTE_CASE_ODB=str(odb)))
    assert result.returncode == 0 and odb.is_file(), result.stdout + result.stderr
    dump_module.write(SimpleNamespace(block=SimpleNamespace(odb=str(odb), lefs=[])), tmp_path / "dump")
    written = [line for line in (tmp_path / "dump" / "shapes.tsv").read_text().splitlines()
               if line.startswith("B\t")]
    assert sorted(written) == sorted(BASE_ROWS)


def rule(value):
    return None if value is None or value < 0 else value


def test_rows_read_with_their_fields():
    dump = dump_module.read(str(CASE))
    found = [(item.layer, tuple(item.rect), rule(item.spacing), rule(item.width), tuple(item.kinds))
             for item in dump.blockage_rows]
    area = (150000, 150000, 160000, 160000)
    assert found == [
        ("TopMetal2", TM2_BLOCKAGE, None, None, ()),
        ("TopVia2", CUT_BLOCKAGE, None, None, ()),
        ("Metal5", M5_BLOCKAGE, None, None, ()),
        ("Metal5", M5_CROSSING, None, None, ()),
        ("Metal2", area, 500, None, ()),
        ("Metal3", area, None, 800, ()),
        ("Metal4", area, None, None, ("fills", "slots")),
        ("Via1", area, None, None, ("except_pg",)),
    ]


@pytest.mark.parametrize("text", [
    "B\tMetal5\t-500\t0\t100\t100\t0\t0\t-",
    "B\tMetal5\t0\t0\t100\t100\t-\t-\tfills,slots,except_pg",
    "B\tTopVia1\t0\t0\t100\t100\t300\t-\tslots",
])
def test_legal_rows_read(tmp_path, text):
    folder = case_folder(tmp_path, BASE_ROWS + [text])
    dump = dump_module.read(str(folder))
    assert len(dump.blockage_rows) == len(BASE_ROWS) + 1


BAD_ROWS = [
    "B\tTopMetal2\t0\t0\t100\t100\t-\t-",
    "B\tTopMetal2\t0\t0\t100\t100\t-\t-\t-\t-",
    "B\tTopMetal2\t0\t0\t100.5\t100\t-\t-\t-",
    "B\tTopMetal2\t0\t1e3\t100\t100\t-\t-\t-",
    "B\tTopMetal2\t\t0\t100\t100\t-\t-\t-",
    "B\tTopMetal2\t0\t0\t100\t100\t-5\t-\t-",
    "B\tTopMetal2\t0\t0\t100\t100\t\t-\t-",
    "B\tTopMetal2\t0\t0\t100\t100\t-\twide\t-",
    "B\tTopMetal2\t0\t0\t100\t100\t-\t-\tplacement",
    "B\tTopMetal2\t0\t0\t100\t100\t-\t-\tfills;slots",
    "B\tTopMetal2\t0\t0\t100\t100\t-\t-\tFILLS",
    "B\tTopMetal2\t0\t0\t100\t100\t-\t-\t-,fills",
    "B\tTopMetal2\t0\t0\t100\t100\t-\t-\t",
    "B\tTopMetal2\t60_000\t0\t100\t100\t-\t-\t-",
]


@pytest.mark.parametrize("text", BAD_ROWS)
def test_bad_row_refused_with_file_and_line(tmp_path, text):
    folder = case_folder(tmp_path, [BASE_ROWS[0], "S\tn1\tMetal2\t0\t0\t200\t1000", text, BASE_ROWS[1]])
    with pytest.raises(InputError) as caught:
        dump_module.read(str(folder))
    message = str(caught.value)
    assert str(folder / "shapes.tsv") in message, message
    assert re.search(r"\bline 3\b", message), message


# Straps and vias on permitted layers

def test_no_strap_in_metal_blockage(tmp_path, tech, config):
    maps = maps_of(tmp_path, tech, config)
    found = offered(maps, "TopMetal2")
    assert {tm2_track(13), tm2_track(17)} <= found
    assert not found & {tm2_track(k) for k in (14, 15, 16)}
    candidates = maps.straps("VDD", "TopMetal2", CORE)
    for rect in [wire.rect for wire in wires(candidates, "TopMetal2")] + pads_on(candidates, "TopMetal2"):
        assert gap(rect, TM2_BLOCKAGE) >= 2000, rect


def test_no_via_cut_at_cut_blockage(tmp_path, tech, config):
    maps = maps_of(tmp_path, tech, config)
    found = offered(maps, "TopMetal2")
    assert {tm2_track(28), tm2_track(31)} <= found
    assert not found & {tm2_track(29), tm2_track(30)}
    for cut in cuts_on(maps.straps("VDD", "TopMetal2", CORE), "TopVia2"):
        assert gap(cut, CUT_BLOCKAGE) >= 1060, cut


def test_no_metal5_strap_in_blockage(tmp_path, tech, config):
    maps = maps_of(tmp_path, tech, config)
    found = offered(maps, "Metal5")
    assert {m5_track(309), m5_track(318)} <= found
    assert not found & {m5_track(k) for k in range(310, 318)}
    candidates = maps.straps("VDD", "Metal5", CORE)
    for rect in [wire.rect for wire in wires(candidates, "Metal5")] + pads_on(candidates, "Metal5"):
        assert gap(rect, M5_BLOCKAGE) >= 240, rect


@pytest.mark.parametrize("kinds", ["fills", "slots", "except_pg", "fills,slots"])
def test_blockage_of_other_wiring_leaves_supply_free(tmp_path, tech, config, kinds):
    maps = maps_of(tmp_path, tech, config, replaced(TM2_BLOCKAGE, row("TopMetal2", TM2_BLOCKAGE, kinds=kinds)))
    assert {tm2_track(k) for k in (14, 15, 16)} <= offered(maps, "TopMetal2")


def test_stack_pads_not_in_blockage(tmp_path, tech, config):
    # The Metal5 blockage over the crossing of the rail and the stripe leaves
    # no room for the Via4 and TopVia1 pads, so there is no stack.
    assert maps_of(tmp_path, tech, config).stacks("VDD", STRIPE_X, RAIL_Y, "TopMetal1") is None
    for rows in (replaced(M5_CROSSING), replaced(M5_CROSSING, row("Metal5", M5_CROSSING, kinds="fills"))):
        stack = maps_of(tmp_path, tech, config, rows).stacks("VDD", STRIPE_X, RAIL_Y, "TopMetal1")
        assert stack is not None and pads_on([stack], "Metal5")


@pytest.mark.parametrize("left", [101000, 101100, 101200, 101500])
def test_stack_pads_keep_spacing_to_blockage(tmp_path, tech, config, left):
    # A blockage just right of the crossing, from x = left to 105 um. Every
    # Metal5 pad of a stack keeps at least the table's smallest spacing. From
    # 101.5 um the full stack (pads to x = 100.965 um) fits.
    blockage = (left, 38000, 105000, 42000)
    maps = maps_of(tmp_path, tech, config, replaced(M5_CROSSING, row("Metal5", blockage)))
    stack = maps.stacks("VDD", STRIPE_X, RAIL_Y, "TopMetal1")
    assert stack is not None or left < 101500
    if stack is not None:
        for pad in pads_on([stack], "Metal5"):
            assert gap(pad, blockage) >= 210, (pad, blockage)


def test_rules_pass_refuses_shapes_in_blockages(tmp_path, tech, config):
    maps = maps_of(tmp_path, tech, config)
    candidates = maps.straps("VDD", "TopMetal2", CORE)
    by_track = {(wire.y1 + wire.y2) // 2: candidate for candidate in candidates
                for wire in wires([candidate], "TopMetal2") if wire.x1 <= STRIPE_X <= wire.x2}
    clear = [by_track[tm2_track(13)], by_track[tm2_track(28)]]
    assert maps.check(clear) == []
    # Track 13 moved to 15 runs through the metal blockage, and 28 moved to
    # 29 puts its cut on the cut blockage.
    for candidate, dy in ((clear[0], 8000), (clear[1], 4000)):
        faults = maps.check([moved(candidate, dy, 900 + dy)])
        assert faults, f"candidate {candidate.id} moved by {dy} DBU passed the rules"


# Spacing around a blockage
# SPACING s grows a blockage by s less the plain spacing, and a
# DESIGNRULEWIDTH w by the spacing for w at the longest run less the plain
# spacing. The grown blockage then gets the ordinary spacing.

def test_own_spacing_on_topmetal2(tmp_path, tech, config):
    # SPACING 5 um grows it by 3 um to 9 um by 46 um, which still takes the
    # plain 2 um (TM2.bR needs a run over 50 um). Centres up to 53.9 um or
    # from 69.1 um: track 12 (50) and 17 (70) are offered, 13 (54) is not.
    maps = maps_of(tmp_path, tech, config, replaced(TM2_BLOCKAGE, row("TopMetal2", TM2_BLOCKAGE, spacing=5000)))
    found = offered(maps, "TopMetal2")
    assert {tm2_track(12), tm2_track(17)} <= found
    assert not found & {tm2_track(k) for k in range(13, 17)}
    for wire in wires(maps.straps("VDD", "TopMetal2", CORE), "TopMetal2"):
        assert gap(wire.rect, TM2_BLOCKAGE) >= 5000, wire


@pytest.mark.parametrize("width, below", [(6000, 12), (4000, 13)])
def test_design_rule_width_on_topmetal2(tmp_path, tech, config, width, below):
    # Counted 6 um wide, the blockage needs the 5 um of TM2.bR at the
    # longest run, so it grows by 3 um as with SPACING 5 um. At 4 um the
    # plain 2 um holds and nothing changes.
    maps = maps_of(tmp_path, tech, config, replaced(TM2_BLOCKAGE, row("TopMetal2", TM2_BLOCKAGE, width=width)))
    found = offered(maps, "TopMetal2")
    assert {tm2_track(below), tm2_track(17)} <= found
    assert not found & {tm2_track(k) for k in range(below + 1, 17)}


def test_own_spacing_on_cut_layer(tmp_path, tech, config):
    # SPACING 4 um on TopVia2: a cut at y_k keeps 4 um, so y_k <= 113.55 um
    # or y_k >= 126.45 um. Tracks 27 (110) and 32 (130) are offered, 28 to
    # 31 are not.
    maps = maps_of(tmp_path, tech, config, replaced(CUT_BLOCKAGE, row("TopVia2", CUT_BLOCKAGE, spacing=4000)))
    found = offered(maps, "TopMetal2")
    assert {tm2_track(27), tm2_track(32)} <= found
    assert not found & {tm2_track(k) for k in range(28, 32)}
    for cut in cuts_on(maps.straps("VDD", "TopMetal2", CORE), "TopVia2"):
        assert gap(cut, CUT_BLOCKAGE) >= 4000, cut


def test_own_spacing_on_metal5(tmp_path, tech, config):
    # Metal5's smallest spacing is the table's 0.21 um. SPACING 1 um grows
    # the blockage by 0.79 um to y = 149.21 to 151.79 um, and a 2.0 um strap
    # keeps the ordinary 0.24 um from that: centres up to 147.97 um or from
    # 153.03 um. Track 308 (147.84 um, 1.16 um from the blockage) and 319
    # (153.12 um) are offered, 309 to 318 are not.
    maps = maps_of(tmp_path, tech, config, replaced(M5_BLOCKAGE, row("Metal5", M5_BLOCKAGE, spacing=1000)))
    found = offered(maps, "Metal5")
    assert not found & {m5_track(k) for k in range(309, 319)}
    for wire in wires(maps.straps("VDD", "Metal5", CORE), "Metal5"):
        assert gap(wire.rect, M5_BLOCKAGE) >= 1000, wire
    assert {m5_track(308), m5_track(319)} <= found


def test_design_rule_width_on_cut_layer_refused(tmp_path, tech, config):
    folder = case_folder(tmp_path, replaced(CUT_BLOCKAGE, row("TopVia2", CUT_BLOCKAGE, width=1000)))
    with pytest.raises(InputError) as caught:
        TrackMaps(tech, dump_module.read(str(folder)), config, set())
    message = str(caught.value)
    assert str(folder) in message and "TopVia2" in message, message
