import json
import os
import re
import subprocess
from collections import Counter
from pathlib import Path

import numpy as np
import pytest

from conftest import CASES, ROOT, built, built_config
from pardalote import changes, dump, reroute
from pardalote import config as config_module
from pardalote.errors import InputError
from pardalote.shapes import Candidate, Wire

SETTINGS = ROOT / "flow" / "memctl" / "fastroute.tcl"
PLANTS = CASES / "reroute"
CORES = 4


# Connectivity on hand-made routing
# Two pins on Metal1 at x 0 and x 10 um, joined by a Metal2 wire through
# two Via1 stacks unless a case takes a piece out.

VIA1 = [("Metal1", (-100, -100, 100, 100)), ("Via1", (-95, -95, 95, 95)), ("Metal2", (-100, -100, 100, 100))]


def routing(rows, pins, vias=None):
    made = reroute.Routing(types={"n1": "SIGNAL"})
    made.rows["n1"] = Counter(rows)
    made.pins["n1"] = pins
    made.vias = {"Via1_XX": VIA1} if vias is None else vias
    return made


PINS = {"a/Y": [("Metal1", (-200, -200, 200, 200))], "b/A": [("Metal1", (9800, -200, 10200, 200))]}
JOINED = [("V", "Via1_XX", 0, 0), ("V", "Via1_XX", 10000, 0), ("S", "Metal2", -100, -100, 10100, 100)]


def test_joined_pins():
    assert reroute.connectivity(routing(JOINED, PINS), "n1") == []


def test_gap_is_an_open():
    rows = JOINED[:2] + [("S", "Metal2", -100, -100, 4000, 100), ("S", "Metal2", 4200, -100, 10100, 100)]
    faults = reroute.connectivity(routing(rows, PINS), "n1")
    assert len(faults) == 1 and "open" in faults[0] and "a/Y" in faults[0] and "b/A" in faults[0]


def test_missing_via_is_an_open():
    faults = reroute.connectivity(routing([JOINED[0], JOINED[2]], PINS), "n1")
    assert faults and "open" in faults[0]


def test_abutting_pieces_join_and_corners_do_not():
    abutting = JOINED[:2] + [("S", "Metal2", -100, -100, 4000, 100), ("S", "Metal2", 4000, -100, 10100, 100)]
    assert reroute.connectivity(routing(abutting, PINS), "n1") == []
    corner = JOINED[:2] + [("S", "Metal2", -100, -100, 4000, 100), ("S", "Metal2", 4000, 100, 10100, 300)]
    assert reroute.connectivity(routing(corner, PINS), "n1")


def test_wire_on_another_layer_is_an_open():
    rows = JOINED[:2] + [("S", "Metal3", -100, -100, 10100, 100)]
    assert reroute.connectivity(routing(rows, PINS), "n1")


def test_floating_piece():
    rows = JOINED + [("R", "Metal3", 50000, 50000, 50500, 50200)]
    faults = reroute.connectivity(routing(rows, PINS), "n1")
    assert faults == ["n1: 1 piece of wire joined to no pin"]


def test_no_wire_and_pin_without_shape():
    assert reroute.connectivity(routing([], PINS), "n1") == ["n1: no wire joins its 2 pins"]
    faults = reroute.connectivity(routing(JOINED, dict(PINS, **{"c/B": []})), "n1")
    assert faults and "c/B" in faults[0]


def test_unknown_via_fails():
    with pytest.raises(RuntimeError):
        reroute.connectivity(routing(JOINED, PINS, vias={}), "n1")


# Comparison with the start

START = {"clk": Counter([("S", "Metal2", 0, 0, 200, 5000), ("V", "Via1_XX", 100, 100)]),
         "n1": Counter([("S", "Metal3", 0, 0, 9000, 200)]),
         "n2": Counter([("S", "Metal3", 0, 400, 9000, 600)])}


def start_and(**edits):
    start = reroute.Routing(rows={name: Counter(rows) for name, rows in START.items()})
    result = reroute.Routing(rows={name: Counter(rows) for name, rows in START.items()})
    for name, rows in edits.items():
        result.rows[name] = Counter(rows)
    return start, result


def test_compare_lists_changed_nets():
    start, result = start_and(n2=[("S", "Metal3", 0, 800, 9000, 1000)])
    assert reroute.compare(start, result, {"clk"}) == ["n2"]
    assert reroute.compare(start, start, {"clk"}) == []


def test_compare_raises_on_a_moved_protected_net():
    start, result = start_and(clk=[("S", "Metal2", 0, 0, 200, 6000), ("V", "Via1_XX", 100, 100)])
    with pytest.raises(reroute.ProtectedNetMoved) as caught:
        reroute.compare(start, result, {"clk"})
    assert caught.value.net == "clk"
    assert "Metal2 wire (0 0 0.2 5) um" in caught.value.difference


def test_compare_raises_on_a_lost_via():
    start, result = start_and(clk=[("S", "Metal2", 0, 0, 200, 5000)])
    with pytest.raises(reroute.ProtectedNetMoved) as caught:
        reroute.compare(start, result, {"clk"})
    assert "via Via1_XX" in caught.value.difference


# Router's reports

def test_markers(tmp_path):
    report = tmp_path / "drc.rpt"
    report.write_text("violation type: Short\n\tsrcs: net:VDD net:clk\n"
                      "\tbbox = (474.1400, 493.6000) - (474.3400, 494.2000) on Layer Metal2\n")
    assert reroute.read_markers(report) == [reroute.Marker(
        "Short between VDD and clk at (474.1400, 493.6000) - (474.3400, 494.2000) um on Metal2", ("VDD", "clk"))]
    report.write_text("")
    assert reroute.read_markers(report) == []
    report.write_text("something else\n")
    with pytest.raises(RuntimeError):
        reroute.read_markers(report)


def test_routing_file_refuses_a_bad_row(tmp_path):
    path = tmp_path / "routing.tsv"
    path.write_text("U\t1000\nN\tn1\tSIGNAL\nS\tn1\tMetal2\t0\t0\t200\n")
    with pytest.raises(RuntimeError):
        reroute.read_routing(path)


# Requests that the router refuses before it starts

@pytest.fixture
def router(tmp_path):
    start = tmp_path / "start.odb"
    start.write_bytes(b"stand-in database\n")
    return reroute.Router(None, tmp_path / "work", {"clk"}, cores=1, settings=SETTINGS, start=start)


def test_refuses_protected_and_empty_rips(router, tmp_path):
    pre_route = tmp_path / "pre.odb"
    pre_route.write_bytes(b"stand-in database\n")
    with pytest.raises(ValueError, match="clk"):
        router.route(pre_route, {1: {"n1", "clk"}}, tmp_path / "out.odb")
    with pytest.raises(ValueError):
        router.route(pre_route, {}, tmp_path / "out.odb")
    with pytest.raises(ValueError):
        router.route(pre_route, {1: {"n1"}}, pre_route)
    assert not (tmp_path / "work").exists()


def test_needs_the_flow_settings(tmp_path):
    with pytest.raises(InputError):
        reroute.Router(None, tmp_path, set(), start=tmp_path / "start.odb")
    with pytest.raises(InputError):
        reroute.Router(None, tmp_path, set(), settings=tmp_path / "absent.tcl", start=tmp_path / "start.odb")


# Route sessions stood in for
# The session's files are written by hand, so the checks after the route
# are seen to fail without OpenROAD. The real session leaves the same files.

MARKER = ("violation type: Short\n\tsrcs: net:n1 net:VDD\n"
          "\tbbox = (1.0000, 1.0000) - (1.2000, 1.6000) on Layer Metal2\n")


def stand_in(router, monkeypatch, markers=0, report="", checker="", touched="", rows=None):
    start = reroute.Routing(types={"n1": "SIGNAL", "clk": "CLOCK"},
                            rows={"n1": Counter([("S", "Metal3", 0, 0, 9000, 200)]),
                                  "clk": Counter([("S", "Metal2", 0, 0, 200, 5000)])})
    monkeypatch.setattr(router, "start_routing", lambda: start)

    def session(script, environment, folder, log_name, timeout):
        after = rows or {"n1": [("S", "Metal3", 0, 400, 9000, 600)], "clk": [("S", "Metal2", 0, 0, 200, 5000)]}
        text = "U\t1000\n" + "".join(f"N\t{net}\tSIGNAL\n" + "".join(
            "\t".join(map(str, (row[0], net, *row[1:]))) + "\n" for row in net_rows) for net, net_rows in after.items())
        Path(environment["PARDALOTE_ROUTING"]).write_text(text)
        Path(environment["PARDALOTE_DRC"]).write_text(report)
        Path(environment["PARDALOTE_CHECK_DRC"]).write_text(checker)
        Path(environment["PARDALOTE_SUMMARY"]).write_text(
            f"markers\t{markers}\nroute_ms\t1000\nheld\t1\ntouched\t{touched}\n")
        Path(environment["PARDALOTE_DB_OUT"]).write_bytes(b"routed stand-in\n")
        (folder / log_name).write_text("reroute: done\n")
        return 0, "reroute: done\n", folder / log_name

    monkeypatch.setattr(router, "_run", session)


@pytest.mark.parametrize("case, words", [
    ({"markers": 1, "report": MARKER}, "1 router marker left"),
    ({"markers": 2, "report": MARKER}, "counts 2 markers"),
    ({"checker": MARKER}, "checker finds 1 marker"),
])
def test_markers_fail_the_route(router, tmp_path, monkeypatch, case, words):
    pre_route = tmp_path / "pre.odb"
    pre_route.write_bytes(b"stand-in database\n")
    stand_in(router, monkeypatch, **case)
    with pytest.raises(reroute.RouteFailed) as caught:
        router.route(pre_route, {1: {"n1"}}, tmp_path / "out.odb")
    assert words in caught.value.reason
    assert not (tmp_path / "out.odb").exists()
    if "report" in case and case["markers"] == 1 or "checker" in case:
        assert caught.value.nets == ("VDD", "n1")


def test_moved_clock_in_the_session_stops(router, tmp_path, monkeypatch):
    pre_route = tmp_path / "pre.odb"
    pre_route.write_bytes(b"stand-in database\n")
    stand_in(router, monkeypatch, rows={"n1": [("S", "Metal3", 0, 400, 9000, 600)],
                                        "clk": [("S", "Metal2", 0, 0, 200, 5200)]})
    with pytest.raises(reroute.ProtectedNetMoved) as caught:
        router.route(pre_route, {1: {"n1"}}, tmp_path / "out.odb")
    assert caught.value.net == "clk"


def test_rewritten_held_wire_fails(router, tmp_path, monkeypatch):
    pre_route = tmp_path / "pre.odb"
    pre_route.write_bytes(b"stand-in database\n")
    stand_in(router, monkeypatch, touched="clk")
    with pytest.raises(RuntimeError, match="clk"):
        router.route(pre_route, {1: {"n1"}}, tmp_path / "out.odb")


# Change list with rip-ups

ROUTE = changes.RouteSettings(str(SETTINGS), changes.sha256(SETTINGS), 4, ["clk"])
STRAP = Wire("VDD", "Metal3", 1000, 1000, 3000, 1200)


def ripping():
    return [Candidate(3, "VDD", "stack", "Metal3", [STRAP], hotspot="VDD-1", rip=frozenset({"n2", "n1"})),
            Candidate(4, "VSS", "stack", "Metal3", [Wire("VSS", "Metal3", 5000, 1000, 7000, 1200)],
                      hotspot="VSS-1")]


def test_rips_written_and_read(tmp_path):
    path = tmp_path / "changes.json"
    changes.write(path, ripping(), {"odb": "a" * 64}, ROUTE)
    document = json.loads(path.read_text())
    assert document["format"] == "pardalote-changes/2"
    assert document["rips"] == [{"candidate": 3, "hotspot": "VDD-1", "nets": ["n1", "n2"]}]
    assert document["reroute"] == {"settings": "fastroute.tcl", "settings_sha256": ROUTE.settings_sha256,
                                   "settings_tcl": SETTINGS.read_text(), "cores": 4, "held": ["clk"]}

    listing = changes.read(path)
    assert listing.rips == [changes.Rip(3, "VDD-1", ("n1", "n2"))]
    assert listing.route == changes.RouteSettings("fastroute.tcl", ROUTE.settings_sha256, 4, ["clk"],
                                                  SETTINGS.read_text())
    again = tmp_path / "again.json"
    changes.write(again, listing.records + listing.rips, {"odb": "a" * 64}, listing.route)
    assert again.read_bytes() == path.read_bytes()


def test_list_without_rips_keeps_format_1(tmp_path):
    path = tmp_path / "changes.json"
    changes.write(path, ripping()[1:], {"odb": "a" * 64}, ROUTE)
    assert json.loads(path.read_text())["format"] == "pardalote-changes/1"
    assert "rips" not in json.loads(path.read_text())


def test_rips_need_the_route_settings(tmp_path):
    with pytest.raises(TypeError):
        changes.write(tmp_path / "changes.json", ripping(), {"odb": "a" * 64})


RIP_FAULTS = {
    "rips in format 1": lambda document: document.update(format="pardalote-changes/1"),
    "no reroute settings": lambda document: document.pop("reroute"),
    "held net ripped": lambda document: document["rips"][0]["nets"].append("clk"),
    "empty rip": lambda document: document["rips"][0].update(nets=[]),
    "cores missing": lambda document: document["reroute"].pop("cores"),
    "settings text edited": lambda document: document["reroute"].update(
        settings_tcl=document["reroute"]["settings_tcl"].replace("0.65", "0.6")),
    "no text, relative settings": lambda document: document["reroute"].pop("settings_tcl"),
}


@pytest.mark.parametrize("fault", sorted(RIP_FAULTS))
def test_read_refuses_bad_rips(tmp_path, fault):
    path = tmp_path / "changes.json"
    changes.write(path, ripping(), {"odb": "a" * 64}, ROUTE)
    document = json.loads(path.read_text())
    RIP_FAULTS[fault](document)
    path.write_text(json.dumps(document))
    with pytest.raises(InputError) as caught:
        changes.read(path)
    assert caught.value.path == str(path)


# Routes on the reduced block
# One ordinary signal net is ripped up for a VDD piece laid on its own wire,
# so the router must take it another way. The same case is replayed from its
# change list, and the planted faults are made in copies of the start.

def clear_piece(design, start, protected):
    """The first ordinary net, by name, with a straight Metal3 or Metal2 run
    of 6 um or more whose middle 2 um has no shape of anything else within
    1.5 um on that layer: (net, rect of the piece)."""
    margin = 1500
    others = {}
    for layer in ("Metal3", "Metal2"):
        rects = [design.shapes.get(layer, np.zeros((0, 4), dtype=np.int64))]
        owners = list(design.shape_owners.get(layer, []))
        pg = [wire.rect for wire in design.pg_wires if wire.layer == layer]
        pg += [via.bottom_rect for via in design.pg_vias if via.bottom == layer]
        pg += [via.top_rect for via in design.pg_vias if via.top == layer]
        blocked = design.blockages.get(layer, np.zeros((0, 4), dtype=np.int64))
        rects += [np.array(pg, dtype=np.int64).reshape(-1, 4), np.asarray(blocked, dtype=np.int64).reshape(-1, 4)]
        owners += ["-"] * (len(pg) + len(blocked))
        others[layer] = (np.concatenate(rects), np.array(owners, dtype=object))

    for net in sorted(start.rows):
        if start.types.get(net) != "SIGNAL" or net in protected:
            continue
        for row in sorted(start.rows[net]):
            if row[0] != "S" or row[1] not in others:
                continue
            x1, y1, x2, y2 = row[2:]
            horizontal = x2 - x1 > y2 - y1
            if max(x2 - x1, y2 - y1) < 6000:
                continue
            if horizontal:
                middle = (x1 + x2) // 2
                piece = (middle - 1000, y1, middle + 1000, y2)
            else:
                middle = (y1 + y2) // 2
                piece = (x1, middle - 1000, x2, middle + 1000)
            rects, owners = others[row[1]]
            near = ((rects[:, 0] < piece[2] + margin) & (rects[:, 2] > piece[0] - margin)
                    & (rects[:, 1] < piece[3] + margin) & (rects[:, 3] > piece[1] - margin))
            if all(owner == net for owner in owners[near]):
                return net, row[1], piece
    pytest.fail("no signal wire of the reduced block has a clear stretch for the test's piece")


@pytest.fixture(scope="module")
def block(tmp_path_factory):
    odb = built("memctl_small")
    config = config_module.load(built_config("memctl_small"), derived=False)
    folder = tmp_path_factory.mktemp("reroute")
    survey = reroute.Router(config, folder / "survey", set(), settings=SETTINGS, cores=CORES)
    start = survey.start_routing()
    protected = {net for net, kind in start.types.items() if kind == "CLOCK"}
    assert len(protected) > 10, "the reduced block's clock nets are not typed CLOCK in its database"
    dump.write(config, folder / "dump")
    design = dump.read(folder / "dump")
    router = reroute.Router(config, folder / "work", protected, settings=SETTINGS, cores=CORES)
    return {"odb": odb, "config": config, "folder": folder, "start": start, "protected": protected,
            "design": design, "router": router}


@pytest.fixture(scope="module")
def routed(block):
    net, layer, rect = clear_piece(block["design"], block["start"], block["protected"])
    folder = block["folder"]
    router = block["router"]
    candidate = Candidate(1, "VDD", "stack", layer, [Wire("VDD", layer, *rect)], hotspot="VDD-test",
                          rip=frozenset({net}))
    listing = changes.write(folder / "changes.json", [candidate], {"odb": changes.sha256(block["odb"])},
                            router.route_settings())
    pre_route = changes.apply(listing, block["odb"], folder / "pre_route.odb", route=False)
    result = router.route(pre_route, {candidate.id: candidate.rip}, folder / "routed.odb")
    return {"net": net, "layer": layer, "piece": rect, "listing": listing, "pre_route": pre_route,
            "result": result}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


@pytest.mark.needs_build
def test_route_one_net(block, routed):
    result = routed["result"]
    net = routed["net"]
    print(f"ripped {net} for a {routed['layer']} piece at {routed['piece']}; {result.route_seconds:.0f} s "
          f"routing, {result.seconds:.0f} s in all, moved unasked: {result.moved}")

    assert result.markers == 0
    assert result.rerouted == {net: (1,)}
    assert result.owners()[net] == (1,), "the piece lay on the net's wire, so it must be routed elsewhere"
    assert all(owners == () for moved, owners in result.owners().items() if moved != net)
    assert not set(result.owners()) & block["protected"]
    assert block["router"].check(result.odb, [net], block["folder"] / "check") == []

    after = block["router"].dump(result.odb, block["folder"] / "after.tsv", [net])
    for row in after.rows[net]:
        if row[0] in "SR" and row[1] == routed["layer"]:
            assert not overlaps(row[2:], routed["piece"]), f"{net} runs through the VDD piece: {row}"
    assert changes.sha256(routed["pre_route"]) != changes.sha256(result.odb)


@pytest.mark.needs_build
def test_route_is_safe_to_repeat(block, routed):
    # A second call works in its own folder and reads the saved copy again.
    result = block["router"].route(routed["pre_route"], {1: {routed["net"]}}, block["folder"] / "again.odb")
    assert result.folder != routed["result"].folder
    assert result.owners() == routed["result"].owners()


def def_nets(odb, folder):
    path = changes.write_def(odb, folder / f"{Path(odb).stem}.def")
    text = path.read_text()
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    assert 0 <= start < end, f"{path} has no NETS section"
    return text[start:end]


def net_entry(nets, name):
    found = re.search(rf"\n *- {re.escape(name)} .*?;\n", nets, re.S)
    assert found, f"no {name} in the NETS section"
    return found.group(0)


@pytest.mark.needs_build
def test_replay_routes_alike(block, routed):
    replay = block["folder"] / "replay.odb"
    changes.apply(routed["listing"], block["odb"], replay)

    folder = block["folder"]
    routed_nets = def_nets(routed["result"].odb, folder)
    replayed_nets = def_nets(replay, folder)
    assert net_entry(routed_nets, routed["net"]) == net_entry(replayed_nets, routed["net"])
    assert routed_nets == replayed_nets


def plant(script, source, out, **names):
    log = out.with_suffix(".log")
    environment = {**os.environ, "PLANT_DB_IN": str(source), "PLANT_DB_OUT": str(out),
                   **{f"PLANT_{key.upper()}": str(value) for key, value in names.items()}}
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(PLANTS / script)],
                                stdout=stream, stderr=subprocess.STDOUT, timeout=600, env=environment).returncode
    assert status == 0 and out.is_file(), f"planting with {script} failed, see {log}"
    return log.read_text()


@pytest.mark.needs_build
def test_start_compares_clean(block):
    router = block["router"]
    assert router.compare(block["odb"]) == []
    some = sorted(net for net, kind in block["start"].types.items() if kind == "SIGNAL")[:40]
    assert router.check(block["odb"], some, block["folder"] / "start-check") == []


@pytest.mark.needs_build
def test_moved_clock_wire_raises(block):
    clock = next(net for net in sorted(block["protected"]) if block["start"].rows.get(net))
    planted = block["folder"] / "moved_clock.odb"
    plant("lengthen.tcl", block["odb"], planted, net=clock)
    with pytest.raises(reroute.ProtectedNetMoved) as caught:
        block["router"].compare(planted)
    assert caught.value.net == clock
    assert "is new" in caught.value.difference


@pytest.mark.needs_build
def test_planted_open_is_caught(block, routed):
    net = routed["net"]
    planted = block["folder"] / "open.odb"
    plant("cut.tcl", routed["result"].odb, planted, net=net)
    assert net in block["router"].compare(planted)
    faults = block["router"].check(planted, [net], block["folder"] / "open-check")
    assert faults and net in faults[0] and "no wire" in faults[0]


@pytest.mark.needs_build
def test_planted_antenna_is_caught(block):
    ordinary = sorted(net for net, kind in block["start"].types.items()
                      if kind == "SIGNAL" and block["start"].rows.get(net))[:50]
    listing = block["folder"] / "antenna.nets"
    listing.write_text("".join(f"{net}\n" for net in ordinary))
    planted = block["folder"] / "antenna.odb"
    net = re.search(r"^antenna: (\S+)$", plant("antenna.tcl", block["odb"], planted, nets=listing), re.M).group(1)
    assert block["router"].check(block["odb"], [net], block["folder"] / "antenna-start") == []
    faults = block["router"].check(planted, [net], block["folder"] / "antenna-check")
    assert f"{net}: antenna ratio over the rule's limit" in faults


@pytest.mark.needs_build
def test_short_to_a_held_clock_fails_the_route(block, routed):
    # A VDD piece on a clock wire shorts two shapes that the router may not
    # move. The router's own count misses it, and its checker must not.
    clock = next(net for net in sorted(block["protected"])
                 if any(row[0] == "S" and row[1] == "Metal2" for row in block["start"].rows.get(net, ())))
    row = next(row for row in sorted(block["start"].rows[clock]) if row[0] == "S" and row[1] == "Metal2")
    x1, y1, x2, y2 = row[2:]
    piece = (x1, y1, x2, min(y2, y1 + 600)) if y2 - y1 > x2 - x1 else (x1, y1, min(x2, x1 + 600), y2)
    folder = block["folder"]
    shorted = folder / "shorted.json"
    router = block["router"]
    changes.write(shorted, [Wire("VDD", "Metal2", *piece)], {"odb": changes.sha256(block["odb"])})
    pre_route = changes.apply(shorted, block["odb"], folder / "shorted.odb")
    with pytest.raises(reroute.RouteFailed) as caught:
        router.route(pre_route, {1: {routed["net"]}}, folder / "shorted-out.odb")
    assert "Short" in caught.value.reason and clock in caught.value.reason
    assert clock in caught.value.nets
    assert not (folder / "shorted-out.odb").exists()


@pytest.mark.needs_build
def test_unknown_net_is_refused(block):
    with pytest.raises(ValueError, match="no_such_net_of_the_test"):
        block["router"].route(block["odb"], {1: {"no_such_net_of_the_test"}}, block["folder"] / "unknown.odb")
    assert not (block["folder"] / "unknown.odb").exists()

