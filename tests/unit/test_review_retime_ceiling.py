"""Review cases for the retime ceiling at the slack measured on the base."""

import math

import numpy as np
import pytest

from test_retime_ceiling import retime
from test_spec_kept_links import FF, GUARD_DELAY, PS, kept_guard

# Three endpoints of func/slow with paths of their own:
#   w/D    hold at 12.5 ps, launch clock lw, capture clock cw, data dw
#   e/D    setup at 200 ps, launch clock le, capture clock ce, data de
#   low/D  the WNS of both views, on nets that no candidate here touches
# Every floor lies 10 ps below the start, and low/D keeps the view's WNS
# and TNS budgets out of the way.

ENDPOINTS = ["w/D", "e/D", "low/D"]
START = {"setup": {"w/D": 0.300, "e/D": 0.200, "low/D": 0.050},
         "hold": {"w/D": 0.0125, "e/D": 0.040, "low/D": 0.001}}
NETS = {"w/D": (["lw", "dw"], ["cw"]), "e/D": (["le", "de"], ["ce"]), "low/D": (["dl"], ["cl"])}


def tables(changed=None):
    """Timer tables of func/slow with the given slacks (ns by check and endpoint) changed."""
    slack = {check: dict(values, **(changed or {}).get(check, {})) for check, values in START.items()}
    late = np.array([slack["setup"][name] for name in ENDPOINTS])
    early = np.array([slack["hold"][name] for name in ENDPOINTS])
    driver = ("u1/X", "sg13g2_buf_1", "X", 0.01, math.inf, 0.1, math.inf)
    paths = [(check, name, slack[check][name], *NETS[name]) for check in ("setup", "hold") for name in ENDPOINTS]
    nets = {net: driver for data, capture in NETS.values() for net in data + capture}
    return {("func", "slow"): {"endpoints": (ENDPOINTS, late, early), "setup": late, "hold": early,
                               "nets": nets, "paths": paths, "mean": {}}}


def ceiling_guard(folder, start=None):
    """A guard whose ledger starts from the given func/slow table, or from tables()."""
    guard = kept_guard(folder)
    start = start or tables()[("func", "slow")]
    endpoints = start["endpoints"][0]
    guard.floors = {("func", "slow", check): (endpoints, start[check], start[check] - 10 * PS)
                    for check in ("setup", "hold")}
    guard.start = {("func", "slow"): start}
    guard.__dict__.pop("start_sizes", None)
    guard.ledger = None
    guard.ledger = guard._ledger(guard.start)
    guard.tables = guard.start
    return guard


def load(delay):
    """Nominal pF that adds the given delay (ns) at the slow corner."""
    return delay / GUARD_DELAY * FF


# Phantom gain spent across retimes
# A candidate on the side that helps the check (the launch clock for hold,
# the capture clock for setup) shows a 0.87 ps gain at the first retime,
# which the ceiling holds at the start. A second candidate then takes 9.5 ps
# on the charged side, leaving 0.5 ps above the floor, so a third of 1 ps is
# refused. At the second retime the timer gives start + 0.87 - 9.5 ps, below
# the ceiling, so the 0.87 ps comes back as room and the third candidate is
# admitted: 10.5 ps of charged load against 10 ps of measured room, as
# before the ceiling.

PHANTOM = [pytest.param("hold", "w/D", "lw", "cw", id="hold-launch-gain"),
           pytest.param("setup", "e/D", "ce", "de", id="setup-capture-gain")]


@pytest.mark.parametrize("check, endpoint, gain_net, loss_net", PHANTOM)
def test_phantom_gain_not_spent_across_retimes(tmp_path, monkeypatch, check, endpoint, gain_net, loss_net):
    guard = ceiling_guard(tmp_path)
    start = START[check][endpoint]

    guard.ledger.commit("gain", {gain_net: 0.01 * FF})
    ledger = retime(guard, monkeypatch, tables({check: {endpoint: start + 0.87 * PS}}))
    view = next(view for view in ledger.views if view.check == check)
    assert view.slack[view.index[endpoint]] == pytest.approx(start, abs=1e-12)

    ledger.commit("loss", {loss_net: load(9.5 * PS)})
    admitted, reason = ledger.check({loss_net: load(1.0 * PS)})
    assert not admitted and "below its floor" in reason

    ledger = retime(guard, monkeypatch, tables({check: {endpoint: start + 0.87 * PS - 9.5 * PS}}))
    admitted, reason = ledger.check({loss_net: load(1.0 * PS)})
    assert not admitted, "the third candidate takes the 0.87 ps that no route measured"


# Phantom gain spent against the WNS budget
# With a WNS allowance of 0.34 ps the estimate may spend 0.17 ps. w/D sets
# the hold WNS, the launch clock shows its 0.87 ps gain at the first retime,
# and 0.15 ps on the capture clock leaves 0.02 ps of budget, so 0.1 ps more
# is refused. At the second retime the timer gives start + 0.72 ps, the
# ceiling gives the start, and the view has spent nothing again.

def test_phantom_gain_not_spent_from_wns_budget(tmp_path, monkeypatch):
    hold = dict(START["hold"], **{"low/D": 0.020})
    monkeypatch.setitem(START, "hold", hold)
    guard = ceiling_guard(tmp_path)
    guard.noise = 0.34 * PS
    guard.ledger = guard._ledger(guard.start)
    start = hold["w/D"]

    guard.ledger.commit("gain", {"lw": 0.01 * FF})
    ledger = retime(guard, monkeypatch, tables({"hold": {"w/D": start + 0.87 * PS}}))
    ledger.commit("loss", {"cw": load(0.15 * PS)})
    admitted, reason = ledger.check({"cw": load(0.1 * PS)})
    assert not admitted and "WNS" in reason

    ledger = retime(guard, monkeypatch, tables({"hold": {"w/D": start + 0.72 * PS}}))
    admitted, _ = ledger.check({"cw": load(0.1 * PS)})
    assert not admitted, "0.25 ps charged against a budget of 0.17 ps"
