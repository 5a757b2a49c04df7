from types import SimpleNamespace

import pytest

from pardalote import room, timing

from test_beside_blame import routing_of
from test_room import SPEF, Planner, plan_guard, start_table, timed_view, upright
from test_room import setup_path as plan_setup_path
from test_spec_room_groups import CORNERS, FF, MODES, PS, Stand, Timed, stepped, views

AF = 1e-6     # pF

# Worst pin of each net past a limit on the netlist drop's start, at the
# slow corner of both modes (timing guard, section "Headroom step"), as the
# guard's rows give them: driver, cell, pin, load, load margin, slew, slew
# margin (pF and ns).

LIMIT_ROWS = {
    "net19122": ("hold19123/X", "sg13g2_dlygate4sd3_1", "X", 20 * FF, 40 * FF, 0.637393, 0.5952 - 0.637393),
    "_16359_": ("_50135_/Y", "sg13g2_nand2_1", "Y", 40 * FF, 20 * FF, 2.621830, 2.5074 - 2.621830),
    "g_wdata[0].u_sram.wdata[8]": ("u_host.chunk[8]$_DFFE_PN0P_/Q", "sg13g2_dfrbpq_1", "Q", 306.273 * FF,
                                   -6.273 * FF, 0.3, 0.2),
    "net15461": ("place15462/X", "sg13g2_buf_8", "X", 302.321 * FF, -2.321 * FF, 0.2, 0.3),
}


def with_margin(row, cap=None, slew=None):
    """The row with its load or slew margin set, load and slew moved alike."""
    driver, cell, pin, load, cap_margin, value, slew_margin = row
    if cap is not None:
        load, cap_margin = load + cap_margin - cap, cap
    if slew is not None:
        value, slew_margin = value + slew_margin - slew, slew
    return (driver, cell, pin, load, cap_margin, value, slew_margin)


def slow_rows(rows):
    return {(mode, "slow"): dict(rows) for mode in MODES}


# Nets past a limit join the plan
# The planner's tiles are those of test_room: (0, 0) and (2, 0) planned.
# The three protected nets are those of its ranking case, charged 40, 35
# and 30 ps, and lie in tile (0, 0). The four nets past a limit run in tile
# (4, 0), which is not planned, so only their limits can choose them.

RANKED = {"nX": 20, "nY": 40, "nZ": 60}
LIMITED = {"net19122": 410, "_16359_": 420, "g_wdata[0].u_sram.wdata[8]": 430, "net15461": 440}
PLAN_WIRES = [upright(net, x) for net, x in (RANKED | LIMITED).items()]


def limit_guard(rows=None, dont_touch=(), clock=()):
    slacks = {"e1/D": 0.5, "e2/D": 0.5, "e3/D": 0.5}
    links = {"e1/D": ["nX"], "e2/D": ["nX", "nZ"], "e3/D": ["nY"]}
    view = timed_view("func", "slow", "setup", slacks, {name: 0.495 for name in slacks}, links)
    paths = [plan_setup_path("e1/D", "nX"), plan_setup_path("e2/D", "nX", "nZ"), plan_setup_path("e3/D", "nY")]
    start = {(mode, corner): start_table(paths if (mode, corner) == ("func", "slow") else [])
             for mode in MODES for corner in CORNERS}
    for key, table in slow_rows(LIMIT_ROWS if rows is None else rows).items():
        start[key]["nets"].update(table)
    delays = {"nX": 10.0, "nY": 35.0, "nZ": 20.0} | {net: 10.0 for net in LIMITED}
    guard = plan_guard(PLAN_WIRES, [view], delays, start, dont_touch=dont_touch)
    guard.clock_nets |= set(clock)
    return guard


def limit_plan(guard=None, wires=PLAN_WIRES, most=200):
    lines = []
    found = room.plan(Planner(), guard or limit_guard(), routing_of(*wires), set(), most, lines.append)
    return found, lines


def test_limit_nets_chosen_wherever_they_run():
    found, _ = limit_plan()
    assert set(LIMITED) <= set(found.chosen)
    assert set(found.limits) == set(LIMITED)


def test_limit_nets_first_by_share_then_charge():
    found, _ = limit_plan()
    assert found.chosen == ["net19122", "_16359_", "g_wdata[0].u_sram.wdata[8]", "net15461", "nX", "nY", "nZ"]


def test_limit_words_name_the_kind_and_view():
    found, lines = limit_plan()
    assert "slew" in found.limits["net19122"] and "/slow" in found.limits["net19122"]
    assert "capacitance" in found.limits["net15461"]
    for net in LIMITED:
        assert any(net in line and "chosen" in line for line in lines), f"the log does not name {net}"


@pytest.mark.parametrize("barred", ["clock", "dont_touch"])
def test_clock_or_dont_touch_limit_net_never_joins(barred):
    guard = limit_guard(**{barred: ("_16359_",)})
    found, _ = limit_plan(guard)
    assert "_16359_" not in found.chosen
    assert "_16359_" not in found.limits
    assert "_16359_" in found.left


def test_limit_net_without_routing_left_out():
    found, _ = limit_plan(wires=[wire for wire in PLAN_WIRES if wire[0] != "net15461"])
    assert "net15461" not in found.chosen
    assert "routing" in found.left["net15461"]


# hA of test_room's hold case starts past its capacitance limit here. Its
# SPEF gives it 1 fF of coupling at 10 ns/pF, so a reroute may speed it up
# by 8.8 ps at the fast corner, more than the 5 ps that h/D has above its
# floor and less than 12 ps.

@pytest.mark.parametrize("room_ps, chosen", [(5.0, False), (12.0, True)])
def test_limit_net_weighed_against_hold(room_ps, chosen):
    wires = [upright("hA", 430)]
    start = {("func", "slow"): start_table([]),
             ("func", "fast"): start_table([("hold", "h/D", 0.0, ["clk_root", "hA"], ["clk_root"])])}
    start[("func", "slow")]["nets"]["hA"] = LIMIT_ROWS["net15461"]
    view = timed_view("func", "slow", "setup", {"e/D": 0.5}, {"e/D": 0.495}, {"e/D": ["clk_a"]})
    floors = {("func", "fast", "hold"): (["h/D"], [0.060], [0.060 - room_ps * PS])}
    guard = plan_guard(wires, [view], {"hA": 10.0}, start, floors, spef=SPEF)
    found, _ = limit_plan(guard, wires)
    assert ("hA" in found.chosen) == chosen
    if not chosen:
        assert "h/D" in found.left["hA"]


# Keeping a net past a limit
# L starts 6.273 fF past its 300 fF limit at the slow corner of both modes,
# like the SRAM data net of the netlist drop, and 20 fF inside it at the
# fast corner. p1 and p2 are ordinary protected nets that gain.

L_START = LIMIT_ROWS["g_wdata[0].u_sram.wdata[8]"]
L_FAST = with_margin(L_START, cap=20 * FF)
CASE_COLUMNS = {"p1": 20.0, "p2": 40.0, "L": 60.0}


def l_rows(func_slow=-6.273, bypass_slow=-6.273, fast=20.0):
    return {("func", "slow"): {"L": with_margin(L_START, cap=func_slow * FF)},
            ("bypass", "slow"): {"L": with_margin(L_START, cap=bypass_slow * FF)},
            ("func", "fast"): {"L": with_margin(L_FAST, cap=fast * FF)},
            ("bypass", "fast"): {"L": with_margin(L_FAST, cap=fast * FF)}}


def limit_case(tmp_path, after, both=False, second=None, **guard_options):
    protected = ["p1", "p2"] + (["L"] if both else [])
    plan = room.Plan(nets={net: {("func", "slow", f"p_{net}/D")} for net in protected},
                     charge={("func", "slow", f"p_{net}/D"): 10 * PS for net in protected},
                     limits={"L": "its capacitance is 6.273 fF past its limit in func/slow at the start"},
                     past={"L": 0.0209}, chosen=["L", "p1", "p2"])
    measured = [after] + ([second] if second is not None else [views(protected, gained=["p1", "p2"],
                                                                      nets=l_rows(), rows=["L"])])
    guard = Timed(views(protected, nets=l_rows(), rows=["L"]), measured, **guard_options)
    router = Stand(tmp_path / "routes", CASE_COLUMNS)
    outcome, _, lines = stepped(tmp_path, plan, guard, router, 26)
    return outcome, guard, lines


def test_limit_net_kept_when_every_corner_gained(tmp_path):
    after = views(["p1", "p2"], gained=["p1", "p2"], nets=l_rows(-2.0, -2.5, 20.5), rows=["L"])
    outcome, _, _ = limit_case(tmp_path, after)
    assert outcome.kept == ["L", "p1", "p2"]
    assert outcome.removed == {}


def test_limit_net_kept_with_inside_margin_unchanged(tmp_path):
    after = views(["p1", "p2"], gained=["p1", "p2"], nets=l_rows(-2.0, -2.5, 20.0), rows=["L"])
    outcome, _, _ = limit_case(tmp_path, after)
    assert outcome.kept == ["L", "p1", "p2"]


def test_limit_net_taken_out_when_fast_corner_lost(tmp_path):
    # Still 19.5 fF inside its limit at the fast corner, but it lost 0.5 fF there
    after = views(["p1", "p2"], gained=["p1", "p2"], nets=l_rows(-2.0, -2.5, 19.5), rows=["L"])
    outcome, _, _ = limit_case(tmp_path, after)
    assert set(outcome.removed) == {"L"}
    assert outcome.causes["L"].kind == "lost_margin"
    assert outcome.kept == ["p1", "p2"]


def test_limit_net_taken_out_when_one_mode_did_not_gain(tmp_path):
    after = views(["p1", "p2"], gained=["p1", "p2"], nets=l_rows(-2.0, -6.273, 20.0), rows=["L"])
    outcome, _, _ = limit_case(tmp_path, after)
    assert set(outcome.removed) == {"L"}
    assert outcome.causes["L"].kind == "no_gain"


def test_limit_net_taken_out_when_it_went_further_past(tmp_path):
    after = views(["p1", "p2"], gained=["p1", "p2"], nets=l_rows(-2.0, -7.0, 20.0), rows=["L"])
    outcome, _, _ = limit_case(tmp_path, after)
    assert set(outcome.removed) == {"L"}
    assert outcome.kept == ["p1", "p2"]


@pytest.mark.parametrize("endpoint, margins, kept", [
    ("gained", (-2.0, -2.5, 20.0), True),
    ("gained", (-6.273, -6.273, 20.0), False),
    ("lost", (-2.0, -2.5, 20.0), False),
    ("unchanged", (-2.0, -2.5, 20.0), False)])
def test_protected_limit_net_passes_both_tests(tmp_path, endpoint, margins, kept):
    gained = ["p1", "p2"] + (["L"] if endpoint == "gained" else [])
    lost = ["L"] if endpoint == "lost" else []
    after = views(["p1", "p2", "L"], gained=gained, lost=lost, nets=l_rows(*margins))
    second = views(["p1", "p2", "L"], gained=["p1", "p2"], nets=l_rows())
    outcome, _, _ = limit_case(tmp_path, after, both=True, second=second)
    assert ("L" in outcome.kept) == kept
    assert outcome.kept[-2:] == ["p1", "p2"]


# The bound stays the start's
# The route gained L 4.273 fF of room. Later metal may take all of it and
# the unedited round's 5.4 aF as well, and no more.

MOVE = 5.4 * AF


def later(margin):
    tables = views(["p1", "p2"], nets=l_rows(), rows=["L"])
    tables[("func", "slow")]["nets"]["L"] = with_margin(L_START, cap=margin)
    return tables


def test_kept_limit_net_bound_stays_start_plus_move(tmp_path, monkeypatch):
    after = views(["p1", "p2"], gained=["p1", "p2"], nets=l_rows(-2.0, -2.0, 20.0), rows=["L"])
    outcome, guard, _ = limit_case(tmp_path, after, past_limit="timing", cap_move=MOVE)
    assert "L" in outcome.kept
    guard.cap_band, guard.slew_band = 2 * FF, 10 * PS
    monkeypatch.setattr(guard, "_ledger", lambda tables: None)
    outcome.measured.spef = {"slow": SPEF, "fast": SPEF}
    guard.adopt(outcome.measured)

    assert guard._past_nets(later(-6.273 * FF - MOVE)) == []
    assert guard._past_nets(later(-6.273 * FF - MOVE - 5 * AF)) == [(("func", "slow"), "L", "capacitance")]
    guard.config = SimpleNamespace(corners=list(CORNERS))
    assert guard._limit_floors()["slow"]["L"][0] == pytest.approx(-6.273 * FF - MOVE, abs=1e-12)


# A neighbour pushed past its limit (attempt 5 on the netlist drop)
# The route of 24 nets pushed _16359_ further past its slew limit in
# bypass/slow, from 2.621830 to 2.641 ns, against no slew move. net15011's
# new wire runs 0.3 um beside it for 50 um. r01 runs 1.8 um beside it for
# 60 um, but on a wire that the start already has. The other 22 nets run
# far off. Only net15011 goes, and the second route keeps the other 23.

OTHERS = [f"r{number:02d}" for number in range(1, 24)]
PUSHED = ["net15011"] + OTHERS
ATTEMPT5 = {net: 100.0 + 20.0 * number for number, net in enumerate(PUSHED)} | {"_16359_": 800.0}
SLEW_START = LIMIT_ROWS["_16359_"]
SLEW_PUSHED = with_margin(SLEW_START, slew=2.5074 - 2.641)


def neighbour_rows(pushed):
    rows = {(mode, corner): {"_16359_": SLEW_START} for mode in MODES for corner in CORNERS}
    if pushed:
        rows[("bypass", "slow")]["_16359_"] = SLEW_PUSHED
    return rows


def attempt5(tmp_path, moves, fixed=None):
    plan = room.Plan(nets={net: {("func", "slow", f"p_{net}/D")} for net in PUSHED},
                     charge={("func", "slow", f"p_{net}/D"): 10 * PS for net in PUSHED}, chosen=list(PUSHED))
    start = views(PUSHED, nets=neighbour_rows(False), rows=["_16359_"])
    first = views(PUSHED, gained=PUSHED, nets=neighbour_rows(True), rows=["_16359_"])
    second = views(PUSHED, gained=PUSHED, nets=neighbour_rows(False), rows=["_16359_"])
    guard = Timed(start, [first, second], past_limit="timing")
    guard.slew_band = 10 * PS
    router = Stand(tmp_path / "routes", ATTEMPT5, moves=moves, fixed=fixed)
    outcome, _, lines = stepped(tmp_path, plan, guard, router, 26)
    return outcome, router, lines


BESIDE = [("Metal2", (800.5, 0, 800.7, 50))]
OLD_BESIDE = {"r01": [("Metal2", (802.0, -5, 802.2, 55))]}


def test_attempt5_neighbour_takes_out_only_the_pusher(tmp_path):
    outcome, router, lines = attempt5(tmp_path, {"net15011": BESIDE}, OLD_BESIDE)
    assert set(outcome.removed) == {"net15011"}
    cause = outcome.causes["net15011"]
    assert cause.kind == "neighbour_limit" and cause.neighbour == "_16359_"
    for word in ("_16359_", "slew", "bypass/slow"):
        assert word in cause.text
    assert any(line.startswith("room 1: net15011 taken out, since") for line in lines)
    assert sorted(outcome.kept) == sorted(OTHERS)
    assert router.calls[-1].nets == sorted(OTHERS)


def test_attempt5_tie_takes_out_every_net_beside(tmp_path):
    # r05's new wire mirrors net15011's on the other side of _16359_, so no
    # single net can be named.
    moves = {"net15011": BESIDE, "r05": [("Metal2", (799.5, 0, 799.7, 50))]}
    outcome, _, lines = attempt5(tmp_path, moves)
    assert set(outcome.removed) == {"net15011", "r05"}
    assert {outcome.causes[net].kind for net in outcome.removed} == {"neighbour_limit"}
    assert any("no single" in line for line in lines)


def test_attempt5_no_new_wire_near_blames_every_net_beside(tmp_path):
    # Nothing new comes within 2.52 um, so r01's old wire beside it is all
    # that is left to blame.
    outcome, _, lines = attempt5(tmp_path, {}, OLD_BESIDE)
    assert set(outcome.removed) == {"r01"}
    assert any("no single" in line for line in lines)


def test_rerouted_net_past_its_own_limit_blames_itself(tmp_path):
    # r03 goes past its capacitance limit in bypass/slow, with net15011's new
    # wire beside it. r03 blames itself, and net15011 stays.
    plan = room.Plan(nets={net: {("func", "slow", f"p_{net}/D")} for net in PUSHED},
                     charge={("func", "slow", f"p_{net}/D"): 10 * PS for net in PUSHED}, chosen=list(PUSHED))
    past = neighbour_rows(False)
    past[("bypass", "slow")]["r03"] = with_margin(LIMIT_ROWS["net15461"], cap=-0.1 * FF)
    r03 = ATTEMPT5["r03"]
    guard = Timed(views(PUSHED, nets=neighbour_rows(False), rows=["_16359_"]),
                  [views(PUSHED, gained=PUSHED, nets=past, rows=["_16359_"]),
                   views(PUSHED, gained=PUSHED, nets=neighbour_rows(False), rows=["_16359_"])])
    router = Stand(tmp_path / "routes", ATTEMPT5, moves={"net15011": [("Metal2", (r03 + 1.5, 0, r03 + 1.7, 50))]})
    outcome, _, _ = stepped(tmp_path, plan, guard, router, 26)
    assert set(outcome.removed) == {"r03"}
    assert outcome.causes["r03"].kind == "own_limit"
