import re
import time

import pytest

from conftest import CASES, ConfigFolder
from pardalote import config as config_module
from pardalote import dump as dump_module
from pardalote import grid as grid_module
from pardalote import hotspots, lef, report
from pardalote import solve as solve_module
from pardalote.analyze import Design
from pardalote.select import Selector
from pardalote.shapes import Candidate, Via, Wire

# The two-net case
# One macro m1 draws 1 mA from each net. VDD comes from a TopMetal1 ring
# column at x = 11.1 um (fed at y = 500 um) through a TopMetal2 stripe at
# y = 500 um and a TopMetal1 stripe at x = 901.1 um, 10.54 mV in all. VSS
# comes from its own column at x = 21.1 um (fed at y = 430 um) through a
# stripe at y = 430 um and a short TopMetal1 stripe at x = 881.1 um,
# 10.17 mV. With target_share 0.45 each net has one hot spot, VDD-1 and
# VSS-1, and VDD-1 is worked first.
#
# Each is offered one copy of its stripe 6 um higher, with a TopVia2 at
# either end (VDD id 1, VSS id 2). A copy roughly halves the drop but
# leaves it over target, and with nothing more to offer the hot spot is
# then left with the feed reason. The guards below refuse VSS's copy on a
# net's capacitance margin when the test needs VSS-1 left for timing.

CASE = CASES / "dumps" / "spec_reopen"
FEEDS = {"VDD": [("TopMetal1", 11100, 500000)], "VSS": [("TopMetal1", 21100, 430000)]}
CURRENTS = {"m1": 1e-3}
REFUSAL = "net n7 would be left below its capacitance margin in func/slow"
TIMING_REASON = re.compile(r"\d+ candidates? refused for timing")
FEED_REASON = "drop in the feed beyond what added straps can lower"


@pytest.fixture(scope="module")
def tech(tech_lef):
    return lef.read_tech(str(tech_lef))


def via2(net, x, y):
    return Via(net, "TopVia2", "TopMetal1", "TopMetal2", x, y, 900, 900, 1, 1, 0, 0, (500, 500), (500, 500))


def vdd_copy(number=1, y=506000):
    return Candidate(number, "VDD", "strap", "TopMetal2",
                     [Wire("VDD", "TopMetal2", 5000, y - 1100, 995000, y + 1100),
                      via2("VDD", 11100, y), via2("VDD", 901100, y)])


def vss_copy(number=2, y=436000):
    return Candidate(number, "VSS", "strap", "TopMetal2",
                     [Wire("VSS", "TopMetal2", 15000, y - 1100, 995000, y + 1100),
                      via2("VSS", 21100, y), via2("VSS", 881100, y)])


def stub(number, y):
    """A short VDD strap off the ring column that carries no current."""
    return Candidate(number, "VDD", "strap", "TopMetal2",
                     [Wire("VDD", "TopMetal2", 5000, y - 1100, 16000, y + 1100), via2("VDD", 11100, y)])


class Offers:
    """Track maps that offer a fixed list of candidates and claim anything."""

    def __init__(self, offers):
        self.offers = list(offers)
        self.claimed = set()

    def straps(self, net, layer, region):
        return [candidate for candidate in self.offers if candidate.net == net and candidate.id not in self.claimed]

    def stacks(self, net, x, y, top):
        return None

    def claim(self, candidate):
        self.claimed.add(candidate.id)
        return True

    def release(self, candidate):
        self.claimed.discard(candidate.id)

    def check(self, candidates):
        return []


class Guard:
    """A timing guard whose answers the test sets. refuse(guard, candidate)
    gives a refusal or None, and at_batch(guard, number) runs at the start
    of every batch, where the pass would retime when a retime is due."""

    clock_nets = frozenset()

    def __init__(self, refuse=lambda guard, candidate: None, at_batch=None):
        self.refuse = refuse
        self.at_batch = at_batch
        self.live = set()
        self.asked = []
        self.retimes = 0
        self.batches = 0

    def admit(self, candidate):
        self.asked.append(candidate.id)
        reason = self.refuse(self, candidate)
        return reason is None, reason

    def commit(self, candidate):
        self.live.add(candidate.id)

    def remove(self, candidate):
        self.live.discard(candidate.id)

    def retime_if_due(self):
        self.batches += 1
        if self.at_batch is not None:
            self.at_batch(self, self.batches)


def selection(tmp_path, tech, guard, offers, folder=CASE, feeds=FEEDS, currents=CURRENTS,
              target="target_share = 0.45"):
    config_folder = ConfigFolder(tmp_path, "square.pads")
    config_folder.replace("target_share = 0.70", target)
    config = config_module.load(config_folder.path)
    dump = dump_module.read(str(folder))
    grids = {net: grid_module.build(tech, dump, net, points, currents) for net, points in feeds.items()}
    solutions = {net: solve_module.solve(grid) for net, grid in grids.items()}
    targets = hotspots.Targets(config, dump, grids, solutions)
    design = Design(config, tmp_path, tech, dump, hotspots.make_frame(dump, tech), feeds, currents,
                    grids, solutions, targets)
    return Selector(design, Offers(offers), guard, log=lambda *args: None)


def spot_of(selector, name):
    return next(spot for spot in selector.hotspots if spot.id == name)


def take_elsewhere(selector, candidate):
    """A candidate that another step of the pass took between two selections."""
    candidate.hotspot = "elsewhere"
    selector.tracks.claim(candidate)
    selector.guard.commit(candidate)
    selector.taken.append(candidate)


def refuse_vss_once(guard, candidate):
    # Refused the first time only: what changes the answer afterwards is
    # nothing that the selection can see
    if candidate.id == 2 and guard.asked.count(2) == 1:
        return REFUSAL
    return None


def left_for_timing(tmp_path, tech, guard, offers=None):
    selector = selection(tmp_path, tech, guard, offers if offers is not None else [vdd_copy(), vss_copy()])
    selector.run(10)
    spot = spot_of(selector, "VSS-1")
    assert spot.status == "left" and TIMING_REASON.match(spot.reason), spot.reason
    assert spot.reopened == 0
    return selector, spot


def test_case_has_both_hot_spots(tmp_path, tech):
    selector = selection(tmp_path, tech, Guard(), [])
    assert [spot.id for spot in selector.hotspots] == ["VDD-1", "VSS-1"]
    assert selector.design.solutions["VDD"].inst_drop["m1"] == pytest.approx(10.54e-3, rel=5e-3)
    assert selector.design.solutions["VSS"].inst_drop["m1"] == pytest.approx(10.17e-3, rel=5e-3)


# Left for timing

def test_removal_reopens(tmp_path, tech):
    # VSS's copy is refused while VDD's is committed. Removing VDD's copy
    # after the selection lifts the refusal, so VSS-1 is reopened and takes
    # its copy. VDD-1, now left for the removal, stays left.
    guard = Guard(lambda guard, candidate: REFUSAL if candidate.id == 2 and 1 in guard.live else None)
    selector, spot = left_for_timing(tmp_path, tech, guard)
    vdd = spot_of(selector, "VDD-1")
    assert [candidate.id for candidate in selector.taken] == [1]

    selector.remove({1}, rework=False)
    vdd_reason = vdd.reason
    selector.run(10)
    assert spot.reopened == 1
    assert [candidate.id for candidate in selector.taken] == [2]
    assert spot.worst < 0.6 * 10.17e-3
    # The refusal no longer stands, so the later leave has a fresh reason
    assert spot.status == "left" and REFUSAL not in spot.reason and "refused for timing" not in spot.reason
    assert vdd.status == "left" and vdd.reopened == 0 and vdd.reason == vdd_reason

    records = {record["id"]: record for record in report.hotspot_records(selector)}
    assert records["VSS-1"]["reopened"] == 1
    assert records["VDD-1"]["reopened"] == 0


def test_commit_between_selections_does_not_reopen(tmp_path, tech):
    blocked = {"on": True}
    guard = Guard(lambda guard, candidate: REFUSAL if candidate.id == 2 and blocked["on"] else None)
    selector, spot = left_for_timing(tmp_path, tech, guard)
    asked = list(guard.asked)

    blocked["on"] = False
    take_elsewhere(selector, stub(50, 900000))
    selector.run(10)
    assert spot.status == "left" and spot.reopened == 0
    assert guard.asked == asked

    # The same guard after a retime
    guard.retimes += 1
    selector.run(10)
    assert spot.reopened == 1
    assert 2 in [candidate.id for candidate in selector.taken]


def test_candidate_taken_again_is_no_release(tmp_path, tech):
    # A stub removed and taken again before the next look is taken at both
    # looks, so nothing was released.
    guard = Guard(lambda guard, candidate: REFUSAL if candidate.id == 2 and 50 not in guard.live else None)
    selector, spot = left_for_timing(tmp_path, tech, guard)
    piece = stub(50, 900000)
    take_elsewhere(selector, piece)
    selector.run(10)
    asked = list(guard.asked)

    selector.remove({50}, rework=False)
    take_elsewhere(selector, piece)
    selector.run(10)
    assert spot.reopened == 0 and guard.asked == asked


def test_commit_within_selection_does_not_reopen(tmp_path, tech):
    # VDD-1 has a second copy (id 3) that it takes after VSS-1 was left. The
    # guard would admit VSS's copy once 3 is committed, but a commit never
    # lifts a refusal, so nobody asks.
    guard = Guard(lambda guard, candidate: REFUSAL if candidate.id == 2 and 3 not in guard.live else None)
    selector, spot = left_for_timing(tmp_path, tech, guard, [vdd_copy(), vss_copy(), vdd_copy(3, 512000)])
    assert 3 in [candidate.id for candidate in selector.taken]
    assert guard.asked.count(2) == 1
    assert spot.reopened == 0


def test_retime_between_selections_reopens(tmp_path, tech):
    guard = Guard(refuse_vss_once)
    selector, spot = left_for_timing(tmp_path, tech, guard)
    selector.run(10)
    assert spot.reopened == 0 and guard.asked.count(2) == 1

    guard.retimes += 1
    selector.run(10)
    assert spot.reopened == 1
    assert 2 in [candidate.id for candidate in selector.taken]


def test_retime_in_leaving_batch_does_not_count(tmp_path, tech):
    # VSS-1 is worked in batch 2. A retime at the start of that batch came
    # before its refusal, so it does not reopen it.
    def retime(guard, number):
        if number == 2:
            guard.retimes += 1

    guard = Guard(refuse_vss_once, retime)
    selector, spot = left_for_timing(tmp_path, tech, guard)
    assert spot.left_at == 2
    selector.run(10)
    assert spot.reopened == 0 and spot.status == "left"
    assert guard.asked.count(2) == 1


def test_retime_in_later_batch_reopens(tmp_path, tech):
    # A retime at the start of batch 3, which VDD-1 works, reopens VSS-1 in
    # the same selection.
    def retime(guard, number):
        if number == 3:
            guard.retimes += 1

    guard = Guard(refuse_vss_once, retime)
    selector = selection(tmp_path, tech, guard, [vdd_copy(), vss_copy()])
    selector.run(10)
    spot = spot_of(selector, "VSS-1")
    assert spot.reopened == 1
    assert [candidate.id for candidate in selector.taken] == [1, 2]


def test_reopened_at_most_twice(tmp_path, tech):
    # Each removal of a stub lets the guard admit VSS's copy exactly once:
    # at the reopening, so the batch that follows is refused again and
    # VSS-1 is left for timing once more. The third removal asks nothing.
    grants = {"left": 0}

    def refuse(guard, candidate):
        if candidate.id != 2:
            return None
        if grants["left"]:
            grants["left"] -= 1
            return None
        return REFUSAL

    guard = Guard(refuse)
    selector, spot = left_for_timing(tmp_path, tech, guard)
    for number in range(3):
        take_elsewhere(selector, stub(50 + number, 900000 - 20000 * number))
    selector.run(10)
    assert spot.reopened == 0

    for number, expected in enumerate((1, 2, 2)):
        grants["left"] = 1
        asked = guard.asked.count(2)
        selector.remove({50 + number}, rework=False)
        selector.run(10)
        assert spot.reopened == expected
        assert spot.status == "left" and TIMING_REASON.match(spot.reason), spot.reason
    assert grants["left"] == 1 and guard.asked.count(2) == asked
    assert 2 not in [candidate.id for candidate in selector.taken]


def test_not_reopened_without_batches_or_after_hard_stop(tmp_path, tech):
    guard = Guard(refuse_vss_once)
    selector, spot = left_for_timing(tmp_path, tech, guard)

    guard.retimes += 1
    selector.run(0)
    assert spot.reopened == 0 and spot.status == "left"

    guard.retimes += 1
    selector.run(10, hard_stop=time.monotonic() - 1.0)
    assert spot.reopened == 0 and spot.status == "left"
    assert guard.asked.count(2) == 1


def test_other_reasons_stay_left(tmp_path, tech):
    # VDD-1 is left with the feed reason after its copy, VSS-1 for timing.
    # A release and a retime reopen VSS-1 alone.
    guard = Guard(refuse_vss_once)
    selector, spot = left_for_timing(tmp_path, tech, guard)
    vdd = spot_of(selector, "VDD-1")
    assert vdd.status == "left" and vdd.reason.startswith(FEED_REASON), vdd.reason
    reason = vdd.reason

    take_elsewhere(selector, stub(50, 900000))
    selector.run(10)
    selector.remove({50}, rework=False)
    guard.retimes += 1
    selector.run(10)
    assert spot.reopened == 1
    assert vdd.reopened == 0 and vdd.status == "left" and vdd.reason == reason


def test_left_after_removal_stays_left(tmp_path, tech):
    # A hot spot whose candidates the timing check removed is left with that
    # reason, which no later change lifts.
    guard = Guard()
    selector = selection(tmp_path, tech, guard, [vdd_copy(), vss_copy()])
    selector.run(10)
    vdd = spot_of(selector, "VDD-1")
    selector.remove({1}, rework=False)
    reason = vdd.reason
    assert vdd.status == "left"

    take_elsewhere(selector, stub(50, 900000))
    selector.run(10)
    selector.remove({50}, rework=False)
    guard.retimes += 1
    selector.run(10)
    assert vdd.reopened == 0 and vdd.status == "left" and vdd.reason == reason


def test_rework_after_own_removal_is_no_reopening(tmp_path, tech):
    selector = selection(tmp_path, tech, Guard(), [vdd_copy(), vss_copy()])
    selector.run(10)
    vdd = spot_of(selector, "VDD-1")
    selector.remove({1}, rework=True)
    assert vdd.status == "open"
    selector.run(10)
    assert vdd.reopened == 0


def test_only_first_refusals_kept(tmp_path, tech):
    # VSS-1 is offered 30 copies, 0.6 um apart, and all are refused. The
    # first 24 refusals are kept. A retime after which only the other six
    # would pass reopens nothing and asks only about the kept ones; one after
    # which the 24th would pass reopens it.
    offers = [vss_copy(100 + number, 436000 + 600 * number) for number in range(30)]
    state = {"admit": set()}

    def refuse(guard, candidate):
        return None if candidate.id in state["admit"] else REFUSAL

    guard = Guard(refuse)
    selector, spot = left_for_timing(tmp_path, tech, guard, offers)
    order = list(dict.fromkeys(number for number in guard.asked if number >= 100))
    assert len(order) == 30, order
    kept, dropped = order[:24], order[24:]

    state["admit"] = set(dropped)
    asked = len(guard.asked)
    guard.retimes += 1
    selector.run(10)
    assert spot.reopened == 0 and spot.status == "left"
    assert set(guard.asked[asked:]) <= set(kept)

    state["admit"] = {kept[-1]}
    guard.retimes += 1
    selector.run(10)
    assert spot.reopened == 1
    assert kept[-1] in [candidate.id for candidate in selector.taken]


# Left for room
# The strap case is a 10.1 mm Metal1 rail fed at its left end, with u1 at
# the far right end. Nothing is offered, so VDD-1 is left for room. Its
# tile (132, 0) worked the dense pattern, so its reach runs from x = 9931.4
# to 10102.6 um.

STRAP_CASE = CASES / "dumps" / "strap"
STRAP_FEEDS = {"VDD": [("Metal1", 0, 50500)]}
ROOM_REASON = "no free stretch within reach"


def rail_piece(number, x):
    return Candidate(number, "VDD", "strap", "Metal1", [Wire("VDD", "Metal1", x, 50000, x + 5000, 51000)])


def left_for_room(tmp_path, tech):
    selector = selection(tmp_path, tech, Guard(), [], folder=STRAP_CASE, feeds=STRAP_FEEDS,
                         currents={"u1": 10e-6}, target="target_share = 0.70")
    selector.run(10)
    spot = selector.hotspots[0]
    assert spot.status == "left" and spot.reason.startswith(ROOM_REASON), spot.reason
    return selector, spot


@pytest.mark.parametrize("x_um, reopened", [(9927, 1), (10000, 1), (10102, 1), (9920, 0), (10103, 0),
                                            (5000, 0)])
def test_release_within_reach_reopens(tmp_path, tech, x_um, reopened):
    selector, spot = left_for_room(tmp_path, tech)
    take_elsewhere(selector, rail_piece(70, x_um * 1000))
    selector.run(10)
    assert spot.reopened == 0, "a commit reopened a hot spot left for room"

    selector.remove({70}, rework=False)
    selector.run(10)
    assert spot.reopened == reopened


def test_release_of_via_pad_within_reach_reopens(tmp_path, tech):
    selector, spot = left_for_room(tmp_path, tech)
    via = Via("VDD", "Via1", "Metal1", "Metal2", 10050000, 50500, 190, 190, 1, 2, 220, 0, (50, 50), (50, 50))
    take_elsewhere(selector, Candidate(71, "VDD", "stack", "Metal2", [via]))
    selector.run(10)
    selector.remove({71}, rework=False)
    selector.run(10)
    assert spot.reopened == 1


def test_room_reopenings_capped(tmp_path, tech):
    selector, spot = left_for_room(tmp_path, tech)
    for number in range(3):
        take_elsewhere(selector, rail_piece(80 + number, 9990000 - 10000 * number))
    selector.run(10)
    for number, expected in enumerate((1, 2, 2)):
        selector.remove({80 + number}, rework=False)
        selector.run(10)
        assert spot.reopened == expected
        assert spot.status == "left" and spot.reason.startswith(ROOM_REASON)
