"""The tool's report shows hot spots found, shapes added and every mode timed."""

import argparse
import json
import sys


def fail(message):
    print(f"fix report: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{args.report}: {error}")

    for key in ("status", "hotspots", "shapes", "timing"):
        if key not in report:
            fail(f"{args.report} has no {key}")
    if not report["hotspots"]:
        fail("no hot spot was found")
    if not report["shapes"]:
        fail("no shape was added")
    timed = {view.split("/")[0] for view in report["timing"]}
    missing = [mode for mode in args.modes if mode not in timed]
    if missing:
        fail(f"modes not timed: {', '.join(missing)}")
    for view, figures in report["timing"].items():
        for key in ("start_wns", "result_wns", "start_hold", "result_hold"):
            if not isinstance(figures.get(key), (int, float)):
                fail(f"{view} has no {key}")

    print(f"fix report: {len(report['hotspots'])} hot spots, {report['shapes']} shapes, "
          f"{len(report['timing'])} views timed, status {report['status']}")


if __name__ == "__main__":
    main()
