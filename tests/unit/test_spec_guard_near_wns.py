import json
import math

import numpy as np
import pytest

from conftest import assert_refused, built_config, run_pardalote
from pardalote import config as config_module
from pardalote import report, timing
from pardalote.errors import InputError
from test_spec_kept_links import FF, GUARD_DELAY, PS, Slopes

# The ECC datapath's func/slow hold view, typed in from the timing document
# (hold slack in ns). Every endpoint has a hold path of its own, so a load on
# its capture clock ck_NAME is charged to it alone.
#   word0    the view's WNS
#   word17   1.5 ps above the WNS, below every g that the cases reach
#   word224  8.8 ps above the WNS
#   word5    9 ps above the WNS
#   acc3     30 ps above the WNS, outside timing_guard_ns
# Setup passes with plenty to spare and has no tracked paths.

WNS = 0.290262
WORD0 = "stage_word[0]$_DFF_PN0_/D"
WORD17 = "stage_word[17]$_DFF_PN0_/D"
WORD224 = "stage_word[224]$_DFF_PN0_/D"
WORD5 = "stage_word[5]$_DFF_PN0_/D"
ACC3 = "acc[3]$_DFF_PN0_/D"
HOLD = {WORD0: WNS, WORD17: WNS + 1.5 * PS, WORD224: WNS + 8.8 * PS, WORD5: WNS + 9 * PS, ACC3: WNS + 30 * PS}
ENDPOINTS = list(HOLD)
SETUP = {name: 1.0 for name in ENDPOINTS}
ALLOWANCE = 0.17 * PS
VIEW = ("func", "slow", "hold")


def capture(name):
    return "ck_" + name.split("[")[-1].split("]")[0].split("$")[0]


def tables(hold=None, setup=None):
    """Timer tables of func/slow with the given slacks (ns by endpoint) changed."""
    hold = dict(HOLD, **(hold or {}))
    setup = dict(SETUP, **(setup or {}))
    late = np.array([setup[name] for name in ENDPOINTS])
    early = np.array([hold[name] for name in ENDPOINTS])
    driver = ("u1/X", "sg13g2_buf_1", "X", 0.01, math.inf, 0.1, math.inf)
    paths = [("hold", name, hold[name], ["d_" + capture(name)[3:]], [capture(name)]) for name in ENDPOINTS]
    nets = {net: driver for _, _, _, data, clock in paths for net in data + clock}
    return {("func", "slow"): {"endpoints": (ENDPOINTS, late, early), "setup": late, "hold": early,
                               "nets": nets, "paths": paths, "mean": {}, "clock_nets": set()}}


class Timer:
    """What the stubbed sessions report: the start, then whatever a case sets."""

    def __init__(self, found):
        self.found = found

    def views(self, *args, **kwargs):
        return self.found


class Parasitics:
    def __init__(self, path, same=None):
        self.path = path


def make_guard(config_folder, monkeypatch, policy="", start=None):
    """A Guard built by its own constructor on stubbed sessions, with the
    view's WNS allowance of 0.17 ps and any further policy lines."""
    lines = f"timing_guard_ns = 0.010\ntiming_noise_ns = {ALLOWANCE!r}\n{policy}"
    config = config_module.load(config_folder.replace("timing_guard_ns = 0.010\n", lines))
    timer = Timer(start or tables())

    monkeypatch.setattr(timing.Guard, "_check_inputs", lambda self: None)
    monkeypatch.setattr(timing.Guard, "_open", lambda self, odb, spefs, label: [])
    monkeypatch.setattr(timing.Guard, "_views", lambda self, *args, **kwargs: timer.views())
    monkeypatch.setattr(timing.Guard, "_cone", lambda self, changed: (None, None))
    monkeypatch.setattr(timing, "extract", lambda config, odb, folder: ({"slow": folder / "slow.spef"}, 0.0))
    monkeypatch.setattr(timing, "Parasitics", Parasitics)
    monkeypatch.setattr(timing, "run_all", lambda sessions, commands: None)
    monkeypatch.setattr(timing, "read_stages", lambda path: [])
    monkeypatch.setattr(timing, "Drives", lambda paths: Slopes())

    lines = []
    guard = timing.Guard(config, None, config_folder.folder / "work", log=lines.append)
    guard.timer, guard.lines = timer, lines
    return guard


def load(delay):
    """Nominal pF that adds the given delay (ns) at the slow corner."""
    return delay / GUARD_DELAY * FF


def retime(guard, hold=None, commit=None, setup=None):
    """Commit the loads (pF by net) as one candidate, then retime with the
    timer showing the given hold slacks."""
    if commit:
        guard.ledger.commit(f"c{guard.retimes + 1}", commit)
        guard.pending += 1
    guard.timer.found = tables(hold, setup)
    guard.retime()


def erring_retimes(guard, errors):
    """One retime for each error (ns): a candidate that the ledger charges
    0.05 ps at word224, which the timer finds the error further down."""
    slack = float(guard.timer.found[("func", "slow")]["hold"][ENDPOINTS.index(WORD224)])
    for error in errors:
        slack -= 0.05 * PS + error
        retime(guard, {WORD224: slack}, {capture(WORD224): load(0.05 * PS)})


def floor(guard, name, key=VIEW):
    names, _, found = guard.floors[key]
    return float(found[list(names).index(name)])


def entry(guard, check="hold"):
    return guard.summary()["func/slow"]["guard"][check]


def admits(guard, name, delay):
    admitted, _ = guard.ledger.check({capture(name): load(delay)})
    return admitted


# Worked example
# A largest error of 0.6 ps asks for max(2, 1.2) = 2 ps, reached in halving
# steps of 10, 5, 2.5 and 2 ps, with word224's floor at 295.177, 292.677
# and 292.177 ps.

def test_worked_example_floors(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch)
    assert floor(guard, WORD224) == pytest.approx(HOLD[WORD224] - 0.085 * PS, abs=1e-9)
    assert floor(guard, WORD224) == pytest.approx(0.299, abs=0.05 * PS)

    found = []
    for _ in range(3):
        erring_retimes(guard, [0.6 * PS])
        found.append((entry(guard)["guard_ns"], floor(guard, WORD224)))
    assert found == [(pytest.approx(5 * PS, abs=1e-9), pytest.approx(0.295177, abs=1e-9)),
                     (pytest.approx(2.5 * PS, abs=1e-9), pytest.approx(0.292677, abs=1e-9)),
                     (pytest.approx(2 * PS, abs=1e-9), pytest.approx(0.292177, abs=1e-9))]
    assert HOLD[WORD224] - floor(guard, WORD224) == pytest.approx(6.885 * PS, abs=1e-9)
    assert entry(guard)["largest_error_ns"] == pytest.approx(0.6 * PS, abs=1e-9)
    assert entry(guard)["compared"] == 3

    # Near the WNS, and beyond timing_guard_ns
    assert floor(guard, WORD17) == pytest.approx(HOLD[WORD17] - 0.085 * PS, abs=1e-9)
    assert floor(guard, WORD0) == pytest.approx(WNS - 0.085 * PS, abs=1e-9)
    assert floor(guard, ACC3) == pytest.approx(WNS + 10 * PS - 0.085 * PS, abs=1e-9)


def test_worked_example_larger_error(config_folder, monkeypatch):
    # 1.5 ps stops g at 3 ps, and a smaller error later does not undo that
    guard = make_guard(config_folder, monkeypatch)
    erring_retimes(guard, [1.5 * PS, 0.1 * PS, 0.1 * PS])
    assert entry(guard)["guard_ns"] == pytest.approx(3 * PS, abs=1e-9)
    assert entry(guard)["largest_error_ns"] == pytest.approx(1.5 * PS, abs=1e-9)
    assert floor(guard, WORD224) == pytest.approx(0.293177, abs=1e-9)


def test_worked_example_admission(config_folder, monkeypatch):
    # The ledger admits against the lowered floor, not the start slack
    guard = make_guard(config_folder, monkeypatch)
    assert admits(guard, WORD224, 0.08 * PS)
    assert not admits(guard, WORD224, 0.1 * PS)

    erring_retimes(guard, [0.6 * PS] * 3)
    room = HOLD[WORD224] - 3 * 0.65 * PS - 0.292177
    assert admits(guard, WORD224, room - 0.02 * PS)
    assert not admits(guard, WORD224, room + 0.02 * PS)


def test_floors_file_and_log_follow_guard(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch)
    erring_retimes(guard, [0.6 * PS])

    rows = [line.split("\t") for line in (guard.folder / "floors.tsv").read_text().splitlines()
            if not line.startswith("#")]
    written = {(row[0], row[1], row[2], row[3]): float(row[5]) for row in rows}
    assert written[(*VIEW, WORD224)] == pytest.approx(0.295177, abs=2e-6)
    changed = [line for line in guard.lines if "guard near the WNS of func/slow/hold" in line]
    assert len(changed) == 1 and "10.000 -> 5.000 ps" in changed[0]
    assert changed[0].startswith("retime 1:")


# Endpoint 9 ps above the WNS

def test_nine_ps_endpoint_before_measurement(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch)
    assert floor(guard, WORD5) == pytest.approx(HOLD[WORD5] - 0.085 * PS, abs=1e-9)
    assert admits(guard, WORD5, 0.08 * PS)
    assert not admits(guard, WORD5, 0.1 * PS)

    # A retime that compares nothing leaves it there
    retime(guard)
    assert entry(guard)["compared"] == 0
    assert floor(guard, WORD5) == pytest.approx(HOLD[WORD5] - 0.085 * PS, abs=1e-9)
    assert not admits(guard, WORD5, 0.1 * PS)


def test_nine_ps_endpoint_gets_room(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch)
    erring_retimes(guard, [0.6 * PS])
    assert floor(guard, WORD5) == pytest.approx(WNS + 5 * PS - 0.085 * PS, abs=1e-9)
    assert admits(guard, WORD5, 4.0 * PS)
    assert not admits(guard, WORD5, 4.2 * PS)


# Moves under 2 fs
# Neither estimate nor timer moved word224 by more than 2 fs, so nothing is
# compared and g stays at timing_guard_ns.

def test_move_under_two_fs_not_compared(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch)
    retime(guard, {WORD224: HOLD[WORD224] - 0.0015 * PS})
    assert entry(guard)["compared"] == 0
    assert entry(guard)["measured_ns"] is None
    assert entry(guard)["guard_ns"] == pytest.approx(10 * PS)


# Far endpoints
# acc3 lies 30 ps above the WNS, where nothing near the WNS is measured, so
# an error there is not compared.

def test_far_endpoint_not_compared(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch)
    retime(guard, {ACC3: HOLD[ACC3] - 3 * PS})
    assert entry(guard)["compared"] == 0
    assert entry(guard)["guard_ns"] == pytest.approx(10 * PS)


# A failing view
# word0 fails setup at the start by 2 ps and word224 passes 7 ps above it,
# within timing_guard_ns. The timer finds word224 0.6 ps further down at
# each retime, so a passing view would shrink its guard. Setup keeps the
# configured guard and every floor, while hold still shrinks.

def test_failing_view_unchanged(config_folder, monkeypatch):
    setup = dict(SETUP, **{WORD0: -0.002, WORD224: 0.005})
    guard = make_guard(config_folder, monkeypatch, start=tables(setup=setup))
    key = ("func", "slow", "setup")
    before = guard.floors[key][2].copy()
    expected = timing.floors(np.array([setup[name] for name in ENDPOINTS]), 10 * PS, ALLOWANCE / 2)
    np.testing.assert_allclose(before, expected)

    for step in range(1, 4):
        guard.ledger.commit(f"c{step}", {capture(WORD224): load(0.05 * PS)})
        guard.pending += 1
        hold = {WORD224: HOLD[WORD224] - step * 0.65 * PS}
        retime(guard, hold, setup={WORD0: -0.002, WORD224: 0.005 - step * 0.6 * PS})

    found = entry(guard, "setup")
    assert found["passing"] is False
    assert found["guard_ns"] == pytest.approx(10 * PS)
    assert found["lowered_floors"] == 0 and found["changes"] == []
    np.testing.assert_array_equal(guard.floors[key][2], before)
    assert entry(guard)["guard_ns"] == pytest.approx(2 * PS, abs=1e-9)


# Never below the minimum, never more than half at once

def test_never_below_minimum(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch)
    erring_retimes(guard, [0.01 * PS] * 6)
    assert [change["guard_ns"] for change in entry(guard)["changes"]] == \
        pytest.approx([5 * PS, 2.5 * PS, 2 * PS], abs=1e-9)
    assert entry(guard)["guard_ns"] == pytest.approx(2 * PS, abs=1e-9)
    assert floor(guard, WORD224) == pytest.approx(WNS + 2 * PS - 0.085 * PS, abs=1e-9)


def test_configured_minimum_used(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch, "timing_guard_min_ns = 0.003\n")
    erring_retimes(guard, [0.01 * PS] * 4)
    assert entry(guard)["minimum_ns"] == pytest.approx(3 * PS)
    assert [change["guard_ns"] for change in entry(guard)["changes"]] == \
        pytest.approx([5 * PS, 3 * PS], abs=1e-9)


def test_first_step_at_most_half(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch)
    erring_retimes(guard, [0.01 * PS])
    assert entry(guard)["measured_ns"] == pytest.approx(2 * PS, abs=1e-9)
    assert entry(guard)["guard_ns"] == pytest.approx(5 * PS, abs=1e-9)
    assert floor(guard, WORD224) == pytest.approx(0.295177, abs=1e-9)


# Floors never rise
# g reaches 2.5 ps on small errors and a candidate is admitted against
# word224's lowered floor. A later error of 3 ps asks for 6 ps, but g, the
# floors and the admitted candidate all stay.

def test_floor_never_rises_after_admission(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch)
    erring_retimes(guard, [0.6 * PS] * 2)
    low = floor(guard, WORD224)
    assert low == pytest.approx(0.292677, abs=1e-9)

    slack = HOLD[WORD224] - 2 * 0.65 * PS
    spend = slack - low - 0.5 * PS
    assert admits(guard, WORD224, spend)
    retime(guard, {WORD224: slack - 0.05 * PS - 3 * PS}, {capture(WORD224): load(0.05 * PS)})

    assert entry(guard)["largest_error_ns"] == pytest.approx(3 * PS, abs=1e-9)
    assert entry(guard)["measured_ns"] == pytest.approx(6 * PS, abs=1e-9)
    assert entry(guard)["guard_ns"] == pytest.approx(2.5 * PS, abs=1e-9)
    assert floor(guard, WORD224) == pytest.approx(low, abs=1e-12)
    assert any("stays 2.500 ps" in line for line in guard.lines)


def test_check_error_does_not_raise_floor(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch)
    erring_retimes(guard, [0.6 * PS])
    before = guard.floors[VIEW][2].copy()

    guard.rounds = 1
    result = tables({WORD224: HOLD[WORD224] - 0.65 * PS - 4 * PS})
    guard._compare_check(result)
    assert entry(guard)["guard_ns"] == pytest.approx(5 * PS, abs=1e-9)
    assert np.all(guard.floors[VIEW][2] <= before)
    np.testing.assert_array_equal(guard.floors[VIEW][2], before)


# The check of a written result
# The ledger holds word224 at its start less 0.05 ps, and extraction finds
# it 0.65 ps down, so the check measures 0.6 ps.

def test_check_compares_ledger_with_extraction(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch)
    guard.ledger.commit("c1", {capture(WORD224): load(0.05 * PS)})
    guard.rounds = 1
    guard._compare_check(tables({WORD224: HOLD[WORD224] - 0.65 * PS}))

    found = entry(guard)
    assert found["compared"] == 1
    assert found["largest_error_ns"] == pytest.approx(0.6 * PS, abs=1e-9)
    assert found["guard_ns"] == pytest.approx(5 * PS, abs=1e-9)
    assert found["changes"][0]["guard_ns"] == pytest.approx(5 * PS, abs=1e-9)
    assert "check 1" in found["changes"][0].values()

    # The ledger in force admits against the lowered floor at once
    assert floor(guard, WORD224) == pytest.approx(0.295177, abs=1e-9)
    assert admits(guard, WORD224, 3.5 * PS)


# Report entry

KEYS = {"passing", "configured_ns", "minimum_ns", "measured_ns", "guard_ns", "largest_error_ns", "compared",
        "near_endpoints", "lowered_floors", "changes"}


def test_report_entry_keys(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch)
    before = entry(guard)
    assert set(before) == KEYS
    assert before["measured_ns"] is None and before["largest_error_ns"] is None
    assert before["guard_ns"] == pytest.approx(10 * PS) and before["configured_ns"] == pytest.approx(10 * PS)
    assert before["minimum_ns"] == pytest.approx(2 * PS)
    assert before["passing"] is True
    assert before["near_endpoints"] == 4
    assert before["compared"] == 0 and before["lowered_floors"] == 0 and before["changes"] == []
    assert set(guard.summary()["func/slow"]["guard"]) == {"setup", "hold"}

    erring_retimes(guard, [0.6 * PS] * 2)
    after = entry(guard)
    assert set(after) == KEYS
    assert after["measured_ns"] == pytest.approx(2 * PS, abs=1e-9)
    assert after["guard_ns"] == pytest.approx(2.5 * PS, abs=1e-9)
    assert after["largest_error_ns"] == pytest.approx(0.6 * PS, abs=1e-9)
    assert after["compared"] == 2
    assert after["lowered_floors"] == 2
    assert len(after["changes"]) == 2
    for change, (where, value, compared) in zip(after["changes"], [("retime 1", 5 * PS, 1),
                                                                  ("retime 2", 2.5 * PS, 2)]):
        assert {"guard_ns", "largest_error_ns", "compared"} <= set(change) and len(change) == 4
        assert where in change.values()
        assert change["guard_ns"] == pytest.approx(value, abs=1e-9)
        assert change["largest_error_ns"] == pytest.approx(0.6 * PS, abs=1e-9)
        assert change["compared"] == compared


def test_text_report_in_picoseconds(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch)
    erring_retimes(guard, [0.6 * PS])
    record = report.error_record({}, "stopped")
    record["timing"] = guard.summary()
    lines = report.text(record).splitlines()

    title = lines.index("Guard near each view's WNS (ps)")
    assert title > next(i for i, line in enumerate(lines) if line.startswith("Timing"))
    row = next(line for line in lines[title:] if line.split()[:1] == ["func/slow/hold"])
    assert row.split()[1:6] == ["yes", "10.000", "2.000", "5.000", "0.600"]


# Configuration

@pytest.mark.parametrize("lines", ["timing_guard_min_ns = 0.011", "timing_guard_min_ns = -0.001",
                                   'timing_guard_min_ns = "0.002"', "timing_guard_min_ns = false"],
                         ids=["above-guard", "negative", "string", "boolean"])
def test_bad_minimum_refused(config_folder, lines):
    path = config_folder.replace("timing_guard_ns = 0.010\n", f"timing_guard_ns = 0.010\n{lines}\n")
    with pytest.raises(InputError, match="timing_guard_min_ns"):
        config_module.load(path)


def test_minimum_above_guard_refused_by_check(config_folder):
    path = config_folder.replace("timing_guard_ns = 0.010\n", "timing_guard_ns = 0.003\ntiming_guard_min_ns = 0.004\n")
    assert_refused(run_pardalote("check", path), path, "timing_guard_min_ns")


@pytest.mark.parametrize("lines, expected", [("", 0.002), ("timing_guard_min_ns = 0", 0.0),
                                             ("timing_guard_min_ns = 0.010", 0.010)],
                         ids=["default", "zero", "equal-to-guard"])
def test_minimum_read(config_folder, lines, expected):
    path = config_folder.replace("timing_guard_ns = 0.010\n", f"timing_guard_ns = 0.010\n{lines}\n")
    assert config_module.load(path).policy.timing_guard_min_ns == pytest.approx(expected)


def test_minimum_defaults_to_smaller_guard(config_folder):
    path = config_folder.replace("timing_guard_ns = 0.010\n", "timing_guard_ns = 0.001\n")
    assert config_module.load(path).policy.timing_guard_min_ns == pytest.approx(0.001)


# The reduced block's pass
# Every floor that the pass wrote must follow from its start slack, the
# view's start WNS and the guard that the report gives for the view.

def written_floors(out):
    views = {}
    for line in (out / "work" / "timing" / "floors.tsv").read_text().splitlines():
        if line.startswith("#"):
            continue
        mode, corner, check, name, start, low = line.split("\t")
        views.setdefault(f"{mode}/{corner}", {}).setdefault(check, []).append((name, float(start), float(low)))
    return views


@pytest.mark.needs_build
def test_reduced_block_floors_follow_guard(fixed_block):
    _, out, result = fixed_block
    assert result.returncode in (0, 3), result.stderr
    policy = config_module.load(built_config("memctl_small")).policy
    spend = policy.timing_noise_ns / 2
    configured = policy.timing_guard_ns
    timing_record = json.loads((out / "report.json").read_text())["timing"]
    views = written_floors(out)
    assert set(views) == set(timing_record)

    for view, checks in views.items():
        for check, rows in checks.items():
            found = timing_record[view]["guard"][check]
            start = np.array([row[1] for row in rows])
            low = np.array([row[2] for row in rows])
            wns = float(start.min())
            assert found["passing"] == (wns >= 0), (view, check)
            assert found["configured_ns"] == pytest.approx(configured)
            assert found["minimum_ns"] == pytest.approx(policy.timing_guard_min_ns)

            # How g moved
            guard = found["guard_ns"]
            assert found["minimum_ns"] - 1e-9 <= guard <= configured + 1e-9, (view, check)
            steps = [configured] + [change["guard_ns"] for change in found["changes"]]
            for before, after in zip(steps, steps[1:]):
                assert before / 2 - 1e-9 <= after < before, (view, check, steps)
            assert steps[-1] == pytest.approx(guard, abs=1e-9)
            if found["passing"] and found["compared"]:
                assert found["measured_ns"] == pytest.approx(
                    max(found["minimum_ns"], 2 * found["largest_error_ns"]), abs=1e-9)
            else:
                assert guard == pytest.approx(configured), (view, check)

            # The floors that g gives
            base = np.maximum(np.minimum(start, configured + max(0.0, wns)) - spend, 0.0)
            near = start <= wns + configured + 1e-6
            expected = base.copy()
            if found["passing"]:
                expected[near] = np.maximum(np.minimum(start[near], wns + guard) - spend, 0.0)
            expected[start < 0] = -np.inf
            np.testing.assert_allclose(low, expected, atol=2e-6, err_msg=f"{view}/{check}")
            assert found["near_endpoints"] == int(np.count_nonzero(near & (start >= 0)))
            assert found["lowered_floors"] == int(np.count_nonzero(low < base - 2e-6))
