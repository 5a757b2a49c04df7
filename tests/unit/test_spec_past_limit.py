import numpy as np
import pytest

from conftest import assert_refused, run_pardalote
from pardalote import config as config_module
from pardalote import timing
from pardalote.errors import InputError

PS = 1e-3     # ns
FS = 1e-6     # ns
FF = 1e-3     # pF
AF = 1e-6     # pF

# Policy of these cases, with past_limit = "timing":
#   capacitance  noise 2 aF, band 1 fF, move 20 aF
#   slew         noise 50 fs, band 5 ps, move 0.5 ps
CAP_NOISE, CAP_BAND, CAP_MOVE = 2 * AF, 1 * FF, 20 * AF
SLEW_NOISE, SLEW_BAND, SLEW_MOVE = 50 * FS, 5 * PS, 0.5 * PS
POLICY = (f'past_limit = "timing"\n'
          f"timing_cap_noise_pf = {CAP_NOISE!r}\ntiming_slew_noise_ns = {SLEW_NOISE!r}\n"
          f"past_limit_band_pf = {CAP_BAND!r}\npast_limit_band_ns = {SLEW_BAND!r}\n"
          f"past_limit_move_pf = {CAP_MOVE!r}\npast_limit_move_ns = {SLEW_MOVE!r}\n")

CAP_LIMIT = 100 * FF
SLEW_LIMIT = 1.0


def policy_file(config_folder, lines, typ=False):
    text = config_folder.text.replace("timing_guard_ns = 0.010", "timing_guard_ns = 0.010\n" + lines, 1)
    if typ:
        (config_folder.folder / "typ.spef").write_text("*SPEF \"IEEE 1481-1998\"\n")
        text = text.replace("[[mode]]", '[corner.typ]\nliberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/'
                                        'sg13g2_stdcell_typ_1p20V_25C.lib"]\nspef = "typ.spef"\n\n[[mode]]', 1)
    path = config_folder.folder / "block.toml"
    path.write_text(text)
    return path


# Reading the keys

def test_moves_zero_by_default(config_folder):
    policy = config_module.load(config_folder.path).policy
    assert policy.past_limit_move_pf == 0.0 and policy.past_limit_move_ns == 0.0


def test_moves_taken(config_folder):
    policy = config_module.load(policy_file(config_folder, POLICY)).policy
    assert policy.past_limit == "timing"
    assert policy.past_limit_move_pf == pytest.approx(CAP_MOVE, rel=1e-12)
    assert policy.past_limit_move_ns == pytest.approx(SLEW_MOVE, rel=1e-12)


@pytest.mark.parametrize("value", ["-1e-6", "nan", "inf", "-inf", "true", '"20 aF"', "[2e-5]", "{ pf = 2e-5 }"],
                         ids=["negative", "nan", "inf", "-inf", "bool", "string", "array", "table"])
@pytest.mark.parametrize("key", ["past_limit_move_pf", "past_limit_move_ns"])
def test_bad_move_refused(config_folder, key, value):
    lines = "".join(line + "\n" for line in POLICY.splitlines() if not line.startswith(key))
    path = policy_file(config_folder, lines + f"{key} = {value}\n")
    with pytest.raises(InputError) as caught:
        config_module.load(path)
    assert caught.value.path == str(path)
    assert f"policy.{key}" in caught.value.fault


@pytest.mark.parametrize("key", ["past_limit_move_pf", "past_limit_move_ns"])
def test_bad_move_refused_by_command(config_folder, key):
    path = policy_file(config_folder, f"{key} = -0.5\n")
    assert_refused(run_pardalote("check", path), path, key)


def test_integer_move_taken(config_folder):
    policy = config_module.load(policy_file(config_folder, "past_limit_move_ns = 0\n")).policy
    assert policy.past_limit_move_ns == 0.0


# A guard read from the configuration
# The constructor runs up to its input checks, so the policy reaches the
# guard as in a pass. The start tables are filled in by hand, one mode, with
# these nets at the slow corner (load or slew past the limit, in its unit):
#
#   c_far    3 fF past     beyond the band   floor -3 fF - 20 aF (move)
#   c_near   0.6 fF past   inside the band   floor -0.6 fF - 2 aF (noise)
#   c_edge   1 fF past     at the band       floor -1 fF - 2 aF (noise)
#   s_far    20 ps past    beyond the band   floor -20 ps - 0.5 ps (move)
#   s_near   3 ps past     inside the band   floor -3 ps - 50 fs (noise)
#   inside   within both limits              floors 0
#
# At the fast corner every net is inside both limits, so its floors are 0.

class Stop(Exception):
    pass


class Slopes:
    # 1 ns/pF of delay and 10 ns/pF of transition
    def slopes(self, cell, port, load):
        return (1.0, 10.0)

    def worst(self):
        return (1.0, 10.0)


def net_row(cap_past=-50 * FF, slew_past=-0.5):
    """A net whose worst pin is the given amount past each limit (below zero inside it)."""
    return ("u_drv/X", "sg13g2_buf_2", "X", CAP_LIMIT + cap_past, -cap_past, SLEW_LIMIT + slew_past, -slew_past)


START_SLOW = {"c_far": net_row(cap_past=3 * FF), "c_near": net_row(cap_past=0.6 * FF),
              "c_edge": ("u_drv/X", "sg13g2_buf_2", "X", CAP_LIMIT + CAP_BAND, -CAP_BAND, 0.5, 0.5),
              "s_far": net_row(slew_past=20 * PS), "s_near": net_row(slew_past=3 * PS), "inside": net_row()}
START_FAST = {name: net_row() for name in START_SLOW}
START_FLOORS = {"c_far": (-3 * FF - CAP_MOVE, 0.0), "c_near": (-0.6 * FF - CAP_NOISE, 0.0),
                "c_edge": (-CAP_BAND - CAP_NOISE, 0.0), "s_far": (0.0, -20 * PS - SLEW_MOVE),
                "s_near": (0.0, -3 * PS - SLEW_NOISE), "inside": (0.0, 0.0)}


def table(nets):
    return {"endpoints": (["e/D"], np.array([1.0]), np.array([1.0])), "setup": np.array([1.0]),
            "hold": np.array([1.0]), "nets": dict(nets), "paths": []}


def make_guard(config_folder, monkeypatch, lines=POLICY, typ=None):
    config = config_module.load(policy_file(config_folder, lines, typ is not None))

    def stop(self):
        raise Stop

    monkeypatch.setattr(timing.Guard, "_check_inputs", stop)
    guard = object.__new__(timing.Guard)
    with pytest.raises(Stop):
        timing.Guard.__init__(guard, config, None, config_folder.folder / "work", log=lambda text: None)
    guard.drives = {corner: Slopes() for corner in config.corners}
    guard.start = {("func", "slow"): table(START_SLOW), ("func", "fast"): table(START_FAST)}
    guard.start_limits = {("func", "typ"): table(typ)} if typ is not None else {}
    guard.floors = {("func", corner, check): (["e/D"], np.array([1.0]), np.array([0.99]))
                    for corner in ("slow", "fast") for check in ("setup", "hold")}
    guard.limit_floors = guard._limit_floors()
    return guard


def admission_floors(guard, corner, name):
    entry = guard._ledger(guard.start).nets[corner][name]
    return entry.cap_floor, entry.slew_floor


def flagged(guard, corner="slow", **changes):
    """(net, limit) pairs that the check flags when each named net ends with
    its load and slew moved by (load change, slew change) at the corner."""
    result = {key: table(value["nets"]) for key, value in guard.start.items()}
    result.update({key: table(value["nets"]) for key, value in guard.start_limits.items()})
    nets = result[("func", corner)]["nets"]
    for name, (cap_change, slew_change) in changes.items():
        pin, cell, port, load, load_margin, slew, slew_margin = nets[name]
        nets[name] = (pin, cell, port, load + cap_change, load_margin - cap_change,
                      slew + slew_change, slew_margin - slew_change)
    failing, past = guard._compare(result)
    assert failing == []
    return sorted((name, what) for _, name, what in past)


def test_floors_in_admission(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch)
    for name, (cap, slew) in START_FLOORS.items():
        floors = (pytest.approx(cap, abs=1e-12), pytest.approx(slew, abs=1e-12))
        assert admission_floors(guard, "slow", name) == floors, name
        assert admission_floors(guard, "fast", name) == (0.0, 0.0), name


# The check, both ways
# c_far may end anywhere from far inside its start figure to 20 aF past it,
# and s_far up to 0.5 ps past its start slew. 10 aF and 10 fs past the bound
# are five times the check's print tolerance.

@pytest.mark.parametrize("changes, expected", [
    ({"c_far": (-CAP_MOVE, 0.0)}, []),
    ({"c_far": (-2 * FF, 0.0)}, []),
    ({"c_far": (CAP_MOVE, 0.0)}, []),
    ({"c_far": (CAP_MOVE + 10 * AF, 0.0)}, [("c_far", "capacitance")]),
    ({"s_far": (0.0, -SLEW_MOVE)}, []),
    ({"s_far": (0.0, SLEW_MOVE)}, []),
    ({"s_far": (0.0, SLEW_MOVE + 10 * FS)}, [("s_far", "slew")]),
    ({"s_far": (0.0, 2 * PS)}, [("s_far", "slew")]),
], ids=["cap_down_move", "cap_far_down", "cap_up_move", "cap_past_move", "slew_down_move", "slew_up_move",
        "slew_past_move", "slew_far_past"])
def test_check_beyond_band(config_folder, monkeypatch, changes, expected):
    guard = make_guard(config_folder, monkeypatch)
    assert flagged(guard, **changes) == expected


# Inside the band and at its edge the noise allowance holds, not the move:
# 2 aF and 50 fs more pass, 20 aF and 0.5 ps more fail.

@pytest.mark.parametrize("changes, expected", [
    ({"c_near": (CAP_NOISE, 0.0)}, []),
    ({"c_near": (CAP_MOVE, 0.0)}, [("c_near", "capacitance")]),
    ({"c_edge": (CAP_NOISE, 0.0)}, []),
    ({"c_edge": (CAP_MOVE, 0.0)}, [("c_edge", "capacitance")]),
    ({"s_near": (0.0, SLEW_NOISE)}, []),
    ({"s_near": (0.0, SLEW_MOVE)}, [("s_near", "slew")]),
    ({"inside": (50 * FF + 10 * AF, 0.0)}, [("inside", "capacitance")]),
    ({"inside": (0.0, 0.5 + 10 * FS)}, [("inside", "slew")]),
], ids=["cap_noise", "cap_move", "edge_noise", "edge_move", "slew_noise", "slew_move", "inside_cap", "inside_slew"])
def test_check_inside_band(config_folder, monkeypatch, changes, expected):
    guard = make_guard(config_folder, monkeypatch)
    assert flagged(guard, **changes) == expected


def test_check_other_corner_inside_limit(config_folder, monkeypatch):
    # c_far is inside its limit at the fast corner, by 50 fF, and must stay so
    guard = make_guard(config_folder, monkeypatch)
    assert flagged(guard, "fast", c_far=(50 * FF - 10 * AF, 0.0)) == []
    assert flagged(guard, "fast", c_far=(50 * FF + 10 * AF, 0.0)) == [("c_far", "capacitance")]


def test_check_typical_corner_inside_limit(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch, typ=START_FAST)
    assert guard.limit_floors["typ"] == {}
    assert flagged(guard, "typ", c_far=(50 * FF + 10 * AF, 0.0)) == [("c_far", "capacitance")]
    assert flagged(guard, "typ", s_far=(0.0, 0.5 + 10 * FS)) == [("s_far", "slew")]


# Admission
# Added load is nominal and scaled by 1.12 at the slow corner, and a net's
# slew rises 10 ns/pF of the scaled load:
#   c_far, room 20 aF      17 aF -> 19.04 aF admitted, 18 aF -> 20.16 aF refused
#   c_near, room 2 aF      1.5 aF -> 1.68 aF admitted, 2 aF -> 2.24 aF refused
#   s_far, room 0.5 ps     44 aF -> 0.4928 ps admitted, 45 aF -> 0.504 ps refused
#   s_near, room 50 fs     4 aF -> 44.8 fs admitted, 5 aF -> 56 fs refused

@pytest.mark.parametrize("net, admitted_pf, refused_pf, what", [
    ("c_far", 17 * AF, 18 * AF, "capacitance"),
    ("c_near", 1.5 * AF, 2 * AF, "capacitance"),
    ("c_edge", 1.5 * AF, 2 * AF, "capacitance"),
    ("s_far", 44 * AF, 45 * AF, "slew"),
    ("s_near", 4 * AF, 5 * AF, "slew"),
])
def test_admission_bound(config_folder, monkeypatch, net, admitted_pf, refused_pf, what):
    ledger = make_guard(config_folder, monkeypatch)._ledger({("func", "slow"): table(START_SLOW),
                                                             ("func", "fast"): table(START_FAST)})
    admitted, reason = ledger.check({net: admitted_pf})
    assert admitted, reason
    admitted, reason = ledger.check({net: refused_pf})
    assert not admitted
    assert net in reason and what in reason


def test_admission_counts_earlier_candidates(config_folder, monkeypatch):
    ledger = make_guard(config_folder, monkeypatch)._ledger({("func", "slow"): table(START_SLOW),
                                                             ("func", "fast"): table(START_FAST)})
    ledger.commit("first", {"c_far": 10 * AF})
    assert ledger.check({"c_far": 7 * AF})[0]
    assert not ledger.check({"c_far": 8 * AF})[0]
    ledger.remove("first")
    assert ledger.check({"c_far": 17 * AF})[0]


def test_admission_after_retime_keeps_start_bound(config_folder, monkeypatch):
    # A retime that annotated 11.2 aF on c_far (10 aF nominal) leaves 8.8 aF
    # of the 20 aF, since the bound stays the start figure plus the move
    guard = make_guard(config_folder, monkeypatch)
    retimed = dict(START_SLOW)
    pin, cell, port, load, margin, slew, slew_margin = retimed["c_far"]
    retimed["c_far"] = (pin, cell, port, load + 11.2 * AF, margin - 11.2 * AF, slew, slew_margin)
    ledger = guard._ledger({("func", "slow"): table(retimed), ("func", "fast"): table(START_FAST)})
    assert ledger.check({"c_far": 7 * AF})[0]
    assert not ledger.check({"c_far": 8 * AF})[0]


def test_admission_typical_corner_inside_limit(config_folder, monkeypatch):
    # c_far is 10 aF inside its limit at the typical corner, taken at the
    # nominal load, so 15 aF is refused there although the slow corner's
    # bound would take 16.8 aF
    typ = dict(START_FAST, c_far=net_row(cap_past=-10 * AF))
    guard = make_guard(config_folder, monkeypatch, typ=typ)
    ledger = guard._ledger({("func", "slow"): table(START_SLOW), ("func", "fast"): table(START_FAST),
                            ("func", "typ"): table(typ)})
    assert ledger.check({"c_far": 9 * AF})[0]
    admitted, reason = ledger.check({"c_far": 15 * AF})
    assert not admitted
    assert "c_far" in reason and "typ" in reason


# Under "noise" the moves are not used, and every net past a limit is held
# by the noise allowance alone

def test_moves_unused_under_noise(config_folder, monkeypatch):
    guard = make_guard(config_folder, monkeypatch, POLICY.replace('past_limit = "timing"', 'past_limit = "noise"'))
    assert admission_floors(guard, "slow", "c_far") == (pytest.approx(-3 * FF - CAP_NOISE, abs=1e-12), 0.0)
    assert admission_floors(guard, "slow", "s_far") == (0.0, pytest.approx(-20 * PS - SLEW_NOISE, abs=1e-12))
    assert flagged(guard, c_far=(CAP_MOVE, 0.0), s_far=(0.0, SLEW_MOVE)) == [("c_far", "capacitance"),
                                                                          ("s_far", "slew")]
