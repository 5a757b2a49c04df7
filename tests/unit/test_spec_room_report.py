from types import SimpleNamespace

import pytest

from pardalote import fix, report, room

from test_spec_room_groups import CORNERS, FF, INSIDE, MODES, PS, Stand, Timed, markers, stepped, views
from test_spec_room_limits import LIMIT_ROWS, with_margin

# One pass of the headroom step, in groups of two
# L and B start past their capacitance limit at the slow corner, and B is
# protected as well. r1 to r3 are protected. In the first round r2's
# marker takes it out of the second group, r1 is routed again, and r3's new
# wire pushes its neighbour m past its limit in func/fast. The second round
# routes L, B and r1 and keeps them.

CHOSEN = ["L", "B", "r1", "r2", "r3"]
PROTECTED = ["B", "r1", "r2", "r3"]
COLUMNS = {"L": 20.0, "B": 40.0, "r1": 60.0, "r2": 80.0, "r3": 100.0, "m": 200.0}
PAST = LIMIT_ROWS["g_wdata[0].u_sram.wdata[8]"]
WORDS = {"L": "its capacitance is 6.273 fF past its limit in func/slow at the start (2.09% of the limit)",
         "B": "its capacitance is 6.273 fF past its limit in bypass/slow at the start (2.09% of the limit)"}


def rows(past_ff, m_ff):
    found = {(mode, corner): {} for mode in MODES for corner in CORNERS}
    for mode in MODES:
        found[(mode, "slow")] = {net: with_margin(PAST, cap=past_ff * FF) for net in ("L", "B")}
    found[("func", "fast")]["m"] = with_margin(INSIDE, cap=m_ff * FF)
    return found


@pytest.fixture
def counted(tmp_path):
    plan = room.Plan(nets={net: {("func", "slow", f"p_{net}/D")} for net in PROTECTED},
                     charge={("func", "slow", f"p_{net}/D"): 10 * PS for net in PROTECTED},
                     limits=dict(WORDS), past={"L": 0.0209, "B": 0.0209}, chosen=list(CHOSEN))
    start = views(PROTECTED, nets=rows(-6.273, 0.05), rows=["L", "m"])
    first = views(PROTECTED, gained=PROTECTED, nets=rows(-2.0, -0.1), rows=["L", "m"])
    second = views(PROTECTED, gained=PROTECTED, nets=rows(-2.0, 0.05), rows=["L", "m"])
    guard = Timed(start, [first, second])
    router = Stand(tmp_path / "routes", COLUMNS, moves={"r3": [("Metal2", (200.5, 0, 200.7, 50))]},
                   faults={2: markers("r2")})
    outcome, _, _ = stepped(tmp_path, plan, guard, router, 2)
    policy = SimpleNamespace(room_group_nets=2, room_route_iterations=24)
    return plan, outcome, fix.room_counts(plan, outcome, policy), router


def test_the_case_runs_as_planned(counted):
    _, outcome, _, router = counted
    assert [call.nets for call in router.calls] == [["B", "L"], ["r1", "r2"], ["r1"], ["r3"], ["B", "L"], ["r1"]]
    assert outcome.kept == ["L", "B", "r1"]


def test_counts_of_chosen_nets(counted):
    _, _, counts, _ = counted
    assert counts["chosen_nets"] == 5
    assert counts["chosen_protected"] == 4
    assert counts["chosen_limit"] == 2
    assert counts["limit_nets"] == WORDS


def test_counts_of_routes(counted):
    _, _, counts, _ = counted
    assert counts["routed_nets"] == 4
    assert counts["routes"] == 6
    assert counts["kept_routes"] == 2
    assert counts["group_nets"] == 2
    assert counts["route_iterations"] == 24


def test_counts_kept_and_taken_out(counted):
    _, _, counts, _ = counted
    assert counts["kept_nets"] == 3
    assert counts["taken_out_nets"] == 2
    assert set(counts["taken_out"]) == {"r2", "r3"}
    assert counts["taken_out"]["r2"]["cause"] == "marker"
    assert counts["taken_out"]["r3"]["cause"] == "neighbour_limit"
    assert counts["taken_out"]["r3"]["neighbour"] == "m"
    assert "neighbour" not in counts["taken_out"]["r2"]
    assert all(row["reason"] for row in counts["taken_out"].values())


CAUSES = {"unfinished_group", "marker", "lost_slack", "no_gain", "lost_margin", "own_limit", "neighbour_limit",
          "unchanged", "rounds_spent"}


def test_every_cause_from_the_list(counted):
    _, outcome, _, _ = counted
    assert {cause.kind for cause in outcome.causes.values()} <= CAUSES


def test_limit_margin_in_rerouted_row(counted):
    _, outcome, _, _ = counted
    margins = outcome.nets["L"]["limit_margin"]
    slow = [value for key, value in margins.items() if "func/slow" in key and "capacitance" in key]
    assert slow == [[pytest.approx(-6.273), pytest.approx(-2.0)]]
    assert "limit_margin" not in outcome.nets["r1"]


def test_text_report_counts_and_causes(counted):
    plan, outcome, counts, _ = counted
    section = {"protected_endpoints": len(plan.charge), "protected_nets": len(plan.nets), "planned_tiles": 0,
               "clock_priced_tiles": 0, "priced_shapes": 0, "left_out": {}, "rounds": outcome.rounds,
               "removed": dict(outcome.removed), "rerouted": outcome.nets, **counts}
    record = {"status": "open", "target": {}, "hotspots": [], "current": [], "timing": {}, "room": section,
              "steps": {"room": 1.0}}
    text = report.text(record)
    for figure in ("5 nets chosen", "4 protected", "2 past a limit", "3 kept", "2 taken out"):
        assert figure in text, f"{figure!r} is not in the report"
    for net, words in WORDS.items():
        assert any(net in line and words in line for line in text.splitlines())
    for net, cause in (("r2", "marker"), ("r3", "neighbour_limit")):
        assert any(line.split()[:2] == [net, cause] for line in text.splitlines()), f"no row of {net} with {cause}"
