#!/usr/bin/env python3
"""Trace the scan chains of a netlist from scan_in[i] to scan_out[i]."""

import argparse
import pathlib
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True, type=pathlib.Path)
parser.add_argument("--chains", required=True, type=int, help="number of chains")
parser.add_argument("--balance", type=int, default=2, help="largest allowed difference of chain lengths")
parser.add_argument("--header", type=pathlib.Path, help="write the lengths and polarities for the testbench")
args = parser.parse_args()

if not args.netlist.is_file():
    sys.exit(f"FAIL: no netlist {args.netlist}")

# Cells the chain data passes through, with their input and output pins
PASS_CELLS = [
    (re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$"), "A", "Y", 0),
    (re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$"), "A", "Y", 1),
    (re.compile(r"^DLL\w*_ASAP7_75t_\w+$"), "D", "Q", 0),
]
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")

# Instances and their pin connections
statement_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
text = args.netlist.read_text()
body = text[text.find(");") + 2:]

cells = {}
sinks = defaultdict(list)
for statement in body.split(";"):
    match = statement_pattern.match(statement)
    if not match or match.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
        continue
    master, name, pins = match.groups()
    connections = dict(pin_pattern.findall(pins))
    cells[name] = (master, connections)
    for pin, net in connections.items():
        if net:
            sinks[net].append((name, pin))

scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
if not scan_flops:
    sys.exit("FAIL: no scan flops in the netlist")


def pass_cell(master, pin):
    for pattern, in_pin, out_pin, inverts in PASS_CELLS:
        if pattern.match(master) and pin == in_pin:
            return out_pin, inverts
    return None


def next_stops(net):
    """Scan flop SI pins and scan_out ports reached from a net through buffers,
    inverters and lockup latches, each with its inversion and latch count."""
    stops = []
    queue = [(net, 0, 0, 0)]
    seen = {net}
    while queue:
        net, inverted, inverters, latches = queue.pop()
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            stops.append(("port", int(port.group(1)), inverted, inverters, latches))
        for name, pin in sinks.get(net, []):
            master, connections = cells[name]
            if name in scan_flops and pin == "SI":
                stops.append(("flop", name, inverted, inverters, latches))
                continue
            through = pass_cell(master, pin)
            if through is None:
                continue
            out_net = connections.get(through[0])
            if out_net and out_net not in seen:
                seen.add(out_net)
                queue.append((out_net, inverted ^ through[1], inverters + through[1],
                              latches + master.startswith("DLL")))
    return stops


# Trace
errors = []
on_chain = {}
results = []
for chain in range(args.chains):
    net = f"scan_in[{chain}]"
    inverted = 0
    flops = []
    inverters = 0
    latches = 0
    end = None
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            where = flops[-1] if flops else net
            kind = "no scan flop or scan_out" if not stops else f"{len(stops)} scan inputs"
            errors.append(f"chain {chain}: broken after {where} ({kind} reached)")
            break
        kind, target, stop_inverted, stop_inverters, stop_latches = stops[0]
        inverted ^= stop_inverted
        inverters += stop_inverters
        latches += stop_latches
        if kind == "port":
            end = target
            if target != chain:
                errors.append(f"chain {chain}: ends at scan_out[{target}]")
            break
        if target in on_chain:
            errors.append(f"chain {chain}: {target} is already on chain {on_chain[target]}")
            break
        on_chain[target] = chain
        flops.append(target)
        inverted ^= 1
        net = cells[target][1].get("QN", "")
    results.append((chain, len(flops), inverted, inverters, latches, end, flops))

# Report
print(f"netlist {args.netlist}")
print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'latches':>7} {'polarity':>9}  end")
for chain, length, inverted, inverters, latches, end, flops in results:
    polarity = "inverted" if inverted else "true"
    end_name = f"scan_out[{end}]" if end is not None else "broken"
    print(f"{chain:>5} {length:>6} {inverters:>9} {latches:>7} {polarity:>9}  {end_name}")

complete = [length for chain, length, _, _, _, end, _ in results if end == chain]
print(f"scan flops: {len(scan_flops)} in the netlist, {len(on_chain)} on chains")
off_chain = sorted(scan_flops - set(on_chain))
if off_chain:
    errors.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
if complete and max(complete) - min(complete) > args.balance:
    errors.append(f"chain lengths {min(complete)} to {max(complete)} differ by more than {args.balance}")

if args.header:
    lengths = ", ".join(str(length) if end == chain else "0" for chain, length, _, _, _, end, _ in results)
    polarities = ", ".join(str(inverted) for _, _, inverted, _, _, _, _ in results)
    args.header.write_text(
        f"// Generated by scripts/scan_chains.py from {args.netlist.name}\n"
        f"localparam int CHAIN_COUNT = {args.chains};\n"
        f"localparam int EXPECTED_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
        f"localparam bit EXPECTED_INVERTED [CHAIN_COUNT] = '{{{polarities}}};\n")

for error in errors:
    print(f"FAIL: {error}")
if errors:
    sys.exit(1)
print(f"PASS: {args.chains} chains traced")
