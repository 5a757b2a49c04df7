import math

import numpy as np
import pytest

from pardalote import timing
from test_spec_kept_links import kept_guard

PS = 1e-3     # ns

# Four endpoints of func/slow, each with its own setup and hold slack at the
# start, so a ceiling taken from the wrong endpoint or check shows up. The
# hold endpoint is the one that the ECC datapath's retime lifted by 0.87 ps.

WORD = "stage_word[66]$_DFF_PN0_/D"
ENDPOINTS = ["acc[3]/D", WORD, "r51/D", "r52/D"]
START = {"setup": [0.120, 0.300, 0.150, 0.200],
         "hold": [0.060, 0.0125, 0.040, 0.050]}


def tables(setup=None, hold=None, drop=()):
    """Timer tables of func/slow: the start's slacks with the given ones
    changed (ns by endpoint), listed in reverse order, without the dropped
    endpoints."""
    slack = {}
    for check, changed in (("setup", setup or {}), ("hold", hold or {})):
        slack[check] = dict(zip(ENDPOINTS, START[check]))
        slack[check].update(changed)
    names = [name for name in reversed(ENDPOINTS) if name not in drop]
    late = np.array([slack["setup"][name] for name in names])
    early = np.array([slack["hold"][name] for name in names])
    driver = ("u1/X", "sg13g2_buf_1", "X", 0.01, math.inf, 0.1, math.inf)
    paths = [("setup", name, slack["setup"][name], ["d1"], ["ck"]) for name in names] + \
            [("hold", name, slack["hold"][name], ["d1"], ["ck"]) for name in names]
    return {("func", "slow"): {"endpoints": (names, late, early), "setup": late, "hold": early,
                               "nets": {net: driver for net in ("d1", "ck")}, "paths": paths, "mean": {}}}


def start_guard(folder):
    guard = kept_guard(folder)
    setup, hold = np.array(START["setup"]), np.array(START["hold"])
    guard.floors = {("func", "slow", "setup"): (ENDPOINTS, setup, setup - 10 * PS),
                    ("func", "slow", "hold"): (ENDPOINTS, hold, hold - 10 * PS)}
    guard.start = {key: dict(table, endpoints=(ENDPOINTS, setup, hold), setup=setup, hold=hold)
                   for key, table in tables().items()}

    # Drop the kept ledger and net sizes, which belong to other endpoints
    guard.__dict__.pop("start_sizes", None)
    guard.ledger = None
    guard.ledger = guard._ledger(guard.start)
    guard.tables = guard.start
    return guard


def retime(guard, monkeypatch, found):
    """A retime whose full read of every view gives the found tables."""
    monkeypatch.setattr(guard, "_cone", lambda changed: (None, None), raising=False)
    monkeypatch.setattr(guard, "_views", lambda sessions, folder: found, raising=False)
    guard.retime()
    return guard.ledger


def adopt_room(guard, folder, measured):
    spef = folder / "slow.spef"
    # Only read for its sections, since no retime here adds load
    spef.write_text("*SPEF \"IEEE 1481-1998\"\n*DESIGN \"ceiling\"\n*C_UNIT 1 PF\n\n"
                    "*D_NET d1 0.001\n*CONN\n*I u1:X O\n*CAP\n1 u1:X 0.001\n*END\n")
    guard.adopt(timing.Measured(folder / "room.odb", "0" * 64, {"slow": spef}, [], measured, 0.0))
    return guard.ledger


def slack(ledger, check, endpoint):
    view = next(view for view in ledger.views if view.name == f"func/slow/{check}")
    return float(view.slack[view.index[endpoint]])


# Retime on the start

def test_gain_over_start_held_at_start(tmp_path, monkeypatch):
    guard = start_guard(tmp_path)
    ledger = retime(guard, monkeypatch, tables(setup={"acc[3]/D": 0.1235}, hold={WORD: 0.0125 + 0.87 * PS}))
    assert slack(ledger, "setup", "acc[3]/D") == pytest.approx(0.120, abs=1e-12)
    assert slack(ledger, "hold", WORD) == pytest.approx(0.0125, abs=1e-12)
    for check in ("setup", "hold"):
        for name, value in zip(ENDPOINTS, START[check]):
            assert slack(ledger, check, name) == pytest.approx(value, abs=1e-12), (check, name)


def test_loss_below_start_shown(tmp_path, monkeypatch):
    guard = start_guard(tmp_path)
    ledger = retime(guard, monkeypatch, tables(setup={"r51/D": 0.1475}, hold={WORD: 0.0125 - 0.25 * PS}))
    assert slack(ledger, "setup", "r51/D") == pytest.approx(0.1475, abs=1e-12)
    assert slack(ledger, "hold", WORD) == pytest.approx(0.01225, abs=1e-12)


def test_gain_and_loss_in_one_retime(tmp_path, monkeypatch):
    # Each endpoint is held to its own measured slack
    guard = start_guard(tmp_path)
    ledger = retime(guard, monkeypatch, tables(setup={"acc[3]/D": 0.125, "r51/D": 0.145},
                                               hold={WORD: 0.0134, "r52/D": 0.049}))
    assert slack(ledger, "setup", "acc[3]/D") == pytest.approx(0.120, abs=1e-12)
    assert slack(ledger, "setup", "r51/D") == pytest.approx(0.145, abs=1e-12)
    assert slack(ledger, "hold", WORD) == pytest.approx(0.0125, abs=1e-12)
    assert slack(ledger, "hold", "r52/D") == pytest.approx(0.049, abs=1e-12)


def test_gain_held_over_several_retimes(tmp_path, monkeypatch):
    guard = start_guard(tmp_path)
    for rise in (1 * PS, 2 * PS, 3 * PS):
        ledger = retime(guard, monkeypatch, tables(setup={"acc[3]/D": 0.120 + rise}, hold={WORD: 0.0125 + rise}))
        assert slack(ledger, "setup", "acc[3]/D") == pytest.approx(0.120, abs=1e-12)
        assert slack(ledger, "hold", WORD) == pytest.approx(0.0125, abs=1e-12)
    assert guard.retimes == 3


# Retime on the room route
# The room route gained 10 ps of setup on acc[3]/D and 1 ps of hold on the
# word endpoint, and lost 5 ps of setup on r51/D.

ROOM = {"setup": {"acc[3]/D": 0.130, "r51/D": 0.145}, "hold": {WORD: 0.0135}}


def room_guard(folder):
    guard = start_guard(folder)
    adopt_room(guard, folder, tables(**ROOM))
    return guard


def test_room_gain_shown_after_adopt(tmp_path):
    guard = room_guard(tmp_path)
    assert slack(guard.ledger, "setup", "acc[3]/D") == pytest.approx(0.130, abs=1e-12)
    assert slack(guard.ledger, "hold", WORD) == pytest.approx(0.0135, abs=1e-12)
    assert slack(guard.ledger, "setup", "r51/D") == pytest.approx(0.145, abs=1e-12)


def test_room_ledger_on_base_tables_shows_gain(tmp_path):
    # A ledger built again on the base's own tables gives the same slacks
    guard = room_guard(tmp_path)
    ledger = guard._ledger(guard.base)
    assert slack(ledger, "setup", "acc[3]/D") == pytest.approx(0.130, abs=1e-12)
    assert slack(ledger, "hold", WORD) == pytest.approx(0.0135, abs=1e-12)


def test_rise_after_room_held_at_room_slack(tmp_path, monkeypatch):
    guard = room_guard(tmp_path)
    ledger = retime(guard, monkeypatch, tables(setup={"acc[3]/D": 0.134, "r51/D": 0.149},
                                               hold={WORD: 0.0142}))
    assert slack(ledger, "setup", "acc[3]/D") == pytest.approx(0.130, abs=1e-12)
    assert slack(ledger, "hold", WORD) == pytest.approx(0.0135, abs=1e-12)
    # r51/D lost slack in the room route, so the room's lower slack is its ceiling
    assert slack(ledger, "setup", "r51/D") == pytest.approx(0.145, abs=1e-12)


def test_fall_after_room_shown(tmp_path, monkeypatch):
    # Below the room's slack but still above the start's
    guard = room_guard(tmp_path)
    ledger = retime(guard, monkeypatch, tables(setup={"acc[3]/D": 0.126, "r51/D": 0.145}, hold={WORD: 0.0130}))
    assert slack(ledger, "setup", "acc[3]/D") == pytest.approx(0.126, abs=1e-12)
    assert slack(ledger, "hold", WORD) == pytest.approx(0.0130, abs=1e-12)


# Endpoints the retime no longer reports
# The timer can drop an endpoint that it finds unconstrained once it has
# timed the design, or report it with infinite slack. The view still needs a
# finite slack, and it must not rise above the slack measured on the base.

def unreported(endpoint, check, base):
    return tables(**base, drop=[endpoint])


def unconstrained(endpoint, check, base):
    found = dict(base)
    found[check] = {**base.get(check, {}), endpoint: math.inf}
    return tables(**found)


SILENT = [pytest.param(unreported, id="unreported"), pytest.param(unconstrained, id="unconstrained")]
CASES = [pytest.param("setup", "acc[3]/D", id="setup-gained"),
         pytest.param("setup", "r51/D", id="setup-lost"),
         pytest.param("hold", WORD, id="hold-gained"),
         pytest.param("hold", "r52/D", id="hold-unchanged")]


def measured_slack(base, check, endpoint):
    return base.get(check, {}).get(endpoint, START[check][ENDPOINTS.index(endpoint)])


@pytest.mark.parametrize("silence", SILENT)
@pytest.mark.parametrize("check, endpoint", CASES)
def test_silent_endpoint_on_start(tmp_path, monkeypatch, silence, check, endpoint):
    guard = start_guard(tmp_path)
    ledger = retime(guard, monkeypatch, silence(endpoint, check, {}))
    found = slack(ledger, check, endpoint)
    assert math.isfinite(found) and found < 1.0
    assert found <= measured_slack({}, check, endpoint) + 1e-12


@pytest.mark.parametrize("silence", SILENT)
@pytest.mark.parametrize("check, endpoint", CASES)
def test_silent_endpoint_on_room(tmp_path, monkeypatch, silence, check, endpoint):
    guard = room_guard(tmp_path)
    ledger = retime(guard, monkeypatch, silence(endpoint, check, ROOM))
    found = slack(ledger, check, endpoint)
    assert math.isfinite(found) and found < 1.0
    assert found <= measured_slack(ROOM, check, endpoint) + 1e-12


# Endpoints the room route does not report
# The headroom step counts an endpoint that its route drops or reports
# unconstrained as neither gained nor lost, so the slack that the base
# stands for is still the start's, and no later retime may lift it.

SETUP_AND_HOLD = [pytest.param("setup", "acc[3]/D", id="setup"), pytest.param("hold", WORD, id="hold")]


@pytest.mark.parametrize("silence", SILENT)
@pytest.mark.parametrize("check, endpoint", SETUP_AND_HOLD)
def test_room_silent_endpoint_not_credited(tmp_path, silence, check, endpoint):
    guard = start_guard(tmp_path)
    ledger = adopt_room(guard, tmp_path, silence(endpoint, check, {}))
    assert slack(ledger, check, endpoint) == pytest.approx(measured_slack({}, check, endpoint), abs=1e-12)


@pytest.mark.parametrize("silence", SILENT)
@pytest.mark.parametrize("check, endpoint", SETUP_AND_HOLD)
def test_rise_after_silent_room_held_at_start(tmp_path, monkeypatch, silence, check, endpoint):
    guard = start_guard(tmp_path)
    adopt_room(guard, tmp_path, silence(endpoint, check, {}))
    start = measured_slack({}, check, endpoint)
    ledger = retime(guard, monkeypatch, tables(**{check: {endpoint: start + 5 * PS}}))
    assert slack(ledger, check, endpoint) <= start + 1e-12
