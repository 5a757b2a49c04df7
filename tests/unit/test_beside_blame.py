"""Rip-ups blamed for nets that run beside a failing path after a reroute."""

from collections import Counter
from pathlib import Path
from types import SimpleNamespace

import pytest

from pardalote import fix, reroute

DBU = 1000


def routing_of(*wires):
    """A route's listing from (net, layer, rectangle in um) wires."""
    rows = {}
    for net, layer, rect in wires:
        row = ("S", layer, *(round(value * DBU) for value in rect))
        rows.setdefault(net, Counter())[row] += 1
    return reroute.Routing(dbu=DBU, rows=rows)


def route_result(rerouted, moved=()):
    return reroute.RouteResult(odb=Path("result.odb"), rerouted=rerouted, moved=list(moved), markers=0,
                               seconds=1.0, route_seconds=1.0, folder=Path("route"))


def taken(*ids):
    return SimpleNamespace(taken=[SimpleNamespace(id=number) for number in ids])


def blamed(wires, rerouted, moved=(), rows=None, held=None):
    rows = ROWS if rows is None else rows
    if held is None:
        held = sorted({number for ids in rerouted.values() for number in ids})
    return fix.beside_owners(taken(*held), route_result(rerouted, moved), rows, routing_of(*wires))


# Failing path
# Net p runs up Metal2 at x 0 and turns onto Metal3 at y 50. The clock net
# on the capture side is not in the listing, since it was never rerouted.

PATH = [("p", "Metal2", (0, 0, 0.2, 50)), ("p", "Metal3", (0, 50, 50, 50.2))]
ROWS = [("setup", "r1/D", -0.012, ["u_in", "p"], ["clk_core"])]


def right_of(net, gap, layer="Metal2"):
    """A wire parallel to p's Metal2 wire, gap um to the right of it and
    10 um short of its Metal3 wire."""
    return (net, layer, (0.2 + gap, 0, 0.4 + gap, 40))


def across(net, layer, y=25):
    """A horizontal wire that crosses p's Metal2 wire."""
    return (net, layer, (-20, y, 20, y + 0.2))


# Rerouted net on the same layer

@pytest.mark.parametrize("place", ["side", "end"])
def test_rerouted_net_near_path_blames_its_rippers(place):
    wire = right_of("a", 2.4) if place == "side" else ("a", "Metal3", (52.4, 50, 90, 50.2))
    assert blamed(PATH + [wire], {"a": (3, 4)}) == {3, 4}


@pytest.mark.parametrize("place", ["side", "end"])
def test_rerouted_net_past_range_is_not_blamed(place):
    wire = right_of("a", 2.6) if place == "side" else ("a", "Metal3", (52.6, 50, 90, 50.2))
    assert blamed(PATH + [wire], {"a": (3,)}) == set()


def test_range_includes_its_bound():
    assert blamed(PATH + [right_of("a", 2.52)], {"a": (3,)}) == {3}


def test_range_is_per_layer():
    # Net a is 1 um from p in plan view, but on Metal4, where p has no wire.
    assert blamed(PATH + [right_of("a", 1.0, "Metal4")], {"a": (3,)}) == set()


def test_only_rerouted_nets_near_path_blame():
    wires = PATH + [right_of("a", 1.0), right_of("b", 30.0), ("c", "Metal3", (0, 200, 50, 200.2))]
    assert blamed(wires, {"a": (1,), "b": (2,), "c": (3,)}) == {1}


def test_capture_side_counts_as_path():
    # Net clk_gated lies on the capture clock path of a failing hold check.
    rows = [("hold", "r2/D", -0.004, ["u_out"], ["clk_core", "clk_gated"])]
    wires = [("clk_gated", "Metal2", (100, 0, 100.2, 50)), ("a", "Metal2", (101.2, 0, 101.4, 50))]
    assert blamed(wires, {"a": (6,)}, rows=rows) == {6}


# Rerouted net crossing on another layer

@pytest.mark.parametrize("layer", ["Metal1", "Metal3"])
def test_crossing_on_neighbouring_layer_blames(layer):
    assert blamed(PATH + [across("a", layer)], {"a": (2,)}) == {2}


def test_top_metal_crossing_metal5_blames():
    path = [("p", "Metal5", (0, 0, 50, 1.6))]
    assert blamed(path + [("a", "TopMetal1", (25, -20, 26.8, 20))], {"a": (2,)}) == {2}


def test_metal5_crossing_top_metal_blames():
    path = [("p", "TopMetal1", (0, 0, 1.8, 50))]
    assert blamed(path + [("a", "Metal5", (-20, 25, 20, 25.2))], {"a": (2,)}) == {2}


def test_two_layers_away_is_not_blamed():
    # Metal4 runs straight over p's Metal2 wire, and Metal5 crosses it.
    wires = PATH + [("a", "Metal4", (0, 10, 0.2, 40)), across("b", "Metal5")]
    assert blamed(wires, {"a": (2,), "b": (3,)}) == set()


def test_neighbouring_layer_must_cross():
    # The Metal3 wire ends 0.8 um short of p in plan view. Only a crossing
    # counts across layers, however close.
    assert blamed(PATH + [("a", "Metal3", (-20, 25, -0.8, 25.2))], {"a": (2,)}) == set()


# Rerouted net on the path itself
# Net p2 is on the path and was ripped by candidate 3, and net a runs beside
# p2 alone. The on-path rule blames 3, and a is blamed for running beside
# p2 where p2 now runs.

def test_rerouted_path_net_left_to_on_path_rule():
    rows = [("setup", "r1/D", -0.012, ["u_in", "p2"], ["clk_core"])]
    wires = [("p2", "Metal2", (100, 0, 100.2, 50)), ("a", "Metal2", (101.2, 0, 101.4, 50))]
    result = route_result({"p2": (3,), "a": (4,)})
    on_path = fix.rip_owners(taken(3, 4), result, rows)
    beside = fix.beside_owners(taken(3, 4), result, rows, routing_of(*wires)) - on_path
    assert (on_path, beside) == ({3}, {4})


# Net moved unasked
# Net m was moved by the router and runs 1 um right of p. Rerouted nets are
# measured from m in plan view on any layer, and none of them runs beside p.

MOVED = right_of("m", 1.0)


def beside_moved(net, gap, layer="Metal2"):
    return (net, layer, (1.4 + gap, 0, 1.6 + gap, 40))


def above_moved(net, gap, layer="Metal5"):
    return (net, layer, (1.0, 40 + gap, 30, 40.2 + gap))


def test_moved_net_blames_rerouted_nets_within_margin():
    wires = PATH + [MOVED, beside_moved("near", 9.0), beside_moved("out", 11.0)]
    assert blamed(wires, {"near": (5,), "out": (6,)}, moved=["m"]) == {5}


def test_moved_net_margin_across_layers():
    wires = PATH + [MOVED, beside_moved("near", 9.0, "Metal4"), above_moved("over", 9.5),
                    beside_moved("out", 11.0, "Metal1"), above_moved("high", 11.0, "TopMetal1")]
    rerouted = {"near": (1,), "over": (2,), "out": (3,), "high": (4,)}
    assert blamed(wires, rerouted, moved=["m"]) == {1, 2}


def test_moved_net_margin_includes_its_bound():
    wires = PATH + [MOVED, beside_moved("edge", 10.0)]
    assert blamed(wires, {"edge": (7,)}, moved=["m"]) == {7}


def test_moved_net_crossing_path_blames():
    wires = PATH + [across("m", "Metal3"), ("near", "Metal3", (-20, 30, -5, 30.2))]
    assert blamed(wires, {"near": (8,)}, moved=["m"]) == {8}


def test_moved_net_away_from_path_blames_nobody():
    # m sits 5 um from p, and net near, 3.2 um from m, is 8.4 um from p.
    wires = PATH + [right_of("m", 5.0), right_of("near", 8.4)]
    assert blamed(wires, {"near": (5,)}, moved=["m"]) == set()


# Candidates taken out already

def test_only_taken_candidates_are_returned():
    wires = PATH + [right_of("a", 1.0), MOVED, beside_moved("near", 5.0)]
    rerouted = {"a": (1, 2), "near": (3, 4)}
    assert blamed(wires, rerouted, moved=["m"], held=[2, 3, 9]) == {2, 3}
    assert blamed(wires, rerouted, moved=["m"], held=[9]) == set()


# Escaped names
# The database escapes bus brackets (u_core.q\[3\]) and the timer does not
# (u_core.q[3]).

def test_escaped_and_plain_names_are_one_net():
    rows = [("setup", "r1/D", -0.012, ["u_core.q[3]"], ["clk_core"])]
    wires = [("u_core.q\\[3\\]", "Metal2", (0, 0, 0.2, 50)),
             ("u_core.b\\[0\\]", "Metal2", (1.2, 0, 1.4, 50)),
             ("u_core.m\\[1\\]", "Metal3", (-20, 25, 20, 25.2)),
             ("u_core.c\\[2\\]", "Metal3", (-20, 31, -5, 31.2))]
    rerouted = {"u_core.b\\[0\\]": (1,), "u_core.c\\[2\\]": (2,)}
    assert blamed(wires, rerouted, moved=["u_core.m\\[1\\]"], rows=rows) == {1, 2}


def test_plain_name_in_result_meets_escaped_listing():
    rows = [("setup", "r1/D", -0.012, ["u_core.q[3]"], ["clk_core"])]
    wires = [("u_core.q\\[3\\]", "Metal2", (0, 0, 0.2, 50)), ("u_core.b\\[0\\]", "Metal2", (1.2, 0, 1.4, 50))]
    assert blamed(wires, {"u_core.b[0]": (4,)}, rows=rows) == {4}


# Nothing to blame

def test_no_failing_rows_blames_nobody():
    wires = PATH + [right_of("a", 1.0), MOVED, beside_moved("near", 5.0)]
    assert blamed(wires, {"a": (1,), "near": (2,)}, moved=["m"], rows=[]) == set()


def test_no_changed_nets_blames_nobody():
    wires = PATH + [right_of("a", 1.0), MOVED]
    assert blamed(wires, {}, held=[1, 2]) == set()


def test_no_route_blames_nobody():
    assert fix.beside_owners(taken(1, 2), None, ROWS, routing_of(*PATH, right_of("a", 1.0))) == set()
