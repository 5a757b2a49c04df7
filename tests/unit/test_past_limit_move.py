import re

import numpy as np
import pytest

from conftest import assert_refused, run_pardalote
from pardalote import config as config_module
from pardalote import timing
from pardalote.errors import InputError

PS = 1e-3     # ns
FF = 1e-3     # pF
AF = 1e-6     # pF

# Memory controller after the netlist drop: the unedited round's largest move
# on a pin past a limit was 5.4 aF of load (place15462/X, 302.320953 to
# 302.315552 fF at the slow corner), and no slew moved.
CAP_MOVE = 5.4 * AF
SLEW_MOVE = 0.0
POLICY = ('past_limit = "timing"\npast_limit_band_pf = 0.002\npast_limit_band_ns = 0.010\n'
          f"past_limit_move_pf = {CAP_MOVE!r}\npast_limit_move_ns = {SLEW_MOVE!r}")


def with_policy(config_folder, lines):
    path = config_folder.folder / "block.toml"
    path.write_text(config_folder.text.replace("timing_guard_ns = 0.010", "timing_guard_ns = 0.010\n" + lines, 1))
    return path


# Reading the keys

def test_moves_default_to_zero(config_folder):
    policy = config_module.load(config_folder.path).policy
    assert (policy.past_limit_move_pf, policy.past_limit_move_ns) == (0.0, 0.0)


def test_moves_read(config_folder):
    policy = config_module.load(with_policy(config_folder, POLICY)).policy
    assert policy.past_limit_move_pf == pytest.approx(CAP_MOVE, abs=1e-15)
    assert policy.past_limit_move_ns == 0.0


@pytest.mark.parametrize("key, value", [
    ("past_limit_move_pf", "-0.0000054"),
    ("past_limit_move_ns", "-0.001"),
    ("past_limit_move_pf", '"5.4 aF"'),
    ("past_limit_move_ns", "false"),
    ("past_limit_move_pf", "inf"),
    ("past_limit_move_ns", "[0.0]"),
])
def test_bad_move_refused(config_folder, key, value):
    path = with_policy(config_folder, f"{key} = {value}")
    with pytest.raises(InputError, match=re.escape(f"policy.{key}")) as caught:
        config_module.load(path)
    assert str(path) in str(caught.value)


def test_bad_move_refused_by_check(config_folder):
    path = with_policy(config_folder, "past_limit_move_pf = -0.0000054")
    assert_refused(run_pardalote("check", path), path, "past_limit_move_pf")


# Pins of the netlist drop's start, from its slow corner
# The guard's own extraction of the start reads the judge's figures:
# _16359_ (pins place15834/A, _50212_/A2, _50135_/Y) at 2.621830 ns against
# 2.5074 ns, the SRAM data net driven by u_host.chunk[8]$_DFFE_PN0P_/Q at
# 306.273 fF and place15462/X at 302.321 fF against 300 fF. All three are
# past the 10 ps and 2 fF bands. Attempt 3's result moved the slew to
# 2.641004 ns and the load to 310.389 fF.

class Stop(Exception):
    pass


class Slopes:
    def slopes(self, cell, port, load):
        return (1.0, 10.0)

    def worst(self):
        return (1.0, 10.0)


def row(pin, cell, port, load, slew, cap_limit=0.300, slew_limit=2.5074):
    return (pin, cell, port, load, cap_limit - load, slew, slew_limit - slew)


def start_nets():
    return {"_16359_": row("_50135_/Y", "sg13g2_nor4_1", "Y", 0.100654, 2.621830),
            "chunk_8": row("u_host.chunk[8]$_DFFE_PN0P_/Q", "sg13g2_dfrbpq_1", "Q", 0.306273, 1.934567),
            "net15461": row("place15462/X", "sg13g2_buf_1", "X", 0.302321, 1.930359),
            "quiet": row("u_q/X", "sg13g2_buf_1", "X", 0.050000, 0.300000)}


def table(nets):
    return {"endpoints": (["e/D"], np.array([1.0]), np.array([1.0])), "setup": np.array([1.0]),
            "hold": np.array([1.0]), "nets": nets, "paths": []}


def move_guard(config_folder, monkeypatch, lines=POLICY):
    config = config_module.load(with_policy(config_folder, lines))

    def stop(self):
        raise Stop

    monkeypatch.setattr(timing.Guard, "_check_inputs", stop)
    guard = object.__new__(timing.Guard)
    with pytest.raises(Stop):
        timing.Guard.__init__(guard, config, None, config_folder.folder / "work", log=lambda text: None)
    guard.drives = {corner: Slopes() for corner in config.corners}
    guard.start = {("func", "slow"): table(start_nets())}
    guard.start_limits = {}
    guard.timed = ["slow"]
    guard.floors = {("func", "slow", check): (["e/D"], np.array([1.0]), np.array([0.99]))
                    for check in ("setup", "hold")}
    guard.limit_floors = guard._limit_floors()
    return guard


def flagged(guard, **loads):
    """Nets that the check flags when the named nets end with the given (load, slew)."""
    nets = start_nets()
    for name, (load, slew) in loads.items():
        nets[name] = row(*nets[name][:3], load, slew)
    failing, past = guard._compare({("func", "slow"): table(nets)})
    assert failing == []
    return sorted((name, what) for _, name, what in past)


def test_floors_from_start_and_move(config_folder, monkeypatch):
    guard = move_guard(config_folder, monkeypatch)
    floors = guard.limit_floors["slow"]
    assert floors["_16359_"] == (0.0, pytest.approx(2.5074 - 2.621830, abs=1e-9))
    assert floors["chunk_8"] == (pytest.approx(0.300 - 0.306273 - CAP_MOVE, abs=1e-12), 0.0)
    assert floors["net15461"] == (pytest.approx(0.300 - 0.302321 - CAP_MOVE, abs=1e-12), 0.0)
    assert "quiet" not in floors


def test_attempt_3_slew_refused(config_folder, monkeypatch):
    guard = move_guard(config_folder, monkeypatch)
    assert flagged(guard, _16359_=(0.100654, 2.641004)) == [("_16359_", "slew")]

    # Any added load raises the slew, and no slew move is allowed
    admitted, reason = guard._ledger(guard.start).check({"_16359_": 0.1 * AF})
    assert not admitted
    assert "_16359_" in reason and "slew" in reason


def test_attempt_3_load_refused(config_folder, monkeypatch):
    guard = move_guard(config_folder, monkeypatch)
    assert flagged(guard, chunk_8=(0.310389, 1.934567)) == [("chunk_8", "capacitance")]

    # 306.273 to 310.389 fF at the slow corner is 3.675 fF nominal
    admitted, reason = guard._ledger(guard.start).check({"chunk_8": 3.675 * FF})
    assert not admitted
    assert "chunk_8" in reason and "capacitance" in reason


@pytest.mark.parametrize("load", [0.302321 - CAP_MOVE, 0.302321, 0.302321 + CAP_MOVE],
                         ids=["5.4aF_down", "unchanged", "5.4aF_up"])
def test_unedited_start_accepted(config_folder, monkeypatch, load):
    guard = move_guard(config_folder, monkeypatch)
    assert flagged(guard, net15461=(load, 1.930359)) == []


def test_past_the_move_flagged(config_folder, monkeypatch):
    guard = move_guard(config_folder, monkeypatch)
    assert flagged(guard, net15461=(0.302321 + 10 * AF, 1.930359)) == [("net15461", "capacitance")]


def test_admission_inside_the_move(config_folder, monkeypatch):
    # 4.8 aF nominal is 5.38 aF at the slow corner, inside the 5.4 aF move,
    # and 6 aF nominal is 6.72 aF, past it
    ledger = move_guard(config_folder, monkeypatch)._ledger({("func", "slow"): table(start_nets())})
    admitted, reason = ledger.check({"net15461": 4.8 * AF})
    assert admitted, reason
    assert not ledger.check({"net15461": 6 * AF})[0]
    ledger.commit("first", {"net15461": 4 * AF})
    assert not ledger.check({"net15461": 1 * AF})[0]


def test_moves_unused_under_noise(config_folder, monkeypatch):
    guard = move_guard(config_folder, monkeypatch, POLICY.replace('"timing"', '"noise"'))
    floors = guard.limit_floors["slow"]
    assert floors["chunk_8"] == (pytest.approx(0.300 - 0.306273, abs=1e-12), 0.0)
    assert floors["net15461"] == (pytest.approx(0.300 - 0.302321, abs=1e-12), 0.0)
    assert flagged(guard, net15461=(0.302321 + CAP_MOVE, 1.930359)) == [("net15461", "capacitance")]
