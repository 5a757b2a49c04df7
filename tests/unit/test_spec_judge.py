import csv
import json
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

import pytest

from conftest import CASES, ROOT

# Every judge run here goes to a stand-in for signoff, put first on PATH
# in a temporary folder. A run fails its make target when flow/judge.py
# ends above 1, since the recipes keep exit 1 as the judge's FAIL verdict.

STAND_IN = CASES / "judge" / "signoff.py"
RUN = "memctl-fix"


@pytest.fixture
def bench(tmp_path):
    folder = tmp_path / "bin"
    folder.mkdir()
    command = folder / "signoff"
    command.write_text(f"#!{sys.executable}\n" + STAND_IN.read_text())
    command.chmod(0o755)
    environment = dict(os.environ, PATH=f"{folder}{os.pathsep}{os.environ['PATH']}")
    return tmp_path, environment


def plan(folder, name, mode, **options):
    path = Path(folder) / f"{name}.json"
    path.write_text(json.dumps({"mode": mode, **options}))
    return path


def start(bench, mode, name=RUN, options=(), **settings):
    folder, environment = bench
    out = folder / "signoff-runs" / name
    command = [sys.executable, str(ROOT / "flow" / "judge.py"), "--out", str(out), *map(str, options), "--",
               "signoff", "run", str(plan(folder, name, mode, **settings)), "-j", "4"]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                               env=environment)
    return process, out


def judge(bench, mode, name=RUN, options=(), **settings):
    process, out = start(bench, mode, name, options, **settings)
    stdout, stderr = process.communicate(timeout=120)
    return subprocess.CompletedProcess(process.args, process.returncode, stdout, stderr), out


def report(path, verdict, **checks):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps({"verdict": verdict, "checks": {
        name: {"status": status, "items": []} for name, status in checks.items()}}))
    return path


def assert_no_result(result, out):
    """Fails its target with one line naming the run, and leaves no folder
    under the run's name."""
    assert result.returncode >= 2, (result.returncode, result.stderr)
    lines = result.stderr.splitlines()
    assert len(lines) == 1, lines
    assert out.name in lines[0], lines[0]
    assert not out.exists(), sorted(str(path) for path in out.rglob("*"))


# Runs that give no result

@pytest.mark.parametrize("mode, settings", [("killed", {}), ("terminated", {}), ("silent", {}),
                                            ("silent", {"status": 1}), ("error", {}), ("truncated", {})])
def test_run_without_result_fails(bench, mode, settings):
    result, out = judge(bench, mode, **settings)
    assert_no_result(result, out)


@pytest.mark.parametrize("mode", ["killed", "silent"])
def test_partial_folder_moved_aside(bench, mode):
    result, out = judge(bench, mode)
    assert_no_result(result, out)
    dead = out.with_name(out.name + ".dead")
    assert (dead / "parasitics" / "slow.spef").is_file()
    assert not (dead / "report.json").exists()


@pytest.mark.parametrize("mode", ["error", "killed", "silent"])
def test_earlier_result_never_read(bench, mode):
    # A report left by an earlier run of the same name must not stand as
    # this run's result.
    folder, _ = bench
    out = folder / "signoff-runs" / RUN
    report(out / "report.json", "PASS", drc="pass")
    (out / "parasitics").mkdir()
    (out / "parasitics" / "slow.spef").write_text("*SPEF earlier\n")
    result, out = judge(bench, mode)
    assert_no_result(result, out)


def test_killed_under_time(bench):
    # The baseline runs the judge under /usr/bin/time, which reports the
    # signal as its own exit status.
    if not Path("/usr/bin/time").is_file():
        pytest.fail("/usr/bin/time is missing", pytrace=False)
    folder, environment = bench
    out = folder / "signoff-runs" / "memctl-baseline-8.4"
    command = [sys.executable, str(ROOT / "flow" / "judge.py"), "--out", str(out), "--",
               "/usr/bin/time", "-f", "%e", "-o", str(folder / "judge.seconds"),
               "signoff", "run", str(plan(folder, "timed", "killed"))]
    result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=120)
    assert result.returncode >= 2
    assert out.name in result.stderr.splitlines()[-1]
    assert not out.exists()


# Runs that give a result

@pytest.mark.parametrize("mode, status", [("pass", 0), ("open", 0), ("fail", 1)])
def test_verdict_is_a_result(bench, mode, status):
    result, out = judge(bench, mode, checks={"drc": "pass", "electrical": "fail" if mode == "fail" else "pass"})
    assert result.returncode == status, result.stderr
    assert json.loads((out / "report.json").read_text())["verdict"] == mode.upper()
    assert not out.with_name(out.name + ".dead").exists()


def test_result_held_to_start(bench):
    folder, _ = bench
    start_report = report(folder / "start" / "report.json", "FAIL", drc="pass", electrical="fail")

    # A check that fails on the start too leaves the FAIL verdict a result
    result, _ = judge(bench, "fail", options=["--against", start_report],
                      checks={"drc": "pass", "electrical": "fail"})
    assert result.returncode == 1, result.stderr

    # One that the start passes fails the target and is named
    result, out = judge(bench, "fail", options=["--against", start_report],
                        checks={"drc": "fail", "electrical": "fail"})
    assert result.returncode >= 2
    assert "drc" in result.stderr and out.name in result.stderr
    assert "electrical" not in result.stderr.splitlines()[-1]


def test_start_report_missing_fails(bench):
    folder, _ = bench
    result, _ = judge(bench, "pass", options=["--against", folder / "start" / "report.json"])
    assert result.returncode >= 2
    assert "report.json" in result.stderr


# Slots

def overlap(log):
    """The most runs that were between their start and end at once."""
    events = []
    for line in Path(log).read_text().splitlines():
        kind, _, moment = line.split()
        events.append((float(moment), 1 if kind == "end" else 0, kind))
    running = peak = 0
    for _, _, kind in sorted(events):
        running += 1 if kind == "start" else -1
        peak = max(peak, running)
    return peak


@pytest.mark.parametrize("slots, runs, peak", [(1, 2, 1), (2, 3, 2), (0, 3, 3)])
def test_slots_bound_runs_at_once(bench, slots, runs, peak):
    folder, _ = bench
    log = folder / "runs.log"
    options = ["--slots", slots, "--locks", folder / "build" / "judge-slots"]
    processes = [start(bench, "pass", f"memctl-baseline-{number}", options, seconds=2.0, log=str(log))
                 for number in range(runs)]
    for process, out in processes:
        process.communicate(timeout=120)
        assert process.returncode == 0
        assert (out / "report.json").is_file()
    assert overlap(log) == peak
    assert len(log.read_text().splitlines()) == 2 * runs


def test_slot_freed_by_killed_run(bench):
    folder, _ = bench
    log = folder / "runs.log"
    options = ["--slots", 1, "--locks", folder / "build" / "judge-slots"]
    first, first_out = start(bench, "killed", "memctl-fix", options, seconds=1.0, log=str(log))
    time.sleep(0.5)
    second, second_out = start(bench, "pass", "ecc-fix", options, seconds=0.5, log=str(log))
    first.communicate(timeout=60)
    second.communicate(timeout=60)
    assert first.returncode >= 2 and second.returncode == 0
    assert (second_out / "report.json").is_file() and not first_out.exists()
    assert overlap(log) == 1


def test_slot_freed_when_wrapper_killed(bench):
    # Killing the judge step itself (as make does on an interrupt) must not
    # keep the slot. The stand-in that it started runs on and is ended here.
    folder, _ = bench
    log = folder / "runs.log"
    options = ["--slots", 1, "--locks", folder / "build" / "judge-slots"]
    first, _ = start(bench, "pass", "memctl-fix", options, seconds=30.0, log=str(log))
    stand_in = None
    try:
        for _ in range(100):
            if log.exists() and log.read_text().startswith("start"):
                stand_in = int(log.read_text().split()[1])
                break
            time.sleep(0.1)
        assert stand_in is not None, "the first run never started"
        first.send_signal(signal.SIGKILL)
        first.wait(timeout=30)

        began = time.monotonic()
        second, second_out = start(bench, "pass", "ecc-fix", options)
        second.communicate(timeout=60)
        assert second.returncode == 0 and (second_out / "report.json").is_file()
        assert time.monotonic() - began < 20
    finally:
        if stand_in is not None:
            try:
                os.kill(stand_in, signal.SIGKILL)
            except ProcessLookupError:
                pass


def test_tool_left_running_holds_no_slot(bench):
    folder, _ = bench
    orphan = folder / "orphan.pid"
    options = ["--slots", 1, "--locks", folder / "build" / "judge-slots"]
    try:
        result, _ = judge(bench, "pass", "memctl-fix", options, orphan=str(orphan))
        assert result.returncode == 0
        began = time.monotonic()
        result, out = judge(bench, "pass", "ecc-fix", options)
        assert result.returncode == 0 and (out / "report.json").is_file()
        assert time.monotonic() - began < 20
    finally:
        if orphan.exists():
            try:
                os.kill(int(orphan.read_text()), signal.SIGKILL)
            except ProcessLookupError:
                pass


def make_judge(block, *settings):
    result = subprocess.run(["make", "-s", "--no-print-directory", *settings,
                             "--eval", "spec-judge-%: ; @echo $(call judge,$*)", f"spec-judge-{block}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    return result.stdout.split()


@pytest.mark.parametrize("block, settings, slots", [("memctl", (), "2"), ("ecc", (), "2"),
                                                    ("memctl", ("JUDGE_SLOTS=3",), "3"),
                                                    ("memctl_small", (), "0"), ("ecc_small", (), "0")])
def test_make_gives_full_size_runs_a_slot(block, settings, slots):
    words = make_judge(block, *settings)
    assert "flow/judge.py" in words
    assert words[words.index("--slots") + 1] == slots
    assert words[words.index("--locks") + 1] == str(ROOT / "build" / "judge-slots")


# Judge targets in a copy of the make files
# The recipes run in a scratch copy with the stand-in as SIGNOFF and
# BUILD in the test's folder, so nothing of the checkout is written.

def make_copy(folder):
    copy = folder / "checkout"
    for name in ("Makefile", "mk", "flow/judge.py", "flow/record_rows.py", "designs/ecc.json",
                 "runs/signoff.csv"):
        source = ROOT / name
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy(source, target)
    return copy


def make(bench, copy, target, *settings):
    folder, environment = bench
    command = ["make", "--no-print-directory", target, f"BUILD={folder / 'build'}", f"PYTHON={sys.executable}",
               "SIGNOFF=signoff", "MEMCTL_CORES=1", *settings]
    return subprocess.run(command, cwd=copy, capture_output=True, text=True, env=environment, timeout=300)


@pytest.mark.parametrize("mode", ["killed", "silent"])
def test_start_judge_target_takes_no_files_from_a_dead_run(bench, mode):
    folder, _ = bench
    copy = make_copy(folder)
    (folder / "build" / "memctl" / "start").mkdir(parents=True)
    (copy / "signoff").mkdir()
    shutil.copy(plan(folder, "memctl", mode), copy / "signoff" / "memctl.toml")
    result = make(bench, copy, "memctl-judge")
    assert result.returncode != 0
    assert any("memctl-start-full" in line for line in result.stderr.splitlines()), result.stderr
    assert not (folder / "build" / "signoff" / "memctl-start-full").exists()
    assert not list((folder / "build" / "memctl" / "start").iterdir())


def test_start_judge_target_takes_files_from_a_result(bench):
    folder, _ = bench
    copy = make_copy(folder)
    (folder / "build" / "memctl" / "start").mkdir(parents=True)
    (copy / "signoff").mkdir()
    shutil.copy(plan(folder, "memctl", "fail"), copy / "signoff" / "memctl.toml")
    result = make(bench, copy, "memctl-judge")
    assert result.returncode == 0, result.stderr
    assert sorted(path.name for path in (folder / "build" / "memctl" / "start").iterdir()) == \
        ["fast.spef", "instances.tsv", "slow.spef", "typ.spef"]


def rows(path):
    with open(path, newline="") as stream:
        return list(csv.reader(stream))


def test_fix_judge_target_holds_result_to_start(bench):
    # The result gets the start's record rows before it is judged, and a
    # check that fails on the result but passes on the start fails the
    # target.
    folder, _ = bench
    copy = make_copy(folder)
    record = copy / "runs" / "signoff.csv"
    before = rows(record)
    start_rows = sorted((figure, value) for name, figure, value in before[1:] if name == "memctl-start")
    assert start_rows, "runs/signoff.csv has no memctl-start rows"
    report(folder / "build" / "signoff" / "memctl-start-full" / "report.json", "FAIL",
           drc="pass", electrical="fail")
    (copy / "signoff").mkdir()

    shutil.copy(plan(folder, "memctl", "fail", checks={"drc": "pass", "electrical": "fail"}),
                copy / "signoff" / "memctl.toml")
    result = make(bench, copy, "memctl-fix-judge")
    assert result.returncode == 0, result.stderr
    after = rows(record)
    assert after[0] == before[0]
    assert sorted((figure, value) for name, figure, value in after[1:] if name == "memctl-fix") == start_rows
    others = sorted(row for row in before[1:] if row[0] != "memctl-fix")
    assert sorted(row for row in after[1:] if row[0] != "memctl-fix") == others

    shutil.copy(plan(folder, "memctl", "fail", checks={"drc": "fail", "electrical": "fail"}),
                copy / "signoff" / "memctl.toml")
    result = make(bench, copy, "memctl-fix-judge")
    assert result.returncode != 0
    assert any("drc" in line and "memctl-fix" in line for line in result.stderr.splitlines()), result.stderr


# Record rows

def record_rows(record, source, target):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "record_rows.py"), "--from", source, "--to", target,
                           "--record", str(record)], capture_output=True, text=True, timeout=60)


def test_record_rows_copied(tmp_path):
    record = tmp_path / "signoff.csv"
    record.write_text("name,figure,value\necc-start,area_um2,1200.5\necc-start,wns_ns,0.12\n"
                      "ecc-fix,area_um2,999\nmemctl-start,area_um2,3000\n")
    result = record_rows(record, "ecc-start", "ecc-fix")
    assert result.returncode == 0, result.stderr
    found = rows(record)
    assert found[0] == ["name", "figure", "value"]
    assert sorted(found[1:]) == sorted([["ecc-start", "area_um2", "1200.5"], ["ecc-start", "wns_ns", "0.12"],
                                        ["ecc-fix", "area_um2", "1200.5"], ["ecc-fix", "wns_ns", "0.12"],
                                        ["memctl-start", "area_um2", "3000"]])


@pytest.mark.parametrize("text, words", [
    ("name,figure,value\nmemctl-start,area_um2,3000\n", "ecc-start"),
    ("name,figure\necc-start,area_um2\n", "signoff.csv"),
    ("name,figure,value\necc-start,area_um2,1200.5\necc-start,wns_ns\n", "line 3"),
    ("name,figure,value\necc-start,area_um2,big\n", "line 2"),
])
def test_record_rows_refused(tmp_path, text, words):
    record = tmp_path / "signoff.csv"
    record.write_text(text)
    result = record_rows(record, "ecc-start", "ecc-fix")
    assert result.returncode != 0
    lines = result.stderr.splitlines()
    assert len(lines) == 1 and words in lines[0], lines
    assert record.read_text() == text


def test_record_rows_missing_record(tmp_path):
    result = record_rows(tmp_path / "signoff.csv", "ecc-start", "ecc-fix")
    assert result.returncode != 0
    assert "signoff.csv" in result.stderr
