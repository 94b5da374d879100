#!/usr/bin/env python3
"""Write the design description of release 1.1's patched source copy at a
given clk_core period (833 ps for the 1.2 GHz grade, 941 ps for the
specification's targets), with the flow variant and SDC file that lay it out
and constrain it. Everything else in the description is the copy's, so the
bench runs unchanged.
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
