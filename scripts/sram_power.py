#!/usr/bin/env python3
"""SRAM and register-file power: the specification's planning figures beside the sign-off power check's."""

import argparse
import csv
import json
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True, help="the block's limits file, with [power] macro_mw")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--instances", required=True, help="the power check's instances.tsv")
    parser.add_argument("--netlist", required=True, help="the signed-off netlist")
    args = parser.parse_args()
    failures = []

    # Planning figures of the specification
    with open(args.limits, "rb") as handle:
        planned = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not planned:
        sys.exit("FAIL: %s has no [power] macro_mw figures" % args.limits)

    # Memory instances of the netlist
    netlist = open(args.netlist).read()
    pattern = r"^\s*(%s)\s+\\?(\S+)\s*\(" % "|".join(re.escape(name) for name in planned)
    instances = {name: cell for cell, name in re.findall(pattern, netlist, re.M)}
    if not instances:
        failures.append("the netlist has no instance of %s" % ", ".join(planned))

    # The power check's own figures, in watts
    measured = {}
    with open(args.instances) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for column in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
            if column not in (rows.fieldnames or []):
                sys.exit("FAIL: %s has no column %s" % (args.instances, column))
        for row in rows:
            if row["instance"] in instances:
                measured[row["instance"]] = row
    for name in sorted(set(instances) - set(measured)):
        failures.append("the power check lists no figure for %s" % name)

    report = json.load(open(args.report))
    check = report.get("checks", {}).get("power")
    if check is None:
        failures.append("report.json has no power check")
        check = {}
    # The report's own figures are plain numbers; a check's carry their value in a record.
    figures = {name: figure.get("value") if isinstance(figure, dict) else figure
               for name, figure in check.get("figures", {}).items()}
    figures.update(report.get("figures", {}))
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            failures.append("report.json has no figure %s" % key)

    if failures:
        for failure in failures:
            print("FAIL: %s" % failure)
        return 1

    print("SRAM and register-file power of %s (estimates)" % report.get("name", "the block"))
    print()
    print("Every figure here is an estimate. The memory views of this kit are typical only, and the")
    print("specification's figures are planning values for IR analysis. liberty_mW is the power check's")
    print("figure for each instance from the memory's own Liberty, at the typical corner on the testbench's")
    print("workload (power/instances.tsv). The check counts each memory with that figure and the planning")
    print("figure (power.macro_mw) together, so its macro_power_mw holds the sum of both.")
    print("Sign-off verdict %s, power check %s." % (report.get("verdict", "unknown"), check.get("status", "unknown")))
    print()
    header = "%-36s %-19s %8s %8s %9s %8s %10s"
    print(header % ("instance", "macro", "spec_mW", "int_mW", "switch_mW", "leak_mW", "liberty_mW"))
    totals = {}
    for name in sorted(measured):
        row = measured[name]
        cell = instances[name]
        values = [float(row[column]) * 1e3 for column in ("internal_w", "switching_w", "leakage_w", "total_w")]
        print(header % (name, cell, "%.3f" % planned[cell], *("%.3f" % value for value in values)))
        total = totals.setdefault(cell, [0, 0.0, 0.0])
        total[0] += 1
        total[1] += planned[cell]
        total[2] += values[3]
    print()
    print("%-19s %5s %12s %14s" % ("macro", "count", "spec_sum_mW", "liberty_sum_mW"))
    for cell, (count, spec_sum, liberty_sum) in sorted(totals.items()):
        print("%-19s %5d %12.3f %14.3f" % (cell, count, spec_sum, liberty_sum))
    spec_all = sum(total[1] for total in totals.values())
    liberty_all = sum(total[2] for total in totals.values())
    print("%-19s %5d %12.3f %14.3f" % ("all", sum(total[0] for total in totals.values()), spec_all, liberty_all))
    print()
    print("Power check: power_mw %.3f, macro_power_mw %.3f (spec and Liberty sums together: %.3f)"
          % (figures["power_mw"], figures["macro_power_mw"], spec_all + liberty_all))
    for note in check.get("notes", []):
        print("note: %s" % note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
