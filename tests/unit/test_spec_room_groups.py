import hashlib
import json
from collections import Counter
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from pardalote import changes, reroute, room, timing
from pardalote import config as config_module
from pardalote.errors import InputError

from test_room import GUARD_NS, NOISE, Measuring

PS = 1e-3     # ns
FF = 1e-3     # pF
DBU = 1000
MODES = ("func", "bypass")
CORNERS = ("slow", "fast")
CLOCKS = {"clk_root", "clk_a"}
INSIDE = ("u/X", "sg13g2_buf_1", "X", 5 * FF, 10 * FF, 0.1, 0.5)


def setup_path(endpoint, *nets):
    return ("setup", endpoint, 0.0, ["clk_root", "clk_a", *nets], ["clk_root"])


# Timed views
# Every net n of a case protects one endpoint, p_n/D, in func/slow/setup,
# which starts at 300 ps and gains 5 ps when the route goes as planned.
# w/D sets every view's setup WNS and h/D its hold WNS, and neither moves.

def view_table(setup, hold, nets, paths):
    names = sorted(set(setup) | set(hold))
    values = (np.array([setup.get(name, 1.0) for name in names]), np.array([hold.get(name, 0.5) for name in names]))
    return {"endpoints": (names, *values), "setup": values[0], "hold": values[1], "paths": list(paths),
            "nets": dict(nets), "clock_nets": set(CLOCKS)}


def views(protected, gained=(), lost=(), nets=None, rows=None):
    """Tables of the four views. protected lists the nets with an endpoint,
    gained and lost those whose endpoint moved by 5 ps, and nets gives each
    (mode, corner) its own net rows on top of every net inside its limits."""
    found = {}
    for mode in MODES:
        for corner in CORNERS:
            setup = {"w/D": 0.100}
            if (mode, corner) == ("func", "slow"):
                for net in protected:
                    setup[f"p_{net}/D"] = 0.300 + (5 * PS if net in gained else 0.0) - (5 * PS if net in lost else 0.0)
            table_rows = {net: INSIDE for net in list(protected) + list(rows or ())}
            table_rows.update((nets or {}).get((mode, corner), {}))
            paths = [setup_path("w/D", "x")] + [setup_path(f"p_{net}/D", net) for net in protected]
            found[(mode, corner)] = view_table(setup, {"h/D": 0.020}, table_rows, paths)
    return found


class Timed(Measuring):
    """test_room's guard without sessions, on the given start."""

    def __init__(self, start, measured, past_limit="noise", cap_move=0.0, slew_move=0.0):
        super().__init__(measured)
        self.start = start
        self.past_limit = past_limit
        self.cap_move, self.slew_move = cap_move, slew_move
        self.floors = {(mode, corner, check): (list(table["endpoints"][0]), table[check],
                                               timing.floors(table[check], GUARD_NS, NOISE / 2))
                       for (mode, corner), table in start.items() for check in ("setup", "hold")}


# Router stand-in
# Each net has one Metal2 wire up a 50 um column, and may have fixed wires
# that no route moves. A route moves every ripped net 1 um to the right,
# or onto the wires that the case gives it, on top of the database that it
# was given, so a chain of routes builds on itself as the real one does. A
# call listed in `faults` raises instead and writes nothing.

class Stand:
    def __init__(self, folder, columns, moves=None, faults=None, fixed=None):
        self.folder = Path(folder)
        self.start = {net: [("Metal2", (x, 0, x + 0.2, 50))] for net, x in columns.items()}
        self.moves = {net: [("Metal2", (x + 1, 0, x + 1.2, 50))] for net, x in columns.items()}
        self.moves.update(moves or {})
        self.fixed = dict(fixed or {})
        self.faults = dict(faults or {})
        self.iterations = 24
        self.calls = []
        self.layouts = {}

    def wires(self, layout):
        return [(net, layer, rect) for net in sorted(layout) for layer, rect in layout[net] + self.fixed.get(net, [])]

    def start_routing(self):
        return routing(self.wires(self.start))

    def route(self, pre_route_odb, rips, out_odb, room=None):
        nets = sorted(net for group in rips.values() for net in group)
        self.calls.append(SimpleNamespace(pre_route=Path(pre_route_odb), nets=nets, out=Path(out_odb),
                                          rule=room, iterations=self.iterations))
        fault = self.faults.get(len(self.calls))
        if fault is not None:
            raise fault
        layout = dict(self.layouts.get(Path(pre_route_odb), self.start))
        for net in nets:
            layout[net] = list(self.moves[net])
        self.layouts[Path(out_odb)] = layout
        folder = self.folder / f"route-{len(self.calls)}"
        folder.mkdir(parents=True)
        lines = [f"U\t{DBU}"] + [f"N\t{net}\tSIGNAL" for net in sorted(layout)]
        for net, layer, rect in self.wires(layout):
            lines.append("\t".join(["S", net, layer, *(str(round(value * DBU)) for value in rect)]))
        (folder / "routing.tsv").write_text("\n".join(lines) + "\n")
        Path(out_odb).parent.mkdir(parents=True, exist_ok=True)
        Path(out_odb).write_text(f"routed {nets}\n")
        unchanged = [net for net in nets if layout[net] == self.start[net]]
        return reroute.RouteResult(odb=Path(out_odb), rerouted={net: (0,) for net in nets}, moved=[], markers=0,
                                   seconds=1.0, route_seconds=1.0, folder=folder, unchanged=unchanged)


def routing(wires):
    made = reroute.Routing(dbu=DBU)
    for net, layer, rect in wires:
        made.types[net] = "SIGNAL"
        row = ("S", layer, *(round(value * DBU) for value in rect))
        made.rows.setdefault(net, Counter())[row] += 1
    return made


def markers(*nets):
    return reroute.RouteUnfinished(f"{len(nets) or 1} router markers left after the route", None, nets)


def tech():
    layer = SimpleNamespace(plain_spacing=210, spacing_rows=[])
    return SimpleNamespace(dbu=DBU, layers={name: layer for name in room.ROOM_LAYERS})


def protected_plan(nets, limits=None):
    return room.Plan(nets={net: {("func", "slow", f"p_{net}/D")} for net in nets if net not in (limits or {})},
                     charge={("func", "slow", f"p_{net}/D"): 10 * PS for net in nets},
                     limits=dict(limits or {}), chosen=list(nets))


def stepped(tmp_path, plan, guard, router, size, rounds=2):
    tmp_path.mkdir(parents=True, exist_ok=True)
    start = tmp_path / "start.odb"
    start.write_text("start\n")
    lines = []
    outcome = room.step(plan, guard, router, start, tmp_path / "room", tech(), {}, 2.0, rounds, lines.append,
                        group_nets=size)
    return outcome, start, lines


FIVE = ["n1", "n2", "n3", "n4", "n5"]
COLUMNS = {net: 20.0 * number for number, net in enumerate(FIVE, 1)} | {"x": 200.0}


def five(tmp_path, faults=None, measured=None, size=2, rounds=2):
    router = Stand(tmp_path / "routes", COLUMNS, faults=faults)
    guard = Timed(views(FIVE), measured or [views(FIVE, gained=FIVE)] * rounds)
    outcome, start, lines = stepped(tmp_path, protected_plan(FIVE), guard, router, size, rounds)
    return outcome, router, start, lines


# Groups in order, each on the last one's database

def test_groups_follow_the_chosen_order(tmp_path):
    outcome, router, start, _ = five(tmp_path)
    assert [call.nets for call in router.calls] == [["n1", "n2"], ["n3", "n4"], ["n5"]]
    assert router.calls[0].pre_route == start
    for earlier, later in zip(router.calls, router.calls[1:]):
        assert later.pre_route == earlier.out
    assert outcome.groups == [["n1", "n2"], ["n3", "n4"], ["n5"]]
    assert outcome.kept == FIVE
    assert outcome.result.odb == router.calls[-1].out


def test_room_rule_of_each_group(tmp_path):
    _, router, _, _ = five(tmp_path)
    assert [sorted(call.rule.nets) for call in router.calls] == [["n1", "n2"], ["n3", "n4"], ["n5"]]


def test_one_group_when_it_holds_every_net(tmp_path):
    outcome, router, start, _ = five(tmp_path, size=26)
    assert [call.nets for call in router.calls] == [FIVE]
    assert outcome.groups == [FIVE]


# A group left unfinished
# The second group's first route leaves a marker on n4. It goes back to the
# first group's database, n4 goes, n3 is routed once more there, and the
# third group builds on that.

def test_marked_net_taken_out_rest_routed_again(tmp_path):
    outcome, router, start, _ = five(tmp_path, faults={2: markers("n4")})
    assert [call.nets for call in router.calls] == [["n1", "n2"], ["n3", "n4"], ["n3"], ["n5"]]
    assert router.calls[1].pre_route == router.calls[0].out
    assert router.calls[2].pre_route == router.calls[0].out
    assert router.calls[3].pre_route == router.calls[2].out
    assert sorted(router.calls[2].rule.nets) == ["n3"]
    assert set(outcome.removed) == {"n4"}
    assert outcome.causes["n4"].kind == "marker"
    assert outcome.kept == ["n1", "n2", "n3", "n5"]
    assert outcome.groups == [["n1", "n2"], ["n3"], ["n5"]]
    assert outcome.routes == 4


def test_unfinished_group_keeps_earlier_routing(tmp_path):
    outcome, router, _, _ = five(tmp_path, faults={2: markers("n4")})
    final = router.layouts[outcome.result.odb]
    assert final["n1"] == router.moves["n1"] and final["n2"] == router.moves["n2"]
    assert final["n4"] == router.start["n4"]


def test_group_failing_twice_taken_out_whole(tmp_path):
    outcome, router, _, _ = five(tmp_path, faults={2: markers("n4"), 3: markers("n3")})
    assert [call.nets for call in router.calls] == [["n1", "n2"], ["n3", "n4"], ["n3"], ["n5"]]
    assert router.calls[3].pre_route == router.calls[0].out
    assert set(outcome.removed) == {"n3", "n4"}
    assert outcome.causes["n4"].kind == "marker"
    assert outcome.causes["n3"].kind == "unfinished_group"
    assert outcome.kept == ["n1", "n2", "n5"]
    assert outcome.groups == [["n1", "n2"], ["n5"]]


def test_markers_naming_none_of_the_group(tmp_path):
    # A marker between x, which is not routed, and a supply wire cannot be
    # cured by routing the group again, so it is not routed again.
    outcome, router, _, _ = five(tmp_path, faults={2: markers("x", "VDD")})
    assert [call.nets for call in router.calls] == [["n1", "n2"], ["n3", "n4"], ["n5"]]
    assert router.calls[2].pre_route == router.calls[0].out
    assert {net: outcome.causes[net].kind for net in outcome.removed} == {"n3": "unfinished_group",
                                                                          "n4": "unfinished_group"}
    assert outcome.kept == ["n1", "n2", "n5"]


def test_markers_naming_the_whole_group(tmp_path):
    outcome, router, _, _ = five(tmp_path, faults={2: markers("n3", "n4")})
    assert [call.nets for call in router.calls] == [["n1", "n2"], ["n3", "n4"], ["n5"]]
    assert {net: outcome.causes[net].kind for net in outcome.removed} == {"n3": "marker", "n4": "marker"}


def test_first_group_unfinished_leaves_the_start(tmp_path):
    outcome, router, start, _ = five(tmp_path, faults={1: markers("n1")})
    assert [call.nets for call in router.calls] == [["n1", "n2"], ["n2"], ["n3", "n4"], ["n5"]]
    assert router.calls[1].pre_route == start
    assert set(outcome.removed) == {"n1"}
    assert outcome.kept == ["n2", "n3", "n4", "n5"]


def test_crash_stops_the_pass(tmp_path):
    with pytest.raises(RuntimeError) as caught:
        five(tmp_path, faults={2: reroute.RouteFailed("openroad exited with 139")})
    assert "139" in str(caught.value)


def test_no_group_finished(tmp_path):
    faults = {number: markers() for number in range(1, 4)}
    outcome, router, _, _ = five(tmp_path, faults=faults, rounds=1)
    assert len(router.calls) == 3
    assert outcome.kept == [] and outcome.result is None
    assert {outcome.causes[net].kind for net in FIVE} == {"unfinished_group"}


# A later round starts from the start again with the nets that are left,
# grouped afresh.

def test_second_round_regroups_from_the_start(tmp_path):
    paths_lost = views(FIVE, gained=["n1", "n2", "n4", "n5"], lost=["n3"])
    outcome, router, start, _ = five(tmp_path, measured=[paths_lost, views(FIVE, gained=FIVE)])
    assert [call.nets for call in router.calls] == [["n1", "n2"], ["n3", "n4"], ["n5"], ["n1", "n2"], ["n4", "n5"]]
    assert router.calls[3].pre_route == start
    assert outcome.kept == ["n1", "n2", "n4", "n5"]
    assert outcome.groups == [["n1", "n2"], ["n4", "n5"]]
    assert outcome.causes["n3"].kind == "lost_slack"
    assert outcome.routes == 5


# No bound in wall time
# The same inputs keep the same nets when every reading of the clock is
# hours after the last.

class Jumping:
    def __init__(self):
        self.now = 0.0

    def monotonic(self):
        self.now += 36000.0
        return self.now


def test_same_nets_on_a_slow_machine(tmp_path, monkeypatch):
    steady, steady_router, _, _ = five(tmp_path / "steady", faults={2: markers("n4")})
    monkeypatch.setattr(room, "time", Jumping())
    slow, slow_router, _, _ = five(tmp_path / "slow", faults={2: markers("n4")})
    assert [call.nets for call in slow_router.calls] == [call.nets for call in steady_router.calls]
    assert slow.kept == steady.kept
    assert slow.groups == steady.groups
    assert slow.removed == steady.removed


# The router's last iteration
# The limit reaches the detailed router through the session's environment.

def test_iteration_limit_reaches_the_router(tmp_path, monkeypatch):
    settings = tmp_path / "route.tcl"
    settings.write_text("\n")
    start = tmp_path / "start.odb"
    start.write_text("start\n")
    router = reroute.Router(None, tmp_path / "work", set(), settings=settings, start=start)
    router._start_routing = routing([])
    router.iterations = 5
    seen = {}

    def session(script, environment, folder, log_name, timeout):
        seen.update(environment)
        return 1, "", folder / log_name

    monkeypatch.setattr(router, "_run", session)
    with pytest.raises(reroute.RouteFailed):
        router.route(start, {0: ["n1"]}, tmp_path / "out.odb")
    assert int(seen["PARDALOTE_ITERATIONS"]) == 5


# Change list
# The kept round's groups and the limit are recorded, and the replay routes
# the same chain.

ROOM = dict(nets=["n1", "n2", "n3"], spacing=[("Metal2", 0.42)], blockages=[], routing_sha256="1" * 64,
            sha256="2" * 64)
SETTINGS_TEXT = "set_global_routing_layer_adjustment Metal2-Metal5 0.3\n"


def listing(tmp_path, **room_fields):
    record = changes.RoomRecord(**(ROOM | room_fields))
    route = changes.RouteSettings("route.tcl", hashlib.sha256(SETTINGS_TEXT.encode()).hexdigest(),
                                  4, ["clk_a", "n1", "n2", "n3"], SETTINGS_TEXT)
    return changes.write(tmp_path / "changes.json", [], {"odb": "a" * 64, "config": "b" * 64}, route, record)


def test_groups_and_limit_recorded(tmp_path):
    path = listing(tmp_path, groups=[["n1", "n2"], ["n3"]], iterations=24)
    document = json.loads(path.read_text())
    assert document["room"]["groups"] == [["n1", "n2"], ["n3"]]
    assert document["room"]["iterations"] == 24
    read = changes.read(path)
    assert read.room.groups == [["n1", "n2"], ["n3"]]
    assert read.room.iterations == 24


def edited(path, **values):
    document = json.loads(path.read_text())
    for key, value in values.items():
        if value is None:
            document["room"].pop(key, None)
        else:
            document["room"][key] = value
    path.write_text(json.dumps(document))
    return path


BAD_GROUPS = {
    "groups-alone": dict(iterations=None),
    "iterations-alone": dict(groups=None),
    "no-iteration": dict(iterations=0),
    "net-in-no-group": dict(groups=[["n1", "n2"]]),
    "no-group": dict(groups=[]),
    "empty-group": dict(groups=[["n1", "n2", "n3"], []]),
}


@pytest.mark.parametrize("values", list(BAD_GROUPS.values()), ids=list(BAD_GROUPS))
def test_bad_groups_refused(tmp_path, values):
    path = edited(listing(tmp_path, groups=[["n1", "n2"], ["n3"]], iterations=24), **values)
    with pytest.raises(InputError) as caught:
        changes.read(path)
    assert caught.value.path == str(path)
    assert "room" in caught.value.fault


class Replay:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.iterations = None
        self.calls = []

    def route(self, pre_route_odb, rips, out_odb, room=None):
        self.calls.append((Path(pre_route_odb), sorted(rips[0]), Path(out_odb), self.iterations))
        Path(out_odb).parent.mkdir(parents=True, exist_ok=True)
        Path(out_odb).write_text("routed\n")
        folder = self.folder / f"route-{len(self.calls)}"
        folder.mkdir(parents=True)
        (folder / "routing.tsv").write_text(f"U\t{DBU}\n")
        return SimpleNamespace(folder=folder, odb=Path(out_odb))


def replayed(tmp_path, monkeypatch, **room_fields):
    read = changes.read(listing(tmp_path, **room_fields))
    replay = Replay(tmp_path / "replay")
    monkeypatch.setattr(changes, "_router", lambda *args, **kwargs: replay)
    monkeypatch.setattr(room, "routing_digest", lambda *args: read.room.routing_sha256)
    start = tmp_path / "start.odb"
    start.write_text("start\n")
    out = changes._room_route(read, start, tmp_path / "work")
    return replay.calls, start, out


def test_replay_routes_the_same_chain(tmp_path, monkeypatch):
    calls, start, out = replayed(tmp_path, monkeypatch, groups=[["n1", "n2"], ["n3"]], iterations=24)
    assert [nets for _, nets, _, _ in calls] == [["n1", "n2"], ["n3"]]
    assert calls[0][0] == start
    assert calls[1][0] == calls[0][2]
    assert out == calls[1][2]
    assert {limit for _, _, _, limit in calls} == {24}


def test_replay_of_a_list_without_groups(tmp_path, monkeypatch):
    calls, start, _ = replayed(tmp_path, monkeypatch)
    assert [(pre_route, nets, limit) for pre_route, nets, _, limit in calls] == [(start, ["n1", "n2", "n3"], None)]


# Settings
# The group holds one net or more, and the limit runs from 1 to the
# router's 64, with 26 and 24 by default.

def test_room_route_defaults(config_folder):
    policy = config_module.load(config_folder.path).policy
    assert (policy.room_group_nets, policy.room_route_iterations) == (26, 24)


@pytest.mark.parametrize("group, iterations", [(1, 1), (157, 64)])
def test_room_route_bounds_taken(config_folder, group, iterations):
    path = config_folder.replace("keepout_um = 1.0\n", f"keepout_um = 1.0\nroom_group_nets = {group}\n"
                                                       f"room_route_iterations = {iterations}\n")
    policy = config_module.load(path).policy
    assert (policy.room_group_nets, policy.room_route_iterations) == (group, iterations)


@pytest.mark.parametrize("line", ["room_group_nets = -3", "room_group_nets = true", "room_group_nets = 0",
                                  "room_route_iterations = 0", "room_route_iterations = 65",
                                  "room_route_iterations = 24.5", "room_route_iterations = -1"])
def test_room_route_bad_bound_refused(config_folder, line):
    path = config_folder.replace("keepout_um = 1.0\n", f"keepout_um = 1.0\n{line}\n")
    with pytest.raises(InputError) as caught:
        config_module.load(path)
    assert caught.value.path == str(path)
    assert line.split()[0] in caught.value.fault
