#!/usr/bin/env python3
"""Tables of the worst paths in the sign-off's timing reports, for a run record."""
import re
import sys
from pathlib import Path

PIN_LINE = re.compile(r"^\s+(\d+)?\s+[\d.]+\s+[\d.]+\s+-?[\d.]+\s+-?[\d.]+ [\^v] (\S+)")
SLACK_LINE = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def paths(report):
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"FAIL: no paths in {report}")
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next(line.split()[1] for line in lines if line.startswith("Endpoint: "))
        group = next(line.split(": ", 1)[1] for line in lines if line.startswith("Path Group: "))
        slack = None
        for line in lines:
            match = SLACK_LINE.match(line)
            if match:
                slack = float(match.group(1))
        if slack is None:
            sys.exit(f"FAIL: a path from {start} in {report} has no slack line")
        arrival = lines[: next(i for i, line in enumerate(lines) if "data arrival time" in line)]
        pins = [PIN_LINE.match(line) for line in arrival]
        pins = [match for match in pins if match]
        launch = 0
        for i, match in enumerate(pins):
            name = match.group(2)
            if name == start or name.startswith(start + "/"):
                launch = i
        stages = sum(1 for match in pins[launch:] if match.group(1) and "/" in match.group(2))
        yield {"group": group, "start": start, "end": end, "slack_ps": 1000 * slack, "stages": stages}


def table(title, rows):
    print(f".. csv-table:: {title}")
    print("   :header: start, end, slack (ps), stages")
    print()
    for row in rows:
        print(f"   ``{row['start']}``, ``{row['end']}``, {row['slack_ps']:+.1f}, {row['stages']}")
    print()


def main():
    timing = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/signoff/chipkill_slice/timing")
    count = 5
    setup = list(paths(timing / "func" / "SS" / "setup.rpt"))
    groups = sorted({row["group"] for row in setup if row["group"] != "path delay"})
    if not groups:
        sys.exit("FAIL: no clock group in the functional setup report")
    for group in groups:
        rows = sorted((row for row in setup if row["group"] == group), key=lambda row: row["slack_ps"])
        table(f"Setup, func, SS, {group}", rows[:count])
    bounds = sorted((row for row in setup if row["group"] == "path delay"), key=lambda row: row["slack_ps"])
    if not bounds:
        sys.exit("FAIL: no crossing bound in the functional setup report")
    table("Crossing bounds (1.0 ns maximum delay), func, SS", bounds[:count])
    for mode in ("shift", "capture"):
        rows = sorted(paths(timing / mode / "SS" / "setup.rpt"), key=lambda row: row["slack_ps"])
        table(f"Setup, {mode}, SS", rows[:1])
    for mode in ("func", "shift", "capture"):
        rows = sorted(paths(timing / mode / "FF" / "hold.rpt"), key=lambda row: row["slack_ps"])
        table(f"Hold, {mode}, FF", rows[:count])


if __name__ == "__main__":
    main()
