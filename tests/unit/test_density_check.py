import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

# A report database in the form that the kit's density deck writes, with one
# global-density marker and one window marker
ITEM = """  <item>
   <tags/>
   <category>'{rule}'</category>
   <cell>top</cell>
   <visited>false</visited>
   <multiplicity>1</multiplicity>
   <values>
    <value>polygon: {polygon}</value>
    <value>text: 'ratio_percent     : {ratio}'</value>
   </values>
  </item>
"""

DATABASE = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories>
  <category><name>M1.j</name></category>
  <category><name>M2Fil.h</name></category>
 </categories>
 <items>
{items} </items>
</report-database>
"""

WHOLE = "(0,0;0,910;910,910;910,0)"
WINDOW = "(0,0;0,800;800,800;800,0)"


def database(folder, name, markers):
    path = folder / name
    path.write_text(DATABASE.format(items="".join(ITEM.format(rule=rule, polygon=polygon, ratio=ratio)
                                                  for rule, polygon, ratio in markers)))
    return path


def check(start, result):
    return subprocess.run([sys.executable, str(ROOT / "checks" / "density.py"), str(start), str(result)],
                          capture_output=True, text=True)


def test_same_markers_pass_with_other_densities(tmp_path):
    start = database(tmp_path, "start.lyrdb", [("M1.j", WHOLE, "31.5"), ("M2Fil.h", WINDOW, "20.0")])
    result = database(tmp_path, "result.lyrdb", [("M1.j", WHOLE, "31.6"), ("M2Fil.h", WINDOW, "21.0")])
    run = check(start, result)
    assert run.returncode == 0, run.stdout
    assert "density: PASS: 2 markers" in run.stdout


def test_fewer_markers_pass(tmp_path):
    start = database(tmp_path, "start.lyrdb", [("M1.j", WHOLE, "31.5"), ("M2Fil.h", WINDOW, "20.0")])
    result = database(tmp_path, "result.lyrdb", [("M1.j", WHOLE, "31.6")])
    assert check(start, result).returncode == 0


@pytest.mark.parametrize("markers", [
    [("M1.j", WHOLE, "31.5"), ("M2Fil.h", WINDOW, "20.0"), ("TM1.c", WHOLE, "17.0")],   # a new rule
    [("M1.j", WHOLE, "31.5"), ("M2Fil.h", WHOLE, "20.0")],                              # another window
    [("M1.j", WHOLE, "31.5"), ("M2Fil.h", WINDOW, "20.0"), ("M2Fil.h", WINDOW, "20.0")],  # one more
], ids=["new_rule", "moved_window", "repeated"])
def test_new_marker_fails(tmp_path, markers):
    start = database(tmp_path, "start.lyrdb", [("M1.j", WHOLE, "31.5"), ("M2Fil.h", WINDOW, "20.0")])
    result = database(tmp_path, "result.lyrdb", markers)
    run = check(start, result)
    assert run.returncode == 1
    assert "density: FAIL" in run.stdout


@pytest.mark.parametrize("text", ["", "<report-database>", "<other/>",
                                  "<report-database><items/></report-database>"],
                         ids=["empty", "cut", "other", "no_categories"])
def test_unreadable_database_fails(tmp_path, text):
    start = database(tmp_path, "start.lyrdb", [("M1.j", WHOLE, "31.5")])
    result = tmp_path / "result.lyrdb"
    result.write_text(text)
    run = check(start, result)
    assert run.returncode == 1
    assert "density: FAIL" in run.stdout


def test_missing_database_fails(tmp_path):
    start = database(tmp_path, "start.lyrdb", [("M1.j", WHOLE, "31.5")])
    run = check(start, tmp_path / "absent.lyrdb")
    assert run.returncode == 1
