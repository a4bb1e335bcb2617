#!/usr/bin/env python3
# Worst endpoints of a sign-off run

import argparse
import pathlib
import sys

parser = argparse.ArgumentParser(description="List the worst setup and hold endpoints of each mode from the "
                                 "timing folder of a sign-off report, as reStructuredText tables.")
parser.add_argument("report", type=pathlib.Path, help="sign-off output folder, holding timing/MODE/CORNER/sta.tsv")
parser.add_argument("--count", type=int, default=3)
args = parser.parse_args()

timing = args.report / "timing"
modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
if not modes:
    sys.exit(f"worst_endpoints: FAIL no mode folders under {timing}")

# Read every endpoint's slack, by mode and side
for mode in modes:
    corners = sorted(path.name for path in (timing / mode).iterdir() if path.is_dir())
    ends = {"max": [], "min": []}
    for corner in corners:
        table = timing / mode / corner / "sta.tsv"
        if not table.is_file():
            sys.exit(f"worst_endpoints: FAIL no {table}")
        count = 0
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ends:
                sys.exit(f"worst_endpoints: FAIL unparsed line in {table}: {line}")
            ends[fields[1]].append((float(fields[4]), corner, fields[6], fields[5]))
            count += 1
        if count == 0:
            sys.exit(f"worst_endpoints: FAIL no endpoint slack in {table}")

    # Keep each endpoint once, at its worst corner
    for side, word in (("max", "setup"), ("min", "hold")):
        seen = set()
        rows = []
        for slack, corner, start, end in sorted(ends[side]):
            if end in seen:
                continue
            seen.add(end)
            rows.append((f"{slack * 1000:+.1f}", corner, start, end))
            if len(rows) == args.count:
                break
        header = ("Slack (ps)", "Corner", "Start point", "End point")
        widths = [max(len(row[i]) for row in rows + [header]) for i in range(4)]
        rule = "  ".join("=" * width for width in widths)
        print(f"{mode}, {word}\n")
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule + "\n")
