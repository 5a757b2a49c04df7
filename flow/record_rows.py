#!/usr/bin/env python3
"""Gives one judge run the recorded figures of another in runs/signoff.csv."""

import argparse
import csv
import fcntl
import io
import os
import sys

HEADER = ["name", "figure", "value"]


def read_rows(text, path):
    reader = csv.reader(io.StringIO(text))
    header = next(reader, None)
    if header != HEADER:
        raise ValueError(f"{path}: the first line must be {','.join(HEADER)}")
    rows = []
    for number, row in enumerate(reader, 2):
        if len(row) != 3 or not all(row):
            raise ValueError(f"{path}: line {number} is not a name, a figure and a value")
        try:
            float(row[2])
        except ValueError:
            raise ValueError(f"{path}: line {number}: {row[2]!r} is not a number") from None
        rows.append(tuple(row))
    return rows


def locked(path):
    """The record, open and locked as signoff --record locks it. The lock is
    taken again when another writer replaced the file while this one waited."""
    while True:
        stream = open(path, "r", newline="")
        fcntl.flock(stream, fcntl.LOCK_EX)
        if os.fstat(stream.fileno()).st_ino == os.stat(path).st_ino:
            return stream
        stream.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="source", required=True, help="the run whose rows are copied (memctl-start)")
    parser.add_argument("--to", dest="target", required=True, help="the run that gets them (memctl-fix)")
    parser.add_argument("--record", default="runs/signoff.csv")
    arguments = parser.parse_args()

    try:
        stream = locked(arguments.record)
    except OSError as error:
        print(f"record: {arguments.record}: {error.strerror}", file=sys.stderr)
        return 2
    with stream:
        text = stream.read()
        try:
            rows = read_rows(text, arguments.record)
        except ValueError as error:
            print(f"record: {error}", file=sys.stderr)
            return 2
        copied = [(arguments.target, figure, value) for name, figure, value in rows if name == arguments.source]
        if not copied:
            print(f"record: {arguments.record} has no row for {arguments.source}: judge it once with --record",
                  file=sys.stderr)
            return 2
        kept = [row for row in rows if row[0] != arguments.target]
        lines = io.StringIO()
        csv.writer(lines, lineterminator="\n").writerows([HEADER, *sorted(kept + copied)])
        changed = lines.getvalue() != text
        if changed:
            # A judge run that reads the record meanwhile sees the old file or
            # the new one, never a half-written one.
            scratch = f"{arguments.record}.part"
            with open(scratch, "w", newline="") as new:
                new.write(lines.getvalue())
            os.replace(scratch, arguments.record)
    print(f"record: {arguments.target} holds the {len(copied)} figures of {arguments.source} "
          f"({arguments.record} {'rewritten' if changed else 'unchanged'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
