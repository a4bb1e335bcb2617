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


def split_entry(lines):
    """An entry's text before its routing, its pins, and its routing statements."""
    text = " ".join(line.strip() for line in lines).rstrip(";").strip()
    head, _, routing = text.partition("+ ROUTED")
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
    statements = [statement.strip() for statement in routing.split(" NEW ")] if routing.strip() else []
    return head.strip(), pins, statements


def upper_statements(statements):
    """Routing statements on M6 and M7, and the V5 vias, as written."""
    kept = []
    for statement in statements:
        layer = statement.split()[0]
        if layer in ("M6", "M7"):
            kept.append(statement)
        elif layer == "M5" and re.fullmatch(r"M5 \( \d+ \d+ \) VIA56", statement):
            kept.append(statement)
        elif "VIA56" in statement or "VIA67" in statement:
            sys.exit(f"eco1_splice: FAIL a statement on {layer} reaches M6 in an unexpected form: {statement}")
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("parts")
    parser.add_argument("output")
    args = parser.parse_args()

    placed = open(args.placed).read().split("\n")
    routed = open(args.routed).read().split("\n")
    listed = sorted(set(open(args.nets).read().split()))
    parts = {}
    for line in open(args.parts).read().split("\n"):
        if line.strip():
            part, name = line.split()
            parts.setdefault(name, []).append(part)
    print(f"eco1_splice: {len(listed)} listed nets, {len(parts)} of them routed in parts")

    placed_entries = net_entries(placed)
    routed_entries = net_entries(routed)

    # Gather each listed net's new routing
    # A net routed in parts takes the routing of every part, and keeps its own M6 and M7 statements and V5 vias.
    replacement = {}
    for name in listed:
        if name not in placed_entries:
            sys.exit(f"eco1_splice: FAIL no placed entry for {name}")
        start, end = placed_entries[name]
        head, placed_pins, placed_statements = split_entry(placed[start:end])
        sources = parts.get(name, [name])
        pins = []
        statements = []
        for source in sources:
            if source not in routed_entries:
                sys.exit(f"eco1_splice: FAIL no routed entry for {source}")
            _, source_pins, source_statements = split_entry(routed[slice(*routed_entries[source])])
            pins += source_pins
            statements += source_statements
        if sorted(pins) != placed_pins:
            sys.exit(f"eco1_splice: FAIL net {name} has other pins in the held route")
        if name in parts:
            statements += upper_statements(placed_statements)
        if not statements:
            sys.exit(f"eco1_splice: FAIL net {name} has no routing")
        lines = [f"    {head}", f"      + ROUTED {statements[0]}"] + [f"      NEW {statement}" for statement in statements[1:]]
        lines[-1] += " ;"
        replacement[start] = (end, lines)

    # Write the placed DEF with the listed entries replaced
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
