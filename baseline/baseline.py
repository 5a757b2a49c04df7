"""Owner's baseline: fixed-pitch supply straps in free tracks and the stock ECO reroute."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent


def fail(message):
    print(f"baseline: {message}", file=sys.stderr)
    sys.exit(2)


def read_layers(config_path):
    try:
        with open(config_path, "rb") as stream:
            config = tomllib.load(stream)
    except OSError as error:
        fail(f"{config_path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{config_path}: not TOML: {error}")
    entries = config.get("policy", {}).get("layer")
    if not isinstance(entries, list) or not entries:
        fail(f"{config_path}: no [[policy.layer]] entry")
    layers = []
    for number, entry in enumerate(entries, 1):
        name, direction, width = entry.get("name"), entry.get("direction"), entry.get("width_um")
        if not isinstance(name, str) or not re.fullmatch(r"\w+", name):
            fail(f"{config_path}: policy.layer {number} has no valid name")
        if direction not in ("horizontal", "vertical"):
            fail(f"{config_path}: policy.layer {name}: direction must be horizontal or vertical")
        if not isinstance(width, (int, float)) or width <= 0:
            fail(f"{config_path}: policy.layer {name}: width_um must be a positive number")
        layers.append(f"{name} {direction} {width}")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the block's pardalote configuration (policy.layer)")
    parser.add_argument("--db", help="routed database to start from; never written")
    parser.add_argument("--out", help="folder for 6_final.odb, the log and the summary")
    parser.add_argument("--layers", action="store_true", help="print the permitted layers and stop")
    parser.add_argument("--pitch", type=float, help="strap pitch of each net in um")
    parser.add_argument("--unedited", action="store_true", help="the ECO round alone, with no straps")
    parser.add_argument("--fastroute", help="the flow's global-route settings, sourced before the ECO round")
    parser.add_argument("--cores", type=int, default=4)
    args = parser.parse_args()

    if args.layers:
        print("\n".join(read_layers(args.config)))
        return
    if not args.db or not args.out:
        fail("give --db and --out")
    if args.unedited == (args.pitch is not None):
        fail("give either --pitch or --unedited")
    if args.pitch is not None and args.pitch <= 0:
        fail(f"pitch {args.pitch}: must be positive")
    database = Path(args.db).resolve()
    if not database.is_file():
        fail(f"{args.db}: no such database")
    if args.fastroute and not Path(args.fastroute).is_file():
        fail(f"{args.fastroute}: no such file")
    layers = [] if args.unedited else read_layers(args.config)
    if shutil.which("openroad") is None:
        fail("openroad is not on PATH")

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    result = out / "6_final.odb"
    scratch = out / "6_final.odb.partial"
    result.unlink(missing_ok=True)
    env = dict(os.environ,
               BASELINE_DB_IN=str(database), BASELINE_DB_OUT=str(scratch),
               BASELINE_REPORT=str(out / "straps.tsv"), BASELINE_LAYERS=";".join(layers),
               BASELINE_PITCH="" if args.pitch is None else str(args.pitch),
               BASELINE_FASTROUTE=str(Path(args.fastroute).resolve()) if args.fastroute else "",
               NUM_CORES=str(args.cores))
    started = time.time()
    with open(out / "straps.log", "w") as log:
        run = subprocess.run(["openroad", "-no_splash", "-exit", str(HERE / "straps.tcl")],
                             env=env, stdout=log, stderr=subprocess.STDOUT)
    text = (out / "straps.log").read_text(errors="replace")
    faults = re.findall(r"^straps: ((?!.*after|done).*)$", text, re.M)
    errors = re.findall(r"^(?:\[ERROR [^\]]+\]|Error:).*$", text, re.M)
    if run.returncode or not scratch.is_file():
        scratch.unlink(missing_ok=True)
        if faults:
            reason = faults[-1]
        else:
            reason = f"{args.db}: " + (errors or [f"openroad exited with {run.returncode}"])[-1]
        fail(f"{reason} (log {out / 'straps.log'})")
    scratch.rename(result)
    print(f"baseline: {result} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
