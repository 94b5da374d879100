#!/usr/bin/env python3
"""Simulation copies of the kit's RVT cell models under the LVT and SLVT names."""

import argparse
import pathlib
import re
import sys

VT_SUFFIXES = ("R", "L", "SL")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--models", required=True, type=pathlib.Path, help="the kit's verilog/stdcell folder")
parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the copies")
parser.add_argument("--flop-delay", action="store_true",
                    help="give every flop's QN one time step of delay")
args = parser.parse_args()

sources = sorted(args.models.glob("asap7sc7p5t_*_RVT_*.v"))
if len(sources) != 5:
    sys.exit(f"expected the five RVT model files in {args.models}, found {len(sources)}")

args.out.mkdir(parents=True, exist_ok=True)
text = "\n".join(source.read_text() for source in sources)

# With zero-delay cells a flop's new output can reach the next flop of a chain
# before a deeper branch of the clock tree does, so the netlist check delays
# the flops' outputs by the models' own precision.
if args.flop_delay:
    text, count = re.subn(r"\bbuf \(QN, int_fwire_IQN\);", "buf #0.01 (QN, int_fwire_IQN);", text)
    if count == 0:
        sys.exit("no flop output buffer found in the models")

# The UDPs are guarded by `ifdef, so they are defined once across the copies.
for suffix in VT_SUFFIXES:
    renamed = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", text)
    (args.out / f"cells_{suffix}.v").write_text(renamed)
print(f"cell models: {len(sources)} files, {', '.join(VT_SUFFIXES)} copies in {args.out}")
