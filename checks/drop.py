"""Each instance's static drop, from the judge's ir voltage files, against its class budget."""

import argparse
import csv
import fnmatch
import sys
import tomllib
from pathlib import Path

POWER_FIELDS = ["internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"drop: FAIL: {message}")
    sys.exit(1)


def read_budgets(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    supply = config["block"]["supply"]
    budgets = config["policy"]["budget"]
    if not budgets:
        fail(f"{path} has no [[policy.budget]]")
    return supply, budgets


def budget_for(budgets, master, net):
    for entry in budgets:
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in entry["masters"]) \
                and fnmatch.fnmatchcase(net, entry["net"]):
            return entry
    return None


def read_masters(path):
    """Master of every instance, and the names of those with no power at all."""
    if not path.exists():
        fail(f"{path} is missing")
    masters, unpowered = {}, set()
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or any(field not in header for field in POWER_FIELDS):
            fail(f"{path}: unexpected header {header}")
        columns = [header.index(field) for field in POWER_FIELDS]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts = [float(fields[column]) for column in columns]
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            masters[fields[0]] = fields[1]
            if not any(watts):
                unpowered.add(fields[0])
    if not masters:
        fail(f"{path} lists no instance")
    return masters, unpowered


def read_allowed(path):
    allowed = {}
    if path is None:
        return allowed
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, reason = line.split("\t", 1)
            allowed[name] = reason
    return allowed


def read_drops(path, volts, masters, unpowered):
    """Worst drop of every powered instance, the first row at the highest drop
    (the instance that the judge names), and the count of filler rows."""
    if not path.exists():
        fail(f"{path} is missing")
    drops, worst, skipped = {}, (0.0, None), 0
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        if not rows.fieldnames or not {"Instance", "Voltage"} <= set(rows.fieldnames):
            fail(f"{path}: unexpected header {rows.fieldnames}")
        for number, row in enumerate(rows, 2):
            name = (row["Instance"] or "").replace("\\", "")
            try:
                drop = abs(float(row["Voltage"]) - volts)
            except (TypeError, ValueError):
                fail(f"{path}:{number}: unparsed voltage {row['Voltage']!r} at {name}")
            if name not in masters:
                fail(f"{path}:{number}: {name} is not in the power table")
            # Fillers get no power from the judge, so they never name its worst
            # drop. A node that draws no current cannot be worse than the cells
            # beside it on the rail either, so leaving them out loses nothing.
            if name in unpowered:
                skipped += 1
                continue
            drops[name] = max(drop, drops.get(name, 0.0))
            if drop > worst[0]:
                worst = (drop, name)
    return drops, worst, skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("judged", help="the judge's output folder (holds ir/ and power/)")
    parser.add_argument("config", help="the block's pardalote configuration, for the budgets")
    parser.add_argument("--allow", help="instances shown to be unfixable: name TAB reason")
    args = parser.parse_args()

    judged = Path(args.judged)
    supply, budgets = read_budgets(args.config)
    masters, unpowered = read_masters(judged / "power" / "instances.tsv")
    allowed = read_allowed(args.allow)

    over = []
    for net, volts in supply.items():
        path = judged / "ir" / f"{net}.voltage.csv"
        drops, worst, skipped = read_drops(path, volts, masters, unpowered)
        if not drops:
            fail(f"{path} holds no instance with power")

        share = (0.0, None, None)
        for name, drop in drops.items():
            entry = budget_for(budgets, masters[name], net)
            if entry is None:
                fail(f"no budget matches {name} ({masters[name]}) on {net}")
            limit = entry["budget_mv"] * 1e-3
            if drop / limit > share[0]:
                share = (drop / limit, name, entry["class"])
            if drop > limit and name not in allowed:
                over.append((net, name, masters[name], drop * 1e3, entry["budget_mv"]))
        print(f"{net}: {len(drops)} instances, {skipped} filler rows left out, worst {worst[0] * 1e3:.2f} mV "
              f"at {worst[1]}, {100 * share[0]:.0f}% of its budget at {share[1]} ({share[2]})")

    for net, name, master, drop, budget in over[:50]:
        print(f"over {net} {name} {master} {drop:.2f} mV > {budget:.2f} mV")
    if over:
        fail(f"{len(over)} instances over their budget")
    print("drop: PASS")


if __name__ == "__main__":
    main()
