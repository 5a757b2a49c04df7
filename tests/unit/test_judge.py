import fcntl
import json
import subprocess
import sys
import time

import pytest

from conftest import ROOT

JUDGE = ROOT / "flow" / "judge.py"
RECORD_ROWS = ROOT / "flow" / "record_rows.py"

# A stand-in for signoff. Its first argument says how the run ends, and the
# judge wrapper appends --out FOLDER. It leaves a parasitics file first, as a
# real run does before it is killed.
STAND_IN = r"""#!/bin/sh
mode=$1; out=$3
mkdir -p "$out"; echo partial > "$out/slow.spef"
report() { echo "{\"verdict\": \"$1\", \"checks\": {$2}}" > "$out/report.json"; }
case $mode in
  killed) kill -9 $$ ;;
  silent) exit 1 ;;
  error) exit 2 ;;
  fail) report FAIL '"electrical": {"status": "fail", "items": []}, "drc": {"status": "pass", "items": []}'; exit 1 ;;
  drc) report FAIL '"electrical": {"status": "fail", "items": []}, "drc": {"status": "fail", "items": []}'; exit 1 ;;
  tool) report FAIL '"ir": {"status": "error", "items": [{"name": "run", "status": "error", "text": "openroad exited with -9: out of memory"}]}'; exit 1 ;;
  pass) report PASS ''; exit 0 ;;
esac
"""

START = {"verdict": "FAIL", "checks": {"electrical": {"status": "fail", "items": []},
                                       "drc": {"status": "pass", "items": []}}}


@pytest.fixture
def stand_in(tmp_path):
    path = tmp_path / "signoff"
    path.write_text(STAND_IN)
    path.chmod(0o755)
    return path


def judge(tmp_path, stand_in, mode, *options):
    out = tmp_path / "signoff-runs" / "memctl-fix"
    result = subprocess.run([sys.executable, str(JUDGE), "--out", str(out), *map(str, options), "--",
                             str(stand_in), mode], capture_output=True, text=True, timeout=60)
    return result, out


# A run that gives no result fails with one line naming it, and leaves no
# folder that a later step could read as its result.

@pytest.mark.parametrize("mode, words", [("killed", "killed by SIGKILL"), ("silent", "no report.json"),
                                         ("error", "exited with 2"), ("tool", "check ir was killed")])
def test_no_result(tmp_path, stand_in, mode, words):
    result, out = judge(tmp_path, stand_in, mode)
    assert result.returncode == 2
    lines = result.stderr.splitlines()
    assert len(lines) == 1 and lines[0].startswith("judge run memctl-fix: no result"), lines
    assert words in lines[0]
    assert not out.exists()
    assert (out.parent / "memctl-fix.dead" / "slow.spef").is_file()


def test_fail_verdict_is_a_result(tmp_path, stand_in):
    result, out = judge(tmp_path, stand_in, "fail")
    assert result.returncode == 1, result.stderr
    assert (out / "report.json").is_file()


def test_earlier_folders_removed(tmp_path, stand_in):
    out = tmp_path / "signoff-runs" / "memctl-fix"
    (out / "parasitics").mkdir(parents=True)
    (out.parent / "memctl-fix.dead").mkdir()
    result, out = judge(tmp_path, stand_in, "pass")
    assert result.returncode == 0, result.stderr
    assert not (out / "parasitics").exists()
    assert not (out.parent / "memctl-fix.dead").exists()


# Held to the start, a result may fail only what the start fails.

def test_against_the_start(tmp_path, stand_in):
    start = tmp_path / "start.json"
    start.write_text(json.dumps(START))
    assert judge(tmp_path, stand_in, "fail", "--against", start)[0].returncode == 1
    result, _ = judge(tmp_path, stand_in, "drc", "--against", start)
    assert result.returncode == 3
    assert result.stderr.splitlines() == [f"judge run memctl-fix: fails drc, which its start passes ({start})"]


def test_against_a_missing_start(tmp_path, stand_in):
    result, out = judge(tmp_path, stand_in, "pass", "--against", tmp_path / "absent.json")
    assert result.returncode == 2
    assert "absent.json is missing" in result.stderr
    assert not out.exists()


def test_against_an_unreadable_start(tmp_path, stand_in):
    start = tmp_path / "start.json"
    start.write_text('{"verdict": "FAIL"}')
    result, _ = judge(tmp_path, stand_in, "pass", "--against", start)
    assert result.returncode == 2
    assert "start.json cannot be read" in result.stderr


# With one slot held, a run waits until it is free.

def test_slot_waits(tmp_path, stand_in):
    locks = tmp_path / "locks"
    locks.mkdir()
    with open(locks / "slot-1", "w") as held:
        fcntl.flock(held, fcntl.LOCK_EX)
        out = tmp_path / "signoff-runs" / "memctl-fix"
        waiting = subprocess.Popen([sys.executable, str(JUDGE), "--out", str(out), "--slots", "1",
                                    "--locks", str(locks), "--", str(stand_in), "pass"],
                                   stderr=subprocess.PIPE, text=True)
        time.sleep(2)
        assert waiting.poll() is None and not out.exists()
    assert waiting.wait(timeout=30) == 0
    assert (out / "report.json").is_file()
    assert "waiting for one of 1 judge slots" in waiting.stderr.read()


# Record rows

RECORD = ("name,figure,value\n"
          "memctl-start,power_mw,66.6963\n"
          "memctl-start,setup_slack_ns,0.223556\n"
          "memctl-fix,setup_slack_ns,-1.69541\n")


def record_rows(path, *arguments):
    return subprocess.run([sys.executable, str(RECORD_ROWS), "--record", str(path), *arguments],
                          capture_output=True, text=True, timeout=60)


def test_rows_copied(tmp_path):
    path = tmp_path / "signoff.csv"
    path.write_text(RECORD)
    assert record_rows(path, "--from", "memctl-start", "--to", "memctl-fix").returncode == 0
    assert path.read_text() == ("name,figure,value\n"
                                "memctl-fix,power_mw,66.6963\n"
                                "memctl-fix,setup_slack_ns,0.223556\n"
                                "memctl-start,power_mw,66.6963\n"
                                "memctl-start,setup_slack_ns,0.223556\n")
    before = path.stat().st_mtime_ns
    again = record_rows(path, "--from", "memctl-start", "--to", "memctl-fix")
    assert again.returncode == 0 and "unchanged" in again.stdout
    assert path.stat().st_mtime_ns == before


@pytest.mark.parametrize("text, words", [(RECORD.replace("memctl-start", "ecc-start"), "no row for memctl-start"),
                                         ("name,value\n", "first line"),
                                         (RECORD + "memctl-start,cells\n", "line 5"),
                                         (RECORD + "memctl-start,cells,many\n", "not a number")])
def test_rows_refused(tmp_path, text, words):
    path = tmp_path / "signoff.csv"
    path.write_text(text)
    result = record_rows(path, "--from", "memctl-start", "--to", "memctl-fix")
    assert result.returncode == 2
    assert words in result.stderr and str(path) in result.stderr
    assert path.read_text() == text


def test_rows_of_this_checkout():
    # The fix runs' committed rows are their starts' rows.
    rows = [line.split(",") for line in (ROOT / "runs" / "signoff.csv").read_text().splitlines()[1:]]
    for block in ("memctl", "ecc"):
        start = {(figure, value) for name, figure, value in rows if name == f"{block}-start"}
        fix = {(figure, value) for name, figure, value in rows if name == f"{block}-fix"}
        assert start and fix == start, block
