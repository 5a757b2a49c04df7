import math
from pathlib import Path

import numpy as np
import pytest

from pardalote import timing
from pardalote.errors import InputError

PS = 1e-3     # ns
FF = 1e-3     # pF


def view(mode, corner, check, slacks, guard=10 * PS, links=(), noise=None):
    names = list(slacks)
    slack = np.array([slacks[name] for name in names], dtype=float)
    floor = timing.floors(slack, guard) if noise is None else timing.floors(slack, guard, noise)
    result = timing.View(mode, corner, check, names, slack, floor)
    for endpoint, nets in links:
        result.link(endpoint, nets)
    result.freeze()
    return result


# Floors
# floor = min(start slack, guard + max(0, start WNS)) - noise, one view at a time.

def test_floors_passing_view():
    # Guard 10 ps, WNS +15 ps: the worst endpoint keeps 15 ps, the others may
    # fall to 25 ps.
    floor = timing.floors([15 * PS, 35 * PS, 100 * PS, 25 * PS], 10 * PS)
    assert floor == pytest.approx([15 * PS, 25 * PS, 25 * PS, 25 * PS])


def test_floors_failing_view():
    # WNS -20 ps: failing endpoints keep their slack, and the rest may fall to
    # the guard above zero.
    floor = timing.floors([-20 * PS, -5 * PS, 3 * PS, 40 * PS], 10 * PS)
    assert floor == pytest.approx([-20 * PS, -5 * PS, 3 * PS, 10 * PS])


def test_floors_zero_guard():
    floor = timing.floors([15 * PS, 35 * PS], 0.0)
    assert floor == pytest.approx([15 * PS, 15 * PS])


def test_floors_unconstrained():
    # An unconstrained endpoint does not set the WNS.
    floor = timing.floors([math.inf, 15 * PS, 35 * PS], 10 * PS)
    assert floor[1:] == pytest.approx([15 * PS, 25 * PS])


# Noise allowance
# Guard 10 ps and an allowance of 0.5 ps, taken off every floor.

def test_floors_noise_passing_view():
    # WNS +15 ps: 15 - 0.5 for the worst endpoint, 25 - 0.5 for the rest.
    floor = timing.floors([15 * PS, 35 * PS, 100 * PS, 25 * PS], 10 * PS, 0.5 * PS)
    assert floor == pytest.approx([14.5 * PS, 24.5 * PS, 24.5 * PS, 24.5 * PS], abs=1e-9)


def test_floors_noise_failing_view():
    # WNS -20 ps: failing endpoints may lose 0.5 ps, the rest fall to 10 - 0.5.
    floor = timing.floors([-20 * PS, -5 * PS, 3 * PS, 40 * PS], 10 * PS, 0.5 * PS)
    assert floor == pytest.approx([-20.5 * PS, -5.5 * PS, 2.5 * PS, 9.5 * PS], abs=1e-9)


@pytest.mark.parametrize("slack, expected", [
    ([15 * PS, 35 * PS, 100 * PS, 25 * PS], [15 * PS, 25 * PS, 25 * PS, 25 * PS]),
    ([-20 * PS, -5 * PS, 3 * PS, 40 * PS], [-20 * PS, -5 * PS, 3 * PS, 10 * PS]),
])
def test_floors_noise_default(slack, expected):
    assert timing.floors(slack, 10 * PS) == pytest.approx(expected, abs=1e-9)
    assert timing.floors(slack, 10 * PS, 0.0) == pytest.approx(expected, abs=1e-9)


def test_floors_noise_unconstrained():
    floor = timing.floors([math.inf, 15 * PS, 35 * PS], 10 * PS, 0.5 * PS)
    assert not math.isfinite(floor[0])
    assert floor[1:] == pytest.approx([14.5 * PS, 24.5 * PS], abs=1e-9)


def test_floors_noise_never_below_zero():
    # An endpoint at +0.3 ps passes, so its floor stops at zero and it never adds to TNS.
    floor = timing.floors([-20 * PS, 0.3 * PS, 0.0, 40 * PS], 10 * PS, 0.5 * PS)
    assert floor == pytest.approx([-20.5 * PS, 0.0, 0.0, 9.5 * PS], abs=1e-9)


# TNS band
# The endpoints below zero in a view share the band, less the check's 2 fs
# tolerance each. On the full memory controller 124 endpoints fail in
# func/slow, so an 8.2 ps band gives each 8.2 / 124 - 0.002 = 0.0641 ps,
# below the 0.2 ps allowance.

TOLERANCE = timing.TOLERANCE_NS


def test_band_memctl():
    slack = np.concatenate([np.linspace(-1695 * PS, -1 * PS, 124), np.linspace(1 * PS, 900 * PS, 376)])
    floor = timing.floors(slack, 10 * PS, 0.2 * PS, 8.2 * PS)
    share = 8.2 * PS / 124 - TOLERANCE
    assert share == pytest.approx(0.0641 * PS, abs=1e-7)
    assert floor[:124] == pytest.approx(slack[:124] - share, abs=1e-12)
    assert floor[124:].min() >= 0
    # Each endpoint may also sit 2 fs under its floor in the check.
    assert np.sum(slack[:124] - (floor[:124] - TOLERANCE)) == pytest.approx(8.2 * PS, abs=1e-9)


def test_band_above_allowance():
    # Five failing endpoints would get 1.64 ps each, so the 0.2 ps allowance governs.
    floor = timing.floors([-5 * PS] * 5 + [30 * PS], 10 * PS, 0.2 * PS, 8.2 * PS)
    assert floor == pytest.approx([-5.2 * PS] * 5 + [9.8 * PS], abs=1e-9)


def test_band_zero():
    # With no band a failing endpoint keeps its start slack, and passing ones still get the allowance.
    floor = timing.floors([-20 * PS, -5 * PS, 3 * PS, 40 * PS], 10 * PS, 0.5 * PS, 0.0)
    assert floor == pytest.approx([-20 * PS, -5 * PS, 2.5 * PS, 9.5 * PS], abs=1e-9)


def test_band_per_view():
    # The share follows the count of failing endpoints in the view itself.
    two = timing.floors([-5 * PS, -5 * PS, 40 * PS], 10 * PS, 0.5 * PS, 0.4 * PS)
    four = timing.floors([-5 * PS] * 4 + [40 * PS], 10 * PS, 0.5 * PS, 0.4 * PS)
    assert two[0] == pytest.approx(-5 * PS - (0.2 * PS - TOLERANCE), abs=1e-12)
    assert four[0] == pytest.approx(-5 * PS - (0.1 * PS - TOLERANCE), abs=1e-12)


def band_ledger():
    # Four failing endpoints on n0 at 5 ns/pF, band 0.4 ps: 0.098 ps each.
    names = {f"f{k}/D": -5 * PS for k in range(4)}
    slack = np.array(list(names.values()))
    setup = timing.View("func", "slow", "setup", list(names), slack,
                        timing.floors(slack, 10 * PS, 0.5 * PS, 0.4 * PS))
    for name in names:
        setup.link(name, ["n0"])
    setup.freeze()
    nets = {"slow": {"n0": timing.NetTiming(delay=5.0, transition=0.0)}}
    return timing.Ledger([setup], nets, scale={"slow": 1.0})


def test_band_in_ledger():
    # 0.019 fF costs 0.095 ps on each endpoint, 0.38 ps in all: admitted.
    admitted, reason = band_ledger().check({"n0": 0.019 * FF})
    assert admitted, reason
    # 0.021 fF costs 0.105 ps each, 0.42 ps in all, past the band though inside the allowance.
    admitted, reason = band_ledger().check({"n0": 0.021 * FF})
    assert not admitted
    assert "func/slow/setup" in reason and "(4 endpoints in all)" in reason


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


# A failing endpoint with an allowance
# Setup at the slow corner: wns/D at -20 ps and fail/D at -5 ps, guard 10 ps,
# allowance 0.5 ps, so fail/D may fall to -5.5 ps. fail/D runs through n0 at
# 5 ns/pF and scale 1, so 0.1 fF on n0 costs exactly the allowance.

def noise_ledger(noise):
    setup = view("func", "slow", "setup", {"wns/D": -20 * PS, "fail/D": -5 * PS},
                 links=[("fail/D", ["n0"])], noise=noise)
    nets = {"slow": {"n0": timing.NetTiming(delay=5.0, transition=0.0)}}
    return timing.Ledger([setup], nets, scale={"slow": 1.0})


def test_noise_floors_in_ledger():
    setup = noise_ledger(0.5 * PS).views[0]
    assert setup.floor == pytest.approx([-20.5 * PS, -5.5 * PS], abs=1e-9)


def test_noise_inside_allowance_admitted():
    # 0.08 fF costs 0.4 ps: fail/D reaches -5.4 ps.
    admitted, reason = noise_ledger(0.5 * PS).check({"n0": 0.08 * FF})
    assert admitted, reason


def test_noise_past_allowance_refused():
    # 0.12 fF costs 0.6 ps: fail/D would reach -5.6 ps.
    admitted, reason = noise_ledger(0.5 * PS).check({"n0": 0.12 * FF})
    assert not admitted
    assert "fail/D" in reason
    assert "func/slow/setup" in reason
    assert "wns/D" not in reason


def test_noise_without_allowance_refused():
    admitted, reason = noise_ledger(None).check({"n0": 0.08 * FF})
    assert not admitted
    assert "fail/D" in reason


def test_noise_allowance_spent_once():
    # The allowance covers what every committed candidate adds, not each one.
    ledger = noise_ledger(0.5 * PS)
    ledger.commit("first", {"n0": 0.08 * FF})
    admitted, reason = ledger.check({"n0": 0.08 * FF})
    assert not admitted
    assert "fail/D" in reason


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


def test_past_limit_follows_timing():
    guard = past_guard()
    guard.past_limit = "timing"
    guard.limit_floors = guard._limit_floors()
    assert guard.limit_floors["slow"]["n_slew"][1] == -math.inf
    assert guard.limit_floors["slow"]["n_cap"][0] == -math.inf
    failing, nets = guard._compare({("func", "slow"): past_table(-50 * PS, -5 * FF, (-0.1 * PS, 1 * FF))})
    assert sorted((name, what) for _, name, what in nets) == [("n_good", "slew")]


# The check keeps a result whose views stay within the noise bands

def bar_guard(setup, hold, nets=()):
    guard = object.__new__(timing.Guard)
    guard.noise, guard.tns_noise = 0.2 * PS, 8.2 * PS
    guard.start = {("func", "slow"): {"setup": np.array([-1.0, -0.5, 0.2]), "hold": np.array([0.05, 0.1])}}
    guard.result = {("func", "slow"): {"setup": np.array(setup), "hold": np.array(hold)}}
    guard.last_nets = list(nets)
    return guard


@pytest.mark.parametrize("setup, hold, nets, held", [
    ([-1.0001, -0.5001, 0.19], [0.05, 0.1], (), True),      # each endpoint a little worse, views inside
    ([-1.0003, -0.5, 0.2], [0.05, 0.1], (), False),         # setup WNS 0.3 ps worse
    ([-1.0, -0.509, 0.2], [0.05, 0.1], (), False),          # setup TNS 9 ps worse
    ([-1.0, -0.5, 0.2], [0.0497, 0.1], (), False),          # hold WNS 0.3 ps worse
    ([-1.0, -0.5, -0.001], [0.05, 0.1], (), True),          # a new failing endpoint inside the TNS band
    ([-1.0, -0.5, 0.2], [0.05, 0.1], (("func", "slow"), "n1", "slew"), False),
])
def test_bar_held(setup, hold, nets, held):
    guard = bar_guard(setup, hold, [nets] if nets else [])
    assert guard.bar_held()[0] is held


def test_bar_held_without_check():
    guard = bar_guard([-1.0], [0.05])
    guard.result = None
    assert guard.bar_held() == (False, "no check was made")
