import re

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

CAP_LIMIT = 64 * FF
SLEW_LIMIT = 0.595

# Noise allowances, bands and the unedited round's moves of the full memory
# controller
CAP_NOISE = 1.25 * AF
SLEW_NOISE = 5 * FS
CAP_BAND = 2 * FF
SLEW_BAND = 10 * PS
CAP_MOVE = 5.4 * AF
SLEW_MOVE = 0.0


# Reading the keys

def with_policy(config_folder, lines, name="block"):
    path = config_folder.folder / f"{name}.toml"
    path.write_text(config_folder.text.replace("timing_guard_ns = 0.010", "timing_guard_ns = 0.010\n" + lines, 1))
    return path


def test_bands_default_to_zero(config_folder):
    policy = config_module.load(config_folder.path).policy
    assert policy.past_limit_band_pf == 0
    assert policy.past_limit_band_ns == 0


def test_bands_read(config_folder):
    path = with_policy(config_folder, 'past_limit = "timing"\npast_limit_band_pf = 0.002\n'
                                      "past_limit_band_ns = 0.010")
    policy = config_module.load(path).policy
    assert policy.past_limit_band_pf == pytest.approx(0.002, abs=1e-12)
    assert policy.past_limit_band_ns == pytest.approx(0.010, abs=1e-12)


@pytest.mark.parametrize("lines", [
    "past_limit_band_pf = 0\npast_limit_band_ns = 0",
    'past_limit = "noise"\npast_limit_band_pf = 0.002\npast_limit_band_ns = 0.010',
], ids=["zero", "under_noise"])
def test_bands_accepted(config_folder, lines):
    config_module.load(with_policy(config_folder, lines))


@pytest.mark.parametrize("key, value", [
    ("past_limit_band_pf", "-0.002"),
    ("past_limit_band_ns", "-0.010"),
    ("past_limit_band_pf", '"0.002"'),
    ("past_limit_band_ns", "true"),
    ("past_limit_band_pf", "[0.002]"),
    ("past_limit_band_ns", "nan"),
])
def test_bad_band_refused(config_folder, key, value):
    path = with_policy(config_folder, f"{key} = {value}")
    with pytest.raises(InputError, match=re.escape(f"policy.{key}")) as caught:
        config_module.load(path)
    assert str(path) in str(caught.value)


@pytest.mark.parametrize("key", ["past_limit_band_pf", "past_limit_band_ns"])
def test_bad_band_refused_by_check(config_folder, key):
    path = with_policy(config_folder, f"{key} = -0.001")
    assert_refused(run_pardalote("check", path), path, key)


# A guard built from a configuration
# The constructor is run up to its input checks, so the policy is read as in
# a pass, and the start tables that the timer sessions would make are filled
# in by hand. Every net below is past a limit at the slow corner only.

class Stop(Exception):
    pass


class Slopes:
    def slopes(self, cell, port, load):
        return (1.0, 10.0)

    def worst(self):
        return (1.0, 10.0)


def cap_row(past):
    """An SRAM data output `past` pF over its 64 fF capacitance limit."""
    return ("u_rdata/A_DOUT[0]", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "A_DOUT[0]",
            CAP_LIMIT + past, -past, 0.2, 0.3)


def slew_row(past):
    """An SRAM input driven by a buffer, `past` ns over its 0.595 ns slew limit."""
    return ("u_abuf/X", "sg13g2_buf_4", "X", 20 * FF, 30 * FF, SLEW_LIMIT + past, -past)


def start_nets(corner):
    if corner == "fast":
        return {"rdata_0": cap_row(-6 * FF), "rdata_17": cap_row(-6 * FF), "rdata_far": cap_row(-6 * FF),
                "addr_3": slew_row(-0.2), "addr_far": slew_row(-0.2), "quiet": cap_row(-10 * FF)}
    return {"rdata_0": cap_row(0.97 * FF),
            "rdata_17": cap_row(0.69 * FF),
            "rdata_far": cap_row(3 * FF),
            "addr_3": slew_row(4 * PS),
            "addr_far": slew_row(12 * PS),
            "quiet": cap_row(-10 * FF)}


def table(nets):
    return {"endpoints": (["e/D"], np.array([1.0]), np.array([1.0])), "setup": np.array([1.0]),
            "hold": np.array([1.0]), "nets": nets, "paths": []}


def band_guard(config_folder, monkeypatch, lines, name="block"):
    config = config_module.load(with_policy(config_folder, lines, name))

    def stop(self):
        raise Stop

    monkeypatch.setattr(timing.Guard, "_check_inputs", stop)
    guard = object.__new__(timing.Guard)
    with pytest.raises(Stop):
        timing.Guard.__init__(guard, config, None, config_folder.folder / "work", log=lambda text: None)

    guard.drives = {corner: Slopes() for corner in config.corners}
    guard.start = {("func", corner): table(start_nets(corner)) for corner in guard.timed}
    guard.start_limits = {}
    guard.floors = {("func", corner, check): (["e/D"], np.array([1.0]), np.array([0.99]))
                    for corner in guard.timed for check in ("setup", "hold")}
    guard.limit_floors = guard._limit_floors()
    return guard


def flagged(guard, **slow):
    """The (net, limit) pairs that the check flags when the nets named in
    `slow` end past their limits by the given amount at the slow corner."""
    result = {key: table(dict(value["nets"])) for key, value in guard.start.items()}
    for name, (row, past) in slow.items():
        result[("func", "slow")]["nets"][name] = row(past)
    failing, nets = guard._compare(result)
    assert failing == []
    return sorted((name, what) for _, name, what in nets)


def floors(guard, name):
    """(capacitance floor, slew floor) of a net at the slow corner, as admission sees them."""
    entry = guard._ledger(guard.start).nets["slow"][name]
    return entry.cap_floor, entry.slew_floor


TIMING = (f'past_limit = "timing"\ntiming_cap_noise_pf = {CAP_NOISE!r}\ntiming_slew_noise_ns = {SLEW_NOISE!r}\n'
          f"past_limit_band_pf = {CAP_BAND!r}\npast_limit_band_ns = {SLEW_BAND!r}\n"
          f"past_limit_move_pf = {CAP_MOVE!r}\npast_limit_move_ns = {SLEW_MOVE!r}")


# Capacitance band with past_limit = "timing"
# rdata_0 and rdata_17 are 0.97 and 0.69 fF past, inside the 2 fF band, so
# each may gain no more than the 1.25 aF noise allowance. rdata_far is 3 fF
# past and may gain no more than the unedited round's 5.4 aF move.

def test_cap_inside_band_floor(config_folder, monkeypatch):
    guard = band_guard(config_folder, monkeypatch, TIMING)
    assert floors(guard, "rdata_0") == (pytest.approx(-0.97 * FF - CAP_NOISE, abs=1e-9), 0.0)
    assert floors(guard, "rdata_17") == (pytest.approx(-0.69 * FF - CAP_NOISE, abs=1e-9), 0.0)
    assert floors(guard, "quiet") == (0.0, 0.0)


def test_cap_inside_band_admission(config_folder, monkeypatch):
    guard = band_guard(config_folder, monkeypatch, TIMING)
    ledger = guard._ledger(guard.start)
    admitted, reason = ledger.check({"rdata_0": 1 * FF})
    assert not admitted
    assert "rdata_0" in reason and "noise allowance past its capacitance limit" in reason

    # 0.5 aF nominal is 0.56 aF at the slow corner, inside the allowance
    admitted, reason = ledger.check({"rdata_0": 0.5 * AF})
    assert admitted, reason


@pytest.mark.parametrize("past, expected", [
    (0.97 * FF, []),                                   # unchanged
    (0.97 * FF + 0.5 * AF, []),                        # inside the noise allowance
    (1.49 * FF, [("rdata_0", "capacitance")]),         # 65.49 fF, as the judge read it
    (1.05 * FF, [("rdata_0", "capacitance")]),
], ids=["unchanged", "inside_noise", "judge_reading", "past_floor"])
def test_cap_inside_band_check(config_folder, monkeypatch, past, expected):
    guard = band_guard(config_folder, monkeypatch, TIMING)
    assert flagged(guard, rdata_0=(cap_row, past)) == expected


def test_cap_past_band_held_to_move(config_folder, monkeypatch):
    guard = band_guard(config_folder, monkeypatch, TIMING)
    assert floors(guard, "rdata_far") == (pytest.approx(-3 * FF - CAP_MOVE, abs=1e-9), 0.0)
    ledger = guard._ledger(guard.start)
    assert not ledger.check({"rdata_far": 5 * FF})[0]

    # 4 aF nominal is 4.48 aF at the slow corner, inside the move
    admitted, reason = ledger.check({"rdata_far": 4 * AF})
    assert admitted, reason
    assert flagged(guard, rdata_far=(cap_row, 3 * FF + 5 * AF)) == []
    assert flagged(guard, rdata_far=(cap_row, 20 * FF)) == [("rdata_far", "capacitance")]


# Slew band with past_limit = "timing"
# addr_3 is 4 ps past its 0.595 ns limit, inside the 10 ps band, so it may
# gain no more than the 5 fs noise allowance. addr_far is 12 ps past, and
# the unedited round moved no slew past a limit, so it may gain none. The
# stand-in driver makes 10 ps of slew per pF, 11.2 ps at the slow corner.

def test_slew_inside_band_floor(config_folder, monkeypatch):
    guard = band_guard(config_folder, monkeypatch, TIMING)
    assert floors(guard, "addr_3") == (0.0, pytest.approx(-4 * PS - SLEW_NOISE, abs=1e-9))


def test_slew_inside_band_admission(config_folder, monkeypatch):
    guard = band_guard(config_folder, monkeypatch, TIMING)
    ledger = guard._ledger(guard.start)
    admitted, reason = ledger.check({"addr_3": 1 * FF})
    assert not admitted
    assert "addr_3" in reason and "noise allowance past its slew limit" in reason

    # 0.3 aF adds 3.4 fs at the slow corner
    admitted, reason = ledger.check({"addr_3": 0.3 * AF})
    assert admitted, reason


@pytest.mark.parametrize("past, expected", [
    (4 * PS, []),
    (4 * PS + 3 * FS, []),
    (4.1 * PS, [("addr_3", "slew")]),
    (9 * PS, [("addr_3", "slew")]),
], ids=["unchanged", "inside_noise", "just_past_floor", "past_floor"])
def test_slew_inside_band_check(config_folder, monkeypatch, past, expected):
    guard = band_guard(config_folder, monkeypatch, TIMING)
    assert flagged(guard, addr_3=(slew_row, past)) == expected


def test_slew_past_band_held_to_move(config_folder, monkeypatch):
    guard = band_guard(config_folder, monkeypatch, TIMING)
    assert floors(guard, "addr_far") == (0.0, pytest.approx(-12 * PS, abs=1e-9))
    ledger = guard._ledger(guard.start)
    assert not ledger.check({"addr_far": 0.3 * AF})[0]
    assert flagged(guard, addr_far=(slew_row, 12 * PS)) == []
    assert flagged(guard, addr_far=(slew_row, 60 * PS)) == [("addr_far", "slew")]


# Near the band's edge
# A net exactly at the edge is left out, since load less limit rounds to
# either side of it. Inside the band the noise allowance holds the net, and
# beyond it the unedited round's move, so either way it may not grow by
# 0.5 fF or 1 ps.

@pytest.mark.parametrize("name, row, what, past, grown, allowance", [
    ("rdata_far", cap_row, "capacitance", 1.99 * FF, 2.49 * FF, CAP_NOISE),
    ("rdata_far", cap_row, "capacitance", 2.01 * FF, 2.51 * FF, CAP_MOVE),
    ("addr_far", slew_row, "slew", 9.9 * PS, 10.9 * PS, SLEW_NOISE),
    ("addr_far", slew_row, "slew", 10.1 * PS, 11.1 * PS, SLEW_MOVE),
], ids=["cap_1.99fF", "cap_2.01fF", "slew_9.9ps", "slew_10.1ps"])
def test_near_band_edge(config_folder, monkeypatch, name, row, what, past, grown, allowance):
    guard = band_guard(config_folder, monkeypatch, TIMING)
    guard.start[("func", "slow")]["nets"][name] = row(past)
    guard.limit_floors = guard._limit_floors()
    assert min(floors(guard, name)) == pytest.approx(-past - allowance, abs=1e-10)
    assert flagged(guard, **{name: (row, grown)}) == [(name, what)]


# The band under "noise" and a band of zero

def test_band_unused_under_noise(config_folder, monkeypatch):
    noise = f"timing_cap_noise_pf = {CAP_NOISE!r}\ntiming_slew_noise_ns = {SLEW_NOISE!r}\n"
    banded = band_guard(config_folder, monkeypatch,
                        noise + f"past_limit_band_pf = {CAP_BAND!r}\npast_limit_band_ns = {SLEW_BAND!r}")
    plain = band_guard(config_folder, monkeypatch, noise, "plain")
    for name in start_nets("slow"):
        assert floors(banded, name) == floors(plain, name)
    assert floors(banded, "rdata_far") == (pytest.approx(-3 * FF - CAP_NOISE, abs=1e-9), 0.0)
    assert floors(banded, "addr_far") == (0.0, pytest.approx(-12 * PS - SLEW_NOISE, abs=1e-9))
    assert not banded._ledger(banded.start).check({"rdata_far": 1 * FF})[0]
    assert flagged(banded, rdata_far=(cap_row, 4 * FF), addr_far=(slew_row, 13 * PS)) == [
        ("addr_far", "slew"), ("rdata_far", "capacitance")]


# With no band every net past a limit is held to the unedited round's move,
# which defaults to zero.

@pytest.mark.parametrize("lines", [
    "",
    "past_limit_band_pf = 0.0\npast_limit_band_ns = 0.0",
], ids=["absent", "zero"])
def test_zero_band_holds_every_net_past_to_move(config_folder, monkeypatch, lines):
    guard = band_guard(config_folder, monkeypatch,
                       f'past_limit = "timing"\ntiming_cap_noise_pf = {CAP_NOISE!r}\n'
                       f"timing_slew_noise_ns = {SLEW_NOISE!r}\n{lines}")
    for name, past in (("rdata_0", 0.97 * FF), ("rdata_17", 0.69 * FF), ("rdata_far", 3 * FF)):
        assert floors(guard, name) == (pytest.approx(-past, abs=1e-10), 0.0)
    for name, past in (("addr_3", 4 * PS), ("addr_far", 12 * PS)):
        assert floors(guard, name) == (0.0, pytest.approx(-past, abs=1e-10))
    assert floors(guard, "quiet") == (0.0, 0.0)
    assert not guard._ledger(guard.start).check({"rdata_0": 1 * FF})[0]
    assert not guard._ledger(guard.start).check({"addr_3": 1 * FF})[0]
    assert flagged(guard, rdata_0=(cap_row, 1.49 * FF), addr_3=(slew_row, 9 * PS),
                   quiet=(cap_row, 0.1 * FF)) == [("addr_3", "slew"), ("quiet", "capacitance"),
                                                  ("rdata_0", "capacitance")]
