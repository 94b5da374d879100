#!/usr/bin/env python3
"""Write the layout edit that copies changed outputs' fan-in cones.

The cone of each named output port is traced backwards through the
synthesized netlist of the changed RTL. The trace stops at registers and
macros that the layout already holds (found by instance name in the layout's
netlist) and at input ports. Registers that the layout lacks are new, and
their data inputs are traced on. Every cell met on the way is new. The
result is a Tcl file of database edits for the ECO round, and a table of the
cone for its run record.
"""

import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--layout-netlist", required=True, help="netlist of the layout that is changed")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--port", action="append", required=True, help="output port whose cone changed")
parser.add_argument("--prefix", required=True, help="name prefix of new gates and nets")
parser.add_argument("--tcl", required=True)
parser.add_argument("--table", required=True)
args = parser.parse_args()


def fail(message):
    print(f"eco_cone: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# Pin directions from Liberty
directions = {}
sequential = set()
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                pin = None
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                pin = None
                continue
            if cell and re.match(r"\s*(ff|latch|memory)\s*[\(\{]", line):
                sequential.add(cell)


# Netlist reader: instances with their pin connections
instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
pin_pattern = re.compile(r"^\s*\.(\w+)\s*\(\s*(.*?)\s*\)\s*,?\s*$")
keywords = {"module", "input", "output", "wire", "inout", "assign", "endmodule", "reg"}


def read_netlist(path, pins_wanted):
    instances = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = instance_pattern.match(line)
                if match and match.group(1) not in keywords:
                    name = match.group(2)
                    if name.startswith("\\"):
                        name = name[1:]
                    current = {"master": match.group(1), "pins": {}}
                    instances[name] = current
                    if match.group(3).strip():
                        if pins_wanted:
                            fail(f"{path}: pins on the instance line are not read: {name}")
                        if match.group(3).rstrip().endswith(");"):
                            current = None
                elif line.strip().startswith("assign"):
                    fail(f"{path}: assign statements are not handled: {line.strip()}")
                continue
            if pins_wanted:
                match = pin_pattern.match(line)
                if match:
                    net = match.group(2)
                    if net.startswith("\\"):
                        net = net[1:].strip()
                    current["pins"][match.group(1)] = net
            if line.rstrip().endswith(");"):
                current = None
    return instances


def split_nets(text):
    """The nets of a pin's connection, a concatenation included."""
    if text.startswith("{"):
        return [part.strip().lstrip("\\").strip() for part in text.strip("{}").split(",") if part.strip()]
    return [text]


changed = read_netlist(args.netlist, True)
layout = read_netlist(args.layout_netlist, False)
if not changed or not layout:
    fail("a netlist held no instances")

# Drivers and loads of each net of the changed netlist
driver = {}
for name, instance in changed.items():
    pins = directions.get(instance["master"])
    if pins is None:
        fail(f"no Liberty cell {instance['master']} for {name}")
    for pin, net in instance["pins"].items():
        if pin not in pins:
            fail(f"{instance['master']} has no pin {pin}")
        if pins[pin] != "output" or not net:
            continue
        for bit in split_nets(net):
            if bit in driver:
                fail(f"net {bit} has two drivers")
            driver[bit] = (name, pin)

# Buffers of the changed netlist are left out of the copy: their loads join
# the buffered net, and the layout's own buffers serve it.
buffers = {}
for name, instance in changed.items():
    if re.match(r"(BUF|HB)", instance["master"]) and "A" in instance["pins"] and "Y" in instance["pins"]:
        buffers[instance["pins"]["Y"]] = instance["pins"]["A"]


def unbuffered(net):
    seen_nets = set()
    while net in buffers and net not in args.port:
        if net in seen_nets:
            fail(f"buffer loop at {net}")
        seen_nets.add(net)
        net = buffers[net]
    return net


# Trace
new_cells = []
boundary = {}
seen = set()
stack = list(args.port)
for port in args.port:
    if port not in driver:
        fail(f"port {port} has no cell driver in the changed netlist")
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    if net not in driver:
        boundary[net] = ("port", net, "")
        continue
    name, pin = driver[net]
    instance = changed[name]
    existing = name in layout
    if existing and instance["master"] in sequential | {m for m in directions if m.startswith("fake")}:
        boundary[net] = ("register", name, pin)
        continue
    if name not in [cell for cell, _ in new_cells]:
        new_cells.append((name, instance))
    for input_pin, input_net in instance["pins"].items():
        if directions[instance["master"]][input_pin] != "input" or not input_net:
            continue
        if instance["master"] in sequential and input_pin == "CLK":
            continue
        if input_net.startswith("{") or "'" in input_net:
            fail(f"{name} pin {input_pin}: a concatenation or constant in the cone is not handled")
        stack.append(unbuffered(input_net))

registers = [name for name, instance in new_cells if instance["master"] in sequential]
gates = [name for name, instance in new_cells if instance["master"] not in sequential]
if not registers:
    fail("the cones hold no new register")


# Names in the layout
# Gates get the prefix, because gate names of two synthesis runs collide.
def layout_name(name):
    if name in registers:
        return name
    return args.prefix + re.sub(r"[^\w]", "", name)


def net_name(net):
    if net in args.port:
        return net
    return args.prefix + "net" + re.sub(r"[^\w]", "", net)


def tcl_word(text):
    return "{" + text + "}"


lines = [
    "# Generated by scripts/eco_cone.py from the synthesized netlist of the changed RTL",
    f"# Ports: {' '.join(args.port)}",
    f"# New registers: {' '.join(registers)}",
    f"# New gates: {len(gates)}",
    "",
    "set eco_new_insts {}",
    "set eco_boundary_nets {}",
]
for port in args.port:
    lines.append(f"eco_take_port {tcl_word(port)}")
nets_made = set()
for name, instance in new_cells:
    lines.append(f"eco_add_inst {tcl_word(layout_name(name))} {instance['master']}")
for name, instance in new_cells:
    for pin, net in instance["pins"].items():
        if not net:
            continue
        if directions[instance["master"]][pin] == "input":
            net = unbuffered(net)
        if instance["master"] in sequential and pin == "CLK":
            lines.append(f"eco_connect_clock {tcl_word(layout_name(name))} {pin}")
            continue
        if net in boundary:
            kind, source, source_pin = boundary[net]
            if kind == "port":
                lines.append(f"eco_connect_port {tcl_word(layout_name(name))} {pin} {tcl_word(source)}")
            else:
                lines.append(f"eco_connect_pin {tcl_word(layout_name(name))} {pin} {tcl_word(source)} {source_pin}")
            continue
        if net in args.port:
            lines.append(f"eco_connect_port {tcl_word(layout_name(name))} {pin} {tcl_word(net)}")
            continue
        if net not in nets_made:
            lines.append(f"eco_add_net {tcl_word(net_name(net))}")
            nets_made.add(net)
        lines.append(f"eco_connect_net {tcl_word(layout_name(name))} {pin} {tcl_word(net_name(net))}")

with open(args.tcl, "w") as handle:
    handle.write("\n".join(lines) + "\n")

with open(args.table, "w") as handle:
    handle.write("kind\tname\tmaster\n")
    for name, instance in new_cells:
        kind = "register" if name in registers else "gate"
        handle.write(f"{kind}\t{layout_name(name)}\t{instance['master']}\n")
    for net, (kind, source, source_pin) in sorted(boundary.items()):
        handle.write(f"boundary {kind}\t{source}\t{source_pin}\n")

print(f"eco_cone: {len(registers)} new registers, {len(gates)} new gates, "
      f"{len(boundary)} boundary signals, {len(nets_made)} new nets")
