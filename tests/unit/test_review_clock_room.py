"""Review cases for endpoints charged through the clock tree in the headroom step."""

import numpy as np
import pytest

from pardalote import room, timing

from test_beside_blame import routing_of
from test_room import PS, SPEF, Planner, plan_guard, start_table, timed_view, upright
from test_room_clock import CAPTURE, FLOOR, HOT_LAUNCH, TILES, launched

# Five 100 um tiles on one row as in test_room_clock.py. Tile (0, 0) drops
# in its rails and is planned, tile (2, 0) drops in its straps and only the
# clock pricing covers it. clk_a runs under tile (2, 0).


def run_plan(guard, wires, most=200):
    return room.plan(Planner(TILES), guard, routing_of(*wires), set(), most, lambda text: None)


# Data charge and clock charge together
# e_both/D is 5 ps above its floor. Its data net nA in the planned tile
# (0, 0) takes 3 ps from the rail and stack pattern, and its launch clock
# clk_a under tile (2, 0) takes 3 ps from the pattern over every hot tile.
# Either alone leaves it 2 ps above its floor, both take it 1 ps below.

SUM_WIRES = [upright("clk_a", 260), upright("nA", 40), upright("d_far", 450)]


def sum_guard():
    links = {"e_both/D": HOT_LAUNCH + ["nA", "d_far"]}
    view = timed_view("func", "slow", "setup", {"e_both/D": FLOOR + 5 * PS}, {"e_both/D": FLOOR}, links)
    start = {("func", "slow"): start_table([launched("e_both/D", HOT_LAUNCH, "nA", "d_far")])}
    return plan_guard(SUM_WIRES, [view], {"clk_a": 3.0, "nA": 3.0, "d_far": 3.0}, start)


def test_data_and_clock_charge_add():
    found = run_plan(sum_guard(), SUM_WIRES)
    key = ("func", "slow", "e_both/D")
    assert found.charge.get(key) == pytest.approx(6 * PS)
    assert "nA" in found.chosen


# Hold endpoint tracked only at the slow corner
# e_clk/D is charged 10 ps through clk_a and has 5 ps of room, so its data
# net hB is chosen wherever it runs. hB reaches h_slow/D in the slow
# corner's tracked hold paths only, where h_slow/D sits within the guard of
# the view's hold WNS and so has half the ECC datapath's 0.17 ps allowance
# (0.085 ps) above its floor. The case's fast SPEF bounds hB's speed-up by
# 8.8 ps at the fast corner, and a data net is slower at the slow corner.

SLOW_HOLD_WIRES = [upright("clk_a", 260), upright("hB", 470)]


def slow_hold_guard():
    view = timed_view("func", "slow", "setup", {"e_clk/D": 0.260}, {"e_clk/D": FLOOR},
                      {"e_clk/D": HOT_LAUNCH + ["hB"]})
    floors = {("func", "slow", "hold"): (["h_slow/D"], np.array([0.300]), np.array([0.300 - 0.085 * PS])),
              ("func", "fast", "hold"): (["h_slow/D"], np.array([0.160]), np.array([0.160 - 0.085 * PS]))}
    start = {("func", "slow"): start_table([launched("e_clk/D", HOT_LAUNCH, "hB"),
                                            ("hold", "h_slow/D", 0.0, ["clk_root", "hB"], list(CAPTURE))]),
             ("func", "fast"): start_table([])}
    return plan_guard(SLOW_HOLD_WIRES, [view], {"clk_a": 10.0, "hB": 10.0}, start, floors, spef=SPEF)


def test_slow_hold_endpoint_listed_for_clock_charged_net():
    # The speed-up is weighed at the fast corner alone before the route, so
    # hB is chosen, but the slow endpoint must be listed for the room check
    found = run_plan(slow_hold_guard(), SLOW_HOLD_WIRES)
    assert found.charge.get(("func", "slow", "e_clk/D")) == pytest.approx(10 * PS)
    assert ("func", "slow", "h_slow/D") in found.hold.get("hB", []), f"hB lists {found.hold.get('hB')}"


# Hold endpoint charged by the same pattern
# As above, hB is chosen for e_clk/D. It reaches h_cap/D at the fast
# corner, 12 ps above its floor, against its 8.8 ps speed-up, so the start
# alone lets it through. h_cap/D captures on clk_a, which the pattern over
# every hot tile loads by 10 ps at the fast corner as well, and the plan
# prices that load for setup only. Speed-up and clock charge together are
# 18.8 ps against 12 ps of room.

def capture_hold_guard():
    setup = timed_view("func", "slow", "setup", {"e_clk/D": 0.260}, {"e_clk/D": FLOOR},
                       {"e_clk/D": HOT_LAUNCH + ["hB"]})
    hold = timed_view("func", "fast", "hold", {"h_cap/D": 0.060}, {"h_cap/D": 0.048},
                      {"h_cap/D": ["clk_root", "clk_a"]})
    floors = {("func", "fast", "hold"): (["h_cap/D"], np.array([0.060]), np.array([0.048]))}
    start = {("func", "slow"): start_table([launched("e_clk/D", HOT_LAUNCH, "hB")]),
             ("func", "fast"): start_table([("hold", "h_cap/D", 0.0, ["clk_root", "hB"], ["clk_root", "clk_a"])])}
    return plan_guard(SLOW_HOLD_WIRES, [setup, hold], {"clk_a": 10.0, "hB": 10.0}, start, floors, spef=SPEF)


def test_capture_charge_reaches_hold_endpoint():
    guard = capture_hold_guard()
    shapes, _ = room.pattern_shapes(Planner(TILES), room.planned_tiles(Planner(TILES), every=True))
    effects = guard.ledger.effects(room.clock_caps(guard, shapes))
    hold = next(view for view in guard.ledger.views if view.check == "hold")
    _, now, after, _ = timing.Ledger._trial(hold, effects["fast"])
    assert float(now[0] - after[0]) == pytest.approx(10 * PS)


def test_capture_charge_counts_against_hold_room():
    found = run_plan(capture_hold_guard(), SLOW_HOLD_WIRES)
    assert found.speedup["hB"] == pytest.approx(8.8 * PS)
    assert "hB" not in found.chosen, f"hB chosen against h_cap/D's 12 ps with {found.hold.get('hB')}"


# Figures of a plan with no rail or stack tile
# Only tile (2, 0) is hot, and it drops in its straps. The pattern over it
# loads clk_a and protects e_clk/D, while the plan still reports no tile
# and no priced shape, and these are the figures that the report keeps.

def test_clock_pattern_counted_in_plan_figures():
    view = timed_view("func", "slow", "setup", {"e_clk/D": 0.260}, {"e_clk/D": FLOOR},
                      {"e_clk/D": HOT_LAUNCH + ["hB"]})
    start = {("func", "slow"): start_table([launched("e_clk/D", HOT_LAUNCH, "hB")])}
    guard = plan_guard(SLOW_HOLD_WIRES, [view], {"clk_a": 10.0, "hB": 10.0}, start)
    found = room.plan(Planner({(2, 0): {"strap": 0.9, "feed": 0.1}}), guard, routing_of(*SLOW_HOLD_WIRES), set(),
                      200, lambda text: None)
    assert found.chosen == ["hB"]
    assert found.shapes > 0 and found.priced == [("VDD", (2, 0))]
