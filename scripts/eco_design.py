#!/usr/bin/env python3
"""Write the design description of the patched source copy."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True)
parser.add_argument("--root", required=True, help="the copy, from the project's root")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

copied = ("rtl/", "tb/", "model/", "doc/")


def moved(path):
    return f"{args.root}/{path}" if path.startswith(copied) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["spec"] = moved(design["spec"])
print(json.dumps(design, indent=2))
