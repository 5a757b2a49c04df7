"""The kit's density deck on a result finds no marker that it does not find on the start."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def fail(message):
    print(f"density: FAIL: {message}")
    sys.exit(1)


def markers(path):
    """Markers of a KLayout report database, as a Counter of (rule, shape)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path}: {error}")
    if root.tag != "report-database":
        fail(f"{path}: not a report database")
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None:
        fail(f"{path}: no items or categories section")
    found = Counter()
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        values = item.find("values")
        if not rule or values is None:
            fail(f"{path}: an item without a rule or values")
        # The texts carry the measured density, which new metal changes,
        # so a marker is its rule and its shapes
        shapes = tuple(sorted(text for text in ((value.text or "").strip() for value in values.findall("value"))
                              if not text.startswith(("text:", "float:"))))
        found[(rule, shapes)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="report database of the density deck on the start")
    parser.add_argument("result", help="the same on the result")
    args = parser.parse_args()

    start = markers(args.start)
    result = markers(args.result)
    rules = Counter(rule for rule, _ in result.elements())
    for rule in sorted(rules | Counter(rule for rule, _ in start.elements())):
        before = sum(count for (name, _), count in start.items() if name == rule)
        print(f"{rule}: {before} on the start, {rules.get(rule, 0)} on the result")
    new = result - start
    if new:
        (rule, shapes), _ = sorted(new.items())[0]
        fail(f"{sum(new.values())} markers on the result that the start lacks, "
             f"the first {rule} at {shapes[0] if shapes else 'no shape'}")
    print(f"density: PASS: {sum(result.values())} markers on the result, all of them on the start")


if __name__ == "__main__":
    main()
