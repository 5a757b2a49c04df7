import math

import numpy as np
import pytest

from pardalote import timing

PS = 1e-3     # ns
FF = 1e-3     # pF


def plain_view(links, shares=()):
    view = timing.View("func", "slow", "setup", ["e/D", "f/D"], np.array([1.0, 1.0]), np.array([0.99, 0.99]))
    for endpoint, nets in links:
        view.link(endpoint, nets)
    for endpoint, net, share in shares:
        view.link(endpoint, [net], share)
    return view


def linked(view):
    return {net: [view.endpoints[i] for i in indices.tolist()] for net, indices in view.nets.items()}


# Carrying the links of an earlier ledger

def test_carry_keeps_earlier_links():
    earlier = plain_view([("e/D", ["a", "b"])])
    earlier.freeze()
    later = plain_view([("e/D", ["b", "c"]), ("f/D", ["a"])])
    later.carry(earlier)
    later.freeze()
    assert linked(later) == {"a": ["e/D", "f/D"], "b": ["e/D"], "c": ["e/D"]}
    assert later.shares == {}


def test_carry_keeps_shares_and_plain_links_win():
    earlier = plain_view([("e/D", ["plain_then"])], [("e/D", "clock_leaf", 0.25), ("f/D", "plain_now", 0.5)])
    earlier.freeze()
    later = plain_view([("f/D", ["plain_now"])], [("e/D", "plain_then", 0.5)])
    later.carry(earlier)
    later.freeze()
    assert later.shares == {"clock_leaf": pytest.approx([0.25])}
    assert linked(later)["plain_then"] == ["e/D"] and linked(later)["plain_now"] == ["f/D"]


def test_carry_needs_the_same_endpoints():
    earlier = timing.View("func", "slow", "setup", ["e/D"], np.array([1.0]), np.array([0.99]))
    earlier.freeze()
    with pytest.raises(RuntimeError, match="func/slow/setup"):
        plain_view([]).carry(earlier)


# A path that the timer's search dropped
# Attempt 3 on the netlist drop: u_sched.cand[27]$_DFF_PN0_/D starts at
# 0.253470 ns in func/slow, its floor is 0.253470 less half the 2.168 ps
# allowance, 0.252386 ns, and its worst path runs through _09616_. After
# retime 15 the timer returned four milder paths through other nets and not
# this one, and at retime 21 the endpoint stood at 0.251896 ns. A strap that
# put 0.6912 fF on _09616_ was then admitted. With the start's link carried,
# the endpoint is below its floor already, so the strap is refused.

ENDPOINT = "u_sched.cand[27]$_DFF_PN0_/D"
START, FLOOR, RETIMED = 0.253470, 0.253470 - 1.084 * PS, 0.251896


class Slopes:
    def slopes(self, cell, port, load):
        return (2.0, 0.0)

    def worst(self):
        return (2.0, 0.0)


def tables(slack, nets_on_path):
    driver = ("u1/Y", "sg13g2_nand2_1", "Y", 0.1, math.inf, 0.1, math.inf)
    nets = {name: driver for name in ("_09616_", "_29500_", "clk_leaf")}
    row = ("setup", ENDPOINT, slack, list(nets_on_path), ["clk_leaf"])
    return {("func", "slow"): {"endpoints": ([ENDPOINT], np.array([slack]), np.array([1.0])),
                               "setup": np.array([slack]), "hold": np.array([1.0]),
                               "nets": nets, "paths": [row]}}


def cand_guard():
    guard = object.__new__(timing.Guard)
    guard.config = type("Config", (), {"corners": {"slow": None}})()
    guard.drives = {"slow": Slopes()}
    guard.noise, guard.tns_noise = 2.168 * PS, 0.0
    guard.timed = ["slow"]
    guard.limit_floors = {}
    guard.floors = {("func", "slow", check): ([ENDPOINT], np.array([START]), np.array([FLOOR]))
                    for check in ("setup", "hold")}
    guard.start = tables(START, ["_09616_"])
    return guard


def test_dropped_path_still_charged():
    guard = cand_guard()
    guard.ledger = guard._ledger(guard.start)
    guard.ledger = guard._ledger(tables(RETIMED, ["_29500_"]))
    admitted, reason = guard.ledger.check({"_09616_": 0.6912 * FF})
    assert not admitted
    assert ENDPOINT in reason and "_09616_" in reason and "below its floor" in reason


def test_dropped_path_without_earlier_ledger():
    # The same retime alone links only _29500_, so the strap reaches no endpoint
    guard = cand_guard()
    ledger = guard._ledger(tables(RETIMED, ["_29500_"]))
    admitted, reason = ledger.check({"_09616_": 0.6912 * FF})
    assert admitted, reason
    assert not ledger.check({"_29500_": 0.01 * FF})[0]
