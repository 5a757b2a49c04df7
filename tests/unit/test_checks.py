import os
import shutil
import subprocess
import sys

import pytest

from conftest import CASES, ROOT

CASE = CASES / "judged"
DROP = ROOT / "checks" / "drop.py"
CURRENT = ROOT / "checks" / "current.py"


# A judge's output folder for one VDD rail (tests/cases/judged). The rail is
# 0.44 um wide and fed by one Metal2 strap through a five-cut Via1. Two cells
# land on it at x = 4.6 to 4.86 um, one pin from above and one from below, and
# the solver's rail segments zigzag between their landings as in a real run.
# A filler lies on the rail at the worst drop, first in the voltage file.

@pytest.fixture(scope="module")
def case_odb(tmp_path_factory, flow_home):
    odb = tmp_path_factory.mktemp("judged") / "final.odb"
    result = subprocess.run(["openroad", "-no_init", "-exit", str(CASE / "layout.tcl")],
                            capture_output=True, text=True, timeout=300,
                            env=dict(os.environ, CASE_ODB=str(odb)))
    assert result.returncode == 0 and odb.exists(), result.stdout + result.stderr
    return odb


@pytest.fixture
def judged(tmp_path, case_odb):
    folder = tmp_path / "judged"
    shutil.copytree(CASE, folder)
    (folder / "layout").mkdir()
    shutil.copy(case_odb, folder / "layout" / "final.odb")
    return folder


def run_check(script, *args):
    return subprocess.run([sys.executable, str(script), *map(str, args)], capture_output=True,
                          text=True, timeout=300)


def drop(judged):
    return run_check(DROP, judged, judged / "block.toml")


def current(judged, tech_lef):
    return run_check(CURRENT, judged, "--lef", tech_lef, "--nets", "VDD")


def edit(path, old, new):
    text = path.read_text()
    assert text.count(old) == 1, f"{old!r} is not unique in {path}"
    path.write_text(text.replace(old, new))


# Fillers
# The judge gives a filler no power and never names one as the worst drop.
# At a tie it names the first powered instance in the file (u_buf here).

def test_drop_names_first_powered_instance(judged):
    result = drop(judged)
    assert result.returncode == 0, result.stdout
    assert "VDD: 3 instances, 1 filler rows left out, worst 9.10 mV at u_buf," in result.stdout


def test_drop_leaves_filler_over_budget_out(judged):
    edit(judged / "ir" / "VDD.voltage.csv", "FILLER_0_2,VDD,Metal1,2.8800,3.7800,1.190900",
         "FILLER_0_2,VDD,Metal1,2.8800,3.7800,1.185000")
    result = drop(judged)
    assert result.returncode == 0, result.stdout
    assert "worst 9.10 mV at u_buf" in result.stdout


def test_drop_cell_over_budget(judged):
    edit(judged / "ir" / "VDD.voltage.csv", "u_inv,VDD,Metal1,14.2000,3.7800,1.192300",
         "u_inv,VDD,Metal1,14.2000,3.7800,1.188500")
    result = drop(judged)
    assert result.returncode == 1
    assert "over VDD u_inv sg13g2_inv_1 11.50 mV > 10.00 mV" in result.stdout
    assert result.stdout.splitlines()[-1] == "drop: FAIL: 1 instances over their budget"


# Zigzag rail segments
# The segment from (4.6, 4.51) to (4.845, 3.33) has both ends off the rail and
# carries 0.30 mA. It is held to the rail's 0.44 um (0.44 mA), not to the
# Metal1 minimum width of 0.16 um (0.16 mA).

def test_current_zigzag_takes_rail_width(judged, tech_lef):
    result = current(judged, tech_lef)
    assert result.returncode == 0, result.stdout
    assert "VDD: worst 68% of its limit at Metal1" in result.stdout


def test_current_zigzag_over_rail_limit(judged, tech_lef):
    edit(judged / "ir" / "VDD.current.csv", "Metal1,4.6000,4.5100,Metal1,4.8450,3.3300,3.000e-04",
         "Metal1,4.6000,4.5100,Metal1,4.8450,3.3300,5.000e-04")
    result = current(judged, tech_lef)
    assert result.returncode == 1
    assert "over VDD Metal1 (4.6, 4.51)-(4.845, 3.33) 0.500 mA > 0.440 mA" in result.stdout


# Bad input
# Every fault stops the check with one FAIL line that names the file.

def remove(path):
    path.unlink()


def append(line):
    def change(path):
        path.write_text(path.read_text() + line + "\n")
    return change


@pytest.mark.parametrize("name, change, words", [
    ("ir/VDD.voltage.csv", remove, ["is missing"]),
    ("power/instances.tsv", remove, ["is missing"]),
    ("ir/VDD.voltage.csv", append("u_xor,VDD,Metal1,6.0000,3.7800,1.19l200"), ["unparsed voltage"]),
    ("ir/VDD.voltage.csv", append("u_xor,VDD,Metal1,6.0000,3.7800"), ["unparsed voltage"]),
    ("ir/VDD.voltage.csv", append("u_xor,VDD,Metal1,6.0000,3.7800,1.191000"), ["u_xor", "power table"]),
    ("power/instances.tsv", append("u_xor\tsg13g2_xor2_1\t1.0e-6"), ["unparsed line"]),
])
def test_drop_bad_input(judged, name, change, words):
    change(judged / name)
    result = drop(judged)
    last = result.stdout.splitlines()[-1]
    assert result.returncode == 1
    assert last.startswith("drop: FAIL: ") and str(judged / name) in last, last
    for word in words:
        assert word in last, last


@pytest.mark.parametrize("name, change, words", [
    ("ir/VDD.current.csv", remove, ["is missing"]),
    ("layout/final.odb", remove, ["is missing"]),
    ("ir/VDD.current.csv", append("Metal1,12.0000,3.7800,Metal1,13.0000,3.7800,2.0e-O6"), ["unparsed line"]),
    ("ir/VDD.current.csv", append("Metal1,12.0000,3.7800,Metal1,13.0000"), ["unparsed line"]),
    ("ir/VDD.current.csv", append("Metal2,15.0000,1.0000,Metal2,15.0000,2.0000,1.000e-06"),
     ["no Metal2 shape", "(15, 1)-(15, 2)"]),
])
def test_current_bad_input(judged, tech_lef, name, change, words):
    change(judged / name)
    result = current(judged, tech_lef)
    last = result.stdout.splitlines()[-1]
    assert result.returncode == 1
    assert last.startswith("current: FAIL: ") and str(judged / name) in last, last
    for word in words:
        assert word in last, last


# A segment from one wire into another that overlaps it takes the narrower width

def test_current_segment_across_overlapping_wires():
    sys.path.insert(0, str(ROOT / "checks"))
    import current
    wires = current.Buckets(10000)
    wires.add((17000, 800000, 27000, 900000), "piece")
    wires.add((17000, 898000, 25000, 1000000), "narrower piece")
    found = current.segment_width(wires, [], (22200, 886000), (24920, 913180), 1000, 160)
    assert found == 8000
    apart = current.Buckets(10000)
    apart.add((17000, 800000, 27000, 900000), "piece")
    apart.add((17000, 905000, 25000, 1000000), "piece beyond a gap")
    assert current.segment_width(apart, [], (22200, 886000), (24920, 913180), 1000, 160) is None


def test_current_segment_found_from_its_ends():
    # The second piece lies in no bucket near the segment's middle
    sys.path.insert(0, str(ROOT / "checks"))
    import current
    wires = current.Buckets(20000)
    wires.add((75920, 825200, 100280, 903000), "piece")
    wires.add((75920, 900800, 100280, 978600), "next piece")
    assert current.segment_width(wires, [], (97710, 885260), (97710, 907060), 1000, 160) == 24360


# A long TopMetal1 segment through four overlapping pieces of one strap
# The third piece lies in no bucket near the segment's ends or middle, so only
# a search along the whole segment finds it.

STRAP = [(454605, 636200, 478555, 714000), (454605, 711800, 478555, 789600),
         (454605, 787400, 478555, 865200), (454605, 863000, 478555, 897800)]


def strap_width(pieces):
    sys.path.insert(0, str(ROOT / "checks"))
    import current
    wires = current.Buckets(20 * 1000)
    for rect in pieces:
        wires.add(rect, "piece")
    return current.segment_width(wires, [], (473440, 894320), (475400, 653520), 1000, 1640)


def test_current_segment_through_strap_pieces():
    assert strap_width(STRAP) == 23950


def test_current_segment_not_bridged_across_gap():
    third = (454605, 790600, 478555, 865200)
    assert strap_width([STRAP[0], STRAP[1], third, STRAP[3]]) is None


def test_current_segment_held_to_narrow_middle_piece():
    third = (458555, 787400, 478555, 865200)
    assert strap_width([STRAP[0], STRAP[1], third, STRAP[3]]) == 20000
