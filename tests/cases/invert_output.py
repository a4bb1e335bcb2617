#!/usr/bin/env python3
# Bad netlist with one output inverted
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Move the port's driver onto a new net
source_net = "bad_" + re.sub(r"\W", "_", args.port)
driver = re.compile(r"\.(Y|QN|Q)\(\s*" + re.escape(args.port) + r"\s*\)")
text, count = driver.subn(lambda match: f".{match.group(1)}({source_net})", text)
if count != 1:
    print(f"invert_output: found {count} drivers of {args.port}, expected one")
    sys.exit(1)

# Drive the port through an inverter
header = re.search(r"\bmodule\s+\w+\s*\(.*?\)\s*;", text, re.S)
text = text[:header.end()] + f"\n  wire {source_net};" + text[header.end():]
end = text.rfind("endmodule")
text = text[:end] + f"  INVx1_ASAP7_75t_L bad_inverter (.A({source_net}), .Y({args.port}));\n" + text[end:]
with open(args.output, "w") as target:
    target.write(text)
print(f"invert_output: {args.port} inverted in {args.output}")
