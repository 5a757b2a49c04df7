#!/usr/bin/env python3
"""One judge run in a slot, failed with one line when it gives no result."""

import argparse
import fcntl
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

FAILED = ("fail", "error")
VERDICTS = ("PASS", "OPEN", "PARTIAL", "FAIL")
# signoff reports a tool that a signal ended as "exited with -9"
KILLED_TOOL = re.compile(r"\bexited with -(\d+)\b")
WAIT_SECONDS = 5


def take_slot(folder, slots, run):
    """Holds one of `slots` lock files under `folder` until the process ends.
    Python opens files without inheritance, so the judge's tools never hold it."""
    folder.mkdir(parents=True, exist_ok=True)
    told = False
    while True:
        for number in range(1, slots + 1):
            stream = open(folder / f"slot-{number}", "w")
            try:
                fcntl.flock(stream, fcntl.LOCK_EX | fcntl.LOCK_NB)
            except BlockingIOError:
                stream.close()
                continue
            return stream
        if not told:
            print(f"judge run {run}: waiting for one of {slots} judge slots ({folder})", file=sys.stderr, flush=True)
            told = True
        time.sleep(WAIT_SECONDS)


def signal_name(number):
    try:
        return signal.Signals(number).name
    except ValueError:
        return f"signal {number}"


def death(status, out):
    """Why a run that ended with `status` gave no result, or None for a result."""
    if status < 0 or status >= 128:
        number = -status if status < 0 else status - 128
        return f"killed by {signal_name(number)}"
    if status not in (0, 1):
        return f"signoff exited with {status}"
    try:
        report = json.loads((out / "report.json").read_text())
    except FileNotFoundError:
        return "no report.json"
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        return f"report.json cannot be read ({error})"
    if not isinstance(report, dict) or report.get("verdict") not in VERDICTS \
            or not isinstance(report.get("checks"), dict):
        return "report.json has no verdict or checks"
    for name, check in sorted(report["checks"].items()):
        for item in check.get("items", []) if isinstance(check, dict) else []:
            found = KILLED_TOOL.search(str(item.get("text", "")))
            if item.get("status") in FAILED and found:
                return f"a tool of check {name} was killed by {signal_name(int(found.group(1)))}"
    return None


def failing(report_path):
    try:
        report = json.loads(Path(report_path).read_text())
        return {name for name, check in report["checks"].items() if check["status"] in FAILED}
    except (OSError, UnicodeDecodeError, json.JSONDecodeError, KeyError, TypeError, AttributeError) as error:
        raise RuntimeError(f"{report_path} cannot be read for its checks ({error!r})") from None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="the judge's folder, passed on as its --out")
    parser.add_argument("--slots", type=int, default=0, help="judge runs at once across every make, 0 for no limit")
    parser.add_argument("--locks", type=Path, help="folder of the slot lock files")
    parser.add_argument("--against", type=Path, help="the start's report.json: a check that fails here and "
                                                     "not on the start fails the run")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- signoff run CONFIG ...")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    out = arguments.out
    run = out.name
    if not command:
        parser.error("give the judge's command after --")
    if arguments.slots < 0 or arguments.slots and arguments.locks is None:
        parser.error("--slots must be 0 or more, and a limit needs --locks")
    if arguments.against is not None and not arguments.against.is_file():
        print(f"judge run {run}: {arguments.against} is missing, so the result cannot be held to its start",
              file=sys.stderr)
        return 2

    slot = take_slot(arguments.locks, arguments.slots, run) if arguments.slots else None

    # A folder left by an earlier run must never be read as this run's.
    dead = out.with_name(out.name + ".dead")
    shutil.rmtree(out, ignore_errors=True)
    shutil.rmtree(dead, ignore_errors=True)
    status = subprocess.run([*command, "--out", str(out)]).returncode
    if slot is not None:
        slot.close()

    reason = death(status, out)
    if reason is not None:
        if out.exists():
            os.replace(out, dead)
        kept = f", partial folder moved to {dead}" if dead.exists() else ""
        print(f"judge run {run}: no result, {reason}{kept}", file=sys.stderr)
        return 2

    if arguments.against is not None:
        new = sorted(failing(out / "report.json") - failing(arguments.against))
        if new:
            print(f"judge run {run}: fails {', '.join(new)}, which its start passes ({arguments.against})",
                  file=sys.stderr)
            return 3
    return status


def guarded():
    # The recipes take exit 1 as the judge's FAIL verdict, so a fault of this
    # script must never end with 1.
    try:
        return main()
    except KeyboardInterrupt:
        return 130
    except Exception as error:
        print(f"judge: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(guarded())
