import os
import shutil
import subprocess
import time
from pathlib import Path

import pytest

from conftest import PARDALOTE, ROOT, built, built_config
from pardalote import lef, select
from pardalote.shapes import Candidate, Wire
from test_selection import D6_FEEDS, DUMPS, selector_on, via2

BATCHES = 3
BUDGET_SPENT = "the selection's budget of batches was spent"
HARD_STOP = "the pass reached its hard stop in wall time"


@pytest.fixture(scope="module")
def tech(tech_lef):
    return lef.read_tech(str(tech_lef))


class Clock:
    """Stands in for the time module of the selection. Each reading moves it
    on by `jump` seconds, and `advance` moves it by hand."""

    def __init__(self, jump=0.0):
        self.now = 1000.0
        self.jump = jump

    def monotonic(self):
        self.now += self.jump
        return self.now

    def advance(self, seconds):
        self.now += seconds


# Parallel straps on d6 (test_selection.py)
# The macro sees 10.54 mV through one TopMetal2 strap, and eight copies of
# that strap are offered 6 to 24 um above and below it. With a target of
# 0.12 of the start (1.26 mV) the batches take two, three and three of them,
# down to 3.76, 2.01 and 1.36 mV, so the hot spot is still open after three.

PARALLEL = (506000, 494000, 512000, 488000, 518000, 482000, 524000, 476000)


def parallel(number, y):
    return Candidate(number, "VDD", "strap", "TopMetal2",
                     [Wire("VDD", "TopMetal2", 5000, y - 1100, 995000, y + 1100), via2(11100, y), via2(901100, y)])


def selection(tmp_path, tech, name):
    folder = tmp_path / name
    folder.mkdir()
    offers = [parallel(number, y) for number, y in enumerate(PARALLEL, 1)]
    selector, _, _ = selector_on(folder, tech, DUMPS / "d6", D6_FEEDS, {"m1": 1e-3}, "target_share = 0.12",
                                 offers=offers)
    return selector


def outcome(selector):
    return ([(candidate.id, candidate.hotspot) for candidate in selector.taken],
            [(spot.id, spot.status, round(spot.worst, 12)) for spot in selector.hotspots])


# The batch budget (hot spots and selection document, section "Budget")
# Three batches give the same candidates whether every reading of the clock
# is ten minutes after the last or not, and whether or not a far hard stop
# is set.

def test_batches_not_seconds(tmp_path, tech, monkeypatch):
    steady = selection(tmp_path, tech, "steady")
    assert steady.run(BATCHES) is False
    assert steady.batches == BATCHES
    assert [candidate.id for candidate in steady.taken] == [1, 3, 5, 7, 8, 6, 4, 2]
    for spot in steady.hotspots:
        assert spot.status == "left" and spot.reason.startswith(BUDGET_SPENT), spot.reason

    slow = selection(tmp_path, tech, "slow")
    monkeypatch.setattr(select, "time", Clock(jump=600.0))
    assert slow.run(BATCHES) is False
    assert slow.batches == BATCHES
    assert outcome(slow) == outcome(steady)

    far = selection(tmp_path, tech, "far")
    monkeypatch.setattr(select, "time", Clock(jump=600.0))
    assert far.run(BATCHES, hard_stop=1e12) is False
    assert far.batches == BATCHES and not far.hard_stopped
    assert outcome(far) == outcome(steady)


# Wall time is only a hard stop. The clock moves 100 s with each batch and
# the stop is 150 s away, so the third batch is never begun, and the open hot
# spot is left with the hard stop's reason.

def test_hard_stop_leaves_open_hot_spots(tmp_path, tech, monkeypatch):
    reference = selection(tmp_path, tech, "reference")
    reference.run(2)

    clock = Clock()
    monkeypatch.setattr(select, "time", clock)
    stopped = selection(tmp_path, tech, "stopped")
    step = stopped.step

    def timed_step(spot):
        found = step(spot)
        clock.advance(100.0)
        return found

    stopped.step = timed_step
    assert stopped.run(10, hard_stop=clock.now + 150.0) is False
    assert stopped.hard_stopped
    assert stopped.batches == 2
    assert [candidate.id for candidate in stopped.taken] == [candidate.id for candidate in reference.taken]
    assert stopped.hotspots
    for spot in stopped.hotspots:
        assert spot.status == "left" and spot.reason.startswith(HARD_STOP), spot.reason


# The whole pass on the reduced block, twice side by side, the second from
# a copy of the checkout in another folder, so that a path written into the
# list shows as a difference. CI's own pass of the same configuration, when
# it is given, serves as the first.

def pass_on(tool, config, out, log):
    stream = open(log, "w")
    return subprocess.Popen([str(tool), "fix", str(config), "--out", str(out)],
                            stdout=stream, stderr=subprocess.STDOUT), stream


def checkout_copy(folder, config):
    """The checkout's files copied under `folder`, with its venv and built
    start linked in as a build folder that is a link would be. Returns the
    copy's tool and configuration."""
    def left_out(where, names):
        top = Path(where) == ROOT
        return [name for name in names
                if name in ("__pycache__", ".pytest_cache") or top and name in ("build", ".git")]

    copy = folder / "checkout"
    shutil.copytree(ROOT, copy, symlinks=True, ignore=left_out)
    start = copy / "build" / "memctl_small" / "start"
    start.parent.mkdir(parents=True)
    start.symlink_to((ROOT / "build" / "memctl_small" / "start").resolve())
    if (ROOT / "build" / "venv").exists():
        (copy / "build" / "venv").symlink_to((ROOT / "build" / "venv").resolve())
    return copy / "bin" / "pardalote", copy / Path(config).relative_to(ROOT)


def first_difference(first, second):
    lines = list(zip(first.read_text().splitlines(), second.read_text().splitlines()))
    for number, (a, b) in enumerate(lines, 1):
        if a != b:
            return f"line {number}: {a[:200]!r} against {b[:200]!r}"
    return f"{len(first.read_text().splitlines())} lines against {len(second.read_text().splitlines())}"


@pytest.mark.needs_build
def test_same_change_list_twice(tmp_path):
    built("memctl_small")
    config = built_config("memctl_small")
    begun = time.time()
    shared = os.environ.get("PARDALOTE_FIXED")
    passes = [("first", PARDALOTE, config), ("second", *checkout_copy(tmp_path, config))][1 if shared else 0:]
    runs = []
    for name, tool, source in passes:
        out = tmp_path / name
        runs.append((out, tmp_path / f"{name}.log", *pass_on(tool, source, out, tmp_path / f"{name}.log")))

    started = time.monotonic()
    outs = []
    for out, log, process, stream in runs:
        try:
            status = process.wait(timeout=3600)
        except subprocess.TimeoutExpired:
            for _, _, other, _ in runs:
                other.kill()
            pytest.fail(f"a pass ran past an hour; see {log}", pytrace=False)
        finally:
            stream.close()
        tail = "\n".join(log.read_text().splitlines()[-5:])
        assert status in (0, 3), f"the pass in {out} ended with status {status}:\n{tail}"
        outs.append(out)
    print(f"{len(runs)} passes side by side in {time.monotonic() - started:.0f} s")

    # CI's own pass may still be running beside this one; with
    # PARDALOTE_FIXED_WAIT set, its status must be written after this test began
    if shared:
        marker = Path(shared) / "status"
        wait = os.environ.get("PARDALOTE_FIXED_WAIT") == "1"
        deadline = time.monotonic() + (3600 if wait else 0)
        while wait and not (marker.exists() and marker.stat().st_mtime >= begun):
            if time.monotonic() > deadline:
                pytest.fail(f"CI's pass wrote no status in {shared} within an hour", pytrace=False)
            time.sleep(5)
        status = int(marker.read_text())
        assert status in (0, 3), f"CI's pass in {shared} ended with status {status}"
        outs.insert(0, Path(shared))

    first, second = (out / "changes.json" for out in outs)
    assert first.read_bytes() == second.read_bytes(), first_difference(first, second)
