#!/usr/bin/env python3
import argparse
import collections
import sys

SIDES = ("setup", "hold")


def fail(message):
    sys.exit(f"FAIL: {message}")


def column_labels(pairs):
    labels = collections.OrderedDict()
    for pair in pairs:
        layout, equals, label = pair.partition("=")
        if not equals or not layout or not label:
            fail(f"column '{pair}' is not LAYOUT=LABEL")
        labels[layout] = label
    return labels


def read_rows(path, labels):
    rows = collections.OrderedDict()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        where = f"{path}:{number}"
        if len(words) != 6:
            fail(f"{where}: {len(words)} fields, expected layout, mode, corner, side, slack and endpoint")
        layout, mode, corner, side, slack, endpoint = words
        if layout not in labels:
            fail(f"{where}: layout {layout} has no column")
        if side not in SIDES:
            fail(f"{where}: side '{side}' is neither setup nor hold")
        try:
            float(slack)
        except ValueError:
            fail(f"{where}: slack '{slack}' is not a number")
        values = rows.setdefault((mode, corner, side, endpoint), {})
        if layout in values:
            fail(f"{where}: {layout} {mode} {corner} {side} {endpoint} given twice")
        values[layout] = slack
    if not rows:
        fail(f"{path}: no slack to compare")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Slack at each endpoint, one column per layout.")
    parser.add_argument("compare", help="lines of layout, mode, corner, side, slack (ps) and endpoint")
    parser.add_argument("--columns", nargs="+", required=True, metavar="LAYOUT=LABEL")
    arguments = parser.parse_args()

    labels = column_labels(arguments.columns)
    rows = read_rows(arguments.compare, labels)

    row_format = "%-7s %-2s %-5s" + " %9s" * len(labels) + "  %s"
    print(row_format % ("mode", "co", "side", *labels.values(), "endpoint"))
    for (mode, corner, side, endpoint), values in rows.items():
        slacks = [values.get(layout, "-") for layout in labels]
        print(row_format % (mode, corner, side, *slacks, endpoint))


if __name__ == "__main__":
    main()
