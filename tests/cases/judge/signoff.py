"""Stand-in for signoff run, which ends as its JSON plan says."""

import json
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

CHECKS = {"drc": "pass", "electrical": "pass"}


def report(out, verdict, checks):
    document = {"verdict": verdict,
                "checks": {name: {"status": status, "items": [], "figures": {}, "notes": [], "seconds": 1.0}
                           for name, status in checks.items()}}
    (out / "report.json").write_text(json.dumps(document, indent=1) + "\n")


def main():
    arguments = sys.argv[1:]
    if arguments[:1] != ["run"] or "--out" not in arguments:
        print("SIGNOFF ERROR: expected run PLAN ... --out FOLDER")
        return 2
    plan = json.loads(Path(arguments[1]).read_text())
    out = Path(arguments[len(arguments) - 1 - arguments[::-1].index("--out") + 1])
    mode = plan["mode"]

    # A configuration that cannot be read ends before the folder is touched
    if mode == "error":
        print("SIGNOFF ERROR: the configuration cannot be read")
        return 2

    shutil.rmtree(out, ignore_errors=True)
    (out / "parasitics").mkdir(parents=True)
    (out / "power").mkdir()
    for corner in ("slow", "fast", "typ"):
        (out / "parasitics" / f"{corner}.spef").write_text(f"*SPEF {corner}\n")
    (out / "power" / "instances.tsv").write_text("instance\ttotal_w\n")

    log = plan.get("log")
    if log:
        with open(log, "a") as stream:
            stream.write(f"start {os.getpid()} {time.time():.3f}\n")
    if plan.get("orphan"):
        tool = subprocess.Popen(["sleep", "60"], start_new_session=True, close_fds=False,
                                stdin=subprocess.DEVNULL, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        Path(plan["orphan"]).write_text(f"{tool.pid}\n")
    time.sleep(plan.get("seconds", 0))
    if log:
        with open(log, "a") as stream:
            stream.write(f"end {os.getpid()} {time.time():.3f}\n")

    checks = plan.get("checks", CHECKS)
    if mode == "killed":
        os.kill(os.getpid(), signal.SIGKILL)
    if mode == "terminated":
        os.kill(os.getpid(), signal.SIGTERM)
    if mode == "silent":
        return plan.get("status", 0)
    if mode == "truncated":
        (out / "report.json").write_text('{"verdict": "PA')
        return 0
    verdict = {"pass": "PASS", "open": "OPEN", "fail": "FAIL"}[mode]
    report(out, verdict, checks)
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
