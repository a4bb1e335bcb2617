#!/usr/bin/env python3
# Cell count by kind

import argparse
import collections
import re
import sys

KINDS = ["flops", "clock gates", "inverters", "buffers", "delay cells", "AO32", "other logic", "ties", "macros", "taps", "fill"]


def kind_of(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if base.startswith(("DFF", "SDF")):
        return "flops"
    if base.startswith("ICG"):
        return "clock gates"
    if base.startswith("INV"):
        return "inverters"
    if base.startswith("BUF"):
        return "buffers"
    if base.startswith("HB"):
        return "delay cells"
    if base.startswith("AO32"):
        return "AO32"
    if base.startswith("TIE"):
        return "ties"
    if base.startswith("fake"):
        return "macros"
    if base.startswith("TAPCELL"):
        return "taps"
    if base.startswith(("FILLER", "DECAP")):
        return "fill"
    if master == base:
        return None
    return "other logic"


def fail(message):
    print(f"cell_kinds: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("design", help="a netlist (.v) or a DEF")
arguments = parser.parse_args()

try:
    text = open(arguments.design).read()
except OSError as error:
    fail(str(error))

# Read instances
if arguments.design.endswith(".def"):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS section in {arguments.design}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
else:
    masters = re.findall(r"^\s*([A-Za-z]\w*)\s+\S+\s*\(", text, re.M)
    masters = [master for master in masters if master not in ("module", "input", "output", "wire", "assign")]
if not masters:
    fail(f"no instances read from {arguments.design}")

# Count by kind
counts = collections.Counter()
for master in masters:
    kind = kind_of(master)
    if kind is None:
        fail(f"{master} is no cell of the kit")
    counts[kind] += 1

total = sum(counts.values())
cells = total - counts["macros"] - counts["taps"] - counts["fill"]
print(f"cell_kinds: {arguments.design}")
for kind in KINDS:
    print(f"cell_kinds: {kind:14s} {counts[kind]:7d}")
print(f"cell_kinds: {'cells':14s} {cells:7d}  (without macros, taps and fill)")
