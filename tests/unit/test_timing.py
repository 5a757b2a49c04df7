import math
from pathlib import Path

import numpy as np
import pytest

from pardalote import changes, timing
from pardalote.errors import InputError

PS = 1e-3     # ns
FF = 1e-3     # pF


def view(mode, corner, check, slacks, guard=10 * PS, links=(), wns_allowance=0.0, tns_allowance=0.0):
    names = list(slacks)
    slack = np.array([slacks[name] for name in names], dtype=float)
    floor = timing.floors(slack, guard, wns_allowance / 2)
    result = timing.View(mode, corner, check, names, slack, floor,
                         wns_budget=wns_allowance / 2, tns_budget=tns_allowance / 2)
    for endpoint, nets in links:
        result.link(endpoint, nets)
    result.freeze()
    return result


# Floors
# An endpoint that passes at the start gets min(start slack, guard +
# max(0, start WNS)), less half the view's WNS allowance, and never below
# zero. An endpoint that fails has no floor of its own.

def test_floors_passing_view():
    # Guard 10 ps, WNS +15 ps: the worst endpoint keeps 15 ps, the others may
    # fall to 25 ps.
    floor = timing.floors([15 * PS, 35 * PS, 100 * PS, 25 * PS], 10 * PS)
    assert floor == pytest.approx([15 * PS, 25 * PS, 25 * PS, 25 * PS])


def test_floors_failing_view():
    # WNS -20 ps: the failing endpoints are held by the view's allowances, and
    # the rest may fall to the guard above zero.
    floor = timing.floors([-20 * PS, -5 * PS, 3 * PS, 40 * PS], 10 * PS)
    assert floor[:2].tolist() == [-math.inf, -math.inf]
    assert floor[2:] == pytest.approx([3 * PS, 10 * PS])


def test_floors_zero_guard():
    floor = timing.floors([15 * PS, 35 * PS], 0.0)
    assert floor == pytest.approx([15 * PS, 15 * PS])


def test_floors_unconstrained():
    # An unconstrained endpoint does not set the WNS.
    floor = timing.floors([math.inf, 15 * PS, 35 * PS], 10 * PS)
    assert floor[0] == -math.inf
    assert floor[1:] == pytest.approx([15 * PS, 25 * PS])


def test_floors_spend_passing_view():
    # WNS allowance 0.48 ps, so 0.24 ps comes off every passing floor.
    floor = timing.floors([15 * PS, 35 * PS, 100 * PS, 25 * PS], 10 * PS, 0.24 * PS)
    assert floor == pytest.approx([14.76 * PS, 24.76 * PS, 24.76 * PS, 24.76 * PS], abs=1e-9)


def test_floors_spend_never_below_zero():
    # An endpoint at +0.1 ps passes, so it never adds to TNS nor becomes the WNS of a failing view.
    floor = timing.floors([-20 * PS, 0.1 * PS, 0.0, 40 * PS], 10 * PS, 0.24 * PS)
    assert floor[0] == -math.inf
    assert floor[1:] == pytest.approx([0.0, 0.0, 9.76 * PS], abs=1e-9)


# The measured change of a view
# The check compares each view's WNS and TNS with the start's, against the
# whole allowance.

def test_change_within_allowance():
    change = timing.compare_view("func/slow/setup", [-20 * PS, -5 * PS, 30 * PS],
                                 [-20.4 * PS, -9 * PS, 30 * PS], 0.48 * PS, 8.2 * PS)
    assert change.wns_spent == pytest.approx(0.4 * PS)
    assert change.tns_spent == pytest.approx(4.4 * PS)
    assert change.held


@pytest.mark.parametrize("result, words", [
    ([-20.5 * PS, -5 * PS, 30 * PS], "WNS"),            # 0.5 ps past a 0.48 ps allowance
    ([-20 * PS, -13.3 * PS, 30 * PS], "TNS"),           # 8.3 ps past 8.2 ps
    ([-20 * PS, -5 * PS, -8.3 * PS], "TNS"),            # a passing endpoint now failing
])
def test_change_outside_allowance(result, words):
    change = timing.compare_view("func/slow/setup", [-20 * PS, -5 * PS, 30 * PS], result, 0.48 * PS, 8.2 * PS)
    assert not change.held
    assert words in change.words() and "func/slow/setup" in change.words()


def test_change_passing_view():
    # A passing view may lose WNS within its allowance too.
    start = [15 * PS, 35 * PS]
    assert timing.compare_view("v", start, [14.6 * PS, 35 * PS], 0.48 * PS, 8.2 * PS).held
    assert not timing.compare_view("v", start, [14.5 * PS, 35 * PS], 0.48 * PS, 8.2 * PS).held


def test_losers_cover_excess():
    # Ten endpoints lose 1 ps each and an eleventh 3 ps: 13 ps against 8.2 ps,
    # with the WNS endpoint at -50 ps unchanged. Tracing the worst ones until
    # the rest fits in half the allowance (4.1 ps) takes the 3 ps endpoint and
    # six of 1 ps.
    start = np.array([-10 * PS] * 11 + [-50 * PS, 50 * PS])
    result = start - np.array([1 * PS] * 10 + [3 * PS, 0.0, 0.0])
    change = timing.compare_view("v", start, result, 0.48 * PS, 8.2 * PS)
    assert not change.held and change.wns_spent == 0.0
    chosen = timing.losers(start, result, change)
    assert chosen[0] == 10
    assert len(chosen) == 7
    assert not {11, 12} & set(chosen)


def test_losers_wns():
    # The WNS endpoint loses 0.6 ps: it and every endpoint below the start
    # WNS by more than 0.24 ps are traced.
    start = np.array([-20 * PS, -19.9 * PS, -5 * PS])
    result = np.array([-20.6 * PS, -20.3 * PS, -5 * PS])
    change = timing.compare_view("v", start, result, 0.48 * PS, 8.2 * PS)
    assert sorted(timing.losers(start, result, change)) == [0, 1]


def test_losers_none_when_held():
    start = np.array([-20 * PS, -5 * PS])
    result = np.array([-20.1 * PS, -5 * PS])
    assert timing.losers(start, result, timing.compare_view("v", start, result, 0.48 * PS, 8.2 * PS)) == []


# One rule for admission and check (E3)
# func/slow setup of the full memory controller: 124 endpoints fail, from
# -1695 ps to -1 ps, and 376 pass. The allowances are the unedited ECO round's
# 0.48 ps of WNS and 8.2 ps of TNS, so the estimate may spend 0.24 ps and
# 4.1 ps. A net at 5 ns/pF and scale 1 reaches 60 failing endpoints that do
# not set the WNS, and 0.004 fF on it adds 0.02 ps, so 1.2 ps of TNS.

E3_FAILING = np.linspace(-1695 * PS, -1 * PS, 124)
E3_SLACK = np.concatenate([E3_FAILING, np.linspace(1 * PS, 900 * PS, 376)])
E3_NAMES = [f"r{k}/D" for k in range(len(E3_SLACK))]
E3_REACHED = E3_NAMES[10:70]


def e3_ledger():
    setup = view("func", "slow", "setup", dict(zip(E3_NAMES, E3_SLACK)),
                 links=[(name, ["n0"]) for name in E3_REACHED], wns_allowance=0.48 * PS, tns_allowance=8.2 * PS)
    nets = {"slow": {"n0": timing.NetTiming(delay=5.0, transition=0.0)}}
    return timing.Ledger([setup], nets, scale={"slow": 1.0})


def test_e3_charge_per_failing_endpoint():
    ledger = e3_ledger()
    admitted, reason = ledger.check({"n0": 0.004 * FF})
    assert admitted, reason
    assert ledger.spend({"n0": 0.004 * FF}) == pytest.approx(1.2 / 4.1, rel=1e-6)
    ledger.commit("a", {"n0": 0.004 * FF})
    setup = ledger.views[0]
    assert setup.spent()[1] == pytest.approx(1.2 * PS, rel=1e-6)
    assert setup.spent()[0] == 0.0


def test_e3_admitted_while_under_half():
    # 1.2, 2.4 and 3.6 ps fit in 4.1 ps, and a fourth would make 4.8 ps.
    ledger = e3_ledger()
    for key in "abc":
        admitted, reason = ledger.check({"n0": 0.004 * FF})
        assert admitted, reason
        ledger.commit(key, {"n0": 0.004 * FF})
    assert ledger.spend({"n0": 0.004 * FF}) == pytest.approx(1.2 / 0.5, rel=1e-6)
    admitted, reason = ledger.check({"n0": 0.004 * FF})
    assert not admitted
    assert "func/slow/setup" in reason and "TNS" in reason and "60 endpoints" in reason
    ledger.remove("c")
    assert ledger.check({"n0": 0.004 * FF})[0]


def test_e3_check_agrees():
    # The timer measures what the ledger charged: the view holds, and the check names nothing.
    result = E3_SLACK.copy()
    result[10:70] -= 0.02 * PS
    change = timing.compare_view("func/slow/setup", E3_SLACK, result, 0.48 * PS, 8.2 * PS)
    assert change.tns_spent == pytest.approx(1.2 * PS, rel=1e-6)
    assert change.held
    guard = one_view_guard(E3_NAMES, E3_SLACK, 0.48 * PS, 8.2 * PS)
    failing, nets = guard._compare({("func", "slow"): endpoint_table(E3_NAMES, result)})
    assert (failing, nets) == ([], [])
    guard.result = {("func", "slow"): endpoint_table(E3_NAMES, result)}
    assert guard.bar_held() == (True, None)


def test_e3_check_outside():
    # Seven such candidates would have made 8.4 ps: the check names the
    # endpoints that lost, enough to bring the view back to half its allowance.
    result = E3_SLACK.copy()
    result[10:70] -= 0.14 * PS
    guard = one_view_guard(E3_NAMES, E3_SLACK, 0.48 * PS, 8.2 * PS)
    failing, _ = guard._compare({("func", "slow"): endpoint_table(E3_NAMES, result)})
    assert len(failing) == math.ceil((8.4 - 4.1) / 0.14)
    assert {row[3] for row in failing} <= set(E3_REACHED)
    guard.result = {("func", "slow"): endpoint_table(E3_NAMES, result)}
    held, figure = guard.bar_held()
    assert not held and "TNS" in figure


def test_e3_passing_endpoint_keeps_floor():
    # A passing endpoint at 3 ps on the same net may not go below its floor,
    # whatever the TNS allowance.
    slacks = dict(zip(E3_NAMES, E3_SLACK))
    slacks["near/D"] = 3 * PS
    setup = view("func", "slow", "setup", slacks, links=[("near/D", ["n1"])],
                 wns_allowance=0.48 * PS, tns_allowance=8.2 * PS)
    ledger = timing.Ledger([setup], {"slow": {"n1": timing.NetTiming(delay=5.0, transition=0.0)}},
                           scale={"slow": 1.0})
    # Its floor is 3 - 0.24 = 2.76 ps: 0.04 fF costs 0.2 ps and 0.06 fF 0.3 ps.
    assert ledger.check({"n1": 0.04 * FF})[0]
    admitted, reason = ledger.check({"n1": 0.06 * FF})
    assert not admitted and "near/D" in reason and "floor" in reason


# Several nets on one path (D1)
# A setup view at the slow corner with wns/D at 15 ps and path/D at 35 ps,
# guard 10 ps: floors 15 and 25 ps. Six nets n0 to n5 on path/D, 5 ns/pF
# each, corner scale 1. 1 fF on a net costs 5 ps.

NETS = [f"n{k}" for k in range(6)]


def d1_ledger():
    setup = view("func", "slow", "setup", {"wns/D": 15 * PS, "path/D": 35 * PS},
                 links=[("path/D", NETS)])
    nets = {"slow": {net: timing.NetTiming(delay=5.0, transition=0.0) for net in NETS}}
    return timing.Ledger([setup], nets, scale={"slow": 1.0})


def test_d1_floors():
    setup = d1_ledger().views[0]
    assert setup.floor == pytest.approx([15 * PS, 25 * PS])


@pytest.mark.parametrize("net", NETS)
def test_d1_one_net_passes(net):
    admitted, reason = d1_ledger().check({net: 1 * FF})
    assert admitted, reason


def test_d1_six_nets_refused():
    admitted, reason = d1_ledger().check({net: 1 * FF for net in NETS})
    assert not admitted
    assert "path/D" in reason
    assert "func/slow/setup" in reason
    assert "wns/D" not in reason


def test_d1_charges_add_up():
    # 35 - 5 = 30, 35 - 10 = 25 (at the floor, so admitted), then 20: refused.
    ledger = d1_ledger()
    for k in range(2):
        admitted, reason = ledger.check({NETS[k]: 1 * FF})
        assert admitted, reason
        ledger.commit(k, {NETS[k]: 1 * FF})
    admitted, reason = ledger.check({NETS[2]: 1 * FF})
    assert not admitted
    assert "path/D" in reason


def test_d1_remove_takes_charge_back():
    ledger = d1_ledger()
    ledger.commit("a", {"n0": 1 * FF})
    ledger.commit("b", {"n1": 1 * FF})
    assert not ledger.check({"n2": 1 * FF})[0]
    ledger.remove("a")
    assert ledger.check({"n2": 1 * FF})[0]


def test_d1_endpoint_without_nets_untouched():
    # A net that no tracked path of wns/D uses never charges it.
    setup = view("func", "slow", "setup", {"wns/D": 15 * PS, "other/D": 200 * PS},
                 links=[("other/D", ["x"])])
    ledger = timing.Ledger([setup], {"slow": {"x": timing.NetTiming(delay=5.0, transition=0.0)}},
                           scale={"slow": 1.0})
    assert ledger.check({"x": 10 * FF})[0]


# The same path in a failing view
# path/D sets the WNS at -20 ps, with a 0.48 ps WNS allowance, so the
# estimate may take it to -20.24 ps. The six nets at 0.01 fF add 0.05 ps
# each, so four fit and five do not. The check, with the whole allowance,
# keeps all six.

def d1_failing_ledger():
    setup = view("func", "slow", "setup", {"path/D": -20 * PS, "other/D": -3 * PS},
                 links=[("path/D", NETS)], wns_allowance=0.48 * PS, tns_allowance=8.2 * PS)
    nets = {"slow": {net: timing.NetTiming(delay=5.0, transition=0.0) for net in NETS}}
    return timing.Ledger([setup], nets, scale={"slow": 1.0})


def test_d1_failing_view_wns():
    assert d1_failing_ledger().check({net: 0.01 * FF for net in NETS[:4]})[0]
    admitted, reason = d1_failing_ledger().check({net: 0.01 * FF for net in NETS[:5]})
    assert not admitted
    assert "WNS" in reason and "path/D" in reason and "n4" in reason


def test_d1_failing_view_check():
    start = np.array([-20 * PS, -3 * PS])
    assert timing.compare_view("func/slow/setup", start, start - [0.3 * PS, 0], 0.48 * PS, 8.2 * PS).held


# The ranking cost
# The selection ranks by gain over 1 + metal + spend, so spend must be zero
# for a candidate that moves no view and finite when nothing is left.

def test_spend_without_timing_effect():
    ledger = e3_ledger()
    ledger.nets["slow"]["quiet"] = timing.NetTiming(delay=5.0, transition=0.0)
    for caps in ({"quiet": 1 * FF}, {"unknown": 1 * FF}, {}):
        spend = ledger.spend(caps)
        assert spend == 0.0
        assert 1.0 + 0.0 + spend > 0


def test_spend_of_passing_endpoints_is_zero():
    # Charges that keep a passing endpoint above zero and the WNS take no allowance.
    ledger = e3_ledger()
    ledger.views[0].link("r300/D", ["n5"])
    ledger.views[0].freeze()
    ledger.nets["slow"]["n5"] = timing.NetTiming(delay=5.0, transition=0.0)
    assert ledger.check({"n5": 1 * FF})[0]
    assert ledger.spend({"n5": 1 * FF}) == 0.0


def test_spend_finite_with_nothing_left():
    # With no TNS allowance a failing endpoint may not move, and the spend is
    # large but finite.
    setup = view("func", "slow", "setup", {"fail/D": -5 * PS}, links=[("fail/D", ["n0"])])
    ledger = timing.Ledger([setup], {"slow": {"n0": timing.NetTiming(delay=5.0, transition=0.0)}},
                           scale={"slow": 1.0})
    spend = ledger.spend({"n0": 0.01 * FF})
    assert math.isfinite(spend) and spend > 1.0
    assert not ledger.check({"n0": 0.01 * FF})[0]


def test_guard_spend():
    guard = object.__new__(timing.Guard)
    guard.ledger = e3_ledger()
    guard.estimate = lambda candidate: ({"n0": 0.004 * FF}, {"n0": ["Metal5"]})
    assert guard.spend(object()) == pytest.approx(1.2 / 4.1, rel=1e-6)


# A strap over a clock net (D7)
# Hold at the fast corner: r1/D at 20 ps, captured through clk_leaf
# (2 ns/pF), so its floor is its own slack. Setup at the slow corner: r2/D at
# 300 ps, launched through clk_leaf, and r3/D at 100 ps, so WNS is 100 ps
# and r2/D may fall to 110 ps. d1 is the data net of r2/D's path.

def d7_ledger(slew_margin=math.inf):
    hold = view("func", "fast", "hold", {"r1/D": 20 * PS}, links=[("r1/D", ["clk_leaf"])])
    setup = view("func", "slow", "setup", {"r2/D": 300 * PS, "r3/D": 100 * PS},
                 links=[("r2/D", ["clk_leaf", "d1"])])
    nets = {corner: {"clk_leaf": timing.NetTiming(delay=2.0, transition=0.0),
                     "d1": timing.NetTiming(delay=2.0, transition=10.0, slew_margin=slew_margin)}
            for corner in ("fast", "slow")}
    return timing.Ledger([hold, setup], nets, scale={"fast": 1.0, "slow": 1.0})


def test_d7_clock_strap_refused():
    admitted, reason = d7_ledger().check({"clk_leaf": 1 * FF}, clock_nets={"clk_leaf"})
    assert not admitted
    assert "r1/D" in reason
    assert "func/fast/hold" in reason
    assert "clk_leaf" in reason


def test_d7_data_net_passes():
    admitted, reason = d7_ledger().check({"d1": 1 * FF}, clock_nets={"clk_leaf"})
    assert admitted, reason


def test_d7_slew_margin():
    # 10 ns/pF x 1 fF = 10 ps of slew against a 5 ps margin.
    admitted, reason = d7_ledger(slew_margin=5 * PS).check({"d1": 1 * FF}, clock_nets={"clk_leaf"})
    assert not admitted
    assert "d1" in reason
    # 0.4 fF adds 4 ps, inside the margin.
    admitted, reason = d7_ledger(slew_margin=5 * PS).check({"d1": 0.4 * FF}, clock_nets={"clk_leaf"})
    assert admitted, reason


def test_d7_clock_charged_in_every_view():
    # With r1/D given 50 ps of room, the clock strap passes hold and is
    # charged to the setup endpoint it launches as well.
    hold = view("func", "fast", "hold", {"r1/D": 20 * PS, "r4/D": 100 * PS}, guard=40 * PS,
                links=[("r4/D", ["clk_leaf"])])
    setup = view("func", "slow", "setup", {"r2/D": 300 * PS, "r3/D": 100 * PS},
                 links=[("r2/D", ["clk_leaf"])])
    nets = {corner: {"clk_leaf": timing.NetTiming(delay=2.0, transition=0.0)}
            for corner in ("fast", "slow")}
    ledger = timing.Ledger([hold, setup], nets, scale={"fast": 1.0, "slow": 1.0})
    # r4/D: floor min(100, 40 + 20) = 60 ps; 20 fF costs 40 ps, so 60 ps: admitted.
    assert ledger.check({"clk_leaf": 20 * FF}, clock_nets={"clk_leaf"})[0]
    ledger.commit("strap", {"clk_leaf": 20 * FF})
    assert hold.charge[hold.index["r4/D"]] == pytest.approx(40 * PS)
    assert setup.charge[setup.index["r2/D"]] == pytest.approx(40 * PS)
    assert setup.charge[setup.index["r3/D"]] == pytest.approx(0)
    # One more femtofarad takes r4/D below its floor.
    admitted, reason = ledger.check({"clk_leaf": 1 * FF}, clock_nets={"clk_leaf"})
    assert not admitted and "r4/D" in reason


# Electrical margins (D8)
# Added load is scaled to the corner: 1.12 at slow and 0.88 at fast.

def margin_ledger(timing_by_corner):
    views = [view("func", corner, "setup", {"e/D": 1.0}) for corner in timing_by_corner]
    nets = {corner: {"net": entry} for corner, entry in timing_by_corner.items()}
    return timing.Ledger(views, nets)


def test_cap_margin_scaled_by_corner():
    # 1 fF nominal is 1.12 fF at slow, over a 1.1 fF margin, and 0.88 fF at fast.
    ledger = margin_ledger({"slow": timing.NetTiming(0.0, 0.0, cap_margin=1.1 * FF),
                            "fast": timing.NetTiming(0.0, 0.0, cap_margin=1.1 * FF)})
    admitted, reason = ledger.check({"net": 1 * FF})
    assert not admitted and "net" in reason
    ledger = margin_ledger({"slow": timing.NetTiming(0.0, 0.0, cap_margin=1.2 * FF),
                            "fast": timing.NetTiming(0.0, 0.0, cap_margin=1.2 * FF)})
    assert ledger.check({"net": 1 * FF})[0]


def test_cap_margin_fast_only():
    ledger = margin_ledger({"slow": timing.NetTiming(0.0, 0.0, cap_margin=2 * FF),
                            "fast": timing.NetTiming(0.0, 0.0, cap_margin=0.85 * FF)})
    assert not ledger.check({"net": 1 * FF})[0]


def test_net_over_limit_takes_nothing():
    ledger = margin_ledger({"slow": timing.NetTiming(0.0, 0.0, slew_margin=-1 * PS)})
    assert not ledger.check({"net": 0.001 * FF})[0]
    ledger = margin_ledger({"slow": timing.NetTiming(0.0, 0.0, cap_margin=-0.1 * FF)})
    assert not ledger.check({"net": 0.001 * FF})[0]


# Nets past a limit at the start
# Such a net may lose no more of its margin than the noise allowance. At
# scale 1, a net 1 ps past its slew limit with a 0.5 ps allowance and
# 10 ns/pF of transition slope may take 0.05 fF, and a net 0.1 fF past its
# capacitance limit with a 0.02 fF allowance may take 0.02 fF.

def past_ledger(**entry):
    views = [view("func", "slow", "setup", {"e/D": 1.0})]
    return timing.Ledger(views, {"slow": {"net": timing.NetTiming(0.0, 10.0, **entry)}}, scale={"slow": 1.0})


def test_limit_floor():
    assert timing.limit_floor(-1 * PS, 0.5 * PS) == pytest.approx(-1.5 * PS)
    assert timing.limit_floor(-1 * PS, 0.0) == pytest.approx(-1 * PS)
    assert timing.limit_floor(3 * PS, 0.5 * PS) == 0.0
    assert timing.limit_floor(0.0, 0.5 * PS) == 0.0


def test_past_slew_inside_allowance():
    ledger = past_ledger(slew_margin=-1 * PS, slew_floor=timing.limit_floor(-1 * PS, 0.5 * PS))
    admitted, reason = ledger.check({"net": 0.04 * FF})
    assert admitted, reason
    admitted, reason = ledger.check({"net": 0.06 * FF})
    assert not admitted
    assert "noise allowance past its slew limit" in reason


def test_past_cap_inside_allowance():
    ledger = past_ledger(cap_margin=-0.1 * FF, cap_floor=timing.limit_floor(-0.1 * FF, 0.02 * FF))
    admitted, reason = ledger.check({"net": 0.015 * FF})
    assert admitted, reason
    ledger.commit("first", {"net": 0.015 * FF})
    admitted, reason = ledger.check({"net": 0.01 * FF})
    assert not admitted
    assert "noise allowance past its capacitance limit" in reason


def test_past_without_allowance_refused():
    ledger = past_ledger(cap_margin=-0.1 * FF, cap_floor=timing.limit_floor(-0.1 * FF, 0.0))
    assert not ledger.check({"net": 0.001 * FF})[0]


class Slopes:
    def slopes(self, cell, port, load):
        return (1.0, 10.0)

    def worst(self):
        return (1.0, 10.0)


def past_guard(cap_noise=0.02 * FF, slew_noise=0.5 * PS):
    """A guard without sessions, on one view whose nets n_slew and n_cap are past their limits."""
    guard = object.__new__(timing.Guard)
    guard.config = type("Config", (), {"corners": {"slow": None}})()
    guard.drives = {"slow": Slopes()}
    guard.cap_noise, guard.slew_noise = cap_noise, slew_noise
    guard.noise = guard.tns_noise = 0.0
    guard.timed = ["slow"]
    names = ["e/D"]
    guard.floors = {("func", "slow", check): (names, np.array([1.0]), np.array([0.99]))
                    for check in ("setup", "hold")}
    guard.start = {("func", "slow"): past_table(-1 * PS, -0.1 * FF)}
    guard.limit_floors = guard._limit_floors()
    return guard


def past_table(slew_margin, cap_margin, good=(1 * PS, 1 * FF)):
    driver = ("u1/Y", "sg13g2_buf_1", "X", 0.01)
    nets = {"n_slew": driver + (1 * FF, 0.1, slew_margin),
            "n_cap": driver + (cap_margin, 0.1, 1 * PS),
            "n_good": driver + (good[1], 0.1, good[0])}
    return {"endpoints": (["e/D"], np.array([1.0]), np.array([1.0])), "setup": np.array([1.0]),
            "hold": np.array([1.0]), "nets": nets, "paths": []}


def test_guard_ledger_halves_allowance():
    # The guard gives every view half of each allowance to spend, and floors
    # its passing endpoints by half the WNS allowance.
    guard = past_guard()
    guard.noise, guard.tns_noise = 0.48 * PS, 8.2 * PS
    guard.floors = {("func", "slow", check): (["e/D"], np.array([1.0]),
                                              timing.floors(np.array([1.0]), 10 * PS, guard.noise / 2))
                    for check in ("setup", "hold")}
    views = guard._ledger(guard.start).views
    assert [(view.wns_budget, view.tns_budget) for view in views] == [(0.24 * PS, 4.1 * PS)] * 2
    assert views[0].floor[0] == pytest.approx(1.0 - 0.24 * PS)


def test_guard_floors_past_nets():
    guard = past_guard()
    assert guard.limit_floors["slow"] == {"n_slew": (0.0, pytest.approx(-1.5 * PS)),
                                          "n_cap": (pytest.approx(-0.12 * FF), 0.0)}
    nets = guard._ledger(guard.start).nets["slow"]
    assert nets["n_slew"].slew_floor == pytest.approx(-1.5 * PS)
    assert nets["n_cap"].cap_floor == pytest.approx(-0.12 * FF)
    assert (nets["n_good"].slew_floor, nets["n_good"].cap_floor) == (0.0, 0.0)


@pytest.mark.parametrize("slew, cap, good, flagged", [
    (-1.4 * PS, -0.11 * FF, (1 * PS, 1 * FF), []),                       # inside both allowances
    (-1.6 * PS, -0.11 * FF, (1 * PS, 1 * FF), [("n_slew", "slew")]),
    (-1.4 * PS, -0.13 * FF, (1 * PS, 1 * FF), [("n_cap", "capacitance")]),
    (-1.4 * PS, -0.11 * FF, (-0.1 * PS, 1 * FF), [("n_good", "slew")]),  # a good net takes no allowance
])
def test_check_past_nets(slew, cap, good, flagged):
    guard = past_guard()
    failing, nets = guard._compare({("func", "slow"): past_table(slew, cap, good)})
    assert failing == []
    assert sorted((name, what) for _, name, what in nets) == sorted(flagged)


def test_margins_add_up():
    # Two candidates of 0.5 fF each against a 0.8 fF margin at scale 1.
    views = [view("func", "slow", "setup", {"e/D": 1.0})]
    ledger = timing.Ledger(views, {"slow": {"net": timing.NetTiming(0.0, 0.0, cap_margin=0.8 * FF)}},
                           scale={"slow": 1.0})
    assert ledger.check({"net": 0.5 * FF})[0]
    ledger.commit(1, {"net": 0.5 * FF})
    assert not ledger.check({"net": 0.5 * FF})[0]


def test_horizon():
    # No endpoint is linked, but a net may not take more than 50 ps between retimes.
    views = [view("func", "slow", "setup", {"e/D": 1.0})]
    nets = {"slow": {"net": timing.NetTiming(delay=10.0, transition=0.0)}}
    ledger = timing.Ledger(views, nets, scale={"slow": 1.0})
    assert ledger.check({"net": 4 * FF})[0]          # 40 ps
    assert not ledger.check({"net": 6 * FF})[0]      # 60 ps

# Derates
# Sign-off times with a 5% derate, early and late, on cell and net delays.

FULL_DERATE = "set_timing_derate -early 0.9500\nset_timing_derate -late 1.0500\n"


def test_derates_present():
    timing.check_derates("create_clock -period 5 [get_ports clk]\n" + FULL_DERATE, "func.sdc")
    timing.check_derates("set_timing_derate -cell_delay -early 0.9500\n"
                         "set_timing_derate -net_delay -early 0.9500\n"
                         "set_timing_derate -cell_delay -late 1.0500\n"
                         "set_timing_derate -net_delay -late 1.0500\n", "func.sdc")


@pytest.mark.parametrize("text, missing", [
    ("set_timing_derate -early 0.9500\nset_timing_derate -cell_delay -late 1.0500\n", "late net delay"),
    ("set_timing_derate -late 1.0500\n", "early cell delay"),
    ("create_clock -period 5 [get_ports clk]\n", "late cell delay"),
    ("set_timing_derate -early 0.9500\nset_timing_derate -late 1.1000\n", "late"),
])
def test_derates_missing(text, missing):
    with pytest.raises(InputError) as caught:
        timing.check_derates(text, "build/mode/func.sdc")
    assert caught.value.path == "build/mode/func.sdc"
    assert missing in str(caught.value)


# The database the timer reads
# The timer reads a copy whose hash must be the input's at the start of the pass.

def test_timer_copy(tmp_path):
    from pardalote import changes
    source = tmp_path / "block.odb"
    source.write_bytes(b"routed database")
    expected = changes.sha256(source)
    copy, found = timing.timer_copy(source, tmp_path / "start", expected)
    assert found == expected
    assert copy.read_bytes() == b"routed database"


def test_timer_copy_input_changed(tmp_path):
    from pardalote import changes
    source = tmp_path / "block.odb"
    source.write_bytes(b"routed database")
    expected = changes.sha256(source)
    source.write_bytes(b"rebuilt database")
    with pytest.raises(InputError) as caught:
        timing.timer_copy(source, tmp_path / "start", expected)
    assert caught.value.path == str(source)
    assert "changed during the pass" in str(caught.value)
    assert expected[:12] in str(caught.value)


def test_timer_copy_corrupt(tmp_path, monkeypatch):
    from pardalote import changes
    source = tmp_path / "block.odb"
    source.write_bytes(b"routed database")
    expected = changes.sha256(source)
    monkeypatch.setattr(timing.shutil, "copyfile", lambda a, b: Path(b).write_bytes(b"routed databasX"))
    with pytest.raises(RuntimeError) as caught:
        timing.timer_copy(source, tmp_path / "start", expected)
    assert not isinstance(caught.value, InputError)
    assert "copy" in str(caught.value)


# With past_limit = "timing" and no band, n_slew and n_cap may move past
# their start figures by the unedited round's moves of 0.2 ps and 0.01 fF
# instead of the noise allowances.

def test_past_limit_timing_holds_start_move():
    guard = past_guard()
    guard.past_limit = "timing"
    guard.slew_move, guard.cap_move = 0.2 * PS, 0.01 * FF
    guard.limit_floors = guard._limit_floors()
    assert guard.limit_floors["slow"] == {"n_slew": (0.0, pytest.approx(-1.2 * PS)),
                                          "n_cap": (pytest.approx(-0.11 * FF), 0.0)}
    failing, nets = guard._compare({("func", "slow"): past_table(-1.1 * PS, -0.105 * FF, (-0.1 * PS, 1 * FF))})
    assert sorted((name, what) for _, name, what in nets) == [("n_good", "slew")]
    failing, nets = guard._compare({("func", "slow"): past_table(-50 * PS, -5 * FF)})
    assert sorted((name, what) for _, name, what in nets) == [("n_cap", "capacitance"), ("n_slew", "slew")]


# Slew through the driver
# n1 is driven at 10 ns/pF of transition and 2 ns/pF of delay into a buffer
# u2, whose output X drives n2. From Liberty, u2's output transition rises
# 0.5 ns and its delay 0.3 ns for each ns of added input transition. n2 has
# 1 ps of slew margin left and feeds the flip-flop behind endpoint e/D, whose
# path runs through n1 and n2 and which may fall to 30 ps. At scale 1, 0.3 fF on n1 adds 3 ps of slew
# there and 1.5 ps on n2, past its margin, and 0.1 fF adds 0.5 ps on n2.

CHAIN_LIBERTY = """library (chain) {
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.1, 0.3");
    index_2 ("0.01, 0.05");
  }
  cell (buf) {
    pin (A) { direction : input; }
    pin (X) {
      direction : output;
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) { values ("0.10, 0.20", "0.16, 0.26"); }
        cell_fall (delay_2x2) { values ("0.10, 0.20", "0.14, 0.24"); }
        rise_transition (delay_2x2) { values ("0.05, 0.20", "0.15, 0.30"); }
        fall_transition (delay_2x2) { values ("0.05, 0.20", "0.13, 0.28"); }
      }
    }
  }
  cell (dff) {
    pin (D) { direction : input; }
    pin (CLK) { direction : input; clock : true; }
    pin (Q) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (delay_2x2) { values ("0.30, 0.40", "0.35, 0.45"); }
        rise_transition (delay_2x2) { values ("0.05, 0.20", "0.07, 0.22"); }
      }
    }
  }
}
"""


def chain_ledger(stages=(("n2", 0.5),)):
    setup = view("func", "slow", "setup", {"e/D": 100 * PS, "w/D": 20 * PS}, links=[("e/D", ["n1", "n2"])])
    nets = {"slow": {"n1": timing.NetTiming(delay=2.0, transition=10.0, stages=stages, slew_delay=0.3),
                     "n2": timing.NetTiming(delay=2.0, transition=10.0, slew_margin=1 * PS)}}
    return timing.Ledger([setup], nets, scale={"slow": 1.0})


def test_slew_gains(tmp_path):
    library = tmp_path / "chain.lib"
    library.write_text(CHAIN_LIBERTY)
    drives = timing.Drives([library])
    assert drives.slew_gains("buf", "A", "X", 0.01, 0.1) == pytest.approx((0.5, 0.3))
    assert drives.slew_gains("dff", "CLK", "Q", 0.01, 0.1) == pytest.approx((0.1, 0.25))
    # A flip-flop's data pin has no arc to its output
    assert drives.slew_gains("dff", "D", "Q", 0.01, 0.1) is None
    assert drives.slopes("buf", "X", 0.02) == pytest.approx((2.5, 3.75))


def test_stages_from_liberty(tmp_path):
    library = tmp_path / "chain.lib"
    library.write_text(CHAIN_LIBERTY)
    guard = object.__new__(timing.Guard)
    guard.drives = {"slow": timing.Drives([library])}
    guard.stages = [("n1", "buf", "A", "X", "n2"), ("n2", "dff", "D", "Q", "q"), ("ck", "dff", "CLK", "Q", "q")]
    stages, slew_delay = guard._stages("slow", {"n2": 0.01, "q": 0.01}, {"n1": 0.1, "n2": 0.1, "ck": 0.1})
    assert stages == {"n1": (("n2", pytest.approx(0.5)),), "ck": (("q", pytest.approx(0.1)),)}
    assert slew_delay == {"n1": pytest.approx(0.3), "n2": timing.SLEW_WEIGHT, "ck": pytest.approx(0.25)}


def test_slew_through_driver_refused():
    admitted, reason = chain_ledger().check({"n1": 0.3 * FF})
    assert not admitted
    assert "net n2" in reason and "through the cells on n1" in reason
    # Without the stage the guard sees n1 alone, which has room
    assert chain_ledger(stages=()).check({"n1": 0.3 * FF})[0]


def test_slew_through_driver_charged():
    ledger = chain_ledger()
    admitted, reason = ledger.check({"n1": 0.1 * FF})
    assert admitted, reason
    ledger.commit("a", {"n1": 0.1 * FF})
    # n1's own delay 0.2 ps, and 1.1 x 0.5 x 0.5 ps where n2's slew reaches its sinks
    assert ledger.views[0].charge[0] == pytest.approx(0.2 * PS + timing.DELAY_SCALE * 0.5 * 0.5 * PS)
    assert ledger.added["slow"]["n2"][1] == pytest.approx(0.5 * PS)
    # The slew adds up: a second 0.1 fF makes 1 ps, a third 1.5 ps
    ledger.commit("b", {"n1": 0.1 * FF})
    assert not ledger.check({"n1": 0.1 * FF})[0]
    ledger.remove("b")
    assert ledger.check({"n1": 0.1 * FF})[0]


def test_read_stages(tmp_path):
    path = tmp_path / "stages.tsv"
    path.write_text("n1\tbuf\tA\tX\tn2\n")
    assert timing.read_stages(path) == [("n1", "buf", "A", "X", "n2")]
    path.write_text("n1\tbuf\tA\tX\n")
    with pytest.raises(RuntimeError, match="line 1"):
        timing.read_stages(path)
    path.write_text("")
    with pytest.raises(RuntimeError, match="no cell"):
        timing.read_stages(path)


# The database of each check
# The pass records, beside each change list, the hashes of the list and of
# the database replayed from it, and the check refuses any other database.

class Extracted(Exception):
    pass


def hashed_guard(tmp_path):
    guard = object.__new__(timing.Guard)
    guard.folder = tmp_path / "timing"
    guard.rounds = 0
    guard.config = None
    return guard


def built_result(tmp_path):
    listing = tmp_path / "changes-1.json"
    listing.write_text('{"shapes": []}\n')
    odb = tmp_path / "result-1.odb"
    odb.write_bytes(b"database replayed from changes-1")
    return listing, odb, timing.record_result(listing, odb)


def test_record_result(tmp_path):
    listing, odb, digest = built_result(tmp_path)
    assert digest == changes.sha256(odb, cached=False)
    lines = timing.record_path(listing).read_text().splitlines()
    assert lines == [f"{changes.sha256(listing, cached=False)}  changes-1.json", f"{digest}  result-1.odb"]
    assert timing.recorded_result(listing) == digest


def test_verify_reads_recorded_database(tmp_path, monkeypatch):
    listing, odb, digest = built_result(tmp_path)

    def extract(config, path, folder):
        assert changes.sha256(path, cached=False) == digest
        raise Extracted

    monkeypatch.setattr(timing, "extract", extract)
    with pytest.raises(Extracted):
        hashed_guard(tmp_path).verify(odb, [], listing)


def test_verify_refuses_swapped_database(tmp_path, monkeypatch):
    listing, odb, digest = built_result(tmp_path)
    odb.write_bytes(b"database rebuilt after its change list")
    swapped = changes.sha256(odb, cached=False)
    monkeypatch.setattr(timing, "extract", lambda *args: pytest.fail("the swapped database was extracted"))
    with pytest.raises(RuntimeError) as caught:
        hashed_guard(tmp_path).verify(odb, [], listing)
    assert not isinstance(caught.value, InputError)
    assert digest[:12] in str(caught.value) and swapped[:12] in str(caught.value)
    assert not list((tmp_path / "timing").rglob("*.odb")), "the copy of a refused database was kept"


def test_verify_refuses_changed_list(tmp_path, monkeypatch):
    listing, odb, _ = built_result(tmp_path)
    listing.write_text('{"shapes": [1]}\n')
    monkeypatch.setattr(timing, "extract", lambda *args: pytest.fail("extracted"))
    with pytest.raises(RuntimeError, match="changes-1.json has hash"):
        hashed_guard(tmp_path).verify(odb, [], listing)


def test_verify_needs_a_record(tmp_path, monkeypatch):
    listing, odb, _ = built_result(tmp_path)
    timing.record_path(listing).unlink()
    monkeypatch.setattr(timing, "extract", lambda *args: pytest.fail("extracted"))
    with pytest.raises(RuntimeError, match="no database hash is recorded"):
        hashed_guard(tmp_path).verify(odb, [], listing)
    with pytest.raises(RuntimeError, match="neither its change list nor its hash"):
        hashed_guard(tmp_path).verify(odb, [])


# The typical corner
# The judge checks slew and capacitance at the typical corner too. The guard
# extracts it at the nominal scale and holds its nets' margins, with no
# setup or hold view and no horizon, since nothing is timed there.

def test_typ_scale():
    assert timing.CAP_SCALE["typ"] == 1.0
    assert "typ" not in timing.TIMED_CORNERS


def test_typ_margins_in_ledger():
    views = [view("func", corner, "setup", {"e/D": 1.0}) for corner in ("slow", "fast")]
    nets = {"slow": {"n": timing.NetTiming(5.0, 0.0, cap_margin=2 * FF)},
            "fast": {"n": timing.NetTiming(5.0, 0.0, cap_margin=2 * FF)},
            "typ": {"n": timing.NetTiming(5.0, 0.0, cap_margin=0.5 * FF)}}
    ledger = timing.Ledger(views, nets)
    assert ledger.timed == {"slow", "fast"}
    admitted, reason = ledger.check({"n": 0.6 * FF})
    assert not admitted and "at typ" in reason and "capacitance" in reason
    assert ledger.check({"n": 0.4 * FF})[0]
    # The horizon is set at the timed corners alone: 8 fF at 5 ns/pF is 40 ps
    # there, inside it, though the typical corner's steeper slope makes 80 ps.
    for corner in nets:
        nets[corner]["n"].cap_margin = 1.0
    nets["typ"]["n"].delay = 10.0
    assert ledger.check({"n": 8 * FF})[0]
    admitted, reason = ledger.check({"n": 12 * FF})
    assert not admitted and "at slow" in reason


def test_typ_net_newly_past_limit():
    # A net inside its capacitance limit at the typical corner at the start
    # and past it in the result is flagged, like one at slow.
    guard = past_guard()
    guard.start_limits = {("func", "typ"): {"nets": past_table(1 * PS, 0.1 * FF)["nets"]}}
    result = {("func", "slow"): past_table(-1 * PS, -0.1 * FF),
              ("func", "typ"): {"nets": past_table(1 * PS, -0.01 * FF)["nets"]}}
    failing, nets = guard._compare(result)
    assert failing == []
    assert nets == [(("func", "typ"), "n_cap", "capacitance")]


def typ_config(config_folder, name="typ"):
    return config_folder.append(
        f'\n[corner.{name}]\nliberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]\n'
        'spef = "typ.spef"\n')


def test_typ_corner_in_config(config_folder):
    from pardalote import config as config_module
    (config_folder.folder / "typ.spef").write_text('*SPEF "IEEE 1481-1998"\n')
    config = config_module.load(typ_config(config_folder))
    assert list(config.corners) == ["slow", "fast", "typ"]
    assert Path(config.corners["typ"].spef) == config_folder.folder / "typ.spef"
    assert config.corners["typ"].liberty[0].endswith("sg13g2_stdcell_typ_1p20V_25C.lib")


def test_typ_corner_other_name_refused(config_folder):
    from pardalote import config as config_module
    (config_folder.folder / "typ.spef").write_text('*SPEF "IEEE 1481-1998"\n')
    with pytest.raises(InputError, match="corner.typical is not a corner"):
        config_module.load(typ_config(config_folder, "typical"))


def test_typ_corner_alone_refused(config_folder):
    # typ adds to slow and fast and takes the place of neither
    from pardalote import config as config_module
    (config_folder.folder / "typ.spef").write_text('*SPEF "IEEE 1481-1998"\n')
    config_folder.text = config_folder.text.replace("[corner.fast]", "[corner.typ]", 1)
    with pytest.raises(InputError, match="corner.fast is missing"):
        config_module.load(config_folder.save())


# The bar after a check
# bar_held() gives the check's own verdict: every view's WNS and TNS, setup
# and hold, within the whole allowance, and no net newly past a limit.

def one_view_guard(names, slack, noise, tns_noise, hold=None):
    guard = object.__new__(timing.Guard)
    guard.noise, guard.tns_noise = noise, tns_noise
    guard.timed = ["slow", "fast"]
    slack = np.asarray(slack, dtype=float)
    hold = np.full(len(names), 1.0) if hold is None else np.asarray(hold, dtype=float)
    guard.floors = {("func", "slow", "setup"): (list(names), slack, timing.floors(slack, 10 * PS, noise / 2)),
                    ("func", "slow", "hold"): (list(names), hold, timing.floors(hold, 10 * PS, noise / 2))}
    guard.start = {("func", "slow"): endpoint_table(names, slack, hold)}
    guard.start_limits = {}
    guard.result = None
    guard.last_nets = []
    guard.cap_noise = guard.slew_noise = 0.0
    return guard


def endpoint_table(names, setup, hold=None):
    setup = np.asarray(setup, dtype=float)
    hold = np.full(len(names), 1.0) if hold is None else np.asarray(hold, dtype=float)
    return {"endpoints": (list(names), setup, hold), "setup": setup, "hold": hold, "nets": {}}


def bar_guard(setup, hold, nets=()):
    guard = one_view_guard(["a/D", "b/D", "c/D"], [-1.0, -0.5, 0.2], 0.2 * PS, 8.2 * PS,
                           hold=[0.05, 0.1, 0.3])
    guard.result = {("func", "slow"): endpoint_table(["a/D", "b/D", "c/D"], setup, hold)}
    guard.last_nets = list(nets)
    return guard


@pytest.mark.parametrize("setup, hold, nets, held", [
    ([-1.0001, -0.5001, 0.19], [0.05, 0.1, 0.3], (), True),      # each endpoint a little worse, views inside
    ([-1.0003, -0.5, 0.2], [0.05, 0.1, 0.3], (), False),         # setup WNS 0.3 ps worse
    ([-1.0, -0.509, 0.2], [0.05, 0.1, 0.3], (), False),          # setup TNS 9 ps worse
    ([-1.0, -0.5, 0.2], [0.0497, 0.1, 0.3], (), False),          # hold WNS 0.3 ps worse
    ([-1.0, -0.5, -0.001], [0.05, 0.1, 0.3], (), True),          # a new failing endpoint inside the TNS band
    ([-1.0, -0.5, 0.2], [0.05, 0.1, 0.3], (("func", "slow"), "n1", "slew"), False),
])
def test_bar_held(setup, hold, nets, held):
    guard = bar_guard(setup, hold, [nets] if nets else [])
    assert guard.bar_held()[0] is held
    # The check's own verdict is the same: it traces endpoints only where a view is outside
    failing, _ = guard._compare(guard.result)
    assert bool(failing) is (not held and not nets)


def test_bar_held_without_check():
    guard = bar_guard([-1.0, -0.5, 0.2], [0.05, 0.1, 0.3])
    guard.result = None
    assert guard.bar_held() == (False, "no check was made")


def test_check_refuses_missing_endpoint():
    guard = bar_guard([-1.0, -0.5, 0.2], [0.05, 0.1, 0.3])
    with pytest.raises(RuntimeError, match="c/D of the start is missing"):
        guard._compare({("func", "slow"): endpoint_table(["a/D", "b/D"], [-1.0, -0.5])})
