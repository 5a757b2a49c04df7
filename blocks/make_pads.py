#!/usr/bin/env python3
"""Pad plans of the memory controller: write one from the RTL's ports, or read one back."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile

PITCH_UM = 100.0
CORNER_UM = 180.0
IO_DEPTH_UM = 180.0
CORE_GAP_UM = 45.0
SIDES = ("top", "right", "bottom", "left")
SUPPLY_FUNCTIONS = ("vdd", "vss", "iovdd", "iovss")
INTERFACE_ORDER = ("host_", "mem_", "reg_")


class PlanError(Exception):
    pass


def read_ports(design_path, root):
    with open(design_path) as handle:
        design = json.load(handle)
    root = os.path.abspath(root)
    files = [os.path.join(root, name) for name in design["files"]]
    includes = ["-I" + os.path.join(root, name) for name in design.get("inc") or []]
    liberty = [
        os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
        os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/"
                           "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"),
    ]
    script = "".join(f"read_liberty -lib {lib}; " for lib in liberty)
    script += f"read_slang -D SYNTHESIS --top {design['top']} {' '.join(includes)} {' '.join(files)}; "
    with tempfile.TemporaryDirectory() as scratch:
        listing = os.path.join(scratch, "ports.txt")
        script += f"hierarchy -top {design['top']}; tee -q -o {listing} portlist {design['top']}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                cwd=scratch, env=dict(os.environ, TMPDIR="/tmp"))
        text = open(listing).read() if os.path.exists(listing) else ""
    if result.returncode != 0:
        raise PlanError(f"{design_path}: yosys could not read the design: "
                        + (result.stderr.strip().splitlines() or ["no message"])[-1])
    ports = []
    for line in text.splitlines():
        match = re.match(r"\s*(input|output|inout) \[(\d+):(\d+)\] (\S+)$", line)
        if not match:
            continue
        direction, high, low, name = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        if high == 0 and low == 0:
            ports.append((name, direction))
            continue
        step = -1 if high >= low else 1
        ports.extend((f"{name}[{bit}]", direction) for bit in sorted(range(high, low + step, step)))
    if not ports:
        raise PlanError(f"{design_path}: yosys listed no ports for {design['top']}")
    return ports


def interface_rank(name):
    for rank, prefix in enumerate(INTERFACE_ORDER):
        if name.startswith(prefix):
            return rank
    return len(INTERFACE_ORDER)


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def supply_slots(slots, core_per_net, io_per_net):
    """Clockwise slot index for each supply pad, spread evenly around the ring."""
    total = 4 * slots
    pads = []
    for index in range(core_per_net):
        pads.append(("VDD", "vdd", index))
        pads.append(("VSS", "vss", index))
    for index in range(io_per_net):
        pads.append(("IOVDD", "iovdd", index))
        pads.append(("IOVSS", "iovss", index))
    # core pads first, interleaved VDD/VSS, then IO pads between them
    core = [pad for pad in pads if pad[1] in ("vdd", "vss")]
    io = [pad for pad in pads if pad[1] in ("iovdd", "iovss")]
    placed = {}
    for order, pad in enumerate(core):
        position = int(round((order + 0.5) * total / len(core) + slots / 2)) % total
        while position in placed:
            position = (position + 1) % total
        placed[position] = pad
    for order, pad in enumerate(io):
        position = int(round((order + 0.25) * total / len(io) + slots / 2 + total / len(core) / 2)) % total
        while position in placed:
            position = (position + 1) % total
        placed[position] = pad
    return placed


def generate(ports, slots, core_per_net, io_per_net, domain, source):
    total = 4 * slots
    supplies = supply_slots(slots, core_per_net, io_per_net)
    if len(ports) + len(supplies) > total:
        raise PlanError(f"{source}: {len(ports)} signal ports and {len(supplies)} supply pads "
                        f"do not fit {total} slots")
    ordered = sorted(ports, key=lambda port: (interface_rank(port[0]), bit_key(port[0])))
    ring = [None] * total
    for position, (name, function, index) in supplies.items():
        ring[position] = f"{name}{index} [{function}]"
    free = [position for position in range(total) if ring[position] is None]
    for position, (name, direction) in zip(free, ordered):
        function = {"input": "in", "output": "out", "inout": "io"}[direction]
        ring[position] = f"{name} [{function}]"
    lines = []
    for side_index, side in enumerate(SIDES):
        entries = [entry or "" for entry in ring[side_index * slots:(side_index + 1) * slots]]
        # the ring is walked clockwise, and the file lists bottom and left the other way
        if side in ("bottom", "left"):
            entries.reverse()
        lines.append(f"[{side}]")
        lines.extend(entries)
    header = [f"# generated by blocks/make_pads.py from {source}; do not edit",
              f"# power domain {domain}: {slots} slots a side, {core_per_net} core and "
              f"{io_per_net} IO supply pads a net"]
    return "\n".join(header + lines) + "\n"


def parse(path):
    """Sides of a pad plan as lists of (name, tags) in file order; None is a spacer."""
    sides = {}
    current = None
    with open(path) as handle:
        text = handle.read()
    for number, line in enumerate(text.split("\n")[:-1] if text.endswith("\n") else text.split("\n"), 1):
        stripped = line.strip()
        if stripped.startswith("#"):
            continue
        heading = re.fullmatch(r"\[(top|right|bottom|left)\]", stripped)
        if heading:
            current = heading.group(1)
            if current in sides:
                raise PlanError(f"{path}:{number}: side {current} given twice")
            sides[current] = []
            continue
        if current is None:
            if stripped:
                raise PlanError(f"{path}:{number}: entry before the first side heading")
            continue
        if not stripped:
            sides[current].append(None)
            continue
        if stripped.startswith("==="):
            raise PlanError(f"{path}:{number}: power splits are not used in this block's plans")
        if "@" in stripped or "{" in stripped or re.search(r"\[(gsg|gs|sg|gsgsg)\]", stripped):
            raise PlanError(f"{path}:{number}: custom pitch, pad size or RF group is not supported")
        tokens = stripped.split()
        sides[current].append((tokens[0], [token.strip("[]") for token in tokens[1:]]))
    missing = [side for side in SIDES if side not in sides]
    if missing:
        raise PlanError(f"{path}: no [{missing[0]}] side")
    return sides


def outline(sides):
    width_run = max(len(sides["top"]), len(sides["bottom"])) * PITCH_UM
    height_run = max(len(sides["left"]), len(sides["right"])) * PITCH_UM
    return width_run - 2 * CORE_GAP_UM, height_run - 2 * CORE_GAP_UM


def pin_places(sides):
    """Each signal pad's port with its side and the block coordinate of the pad's centre along it."""
    width_run = max(len(sides["top"]), len(sides["bottom"])) * PITCH_UM
    height_run = max(len(sides["left"]), len(sides["right"])) * PITCH_UM
    places = []
    for side in SIDES:
        entries = sides[side]
        run = len(entries) * PITCH_UM
        longest = width_run if side in ("top", "bottom") else height_run
        offset = (longest - run) / 2
        for index, entry in enumerate(entries):
            if entry is None:
                continue
            name, tags = entry
            if any(tag in SUPPLY_FUNCTIONS for tag in tags):
                continue
            along = offset + index * PITCH_UM + PITCH_UM / 2 - CORE_GAP_UM
            if side in ("left", "right"):
                along = longest - CORE_GAP_UM * 2 - along
            places.append((name, side, along))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate", help="write a pad plan from a design's ports")
    make.add_argument("design", help="design JSON with top, files and inc")
    make.add_argument("--root", default=".", help="folder that the design's paths are relative to")
    make.add_argument("--slots", type=int, required=True, help="pad slots a side")
    make.add_argument("--core-supply", type=int, required=True, help="core supply pads a net")
    make.add_argument("--io-supply", type=int, default=1, help="IO supply pads a net")
    make.add_argument("--domain", default="CORE")
    make.add_argument("--out", required=True)
    size = commands.add_parser("outline", help="print the block outline in um")
    size.add_argument("plan")
    pins = commands.add_parser("pins", help="print each signal pad's port, side and position in um")
    pins.add_argument("plan")
    arguments = parser.parse_args()
    try:
        if arguments.command == "generate":
            ports = read_ports(arguments.design, arguments.root)
            text = generate(ports, arguments.slots, arguments.core_supply, arguments.io_supply,
                            arguments.domain, os.path.relpath(arguments.design, arguments.root))
            with open(arguments.out, "w") as handle:
                handle.write(text)
        elif arguments.command == "outline":
            width, height = outline(parse(arguments.plan))
            print(f"{width:g} {height:g}")
        else:
            for name, side, along in pin_places(parse(arguments.plan)):
                print(f"{name} {side} {along:g}")
    except (PlanError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"make_pads: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
