#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# raise_current.py : IR run copy with raised VDD currents
# -----------------------------------------------------------------------------
import csv
import shutil
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: raise_current.py RUN OUTPUT FACTOR")
run, output, factor = Path(sys.argv[1]), Path(sys.argv[2]), float(sys.argv[3])

for name in ["report.json", "ir/VSS.current.csv", "ir/VDD.voltage.csv", "ir/VSS.voltage.csv"]:
    if (run / name).is_file():
        (output / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(run / name, output / name)
(output / "layout").mkdir(parents=True, exist_ok=True)
database = output / "layout" / "final.odb"
database.unlink(missing_ok=True)
database.symlink_to((run / "layout" / "final.odb").resolve())

with open(run / "ir" / "VDD.current.csv", newline="") as source, \
        open(output / "ir" / "VDD.current.csv", "w", newline="") as target:
    reader = csv.reader(source)
    writer = csv.writer(target)
    header = next(reader)
    column = [field.strip() for field in header].index("Current")
    writer.writerow(header)
    for row in reader:
        row[column] = f"{float(row[column]) * factor:.4e}"
        writer.writerow(row)
print(f"raise_current.py: VDD currents of {run} times {factor:g} in {output}")
