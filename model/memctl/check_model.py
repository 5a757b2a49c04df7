"""Build and run one Murphi model with rumur and judge its verdict."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

STATES = re.compile(r"^\s*(\d+) states, (\d+) rules fired in (\d+)s\.\s*$")
ERRORS = re.compile(r"^\s*(\d+) error\(s\) found\.\s*$")


class ModelError(Exception):
    pass


def apply_settings(text, settings, replacements, source):
    for setting in settings:
        name, _, value = setting.partition("=")
        if not value:
            raise ModelError(f"{source}: setting '{setting}' is not NAME=VALUE")
        pattern = re.compile(rf"^(\s*{re.escape(name)}:\s*)[^;]+;", re.MULTILINE)
        text, count = pattern.subn(lambda m: f"{m.group(1)}{value};", text)
        if count != 1:
            raise ModelError(f"{source}: constant {name} found {count} times, expected once")
    for old, new in replacements:
        count = text.count(old)
        if count != 1:
            raise ModelError(f"{source}: text '{old}' found {count} times, expected once")
        text = text.replace(old, new)
    return text


def parse_verdict(log, source):
    """Return (error or None, states, rules, seconds) from a verifier's output."""
    lines = log.splitlines()
    if "Status:" not in [line.strip() for line in lines]:
        raise ModelError(f"{source}: no Status section in the verifier output")
    status_at = max(i for i, line in enumerate(lines) if line.strip() == "Status:")
    verdict = None
    errors = None
    counts = None
    for line in lines[status_at + 1:]:
        if line.strip() == "No error found.":
            verdict = "pass"
        elif ERRORS.match(line):
            errors = int(ERRORS.match(line).group(1))
            verdict = "fail"
        elif STATES.match(line):
            counts = tuple(int(g) for g in STATES.match(line).groups())
    if verdict is None or counts is None:
        raise ModelError(f"{source}: verifier output has no verdict or no state count")
    if verdict == "pass":
        return None, *counts

    # the first error is named on the line after this heading
    first = None
    for i, line in enumerate(lines):
        if line.startswith("The following is the error trace for the error:"):
            following = [text.strip() for text in lines[i + 1:i + 4] if text.strip()]
            if following:
                first = following[0]
            break
    if first is None or not errors:
        raise ModelError(f"{source}: verifier failed but names no error")
    return first, *counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", type=Path)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--set", dest="settings", action="append", default=[],
                        metavar="CONST=VALUE")
    parser.add_argument("--replace", nargs=2, action="append", default=[],
                        metavar=("OLD", "NEW"))
    parser.add_argument("--expect", default=None,
                        help="error the model must report; without it the model must pass")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--summary", type=Path)
    args = parser.parse_args()

    try:
        if not args.model.is_file():
            raise ModelError(f"{args.model}: model file not found")
        work = args.out / args.name
        work.mkdir(parents=True, exist_ok=True)
        text = apply_settings(args.model.read_text(), args.settings, args.replace, args.model)
        source = work / f"{args.name}.m"
        source.write_text(text)

        for command in (
            ["rumur", "--threads", str(args.threads), "--output", str(work / "model.c"),
             str(source)],
            ["gcc", "-O2", "-mcx16", "-o", str(work / "verifier"), str(work / "model.c"),
             "-lpthread"],
        ):
            done = subprocess.run(command, capture_output=True, text=True)
            if done.returncode != 0:
                raise ModelError(f"{source}: {command[0]} failed: "
                                 f"{(done.stderr or done.stdout).strip().splitlines()[-1:]}")

        start = time.monotonic()
        log_path = work / "verifier.log"
        with open(log_path, "w") as log:
            try:
                run = subprocess.run([str(work / "verifier")], stdout=log,
                                     stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise ModelError(f"{source}: verifier ran past {args.timeout} s")
        wall = time.monotonic() - start
        error, states, rules, seconds = parse_verdict(log_path.read_text(), log_path)

        if args.expect is None:
            if error is not None or run.returncode != 0:
                raise ModelError(f"{source}: expected no error, got '{error}' "
                                 f"(exit {run.returncode}), trace in {log_path}")
            verdict = "no error found"
        else:
            if error is None:
                raise ModelError(f"{source}: expected '{args.expect}', but no error was found")
            if error != args.expect:
                raise ModelError(f"{source}: expected '{args.expect}', got '{error}'")
            verdict = f"found as expected: {error}"
    except ModelError as fault:
        print(f"model {args.name}: FAIL {fault}", file=sys.stderr)
        if args.summary:
            with open(args.summary, "a") as summary:
                summary.write(f"{args.name}\tFAIL\t{fault}\n")
        return 1

    line = f"{args.name}\t{states}\t{rules}\t{wall:.1f}\t{verdict}"
    print(f"model {args.name}: {states} states, {rules} rules, {wall:.1f} s, {verdict}")
    if args.summary:
        with open(args.summary, "a") as summary:
            summary.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
