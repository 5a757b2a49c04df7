import os
import shutil
import subprocess
from types import SimpleNamespace

import numpy as np
import pytest

from conftest import CASES, ConfigFolder
from pardalote import config as config_module
from pardalote import dump as dump_module
from pardalote import lef
from pardalote.errors import InputError
from pardalote.shapes import Candidate, Via, Wire
from pardalote.tracks import TrackMaps

# The blockage case
# block.tcl builds a 200 um block with TopMetal1 tracks at x = 1640 + 2280k
# and one VDD TopMetal2 stripe at y = 100..105 um. A routing blockage on
# TopMetal1 covers x = 60..66 um from y = 20 to 180 um, and one on TopVia2
# covers x = 120..126 um, y = 99..106 um, where TopMetal1 straps would
# cross the stripe. The other files are its grid dump.
#
# A 2.2 um TopMetal1 strap keeps 1.64 um from the blockage, so its centre
# lies at 57.26 um or less, or at 68.74 um or more: tracks 24 (56.36) and
# 30 (70.04) are free, 25 to 29 are not. A TopVia2 cut (0.9 um) keeps
# 1.06 um from the cut blockage, and a strap's only via is at its crossing
# with the stripe, so tracks 52 to 55 (120.2 to 127.04 um) give no strap.
# Track 56 (129.32 um) puts its cut 2.87 um from the blockage and is offered.

CASE = CASES / "dumps" / "blockage"
CORE = (10000, 10000, 190000, 190000)
METAL_BLOCKAGE = (60000, 20000, 66000, 180000)
CUT_BLOCKAGE = (120000, 99000, 126000, 106000)
DUMP_FILES = ("block.tsv", "pg.tsv", "insts.tsv", "nets.txt", "shapes.tsv")


def track(k):
    return 1640 + 2280 * k


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2])
    dy = max(b[1] - a[3], a[1] - b[3])
    if dx > 0 and dy > 0:
        return (dx * dx + dy * dy) ** 0.5
    return max(dx, dy)


@pytest.fixture(scope="module")
def tech(tech_lef):
    return lef.read_tech(str(tech_lef))


def maps_for(tmp_path, tech, dump):
    folder = ConfigFolder(tmp_path, "square.pads")
    return TrackMaps(tech, dump, config_module.load(folder.path), set())


def case_with(tmp_path, rows):
    """A copy of the case whose shapes.tsv holds the given rows instead."""
    folder = tmp_path / "case"
    shutil.copytree(CASE, folder, ignore=shutil.ignore_patterns("*.tcl"))
    (folder / "shapes.tsv").write_text("".join(row + "\n" for row in rows))
    return folder


def strap_centres(candidates):
    return {(shape.x1 + shape.x2) // 2 for candidate in candidates for shape in candidate.shapes
            if isinstance(shape, Wire)}


# What the dump script writes

def test_case_is_the_dump_of_its_block(tmp_path):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH", pytrace=False)
    odb = tmp_path / "case.odb"
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(CASE / "block.tcl")],
                            capture_output=True, text=True, timeout=300,
                            env=dict(os.environ, PARDALOTE_CASE_ODB=str(odb)))
    assert result.returncode == 0 and odb.is_file(), result.stdout + result.stderr
    dump_module.write(SimpleNamespace(block=SimpleNamespace(odb=str(odb), lefs=[])), tmp_path / "dump")
    for name in DUMP_FILES:
        assert (tmp_path / "dump" / name).read_text() == (CASE / name).read_text(), name


def test_rows_read():
    dump = dump_module.read(str(CASE))
    assert dump.blockage_rows == [
        dump_module.Blockage("TopMetal1", METAL_BLOCKAGE, -1, -1, ()),
        dump_module.Blockage("TopVia2", CUT_BLOCKAGE, -1, -1, ()),
    ]
    assert sorted(dump.blockages) == ["TopMetal1", "TopVia2"]
    assert dump.blockages["TopMetal1"].tolist() == [list(METAL_BLOCKAGE)]
    assert dump.blockage_rules["TopVia2"].tolist() == [[-1, -1]]


def test_rows_with_rules_and_kinds(tmp_path):
    folder = case_with(tmp_path, ["B\tMetal4\t0\t0\t100\t100\t500\t-\t-",
                                  "B\tMetal5\t0\t0\t100\t100\t-\t800\t-",
                                  "B\tMetal3\t0\t0\t100\t100\t-\t-\tfills",
                                  "B\tMetal2\t0\t0\t100\t100\t-\t-\tslots,except_pg"])
    dump = dump_module.read(str(folder))
    assert [(row.layer, row.spacing, row.width, row.kinds) for row in dump.blockage_rows] == [
        ("Metal4", 500, -1, ()), ("Metal5", -1, 800, ()),
        ("Metal3", -1, -1, ("fills",)), ("Metal2", -1, -1, ("slots", "except_pg"))]
    # Only blockages that bar supply wiring reach the maps
    assert sorted(dump.blockages) == ["Metal4", "Metal5"]
    assert dump.blockage_rules["Metal5"].tolist() == [[-1, 800]]


@pytest.mark.parametrize("row, words", [
    ("B\tTopMetal1\t60000\t20000\t66000\t180000", "6 fields, expected 9"),
    ("B\tTopMetal1\t60000\t20000\t66000\t180000\t-\t-", "8 fields, expected 9"),
    ("B\tTopMetal1\t60000\t20000\t66000\t180000\t-\t-\t-\t-", "10 fields, expected 9"),
    ("B\tTopMetal1\t60000\t20000\t66.5\t180000\t-\t-\t-", "expected an integer"),
    ("B\tTopMetal1\t60000\t20000\t66000\t180000\tnone\t-\t-", "expected an integer"),
    ("B\tTopMetal1\t60000\t20000\t66000\t180000\t-\t-100\t-", "width -100 is negative"),
    ("B\tTopMetal1\t60000\t20000\t66000\t180000\t-\t-\tplacement", "unknown blockage kind 'placement'"),
    ("B\tTopMetal1\t60000\t20000\t66000\t180000\t-\t-\tfills,", "unknown blockage kind ''"),
])
def test_bad_row_names_file_and_line(tmp_path, row, words):
    folder = case_with(tmp_path, ["B\tTopVia2\t120000\t99000\t126000\t106000\t-\t-\t-", row])
    with pytest.raises(InputError) as caught:
        dump_module.read(str(folder))
    text = str(caught.value)
    assert str(folder / "shapes.tsv") in text and "line 2:" in text and words in text, text


# No candidate in a blockage

@pytest.fixture(scope="module")
def case_straps(tmp_path_factory, tech):
    maps = maps_for(tmp_path_factory.mktemp("blockage"), tech, dump_module.read(str(CASE)))
    return maps, maps.straps("VDD", "TopMetal1", CORE)


def test_no_strap_in_metal_blockage(case_straps):
    _, candidates = case_straps
    found = strap_centres(candidates)
    assert track(24) in found and track(30) in found
    assert not found & {track(k) for k in range(25, 30)}
    for candidate in candidates:
        for shape in candidate.shapes:
            rects = [shape.rect] if isinstance(shape, Wire) else \
                [shape.bottom_rect] if shape.bottom == "TopMetal1" else []
            for rect in rects:
                assert gap(rect, METAL_BLOCKAGE) >= 1640, (candidate.id, rect)


def test_no_via_in_cut_blockage(case_straps):
    _, candidates = case_straps
    found = strap_centres(candidates)
    assert track(56) in found
    assert not found & {track(k) for k in range(52, 56)}
    for candidate in candidates:
        for shape in candidate.shapes:
            if isinstance(shape, Via) and shape.cut_layer == "TopVia2":
                for cut in shape.cut_rects():
                    assert gap(cut, CUT_BLOCKAGE) >= 1060, (candidate.id, cut)


def test_tracks_free_without_blockages(tmp_path, tech):
    dump = dump_module.read(str(case_with(tmp_path, [])))
    found = strap_centres(maps_for(tmp_path, tech, dump).straps("VDD", "TopMetal1", CORE))
    assert {track(k) for k in range(25, 30)} <= found
    assert {track(k) for k in range(52, 56)} <= found


def test_rules_pass_names_blockage(case_straps):
    maps, _ = case_straps
    inside = Candidate(999, "VDD", "strap", "TopMetal1", [Wire("VDD", "TopMetal1", 62000, 95000, 64200, 110000)])
    faults = [fault for _, fault in maps.check([inside])]
    assert any("short to an obstruction, pin or blockage on TopMetal1" in fault for fault in faults), faults


@pytest.mark.parametrize("kind", ["fills", "slots", "except_pg"])
def test_blockage_of_other_wiring_leaves_straps(tmp_path, tech, kind):
    rows = [f"B\tTopMetal1\t60000\t20000\t66000\t180000\t-\t-\t{kind}"]
    dump = dump_module.read(str(case_with(tmp_path, rows)))
    found = strap_centres(maps_for(tmp_path, tech, dump).straps("VDD", "TopMetal1", CORE))
    assert {track(k) for k in range(25, 30)} <= found


def test_own_spacing(tmp_path, tech):
    # SPACING 5 um grows the blockage by 5 - 1.64 um, so a strap keeps 5 um
    # from it: centres up to 53.9 um or from 72.1 um, tracks 22 (51.8) and
    # 31 (72.32) free, 23 and 30 not.
    rows = ["B\tTopMetal1\t60000\t20000\t66000\t180000\t5000\t-\t-"]
    dump = dump_module.read(str(case_with(tmp_path, rows)))
    maps = maps_for(tmp_path, tech, dump)
    found = strap_centres(maps.straps("VDD", "TopMetal1", CORE))
    assert track(22) in found and track(31) in found
    assert track(23) not in found and track(30) not in found


def test_design_rule_width(tmp_path, tech):
    # A TopMetal2 blockage counted 6 um wide needs the 5 um of TM2.bR over a
    # long run, 3 um more than the plain 2 um, so it grows by 3 um. On
    # TopMetal1, with one plain spacing, a width changes nothing.
    rows = ["B\tTopMetal2\t40000\t150000\t80000\t152000\t-\t6000\t-",
            "B\tTopMetal1\t60000\t20000\t66000\t180000\t-\t20000\t-"]
    dump = dump_module.read(str(case_with(tmp_path, rows)))
    maps = maps_for(tmp_path, tech, dump)
    assert (37000, 147000, 83000, 155000) in [tuple(rect) for rect in maps.index["TopMetal2"].rects.tolist()]
    assert METAL_BLOCKAGE in [tuple(rect) for rect in maps.index["TopMetal1"].rects.tolist()]


def test_width_on_cut_layer_refused(tmp_path, tech):
    folder = case_with(tmp_path, ["B\tTopVia2\t120000\t99000\t126000\t106000\t-\t1000\t-"])
    with pytest.raises(InputError, match="cut layer TopVia2 gives a design-rule width"):
        maps_for(tmp_path, tech, dump_module.read(str(folder)))


def test_blockage_holds_no_metal(case_straps):
    maps, _ = case_straps
    worst, whole = maps.density_share("TopMetal1")
    assert worst == 0.0 and whole == 0.0
    assert np.all(maps._density_grid("TopMetal1")["metal"] == 0)
