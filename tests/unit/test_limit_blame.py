"""Nets newly past a slew or capacitance limit, in the route's blame, the selection and the guard."""

from pathlib import Path
from types import SimpleNamespace

import pytest

from pardalote import fix, reroute, timing
from pardalote.select import Selector
from pardalote.shapes import Wire

import test_route_blame as route_blame
from test_beside_blame import DBU, route_result, routing_of, taken
from test_critical_clear import Keeper

# The SRAM output of the netlist drop, as the timer and the database spell it
DOUT = "g_wdata[0].u_sram.dout[15]"
DOUT_DB = "g_wdata\\[0\\].u_sram.dout\\[15\\]"

FUNC_SLOW = ("func", "slow")
PAST = [(FUNC_SLOW, DOUT, "capacitance")]


def blame(wires, rerouted, nets=PAST, rows=(), moved=()):
    """Candidates that the route's blame takes out after a check, as the fix
    pass works it out from the failing paths and the nets past a limit."""
    limits, _ = fix.limit_rows(SimpleNamespace(last_nets=list(nets)))
    rows = list(rows) + limits
    held = taken(*sorted({number for ids in rerouted.values() for number in ids}))
    result = route_result(rerouted, moved)
    on_path = fix.rip_owners(held, result, rows)
    return on_path | fix.beside_owners(held, result, rows, routing_of(*wires))


# Limit net
# The SRAM output runs up Metal2 at x 0 for 50 um and was not rerouted.

LIMIT = [(DOUT_DB, "Metal2", (0, 0, 0.2, 50))]


def right_of(net, gap, layer="Metal2"):
    return (net, layer, (0.2 + gap, 5, 0.4 + gap, 45))


def across(net, layer):
    return (net, layer, (-20, 25, 20, 25.2))


# Rerouted neighbours

@pytest.mark.parametrize("gap", [0.5, 2.4, 2.52])
def test_neighbour_beside_limit_net_blames(gap):
    assert blame(LIMIT + [right_of("u_wq.q[3]", gap)], {"u_wq.q[3]": (4, 7)}) == {4, 7}


@pytest.mark.parametrize("gap", [2.6, 30.0])
def test_neighbour_out_of_range_is_not_blamed(gap):
    assert blame(LIMIT + [right_of("u_wq.q[3]", gap)], {"u_wq.q[3]": (4,)}) == set()


def test_only_near_neighbour_blames():
    wires = LIMIT + [right_of("near", 1.0), right_of("far", 40.0), ("away", "Metal2", (0, 300, 0.2, 350))]
    assert blame(wires, {"near": (1,), "far": (2,), "away": (3,)}) == {1}


@pytest.mark.parametrize("layer", ["Metal1", "Metal3"])
def test_neighbour_crossing_on_next_layer_blames(layer):
    assert blame(LIMIT + [across("a", layer)], {"a": (5,)}) == {5}


def test_crossing_two_layers_away_is_not_blamed():
    assert blame(LIMIT + [across("a", "Metal4"), right_of("b", 1.0, "Metal4")], {"a": (5,), "b": (6,)}) == set()


def test_net_within_limit_blames_nobody():
    # With no net past a limit the same neighbour runs beside nothing.
    assert blame(LIMIT + [right_of("a", 1.0)], {"a": (5,)}, nets=[]) == set()


def test_limit_in_any_view_counts():
    # The net went past its slew limit at the fast corner in bypass mode only.
    nets = [(("bypass", "fast"), DOUT, "slew")]
    assert blame(LIMIT + [right_of("a", 1.0)], {"a": (5,)}, nets=nets) == {5}


def test_limit_net_and_failing_path_both_count():
    path = [("p", "Metal2", (100, 0, 100.2, 50))]
    rows = [("setup", "r1/D", -0.012, ["u_in", "p"], ["clk_core"])]
    wires = LIMIT + path + [right_of("a", 1.0), ("b", "Metal2", (101.2, 0, 101.4, 50)), right_of("c", 60.0)]
    assert blame(wires, {"a": (1,), "b": (2,), "c": (3,)}, rows=rows) == {1, 2}


def test_moved_net_beside_limit_net_blames_rerouted_nets_near_it():
    # Net m was moved unasked and runs 1 um right of the limit net. Net near
    # lies 5 um from m and 6.2 um from the limit net, so only m brings it in.
    wires = LIMIT + [right_of("m", 1.0), right_of("near", 6.2), right_of("out", 20.0)]
    assert blame(wires, {"near": (3,), "out": (4,)}, moved=["m"]) == {3}


# Limit net rerouted itself

def test_rip_of_limit_net_blames_its_rippers():
    wires = [(DOUT_DB, "Metal2", (10, 0, 10.2, 50)), right_of("b", 30.0)]
    assert blame(wires, {DOUT_DB: (3, 8), "b": (4,)}) == {3, 8}


def test_rip_of_limit_net_in_plain_spelling():
    assert blame(LIMIT, {DOUT: (3,), "b": (4,)}) == {3}


def test_rip_of_net_within_limit_blames_nobody():
    assert blame(LIMIT, {DOUT_DB: (3,)}, nets=[]) == set()


# In the pass
# The guard names strap 10, which its estimate puts near the SRAM output,
# and reports the output past its capacitance limit with no failing path.
# The next check is clean. Each route reroutes the nets of the rip-ups still
# taken, as ROUTED gives them, and its listing holds WIRES.

ROUTED = {"beside": (1,), "far": (2,), DOUT_DB: (3,)}
WIRES = LIMIT + [right_of("beside", 1.5), right_of("far", 40.0)]
RIPS = {1: {"beside"}, 2: {"far"}, 3: {DOUT_DB}}


class Router(route_blame.Router):
    def __init__(self):
        super().__init__([])

    def route(self, pre_route_odb, rips, out_odb):
        self.calls += 1
        Path(out_odb).touch()
        return route_result({net: ids for net, ids in ROUTED.items() if set(ids) & set(rips)})


class Guard(route_blame.Guard):
    def __init__(self, checks):
        super().__init__([offenders for offenders, _ in checks])
        self.limits = [nets for _, nets in checks]
        self.last_nets = []

    def verify(self, odb, candidates, listing):
        self.last_nets = self.limits.pop(0) if self.limits else []
        return super().verify(odb, candidates, listing)


def with_rips(selector):
    for candidate in selector.taken:
        candidate.rip = frozenset(RIPS.get(candidate.id, ()))
    return selector


def run_pass(tmp_path, monkeypatch, selector):
    monkeypatch.setattr(reroute, "read_routing", lambda path: routing_of(*WIRES))
    guard = Guard([({10}, PAST), (set(), [])])
    route_blame.run_loop(tmp_path, monkeypatch, with_rips(selector), Router(), guard)
    return guard


def test_pass_takes_out_ripper_beside_limit_net(tmp_path, monkeypatch):
    selector = route_blame.Selector([1, 2, 10, 11], rip_ids={1, 2})
    guard = run_pass(tmp_path, monkeypatch, selector)
    assert selector.removals == [({1, 10}, True)]
    assert guard.checks == 2


def test_pass_takes_out_ripper_of_limit_net(tmp_path, monkeypatch):
    selector = route_blame.Selector([2, 3, 10, 11], rip_ids={2, 3})
    run_pass(tmp_path, monkeypatch, selector)
    assert selector.removals == [({3, 10}, True)]


# Kept clear afterwards
# The start's SRAM output runs along Metal2 at y 0 for 20 um. A 2 um
# TopMetal1 strap from x 0 to 20 um is placed above or below it.

START = {"Metal2": [(DOUT_DB, (0, 0, 20, 0.2))]}


def strap(bottom, layer="TopMetal1", left=0.0, right=20.0):
    rect = [round(value * DBU) for value in (left, bottom, right, bottom + 2)]
    return SimpleNamespace(shapes=[Wire("VDD", layer, *rect)])


class LimitKeeper(Keeper):
    avoid_nets = Selector.avoid_nets


class ClearingSelector(route_blame.Selector):
    avoid = Selector.avoid
    avoid_nets = Selector.avoid_nets
    _avoid_rects = Selector._avoid_rects
    _layer_shapes = Selector._layer_shapes
    _clear_of_failed = Selector._clear_of_failed

    def __init__(self, ids, rip_ids, layout=START):
        super().__init__(ids, rip_ids)
        keeper = Keeper(layout)
        self.avoided, self._avoid_index, self.tech, self.dump = {}, None, keeper.tech, keeper.dump


def learned_from_check(layout=START):
    keeper = LimitKeeper(layout)
    _, past = fix.limit_rows(SimpleNamespace(last_nets=PAST))
    keeper.avoid_nets(past)
    return keeper


@pytest.mark.parametrize("bottom, layer", [(3.7, "TopMetal1"), (-5.5, "Metal5"), (1.0, "Metal3")])
def test_strap_near_limit_net_refused(bottom, layer):
    admitted, reason = learned_from_check()._clear_of_failed(strap(bottom, layer))
    assert not admitted
    assert f"net {DOUT} " in reason and "capacitance" in reason


@pytest.mark.parametrize("bottom", [4.7, -6.3])
def test_strap_past_reach_admitted(bottom):
    admitted, reason = learned_from_check()._clear_of_failed(strap(bottom))
    assert admitted, reason


def test_refusal_counted_as_failed_check():
    reason = learned_from_check()._clear_of_failed(strap(3.7))[1]
    spots = SimpleNamespace(hotspots=[SimpleNamespace(refused=[reason])])
    assert Selector.refusals(spots) == {"a path that failed a check": 1}


def test_pass_keeps_limit_net_clear(tmp_path, monkeypatch):
    selector = ClearingSelector([1, 2, 10, 11], rip_ids={1, 2})
    assert selector._clear_of_failed(strap(3.7))[0]

    run_pass(tmp_path, monkeypatch, selector)
    admitted, reason = selector._clear_of_failed(strap(3.7))
    assert not admitted
    assert f"net {DOUT} " in reason and "capacitance" in reason


# Crossings lost
# The output also sets its view's WNS, so the pass keeps it clear from the
# start with crossings allowed. Here it runs up Metal3 across the strap and
# spans 0.25 um along it, which passes until a check finds the output past
# its limit.

CROSSING = {"Metal3": [(DOUT_DB, (8, -10, 8.25, 12))]}
CRITICAL = [("setup", "r2/D", 0.5, [DOUT], [])]


def keep_critical(selector):
    selector.avoid(CRITICAL, why="within the guard of its view's WNS, kept clear", crossings=True)
    assert selector._clear_of_failed(strap(0))[0]
    return selector


def test_limit_net_loses_crossing():
    keeper = keep_critical(LimitKeeper(CROSSING))
    _, past = fix.limit_rows(SimpleNamespace(last_nets=PAST))
    keeper.avoid_nets(past)
    admitted, reason = keeper._clear_of_failed(strap(0))
    assert not admitted
    assert f"net {DOUT} " in reason and "capacitance" in reason


def test_pass_takes_crossing_from_limit_net(tmp_path, monkeypatch):
    selector = keep_critical(ClearingSelector([1, 2, 10, 11], rip_ids={1, 2}, layout=CROSSING))
    run_pass(tmp_path, monkeypatch, selector)
    assert not selector._clear_of_failed(strap(0))[0]


def test_other_net_past_limit_keeps_crossing():
    keeper = keep_critical(LimitKeeper(CROSSING))
    keeper.avoid_nets({"u_rq.valid": "slew in func/fast"})
    admitted, reason = keeper._clear_of_failed(strap(0))
    assert admitted, reason


# Guard's choice for a limit net
# Candidates 1 and 2 carry rip-ups and 10 and 11 are straps. The coupling
# estimate puts load on the nets that NEAR gives, and the wider reach adds
# WIDE. No candidate loads a clock net.

NEAR = {1: {"u_rq.q[0]"}, 2: set(), 10: {"u_wq.q[3]"}, 11: set()}
WIDE = {1: {"u_rq.q[0]"}, 2: set(), 10: {"u_wq.q[3]"}, 11: {"u_wq.q[3]"}}


def offenders(nets, rips=(1, 2), near=NEAR, wide=WIDE, paths=None):
    guard = object.__new__(timing.Guard)
    guard.clock_nets = {"clk_core"}
    guard.caps = {(number, ()): (dict.fromkeys(found, 1e-4), {}) for number, found in near.items()}
    guard.wide = {number: set(found) for number, found in wide.items()}
    guard.messages = []
    guard.log = guard.messages.append
    candidates = [SimpleNamespace(id=number, shapes=[], rip=frozenset({f"r{number}"}) if number in rips else None)
                  for number in sorted(near)]
    found = guard._offenders(candidates, [], [(FUNC_SLOW, net, "capacitance") for net in nets], paths or {})
    return found, guard.messages


def test_lone_limit_net_takes_rips():
    found, messages = offenders([DOUT])
    assert found == {1, 2}
    assert any(DOUT in message for message in messages)


def test_lone_limit_net_without_rips_takes_every_candidate():
    assert offenders([DOUT], rips=())[0] == {1, 2, 10, 11}


def test_candidate_near_limit_net_taken_alone():
    assert offenders(["u_wq.q[3]"])[0] == {10}


def test_candidate_in_wide_reach_taken_alone():
    wide = {**WIDE, 11: {DOUT}}
    assert offenders([DOUT], wide=wide)[0] == {11}


def test_limit_net_with_failing_path():
    # The path's own candidate stays named along with the rip-ups.
    paths = {FUNC_SLOW: [("setup", "r1/D", -0.012, ["u_wq.q[3]"], ["clk_core"])]}
    assert offenders([DOUT], paths=paths)[0] == {1, 2, 10}


def test_each_limit_net_chooses_alone():
    assert offenders(["u_wq.q[3]", DOUT])[0] == {1, 2, 10}
