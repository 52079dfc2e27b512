#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bad_table.py : sign-off timing table with shifted or broken rows
# -----------------------------------------------------------------------------
import argparse
from pathlib import Path

TABLE = Path("timing/func/slow_1p08V_125C/sta.tsv")

parser = argparse.ArgumentParser(prog="bad_table.py")
parser.add_argument("signoff_out", type=Path)
parser.add_argument("output", type=Path)
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--shift", type=float, help="added to every setup slack (ns)")
group.add_argument("--truncate", action="store_true", help="drop the last column of the first setup row")
arguments = parser.parse_args()

target = arguments.output / TABLE
target.parent.mkdir(parents=True, exist_ok=True)
changed = 0
with open(arguments.signoff_out / TABLE) as source, open(target, "w") as output:
    for line in source:
        fields = line.rstrip("\n").split("\t")
        if fields[:3] in (["slack", "max", "setup"], ["slack", "max", "output setup"]):
            if arguments.shift is not None:
                fields[4] = f"{float(fields[4]) + arguments.shift:.6f}"
                changed += 1
            elif changed == 0:
                fields = fields[:-1]
                changed += 1
        output.write("\t".join(fields) + "\n")
print(f"bad_table.py: {changed} setup rows changed in {target}")
