#!/usr/bin/env python3
# Functional copy of a netlist
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(L|SL)$")
PLAIN_FLOP = "DFFHQNx1_ASAP7_75t_{}"
BUFFER = re.compile(r"^(BUF|HB\dx)")
INVERTER = re.compile(r"^INV")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+\s|[A-Za-z_]\w*)(\s*\()(.*?)(\)\s*;)", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    print(f"functional_copy: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--drop", action="append", default=[])
parser.add_argument("--hold", action="append", default=[])
args = parser.parse_args()

try:
    with open(args.netlist) as source:
        text = source.read()
except OSError as error:
    fail(f"cannot read {args.netlist}: {error}")

# Find the top module
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    fail(f"no module {args.top} in {args.netlist}")
ports = [name.strip() for name in header.group(1).split(",")]
body_start = header.end()
body_end = text.find("endmodule", body_start)
if body_end < 0:
    fail(f"module {args.top} has no endmodule")
body = text[body_start:body_end]

# Take output ports off
for port in args.drop:
    if ports.count(port) != 1:
        fail(f"port {port} is not in the header of {args.top} exactly once")
    ports.remove(port)
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
    if count != 1:
        fail(f"found {count} output declarations of {port} in {args.top}, expected one")
    print(f"functional_copy: {port} taken off {args.top}")

# Tie the loads of held inputs low
held_nets = {}
for port in args.hold:
    if port not in ports:
        fail(f"port {port} is not in the header of {args.top}")
    held = f"{port}_held"
    body, count = re.subn(r"(\.\w+\s*\(\s*)" + re.escape(port) + r"(\s*\))",
                          lambda match: match.group(1) + held + match.group(2), body)
    if count == 0:
        fail(f"nothing reads {port}")
    body = f"\n  wire {held};\n  assign {held} = 1'b0;" + body
    held_nets[held] = 0
    print(f"functional_copy: {port} held at 0 at {count} pins")

# Follow the held nets through buffers and inverters
instances = []
for match in INSTANCE.finditer(body):
    pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(6))}
    instances.append((match, pins))
grown = True
while grown:
    grown = False
    for match, pins in instances:
        value = held_nets.get(pins.get("A"))
        if value is None or not pins.get("Y") or pins["Y"] in held_nets:
            continue
        if BUFFER.match(match.group(2)):
            held_nets[pins["Y"]] = value
            grown = True
        elif INVERTER.match(match.group(2)):
            held_nets[pins["Y"]] = 1 - value
            grown = True

# Make scan flops plain where scan enable is held
# With SE at 0 every SDFH size has the plain flop's next state (QN takes !D), so the swap keeps the function.
pieces = []
position = 0
plain = 0
left = 0
for match, pins in instances:
    flavour = SCAN_FLOP.match(match.group(2))
    if not flavour:
        continue
    if held_nets.get(pins.get("SE")) == 1:
        fail(f"scan flop {match.group(4).strip()} is held in shift while scan_en is low")
    if pins.get("SE") not in held_nets:
        left += 1
        continue
    connections = ",".join(f"\n    .{pin}({pins[pin]} )" for pin in ("CLK", "D", "QN") if pin in pins)
    pieces.append(body[position:match.start()])
    pieces.append(f"{match.group(1)}{PLAIN_FLOP.format(flavour.group(1))}{match.group(3)}{match.group(4)}"
                  f"{match.group(5)}{connections}\n  );")
    position = match.end()
    plain += 1
pieces.append(body[position:])
body = "".join(pieces)
if args.hold:
    print(f"functional_copy: {plain} scan flops made plain, {left} left with a live scan enable")

text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):body_start] + body + text[body_end:]
with open(args.output, "w") as target:
    target.write(text)
print(f"functional_copy: wrote {args.output}")
