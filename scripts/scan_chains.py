#!/usr/bin/env python3
# Scan chain tracer
import argparse
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF")
PASS_CELL = re.compile(r"^(BUF|HB\dx|INV)")


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("header")
parser.add_argument("--top", default="qarb")
args = parser.parse_args()

# Read the netlist
try:
    with open(args.netlist) as source:
        text = source.read()
except OSError as error:
    fail(f"cannot read {args.netlist}: {error}")
top = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b(.*?)\bendmodule", text, re.S)
if not top:
    fail(f"no module {args.top} in {args.netlist}")
body = top.group(1)

cells = {}
driver = {}
for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", body, re.S | re.M):
    cell, name, connections = match.groups()
    if cell in ("input", "output", "wire", "assign", "module"):
        continue
    pins = {pin: bare(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections)}
    cells[bare(name)] = (cell, pins)
    for pin in ("Y", "QN", "Q", "GCLK"):
        if pins.get(pin):
            driver[pins[pin]] = (bare(name), pin)
for alias, net in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M):
    driver.setdefault(bare(alias), ("assign " + bare(net), "Y"))
flops = {name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell)}
if not flops:
    fail(f"no scan flops in {args.netlist}")
print(f"scan_chains: {len(cells)} cells, {len(flops)} scan flops in {args.netlist}")


def source_of(net, limit=64):
    """Follow buffers, inverters and assigns back to a scan flop or a port."""
    for _ in range(limit):
        if net not in driver:
            return ("port", net)
        name, pin = driver[net]
        if name.startswith("assign "):
            net = name[len("assign "):]
            continue
        cell, pins = cells[name]
        if SCAN_FLOP.match(cell):
            return ("flop", name) if pin == "QN" else ("bad", f"{name}/{pin}")
        if not PASS_CELL.match(cell) or "A" not in pins:
            return ("bad", f"{name} ({cell})")
        net = pins["A"]
    return ("bad", f"a path longer than {limit} cells at {net}")


# Read the chain list
chains = {}
try:
    with open(args.chains) as listing:
        for number, line in enumerate(listing, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{args.chains}:{number}: expected 'chain position instance', read '{line}'")
            chain, position, name = int(fields[0]), int(fields[1]), bare(fields[2])
            if not 0 <= chain < CHAINS:
                fail(f"{args.chains}:{number}: chain {chain} is out of range")
            members = chains.setdefault(chain, [])
            if position != len(members):
                fail(f"{args.chains}:{number}: position {position} out of order in chain {chain}")
            members.append(name)
except OSError as error:
    fail(f"cannot read {args.chains}: {error}")
if sorted(chains) != list(range(CHAINS)):
    fail(f"the list holds chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

# Check membership
listed = [name for members in chains.values() for name in members]
missing = [name for name in listed if name not in flops]
if missing:
    fail(f"{len(missing)} listed instances are not scan flops of the netlist, first {missing[0]}")
if len(set(listed)) != len(listed):
    fail(f"{len(listed) - len(set(listed))} instances are listed twice")
unlisted = flops - set(listed)
if unlisted:
    fail(f"{len(unlisted)} scan flops are in no chain, first {sorted(unlisted)[0]}")

# Trace every link
faults = 0
for chain in range(CHAINS):
    members = chains[chain]
    expected = ("port", f"scan_in[{chain}]")
    for name in members:
        found = source_of(cells[name][1].get("SI", ""))
        if found != expected:
            faults += 1
            if faults <= 10:
                print(f"scan_chains: chain {chain} {name}/SI comes from {found[1]}, expected {expected[1]}")
        expected = ("flop", name)
    found = source_of(f"scan_out[{chain}]")
    if found != expected:
        faults += 1
        print(f"scan_chains: chain {chain} scan_out[{chain}] comes from {found[1]}, expected {expected[1]}")
    print(f"scan_chains: chain {chain} has {len(members)} flops")
if faults:
    fail(f"{faults} links differ from {args.chains}")

# Write the lengths for the bench
with open(args.header, "w") as header:
    header.write(f"// Written by scripts/scan_chains.py from {args.chains}\n")
    lengths = ", ".join(str(len(chains[chain])) for chain in range(CHAINS))
    header.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
print(f"scan_chains: PASS {len(listed)} flops in {CHAINS} chains match the netlist")
