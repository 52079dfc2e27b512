#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_reset.py : netlist copy with one register's reset tied off
# -----------------------------------------------------------------------------
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_reset.py NETLIST REGISTER_NET OUTPUT")
source, register, output = sys.argv[1:]

text = open(source).read()
net = re.escape("\\" + register + " ") if "." in register else re.escape(register)
cells = list(re.finditer(r"\n  (sg13g2_\w+) (\S+)\s*\((?:(?!\);).)*?\.Q\(" + net + r"\)(?:(?!\);).)*?\);",
                         text, re.S))
if len(cells) != 1:
    sys.exit(f"drop_reset.py: {len(cells)} flops drive {register}, expected exactly one")

cell = cells[0]
body, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", cell.group(0))
if count != 1:
    sys.exit(f"drop_reset.py: {cell.group(2)} has no RESET_B pin")
open(output, "w").write(text[:cell.start()] + body + text[cell.end():])
print(f"drop_reset.py: RESET_B of {cell.group(1)} {cell.group(2)} tied high in {output}")
