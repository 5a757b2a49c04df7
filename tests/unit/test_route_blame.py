"""Rip-ups taken out after a failed route."""

from argparse import Namespace
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from pardalote import changes, check, fix, report, reroute, timing
from pardalote import config as config_module

DBU = 1000


class Layout:
    """Stands in for the selector: the start's wiring as the grid dump holds
    it, given as (layer, net, rectangle in um). A net of None is a shape the
    dump names no owner for, such as a power strap."""

    def __init__(self, wires):
        self.wires = wires

    def _layer_shapes(self):
        layers = {}
        for layer, net, rect in self.wires:
            layers.setdefault(layer, []).append((net, rect))
        for layer, entries in layers.items():
            rects = np.array([[round(value * DBU) for value in rect] for _, rect in entries],
                             dtype=np.int64).reshape(-1, 4)
            owners = [net for net, _ in entries]
            yield layer, rects, None if all(owner is None for owner in owners) else owners


def blamed(wires, rips, failed):
    rips = {cid: frozenset(nets) for cid, nets in rips.items()}
    ids, _ = fix.failed_route_blame(Layout(wires), rips, failed, DBU)
    return set(ids)


# Start wiring
# The failing net "m" runs 50 um along Metal2 at y 0. A VDD strap that the
# dump gives no owner crosses everything on Metal5.

MOVED = ("Metal2", "m", (0, 0, 50, 0.2))
STRAP = ("Metal5", None, (20, -200, 22, 200))
FAR = ("Metal2", "far", (0, 300, 50, 300.2))


def above(net, gap, layer="Metal2"):
    """A wire parallel to the moved net, gap um above its top edge."""
    return (layer, net, (0, 0.2 + gap, 50, 0.4 + gap))


def beyond(net, gap, layer="Metal2"):
    """A wire in line with the moved net, gap um past its right end."""
    return (layer, net, (50 + gap, 0, 80 + gap, 0.2))


# Fault on a ripped net

def test_ripped_net_blames_its_rippers_only():
    # Nets a and d run 4 um from c, which would only count had c been moved
    # unasked.
    wires = [MOVED, STRAP, ("Metal2", "c", (0, 5, 50, 5.2)), above("d", 1), above("a", 1, "Metal3"), FAR]
    rips = {1: ["a"], 2: ["b", "c"], 3: ["c"], 4: ["d"], 5: ["far"]}
    assert blamed(wires, rips, ["c"]) == {2, 3}


def test_each_failed_ripped_net_blames():
    wires = [MOVED, STRAP, FAR]
    rips = {1: ["a"], 2: ["b"], 3: ["c"], 4: ["far"]}
    assert blamed(wires, rips, ["a", "c"]) == {1, 3}


# Fault on a net moved unasked

@pytest.mark.parametrize("place", [above, beyond], ids=["side", "end"])
def test_moved_net_blames_rips_within_margin(place):
    # Candidate 2 has the earliest id, so a fallback to the later half would
    # not take it.
    wires = [MOVED, STRAP, place("near", 9), place("out", 11), FAR]
    rips = {2: ["near"], 3: ["out"], 4: ["far"], 5: ["far"]}
    assert blamed(wires, rips, ["m"]) == {2}


def test_margin_includes_ten_um():
    wires = [MOVED, STRAP, above("edge", 10), FAR]
    rips = {1: ["edge"], 2: ["far"], 3: ["far"]}
    assert blamed(wires, rips, ["m"]) == {1}


def test_margin_across_layers():
    # Distance is taken in plan view, so wires on other layers count, and one
    # that crosses the moved net is at no distance at all.
    wires = [MOVED, STRAP,
             above("upper", 9, "Metal4"),
             ("TopMetal1", "over", (25, -40, 27, 40)),
             beyond("lower", 11, "Metal1"),
             above("higher", 11, "Metal3"),
             FAR]
    rips = {1: ["upper"], 2: ["lower"], 3: ["over"], 4: ["higher"], 5: ["far"], 6: ["far"]}
    assert blamed(wires, rips, ["m"]) == {1, 3}


def test_any_ripped_net_or_wire_within_margin_blames():
    # Candidate 1 ripped a far net as well. Net "split" has a far wire and
    # one 5 um from the moved net.
    wires = [MOVED, STRAP, above("near", 3), FAR,
             ("Metal3", "split", (400, 400, 450, 400.2)), beyond("split", 5, "Metal3")]
    rips = {1: ["far", "near"], 2: ["split"], 3: ["far"], 4: ["far"]}
    assert blamed(wires, rips, ["m"]) == {1, 2}


def test_margin_is_to_wiring_not_extent():
    # An L-shaped moved net spans 100 by 100 um. A ripped net in the corner
    # it leaves open is 50 um from every wire of it, so no rip-up lies within
    # the margin and the later of the two goes.
    wires = [("Metal2", "m", (0, 0, 100, 0.2)), ("Metal3", "m", (0, 0, 0.2, 100)),
             ("Metal2", "corner", (50, 50, 60, 50.2)), FAR]
    rips = {1: ["corner"], 2: ["far"]}
    assert blamed(wires, rips, ["m"]) == {2}


# Later half

def test_later_half_when_none_within_margin():
    # The ids are not in order, and 9 against 10 shows a numeric order.
    wires = [MOVED, STRAP, above("far", 300), above("out", 11)]
    rips = {27: ["far"], 3: ["far"], 10: ["out"], 9: ["far"]}
    assert blamed(wires, rips, ["m"]) == {10, 27}


def test_later_half_of_an_odd_count():
    wires = [MOVED, FAR]
    order = [4, 8, 15, 16, 23]
    taken = blamed(wires, {cid: ["far"] for cid in order}, ["m"])
    assert taken == set(order[-len(taken):])
    assert len(taken) in (2, 3)


def test_single_rip_taken_alone():
    assert blamed([MOVED, STRAP, FAR], {7: ["far"]}, ["m"]) == {7}


# Escaped names
# The database writes a\[3\] where the router and the timer write a[3].

@pytest.mark.parametrize("ripped, failed", [("a\\[3\\]", "a[3]"), ("a[3]", "a\\[3\\]"),
                                            ("a\\[3\\]", "a\\[3\\]")])
def test_escaped_ripped_net(ripped, failed):
    # Net "b" runs 3 um from a[3], and is kept only if a[3] is seen as ripped.
    wires = [MOVED, ("Metal2", "a\\[3\\]", (0, 400, 50, 400.2)), ("Metal2", "b", (0, 403.2, 50, 403.4)), FAR]
    rips = {1: [ripped], 2: ["b"], 3: ["far"]}
    assert blamed(wires, rips, [failed]) == {1}


@pytest.mark.parametrize("moved, near, ripped, failed", [("m\\[7\\]", "n\\[1\\]", "n\\[1\\]", "m[7]"),
                                                         ("m\\[7\\]", "n\\[1\\]", "n[1]", "m[7]"),
                                                         ("m[7]", "n[1]", "n\\[1\\]", "m\\[7\\]")])
def test_escaped_moved_net(moved, near, ripped, failed):
    wires = [("Metal2", moved, MOVED[2]), above(near, 4), FAR]
    rips = {1: [ripped], 2: ["far"], 3: ["far"]}
    assert blamed(wires, rips, [failed]) == {1}


# Nets the dump does not hold

@pytest.mark.parametrize("failed", [["ghost"], []], ids=["unknown", "unnamed"])
def test_failed_net_not_in_dump(failed):
    # With no wiring at the start, no rip-up can lie near the failed net.
    wires = [MOVED, STRAP, above("near", 1), FAR]
    rips = {1: ["near"], 2: ["far"], 3: ["far"], 4: ["far"]}
    assert blamed(wires, rips, failed) == {3, 4}


def test_ripped_net_not_in_dump():
    wires = [MOVED, STRAP, above("near", 2)]
    rips = {1: ["near"], 2: ["lost"]}
    assert blamed(wires, rips, ["m"]) == {1}


# Counting failed routes in the pass
# Everything around the loop is replaced: the router fails or succeeds as a
# case asks, and the guard names the candidates it is given round by round.
# Rip-up candidate N rips net rN.

class Selector:
    def __init__(self, ids, rip_ids):
        self.taken = [SimpleNamespace(id=cid, rip=frozenset({f"r{cid}"} if cid in rip_ids else ()), shapes=[])
                      for cid in ids]
        self.hard_stopped = False
        self.batches = 0
        self.solves = 0
        self.removals = []
        self.hotspots = []
        self.selections = []

    def _layer_shapes(self):
        return iter(())

    def remove(self, ids, rework, reason=None):
        removing = {candidate.id for candidate in self.taken if candidate.id in set(ids)}
        self.removals.append((removing, rework))
        self.taken = [candidate for candidate in self.taken if candidate.id not in removing]
        return removing

    def avoid(self, rows):
        return 0

    def avoid_nets(self, past):
        return 0

    def finish(self):
        pass


class Router:
    def __init__(self, outcomes):
        self.outcomes = list(outcomes)
        self.calls = 0

    def route_settings(self):
        return {}

    def route(self, pre_route_odb, rips, out_odb):
        self.calls += 1
        outcome = self.outcomes.pop(0) if self.outcomes else None
        if outcome is not None:
            raise reroute.RouteFailed("a marker on the route", nets=[outcome])
        Path(out_odb).touch()
        return SimpleNamespace(rerouted={}, moved=[], seconds=0.0, owners=lambda: {})


class Guard:
    clock_nets = frozenset()
    folder = "timing"
    rounds = 0

    def __init__(self, offenders):
        self.offenders = list(offenders)
        self.checks = 0

    def verify(self, odb, candidates, listing):
        self.checks += 1
        return self.offenders.pop(0) if self.offenders else set()

    def bar_held(self):
        return False, "setup WNS"

    def summary(self):
        return {}


def run_loop(tmp_path, monkeypatch, selector, router, guard):
    policy = SimpleNamespace(diagnostic_timing_off=False, max_pass_minutes=30, selection_batches=1,
                             rework_batches=1, reroute=True, dont_touch=[])
    config = SimpleNamespace(policy=policy, block=SimpleNamespace(odb=tmp_path / "start.odb"))
    design = SimpleNamespace(tech=None, dump=SimpleNamespace(dbu=DBU, nets={}, all_nets=[]))
    records = []

    def apply(listing, db_in, db_out, route=True):
        Path(db_out).parent.mkdir(parents=True, exist_ok=True)
        Path(db_out).touch()

    def build(selector, steps, timing=None, extra=None):
        records.append(extra)
        return {"status": "open", "candidates": len(selector.taken), "shapes": 0}

    monkeypatch.setattr(config_module, "load", lambda path: config)
    monkeypatch.setattr(changes, "sha256", lambda path, cached=True: "0" * 64)
    monkeypatch.setattr(changes, "write", lambda *args, **kwargs: None)
    monkeypatch.setattr(changes, "apply", apply)
    monkeypatch.setattr(check, "run", lambda *args, **kwargs: None)
    monkeypatch.setattr(fix, "prepare", lambda *args, **kwargs: design)
    monkeypatch.setattr(fix, "TrackMaps", lambda *args: None)
    monkeypatch.setattr(fix, "Selector", lambda *args: selector)
    monkeypatch.setattr(fix, "checked_selection", lambda *args: None)
    monkeypatch.setattr(fix, "failed_paths", lambda guard: [])
    monkeypatch.setattr(timing, "Guard", lambda *args, **kwargs: guard)
    monkeypatch.setattr(timing, "record_result", lambda listing, odb: None)
    monkeypatch.setattr(reroute, "Router", lambda *args, **kwargs: router)
    monkeypatch.setattr(report, "build", build)
    monkeypatch.setattr(report, "write", lambda folder, record: None)

    out = tmp_path / "out"
    out.mkdir()
    status = fix.main(Namespace(config="block.toml", out=str(out)))
    assert status == 3
    return records[0]


def test_third_failed_route_takes_every_rip(tmp_path, monkeypatch):
    # The third fault lies on r4, which alone would take out candidate 4.
    selector = Selector([1, 2, 3, 4, 10, 11], rip_ids={1, 2, 3, 4})
    router = Router(["r1", "r2", "r4"])
    run_loop(tmp_path, monkeypatch, selector, router, Guard([]))
    assert selector.removals == [({1}, False), ({2}, False), ({3, 4}, False)]
    assert router.calls == 3
    assert {candidate.id for candidate in selector.taken} == {10, 11}


def test_failed_routes_leave_timing_rounds(tmp_path, monkeypatch):
    # Two failed routes come first. Three timing rounds still rework, and the
    # rip-up of candidate 3 goes only in the fourth.
    selector = Selector([1, 2, 3, 10, 11, 12, 13], rip_ids={1, 2, 3})
    guard = Guard([{10}, {11}, {12}, {13}])
    run_loop(tmp_path, monkeypatch, selector, Router(["r1", "r2"]), guard)
    assert selector.removals == [({1}, False), ({2}, False),
                                 ({10}, True), ({11}, True), ({12}, True), ({3, 13}, False)]
    assert guard.checks == 5


def test_timing_rounds_leave_failed_routes(tmp_path, monkeypatch):
    # A route that fails after two timing rounds is the first failure.
    selector = Selector([1, 2, 3, 4, 10, 11], rip_ids={1, 2, 3, 4})
    router = Router([None, None, "r1", "r2"])
    run_loop(tmp_path, monkeypatch, selector, router, Guard([{10}, {11}]))
    assert selector.removals == [({10}, True), ({11}, True), ({1}, False), ({2}, False)]
    assert {candidate.id for candidate in selector.taken} == {3, 4}


def test_report_counts_timing_rounds_alone(tmp_path, monkeypatch):
    selector = Selector([1, 2, 3, 10, 11], rip_ids={1, 2, 3})
    guard = Guard([{10}, {11}])
    extra = run_loop(tmp_path, monkeypatch, selector, Router(["r1", "r2"]), guard)
    assert guard.checks == 3
    assert extra["timing_rounds"] == 3
