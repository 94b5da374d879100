#!/usr/bin/env python3
"""Read the hand-off GDS back: its top cell, outline and memory abstracts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the hand-off abstract, for the outline")
    parser.add_argument("--design", required=True)
    parser.add_argument("--abstract", action="append", default=[], help="a memory cell that has no layout in the kit")
    args = parser.parse_args()
    failures = []

    size = re.search(r"^MACRO %s\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)" % re.escape(args.design),
                     open(args.lef).read(), re.S | re.M)
    if not size:
        sys.exit("FAIL: %s gives no size for %s" % (args.lef, args.design))
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        failures.append("top cells are %s, not %s alone" % (", ".join(tops) or "none", args.design))
    top = layout.cell(args.design)
    if top is not None:
        box = top.dbbox()
        if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 \
                or abs(box.top - height) > 0.001:
            failures.append("%s spans %s, not the outline 0 0 %.3f %.3f" % (args.design, box, width, height))

    # The kit's memories are abstracts: placed, with no shapes of their own
    for name in args.abstract:
        cell = layout.cell(name)
        if cell is None:
            failures.append("memory cell %s is not in the GDS" % name)
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        placed = sum(1 for inst in top.each_inst() if inst.cell.name == name) if top is not None else 0
        print("GDS: %s placed %d times, %d shapes" % (name, placed, shapes))
        if shapes:
            failures.append("memory cell %s has %d shapes, where the kit has no layout" % (name, shapes))
        if not placed:
            failures.append("memory cell %s is not placed in %s" % (name, args.design))

    print("GDS: top %s, %d cells, %d layers" % (", ".join(tops), layout.cells(), len(layout.layer_indexes())))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("GDS check %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
