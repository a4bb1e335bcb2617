#!/usr/bin/env python3
# Take the first scan flop out of a netlist

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"^\s*SDFH\w*\s+(\\\S+|\w+)\s*\(.*?\);\n", text, re.S | re.M)
if not match:
    sys.exit("drop_register: no scan flop found")
open(target, "w").write(text[:match.start()] + text[match.end():])
print(f"drop_register: took {match.group(1)} out of {source}")
