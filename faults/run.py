"""Plant each fault of faults/table.tsv in a copy of the project and run its catch."""

import argparse
import re
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from draw import ROOT, OPERATORS, read_table, replace  # noqa: E402

PYTHON = os.environ.get("PYTHON", str(ROOT / "build" / "venv" / "bin" / "python"))

CATCHES = {
    "unit": [PYTHON, "-m", "pytest", "-q", "-x", "-p", "no:cacheprovider", "-m", "not needs_build", "tests/unit"],
    "sdc": ["signoff", "run", "signoff/memctl_small.toml", "--only", "sdc", "--out", "{out}"],
}


def copy_project(target):
    ignore = shutil.ignore_patterns(".git", "build", "__pycache__", ".pytest_cache")
    shutil.copytree(ROOT, target, ignore=ignore, symlinks=True)
    os.symlink(os.path.realpath(ROOT / "build"), target / "build")


def plant(copy, row):
    path = copy / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    hits = [index for index, text in enumerate(lines) if text.strip() == row["line"]]
    if not hits:
        raise SystemExit(f"faults: row {row['id']}: line not found in {row['file']}: {row['line']}")
    pattern, replacement = None, None
    for name, _, op_pattern, op_replacement in OPERATORS:
        if name != row["operator"] or len(re.findall(op_pattern, row["line"])) <= int(row["occurrence"]):
            continue
        original, new, _ = replace(row["line"], op_pattern, op_replacement, int(row["occurrence"]))
        if original == row["original"] and new == row["replacement"]:
            pattern, replacement = op_pattern, op_replacement
            break
    if pattern is None:
        raise SystemExit(f"faults: row {row['id']}: operator {row['operator']} no longer applies")
    index = hits[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    _, _, mutated = replace(row["line"], pattern, replacement, int(row["occurrence"]))
    lines[index] = indent + mutated + "\n"
    path.write_text("".join(lines))


def run_catch(copy, kind, out):
    command = [part.replace("{out}", str(out)) for part in CATCHES[kind]]
    result = subprocess.run(command, cwd=copy, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=1800)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="row ids")
    args = parser.parse_args()

    rows = read_table()
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        raise SystemExit("faults: no rows to run")

    failures = 0
    with tempfile.TemporaryDirectory(prefix="faults-") as scratch:
        scratch = Path(scratch)

        # clean copies must pass every catch that the rows use
        for kind in sorted({row["catch"] for row in rows if not row.get("equivalent")}):
            copy = scratch / f"clean-{kind}"
            copy_project(copy)
            status, output = run_catch(copy, kind, scratch / f"out-clean-{kind}")
            if status != 0:
                print(output[-3000:])
                raise SystemExit(f"faults: the clean copy fails its {kind} catch")
            print(f"clean {kind}: pass")

        for row in rows:
            # a fault shown to change nothing stays in the table with its proof
            if row.get("equivalent"):
                print(f"fault {row['id']} {row['file']} {row['operator']}: equivalent ({row['equivalent']})")
                continue
            copy = scratch / f"fault-{row['id']}"
            copy_project(copy)
            plant(copy, row)
            status, output = run_catch(copy, row["catch"], scratch / f"out-{row['id']}")
            verdict = "caught" if status != 0 else "MISSED"
            failures += status == 0
            print(f"fault {row['id']} {row['file']} {row['operator']} "
                  f"{row['original']} -> {row['replacement']}: {verdict}")

    if failures:
        raise SystemExit(f"faults: {failures} of {len(rows)} planted faults missed")
    print(f"faults: all {len(rows)} caught")


if __name__ == "__main__":
    main()
