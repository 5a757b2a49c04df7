import json
import shutil
from argparse import Namespace

import pytest

from conftest import assert_refused, assert_refused_late, built, built_config, relocated_config, run_pardalote
from pardalote import fix, timing
from pardalote.select import Selector


def change_list(folder):
    return json.loads((folder / "changes.json").read_text())


# Nets learned after a failed check
# A setup path launched through clk_root and clk_a and captured through
# clk_root and clk_b, with data nets d1 and d2. The selection learns the
# losing side of a row, which leaves out every clock net that the path
# shares with its capture clock and the whole capture clock of a setup path.
# The rework must keep clear of all the clock nets as well.

class Learner:
    def __init__(self):
        self.avoided = {}
        self._avoid_index = None

    def avoid(self, rows):
        return Selector.avoid(self, rows)


CLOCKS = {"clk_root", "clk_a", "clk_b"}
SETUP = ("setup", "r2/D", -0.0012, ["clk_root", "clk_a", "d1", "d2"], ["clk_root", "clk_b"])
HOLD = ("hold", "r3/D", 0.0043, ["clk_root", "clk_a", "d3"], ["clk_root", "clk_b"])


def test_plain_rows_miss_clock_nets():
    learner = Learner()
    learner.avoid([SETUP, HOLD])
    assert set(learner.avoided) == {"clk_a", "d1", "d2", "clk_b"}


def test_clock_nets_learned():
    learner = Learner()
    assert learner.avoid(fix.learned_rows([SETUP], CLOCKS)) == 5
    assert set(learner.avoided) == {"clk_root", "clk_a", "clk_b", "d1", "d2"}
    assert learner.avoided["clk_b"].startswith("r2/D (setup")


def test_clock_nets_learned_for_hold():
    # Hold loses nothing on its data nets, so d3 stays free.
    learner = Learner()
    learner.avoid(fix.learned_rows([HOLD], CLOCKS))
    assert set(learner.avoided) == {"clk_root", "clk_a", "clk_b"}


# Removal after the third timing round (R2)
# The guard is the real one, except that its check also reports the first
# candidate still taken as below its floor, in each of the first four
# rounds. Rounds one to three rework the hot spots of what they remove. The
# fourth removes without rework, and must be followed by further checks
# until one is clean. The grid is then solved again, so the report's drop
# after the pass is the drop of the written database.

class LateOffenders(timing.Guard):
    injected = []
    hotspots = []

    def verify(self, odb, candidates, *args, **kwargs):
        found = set(super().verify(odb, candidates, *args, **kwargs))
        taken = sorted(candidates, key=lambda candidate: candidate.id)
        self.planted = False
        if len(type(self).injected) < 4 and taken:
            type(self).injected.append(taken[0].id)
            type(self).hotspots.append(taken[0].hotspot)
            found.add(taken[0].id)
            self.planted = True
        return sorted(found)

    # A planted offender stands for a view outside its band, which the real
    # figures of the reduced block never are
    def bar_held(self):
        if getattr(self, "planted", False):
            return False, "a planted offender"
        return super().bar_held()


@pytest.fixture(scope="module")
def late_removal(tmp_path_factory):
    config = built_config("memctl_small")
    start = built("memctl_small")
    LateOffenders.injected = []
    LateOffenders.hotspots = []
    work = tmp_path_factory.mktemp("late_removal")
    out = work / "fix"

    # The headroom step's two routes add minutes and nothing that the removal
    # rounds read, so this pass leaves it out
    config = relocated_config(config, work)
    text = config.read_text()
    assert "\nroom = true\n" in text, f"{config} no longer turns the headroom step on"
    config.write_text(text.replace("\nroom = true\n", "\nroom = false\n"))
    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(timing, "Guard", LateOffenders)
        status = fix.main(Namespace(config=str(config), out=str(out)))
    assert start.exists()
    return config, work, out, status


@pytest.mark.needs_build
def test_r2_removal_until_clean(late_removal):
    _, _, out, status = late_removal

    assert status in (0, 3)
    report = json.loads((out / "report.json").read_text())
    assert LateOffenders.injected, "fix took no candidate, so nothing could be removed"
    assert report["timing_rounds"] >= len(LateOffenders.injected) + 1
    written = {shape["candidate"] for shape in change_list(out)["shapes"]}
    assert not written & set(LateOffenders.injected)
    # The fourth removal comes after the third round, without rework. Its hot
    # spot is either still under target or left with the removal's reason.
    if len(LateOffenders.injected) == 4:
        spot = next(spot for spot in report["hotspots"] if spot["id"] == LateOffenders.hotspots[-1])
        if spot["drop_after_mv"] > spot["target_mv"]:
            assert spot["status"] == "left"
            assert spot["reason"] == "its candidates were removed after the timing check on the written result"
        else:
            assert spot["status"] == "closed"


# The written database, analyzed afresh, shows the drop that the report gives
# after the pass, within 0.2 uV. The report's drop comes from the start grid
# with the taken shapes added, so added Via1 arrays must land on Metal1 and
# added nodes in a feed square must be held as a fresh build of the written
# database has them.
@pytest.mark.needs_build
def test_r2_written_drop_matches_report(late_removal):
    config, work, out, status = late_removal
    assert status in (0, 3)
    report = json.loads((out / "report.json").read_text())

    copy = relocated_config(config, work, odb=out / "result.odb")
    result = run_pardalote("analyze", copy, "--out", work / "again", timeout=1800)
    assert result.returncode in (0, 3), result.stderr
    again = json.loads((work / "again" / "report.json").read_text())
    for net, worst in report["worst"].items():
        assert again["worst"][net]["before_mv"] == pytest.approx(worst["after_mv"], abs=2e-4), net


# Timing inputs refused by the pass

@pytest.mark.needs_build
def test_unknown_corner_refused(tmp_path):
    # Sign-off scales capacitance by 1.12 at slow and 0.88 at fast; a third name has no scale.
    config = built_config("memctl_small")
    copy = relocated_config(config, tmp_path)
    text = copy.read_text()
    assert "[corner.fast]" in text
    copy.write_text(text.replace("[corner.fast]", "[corner.typical]"))
    out = tmp_path / "fix"
    result = run_pardalote("fix", copy, "--out", out, timeout=1800)
    assert_refused_late(result, copy, out, "typical")

    # check reads every input, so it refuses the same configuration.
    assert_refused(run_pardalote("check", copy), copy, "typical")


@pytest.mark.needs_build
def test_sdc_without_derate_refused(tmp_path):
    from pardalote import config as config_module
    config = built_config("memctl_small")
    sdc = config_module.load(config).modes[0].sdc
    stripped = tmp_path / "no_derate.sdc"
    lines = open(sdc).read().splitlines(keepends=True)
    kept = [line for line in lines if not line.lstrip().startswith("set_timing_derate")]
    assert len(kept) < len(lines), f"{sdc} sets no derate to take out"
    stripped.write_text("".join(kept))
    copy = relocated_config(config, tmp_path, sdc=stripped)
    out = tmp_path / "fix"
    result = run_pardalote("fix", copy, "--out", out, timeout=1800)
    assert_refused_late(result, stripped, out, "derate")

    # check reads every input, so it refuses the same configuration.
    assert_refused(run_pardalote("check", copy), stripped, "derate")


# A start rebuilt during the pass
# The database is changed after the pass took its hash and before the guard
# reads it. The guard's copy no longer matches, so the pass stops on bad
# input and writes nothing.

class RebuiltStart(timing.Guard):
    def __init__(self, config, *args, **kwargs):
        with open(config.block.odb, "ab") as stream:
            stream.write(b"\0")
        super().__init__(config, *args, **kwargs)


@pytest.mark.needs_build
def test_start_rebuilt_during_pass(tmp_path, monkeypatch, capsys):
    config = built_config("memctl_small")
    odb = tmp_path / "6_final.odb"
    shutil.copyfile(built("memctl_small"), odb)
    copy = relocated_config(config, tmp_path, odb=odb)
    monkeypatch.setattr(timing, "Guard", RebuiltStart)
    out = tmp_path / "fix"

    assert fix.main(Namespace(config=str(copy), out=str(out))) == 2
    line = capsys.readouterr().err.splitlines()[-1]
    assert line.startswith(f"pardalote: {odb}: changed during the pass"), line
    assert not out.exists()


# The check on the unchanged start
# Start views and check are extracted and timed the same way, so the check of
# the start database itself, with no candidate taken, finds no endpoint below
# its floor.

@pytest.mark.needs_build
def test_check_of_start_is_clean(tmp_path):
    from pardalote import config as config_module
    from pardalote import dump as dump_module
    config = config_module.load(built_config("memctl_small"))
    dump_module.write(config, tmp_path / "dump")
    dump = dump_module.read(tmp_path / "dump")
    guard = timing.Guard(config, dump, tmp_path / "timing")
    assert list(guard.verify(config.block.odb, [], expected_sha256=guard.odb_sha256)) == []
    below = sorted((tmp_path / "timing").glob("verify-*/below.tsv"))
    assert below, "the check wrote no below.tsv"
    rows = [line for line in below[-1].read_text().splitlines()[1:] if line.strip()]
    assert rows == [], f"{len(rows)} rows below their floors on the start, first {rows[:2]}"
