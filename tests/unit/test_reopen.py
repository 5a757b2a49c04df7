import pytest

from pardalote import lef
from pardalote.select import REOPEN_LIMIT, _signature
from pardalote.shapes import Candidate, Wire
from test_selection import D6_FEEDS, DUMPS, AdmittingGuard, d6_candidate, selector_on, via2

# Hot spots left for timing
# On d6 the one hot spot VDD-1 (m1 at 10.54 mV, target 4.74 mV) is offered
# only S2 (id 1), which takes it to 5.44 mV. A stub (a 45 um TopMetal2 strap
# off the ring at y = 900 um that carries no current) is taken by hand
# before the selection, as if another hot spot had chosen it. The guard
# refuses S2 on endpoint e1 while a stub is committed, so VDD-1 is left for
# timing. Removing the stub lifts the refusal, and the next selection must
# reopen VDD-1, ask again and take S2.

REFUSAL = ("endpoint e1 in func/slow/setup would reach -0.0010 ns, below its floor 0.0000 ns, "
           "through nets n1")


@pytest.fixture(scope="module")
def tech(tech_lef):
    return lef.read_tech(str(tech_lef))


class BlockedGuard(AdmittingGuard):
    """Refuses S2 while a stub is committed, while held is set (a figure
    that only a retime changes), or when no pass is left. passes is None
    for no limit, or the number of admissions of S2 still to give."""

    def __init__(self, stubs=()):
        super().__init__()
        self.stubs = set(stubs)
        self.live = set()
        self.held = False
        self.passes = None
        self.retimes = 0
        self.asked = []

    def admit(self, candidate):
        if candidate.id != 1:
            return True, None
        self.asked.append(candidate.id)
        if self.live & self.stubs or self.held or self.passes == 0:
            return False, REFUSAL
        if self.passes is not None:
            self.passes -= 1
        return True, None

    def commit(self, candidate):
        super().commit(candidate)
        self.live.add(candidate.id)

    def remove(self, candidate):
        super().remove(candidate)
        self.live.discard(candidate.id)


def stub(number, y=900000):
    return Candidate(50 + number, "VDD", "strap", "TopMetal2",
                     [Wire("VDD", "TopMetal2", 5000, y - 1100, 50000, y + 1100), via2(11100, y)])


def take_by_hand(selector, candidate):
    candidate.hotspot = "elsewhere"
    selector.tracks.claim(candidate)
    selector.guard.commit(candidate)
    selector.taken.append(candidate)


def d6_selector(tmp_path, tech, guard):
    selector, tracks, _ = selector_on(tmp_path, tech, DUMPS / "d6", D6_FEEDS, {"m1": 1e-3},
                                      "target_share = 0.45", offers=[d6_candidate()])
    selector.guard = guard
    return selector, tracks


def left_for_timing(tmp_path, tech, stubs=1):
    guard = BlockedGuard(stubs={50 + number for number in range(stubs)})
    selector, tracks = d6_selector(tmp_path, tech, guard)
    for number in range(stubs):
        take_by_hand(selector, stub(number, 900000 - 20000 * number))
    selector.run(5)
    spot = selector.hotspots[0]
    assert spot.status == "left" and spot.left_for == "timing", spot.reason
    assert spot.reason == f"1 candidate refused for timing, the first because {REFUSAL}"
    return selector, tracks, guard, spot


def test_removal_reopens(tmp_path, tech):
    selector, _, guard, spot = left_for_timing(tmp_path, tech)
    assert guard.asked == [1]

    selector.remove({50}, rework=False)
    selector.run(5)
    assert spot.reopened == 1
    assert [candidate.id for candidate in selector.taken] == [1]
    assert spot.worst == pytest.approx(5.437e-3, rel=5e-3)
    # Asked again at the reopening and once more in the batch
    assert guard.asked == [1, 1, 1]
    # The lifted refusal no longer stands, so what is left is the feed
    assert spot.status == "left"
    assert spot.refused == [] and spot.refusals == [] and spot.feed_refused == 0
    assert spot.reason.startswith("drop in the feed beyond what added straps can lower"), spot.reason


def test_change_that_keeps_refusal(tmp_path, tech):
    # Two stubs each hold the refusal, so removing one changes the ledger
    # but lifts nothing: the guard is asked, the hot spot stays left and
    # S2 stays barred.
    selector, _, guard, spot = left_for_timing(tmp_path, tech, stubs=2)
    reason = spot.reason
    selector.remove({50}, rework=False)
    selector.run(5)
    assert guard.asked == [1, 1]
    assert spot.status == "left" and spot.reopened == 0 and spot.reason == reason
    assert selector.taken[0].id == 51 and len(selector.taken) == 1
    assert _signature(d6_candidate()) in selector.banned


def test_commit_asks_nothing(tmp_path, tech):
    # A commit only adds load, so it cannot lift a refusal and nobody is asked.
    selector, _, guard, spot = left_for_timing(tmp_path, tech)
    guard.stubs = set()
    take_by_hand(selector, stub(5, 800000))
    selector.run(5)
    assert guard.asked == [1]
    assert spot.status == "left" and spot.reopened == 0


def test_retime_reopens(tmp_path, tech):
    # With no stub, the guard holds S2 back on figures that only a retime
    # changes; the retime reopens VDD-1.
    guard = BlockedGuard()
    guard.held = True
    selector, _ = d6_selector(tmp_path, tech, guard)
    selector.run(5)
    spot = selector.hotspots[0]
    assert spot.left_for == "timing"

    guard.held = False
    selector.run(5)
    assert spot.reopened == 0 and guard.asked == [1]

    guard.retimes += 1
    selector.run(5)
    assert spot.reopened == 1
    assert [candidate.id for candidate in selector.taken] == [1]


def test_reopenings_capped(tmp_path, tech):
    # The guard admits S2 exactly once after each removal, at the reopening,
    # and refuses it again in the batch, so VDD-1 is left for timing each
    # time. After REOPEN_LIMIT reopenings a further removal asks nothing.
    selector, _, guard, spot = left_for_timing(tmp_path, tech, stubs=REOPEN_LIMIT + 1)
    guard.stubs = set()
    for number in range(REOPEN_LIMIT + 1):
        guard.passes = 1
        selector.remove({50 + number}, rework=False)
        selector.run(5)
        assert spot.status == "left" and spot.left_for == "timing"
        assert spot.reopened == min(number + 1, REOPEN_LIMIT)
    assert selector.taken == []
    assert guard.passes == 1
    assert guard.asked == [1] + [1, 1] * REOPEN_LIMIT


def test_change_before_leaving_does_not_count(tmp_path, tech):
    # Changes are counted by the batch that made them. A removal in the
    # batch that left the hot spot, or earlier, came before the refusal.
    selector, _, guard, spot = left_for_timing(tmp_path, tech)
    guard.stubs = set()
    removed = [candidate for candidate in selector.taken if candidate.id == 50]
    selector._reopen(spot.left_at, removed, True)
    assert spot.status == "left" and spot.reopened == 0 and guard.asked == [1]
    selector._reopen(spot.left_at + 1, removed, True)
    assert spot.status == "open" and spot.reopened == 1 and spot.lifted


# Hot spots left for room
# On the strap network (a 10.1 mm Metal1 rail fed at its left end, and u1
# at the far right end) the tracks offer nothing, so VDD-1 is left for
# room. Its tile (132, 0) took the dense pattern, so its reach is that tile's
# region grown by 10 um: x = 9931.4 to 10102.6 um. A candidate taken by hand
# and removed there reopens it, one far to the left does not.

STRAP_FEEDS = [("Metal1", 0, 50500)]


def rail_piece(number, x):
    return Candidate(70 + number, "VDD", "strap", "Metal1", [Wire("VDD", "Metal1", x, 50000, x + 5000, 51000)])


def left_for_room(tmp_path, tech):
    selector, tracks, guard = selector_on(tmp_path, tech, DUMPS / "strap", STRAP_FEEDS, {"u1": 10e-6},
                                          "target_share = 0.70")
    selector.run(5)
    spot = selector.hotspots[0]
    assert spot.reason == "no free stretch within reach on the permitted layers (TopMetal1, TopMetal2)"
    assert spot.left_for == "room"
    assert selector._reach(spot) == (9931400, -47800, 10102600, 123400)
    return selector, spot


@pytest.mark.parametrize("x, reopened", [(9990000, 1), (9927000, 1), (9920000, 0), (5000000, 0)])
def test_release_in_reach_reopens(tmp_path, tech, x, reopened):
    selector, spot = left_for_room(tmp_path, tech)
    take_by_hand(selector, rail_piece(0, x))
    selector.run(5)
    assert spot.reopened == 0
    selector.remove({70}, rework=False)
    selector.run(5)
    assert spot.reopened == reopened
    assert spot.status == "left" and spot.left_for == "room"


def test_room_reopenings_capped(tmp_path, tech):
    selector, spot = left_for_room(tmp_path, tech)
    for number in range(REOPEN_LIMIT + 1):
        take_by_hand(selector, rail_piece(number, 9990000))
    selector.run(5)
    for number in range(REOPEN_LIMIT + 1):
        selector.remove({70 + number}, rework=False)
        selector.run(5)
        assert spot.reopened == min(number + 1, REOPEN_LIMIT)
    assert spot.status == "left"


def test_other_reasons_stay_left(tmp_path, tech):
    # A hot spot left with the feed reason is not reopened by a removal
    selector, _, _ = selector_on(tmp_path, tech, DUMPS / "d6", D6_FEEDS, {"m1": 1e-3}, "target_share = 0.45")
    take_by_hand(selector, stub(0))
    selector.run(5)
    spot = selector.hotspots[0]
    assert spot.reason.startswith("drop in the feed beyond what added straps can lower")
    assert spot.left_for == ""
    selector.remove({50}, rework=False)
    selector.run(5)
    assert spot.reopened == 0 and spot.status == "left"
