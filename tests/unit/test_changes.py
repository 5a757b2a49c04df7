import hashlib
import json
import subprocess

import pytest

import pardalote
from conftest import ConfigFolder, assert_refused, built, run_pardalote
from pardalote import changes
from pardalote import config as config_module
from pardalote.errors import InputError
from pardalote.shapes import Candidate, Via, Wire

STRAP = Wire("VDD", "TopMetal1", 100000, 20000, 102200, 980000, "STRIPE")
VIA = Via("VDD", "TopVia2", "TopMetal1", "TopMetal2", 101100, 500000, 900, 900, 2, 2, 1060, 1060,
          (100, 100), (100, 100))
STACK = Via("VSS", "Via4", "Metal4", "Metal5", 30000, 40000, 190, 190, 1, 3, 220, 220, (50, 5), (5, 50))

HASHES = {"odb": "a" * 64, "config": "b" * 64, "pad_plan": "c" * 64, "power": "d" * 64,
          "spef_slow": "e" * 64, "spef_fast": "f" * 64, "sdc_func": "0" * 64}


def candidates():
    return [Candidate(7, "VDD", "strap", "TopMetal1", [STRAP, VIA], hotspot="VDD-2"),
            Candidate(9, "VSS", "stack", "Metal5", [STACK], hotspot="VSS-1")]


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# Writing and reading

def test_document(tmp_path):
    path = tmp_path / "changes.json"
    changes.write(path, candidates(), HASHES)
    document = json.loads(path.read_text())

    assert document["format"] == "pardalote-changes/1"
    assert document["tool_version"] == pardalote.__version__
    assert document["dbu"] == 1000
    assert document["inputs"] == HASHES
    assert isinstance(document["settings"], str)
    assert document["shapes"][0] == {
        "id": 1, "candidate": 7, "hotspot": "VDD-2", "net": "VDD", "kind": "wire",
        "layer": "TopMetal1", "rect": [100000, 20000, 102200, 980000], "shape": "STRIPE"}
    assert document["shapes"][1] == {
        "id": 2, "candidate": 7, "hotspot": "VDD-2", "net": "VDD", "kind": "via",
        "cut_layer": "TopVia2", "bottom": "TopMetal1", "top": "TopMetal2",
        "center": [101100, 500000], "cut": [900, 900], "rows": 2, "cols": 2,
        "spacing": [1060, 1060], "enclosure_bottom": [100, 100], "enclosure_top": [100, 100]}
    assert [shape["id"] for shape in document["shapes"]] == [1, 2, 3]
    assert document["shapes"][2]["candidate"] == 9


def test_round_trip(tmp_path):
    path = tmp_path / "changes.json"
    changes.write(path, candidates(), HASHES)
    listing = changes.read(path)

    assert listing.inputs == HASHES
    assert listing.dbu == 1000
    assert listing.shapes == [STRAP, VIA, STACK]
    assert [(record.id, record.candidate, record.hotspot) for record in listing.records] == \
        [(1, 7, "VDD-2"), (2, 7, "VDD-2"), (3, 9, "VSS-1")]

    again = tmp_path / "again.json"
    changes.write(again, listing.records, HASHES)
    assert again.read_bytes() == path.read_bytes()


def test_header_hashes(tmp_path):
    folder = ConfigFolder(tmp_path, "square.pads")
    config = config_module.load(folder.path)
    path = tmp_path / "changes.json"
    changes.write(path, [STRAP], config)
    inputs = json.loads(path.read_text())["inputs"]

    expected = {"odb": "design.odb", "config": "block.toml", "pad_plan": "block.pads",
                "power": "power.tsv", "spef_slow": "slow.spef", "spef_fast": "fast.spef",
                "sdc_func": "func.sdc", "sdc_bypass": "bypass.sdc"}
    for key, name in expected.items():
        assert inputs[key] == sha256(folder.folder / name), key
    assert json.loads(path.read_text())["settings"] == config.sha256


def test_header_follows_inputs(tmp_path):
    folder = ConfigFolder(tmp_path, "square.pads")
    config = config_module.load(folder.path)
    first, second = tmp_path / "first.json", tmp_path / "second.json"
    changes.write(first, [STRAP], config)
    (folder.folder / "fast.spef").write_text("*SPEF \"IEEE 1481-1998\"\n*DESIGN \"other\"\n")
    changes.write(second, [STRAP], config)
    a, b = (json.loads(path.read_text())["inputs"] for path in (first, second))
    assert a["spef_fast"] != b["spef_fast"]
    assert {key: value for key, value in a.items() if key != "spef_fast"} == \
        {key: value for key, value in b.items() if key != "spef_fast"}


# Two checkouts in different folders, one deeper than the other, write the
# same list byte for byte. The route settings are named relative to the
# configuration and carried as text.

def listing_in(folder, name):
    block = ConfigFolder(folder, "square.pads")
    (block.folder / "route.tcl").write_text("set_routing_layers -signal Metal2-Metal5\n")
    block.replace('supply = { VDD = 1.2, VSS = 0.0 }', 'supply = { VDD = 1.2, VSS = 0.0 }\nroute_settings = "route.tcl"')
    config = config_module.load(block.path)
    route = changes.RouteSettings(config.block.route_settings, changes.sha256(config.block.route_settings), 4,
                                  ["clk"])
    ripped = Candidate(7, "VDD", "stack", "TopMetal1", [STRAP], hotspot="VDD-2", rip=frozenset({"n1"}))
    return changes.write(folder / name, [ripped], config, route)


def test_header_free_of_folder(tmp_path):
    first_folder, second_folder = tmp_path / "a", tmp_path / "checkouts" / "b" / "c"
    first_folder.mkdir()
    second_folder.mkdir(parents=True)
    first, second = listing_in(first_folder, "changes.json"), listing_in(second_folder, "changes.json")

    assert first.read_bytes() == second.read_bytes()
    assert str(tmp_path) not in first.read_text()
    route = changes.read(first).route
    assert route.settings == "route.tcl"
    assert route.text == "set_routing_layers -signal Metal2-Metal5\n"


READ_FAULTS = {
    "not json": lambda text: text[:-3],
    "other format": lambda text: text.replace("pardalote-changes/1", "pardalote-changes/9"),
    "no inputs": lambda text: json.dumps({key: value for key, value in json.loads(text).items()
                                          if key != "inputs"}),
    "unknown kind": lambda text: text.replace('"kind": "wire"', '"kind": "blob"'),
    "short rect": lambda text: text.replace("[100000, 20000, 102200, 980000]", "[100000, 20000, 102200]"),
    "rect in um": lambda text: text.replace("[100000, 20000, 102200, 980000]", "[100.0, 20.0, 102.2, 980.0]"),
}


@pytest.mark.parametrize("fault", sorted(READ_FAULTS))
def test_read_refuses(tmp_path, fault):
    path = tmp_path / "changes.json"
    changes.write(path, candidates(), HASHES)
    path.write_text(READ_FAULTS[fault](path.read_text()))
    with pytest.raises(InputError) as caught:
        changes.read(path)
    assert caught.value.path == str(path)


# Apply

def test_apply_refuses_other_database(tmp_path):
    database = tmp_path / "start.odb"
    database.write_bytes(b"not the database the list was made for\n")
    path = tmp_path / "changes.json"
    changes.write(path, candidates(), HASHES)
    out = tmp_path / "out" / "result.odb"

    result = run_pardalote("apply", path, "--db", database, "--out", out)

    line = result.stderr.strip()
    assert result.returncode == 2, result.stderr
    assert len(result.stderr.splitlines()) == 1
    assert str(path) in line or str(database) in line, line
    assert not out.exists()
    assert database.read_bytes() == b"not the database the list was made for\n"


def test_apply_missing_list(tmp_path):
    database = tmp_path / "start.odb"
    database.write_bytes(b"x")
    path = tmp_path / "absent.json"
    assert_refused(run_pardalote("apply", path, "--db", database, "--out", tmp_path / "o.odb"), path)


# Replay on a built block
# fix writes its database and change list. Replaying the list on the start
# database must give the same SPECIALNETS, byte for byte, in DEF.

def write_def(odb, def_path, log):
    script = def_path.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_def {def_path}\nexit\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                            capture_output=True, text=True, timeout=900)
    log.write_text(result.stdout + result.stderr)
    assert result.returncode == 0 and def_path.is_file(), f"write_def of {odb} failed, see {log}"
    return def_path


def specialnets(path):
    text = path.read_text()
    start, end = text.find("\nSPECIALNETS "), text.find("\nEND SPECIALNETS")
    assert 0 <= start < end, f"{path} has no SPECIALNETS section"
    return text[start:end]


@pytest.mark.needs_build
def test_replay_matches_fix(tmp_path, fixed_block):
    start, out, result = fixed_block
    assert result.returncode in (0, 3), result.stderr

    lists = [path for path in out.glob("*.json")
             if json.loads(path.read_text()).get("format") in (changes.FORMAT, changes.ROUTED_FORMAT, changes.ROOM_FORMAT)]
    assert len(lists) == 1, f"expected one change list in {out}, found {lists}"
    results = sorted(out.glob("*.odb"))
    assert len(results) == 1, f"expected one database in {out}, found {results}"
    assert json.loads(lists[0].read_text())["shapes"], "fix added no shape to replay"
    assert json.loads(lists[0].read_text())["inputs"]["odb"] == sha256(start)

    replay = tmp_path / "replay.odb"
    result = run_pardalote("apply", lists[0], "--db", start, "--out", replay, timeout=3600)
    assert result.returncode == 0, result.stderr

    fixed = write_def(results[0], tmp_path / "fixed.def", tmp_path / "fixed.log")
    replayed = write_def(replay, tmp_path / "replayed.def", tmp_path / "replayed.log")
    assert specialnets(fixed) == specialnets(replayed)


@pytest.mark.needs_build
def test_fix_report(fixed_block):
    # The report's sections, its status against the exit status, and a reason
    # for every hot spot that is left.
    _, out, result = fixed_block
    assert result.returncode in (0, 3), result.stderr
    report = json.loads((out / "report.json").read_text())
    for key in ["status", "target", "hotspots", "current", "timing", "steps", "worst", "block",
                "tool_version", "timing_rounds", "candidates", "shapes", "solves", "pass_seconds",
                "pass_budget_seconds"]:
        assert key in report, key
    assert report["status"] == {0: "met", 3: "open"}[result.returncode]
    assert report["hotspots"], "the reduced block must show hot spots"
    for spot in report["hotspots"]:
        assert spot["status"] in ("closed", "left"), spot
        assert spot["kind"] in ("drop", "current"), spot
        if spot["kind"] == "drop":
            for key in ["id", "region_um", "class", "worst_instance", "target_mv", "drop_before_mv",
                        "drop_after_mv", "cause", "causes_mv", "tiles", "shapes_added"]:
                assert key in spot, (key, spot["id"])
            if spot["status"] == "closed":
                assert spot["drop_after_mv"] <= spot["target_mv"], spot["id"]
        if spot["status"] == "left":
            assert spot.get("reason"), spot
    for step in ["check", "dump", "solve", "selection", "timing check", "final solve", "write"]:
        assert step in report["steps"], step
    for name in ["result.odb", "changes.json", "report.json", "report.txt", "work"]:
        assert (out / name).exists(), name
    assert (out / "report.txt").is_file()


@pytest.mark.needs_build
def test_fix_leaves_start_untouched(fixed_block):
    start, out, result = fixed_block
    assert result.returncode in (0, 3), result.stderr
    listing = json.loads((out / "changes.json").read_text())
    assert sha256(start) == listing["inputs"]["odb"]


# Replay refusals on a built block
# Each list is made for the start database, so the hash holds, and carries
# one shape that the replay must refuse: a net that is not a supply net, a
# layer that the database lacks, a cut layer between metals it does not join.

REFUSED_SHAPES = {
    "signal net": Wire("no_such_net_of_the_test", "TopMetal1", 100000, 100000, 102200, 120000),
    "unknown layer": Wire("VDD", "Metal9", 100000, 100000, 102200, 120000),
    "cut between other metals": Via("VDD", "TopVia2", "Metal1", "Metal2", 101100, 110000, 900, 900, 1, 1,
                                    1060, 1060, (500, 500), (500, 500)),
}


@pytest.mark.needs_build
@pytest.mark.parametrize("fault", sorted(REFUSED_SHAPES))
def test_replay_refuses_shape(tmp_path, fault):
    start = built("memctl_small")
    path = tmp_path / "changes.json"
    changes.write(path, [STRAP, REFUSED_SHAPES[fault]], {"odb": sha256(start)})
    out = tmp_path / "result.odb"

    result = run_pardalote("apply", path, "--db", start, "--out", out, timeout=1800)

    assert_refused(result, path)
    assert not out.exists()
