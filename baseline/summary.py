"""Figures of the baseline's judged results beside the start's, as Markdown tables."""

import argparse
import json
import re
import sys
from pathlib import Path

VIEW_FIELDS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns"]
CHECKS = ["placement", "grid", "routing", "antenna", "ir", "drc", "lvs", "equiv", "frozen",
          "slack", "electrical", "clocks"]


def fail(message):
    print(f"summary: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(judged):
    path = judged / "report.json"
    try:
        return json.loads(path.read_text())
    except OSError:
        fail(f"{path}: missing")
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON: {error}")


def read_timing(path):
    rows = {}
    lines = path.read_text().splitlines() if path.is_file() else []
    for line in lines[1:]:
        mode, corner, *values = line.split("\t")
        rows[(mode, corner)] = dict(zip(VIEW_FIELDS, map(float, values)))
    return rows


def found(path, pattern):
    return re.findall(pattern, path.read_text(), re.M) if path.is_file() else []


def read_straps(path):
    items = {}
    if path.is_file():
        for line in path.read_text().splitlines()[1:]:
            key, value = line.split("\t")
            items[key] = float(value)
    return items


class Result:
    def __init__(self, label, judged, folder):
        self.label = label
        self.report = read_report(judged)
        self.folder = folder
        self.timing = read_timing(folder / "timing.tsv")
        self.straps = read_straps(folder / "straps.tsv")

    def grid(self):
        rows = {}
        for net, drop, share in found(self.folder / "drop.txt",
                                      r"^(VDD|VSS): .*worst ([\d.]+) mV at .*?(\d+)% of its budget"):
            rows[f"worst drop {net}"] = f"{drop} mV, {share}% of budget"
        figures = self.report["figures"]
        if "ir_drop_mv" in figures:
            rows["judge's worst drop"] = f"{figures['ir_drop_mv']:.2f} mV ({figures['ir_drop_pct']:.3f}%)"
        over = found(self.folder / "drop.txt", r"^drop: FAIL: (\d+) instances over")
        rows["instances over budget"] = over[0] if over else (
            "0" if found(self.folder / "drop.txt", r"^drop: PASS") else "not checked")
        for net, share in found(self.folder / "current.txt", r"^(VDD|VSS): worst (\d+)% of its limit"):
            rows[f"worst current {net}"] = f"{share}% of limit"
        over = found(self.folder / "current.txt", r"^current: FAIL: (\d+) segments")
        rows["segments or vias over limit"] = over[0] if over else (
            "0" if found(self.folder / "current.txt", r"^current: PASS") else "not checked")
        return rows

    def checks(self):
        rows = {"verdict": self.report["verdict"]}
        for name in CHECKS:
            check = self.report["checks"].get(name)
            if check is None:
                rows[name] = "not run"
                continue
            missed = [item["name"] for item in check.get("items", []) if item["status"] != "pass"]
            rows[name] = check["status"] + (f" ({', '.join(missed[:3])})" if missed else "")
        return rows

    def work(self):
        rows = {}
        for layer in ("Metal5", "TopMetal1", "TopMetal2"):
            if f"length_um,{layer}" in self.straps:
                rows[f"{layer} added"] = (f"{self.straps[f'length_um,{layer}'] / 1000:.1f} mm in "
                                          f"{self.straps[f'straps,{layer}']:.0f} straps")
        for layer in ("TopMetal1", "Metal5"):
            if f"stacks,{layer}" in self.straps:
                placed = self.straps[f"stacks,{layer}"]
                blocked = self.straps.get(f"stack_blocked,{layer}", 0)
                rows[f"rail stacks from {layer}"] = f"{placed:.0f} of {placed + blocked:.0f} sites"
        for key in ("vias,TopVia1", "vias,TopVia2"):
            if key in self.straps:
                rows[f"{key.split(',')[1]} arrays"] = f"{self.straps[key]:.0f}"
        if "rerouted_nets" in self.straps:
            rows["nets in the way, rerouted"] = f"{self.straps['rerouted_nets']:.0f}"
        if "total_seconds" in self.straps:
            rows["straps and ECO"] = f"{self.straps['total_seconds'] / 60:.0f} min (ECO {self.straps['eco_seconds'] / 60:.0f})"
        seconds = self.folder / "judge.seconds"
        if seconds.is_file() and seconds.read_text().split():
            rows["judge run"] = f"{float(seconds.read_text().split()[-1]) / 60:.0f} min"
        return rows


def table(title, columns, rows_of):
    names = []
    for column in columns:
        for name in rows_of(column):
            if name not in names:
                names.append(name)
    lines = [f"### {title}", "", "| | " + " | ".join(column.label for column in columns) + " |",
             "|---|" + "---|" * len(columns)]
    for name in names:
        lines.append(f"| {name} | " + " | ".join(rows_of(column).get(name, "") for column in columns) + " |")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the block's baseline folder (start/, pitch_P/, noise/)")
    parser.add_argument("--start", required=True, help="the start's judged folder")
    parser.add_argument("results", nargs="+", help="LABEL=JUDGED_FOLDER, LABEL being the result folder's name")
    args = parser.parse_args()

    folder = Path(args.folder)
    start = Result("start", Path(args.start), folder / "start")
    if not start.timing:
        fail(f"{folder / 'start' / 'timing.tsv'}: missing or empty")
    results = []
    for entry in args.results:
        label, _, judged = entry.partition("=")
        if not judged:
            fail(f"{entry}: give LABEL=JUDGED_FOLDER")
        result = Result(label, Path(judged), folder / label)
        for name, figures in (("timing.tsv", result.timing), ("straps.tsv", result.straps)):
            if not figures:
                fail(f"{folder / label / name}: missing or empty")
        results.append(result)

    def timing_rows(column):
        rows = {}
        for (mode, corner), values in sorted(column.timing.items()):
            for key in VIEW_FIELDS:
                text = f"{values[key]:.3f}"
                if column is not start and (mode, corner) in start.timing:
                    text += f" ({values[key] - start.timing[(mode, corner)][key]:+.3f})"
                rows[f"{mode} {corner} {key}"] = text
        return rows

    lines = table("Drop and current", [start] + results, lambda column: column.grid())
    lines += table("Timing (ns, change from the start)", [start] + results, timing_rows)
    lines += table("Judge", [start] + results, lambda column: column.checks())
    lines += table("Straps and run time", results, lambda column: column.work())
    text = "\n".join(lines)
    (folder / "summary.md").write_text(text)
    print(text)


if __name__ == "__main__":
    main()
