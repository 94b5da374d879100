#!/usr/bin/env python3
"""Write the design description of the 1.2 GHz speed grade.

The grade is release 1.1's patched source copy with clk_core at 833 ps, laid
out by its own flow variant and constrained by its own SDC files. Everything
else in the description is the copy's, so the bench runs unchanged.
"""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True, help="design description of the patched copy")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--flow-config", required=True)
parser.add_argument("--sdc", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(cores) != 1:
    raise SystemExit(f"expected one clk_core clock, found {len(cores)}")
cores[0]["period_ns"] = args.period_ns
cores[0]["target_ns"] = args.period_ns
design["flow"]["config"] = args.flow_config
design["flow"]["sdc"] = [args.sdc]
print(json.dumps(design, indent=2))
