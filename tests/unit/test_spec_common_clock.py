import math

import numpy as np
import pytest

from pardalote import timing
from test_retime_ceiling import retime
from test_review_retime_ceiling import ceiling_guard, load
from test_spec_kept_links import PS, charges

# A register path whose launch and capture clocks part below the root
#   WORD   stage_word[66] on the ECC datapath's pattern: launched from a
#          register on LAUNCH_LEAF, captured on CAPTURE_LEAF, both under
#          TRUNK and ROOT
#   PORT   an output port whose delay hangs on a register clock pin of
#          CAPTURE_LEAF, so its capture side is that pin's clock path
#   low/D  the WNS of both views, on nets that no candidate here touches
# Every floor lies 10 ps below the start. Every net is driven at 2 ns/pF.

WORD = "stage_word[66]$_DFF_PN0_/D"
PORT = "stage_out[66]"
LOW = "low/D"

ROOT = "clknet_0_clk"
TRUNK = "clknet_2_3_1_clk"
LAUNCH_LEAF = "clknet_4_12__leaf_clk"
CAPTURE_LEAF = "clknet_4_13__leaf_clk"
DATA = "_04213_"

LAUNCH = [DATA, LAUNCH_LEAF, TRUNK, ROOT]
CAPTURE = [CAPTURE_LEAF, TRUNK, ROOT]
SIDES = {WORD: (LAUNCH, CAPTURE), PORT: ([PORT] + LAUNCH, CAPTURE), LOW: (["dl"], ["cl"])}

START = {"setup": {WORD: 0.200, PORT: 0.150, LOW: 0.050},
         "hold": {WORD: 0.0125, PORT: 0.020, LOW: 0.001}}
SHARES = {"clk": {ROOT: 1.0, TRUNK: 0.25, LAUNCH_LEAF: 1 / 64, CAPTURE_LEAF: 1 / 64}}


def tables(sides, changed=None):
    """Timer tables of func/slow for the paths of the given sides (launch
    and capture nets by endpoint), with the given slacks changed."""
    endpoints = list(START["setup"])
    slack = {check: dict(values, **(changed or {}).get(check, {})) for check, values in START.items()}
    late = np.array([slack["setup"][name] for name in endpoints])
    early = np.array([slack["hold"][name] for name in endpoints])
    paths = [(check, name, slack[check][name], *sides[name]) for check in ("setup", "hold") for name in sides]
    nets = {net for launch, capture in sides.values() for net in launch + capture}
    driver = ("u1/X", "sg13g2_buf_1", "X", 0.01, math.inf, 0.1, math.inf)
    return {("func", "slow"): {"endpoints": (endpoints, late, early), "setup": late, "hold": early,
                               "nets": {net: driver for net in nets if not net.startswith(timing.MEAN_TOKEN)},
                               "paths": paths, "mean": SHARES}}


def common_guard(folder, sides):
    return ceiling_guard(folder, tables(sides)[("func", "slow")])


def slack(ledger, check, endpoint):
    view = next(view for view in ledger.views if view.check == check)
    return float(view.slack[view.index[endpoint]])


REGISTER = {WORD: SIDES[WORD], LOW: SIDES[LOW]}
BOTH = dict(SIDES)


# Charges at admission
# The trunk and root are on both sides of WORD's paths, so the timer's
# common path pessimism removal takes their delay out of both checks. Each
# branch below the split is charged to the check that it hurts.

@pytest.mark.parametrize("net, setup, hold", [
    pytest.param(TRUNK, 0.0, 0.0, id="trunk"),
    pytest.param(ROOT, 0.0, 0.0, id="root"),
    pytest.param(CAPTURE_LEAF, 0.0, 1.0, id="capture-leaf"),
    pytest.param(LAUNCH_LEAF, 1.0, 0.0, id="launch-leaf"),
    pytest.param(DATA, 1.0, 0.0, id="data"),
])
def test_register_charged_by_branch(tmp_path, net, setup, hold):
    guard = common_guard(tmp_path, REGISTER)
    found = charges(guard.ledger, net)
    assert found["setup"][WORD] == pytest.approx(setup, abs=1e-9)
    assert found["hold"][WORD] == pytest.approx(hold, abs=1e-9)


# 15 ps is past every floor of WORD, so only a charged branch is refused
@pytest.mark.parametrize("net, refused", [
    pytest.param(TRUNK, None, id="trunk"),
    pytest.param(CAPTURE_LEAF, "func/slow/hold", id="capture-leaf"),
    pytest.param(LAUNCH_LEAF, "func/slow/setup", id="launch-leaf"),
])
def test_register_admission_past_floor(tmp_path, net, refused):
    guard = common_guard(tmp_path, REGISTER)
    admitted, reason = guard.ledger.check({net: load(15 * PS)}, clock_nets={TRUNK, ROOT, LAUNCH_LEAF, CAPTURE_LEAF})
    if refused is None:
        assert admitted, reason
    else:
        assert not admitted
        assert f"endpoint {WORD} in {refused}" in reason and net in reason


def test_port_keeps_shared_net(tmp_path):
    # Same trunk, same view: the port is charged on both checks, the register on neither
    guard = common_guard(tmp_path, BOTH)
    found = charges(guard.ledger, TRUNK)
    assert found["setup"] == pytest.approx({WORD: 0.0, PORT: 1.0, LOW: 0.0}, abs=1e-9)
    assert found["hold"] == pytest.approx({WORD: 0.0, PORT: 1.0, LOW: 0.0}, abs=1e-9)

    admitted, reason = guard.ledger.check({TRUNK: load(15 * PS)})
    assert not admitted and f"endpoint {PORT} in" in reason


def test_port_branches_by_check(tmp_path):
    guard = common_guard(tmp_path, BOTH)
    assert charges(guard.ledger, CAPTURE_LEAF)["setup"][PORT] == 0.0
    assert charges(guard.ledger, CAPTURE_LEAF)["hold"][PORT] == pytest.approx(1.0, abs=1e-9)
    assert charges(guard.ledger, LAUNCH_LEAF)["setup"][PORT] == pytest.approx(1.0, abs=1e-9)
    assert charges(guard.ledger, LAUNCH_LEAF)["hold"][PORT] == 0.0


def test_mean_on_other_side_keeps_shared_net(tmp_path):
    # An input at the mean whose pick is also read as a reference pin
    # carries the token and that pin's whole clock path on its launch side.
    # Its hold check is charged every capture net, the trunk included.
    picked = {WORD: (["stage_in[66]", timing.MEAN_TOKEN + "clk"] + LAUNCH[1:], CAPTURE), LOW: SIDES[LOW]}
    guard = common_guard(tmp_path, picked)
    assert charges(guard.ledger, TRUNK)["hold"][WORD] == pytest.approx(1.0, abs=1e-9)
    assert charges(guard.ledger, CAPTURE_LEAF)["hold"][WORD] == pytest.approx(1.0, abs=1e-9)


# One-sided ceiling after a retime
# Three candidates are committed on WORD's clock tree: 2 ps on the launch
# leaf, 6 ps on the trunk and 3 ps on the capture leaf. The timer, with the
# trunk taken out, shows hold at start + 2 - 3 ps and setup at start - 2 + 3
# ps. The launch leaf helps hold and the capture leaf helps setup, so each
# check is held at its start less its own branch: hold loses the 3 ps and
# setup the 2 ps. The trunk's 6 ps holds neither down.

LAUNCH_PS, TRUNK_PS, CAPTURE_PS = 2.0, 6.0, 3.0


def loaded_tree(guard, monkeypatch, sides):
    guard.ledger.commit("launch", {LAUNCH_LEAF: load(LAUNCH_PS * PS)})
    guard.ledger.commit("trunk", {TRUNK: load(TRUNK_PS * PS)})
    guard.ledger.commit("capture", {CAPTURE_LEAF: load(CAPTURE_PS * PS)})
    shown = {"hold": {WORD: START["hold"][WORD] + (LAUNCH_PS - CAPTURE_PS) * PS,
                      PORT: START["hold"][PORT] + (LAUNCH_PS - CAPTURE_PS) * PS},
             "setup": {WORD: START["setup"][WORD] + (CAPTURE_PS - LAUNCH_PS) * PS,
                       PORT: START["setup"][PORT] + (CAPTURE_PS - LAUNCH_PS) * PS}}
    return retime(guard, monkeypatch, tables(sides, shown))


# 7 ps of room is left above the hold floor, and 8 ps above the setup floor
@pytest.mark.parametrize("check, branch_ps, net, room_ps", [
    pytest.param("hold", CAPTURE_PS, CAPTURE_LEAF, 7.0, id="hold-capture-leaf"),
    pytest.param("setup", LAUNCH_PS, DATA, 8.0, id="setup-launch-leaf"),
])
def test_retime_register_held_by_own_branch(tmp_path, monkeypatch, check, branch_ps, net, room_ps):
    guard = common_guard(tmp_path, REGISTER)
    ledger = loaded_tree(guard, monkeypatch, REGISTER)
    assert slack(ledger, check, WORD) == pytest.approx(START[check][WORD] - branch_ps * PS, abs=1e-9)

    admitted, reason = ledger.check({net: load((room_ps - 0.1) * PS)})
    assert admitted, reason
    admitted, reason = ledger.check({net: load((room_ps + 0.1) * PS)})
    assert not admitted and f"endpoint {WORD} in func/slow/{check}" in reason


def test_retime_port_held_by_trunk(tmp_path, monkeypatch):
    # The port is held at its start less the trunk and its own charged branch
    guard = common_guard(tmp_path, BOTH)
    ledger = loaded_tree(guard, monkeypatch, BOTH)
    assert slack(ledger, "hold", PORT) == pytest.approx(
        START["hold"][PORT] - (TRUNK_PS + CAPTURE_PS) * PS, abs=1e-9)
    assert slack(ledger, "setup", PORT) == pytest.approx(
        START["setup"][PORT] - (TRUNK_PS + LAUNCH_PS) * PS, abs=1e-9)
    assert slack(ledger, "hold", WORD) == pytest.approx(START["hold"][WORD] - CAPTURE_PS * PS, abs=1e-9)
