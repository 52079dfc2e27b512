#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_chain.py : netlist copy with one scan input tied low
# -----------------------------------------------------------------------------
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: break_chain.py NETLIST CHAIN_FILE CHAIN POSITION OUTPUT")
source, chain_file, chain, position, output = sys.argv[1:]

instance = None
for line in open(chain_file):
    fields = line.split()
    if len(fields) == 3 and fields[0] == chain and fields[1] == position:
        instance = fields[2].replace("\\", "")
if instance is None:
    sys.exit(f"break_chain.py: no position {position} in chain {chain} of {chain_file}")

text = open(source).read()
cells = list(re.finditer(r"\n *(sg13g2_sdf\w+) +\\" + re.escape(instance) + r" +\((?:(?!\);).)*?\);",
                         text, re.S))
if len(cells) != 1:
    sys.exit(f"break_chain.py: {len(cells)} scan flops named {instance}, expected exactly one")

cell = cells[0]
body, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", cell.group(0))
if count != 1:
    sys.exit(f"break_chain.py: {instance} has no SCD pin")
open(output, "w").write(text[:cell.start()] + body + text[cell.end():])
print(f"break_chain.py: SCD of {instance} (chain {chain}, position {position}) tied low in {output}")
