#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# periphery_judge.py : markers of the band's deck reports
# -----------------------------------------------------------------------------
import argparse
import re
import sys
import xml.etree.ElementTree as tree

# Markers this close to the band's inner edge come from shapes that the cut
# left open, so they are not judged.
CUT_MARGIN = 5.0

# The kit's bond pad and its placement against the kit's I/O cell break
# these recommended pad rules, inside the pad ring. They are counted and
# printed, not judged.
KIT_PAD_RULE = re.compile(r"^Pad\.[a-z0-9]+R(_[A-Za-z0-9]+)?$")

POINT = re.compile(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?),(-?\d+(?:\.\d+)?(?:e-?\d+)?)")


def fail(message):
    print(f"periphery_drc: FAIL, {message}")
    sys.exit(1)


def markers(report):
    try:
        root = tree.parse(report).getroot()
    except (tree.ParseError, OSError) as error:
        fail(f"unreadable report {report} ({error})")
    cells = root.find("cells")
    items = root.find("items")
    if root.find("categories") is None or items is None or cells is None:
        fail(f"report {report} has no categories, cells or items")
    tops = {cell.findtext("name") for cell in cells}
    for item in items:
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "").strip("'")
        texts = [(value.text or "").strip() for value in item.iter("value")]
        points = [(float(x), float(y)) for text in texts for x, y in POINT.findall(text)]
        if not points:
            fail(f"marker of {rule} in {report} without a place: {texts}")
        yield rule, cell, tops, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=4, type=float, required=True)
    parser.add_argument("--band", type=float, required=True)
    parser.add_argument("--ring", type=float, required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    left, bottom, right, upper = arguments.die

    def depth(x, y):
        return min(x - left, right - x, y - bottom, upper - y)

    judged = {}
    kit_pad = {}
    cut = {}
    for report in arguments.reports:
        top = None
        for rule, cell, tops, points in markers(report):
            if len(tops) != 1 or cell not in tops:
                fail(f"marker of {rule} in cell {cell} of {report}, whose band should be flat")
            deepest = max(depth(x, y) for x, y in points)
            place = "({:.2f}, {:.2f})".format(*points[0])
            if deepest >= arguments.band - CUT_MARGIN:
                cut[rule] = cut.get(rule, 0) + 1
            elif KIT_PAD_RULE.match(rule) and deepest <= arguments.ring:
                kit_pad[rule] = kit_pad.get(rule, 0) + 1
            else:
                judged.setdefault(rule, []).append(place)

    for rule, count in sorted(cut.items()):
        print(f"periphery_drc: {rule} {count} marker(s) at the band's inner edge, left by the cut, not judged")
    for rule, count in sorted(kit_pad.items()):
        print(f"periphery_drc: {rule} {count} marker(s) of the kit's bond pad and I/O cell in the pad ring, not judged")
    for rule, places in sorted(judged.items()):
        shown = ", ".join(places[:4]) + (", ..." if len(places) > 4 else "")
        print(f"periphery_drc: {rule} {len(places)} marker(s) at {shown}")
    if judged:
        fail(f"{sum(len(places) for places in judged.values())} marker(s) in the band of {arguments.gds}")
    print(f"periphery_drc: PASS, no judged marker in the {arguments.band:g} um band of {arguments.gds}")


if __name__ == "__main__":
    main()
