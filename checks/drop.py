"""Each instance's static drop, from the judge's ir voltage files, against its class budget."""

import argparse
import csv
import fnmatch
import sys
import tomllib
from pathlib import Path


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
    masters = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            fail(f"{path}: unexpected header {header[:2]}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            masters[fields[0]] = fields[1]
    if not masters:
        fail(f"{path} lists no instance")
    return masters


def read_allowed(path):
    allowed = {}
    if path is None:
        return allowed
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, reason = line.split("\t", 1)
            allowed[name] = reason
    return allowed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("judged", help="the judge's output folder (holds ir/ and power/)")
    parser.add_argument("config", help="the block's pardalote configuration, for the budgets")
    parser.add_argument("--allow", help="instances shown to be unfixable: name TAB reason")
    args = parser.parse_args()

    judged = Path(args.judged)
    supply, budgets = read_budgets(args.config)
    masters = read_masters(judged / "power" / "instances.tsv")
    allowed = read_allowed(args.allow)

    over = []
    for net, volts in supply.items():
        path = judged / "ir" / f"{net}.voltage.csv"
        if not path.exists():
            fail(f"{path} is missing")
        worst = {}
        with open(path) as stream:
            for row in csv.DictReader(stream):
                name = row["Instance"].replace("\\", "")
                try:
                    drop = abs(float(row["Voltage"]) - volts)
                except ValueError:
                    fail(f"{path}: unparsed voltage {row['Voltage']!r} at {name}")
                worst[name] = max(drop, worst.get(name, 0.0))
        if not worst:
            fail(f"{path} holds no instance")

        checked = unpowered = 0
        top = (0.0, None, None)
        for name, drop in worst.items():
            master = masters.get(name)
            if master is None:
                # filler cells are physical only, so the power table leaves them out
                unpowered += 1
                continue
            entry = budget_for(budgets, master, net)
            if entry is None:
                fail(f"no budget matches {name} ({master}) on {net}")
            checked += 1
            limit = entry["budget_mv"] * 1e-3
            top = max(top, (drop / limit, name, entry["class"]))
            if drop > limit and name not in allowed:
                over.append((net, name, master, drop * 1e3, entry["budget_mv"]))
        if not checked:
            fail(f"{path}: no instance of the power table was found")
        ratio, name, cls = top
        print(f"{net}: {checked} instances ({unpowered} without power left out), worst {worst[name] * 1e3:.2f} mV at {name} ({cls}), "
              f"{100 * ratio:.0f}% of its budget")

    for net, name, master, drop, budget in over[:50]:
        print(f"over {net} {name} {master} {drop:.2f} mV > {budget:.2f} mV")
    if over:
        fail(f"{len(over)} instances over their budget")
    print("drop: PASS")


if __name__ == "__main__":
    main()
