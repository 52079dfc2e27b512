# -----------------------------------------------------------------------------
# supply_grid.py : supply currents, shapes, floorplan and DC limits
# -----------------------------------------------------------------------------
import csv
import json
import os
import subprocess
from collections import defaultdict
from pathlib import Path

import numpy

SCRIPTS = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"
NETS = ["VDD", "VSS"]
BUCKET_UM = 20.0
TOLERANCE_UM = 0.002

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Layer", "X location", "Y location", "Voltage"]


class GridError(Exception):
    pass


# ---------------------------------------------------------------------------
# Technology
# ---------------------------------------------------------------------------
def technology(path=TECH_LEF):
    """Layer order, kind, minimum width and DC current density (mA/um or mA a cut)."""
    if not Path(path).is_file():
        raise GridError(f"no technology LEF {path}")
    layers = {}
    order = []
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if line.startswith("LAYER ") and len(words) > 1:
            name = words[1]
            layers[name] = {"type": None, "width": None, "limit": None}
            order.append(name)
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif name and words[0] == "WIDTH" and len(words) == 2 and layers[name]["width"] is None:
            layers[name]["width"] = float(words[1])
        elif name and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            layers[name]["limit"] = float(words[2])
    routing = [layer for layer in order if layers[layer]["type"] == "ROUTING"]
    cuts = {}
    for lower, upper in zip(routing, routing[1:]):
        between = order[order.index(lower) + 1:order.index(upper)]
        cut = [layer for layer in between if layers[layer]["type"] == "CUT"]
        if len(cut) != 1:
            raise GridError(f"no single cut layer between {lower} and {upper} in {path}")
        cuts[(lower, upper)] = cut[0]
    for layer in routing + list(cuts.values()):
        if layers[layer]["limit"] is None:
            raise GridError(f"{layer} has no DCCURRENTDENSITY in {path}")
    return layers, routing, cuts


# ---------------------------------------------------------------------------
# Sign-off run
# ---------------------------------------------------------------------------
def run_power_mw(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        raise GridError(f"no report {path}")
    report = json.loads(path.read_text())
    figures = dict(report.get("figures") or {})
    figures.update((report.get("checks", {}).get("power", {}) or {}).get("figures") or {})
    if "power_mw" not in figures:
        raise GridError(f"{path} states no power_mw")
    value = figures["power_mw"]
    # A check's own figures carry their value in a table
    if isinstance(value, dict):
        value = value.get("value")
    return float(value)


def read_rows(path, columns):
    if not Path(path).is_file():
        raise GridError(f"no file {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        missing = [column for column in columns if column not in header]
        if missing:
            raise GridError(f"{path} has no column {', '.join(missing)} (header: {', '.join(header)})")
        index = [header.index(column) for column in columns]
        rows = []
        for number, fields in enumerate(reader, 2):
            try:
                rows.append(tuple(fields[i].strip() for i in index))
            except IndexError:
                raise GridError(f"{path}:{number} has {len(fields)} fields")
    return rows


def currents(run, net):
    """Segments as (layer0, x0, y0, layer1, x1, y1, amperes)."""
    rows = read_rows(Path(run) / "ir" / f"{net}.current.csv", CURRENT_COLUMNS)
    try:
        return [(row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                 abs(float(row[6]))) for row in rows]
    except ValueError as error:
        raise GridError(f"{net}.current.csv: {error}")


def voltages(run, net):
    rows = read_rows(Path(run) / "ir" / f"{net}.voltage.csv", VOLTAGE_COLUMNS)
    try:
        return numpy.array([(float(row[1]), float(row[2]), float(row[3])) for row in rows])
    except ValueError as error:
        raise GridError(f"{net}.voltage.csv: {error}")


# ---------------------------------------------------------------------------
# Supply shapes
# ---------------------------------------------------------------------------
def shapes(database, work):
    """Supply wires, pins and vias of the database, from supply_shapes.tcl."""
    if not Path(database).is_file():
        raise GridError(f"no database {database}")
    output = Path(work) / "supply_shapes.txt"
    environment = dict(os.environ, SUPPLY_DB=str(database), SUPPLY_SHAPES=str(output))
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(SCRIPTS / "supply_shapes.tcl")],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=900)
    (Path(work) / "supply_shapes.log").write_text(result.stdout)
    if result.returncode != 0 or not output.is_file():
        raise GridError(f"supply_shapes.tcl failed on {database} (log {work}/supply_shapes.log)")

    wires = defaultdict(list)
    vias = defaultdict(list)
    for line in output.read_text().splitlines():
        words = line.split()
        if words[0] in ("pad", "die"):
            wires[words[0]].append(tuple(float(value) for value in words[3:7]))
        elif words[0] in ("wire", "pin"):
            net, layer = words[1], words[2]
            wires[(net, layer)].append(tuple(float(value) for value in words[3:7]))
        elif words[0] == "via":
            net, lower, upper, cuts = words[1], words[2], words[3], int(words[4])
            vias[(net, lower, upper)].append((cuts,) + tuple(float(value) for value in words[5:9]))
    return wires, vias


# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
FLOORPLAN_TCL = """\
read_db $::env(SUPPLY_DB)
set block [ord::get_db_block]
set um [expr {double([$block getDefUnits])}]
set output [open $::env(SUPPLY_FLOORPLAN) w]

proc microns {box} {
  global um
  return [format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \\
    [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}

puts $output "die - [microns [$block getDieArea]]"
puts $output "core - [microns [$block getCoreArea]]"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $output "macro [$inst getName] [microns [$inst getBBox]]"
  }
}

foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft]} {
    puts $output "blockage - [microns [$blockage getBBox]]"
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "RING"} {
        puts $output "ring [$net getName] [microns $box]"
      }
    }
  }
}
close $output
"""


def floorplan(database, work):
    """Die, core, macros, hard placement blockages and supply rings, as boxes in microns."""
    if not Path(database).is_file():
        raise GridError(f"no database {database}")
    script = Path(work) / "floorplan.tcl"
    script.write_text(FLOORPLAN_TCL)
    output = Path(work) / "floorplan.txt"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, SUPPLY_DB=str(database), SUPPLY_FLOORPLAN=str(output))
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=900)
    (Path(work) / "floorplan.log").write_text(result.stdout)
    if result.returncode != 0 or not output.is_file():
        raise GridError(f"floorplan query failed on {database} (log {work}/floorplan.log)")

    plan = {"macros": {}, "blockages": [], "rings": defaultdict(list)}
    for line in output.read_text().splitlines():
        words = line.split()
        box = tuple(float(value) for value in words[2:6])
        if words[0] in ("die", "core"):
            plan[words[0]] = box
        elif words[0] == "macro":
            plan["macros"][words[1]] = box
        elif words[0] == "blockage":
            plan["blockages"].append(box)
        elif words[0] == "ring":
            plan["rings"][words[1]].append(box)
    return plan


class Index:
    """Boxes in square buckets, for the boxes around a point."""

    def __init__(self, boxes):
        self.boxes = boxes
        self.buckets = defaultdict(list)
        for number, box in enumerate(boxes):
            x0, y0, x1, y1 = box[-4:]
            for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
                for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                    self.buckets[(i, j)].append(number)

    def containing(self, x, y):
        found = []
        for number in self.buckets.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), ()):
            x0, y0, x1, y1 = self.boxes[number][-4:]
            if (x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM
                    and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM):
                found.append(number)
        return found


# ---------------------------------------------------------------------------
# Current density
# ---------------------------------------------------------------------------
def utilisation(segments, net, wires, vias, layers, routing, cuts, scale, fraction):
    """Each element carries (kind, layer, x, y, scaled amperes, allowed amperes, matched).
    Kind is "wire", "via", or "pad" for a segment that meets no supply shape
    inside a pad cell, whose metal is the kit's own and is not judged. A
    cell's own supply pin metal counts as a supply shape (supply_shapes.tcl),
    and a via segment is matched to the array at its midpoint, or else at the
    crossing of its two nodes' straps or at either node.

    A wire segment takes the width of the widest supply shape at its middle,
    where both of its ends lie on supply shapes too. The resistors of one via array are summed and spread over its
    cuts. A segment that meets no shape is judged at the layer's minimum width
    or one cut, which can only overstate its density."""
    pad_index = Index(wires.get("pad", []))
    wire_index = {layer: Index(wires.get((net, layer), [])) for layer in routing}
    via_index = {pair: Index(vias.get((net,) + pair, [])) for pair in cuts}
    via_current = defaultdict(float)
    elements = []
    for layer0, x0, y0, layer1, x1, y1, amperes in segments:
        if layer0 == layer1:
            if layer0 not in wire_index:
                raise GridError(f"segment on {layer0}, which is no routing layer")
            index = wire_index[layer0]
            holding = index.containing((x0 + x1) / 2, (y0 + y1) / 2)
            if not (index.containing(x0, y0) and index.containing(x1, y1)):
                holding = []
            horizontal = abs(y1 - y0) < abs(x1 - x0)
            widths = []
            for number in holding:
                bx0, by0, bx1, by1 = index.boxes[number]
                widths.append(by1 - by0 if horizontal else bx1 - bx0)
            width = max(widths) if widths else layers[layer0]["width"]
            allowed = fraction * layers[layer0]["limit"] * width / 1000.0
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            kind = "pad" if not widths and pad_index.containing(x, y) else "wire"
            elements.append((kind, layer0, x, y, amperes * scale, allowed, bool(widths)))
        else:
            pair = tuple(sorted((layer0, layer1), key=routing.index))
            if pair not in via_index:
                raise GridError(f"via segment from {layer0} to {layer1}, which are not adjacent")
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            # The via lies where the lower strap crosses the upper one, which
            # need not hold the midpoint of its two nodes (a Via4 array of 36
            # cuts whose nodes' midpoint lay 0.06 um beside it, sixth layout).
            found = []
            for point in ((x, y), (x0, y1), (x1, y0), (x0, y0), (x1, y1)):
                found = via_index[pair].containing(*point)
                if found:
                    break
            if found:
                via_current[(pair, found[0])] += amperes
            else:
                allowed = fraction * layers[cuts[pair]]["limit"] / 1000.0
                kind = "pad" if pad_index.containing(x, y) else "via"
                elements.append((kind, cuts[pair], x, y, amperes * scale, allowed, False))
    for (pair, number), amperes in via_current.items():
        cut_count, bx0, by0, bx1, by1 = via_index[pair].boxes[number]
        allowed = fraction * layers[cuts[pair]]["limit"] * max(cut_count, 1) / 1000.0
        elements.append(("via", cuts[pair], (bx0 + bx1) / 2, (by0 + by1) / 2, amperes * scale, allowed,
                         True))
    return elements
