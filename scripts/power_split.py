#!/usr/bin/env python3
"""Split a layout's power by kind of cell, by Vt and by unit.

Reads the per-instance table that sign-off's power check writes
(power/instances.tsv: instance, cell, internal, switching, leakage and total
power in watts) and prints three tables in mW, in reStructuredText.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

KINDS = [
    ("memory", lambda inst, cell: cell.startswith("fake")),
    ("fill, decap and taps", lambda inst, cell: re.match(r"(FILLER|DECAP|TAPCELL)", cell)),
    ("clock gate", lambda inst, cell: cell.startswith("ICG")),
    ("register", lambda inst, cell: re.match(r"(SDF|DFF|DHL|DLL)", cell)),
    ("clock buffer", lambda inst, cell: re.match(r"(clkbuf|clkload|clock_|cts|u_clock_reset.*_tap)", inst)),
    ("hold buffer", lambda inst, cell: inst.startswith("hold")),
    ("repair buffer", lambda inst, cell: re.match(r"(rebuffer|split|load_slew|max_cap|max_length|wire\d|gate_cloned)", inst)
     and re.match(r"(BUF|INV|HB)", cell)),
    ("port buffer", lambda inst, cell: re.match(r"(input\d|output\d|port_)", inst)),
    ("logic", lambda inst, cell: True),
]


def kind_of(inst, cell):
    for name, test in KINDS:
        if test(inst, cell):
            return name
    return "logic"


def unit_of(inst):
    parts = inst.split("/")
    if len(parts) > 2 and parts[0] == "u_core":
        return "u_core/" + re.sub(r"\[.*", "", parts[1])
    if len(parts) > 1:
        return re.sub(r"\[.*", "", parts[0])
    return "top level"


def table(title, rows, total):
    print(title)
    print("-" * len(title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - %s\n     - cells\n     - internal\n     - switching\n     - leakage\n     - total\n     - share" % rows[0][0])
    for name, values in rows[1:]:
        print("   * - %s\n     - %d\n     - %.3f\n     - %.3f\n     - %.3f\n     - %.3f\n     - %.1f%%"
              % (name, values[0], values[1], values[2], values[3], values[4], 100 * values[4] / total))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--top", type=int, default=12, help="units listed")
    args = parser.parse_args()

    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_vt = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    rows = 0
    with open(args.table) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            print("FAIL: unexpected header %s" % header)
            return 1
        for row in reader:
            if len(row) != 6:
                print("FAIL: unparsed line %s" % row)
                return 1
            inst, cell = row[0], row[1]
            values = [1000 * float(value) for value in row[2:]]
            kind = kind_of(inst, cell)
            vt = cell.rsplit("_", 1)[1] if "_ASAP7_75t_" in cell else "-"
            keys = [(by_kind, kind), (by_vt, vt if kind not in ("memory", "fill, decap and taps") else "-")]
            if kind not in ("memory", "fill, decap and taps"):
                keys.append((by_unit, unit_of(inst)))
            for table_, key in keys:
                entry = table_[key]
                entry[0] += 1
                for i in range(4):
                    entry[i + 1] += values[i]
            rows += 1
    if rows == 0:
        print("FAIL: no instances in %s" % args.table)
        return 1
    total = sum(values[4] for values in by_kind.values())
    non_memory = total - by_kind["memory"][4]
    print("%d instances, %.3f mW in all, %.3f mW outside the memories (instance sums)\n" % (rows, total, non_memory))
    table("By kind", [("kind", None)] + sorted(by_kind.items(), key=lambda item: -item[1][4]), total)
    table("By Vt, memories and fill left out", [("Vt", None)] + sorted(by_vt.items(), key=lambda item: -item[1][4]), total)
    units = sorted(by_unit.items(), key=lambda item: -item[1][4])[:args.top]
    table("By unit, memories and fill left out", [("unit", None)] + units, total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
