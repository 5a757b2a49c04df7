"""Headroom step: protected paths, the hold charge, the room route's check, and its records."""

import hashlib
import json
import math
import re
from collections import Counter
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from conftest import CASES
from pardalote import changes, dump, fix, lef, reroute, room, timing
from pardalote.errors import InputError
from pardalote.names import timer_name
from pardalote.shapes import Candidate, Wire

from test_beside_blame import route_result, routing_of

PS = 1e-3     # ns
FF = 1e-3     # pF
DBU = 1000
CLOCKS = {"clk_root", "clk_a", "clk_b"}
LAUNCH = ["clk_root", "clk_a"]
CAPTURE = ["clk_root", "clk_b"]


def setup_path(endpoint, *nets):
    return ("setup", endpoint, 0.0, [*LAUNCH, *nets], list(CAPTURE))


def hold_path(endpoint, *nets):
    return ("hold", endpoint, 0.0, [*LAUNCH, *nets], list(CAPTURE))


def timed_view(mode, corner, check, slacks, floors, links):
    """A view from {endpoint: slack} and {endpoint: floor}, and the nets whose
    added delay each endpoint is charged."""
    names = list(slacks)
    view = timing.View(mode, corner, check, names, np.array([slacks[name] for name in names]),
                       np.array([floors[name] for name in names]))
    for endpoint, nets in links.items():
        view.link(endpoint, nets)
    view.freeze()
    return view


# Planned pattern
# Tiles are 100 um squares on one row of a 500 um core, so the pattern's
# margin is 25 um. Tiles (0, 0) and (2, 0) have a rail cause and are
# planned. Tile (4, 0) drops mostly in its straps and is not. Each tile's
# pattern is one TopMetal1 strap across it.

TILE_UM = 100
PLANNED = {(0, 0): {"rail": 0.6, "strap": 0.4}, (2, 0): {"stack": 0.3, "feed": 0.7},
           (4, 0): {"strap": 0.8, "rail": 0.2}}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Frame:
    pitch = TILE_UM * DBU
    core = (0, 0, 5 * TILE_UM * DBU, TILE_UM * DBU)

    def rect(self, key):
        return (key[0] * self.pitch, key[1] * self.pitch, (key[0] + 1) * self.pitch, (key[1] + 1) * self.pitch)


class Planner:
    """Stands in for the selector: the open drop tiles of one hot spot and
    the dense pattern of each."""

    def __init__(self, tiles=PLANNED):
        self.frame = Frame()
        self.tech = SimpleNamespace(dbu=DBU, routing=ROUTING_LAYERS)
        self.networks = {"VDD": None}
        open_tiles = {key: SimpleNamespace(key=key, shares=dict(shares), drop=1.0) for key, shares in tiles.items()}
        self.hotspots = [SimpleNamespace(kind="drop", id="VDD-1", net="VDD", open_tiles=open_tiles)]

    def _tile_causes(self, network, tile):
        raise AssertionError("every tile of the case has its causes")

    def _pattern(self, net, tiles):
        found = []
        for tile in tiles:
            x1, y1, x2, y2 = self.frame.rect(tile.key)
            middle = (y1 + y2) // 2
            found.append(SimpleNamespace(net=net, rails=[], shapes=[Wire(net, "TopMetal1", x1, middle - 1000,
                                                                         x2, middle + 1000)]))
        return found


def upright(net, x_um, layer="Metal3"):
    """A signal wire up the whole core height at x."""
    return (net, layer, (x_um, 0, x_um + 0.2, TILE_UM))


class Coupling:
    """Each pattern shape adds 1 fF to every signal wire that it overlaps."""

    def __init__(self, wires):
        self.wires = [(net, tuple(round(value * DBU) for value in rect)) for net, _, rect in wires]

    def estimate(self, shapes):
        caps = Counter()
        for shape in shapes:
            for net, rect in self.wires:
                if shape.x1 <= rect[2] and rect[0] <= shape.x2 and shape.y1 <= rect[3] and rect[1] <= shape.y2:
                    caps[net] += 1 * FF
        return dict(caps), {}


def plan_guard(wires, views, delays, start, hold_floors=None, dont_touch=(), spef=None):
    """A guard without sessions for the plan: the ledger of the given views,
    each net's delay slope (ns/pF, both corners), the start's tracked paths,
    and the hold floors."""
    nets = {corner: {net: timing.NetTiming(delay, 0.0) for net, delay in delays.items()} for corner in ("slow", "fast")}
    guard = SimpleNamespace(
        ledger=timing.Ledger(views, nets, scale={"slow": 1.0, "fast": 1.0}),
        start=start, clock_nets=set(CLOCKS), dont_touch=set(dont_touch),
        floors=hold_floors or {}, parasitics={"fast": timing.Parasitics(spef)} if spef else {})
    coupling = Coupling(wires)
    guard._coupling = lambda: coupling
    return guard


def start_table(paths):
    return {"paths": list(paths), "nets": {}, "clock_nets": set(CLOCKS)}


def planned(guard, wires, held=(), most=200):
    lines = []
    found = room.plan(Planner(), guard, routing_of(*wires), set(held), most, lines.append)
    return found, lines


# Protected paths
# func/slow passes with a WNS of 253.5 ps and a 20 ps guard, the figures of
# the design review's case H3 for a path across two tiles. e_two/D starts at
# 290 ps with its floor at 273.5 ps, and its path runs through nA in tile
# (0, 0) and nB in tile (2, 0), each loaded by 10 ps. Either tile alone
# leaves it 6.5 ps above its floor, both take it 3.5 ps below. e_one/D has
# the same slack and one 10 ps net. The launch clock runs between the
# tiles and takes no load. e_wns/D sets the WNS, so any charge
# takes it below its floor. Its path holds a dont-touch net and a net in
# the margin of tile (0, 0) whose wire the pattern does not reach, and one
# net between the two planned tiles. e_strap/D runs only through tile
# (4, 0), which is not planned. The hold endpoint h_wns/D at the fast
# corner sits at its floor and is charged by nH.

PROTECT_WIRES = [upright("clk_a", 160), upright("nW", 20), upright("dt_net", 22), upright("nA", 40),
                 upright("nA2", 60), upright("nH", 80), upright("nMargin", 110), upright("nOut", 150),
                 upright("nB", 250), upright("nC", 450)]
PROTECT_DELAYS = {net: 10.0 for net, _, _ in PROTECT_WIRES}


def protect_guard(held_dont_touch=("dt_net",)):
    slow = timed_view("func", "slow", "setup",
                      {"e_wns/D": 0.2535, "e_two/D": 0.290, "e_one/D": 0.290, "e_strap/D": 0.260},
                      {"e_wns/D": 0.2535, "e_two/D": 0.2735, "e_one/D": 0.2735, "e_strap/D": 0.260},
                      {"e_wns/D": LAUNCH + ["nW", "dt_net", "nMargin", "nOut"], "e_two/D": LAUNCH + ["nA", "nB"],
                       "e_one/D": LAUNCH + ["nA2"], "e_strap/D": LAUNCH + ["nC"]})
    fast_hold = timed_view("func", "fast", "hold", {"h_wns/D": 0.005}, {"h_wns/D": 0.005}, {"h_wns/D": ["nH"]})
    start = {("func", "slow"): start_table([setup_path("e_wns/D", "nW", "dt_net", "nMargin", "nOut"),
                                            setup_path("e_two/D", "nA", "nB"), setup_path("e_one/D", "nA2"),
                                            setup_path("e_strap/D", "nC")]),
             ("func", "fast"): start_table([hold_path("h_wns/D", "nH")])}
    floors = {("func", "fast", "hold"): (["h_wns/D"], np.array([0.005]), np.array([0.005]))}
    return plan_guard(PROTECT_WIRES, [slow, fast_hold], PROTECT_DELAYS, start, floors, held_dont_touch)


def test_planned_tiles_by_cause():
    found, _ = planned(protect_guard(), PROTECT_WIRES)
    assert sorted(key for _, key in found.tiles) == [(0, 0), (2, 0)]


def test_path_across_two_tiles_protected():
    found, _ = planned(protect_guard(), PROTECT_WIRES)
    assert ("func", "slow", "e_two/D") in found.charge
    assert found.charge[("func", "slow", "e_two/D")] == pytest.approx(20 * PS)
    assert found.nets["nA"] == {("func", "slow", "e_two/D")}
    assert found.nets["nB"] == {("func", "slow", "e_two/D")}


def test_one_tile_alone_does_not_protect():
    found, _ = planned(protect_guard(), PROTECT_WIRES)
    assert ("func", "slow", "e_one/D") not in found.charge
    assert "nA2" not in found.nets


def test_tile_of_other_cause_not_priced():
    found, _ = planned(protect_guard(), PROTECT_WIRES)
    assert ("func", "slow", "e_strap/D") not in found.charge
    assert "nC" not in found.nets


def test_protected_set():
    found, _ = planned(protect_guard(), PROTECT_WIRES)
    assert set(found.charge) == {("func", "slow", "e_wns/D"), ("func", "slow", "e_two/D")}


def test_hold_views_never_protected():
    found, _ = planned(protect_guard(), PROTECT_WIRES)
    assert all(endpoint != "h_wns/D" for _, _, endpoint in found.charge)
    assert "nH" not in found.nets


@pytest.mark.parametrize("dont_touch, held", [(("dt_net",), ()), ((), ("dt_net", "clk_a", "clk_root"))],
                         ids=["guard", "held"])
def test_clock_and_dont_touch_never_protected(dont_touch, held):
    found, _ = planned(protect_guard(dont_touch), PROTECT_WIRES, held=held)
    assert not set(found.nets) & (CLOCKS | {"dt_net"})
    assert not set(found.chosen) & (CLOCKS | {"dt_net"})
    assert {"nW", "nMargin", "nOut"} <= set(found.nets)


def test_only_nets_that_cross_a_planned_tile():
    # nMargin lies in the margin of tile (0, 0), nOut between the two
    # margins.
    found, _ = planned(protect_guard(), PROTECT_WIRES)
    assert sorted(found.chosen) == ["nA", "nB", "nMargin", "nW"]
    assert "nOut" in found.left


def test_every_protected_net_chosen_or_given_a_reason():
    found, _ = planned(protect_guard(), PROTECT_WIRES)
    assert set(found.chosen) | set(found.left) == set(found.nets)
    assert not set(found.chosen) & set(found.left)
    assert all(found.left.values())


# Hold charge
# hA and hB are data nets of the protected endpoint's path, and each reaches
# a hold endpoint at the fast corner. The case's fast SPEF gives each 1 fF
# of coupling capacitance beside 2 fF to ground, and both have a delay
# slope of 10 ns/pF, so a reroute can speed each up by 10 x 1 fF x 0.88 =
# 8.8 ps at the fast corner. h_tight/D is 5 ps above its floor, so hA is
# left out. h_loose/D has 12 ps, so hB is chosen. Counting the ground
# capacitance too (26.4 ps) would leave out both.

SPEF = CASES / "room" / "fast.spef"
HOLD_WIRES = [upright("hA", 30), upright("hB", 70)]


def hold_guard(loose_floor=0.048):
    slow = timed_view("func", "slow", "setup", {"e/D": 0.2535}, {"e/D": 0.2535}, {"e/D": LAUNCH + ["hA", "hB"]})
    names = ["h_tight/D", "h_loose/D"]
    floors = {("func", "fast", "hold"): (names, np.array([0.060, 0.060]), np.array([0.055, loose_floor])),
              ("func", "slow", "hold"): (names, np.array([0.100, 0.100]), np.array([0.099, 0.099]))}
    start = {("func", "slow"): start_table([setup_path("e/D", "hA", "hB"), hold_path("h_tight/D", "hA"),
                                            hold_path("h_loose/D", "hB")]),
             ("func", "fast"): start_table([hold_path("h_tight/D", "hA"), hold_path("h_loose/D", "hB")])}
    return plan_guard(HOLD_WIRES, [slow], {"hA": 10.0, "hB": 10.0}, start, floors, spef=SPEF)


def numbers(text):
    return [float(value) for value in re.findall(r"\d+\.\d+|\d+", text)]


def test_hold_charge_at_fast_corner():
    found, _ = planned(hold_guard(), HOLD_WIRES)
    assert found.chosen == ["hB"]
    assert "hA" in found.left


def test_hold_reason_names_endpoint_and_figures():
    found, _ = planned(hold_guard(), HOLD_WIRES)
    reason = found.left["hA"]
    assert "h_tight/D" in reason and "hold" in reason
    figures = numbers(reason.replace("h_tight/D", ""))
    for value in (5.0, 8.8):
        assert any(math.isclose(figure, value, rel_tol=1e-3) or math.isclose(figure, value * PS, rel_tol=1e-3)
                   for figure in figures), f"{value} ps is not in {reason!r}"


def test_speedup_is_coupling_at_delay_slope():
    found, _ = planned(hold_guard(), HOLD_WIRES)
    assert found.speedup["hA"] == pytest.approx(8.8 * PS)
    assert found.speedup["hB"] == pytest.approx(8.8 * PS)


def test_hold_without_margin_for_both():
    # With h_loose/D 8 ps above its floor, hB is left out as well.
    found, _ = planned(hold_guard(loose_floor=0.052), HOLD_WIRES)
    assert found.chosen == []
    assert {"hA", "hB"} <= set(found.left)


def test_slow_hold_margin_does_not_leave_out():
    # The slow hold endpoints lie 1 ps above their floors, and a speed-up is
    # charged at the fast corner alone.
    found, _ = planned(hold_guard(), HOLD_WIRES)
    assert "hB" in found.chosen


# Ranking
# Three protected endpoints 5 ps above their floors. nX (10 ps) is on the
# paths of e1/D and e2/D, nZ (20 ps) on e2/D's, nY (35 ps) on e3/D's. The
# charges are e1 10, e2 30 and e3 35 ps, so the summed charges rank nX
# (40 ps) ahead of nY (35 ps) and nZ (30 ps). Taken by its largest single
# endpoint instead, nY would lead.

RANK_WIRES = [upright("nX", 20), upright("nY", 40), upright("nZ", 60)]
RANK_NETS = [net for net, _, _ in RANK_WIRES]


def rank_guard():
    slacks = {"e1/D": 0.5, "e2/D": 0.5, "e3/D": 0.5}
    links = {"e1/D": ["nX"], "e2/D": ["nX", "nZ"], "e3/D": ["nY"]}
    view = timed_view("func", "slow", "setup", slacks, {name: 0.495 for name in slacks}, links)
    start = {("func", "slow"): start_table([setup_path("e1/D", "nX"), setup_path("e2/D", "nX", "nZ"),
                                            setup_path("e3/D", "nY")])}
    return plan_guard(RANK_WIRES, [view], {"nX": 10.0, "nY": 35.0, "nZ": 20.0}, start)


def test_rank_charges():
    found, _ = planned(rank_guard(), RANK_WIRES)
    assert {endpoint: round(value / PS, 6) for (_, _, endpoint), value in found.charge.items()} == \
        {"e1/D": 10.0, "e2/D": 30.0, "e3/D": 35.0}


@pytest.mark.parametrize("most, chosen", [(1, ["nX"]), (2, ["nX", "nY"]), (3, ["nX", "nY", "nZ"])])
def test_ranked_by_summed_charge(most, chosen):
    found, _ = planned(rank_guard(), RANK_WIRES, most=most)
    assert found.chosen == chosen
    assert set(RANK_NETS) - set(chosen) <= set(found.left)


# The room route's check
# One mode at both corners. r1, r2 and r3 are rerouted, and each is the
# data net of one protected endpoint at func/slow (p1/D to p3/D) and
# reaches one hold endpoint (h1/D to h3/D). w/D sets func/slow's setup WNS
# through x, and hw/D each corner's hold WNS, so a loss on a protected or
# hold endpoint moves no view. Allowances are 0.5 ps of WNS and 1 ps of
# TNS, floors those of the guard (30 ps guard, half the WNS allowance
# spent), so h1/D to h3/D have their floors at 49.75 ps. The route lays
# every net up Metal2, 50 um apart unless a case moves one.

NOISE = 0.5 * PS
TNS_NOISE = 1 * PS
GUARD_NS = 0.030
NAMES = ["w/D", "p1/D", "p2/D", "p3/D", "h1/D", "h2/D", "h3/D", "hw/D"]
START_SETUP = {"slow": {"w/D": 0.100, "p1/D": 0.300, "p2/D": 0.310, "p3/D": 0.320},
               "fast": {"w/D": 0.400, "p1/D": 0.600, "p2/D": 0.610, "p3/D": 0.620}}
START_HOLD = {"h1/D": 0.060, "h2/D": 0.060, "h3/D": 0.060, "hw/D": 0.020}
STEP_NETS = ["r1", "r2", "r3", "x", "m"]
NET_ROW = ("u/X", "sg13g2_buf_1", "X", 5 * FF, 10 * FF, 0.1, 0.5)
STEP_PATHS = [setup_path("w/D", "x"), setup_path("p1/D", "r1"), setup_path("p2/D", "r2"), setup_path("p3/D", "r3"),
              hold_path("h1/D", "r1"), hold_path("h2/D", "r2"), hold_path("h3/D", "r3"), hold_path("hw/D", "y")]
LAYOUT = {"r1": 0, "r2": 50, "r3": 100, "x": 150, "m": 200}


def step_table(corner, setup=None, hold=None, nets=None, paths=STEP_PATHS):
    """A timed view pair as the guard reads it, with changes from the start."""
    setup_slack = {name: 1.0 for name in NAMES} | START_SETUP[corner] | (setup or {})
    hold_slack = {name: 0.5 for name in NAMES} | START_HOLD | (hold or {})
    values = (np.array([setup_slack[name] for name in NAMES]), np.array([hold_slack[name] for name in NAMES]))
    rows = {net: NET_ROW for net in STEP_NETS} | (nets or {})
    return {"endpoints": (list(NAMES), *values), "setup": values[0], "hold": values[1], "paths": list(paths),
            "nets": rows, "clock_nets": set(CLOCKS)}


def tables(slow=None, fast=None, slow_hold=None, fast_hold=None, slow_nets=None, fast_nets=None, paths=STEP_PATHS):
    return {("func", "slow"): step_table("slow", slow, slow_hold, slow_nets, paths),
            ("func", "fast"): step_table("fast", fast, fast_hold, fast_nets, paths)}


GAINED = {"p1/D": 0.305, "p2/D": 0.315, "p3/D": 0.325}


class Measuring(timing.Guard):
    """A guard whose measure() returns the tables of each round in turn."""

    def __init__(self, rounds):
        self.sessions = []
        self.start = tables()
        self.start_limits = {}
        self.timed = ["slow", "fast"]
        self.noise, self.tns_noise = NOISE, TNS_NOISE
        self.cap_noise = self.slew_noise = 0.0
        self.past_limit = "noise"
        self.floors = {}
        for (mode, corner), table in self.start.items():
            for check in ("setup", "hold"):
                slack = table[check]
                self.floors[(mode, corner, check)] = (list(NAMES), slack, timing.floors(slack, GUARD_NS, NOISE / 2))
        self.rounds_left = list(rounds)
        self.measured = []

    def measure(self, odb, label):
        assert Path(odb).is_file(), f"{odb} was not written before it was measured"
        self.measured.append(label)
        return timing.Measured(Path(odb), "0" * 64, {}, [], self.rounds_left.pop(0), 1.0)


class Router:
    """Routes whatever it is asked for up Metal2 at the case's positions, and
    records every call."""

    def __init__(self, folder, rounds=()):
        self.folder = Path(folder)
        self.rounds = list(rounds)
        self.calls = []

    def start_routing(self):
        return routing_of(*self.wires(dict(LAYOUT)))

    @staticmethod
    def wires(places):
        return [(net, "Metal2", (x, 0, x + 0.2, 50)) for net, x in sorted(places.items())]

    def route(self, pre_route_odb, rips, out_odb, room=None):
        self.calls.append((Path(pre_route_odb), {key: list(nets) for key, nets in rips.items()}, Path(out_odb), room))
        spec = self.rounds[len(self.calls) - 1] if len(self.calls) <= len(self.rounds) else {}
        folder = self.folder / f"route-{len(self.calls)}"
        folder.mkdir(parents=True)
        lines = [f"U\t{DBU}"]
        for net, layer, rect in self.wires(dict(LAYOUT) | spec.get("places", {})):
            lines.append(f"N\t{net}\tSIGNAL")
            lines.append("\t".join(["S", net, layer, *(str(round(value * DBU)) for value in rect)]))
        (folder / "routing.tsv").write_text("\n".join(lines) + "\n")
        Path(out_odb).write_text("routed\n")
        return reroute.RouteResult(odb=Path(out_odb), rerouted={net: [key] for key, nets in rips.items() for net in nets},
                                   moved=list(spec.get("moved", ())), markers=0, seconds=1.0, route_seconds=1.0,
                                   folder=folder, unchanged=list(spec.get("unchanged", ())))


def step_plan(chosen=("r1", "r2", "r3")):
    number = {"r1": 1, "r2": 2, "r3": 3}
    return room.Plan(nets={net: {("func", "slow", f"p{number[net]}/D")} for net in chosen},
                     hold={net: [("func", "fast", f"h{number[net]}/D")] for net in chosen},
                     charge={("func", "slow", f"p{number[net]}/D"): 10 * PS for net in chosen},
                     chosen=list(chosen))


def step_tech():
    layer = SimpleNamespace(plain_spacing=210, spacing_rows=[])
    return SimpleNamespace(dbu=DBU, layers={name: layer for name in ("Metal2", "Metal3", "Metal4", "Metal5")})


def run_step(tmp_path, measured, routes=(), rounds=3, chosen=("r1", "r2", "r3")):
    start = tmp_path / "start.odb"
    start.write_text("start\n")
    guard = Measuring(measured)
    router = Router(tmp_path / "routes", routes)
    lines = []
    outcome = room.step(step_plan(chosen), guard, router, start, tmp_path / "room", step_tech(), {}, 2.0, rounds,
                        lines.append)
    return outcome, router, guard, start


def routed_nets(call):
    return sorted(net for nets in call[1].values() for net in nets)


def test_all_gain_kept(tmp_path):
    outcome, router, _, start = run_step(tmp_path, [tables(slow=GAINED)])
    assert outcome.kept == ["r1", "r2", "r3"]
    assert outcome.removed == {}
    assert len(router.calls) == 1
    assert router.calls[0][0] == start
    assert routed_nets(router.calls[0]) == ["r1", "r2", "r3"]


def test_room_rule_doubles_minimum_spacing(tmp_path):
    _, router, _, _ = run_step(tmp_path, [tables(slow=GAINED)])
    rule = router.calls[0][3]
    assert sorted(rule.nets) == ["r1", "r2", "r3"]
    assert dict(rule.spacing) == {name: pytest.approx(0.42) for name in ("Metal2", "Metal3", "Metal4", "Metal5")}


def test_room_rule_on_kit(tech_lef):
    # 0.42 um on every layer from Metal2 to Metal5 at the default of 2
    rule = room.room_rule(lef.read_tech(str(tech_lef)), ["r1"], 2.0)
    assert dict(rule.spacing) == {name: pytest.approx(0.42) for name in ("Metal2", "Metal3", "Metal4", "Metal5")}


def test_one_slower_net_taken_out(tmp_path):
    # p3/D loses 5 ps in the first route. Only r3 goes, and the second route
    # starts again from the start without it.
    first = tables(slow=GAINED | {"p3/D": 0.315})
    second = tables(slow={"p1/D": 0.305, "p2/D": 0.315})
    outcome, router, guard, start = run_step(tmp_path, [first, second])
    assert set(outcome.removed) == {"r3"}
    assert "p3/D" in outcome.removed["r3"]
    assert outcome.kept == ["r1", "r2"]
    assert len(router.calls) == 2
    assert router.calls[1][0] == start
    assert routed_nets(router.calls[1]) == ["r1", "r2"]
    assert sorted(router.calls[1][3].nets) == ["r1", "r2"]
    assert router.calls[1][2] != router.calls[0][2]
    assert len(guard.measured) == 2


def test_kept_result_is_the_last_route(tmp_path):
    first = tables(slow=GAINED | {"p3/D": 0.315})
    second = tables(slow={"p1/D": 0.305, "p2/D": 0.315})
    outcome, router, _, _ = run_step(tmp_path, [first, second])
    assert outcome.result.odb == router.calls[1][2]
    assert outcome.measured.tables is second
    assert set(outcome.nets) == {"r1", "r2"}


def test_net_without_gain_taken_out(tmp_path):
    first = tables(slow={"p1/D": 0.305, "p3/D": 0.325})
    second = tables(slow={"p1/D": 0.305, "p3/D": 0.325})
    outcome, router, _, _ = run_step(tmp_path, [first, second])
    assert set(outcome.removed) == {"r2"}
    assert outcome.kept == ["r1", "r3"]
    assert routed_nets(router.calls[1]) == ["r1", "r3"]


def test_net_left_as_it_was_taken_out(tmp_path):
    outcome, router, _, _ = run_step(tmp_path, [tables(slow=GAINED), tables(slow=GAINED)],
                                     routes=[{"unchanged": ["r2"]}])
    assert set(outcome.removed) == {"r2"}
    assert outcome.kept == ["r1", "r3"]


@pytest.mark.parametrize("corner", ["fast", "slow"])
def test_hold_below_floor_takes_out_its_net(tmp_path, corner):
    # h1/D falls to 45 ps, below its floor of 49.75 ps. h2/D loses 5 ps but
    # stays above its floor, so r2 is kept.
    fall = {"h1/D": 0.045, "h2/D": 0.055}
    first = tables(slow=GAINED, **{f"{corner}_hold": fall})
    outcome, router, _, _ = run_step(tmp_path, [first, tables(slow={"p2/D": 0.315, "p3/D": 0.325})])
    assert set(outcome.removed) == {"r1"}
    assert "h1/D" in outcome.removed["r1"]
    assert outcome.kept == ["r2", "r3"]
    assert routed_nets(router.calls[1]) == ["r2", "r3"]


def test_hold_above_floor_kept(tmp_path):
    outcome, _, _, _ = run_step(tmp_path, [tables(slow=GAINED, fast_hold={"h1/D": 0.050})])
    assert outcome.kept == ["r1", "r2", "r3"]


# Views outside their allowance
# w/D loses 2 ps of func/slow WNS against 0.5 ps, and its path is blamed.

WNS_LOST = {"w/D": 0.098}


def test_view_blamed_on_net_on_losing_path(tmp_path):
    paths = [row if row[1] != "w/D" else setup_path("w/D", "x", "r2") for row in STEP_PATHS]
    first = tables(slow=GAINED | WNS_LOST, paths=paths)
    second = tables(slow={"p1/D": 0.305, "p3/D": 0.325}, paths=paths)
    outcome, router, _, _ = run_step(tmp_path, [first, second])
    assert set(outcome.removed) == {"r2"}
    assert outcome.kept == ["r1", "r3"]
    assert routed_nets(router.calls[1]) == ["r1", "r3"]


def test_view_blamed_on_net_beside_losing_path(tmp_path):
    # r3 is routed 1 um beside x, which is on w/D's path.
    first = tables(slow=GAINED | WNS_LOST)
    second = tables(slow={"p1/D": 0.305, "p2/D": 0.315})
    outcome, _, _, _ = run_step(tmp_path, [first, second], routes=[{"places": {"r3": 151.2}}])
    assert set(outcome.removed) == {"r3"}
    assert outcome.kept == ["r1", "r2"]


def test_view_blamed_near_net_moved_unasked(tmp_path):
    # The router moved x unasked to 9.8 um from r2, beyond the 2.52 um of a
    # neighbour but within the 10 um of the blame margin.
    first = tables(slow=GAINED | WNS_LOST)
    second = tables(slow={"p1/D": 0.305, "p3/D": 0.325})
    outcome, _, _, _ = run_step(tmp_path, [first, second], routes=[{"places": {"x": 60}, "moved": ["x"]}])
    assert set(outcome.removed) == {"r2"}
    assert outcome.kept == ["r1", "r3"]


def test_view_without_cause_takes_out_every_net(tmp_path):
    outcome, router, _, _ = run_step(tmp_path, [tables(slow=GAINED | WNS_LOST)])
    assert outcome.kept == []
    assert set(outcome.removed) == {"r1", "r2", "r3"}
    assert len(router.calls) == 1


def test_tns_outside_allowance_blamed(tmp_path):
    # w/D goes to -1 ps, past func/slow's 1 ps TNS allowance and its WNS
    # allowance, through r2.
    paths = [row if row[1] != "w/D" else setup_path("w/D", "x", "r2") for row in STEP_PATHS]
    first = tables(slow=GAINED | {"w/D": -0.0011}, paths=paths)
    second = tables(slow={"p1/D": 0.305, "p3/D": 0.325}, paths=paths)
    outcome, _, _, _ = run_step(tmp_path, [first, second])
    assert set(outcome.removed) == {"r2"}


def test_view_within_allowance_blames_nobody(tmp_path):
    paths = [row if row[1] != "w/D" else setup_path("w/D", "x", "r2") for row in STEP_PATHS]
    outcome, _, _, _ = run_step(tmp_path, [tables(slow=GAINED | {"w/D": 0.0996}, paths=paths)])
    assert outcome.kept == ["r1", "r2", "r3"]


# Nets newly past a limit

PAST_CAP = NET_ROW[:4] + (-0.1 * FF,) + NET_ROW[5:]
PAST_SLEW = NET_ROW[:6] + (-0.001,)


@pytest.mark.parametrize("row", [PAST_CAP, PAST_SLEW], ids=["capacitance", "slew"])
def test_rerouted_net_past_limit_taken_out(tmp_path, row):
    first = tables(slow=GAINED, fast_nets={"r3": row})
    outcome, _, _, _ = run_step(tmp_path, [first, tables(slow={"p1/D": 0.305, "p2/D": 0.315})])
    assert set(outcome.removed) == {"r3"}
    assert outcome.kept == ["r1", "r2"]


def test_neighbour_past_limit_blames_net_beside_it(tmp_path):
    # m was not rerouted, and r1 now runs 0.8 um beside it.
    first = tables(slow=GAINED, slow_nets={"m": PAST_CAP})
    second = tables(slow={"p2/D": 0.315, "p3/D": 0.325})
    outcome, _, _, _ = run_step(tmp_path, [first, second], routes=[{"places": {"r1": 201.0}}])
    assert set(outcome.removed) == {"r1"}
    assert outcome.kept == ["r2", "r3"]


def test_net_already_past_limit_at_start_not_new(tmp_path):
    # m starts past its capacitance limit and stays where it was.
    start = tables(slow_nets={"m": PAST_CAP})
    outcome, _, _, _ = run_step_with_start(tmp_path, start, [tables(slow=GAINED, slow_nets={"m": PAST_CAP})])
    assert outcome.kept == ["r1", "r2", "r3"]


def run_step_with_start(tmp_path, start_tables, measured):
    start = tmp_path / "start.odb"
    start.write_text("start\n")
    guard = Measuring(measured)
    guard.start = start_tables
    router = Router(tmp_path / "routes")
    outcome = room.step(step_plan(), guard, router, start, tmp_path / "room", step_tech(), {}, 2.0, 3,
                        lambda text: None)
    return outcome, router, guard, start


# Rounds

def test_rounds_spent_keeps_nothing(tmp_path):
    # Each route has one slower net, and two rounds are allowed.
    first = tables(slow=GAINED | {"p3/D": 0.315})
    second = tables(slow={"p1/D": 0.305, "p2/D": 0.305})
    outcome, router, _, _ = run_step(tmp_path, [first, second], rounds=2)
    assert outcome.kept == []
    assert outcome.measured is None
    assert set(outcome.removed) == {"r1", "r2", "r3"}
    assert len(router.calls) == 2


def test_step_compares_with_start(tmp_path):
    # Every figure of the route equals the start's, so no protected endpoint
    # gained and every net goes.
    outcome, _, _, _ = run_step(tmp_path, [tables()], rounds=1)
    assert outcome.kept == []
    assert set(outcome.removed) == {"r1", "r2", "r3"}


# Room nets after a later route
# Loads in fF. Candidate 1's estimate puts 1 fF on r1 and 0.6 fF on r5,
# candidate 2's 0.4 fF on r5, 1 fF on r6 and 2 fF on the unkept nb. Scaled
# to the corner that is 1.12 fF at slow and 0.88 fF at fast for each of
# r1, r5 and r6, and with the 0.5 fF tolerance a room net may rise 1.62 fF
# at slow and 1.38 fF at fast.

KEPT = {"r1", "r2", "r3", "r4", "r5", "r6", "r7"}
ESTIMATES = {1: {"r1": 1.0 * FF, "r5": 0.6 * FF}, 2: {"r5": 0.4 * FF, "r6": 1.0 * FF, "nb": 2.0 * FF}}
RISE = {"slow": {"r1": 1.72, "r2": 0.4, "r3": 0.6, "r5": 1.55, "r7": -2.0, "nb": 5.0},
        "fast": {"r1": 1.28, "r2": 0.4, "r5": 1.3, "r6": 1.43, "nb": 5.0}}


def load_tables(rise=None):
    found = {}
    for corner in ("slow", "fast"):
        nets = {}
        for net in sorted(KEPT | {"nb"}):
            load = (10.0 + (rise or {}).get(corner, {}).get(net, 0.0)) * FF
            nets[net] = ("u/X", "sg13g2_buf_1", "X", load, 10 * FF, 0.1, 0.5)
        found[("func", corner)] = {"nets": nets}
    return found


def room_guard():
    return SimpleNamespace(base=load_tables(), result=load_tables(RISE),
                           estimate=lambda candidate: (dict(ESTIMATES[candidate.id]), {}))


def room_selector():
    return SimpleNamespace(taken=[SimpleNamespace(id=number) for number in sorted(ESTIMATES)])


def test_room_rows():
    rows, found = fix.room_rows(room_guard(), room_selector(), route_result({}, moved=["r4"]), KEPT)
    assert set(found) == {"r1", "r3", "r4", "r6"}
    assert sorted(net for row in rows for net in row[3]) == ["r1", "r3", "r4", "r6"]


def test_room_rows_tolerance():
    _, found = fix.room_rows(room_guard(), room_selector(), route_result({}), KEPT)
    assert "r2" not in found
    assert "r3" in found


def test_room_rows_estimate_scaled_to_corner():
    _, found = fix.room_rows(room_guard(), room_selector(), route_result({}), KEPT)
    assert "r5" not in found
    assert "r6" in found


def test_room_rows_moved_net():
    _, found = fix.room_rows(room_guard(), room_selector(), route_result({}, moved=["r4", "nb"]), KEPT)
    assert "r4" in found
    assert "nb" not in found


def test_room_rows_nothing_kept():
    assert fix.room_rows(room_guard(), room_selector(), route_result({}, moved=["r4"]), set()) == ([], {})


def test_neighbour_in_spacing_blamed():
    # r3 took 0.6 fF. The rip-up of candidate 5 routed nb 0.5 um beside it,
    # candidate 6's far 40 um away.
    rows, _ = fix.room_rows(room_guard(), room_selector(), route_result({}), KEPT)
    wires = [("r3", "Metal2", (0, 0, 0.2, 50)), ("nb", "Metal2", (0.7, 5, 0.9, 45)),
             ("far", "Metal2", (40.2, 5, 40.4, 45))]
    held = SimpleNamespace(taken=[SimpleNamespace(id=5), SimpleNamespace(id=6)])
    blamed = fix.beside_owners(held, route_result({"nb": (5,), "far": (6,)}), rows, routing_of(*wires))
    assert blamed == {5}


# Change list, format 3

SETTINGS_TEXT = "set_global_routing_layer_adjustment Metal2-Metal5 0.3\n"
HASHES = {"odb": "a" * 64, "config": "b" * 64}
ROOM_NETS = ["_0119_", "net1223"]
ROOM = changes.RoomRecord(list(ROOM_NETS), [("Metal2", 0.42), ("Metal3", 0.42), ("Metal4", 0.42), ("Metal5", 0.42)],
                          [("Metal3", 1000, 2000, 3000, 4000)], "1" * 64, "2" * 64)
STRAP = Wire("VDD", "TopMetal1", 100000, 20000, 102200, 980000, "STRIPE")


def route_settings(held=("clk_ctl",) + tuple(ROOM_NETS)):
    return changes.RouteSettings("route.tcl", hashlib.sha256(SETTINGS_TEXT.encode()).hexdigest(), 4, list(held),
                                 SETTINGS_TEXT)


def room_list(tmp_path, ripped=False):
    path = tmp_path / "changes.json"
    rip = frozenset({"_0234_"}) if ripped else frozenset()
    candidate = Candidate(7, "VDD", "strap", "TopMetal1", [STRAP], hotspot="VDD-2", rip=rip)
    return changes.write(path, [candidate], HASHES, route_settings(), ROOM)


def test_room_list_document(tmp_path):
    document = json.loads(room_list(tmp_path).read_text())
    assert document["format"] == "pardalote-changes/3"
    keys = list(document)
    assert keys.index("room") == keys.index("reroute") + 1
    assert document["rips"] == []
    assert document["room"] == {"nets": ROOM_NETS, "spacing": [[name, 0.42] for name in
                                                               ("Metal2", "Metal3", "Metal4", "Metal5")],
                                "blockages": [["Metal3", 1000, 2000, 3000, 4000]],
                                "routing_sha256": "1" * 64, "sha256": "2" * 64}


@pytest.mark.parametrize("ripped", [False, True], ids=["no-rips", "rips"])
def test_room_list_round_trip(tmp_path, ripped):
    listing = changes.read(room_list(tmp_path, ripped))
    assert listing.room == ROOM
    assert listing.shapes == [STRAP]
    assert [rip.nets for rip in listing.rips] == ([("_0234_",)] if ripped else [])


def test_room_nets_among_held(tmp_path):
    # The later route holds the room nets as FIXED wires, so they are listed
    # with the clock and dont-touch nets.
    listing = changes.read(room_list(tmp_path))
    assert set(ROOM_NETS) <= set(listing.route.held)
    assert listing.room.nets == ROOM_NETS


def edit_room(path, **values):
    document = json.loads(path.read_text())
    for key, value in values.items():
        if value is None:
            document["room"].pop(key)
        else:
            document["room"][key] = value
    path.write_text(json.dumps(document))
    return path


ROOM_FAULTS = {
    "spacing-single": dict(spacing=[["Metal2"]]),
    "spacing-triple": dict(spacing=[["Metal2", 0.42, 1]]),
    "spacing-text": dict(spacing=[["Metal2", "0.42"]]),
    "spacing-bare": dict(spacing=[0.42, 0.42]),
    "spacing-string": dict(spacing="Metal2 0.42"),
    "spacing-layer": dict(spacing=[[2, 0.42]]),
    "spacing-zero": dict(spacing=[["Metal2", 0.0]]),
    "spacing-none": dict(spacing=None),
    "hash-short": dict(routing_sha256="1" * 32),
    "hash-long": dict(sha256="2" * 65),
    "hash-not-hex": dict(sha256="g" * 64),
    "hash-routing-not-hex": dict(routing_sha256="z" * 64),
    "hash-number": dict(sha256=12345),
    "hash-none": dict(routing_sha256=None),
    "nets-empty": dict(nets=[]),
    "nets-none": dict(nets=None),
    "blockage-short": dict(blockages=[["Metal3", 1000, 2000, 3000]]),
}


@pytest.mark.parametrize("fault", sorted(ROOM_FAULTS))
def test_room_section_refused(tmp_path, fault):
    path = edit_room(room_list(tmp_path), **ROOM_FAULTS[fault])
    with pytest.raises(InputError) as caught:
        changes.read(path)
    assert caught.value.path == str(path)
    assert "room" in caught.value.fault


def test_room_in_format_2_refused(tmp_path):
    path = room_list(tmp_path, ripped=True)
    path.write_text(path.read_text().replace("pardalote-changes/3", "pardalote-changes/2"))
    with pytest.raises(InputError) as caught:
        changes.read(path)
    assert caught.value.path == str(path)
    assert "room" in caught.value.fault


def test_room_in_format_1_refused(tmp_path):
    path = tmp_path / "changes.json"
    changes.write(path, [STRAP], HASHES)
    document = json.loads(path.read_text())
    document["room"] = json.loads(room_list(tmp_path / "other").read_text())["room"]
    path.write_text(json.dumps(document))
    with pytest.raises(InputError) as caught:
        changes.read(path)
    assert caught.value.path == str(path)


def test_format_3_without_room_refused(tmp_path):
    path = room_list(tmp_path)
    document = json.loads(path.read_text())
    del document["room"]
    path.write_text(json.dumps(document))
    with pytest.raises(InputError) as caught:
        changes.read(path)
    assert caught.value.path == str(path)
    assert "room" in caught.value.fault


# Grid dump after the room step
# u_q[3] is a room net, spelled as the database escapes it, and moved is a
# net that the router moved unasked. The room route takes u_q[3] off Metal2
# except for its via's landing, and puts it on Metal3 and Metal4.

VIA2 = [("Metal2", (-100, -100, 100, 100)), ("Via2", (-95, -95, 95, 95)), ("Metal3", (-100, -100, 100, 100))]
ROOM_NET = "u_q\\[3\\]"
START_DUMP = {
    "Metal2": [(ROOM_NET, (0, 0, 200, 50000)), ("other", (1000, 0, 1200, 50000)), ("inst:u1", (5000, 0, 5400, 800))],
    "Metal3": [(ROOM_NET, (0, 50000, 30000, 50200)), ("other", (0, 60000, 30000, 60200))],
    "Via2": [(ROOM_NET, (5, 49905, 195, 50095))],
    "Metal5": [("moved", (0, 0, 400, 90000)), ("other", (9000, 0, 9400, 90000))],
}
ROOM_ROWS = {
    ROOM_NET: [("S", "Metal3", 0, 80000, 30000, 80200), ("S", "Metal4", 29800, 0, 30000, 80200),
               ("V", "Via2_X", 100, 80100)],
    "moved": [("S", "Metal5", 2000, 0, 2400, 90000)],
    "other": [("S", "Metal2", 1000, 0, 1200, 90000)],
}


def start_dump():
    made = dump.Dump(folder="", dbu=DBU)
    for layer, entries in START_DUMP.items():
        made.shapes[layer] = np.array([rect for _, rect in entries], dtype=np.int64)
        made.shape_owners[layer] = [owner for owner, _ in entries]
    return made


def room_routing():
    made = reroute.Routing(dbu=DBU, vias={"Via2_X": VIA2})
    for net, rows in ROOM_ROWS.items():
        made.rows[net] = Counter(rows)
    return made


def by_layer(made):
    found = {}
    for layer, rects in made.shapes.items():
        owners = made.shape_owners[layer]
        assert len(owners) == len(rects), f"{layer}: {len(owners)} owners for {len(rects)} shapes"
        found[layer] = sorted((owner, tuple(int(value) for value in rect)) for owner, rect in zip(owners, rects))
    return found


def test_dump_update_replaces_room_nets():
    made = start_dump()
    room.update_dump(made, room_routing(), [ROOM_NET, "moved"])
    layers = by_layer(made)
    own = {layer: [rect for owner, rect in entries if owner == ROOM_NET] for layer, entries in layers.items()}
    assert own.get("Metal2") == [(0, 80000, 200, 80200)]
    assert sorted(own.get("Metal3")) == [(0, 80000, 200, 80200), (0, 80000, 30000, 80200)]
    assert own.get("Metal4") == [(29800, 0, 30000, 80200)]
    assert own.get("Via2") == [(5, 80005, 195, 80195)]
    assert [rect for owner, rect in layers["Metal5"] if owner == "moved"] == [(2000, 0, 2400, 90000)]


def test_dump_update_keeps_other_nets():
    made = start_dump()
    room.update_dump(made, room_routing(), [ROOM_NET, "moved"])
    layers = by_layer(made)
    for layer, entries in START_DUMP.items():
        others = sorted((owner, rect) for owner, rect in entries if owner not in (ROOM_NET, "moved"))
        assert [entry for entry in layers[layer] if entry[0] not in (ROOM_NET, "moved")] == others


def test_dump_update_without_nets():
    made = start_dump()
    room.update_dump(made, room_routing(), [])
    assert by_layer(made) == by_layer(start_dump())


# On the reduced block
# Every net that the headroom step kept has each protected view's worst
# slack at or above its start figure in the pass's own report, and the
# change list carries exactly those nets. On the current reduced start the
# step keeps none of its 25 nets, so the test has nothing to check (README,
# known issues).
NONE_KEPT = "the headroom step keeps no net on the reduced start"


@pytest.mark.needs_build
@pytest.mark.xfail(strict=True, reason=NONE_KEPT)
def test_kept_nets_gained(fixed_block):
    _, out, result = fixed_block
    assert result.returncode in (0, 3), f"the pass ended with status {result.returncode}"
    report = json.loads((out / "report.json").read_text())
    assert "room" in report, f"{out / 'report.json'} has no headroom step, although the block sets policy.room"
    kept = report["room"]["rerouted"]
    assert kept, f"the headroom step kept no net in {out}, so there is nothing to check"
    for net, row in kept.items():
        assert row["worst_slack_ns"], f"{net} has no protected view in the report"
        for view, (before, after) in row["worst_slack_ns"].items():
            assert after >= before - room.GAIN_TOLERANCE_NS, f"{net} in {view}: {before} -> {after} ns"
    listing = changes.read(out / "changes.json")
    assert listing.room is not None, f"{out / 'changes.json'} does not record the headroom step"
    assert sorted(timer_name(net) for net in listing.room.nets) == sorted(kept)
    assert not set(kept) & set(report["room"]["removed"])



# Endpoints the room route does not report
# r1 protects p1/D and p2/D, r3 protects p3/D. The room route's timing can
# drop an endpoint that it finds unconstrained, or report it with infinite
# slack, and either counts as neither a gain nor a loss.


def unreported(measured, endpoint, corner="slow"):
    """The tables with the endpoint dropped from one corner's report."""
    table = measured[("func", corner)]
    names, setup, hold = table["endpoints"]
    keep = [i for i, name in enumerate(names) if name != endpoint]
    table["endpoints"] = ([names[i] for i in keep], setup[keep], hold[keep])
    table["setup"], table["hold"] = table["endpoints"][1:]
    return measured


def unconstrained(measured, endpoint, corner="slow"):
    table = measured[("func", corner)]
    table["setup"][table["endpoints"][0].index(endpoint)] = math.inf
    return measured


SILENT = [pytest.param(unreported, id="unreported"),
          pytest.param(unconstrained, id="unconstrained")]


def shared_plan():
    protected = {"r1": {"p1/D", "p2/D"}, "r3": {"p3/D"}}
    return room.Plan(nets={net: {("func", "slow", name) for name in names} for net, names in protected.items()},
                     hold={"r1": [("func", "fast", "h1/D")], "r3": [("func", "fast", "h3/D")]},
                     charge={("func", "slow", name): 10 * PS for names in protected.values() for name in names},
                     chosen=["r1", "r3"])


@pytest.mark.parametrize("silence", SILENT)
def test_silent_endpoint_beside_gain_kept(tmp_path, silence):
    start = tmp_path / "start.odb"
    start.write_text("start\n")
    router = Router(tmp_path / "routes")
    measured = silence(tables(slow={"p1/D": 0.305, "p3/D": 0.325}), "p2/D")
    outcome = room.step(shared_plan(), Measuring([measured]), router, start, tmp_path / "room", step_tech(), {},
                        2.0, 3, lambda text: None)
    assert outcome.kept == ["r1", "r3"]
    assert outcome.removed == {}
    assert len(router.calls) == 1


@pytest.mark.parametrize("silence", SILENT)
def test_only_endpoint_silent_has_no_gain(tmp_path, silence):
    first = silence(tables(slow=GAINED), "p2/D")
    second = silence(tables(slow={"p1/D": 0.305, "p3/D": 0.325}), "p2/D")
    outcome, router, _, _ = run_step(tmp_path, [first, second])
    assert set(outcome.removed) == {"r2"}
    assert "no protected endpoint" in outcome.removed["r2"]
    assert outcome.kept == ["r1", "r3"]
    assert routed_nets(router.calls[1]) == ["r1", "r3"]
