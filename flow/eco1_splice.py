#!/usr/bin/env python3
"""Put the held route's wiring of the listed nets into the placed DEF."""

import argparse
import re
import sys


def net_entries(lines):
    """Map each regular net's name to the span of its entry in the NETS section."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            start = index
            name = match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index + 1)
            start = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    placed = open(args.placed).read().split("\n")
    routed = open(args.routed).read().split("\n")
    listed = sorted(set(open(args.nets).read().split()))
    print(f"eco1_splice: {len(listed)} listed nets")

    placed_entries = net_entries(placed)
    routed_entries = net_entries(routed)
    missing = [name for name in listed if name not in placed_entries or name not in routed_entries]
    if missing:
        sys.exit(f"eco1_splice: FAIL {len(missing)} listed nets lack an entry: {' '.join(missing[:10])}")

    # Check that the connections are the same
    # Each entry's first lines, up to the routing, list its pins, which must agree in both files.
    def pins(lines, span):
        text = " ".join(lines[span[0]:span[1]])
        head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", text)[0]
        return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))

    for name in listed:
        if pins(placed, placed_entries[name]) != pins(routed, routed_entries[name]):
            sys.exit(f"eco1_splice: FAIL net {name} has other pins in the held route")

    # Replace the listed entries
    replacement = {}
    for name in listed:
        start, end = placed_entries[name]
        replacement[start] = (end, routed[routed_entries[name][0]:routed_entries[name][1]])
    output = []
    index = 0
    while index < len(placed):
        if index in replacement:
            end, lines = replacement[index]
            output.extend(lines)
            index = end
            continue
        output.append(placed[index])
        index += 1
    with open(args.output, "w") as out:
        out.write("\n".join(output))
    print(f"eco1_splice: wrote {args.output} with {len(listed)} nets routed again and every other line as placed")


if __name__ == "__main__":
    main()
