import math

import pytest

from pardalote import lef
from pardalote.timing import NetTiming
from test_remedies import (BLOCKED, DENSE, PATTERN, RAIL, Guard, centre, dense_selector, margin_ledger,
                           only_spot, reroute_policy)
from test_limit_band import band_guard, table

# The dense case of the rip-up tests, whose stack at track 52 is blocked by
# s3 and s4 alone. Its ledger leaves both nets 0.2 ns over their endpoint
# floors in every view, so only the limit entries decide.

AMPLE = 0.5


def limits(cap_room=AMPLE, slew_room=AMPLE, cap_floor=0.0, slew_floor=0.0, load=0.0, slew=0.0):
    """A net's limit entry at one corner, by what is left above each floor,
    and its load and slew at the start (pF, ns)."""
    return NetTiming(delay=1.0, transition=1.0, slew_margin=slew_floor + slew_room,
                     cap_margin=cap_floor + cap_room, slew_floor=slew_floor, cap_floor=cap_floor,
                     load=load, slew=slew)


def past_timing(cap_margin=-0.003, slew_margin=-0.05):
    """A net past both limits that follows the timing bar alone."""
    return NetTiming(delay=1.0, transition=1.0, slew_margin=slew_margin, cap_margin=cap_margin,
                     slew_floor=-math.inf, cap_floor=-math.inf)


@pytest.fixture(scope="module")
def tech(tech_lef):
    return lef.read_tech(str(tech_lef))


def ledger_with(nets):
    ledger = margin_ledger()
    ledger.nets = {"slow": {}, "fast": {}, "typ": {}}
    for corner, table in nets.items():
        ledger.nets[corner].update(table)
    return ledger


def limits_selector(tmp_path, tech, nets, case=DENSE, guard=None):
    guard = guard or Guard(ledger=ledger_with(nets))
    selector, _ = dense_selector(tmp_path, tech, guard, policy=reroute_policy(), case=case)
    return selector


def rip_at_blocked(selector):
    return selector._ripped_stack("VDD", BLOCKED, RAIL, "TopMetal1")


# Margin bounds, one corner

@pytest.mark.parametrize("entry, held", [
    pytest.param(limits(cap_room=0.0049), True, id="cap-4.9fF"),
    pytest.param(limits(cap_room=0.0051), False, id="cap-5.1fF"),
    pytest.param(limits(slew_room=0.0199), True, id="slew-19.9ps"),
    pytest.param(limits(slew_room=0.0201), False, id="slew-20.1ps"),
])
def test_bounds(tmp_path, tech, entry, held):
    selector = limits_selector(tmp_path, tech, {"slow": {"s4": entry}})
    assert selector.near_limit("s4") is held
    assert (rip_at_blocked(selector) is None) is held


# The room counts from the floor, not from the limit. A net past its
# capacitance limit by 2 fF under the noise rule, with the full memory
# controller's allowance of 1.25 aF, has only that allowance left. With a
# larger allowance the same net is judged on what lies above its floor.

@pytest.mark.parametrize("entry, held", [
    pytest.param(limits(cap_floor=-0.00200125, cap_room=0.00000125), True, id="cap-noise-only"),
    pytest.param(limits(cap_floor=-0.010, cap_room=0.0049), True, id="cap-4.9fF"),
    pytest.param(limits(cap_floor=-0.010, cap_room=0.0051), False, id="cap-5.1fF"),
    pytest.param(limits(slew_floor=-0.030, slew_room=0.0199), True, id="slew-19.9ps"),
    pytest.param(limits(slew_floor=-0.030, slew_room=0.0201), False, id="slew-20.1ps"),
])
def test_room_above_floor(tmp_path, tech, entry, held):
    selector = limits_selector(tmp_path, tech, {"fast": {"s4": entry}})
    assert selector.near_limit("s4") is held


# Nets past a limit under past_limit = "timing"

def test_past_limit_timing_not_held(tmp_path, tech):
    nets = {corner: {"s4": past_timing()} for corner in ("slow", "fast", "typ")}
    selector = limits_selector(tmp_path, tech, nets)
    assert not selector.near_limit("s4")
    stack = rip_at_blocked(selector)
    assert stack is not None
    assert stack.rip == {"s3", "s4"}


def test_past_one_limit_still_held_to_other(tmp_path, tech):
    free_cap = NetTiming(delay=1.0, transition=1.0, slew_margin=AMPLE, cap_margin=-0.003,
                         slew_floor=0.0, cap_floor=-math.inf)
    selector = limits_selector(tmp_path, tech, {"slow": {"s4": free_cap}})
    assert not selector.near_limit("s4")

    tight_slew = NetTiming(delay=1.0, transition=1.0, slew_margin=0.0199, cap_margin=-0.003,
                           slew_floor=0.0, cap_floor=-math.inf)
    selector = limits_selector(tmp_path / "tight", tech, {"slow": {"s4": tight_slew}})
    assert selector.near_limit("s4")


# Held at one corner alone
# At the other corners the net is either past its limit and free of it, or
# well inside it.

@pytest.mark.parametrize("corner", ["slow", "fast", "typ"])
def test_one_corner_enough(tmp_path, tech, corner):
    nets = {"slow": {"s4": past_timing()}, "fast": {"s4": limits()}, "typ": {"s4": limits()}}
    nets[corner] = {"s4": limits(cap_room=0.003)}
    selector = limits_selector(tmp_path, tech, nets)
    assert selector.near_limit("s4")
    assert rip_at_blocked(selector) is None


# No limit entry

def test_no_entry_not_held(tmp_path, tech):
    nets = {"slow": {"s3": limits()}, "fast": {"s3": limits()}}
    selector = limits_selector(tmp_path, tech, nets)
    assert not selector.near_limit("s4")
    assert rip_at_blocked(selector).rip == {"s3", "s4"}


def test_entry_at_one_corner_only(tmp_path, tech):
    selector = limits_selector(tmp_path, tech, {"typ": {"s4": limits()}})
    assert not selector.near_limit("s4")
    assert rip_at_blocked(selector) is not None


def test_no_ledger(tmp_path, tech):
    selector = limits_selector(tmp_path, tech, {}, guard=Guard())
    assert not selector.near_limit("s4")


# Spellings
# The dump escapes the brackets of a flattened bus bit and the ledger keeps
# the timer's plain name, so s4 is u_core.s\[4\] in the track maps and
# u_core.s[4] in the ledger.

ESCAPED = "u_core.s\\[4\\]"
PLAIN = "u_core.s[4]"


def escaped_case(folder):
    folder.mkdir()
    for name in ("block.tsv", "pg.tsv", "insts.tsv"):
        (folder / name).write_text((DENSE / name).read_text())
    (folder / "shapes.tsv").write_text((DENSE / "shapes.tsv").read_text().replace("\ts4\t", f"\t{ESCAPED}\t"))
    (folder / "nets.txt").write_text((DENSE / "nets.txt").read_text().replace("s4\n", f"{ESCAPED}\n"))
    return folder


@pytest.mark.parametrize("room, held", [(0.0049, True), (0.0051, False)], ids=["cap-4.9fF", "cap-5.1fF"])
def test_spellings(tmp_path, tech, room, held):
    selector = limits_selector(tmp_path, tech, {"slow": {PLAIN: limits(cap_room=room)}})
    assert selector.near_limit(PLAIN) is held
    assert selector.near_limit(ESCAPED) is held


@pytest.mark.parametrize("room, held", [(0.0199, True), (0.0201, False)], ids=["slew-19.9ps", "slew-20.1ps"])
def test_spellings_through_stack(tmp_path, tech, room, held):
    case = escaped_case(tmp_path / "escaped")
    selector = limits_selector(tmp_path / "config", tech, {"fast": {PLAIN: limits(slew_room=room)}}, case=case)
    stack = rip_at_blocked(selector)
    if held:
        assert stack is None
    else:
        assert stack.rip == {"s3", ESCAPED}


# Through the selection step
# The pattern's strap at track 52 needs the stack that s3 and s4 block.

def test_step_skips_held_blocker(tmp_path, tech):
    selector = limits_selector(tmp_path, tech, {"slow": {"s3": limits()}, "typ": {"s4": limits(slew_room=0.015)}})
    spot = only_spot(selector)
    chosen = selector.step(spot)
    assert chosen
    assert not any(candidate.rip for candidate in chosen)
    assert BLOCKED not in {centre(candidate) for candidate in chosen}
    assert spot.ripped_sites == 0
    assert spot.blocked_sites >= 1


def test_step_rips_when_margins_kept(tmp_path, tech):
    nets = {corner: {"s3": limits(cap_room=0.0051, slew_room=0.0201), "s4": limits()}
            for corner in ("slow", "fast", "typ")}
    selector = limits_selector(tmp_path, tech, nets)
    spot = only_spot(selector)
    chosen = selector.step(spot)
    assert {centre(candidate) for candidate in chosen} == PATTERN
    ripping = [candidate for candidate in chosen if candidate.rip]
    assert [centre(candidate) for candidate in ripping] == [BLOCKED]
    assert ripping[0].rip == {"s3", "s4"}
    assert spot.ripped_sites == 1


# Room as a share of the start
# The room must also cover 30% of the net's load and of its slew at the
# start. A 64 fF net needs 19.2 fF and a 250 ps slew needs 75 ps, both above
# the fixed 5 fF and 20 ps. An 8 fF net or a 40 ps slew keeps the fixed room.
# A share of the load never counts against the slew room, nor the other way.

@pytest.mark.parametrize("entry, held", [
    pytest.param(limits(cap_room=0.018, load=0.064), True, id="cap-18fF-of-64fF"),
    pytest.param(limits(cap_room=0.0205, load=0.064), False, id="cap-20.5fF-of-64fF"),
    pytest.param(limits(cap_floor=-0.010, cap_room=0.018, load=0.064), True, id="cap-18fF-of-64fF-past"),
    pytest.param(limits(cap_room=0.0049, load=0.008), True, id="cap-4.9fF-of-8fF"),
    pytest.param(limits(cap_room=0.0051, load=0.008), False, id="cap-5.1fF-of-8fF"),
    pytest.param(limits(slew_room=0.070, slew=0.25), True, id="slew-70ps-of-250ps"),
    pytest.param(limits(slew_room=0.080, slew=0.25), False, id="slew-80ps-of-250ps"),
    pytest.param(limits(slew_floor=-0.030, slew_room=0.070, slew=0.25), True, id="slew-70ps-of-250ps-past"),
    pytest.param(limits(slew_room=0.0199, slew=0.04), True, id="slew-19.9ps-of-40ps"),
    pytest.param(limits(slew_room=0.0201, slew=0.04), False, id="slew-20.1ps-of-40ps"),
    pytest.param(limits(cap_room=0.1, slew_room=0.05, load=0.25, slew=0.125), False, id="shares-apart"),
])
def test_room_share(tmp_path, tech, entry, held):
    selector = limits_selector(tmp_path, tech, {"slow": {"s4": entry}})
    assert selector.near_limit("s4") is held
    assert (rip_at_blocked(selector) is None) is held


# The memory controller's net after the netlist drop
# It had 257 fF at the start and 43 fF of room, under its share of 77.1 fF.

@pytest.mark.parametrize("corner", ["slow", "fast", "typ"])
def test_example_net_held(tmp_path, tech, corner):
    selector = limits_selector(tmp_path, tech, {corner: {"s4": limits(cap_room=0.043, load=0.257)}})
    assert selector.near_limit("s4")
    assert rip_at_blocked(selector) is None


# The share after added load
# s4 starts at 100 fF with 40 fF of room. A strap of 12.5 fF, 14 fF at the
# slow corner, leaves 26 fF, under the 30 fF share though far above 5 fF.

def test_share_after_added_load(tmp_path, tech):
    ledger = ledger_with({"slow": {"s4": limits(cap_room=0.040, load=0.1)}})
    selector = limits_selector(tmp_path, tech, {}, guard=Guard(ledger=ledger))
    assert not selector.near_limit("s4")

    ledger.commit("strap", {"s4": 0.0125})
    assert selector.near_limit("s4")
    assert rip_at_blocked(selector) is None


# Load and slew from the start tables
# The guard fills each net's load and slew into its ledger from the rows that
# the timer sessions write at the start: driver pin, cell, port, load, load
# margin, slew and slew margin. s4 is near its limits at the slow corner
# only.

def start_row(load, load_margin, transition, slew_margin):
    return ("u_drive/X", "sg13g2_buf_4", "X", load, load_margin, transition, slew_margin)


QUIET = start_row(0.02, 0.5, 0.1, 0.5)


def tables(guard, slow):
    return {("func", corner): table({"s4": slow if corner == "slow" else QUIET}) for corner in guard.timed}


def timed_guard(config_folder, monkeypatch, slow):
    guard = band_guard(config_folder, monkeypatch, "")
    guard.start = tables(guard, slow)
    guard.limit_floors = guard._limit_floors()
    return guard


@pytest.mark.parametrize("row, held", [
    pytest.param(start_row(0.257, 0.043, 0.1, 0.5), True, id="cap-43fF-of-257fF"),
    pytest.param(start_row(0.257, 0.080, 0.1, 0.5), False, id="cap-80fF-of-257fF"),
    pytest.param(start_row(0.02, 0.5, 0.25, 0.0625), True, id="slew-62.5ps-of-250ps"),
    pytest.param(start_row(0.02, 0.5, 0.25, 0.0875), False, id="slew-87.5ps-of-250ps"),
])
def test_start_tables_fill_share(tmp_path, tech, config_folder, monkeypatch, row, held):
    guard = timed_guard(config_folder, monkeypatch, row)
    ledger = guard._ledger(guard.start)
    selector = limits_selector(tmp_path / "selector", tech, {}, guard=Guard(ledger=ledger))
    assert selector.near_limit("s4") is held
    assert (rip_at_blocked(selector) is None) is held


# After a retime
# The share stays 30% of the load at the start. s4 starts at 100 fF with
# 62 fF of room and takes 28 fF at the slow corner, which leaves 34 fF
# against a 30 fF share before and after the timer reads the load back.

def test_share_kept_through_retime(tmp_path, tech, config_folder, monkeypatch):
    guard = timed_guard(config_folder, monkeypatch, start_row(0.1, 0.062, 0.1, 0.5))
    guard.ledger = guard._ledger(guard.start)
    guard.sessions, guard.annotated, guard.retimes = [], {}, 0
    selector = limits_selector(tmp_path / "selector", tech, {}, guard=guard)

    guard.ledger.commit("strap", {"s4": 0.025})
    assert not selector.near_limit("s4")

    retimed = tables(guard, start_row(0.128, 0.034, 0.1, 0.5))
    guard._views = lambda sessions, folder: retimed
    guard.retime()
    assert guard.ledger.nets["slow"]["s4"].cap_margin == pytest.approx(0.034)
    assert not selector.near_limit("s4")
