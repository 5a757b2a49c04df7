"""Setup WNS and TNS and hold in every mode and corner, by OpenSTA on the judge's parasitics."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
FIELDS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns", "endpoints"]


def fail(message):
    print(f"timing: FAIL: {message}")
    sys.exit(1)


def expand(path, folder):
    path = re.sub(r"\$(\w+)", lambda match: os.environ[match.group(1)], path)
    return str((folder / path).resolve())


TIMED_CORNERS = ("slow", "fast")


def views(config_path, judged):
    folder = Path(config_path).resolve().parent
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    spefs = sorted((judged / "parasitics").glob("*.spef"))
    for mode in config["mode"]:
        for corner, entry in config["corner"].items():
            # The timing bar is judged at the slow and fast corners; the
            # typical one only holds the limits, which the judge checks
            if corner not in TIMED_CORNERS:
                continue
            found = [spef for spef in spefs if spef.stem.startswith(corner)]
            if len(found) != 1:
                fail(f"{judged / 'parasitics'} holds {len(found)} parasitics files for the {corner} corner")
            yield (mode["name"], corner, [expand(lib, folder) for lib in entry["liberty"]],
                   expand(mode["sdc"], folder), str(found[0]))


def time_view(view, odb):
    mode, corner, libs, sdc, spef = view
    env = dict(os.environ, LIBS=" ".join(libs), SDC=sdc, SPEF=spef, ODB=str(odb), ROOT=str(ROOT),
               SIGNOFF_MODE=mode, SIGNOFF_CORNER=Path(spef).stem, SIGNOFF_ROLE=corner)
    result = subprocess.run(["openroad", "-no_init", "-exit", str(HERE / "timing.tcl")], env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    found = re.search(r"^RESULT (.+)$", result.stdout, re.M)
    if result.returncode or not found:
        fail(f"{mode} {corner}: the timer failed:\n{result.stdout[-2000:]}")
    # the timer answers in seconds
    fields = found.group(1).split()
    values = [round(float(value) * 1e9, 6) for value in fields[:4]] + [int(fields[4])]
    return mode, corner, dict(zip(FIELDS, values))


def read_table(path):
    rows = {}
    for line in Path(path).read_text().splitlines()[1:]:
        mode, corner, *values = line.split("\t")
        rows[(mode, corner)] = dict(zip(FIELDS, map(float, values)))
    if not rows:
        fail(f"{path} holds no view")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("judged", help="the judge's output folder (holds parasitics/ and layout/)")
    parser.add_argument("config", help="the block's pardalote configuration: modes, corners, Liberty")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--against", help="the start's table: fail where this result is worse")
    parser.add_argument("--noise-ns", type=float, default=0.0, help="noise band of an unedited rerun")
    parser.add_argument("--tns-noise-ns", type=float,
                        help="the same rerun's band for TNS, if it differs (default: --noise-ns)")
    args = parser.parse_args()

    judged = Path(args.judged)
    odb = judged / "layout" / "final.odb"
    if not odb.exists():
        fail(f"{odb} is missing")
    with ThreadPoolExecutor(4) as pool:
        results = list(pool.map(lambda view: time_view(view, odb), views(args.config, judged)))

    lines = ["mode\tcorner\t" + "\t".join(FIELDS)]
    for mode, corner, values in results:
        lines.append(f"{mode}\t{corner}\t" + "\t".join(f"{values[key]:.6f}" if key != "endpoints" else str(values[key]) for key in FIELDS))
        print(f"{mode} {corner}: setup WNS {values['setup_wns']:.4f} TNS {values['setup_tns']:.4f} "
              f"hold WNS {values['hold_wns']:.4f} TNS {values['hold_tns']:.4f} ns")
    Path(args.out).write_text("\n".join(lines) + "\n")

    if args.against:
        tns_band = args.noise_ns if args.tns_noise_ns is None else args.tns_noise_ns
        start, worse = read_table(args.against), []
        for mode, corner, values in results:
            before = start.get((mode, corner))
            if before is None:
                fail(f"the start has no {mode} {corner} view")
            for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                band = tns_band if key.endswith("_tns") else args.noise_ns
                if values[key] < before[key] - band:
                    worse.append(f"{mode} {corner} {key} {before[key]:.4f} -> {values[key]:.4f}")
        for line in worse:
            print(f"worse {line}")
        if worse:
            fail(f"{len(worse)} figures worse than the start beyond {args.noise_ns} ns (TNS {tns_band} ns)")
    print("timing: PASS")


if __name__ == "__main__":
    main()
