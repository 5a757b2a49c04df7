from types import SimpleNamespace

import numpy as np
import pytest

from conftest import built_config
from pardalote import config as config_module
from pardalote import timing

# Cone against full read
# A retime reads back only the fanout cone of the nets whose load changed.
# After each retime the same sessions are read in full and a ledger is
# built from scratch, and the two ledgers must agree on every view's
# slacks, floors and links and on every net's slopes, margins and stages,
# to 1e-6 ns and 1e-9 pF.

pytestmark = pytest.mark.needs_build

SLACK_NS = 1e-6
CAP_PF = 1e-9


@pytest.fixture(scope="module")
def guard(tmp_path_factory):
    config = config_module.load(built_config("memctl_small"))
    lines = []
    found = timing.Guard(config, None, tmp_path_factory.mktemp("cone") / "timing", log=lines.append)
    found.lines = lines
    yield found
    found.close()


def commit(guard, key, caps):
    candidate = SimpleNamespace(id=key, shapes=())
    guard.caps[(key, ())] = (caps, {})
    guard.commit(candidate)
    return candidate


def differences(cone, full):
    found = []
    assert [view.name for view in cone.views] == [view.name for view in full.views]
    for ours, theirs in zip(cone.views, full.views):
        if ours.endpoints != theirs.endpoints:
            found.append(f"{ours.name}: endpoints differ")
            continue
        for what in ("slack", "floor", "start"):
            gap = np.abs(getattr(ours, what) - getattr(theirs, what))
            if gap.size and gap.max() > SLACK_NS:
                i = int(gap.argmax())
                found.append(f"{ours.name}: {what} of {ours.endpoints[i]} {getattr(ours, what)[i]:.6f} "
                             f"against {getattr(theirs, what)[i]:.6f} ns, {int((gap > SLACK_NS).sum())} in all")
        if set(ours.nets) != set(theirs.nets):
            found.append(f"{ours.name}: linked nets differ, first {sorted(set(ours.nets) ^ set(theirs.nets))[0]}")
        else:
            found += [f"{ours.name}: endpoints linked to {net} differ" for net in sorted(ours.nets)
                      if not np.array_equal(ours.nets[net], theirs.nets[net])][:3]
        if set(ours.shares) != set(theirs.shares) or any(
                ours.shares[net].shape != theirs.shares[net].shape
                or not np.allclose(ours.shares[net], theirs.shares[net], rtol=0, atol=1e-12) for net in ours.shares):
            found.append(f"{ours.name}: mean arrival shares differ")
    for corner, nets in full.nets.items():
        if set(cone.nets[corner]) != set(nets):
            found.append(f"{corner}: net names differ")
            continue
        for name, theirs in nets.items():
            ours = cone.nets[corner][name]
            for what, tolerance in (("slew_margin", SLACK_NS), ("cap_margin", CAP_PF), ("slew_floor", SLACK_NS),
                                    ("cap_floor", CAP_PF), ("delay", SLACK_NS), ("transition", SLACK_NS),
                                    ("slew_delay", SLACK_NS), ("load", CAP_PF), ("slew", SLACK_NS)):
                a, b = getattr(ours, what), getattr(theirs, what)
                if a != b and not abs(a - b) <= tolerance:
                    found.append(f"{corner}: {what} of {name} {a!r} against {b!r}")
            if [driven for driven, _ in ours.stages] != [driven for driven, _ in theirs.stages] or any(
                    abs(a - b) > SLACK_NS for (_, a), (_, b) in zip(ours.stages, theirs.stages)):
                found.append(f"{corner}: stages of {name} differ")
    return found


def retime_and_compare(guard, label):
    guard.retime()
    tables = guard._views(guard.sessions, guard.folder / f"full-{label}")
    found = differences(guard.ledger, guard._ledger(tables, annotated=guard._last_totals))
    assert not found, f"{len(found)} differences, first {found[:5]}"
    return guard.lines[-1]


def start_paths(guard):
    return guard.start[("func", "slow")]


def data_net(guard, number):
    nets = list(dict.fromkeys(net for check, _, _, data, _ in start_paths(guard)["paths"] if check == "setup"
                              for net in data if not net.startswith(timing.MEAN_TOKEN)))
    assert len(nets) > number, "the start tracks too few setup paths"
    return nets[number]


def reference_net(guard):
    """The net of a clock pin that port delays hang on, so its cone takes in the ports."""
    references = guard._cone_graph()[2]
    assert references, "the start's constraints hang no port delay on a reference pin"
    return references[0][0]


def test_cone_retime_equals_full_read(guard):
    """A data net, the clock leaf at a reference pin, an input port and the
    net of an output port, each a few femtofarads."""
    table = start_paths(guard)
    outputs = [name for name in table["endpoints"][0] if name in table["nets"] and name.startswith("host_")]
    assert outputs, "no output port of the host interface has a net of its own name"
    assert "host_valid" in table["nets"]
    caps = {data_net(guard, 6): 0.004, reference_net(guard): 0.003, "host_valid": 0.002, outputs[0]: 0.002}
    for number, (net, cap) in enumerate(caps.items()):
        commit(guard, f"first{number}", {net: cap})
    line = retime_and_compare(guard, "first")
    assert "a cone of" in line, line


def test_cone_retime_after_removal_equals_full_read(guard):
    """A net whose candidate is taken out returns to its extracted load."""
    taken = commit(guard, "taken", {data_net(guard, 0): 0.005})
    retime_and_compare(guard, "taken")
    guard.remove(taken)
    commit(guard, "kept", {data_net(guard, 12): 0.003})
    line = retime_and_compare(guard, "removed")
    assert "2 changed" in line, line


def test_wide_cone_is_read_in_full(guard):
    """The clock net with the widest cone reaches most of the block."""
    clocks = sorted(start_paths(guard)["clock_nets"])
    widest = max(clocks, key=lambda net: len(guard._cone({net})[0]))
    assert len(guard._cone({widest})[0]) > timing.CONE_SHARE * len(start_paths(guard)["nets"])
    commit(guard, "widest", {widest: 0.002})
    line = retime_and_compare(guard, "widest")
    assert "every net for a cone of" in line, line
