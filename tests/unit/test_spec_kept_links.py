import math

import numpy as np
import pytest

from pardalote import timing

PS = 1e-3     # ns
FF = 1e-3     # pF

# Every net here is driven at 2 ns/pF, so 1 fF costs GUARD_DELAY at the
# slow corner once the delay model and the corner's extraction scale it.
GUARD_DELAY = timing.DELAY_SCALE * 2.0 * timing.CAP_SCALE["slow"] * 1 * FF


class Slopes:
    def slopes(self, cell, port, load):
        return (2.0, 0.0)

    def worst(self):
        return (2.0, 0.0)


# Three ledgers in a row
# The endpoints of func/slow, with 100 ps of slack and floors at 90 ps:
#   e/D   setup through d1 and d2 and launch clock ck at the start, through
#         d3 alone at the first retime and d4 alone at the second
#   h/D   hold on capture clock ck2 at the start, and no tracked path after
#   p/D   setup from an input port at the mean of clk at the start (clk 1,
#         ck 1/2), and from the second retime a plain path through p1
# Each rebuilt ledger keeps the links of the one before, so the third one
# charges e/D for all of d1 to d4 and ck, h/D for ck2, and p/D for half of
# ck's delay, all of clk's and all of p1's.

ENDPOINTS = ["e/D", "h/D", "p/D"]
NETS = ["d1", "d2", "d3", "d4", "ck", "ck2", "clk", "p1", "quiet"]
SHARES = {"clk": {"clk": 1.0, "ck": 0.5}}

START_ROWS = [("setup", "e/D", 0.1, ["d1", "d2", "ck"], ["ck2"]),
              ("hold", "h/D", 0.1, ["d2", "ck"], ["ck2"]),
              ("setup", "p/D", 0.1, ["pin", timing.MEAN_TOKEN + "clk"], ["ck2"])]
FIRST_ROWS = [("setup", "e/D", 0.1, ["d3"], ["ck2"])]
SECOND_ROWS = [("setup", "e/D", 0.1, ["d4"], ["ck2"]),
               ("setup", "p/D", 0.1, ["p1"], ["ck2"])]


def tables(rows, slack=0.1):
    count = len(ENDPOINTS)
    driver = ("u1/X", "sg13g2_buf_1", "X", 0.01, math.inf, 0.1, math.inf)
    return {("func", "slow"): {"endpoints": (ENDPOINTS, np.full(count, slack), np.full(count, slack)),
                               "setup": np.full(count, slack), "hold": np.full(count, slack),
                               "nets": {net: driver for net in NETS + ["pin"]},
                               "paths": rows, "mean": SHARES}}


def kept_guard(folder=None):
    guard = object.__new__(timing.Guard)
    guard.config = type("Config", (), {"corners": {"slow": None}})()
    guard.drives = {"slow": Slopes()}
    guard.noise, guard.tns_noise = 0.0, 0.0
    guard.timed = ["slow"]
    guard.limit_floors = {}
    count = len(ENDPOINTS)
    guard.floors = {("func", "slow", check): (ENDPOINTS, np.full(count, 0.1), np.full(count, 0.09))
                    for check in ("setup", "hold")}
    guard.start = tables(START_ROWS)
    guard.ledger = guard._ledger(guard.start)
    if folder is not None:
        # What retime() and adopt() need besides the timer
        guard.folder = folder
        guard.sessions, guard.parasitics = [], {}
        guard.annotated, guard.caps, guard.wide = {}, {}, {}
        guard.pending = guard.retimes = 0
        guard.seconds = {}
        guard.log = lambda text: None
    return guard


def charges(ledger, net):
    """Charge on every endpoint of each check after 1 fF on the net, in GUARD_DELAY."""
    ledger.commit("probe", {net: 1 * FF})
    found = {view.check: {name: view.charge[view.index[name]] / GUARD_DELAY for name in view.endpoints}
             for view in ledger.views}
    ledger.remove("probe")
    return found


EXPECTED = {
    "d1": {"setup": {"e/D": 1.0}},
    "d2": {"setup": {"e/D": 1.0}},
    "d3": {"setup": {"e/D": 1.0}},
    "d4": {"setup": {"e/D": 1.0}},
    "ck": {"setup": {"e/D": 1.0, "p/D": 0.5}},
    "clk": {"setup": {"p/D": 1.0}},
    "p1": {"setup": {"p/D": 1.0}},
    "ck2": {"hold": {"h/D": 1.0}},
    "quiet": {},
}


def expected(net):
    table = {check: {name: 0.0 for name in ENDPOINTS} for check in ("setup", "hold")}
    for check, found in EXPECTED[net].items():
        table[check].update(found)
    return table


@pytest.mark.parametrize("net", NETS)
def test_third_ledger_keeps_every_link(net):
    guard = kept_guard()
    guard.ledger = guard._ledger(tables(FIRST_ROWS))
    guard.ledger = guard._ledger(tables(SECOND_ROWS))
    found = charges(guard.ledger, net)
    for check, table in expected(net).items():
        assert found[check] == pytest.approx(table, abs=1e-9), check


def test_first_rebuild_keeps_start_links():
    guard = kept_guard()
    guard.ledger = guard._ledger(tables(FIRST_ROWS))
    assert charges(guard.ledger, "d1")["setup"]["e/D"] == pytest.approx(1.0)
    assert charges(guard.ledger, "ck")["setup"]["p/D"] == pytest.approx(0.5)
    assert charges(guard.ledger, "ck2")["hold"]["h/D"] == pytest.approx(1.0)
    assert charges(guard.ledger, "d4")["setup"]["e/D"] == 0.0


def test_kept_link_charged_once():
    # d1 is linked by the start and again by the retime
    guard = kept_guard()
    guard.ledger = guard._ledger(tables(START_ROWS + FIRST_ROWS))
    guard.ledger = guard._ledger(tables(START_ROWS))
    assert charges(guard.ledger, "d1")["setup"]["e/D"] == pytest.approx(1.0)


def test_share_not_raised_by_keeping():
    # ck stays a share of p/D, and a plain link to e/D stays whole
    guard = kept_guard()
    for rows in (FIRST_ROWS, SECOND_ROWS, FIRST_ROWS):
        guard.ledger = guard._ledger(tables(rows))
    found = charges(guard.ledger, "ck")["setup"]
    assert found["p/D"] == pytest.approx(0.5) and found["e/D"] == pytest.approx(1.0)


def test_share_becomes_whole_when_path_runs_through():
    # A later path to p/D that runs through ck itself makes the link whole
    guard = kept_guard()
    guard.ledger = guard._ledger(tables([("setup", "p/D", 0.1, ["ck"], [])]))
    guard.ledger = guard._ledger(tables(FIRST_ROWS))
    assert charges(guard.ledger, "ck")["setup"]["p/D"] == pytest.approx(1.0)


def test_retime_keeps_links(tmp_path, monkeypatch):
    # Two retimes that read the timer's tables of FIRST_ROWS and SECOND_ROWS
    guard = kept_guard(tmp_path)
    # Both retimes read every view, as a retime does when its cone is the
    # whole block; a cone read would not see SECOND_ROWS
    monkeypatch.setattr(guard, "_cone", lambda changed: (None, None), raising=False)
    for rows in (FIRST_ROWS, SECOND_ROWS):
        monkeypatch.setattr(guard, "_views", lambda sessions, folder, rows=rows: tables(rows), raising=False)
        guard.retime()
    assert guard.retimes == 2
    for net in NETS:
        found = charges(guard.ledger, net)
        for check, table in expected(net).items():
            assert found[check] == pytest.approx(table, abs=1e-9), (net, check)


def test_adopt_keeps_links(tmp_path):
    # A base database measured after the first retime
    guard = kept_guard(tmp_path)
    guard.ledger = guard._ledger(tables(FIRST_ROWS))
    spef = tmp_path / "slow.spef"
    spef.write_text("*SPEF \"IEEE 1481-1998\"\n*DESIGN \"kept\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n"
                    "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n"
                    "*D_NET d1 0.001\n*CONN\n*I u1:X O\n*CAP\n1 u1:X 0.001\n*END\n")
    measured = timing.Measured(tmp_path / "base.odb", "0" * 64, {"slow": spef}, [], tables(SECOND_ROWS), 0.0)
    guard.adopt(measured)
    for net in NETS:
        found = charges(guard.ledger, net)
        for check, table in expected(net).items():
            assert found[check] == pytest.approx(table, abs=1e-9), (net, check)


# The endpoint that sets func/slow's setup WNS on the netlist drop
# Its start slack was 0.249825 + 0.0036 = 0.253425 ns, and its floor lies
# half of the 2.168 ps allowance below, at 0.252341 ns. The start's worst
# path ran through _09616_ and net15011. From retime 15 on the timer's
# tracked paths to it ran through u_sched.addr[334] alone, at 0.251850 ns
# at worst, below the floor. Three straps that cross the two data nets
# (candidates 12541, 12547 and 12566, at 0.69, 0.33 and 0.33 fF) must then
# each be refused, because the endpoint already stands below its floor.

ENDPOINT = "u_sched.cand[27]$_DFF_PN0_/D"
START, ALLOWANCE, RETIMED = 0.253425, 2.168 * PS, 0.251850
STRAPS = {12541: {"_09616_": 0.69 * FF}, 12547: {"net15011": 0.33 * FF}, 12566: {"_09616_": 0.33 * FF}}


def cand_tables(slack, nets):
    driver = ("u1/Y", "sg13g2_nand2_1", "Y", 0.1, math.inf, 0.1, math.inf)
    return {("func", "slow"): {
        "endpoints": ([ENDPOINT], np.array([slack]), np.array([1.0])),
        "setup": np.array([slack]), "hold": np.array([1.0]),
        "nets": {name: driver for name in ("_09616_", "net15011", "u_sched.addr[334]", "clk_ctl")},
        "paths": [("setup", ENDPOINT, slack, list(nets), ["clk_ctl"])]}}


def cand_guard():
    guard = object.__new__(timing.Guard)
    guard.config = type("Config", (), {"corners": {"slow": None}})()
    guard.drives = {"slow": Slopes()}
    guard.noise, guard.tns_noise = ALLOWANCE, 0.0
    guard.timed = ["slow"]
    guard.limit_floors = {}
    guard.floors = {("func", "slow", check): ([ENDPOINT], np.array([START]), np.array([START - ALLOWANCE / 2]))
                    for check in ("setup", "hold")}
    guard.start = cand_tables(START, ["_09616_", "net15011"])
    return guard


def test_straps_over_dropped_path_refused():
    guard = cand_guard()
    guard.ledger = guard._ledger(guard.start)
    for _ in range(2):
        guard.ledger = guard._ledger(cand_tables(RETIMED, ["u_sched.addr[334]"]))
    for number, caps in STRAPS.items():
        admitted, reason = guard.ledger.check(caps)
        assert not admitted, number
        assert ENDPOINT in reason and "func/slow/setup" in reason and "below its floor" in reason, reason
        assert next(iter(caps)) in reason, reason
