#!/usr/bin/env python3
# Bad power tables
import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("output")
parser.add_argument("--case", choices=["unparsable", "unknown", "missing"], required=True)
args = parser.parse_args()

# Leave no table at all
if args.case == "missing":
    if os.path.exists(args.output):
        os.remove(args.output)
    print(f"bad_power_breakdown: no table at {args.output}")
    sys.exit(0)

# Read the good table
try:
    with open(args.table) as source:
        lines = source.readlines()
except OSError as error:
    print(f"bad_power_breakdown: cannot read {args.table}: {error}")
    sys.exit(1)
if len(lines) < 3:
    print(f"bad_power_breakdown: {args.table} has no rows to change")
    sys.exit(1)

# Break a row that has power, or add a cell that no part takes
middle = len(lines) // 2
while middle < len(lines) - 1 and lines[middle].rstrip("\n").split("\t")[-1] in ("0", "0.0"):
    middle += 1
if args.case == "unparsable":
    fields = lines[middle].rstrip("\n").split("\t")
    lines[middle] = "\t".join(fields[:2] + ["n/a"] + fields[3:]) + "\n"
    change = f"line {middle + 1} ({fields[0]}) has its internal power replaced by text"
else:
    lines.append("spare_buffer_0\tBUFx2_ASAP7_75t_L\t1e-06\t0.0\t1e-09\t1.001e-06\n")
    change = "spare_buffer_0, an instance of no known kind, is added"

with open(args.output, "w") as target:
    target.writelines(lines)
print(f"bad_power_breakdown: {change} in {args.output}")
