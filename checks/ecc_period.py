#!/usr/bin/env python3
"""The ECC datapath's clock period, compared across every file that states it."""

import argparse
import json
import os
import re
import sys
import tomllib


def found(root, path, pattern, flags=0):
    """Every number that the pattern's first group takes in the file."""
    with open(os.path.join(root, path)) as handle:
        text = handle.read()
    values = [float(value) for value in re.findall(pattern, text, flags)]
    if not values:
        raise ValueError(f"{path}: no period found (pattern {pattern!r})")
    return values


def periods(root):
    """(where, value in ns) for each statement of the period."""
    listed = []
    for value in found(root, "doc/ecc.rst", r"``clk``,\s+with\s+a\s+period\s+of\s+([\d.]+)\s+ns"):
        listed.append(("doc/ecc.rst, Clock and port timing", value))
    for value in found(root, "doc/ecc.rst", r"with\s+clk\s+at\s+([\d.]+)\s+ns"):
        listed.append(("doc/ecc.rst, Workload", value))

    for name in ("ecc", "ecc_small"):
        with open(os.path.join(root, "designs", f"{name}.json")) as handle:
            design = json.load(handle)
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
        if len(clocks) != 1:
            raise ValueError(f"designs/{name}.json: expected one clock on port clk, found {len(clocks)}")
        listed.append((f"designs/{name}.json, period_ns", float(clocks[0]["period_ns"])))
        listed.append((f"designs/{name}.json, target_ns", float(clocks[0]["target_ns"])))

    with open(os.path.join(root, "signoff", "ecc.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    clocks = limits.get("timing", {}).get("clock", [])
    if not clocks:
        raise ValueError("signoff/ecc.limits.toml: no [[timing.clock]]")
    for clock in clocks:
        listed.append((f"signoff/ecc.limits.toml, clock {clock['name']}", float(clock["period_ns"])))
    listed.append(("signoff/ecc.limits.toml, max_delay_ns", float(limits["timing"]["max_delay_ns"])))

    sdc = "flow/ecc/constraint.sdc"
    for value in found(root, sdc, r"create_clock\s.*-period\s+([\d.]+)"):
        listed.append((f"{sdc}, create_clock", value))
    for value in found(root, sdc, r"set_max_delay\s+([\d.]+)\s+-from\s+\[get_ports rst_n\]"):
        listed.append((f"{sdc}, bound on rst_n", value))
    for value in found(root, "flow/ecc/config.mk", r"ABC_CLOCK_PERIOD_IN_PS\s*\??=\s*([\d.]+)"):
        listed.append(("flow/ecc/config.mk, ABC_CLOCK_PERIOD_IN_PS", value / 1000))
    for value in found(root, "tb/ecc_tb.sv", r"real\s+period\s*=\s*([\d.]+)"):
        listed.append(("tb/ecc_tb.sv, default period", value))
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    arguments = parser.parse_args()
    try:
        listed = periods(arguments.root)
    except (OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"ecc_period: {error}", file=sys.stderr)
        return 2
    reference = listed[0][1]
    wrong = [(where, value) for where, value in listed if abs(value - reference) > 1e-9]
    for where, value in listed:
        print(f"{value:g} ns  {where}")
    if wrong:
        for where, value in wrong:
            print(f"ecc_period: {where} gives {value:g} ns, the specification {reference:g} ns", file=sys.stderr)
        return 1
    print(f"ecc_period: {len(listed)} statements agree on {reference:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
