#!/usr/bin/env python3
# Register count of two netlists

import argparse
import re
import sys

FLOP = re.compile(r"^\s*((?:S?DFF|SDF)\w*)\s+(\\\S+|\w+)\s*\(", re.M)


def registers(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"register_count: FAIL cannot read {path}: {error}")
    found = {name: cell for cell, name in FLOP.findall(text)}
    if not found:
        sys.exit(f"register_count: FAIL no register found in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("changed")
    args = parser.parse_args()

    frozen = registers(args.frozen)
    changed = registers(args.changed)
    print(f"register_count: {len(frozen)} registers in {args.frozen}")
    print(f"register_count: {len(changed)} registers in {args.changed}")

    # Compare names and cells
    lost = sorted(set(frozen) - set(changed))
    gained = sorted(set(changed) - set(frozen))
    swapped = sorted(name for name in set(frozen) & set(changed) if frozen[name] != changed[name])
    for label, names in (("missing", lost), ("added", gained), ("on another cell", swapped)):
        if names:
            print(f"register_count: {len(names)} registers {label}: {' '.join(names[:5])}")
    if lost or gained or swapped:
        print("register_count: FAIL the netlists differ in their registers")
        sys.exit(1)
    print(f"register_count: PASS both netlists hold the same {len(frozen)} registers on the same cells")


if __name__ == "__main__":
    main()
