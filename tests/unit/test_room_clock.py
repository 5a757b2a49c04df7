"""Headroom step: endpoints charged through the clock tree."""

import math
from types import SimpleNamespace

import numpy as np
import pytest

from pardalote import lef, room, timing
from pardalote.dump import Dump
from pardalote.shapes import Wire

from test_beside_blame import routing_of
from test_room import CLOCKS, FF, PS, SPEF, Planner, numbers, plan_guard, start_table, timed_view, upright

# Clock-charged paths
# Five 100 um tiles on one row, so the pattern's margin is 25 um. Tile
# (0, 0) drops in its rails and is planned for the rail and stack pattern.
# Tile (2, 0) drops in its straps, so only the clock pricing covers it.
# clk_a runs under tile (2, 0) and takes 10 ps, clk_b lies in tile (3, 0),
# which is not hot, and clk_root has no wire. e_reg/D launches from clk_a
# and sits 5 ps above its floor. p_in/D is an input port path with a 0.6
# share of clk_a in the mean arrival (6 ps against 5 ps of room). Their
# data nets d_far, d_port and d_shared cross no tile or margin. e_calm/D
# launches from clk_a too, 45 ps above its floor. e_data/D launches from
# clk_b and is charged 10 ps by nA in tile (0, 0). Its nOut lies between the
# two margins, and d_shared is also on e_reg/D's path.

TILES = {(0, 0): {"rail": 0.6, "strap": 0.4}, (2, 0): {"strap": 0.9, "feed": 0.1}}
HOT_LAUNCH = ["clk_root", "clk_a"]
COOL_LAUNCH = ["clk_root", "clk_b"]
CAPTURE = ["clk_root"]
FLOOR = 0.255


def launched(endpoint, launch, *nets):
    return ("setup", endpoint, 0.0, [*launch, *nets], list(CAPTURE))


def run_plan(guard, wires, tiles=TILES, most=200):
    return room.plan(Planner(tiles), guard, routing_of(*wires), set(), most, lambda text: None)


CLOCK_WIRES = [upright("clk_a", 260), upright("clk_b", 360), upright("nA", 40), upright("nOut", 150),
               upright("d_far", 450), upright("d_port", 470), upright("d_shared", 490), upright("d_calm", 410)]
CLOCK_LINKS = {"e_reg/D": HOT_LAUNCH + ["d_far", "d_shared"], "p_in/D": ["d_port"],
               "e_calm/D": HOT_LAUNCH + ["d_calm"], "e_data/D": COOL_LAUNCH + ["nA", "nOut", "d_shared"]}
CLOCK_SLACKS = {"e_reg/D": 0.260, "p_in/D": 0.260, "e_calm/D": 0.300, "e_data/D": 0.260}


def clock_guard():
    view = timing.View("func", "slow", "setup", list(CLOCK_SLACKS), np.array(list(CLOCK_SLACKS.values())),
                       np.full(len(CLOCK_SLACKS), FLOOR))
    for endpoint, nets in CLOCK_LINKS.items():
        view.link(endpoint, nets)
    view.link("p_in/D", ["clk_a"], 0.6)
    view.freeze()
    start = {("func", "slow"): start_table([
        launched("e_reg/D", HOT_LAUNCH, "d_far", "d_shared"),
        ("setup", "p_in/D", 0.0, ["@mean:clk", "d_port"], list(CAPTURE)),
        launched("e_calm/D", HOT_LAUNCH, "d_calm"),
        launched("e_data/D", COOL_LAUNCH, "nA", "nOut", "d_shared")])}
    delays = {net: 10.0 for net, _, _ in CLOCK_WIRES}
    return plan_guard(CLOCK_WIRES, [view], delays, start)


def nets_of(found, endpoint):
    key = ("func", "slow", endpoint)
    return {net for net, keys in found.nets.items() if key in keys}


@pytest.mark.parametrize("endpoint, charge, data", [("e_reg/D", 10.0, {"d_far", "d_shared"}),
                                                    ("p_in/D", 6.0, {"d_port"})],
                         ids=["register", "port"])
def test_clock_charged_endpoint_protected(endpoint, charge, data):
    found = run_plan(clock_guard(), CLOCK_WIRES)
    assert found.charge.get(("func", "slow", endpoint)) == pytest.approx(charge * PS)
    assert nets_of(found, endpoint) == data
    for net in data:
        assert net in found.chosen, f"{net} was left out: {found.left.get(net)}"


def test_clock_load_above_floor_not_protected():
    found = run_plan(clock_guard(), CLOCK_WIRES)
    assert ("func", "slow", "e_calm/D") not in found.charge
    assert "d_calm" not in found.nets


def test_data_charged_net_outside_planned_tiles_left():
    found = run_plan(clock_guard(), CLOCK_WIRES)
    assert found.charge.get(("func", "slow", "e_data/D")) == pytest.approx(10 * PS)
    assert "nA" in found.chosen
    assert "nOut" not in found.chosen
    assert "no planned tile" in found.left.get("nOut", ""), found.left


def test_net_shared_with_clock_charged_endpoint_taken():
    found = run_plan(clock_guard(), CLOCK_WIRES)
    assert found.nets["d_shared"] == {("func", "slow", "e_reg/D"), ("func", "slow", "e_data/D")}
    assert "d_shared" in found.chosen


def test_clock_and_mean_token_never_protected():
    found = run_plan(clock_guard(), CLOCK_WIRES)
    assert not set(found.nets) & (CLOCKS | {"@mean:clk"})
    assert not set(found.chosen) & (CLOCKS | {"@mean:clk"})


# Nothing to protect
# Only tile (2, 0) is hot, and it drops in its straps. clk_a now lies in
# tile (3, 0), away from it, while the data net d_under runs beneath it.
# e_reg/D is 0.5 ps above its floor, so any charge would protect it.

QUIET_TILES = {(2, 0): {"strap": 0.9, "feed": 0.1}}
QUIET_WIRES = [upright("clk_a", 360), upright("d_under", 240), upright("d_far", 450)]


def test_nothing_protected_without_cause_or_clock_load():
    view = timed_view("func", "slow", "setup", {"e_reg/D": 0.2540}, {"e_reg/D": 0.2535},
                      {"e_reg/D": HOT_LAUNCH + ["d_under", "d_far"]})
    start = {("func", "slow"): start_table([launched("e_reg/D", HOT_LAUNCH, "d_under", "d_far")])}
    guard = plan_guard(QUIET_WIRES, [view], {net: 10.0 for net, _, _ in QUIET_WIRES}, start)
    found = run_plan(guard, QUIET_WIRES, QUIET_TILES)
    assert found.charge == {}
    assert found.nets == {}
    assert found.chosen == []


# Hold charge on a clock-charged path
# e_clk/D is charged 10 ps through clk_a under tile (2, 0) and has 5 ps of
# room. Its data nets hA and hB cross no tile. The case's fast SPEF gives
# each 1 fF of coupling and both have a slope of 10 ns/pF, so a reroute can
# speed each up by 8.8 ps at the fast corner. hA reaches h_tight/D, 5 ps
# above its floor, and hB reaches h_loose/D, 12 ps above.

HOLD_WIRES = [upright("clk_a", 260), upright("hA", 430), upright("hB", 470)]


def clock_hold_guard():
    view = timed_view("func", "slow", "setup", {"e_clk/D": 0.260}, {"e_clk/D": FLOOR},
                      {"e_clk/D": HOT_LAUNCH + ["hA", "hB"]})
    names = ["h_tight/D", "h_loose/D"]
    floors = {("func", "fast", "hold"): (names, np.array([0.060, 0.060]), np.array([0.055, 0.048]))}
    start = {("func", "slow"): start_table([launched("e_clk/D", HOT_LAUNCH, "hA", "hB")]),
             ("func", "fast"): start_table([("hold", "h_tight/D", 0.0, ["clk_root", "hA"], list(CAPTURE)),
                                            ("hold", "h_loose/D", 0.0, ["clk_root", "hB"], list(CAPTURE))])}
    delays = {net: 10.0 for net, _, _ in HOLD_WIRES}
    return plan_guard(HOLD_WIRES, [view], delays, start, floors, spef=SPEF)


def test_hold_rule_on_clock_charged_net():
    found = run_plan(clock_hold_guard(), HOLD_WIRES)
    assert found.charge.get(("func", "slow", "e_clk/D")) == pytest.approx(10 * PS)
    assert found.chosen == ["hB"]
    reason = found.left.get("hA", "")
    assert "h_tight/D" in reason and "hold" in reason, found.left
    figures = numbers(reason.replace("h_tight/D", ""))
    for value in (5.0, 8.8):
        assert any(math.isclose(figure, value, rel_tol=1e-3) or math.isclose(figure, value * PS, rel_tol=1e-3)
                   for figure in figures), f"{value} ps is not in {reason!r}"


# Clock index against the full index
# A 2 um VDD strap up Metal4 with a Metal5 lane across it. clk_core and the
# data net d_near each run 0.5 um beside the strap on Metal4 and cross under
# it on Metal3. The gated clock u_cg[2].gclk, spelled as the database
# escapes it, crosses under it alone. d_away lies 100 um off, and an
# instance's obstruction sits under the strap.

INDEX_DBU = 1000
INDEX_SHAPES = {
    "Metal3": [("clk_core", (0, 10000, 30000, 10200)), ("d_near", (0, 15000, 30000, 15200)),
               ("u_cg\\[2\\].gclk", (0, 20000, 30000, 20200)), ("inst:u1", (10500, 25000, 11500, 26000))],
    "Metal4": [("clk_core", (12500, 0, 12700, 40000)), ("d_near", (9300, 0, 9500, 40000)),
               ("d_away", (110000, 0, 110200, 40000))],
}
INDEX_CLOCKS = {"clk_core", "u_cg[2].gclk"}
INDEX_STRAPS = [Wire("VDD", "Metal4", 10000, 0, 12000, 40000, "STRIPE"),
                Wire("VDD", "Metal5", 0, 5000, 30000, 7000, "STRIPE")]


@pytest.fixture(scope="module")
def index_guard(flow_home, tech_lef):
    made = Dump(folder="", dbu=INDEX_DBU)
    for layer, entries in INDEX_SHAPES.items():
        made.shapes[layer] = np.array([rect for _, rect in entries], dtype=np.int64)
        made.shape_owners[layer] = [owner for owner, _ in entries]
    rules = timing.Rules(flow_home / "platforms" / "ihp-sg13g2" / "IHP_rcx_patterns.rules")
    full = timing.Coupling(rules, made, lef.read_tech(tech_lef).routing)
    return SimpleNamespace(dump=made, rules=rules, clock_nets=set(INDEX_CLOCKS), _coupling=lambda: full)


def test_clock_index_matches_full_estimate(index_guard):
    expected, _ = index_guard._coupling().estimate(INDEX_STRAPS)
    assert {net for net, cap in expected.items() if cap > 0} >= INDEX_CLOCKS | {"d_near"}
    found = room.clock_caps(index_guard, INDEX_STRAPS)
    assert {net for net, cap in found.items() if cap} == INDEX_CLOCKS
    for net in INDEX_CLOCKS:
        assert found[net] == pytest.approx(expected[net], rel=1e-9), f"{net}: {found[net] / FF} fF"
