#!/usr/bin/env python3
"""Run the flow stage by stage, redoing a stage only when the content of its inputs changed."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# ORFS targets of each stage and the result that shows the stage finished
STAGES = [
    ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"], "1_synth.odb"),
    ("floorplan", ["do-floorplan"], "2_floorplan.odb"),
    ("place", ["do-place"], "3_place.odb"),
    ("cts", ["do-cts"], "4_cts.odb"),
    ("grt", ["do-5_1_grt"], "5_1_grt.odb"),
    ("route", ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"], "5_route.odb"),
    ("final", ["do-finish", "do-gds"], "6_final.gds"),
]
STAGE_NAMES = [stage[0] for stage in STAGES]

# The project's own settings and the files that hooks read without naming them in a variable
OWN_STAGES = {
    "MEMCTL_DESIGN": "synth",
    "MEMCTL_SDC": "synth",
    "MEMCTL_PADS": "floorplan",
    "MEMCTL_SRAM_HALO": "floorplan",
    "MEMCTL_SRAM_BAND": "floorplan",
    "MEMCTL_SRAM_SIDE": "floorplan",
    "MEMCTL_SRAM_LAYOUT": "floorplan",
    "SLEW_MARGIN": "place",
    "CAP_MARGIN": "place",
    # Floorplanning repairs no timing when REMOVE_ABC_BUFFERS is set, as here.
    "HOLD_SLACK_MARGIN": "cts",
    "SETUP_SLACK_MARGIN": "cts",
}
OWN_FILES = {
    "floorplan": ["blocks/make_pads.py"],
}
# Locations, not settings
IGNORED = {"MEMCTL_FLOW", "MEMCTL_ROOT", "WORK_HOME", "RESULTS_DIR", "LOG_DIR", "REPORTS_DIR",
           "OBJECTS_DIR", "NUM_CORES", "FLOW_HOME", "DESIGN_CONFIG", "DESIGN_DIR", "PLATFORM_DIR",
           "SCRIPTS_DIR", "UTILS_DIR", "TEST_DIR", "OPENROAD_EXE", "YOSYS_EXE", "KLAYOUT_CMD",
           "PYTHON_EXE", "TIME_CMD", "OPENROAD_CMD", "OPENROAD_ARGS", "SHELL", "HOME"}


def variable_stages():
    """Stage of each ORFS variable from its own table; variables without one count for synthesis."""
    stages = {}
    current = None
    in_stages = False
    with open(os.path.join(FLOW_HOME, "scripts", "variables.yaml")) as handle:
        for line in handle:
            top = re.match(r"^([A-Za-z_0-9]+):", line)
            if top:
                current = top.group(1)
                stages[current] = []
                in_stages = False
                continue
            if re.match(r"^  stages:", line):
                in_stages = True
                continue
            if in_stages:
                item = re.match(r"^    - (.+)$", line)
                if item:
                    stages[current].append(item.group(1).strip())
                    continue
                in_stages = False
    return stages


def config_names(paths):
    names = set()
    for path in paths:
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z_0-9]*)\s*(?:\?|:|\+)?=", line)
                if match:
                    names.add(match.group(1))
    return names


def resolve(make_command, names):
    """Values of the named variables as the flow's make sees them."""
    targets = [f"print-{name}" for name in sorted(names)]
    result = subprocess.run(make_command + ["-s"] + targets, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"stages: make could not read the configuration: {result.stderr.strip()[-400:]}")
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^([A-Z_][A-Z_0-9]*): ?(.*)$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).strip()
    return values


def file_digest(path, cache={}):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


def normalise(value):
    """A value with each file that it names replaced by the file's hash, so that moved files count alike."""
    words = []
    for word in value.split():
        if os.path.isfile(word):
            words.append("file:" + file_digest(word))
        else:
            words.append(word)
    return " ".join(words)


def tool_versions():
    versions = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        try:
            versions.append(subprocess.run(command, capture_output=True, text=True, timeout=60).stdout.strip())
        except (OSError, subprocess.TimeoutExpired):
            versions.append(f"{command[0]} missing")
    scripts = sorted(os.path.join(FLOW_HOME, "scripts", name) for name in os.listdir(os.path.join(FLOW_HOME, "scripts")))
    versions.extend(file_digest(path) for path in scripts if os.path.isfile(path))
    return versions


def stage_keys(make_command, config_paths, root):
    table = variable_stages()
    names = set(table) | config_names(config_paths)
    platform = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "config.mk")
    names |= config_names([platform])
    names -= IGNORED
    values = resolve(make_command, names)
    keys = {}
    previous = hashlib.sha256("\n".join(tool_versions()).encode()).hexdigest()
    for stage in STAGE_NAMES:
        digest = hashlib.sha256(previous.encode())
        for name in sorted(values):
            known = [s for s in table.get(name, []) if s in STAGE_NAMES]
            listed = OWN_STAGES.get(name) or (min(known, key=STAGE_NAMES.index) if known else None)
            if stage == "synth" and listed is None or listed == stage:
                digest.update(f"{name}={normalise(values[name])}\n".encode())
        for path in OWN_FILES.get(stage, []):
            digest.update(f"{path}={file_digest(os.path.join(root, path))}\n".encode())
        keys[stage] = previous = digest.hexdigest()
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the block's ORFS config.mk")
    parser.add_argument("--work", required=True, help="WORK_HOME of the run")
    parser.add_argument("--root", default=".", help="the project's root")
    parser.add_argument("--cores", type=int, default=6)
    parser.add_argument("--until", choices=STAGE_NAMES, default="final")
    parser.add_argument("--keys", action="store_true", help="print each stage's key and state, run nothing")
    parser.add_argument("settings", nargs="*", help="NAME=VALUE passed to make")
    arguments = parser.parse_args()

    root = os.path.abspath(arguments.root)
    config = os.path.abspath(arguments.config)
    work = os.path.abspath(arguments.work)
    make_command = ["make", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
                    f"DESIGN_CONFIG={config}", f"WORK_HOME={work}", f"NUM_CORES={arguments.cores}",
                    *arguments.settings]
    # An included configuration is taken from the same folder, by its file name.
    included = re.findall(r"^\s*include\s.*?([\w.-]+\.mk)\s*$", open(config).read(), re.MULTILINE)
    config_paths = [config] + [os.path.join(os.path.dirname(config), name) for name in included]
    keys = stage_keys(make_command, config_paths, root)

    names = resolve(make_command, {"PLATFORM", "DESIGN_NICKNAME", "FLOW_VARIANT"})
    results = os.path.join(work, "results", names["PLATFORM"], names["DESIGN_NICKNAME"], names.get("FLOW_VARIANT") or "base")
    stamps = os.path.join(work, "stamps")
    os.makedirs(stamps, exist_ok=True)

    last = STAGE_NAMES.index(arguments.until)
    for stage, targets, output in STAGES[:last + 1]:
        stamp = os.path.join(stamps, stage)
        current = open(stamp).read().strip() if os.path.exists(stamp) else ""
        done = current == keys[stage] and os.path.exists(os.path.join(results, output))
        if arguments.keys:
            print(f"{stage:10s} {keys[stage][:16]} {'done' if done else 'to run'}")
            continue
        if done:
            print(f"stages: {stage} is up to date")
            continue
        if os.path.exists(stamp):
            os.remove(stamp)
        for later in STAGE_NAMES[STAGE_NAMES.index(stage) + 1:]:
            if os.path.exists(os.path.join(stamps, later)):
                os.remove(os.path.join(stamps, later))
        print(f"stages: running {stage}", flush=True)
        started = time.time()
        result = subprocess.run(make_command + targets)
        if result.returncode != 0 or not os.path.exists(os.path.join(results, output)):
            sys.exit(f"stages: {stage} failed (make exit {result.returncode}); see {work}/logs")
        with open(stamp, "w") as handle:
            handle.write(keys[stage] + "\n")
        with open(os.path.join(stamps, stage + ".seconds"), "w") as handle:
            handle.write(f"{time.time() - started:.0f}\n")
        print(f"stages: {stage} took {time.time() - started:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
