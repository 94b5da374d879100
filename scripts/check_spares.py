#!/usr/bin/env python3
"""Hold the spare cells of a final layout to the plan: amount, mix, ties,
open outputs, chains, clocks, reach from the rows and the area outside."""

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

INVENTORY_COLUMNS = ["instance", "group", "kind", "master", "x_um", "y_um", "orientation", "clock", "chain",
                     "position", "inputs", "output"]
REGISTER_COLUMNS = ["instance", "master", "x_um", "y_um", "clock"]
TIE_MASTERS = {"hi": ("TIEHIx1_ASAP7_75t_L", "H"), "lo": ("TIELOx1_ASAP7_75t_L", "L")}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
GROUP = re.compile(r"^(g\d{2,3}|c[0-3])$")
CHANNEL_GROUPS = ["c0", "c1", "c2", "c3"]
FLOP_KIND = "sdf"
# The north band is the top third of the die, where the lookup ports meet the
# slot arbiter and PASID table.
NORTH_BAND = 2 / 3

faults = []


def fault(text):
    faults.append(text)


def read_mix(text):
    mix = {}
    for item in text.split():
        fields = item.split(":")
        if len(fields) != 4 or not fields[2].isdigit() or fields[3] not in TIE_MASTERS:
            raise SystemExit("FAIL: unparsed group mix entry '%s'" % item)
        kind, master, count, tie = fields
        mix[kind] = (master, int(count), tie)
    if not mix or FLOP_KIND not in mix:
        raise SystemExit("FAIL: the group mix '%s' has no %s flops" % (text, FLOP_KIND))
    return mix


def read_lefs(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                directions[macro][pin] = "SUPPLY"
            elif macro and pin and words[:2] == ["END", pin]:
                pin = None
    return sizes, directions


def read_def(path):
    """Rows, components and net connections of a DEF."""
    layout = {"rows": [], "components": {}, "nets": {}, "pins_of": defaultdict(dict)}
    section = None
    statement = []
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    layout["rows"].append((words[1], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    layout[section.lower() + "_declared"] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] == ";":
                    place = statement.index("(") if "(" in statement else -1
                    if statement[0] != "-" or place < 0:
                        raise SystemExit("FAIL: unparsed component in %s: %s" % (path, " ".join(statement)))
                    layout["components"][statement[1]] = (statement[2], int(statement[place + 1]),
                                                          int(statement[place + 2]), statement[place + 4])
                    statement = []
            else:
                if words[0] == "-":
                    net = words[1]
                    layout["nets"][net] = []
                    collecting = True
                    words = words[2:]
                if not collecting:
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word in ("+", ";"):
                        collecting = False
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        inst, pin = words[index + 1], words[index + 2]
                        layout["nets"][net].append((inst, pin))
                        if inst != "PIN":
                            layout["pins_of"][inst][pin] = net
                        index += 4
                        continue
                    raise SystemExit("FAIL: unparsed connection of net %s in %s: %s" % (net, path, line.strip()))
    for key in ("dbu", "die", "components_declared", "nets_declared"):
        if key not in layout:
            raise SystemExit("FAIL: no %s in %s" % (key.replace("_", " "), path))
    if len(layout["components"]) != layout["components_declared"]:
        raise SystemExit("FAIL: read %d components, %s declares %d"
                         % (len(layout["components"]), path, layout["components_declared"]))
    if len(layout["nets"]) != layout["nets_declared"]:
        raise SystemExit("FAIL: read %d nets, %s declares %d" % (len(layout["nets"]), path, layout["nets_declared"]))
    if not layout["rows"]:
        raise SystemExit("FAIL: no rows in %s" % path)
    return layout


def read_csv(path, columns):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise SystemExit("FAIL: cannot read %s (%s)" % (path, error.strerror))
    with handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header != columns:
        raise SystemExit("FAIL: %s has the columns %s, not %s" % (path, header, ",".join(columns)))
    for number, fields in enumerate(reader, 2):
        if len(fields) != len(columns):
            raise SystemExit("FAIL: unparsed line %d of %s: %s" % (number, path, ",".join(fields)))
        row = dict(zip(columns, fields))
        try:
            row["x"], row["y"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise SystemExit("FAIL: unparsed place on line %d of %s" % (number, path))
        rows.append(row)
    return rows


def centre(row, sizes):
    width, height = sizes.get(row["master"], (0.0, 0.0))
    return row["x"] + width / 2, row["y"] + height / 2


def scan_en_reaches(net, layout, directions):
    """Whether net carries scan_en itself, through buffers and an even number
    of inverters (the tree's repair uses inverter pairs)."""
    inverted = False
    for _ in range(64):
        pins = layout["nets"].get(net, [])
        if ("PIN", "scan_en") in pins:
            return not inverted
        drivers = [(inst, pin) for inst, pin in pins if inst != "PIN"
                   and directions.get(layout["components"][inst][0], {}).get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            return False
        master = layout["components"][drivers[0][0]][0]
        if INVERTER.match(master):
            inverted = not inverted
        elif not BUFFER.match(master):
            return False
        net = layout["pins_of"][drivers[0][0]].get("A")
        if net is None:
            return False
    return False


def row_distance(layout, spare_boxes):
    """Largest Manhattan distance from a row to the nearest spare box, on the
    row's site grid at its bottom and top edges, and where it is."""
    dbu = layout["dbu"]
    step = min(row[4] for row in layout["rows"])
    ys = sorted({row[2] for row in layout["rows"]})
    height = min((b - a for a, b in zip(ys, ys[1:])), default=step)
    columns = layout["die"][2] // step + 2
    edges = defaultdict(list)
    for name, x, y, count, row_step in layout["rows"]:
        first = round(x / step)
        span = (first, first + count * row_step // step)
        edges[y].append((span, name))
        edges[y + height].append((span, name))
    worst = (-1.0, None, None)
    for edge_y, spans in sorted(edges.items()):
        reach = [math.inf] * columns
        for x0, y0, x1, y1 in spare_boxes:
            dy = max(y0 - edge_y, 0, edge_y - y1)
            for column in range(math.ceil(x0 / step), min(columns - 1, x1 // step) + 1):
                if dy < reach[column]:
                    reach[column] = dy
        for column in range(1, columns):
            reach[column] = min(reach[column], reach[column - 1] + step)
        for column in range(columns - 2, -1, -1):
            reach[column] = min(reach[column], reach[column + 1] + step)
        for (first, last), name in spans:
            for column in range(first, last + 1):
                if reach[column] > worst[0]:
                    worst = (reach[column], (column * step / dbu, edge_y / dbu), name)
    return worst[0] / dbu, worst[1], worst[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--inventory", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mix", required=True, help="kind:master:count:tie entries, space-separated")
    parser.add_argument("--min-share", type=float, required=True)
    parser.add_argument("--max-distance", type=float, required=True, help="um")
    parser.add_argument("--clock-reach", type=float, required=True, help="um")
    parser.add_argument("--outside-max", type=float, required=True, help="um2")
    args = parser.parse_args()

    mix = read_mix(args.mix)
    sizes, directions = read_lefs(args.lef)
    inventory = read_csv(args.inventory, INVENTORY_COLUMNS)
    registers = read_csv(args.registers, REGISTER_COLUMNS)
    layout = read_def(args.def_path)
    components = layout["components"]
    dbu = layout["dbu"]
    for master in {master for master, _, _, _ in components.values()}:
        if master not in sizes:
            raise SystemExit("FAIL: no LEF size for %s" % master)
    if not registers:
        raise SystemExit("FAIL: %s lists no registers" % args.registers)

    # Cells as sign-off counts them
    counted = {name: master for name, (master, _, _, _) in components.items()
               if "_ASAP7_75t_" in master and not PHYSICAL.match(master)}
    cell_count = len(counted)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in counted.values())

    # Inventory against the layout
    spares = {}
    for row in inventory:
        name = row["instance"]
        if name in spares:
            fault("%s is listed twice in the inventory" % name)
            continue
        spares[name] = row
        if name not in components:
            fault("%s of the inventory is not in the layout" % name)
            continue
        master, x, y, orientation = components[name]
        if (master, round(row["x"] * dbu), round(row["y"] * dbu), orientation) != \
                (row["master"], x, y, row["orientation"]):
            fault("%s is %s at (%.3f, %.3f) %s in the layout, not as the inventory says"
                  % (name, master, x / dbu, y / dbu, orientation))
        if name not in counted:
            fault("%s (%s) is not a cell that sign-off counts" % (name, master))
    for name in components:
        if name.startswith("spare_") and name not in spares:
            fault("%s is named as a spare but is not in the inventory" % name)
    if not spares:
        fault("the inventory lists no spare cells")

    spare_rows = [row for row in spares.values() if row["instance"] in counted]
    spare_count = len(spare_rows)
    spare_area = sum(sizes[counted[row["instance"]]][0] * sizes[counted[row["instance"]]][1] for row in spare_rows)
    outside_area = cell_area - spare_area

    # Group mix
    groups = defaultdict(list)
    for row in spares.values():
        groups[row["group"]].append(row)
    for group, rows in sorted(groups.items()):
        if not GROUP.match(group):
            fault("group %s is neither a grid group gNN nor a channel group c0 to c3" % group)
        found = Counter()
        for row in rows:
            kind = row["kind"]
            if kind in ("tiehi", "tielo"):
                expected_name, expected_master = "spare_%s_%s" % (group, kind), TIE_MASTERS[kind[3:]][0]
            elif kind in mix:
                index = row["instance"].rsplit("_", 1)[-1]
                expected_name = "spare_%s_%s_%s" % (group, kind, index)
                expected_master = mix[kind][0]
                if not index.isdigit() or int(index) >= mix[kind][1]:
                    expected_name = None
            else:
                fault("group %s: %s is of kind %s, which the mix does not have" % (group, row["instance"], kind))
                continue
            if row["instance"] != expected_name:
                fault("group %s: %s is not a name of the mix" % (group, row["instance"]))
            if row["master"] != expected_master:
                fault("group %s: %s is %s, not %s" % (group, row["instance"], row["master"], expected_master))
            found[kind] += 1
        for kind, (master, count, _) in mix.items():
            if found[kind] != count:
                fault("group %s: %d %s (%s), not %d" % (group, found[kind], kind, master, count))
        for tie in ("tiehi", "tielo"):
            if found[tie] != 1:
                fault("group %s: %d %s cells, not 1" % (group, found[tie], tie))
    grid_groups = sorted(group for group in groups if group.startswith("g"))
    if spares:
        if not grid_groups:
            fault("no grid groups")
        for group in CHANNEL_GROUPS:
            if group not in groups:
                fault("no channel group %s" % group)

    # Ties, inputs and outputs, from the layout's nets
    for group, rows in sorted(groups.items()):
        members = {row["instance"] for row in rows}
        for value, (master, pin) in TIE_MASTERS.items():
            tie = "spare_%s_tie%s" % (group, value)
            tie_net = "spare_%s_%s" % (group, value)
            if tie in components and layout["pins_of"][tie].get(pin) != tie_net:
                fault("%s %s drives %s, not %s" % (tie, pin, layout["pins_of"][tie].get(pin, "no net"), tie_net))
            for inst, inst_pin in layout["nets"].get(tie_net, []):
                allowed = inst == tie and inst_pin == pin
                if inst in members and inst != tie:
                    kind = spares[inst]["kind"]
                    allowed = mix[kind][2] == value if kind in mix else False
                    if kind == FLOP_KIND:
                        allowed = value == "lo" and inst_pin == "D"
                    allowed = allowed and directions[spares[inst]["master"]].get(inst_pin) == "INPUT"
                if not allowed:
                    fault("tie net %s holds %s %s" % (tie_net, inst, inst_pin))
    for name, row in sorted(spares.items()):
        kind = row["kind"]
        if name not in components or kind not in mix:
            continue
        group = row["group"]
        pins = layout["pins_of"].get(name, {})
        tie_net = "spare_%s_%s" % (group, mix[kind][2])
        inputs = ";".join("%s=%s" % (pin, pins.get(pin, "")) for pin, direction
                          in sorted(directions[row["master"]].items()) if direction == "INPUT")
        listed = ";".join(sorted(row["inputs"].split(";"))) if row["inputs"] else ""
        if inputs != listed:
            fault("%s: the inventory's inputs %s differ from the layout's %s" % (name, row["inputs"], inputs))
        for pin, direction in sorted(directions[row["master"]].items()):
            net = pins.get(pin)
            if direction == "OUTPUT" and kind != FLOP_KIND:
                others = [(inst, other) for inst, other in layout["nets"].get(net, []) if (inst, other) != (name, pin)]
                if others:
                    fault("%s %s drives %s, which holds %s" % (name, pin, net, " ".join("%s/%s" % o for o in others)))
            if direction != "INPUT":
                continue
            if kind != FLOP_KIND:
                if net != tie_net:
                    fault("%s %s is on %s, not %s" % (name, pin, net or "no net", tie_net))
            elif pin == "D" and net != "spare_%s_lo" % group:
                fault("%s D is on %s, not spare_%s_lo" % (name, net or "no net", group))
            elif pin == "SE" and not (net and scan_en_reaches(net, layout, directions)):
                fault("%s SE is on %s, which scan_en does not drive through buffers and inverter pairs" % (name, net or "no net"))
            elif pin == "SI" and net and net.startswith("spare_") and net[6:].rsplit("_", 1)[-1] in ("hi", "lo"):
                fault("%s SI is on the tie net %s" % (name, net))

    # Spare flops: chains and clocks
    flops = [row for row in spares.values() if row["kind"] == FLOP_KIND]
    live = defaultdict(list)
    for row in registers:
        if row["instance"] not in spares:
            for clock in row["clock"].split():
                live[clock].append(centre(row, sizes))
    die_height = layout["die"][3] / dbu
    north_limit = NORTH_BAND * die_height
    clocks_of = defaultdict(set)
    for row in sorted(flops, key=lambda row: row["instance"]):
        name, clock = row["instance"], row["clock"]
        if not row["chain"] or not row["position"].isdigit():
            fault("%s is on no scan chain" % name)
        if not clock:
            fault("%s has no clock" % name)
            continue
        if " " in clock:
            fault("%s has several clocks (%s)" % (name, clock))
            continue
        clocks_of[row["group"]].add(clock)
        if row["group"] in CHANNEL_GROUPS and clock != "clk_core":
            fault("%s of channel group %s is on %s, not clk_core" % (name, row["group"], clock))
        x, y = centre(row, sizes)
        nearest = min((abs(x - rx) + abs(y - ry) for rx, ry in live[clock]), default=math.inf)
        if nearest > args.clock_reach:
            fault("%s on %s: no %s register within %g um (nearest %.1f um)"
                  % (name, clock, clock, args.clock_reach, nearest))
    north_groups = [group for group in grid_groups
                    if sum(row["y"] for row in groups[group]) / len(groups[group]) > north_limit]
    if spares and not any({"clk_core", "clk_dev"} <= clocks_of[group] for group in north_groups):
        fault("no group in the north band (over %.1f um) holds both clk_core and clk_dev flops" % north_limit)
    if spares and not any("clk_sec" in clocks for clocks in clocks_of.values()):
        fault("no group holds a clk_sec flop")

    # Distance from the rows
    boxes = []
    for row in spare_rows:
        if row["kind"] in ("tiehi", "tielo"):
            continue
        width, height = sizes[counted[row["instance"]]]
        x, y = round(row["x"] * dbu), round(row["y"] * dbu)
        boxes.append((x, y, x + round(width * dbu), y + round(height * dbu)))
    if boxes:
        distance, where, row_name = row_distance(layout, boxes)
        if distance > args.max_distance:
            fault("row %s at (%.3f, %.3f) is %.2f um from the nearest spare, over %g um"
                  % (row_name, where[0], where[1], distance, args.max_distance))
    else:
        distance, where, row_name = math.inf, None, None
        fault("no spare gate or flop to measure the rows' distance from")

    # Amount and area
    count_share = spare_count / cell_count if cell_count else 0
    area_share = spare_area / cell_area if cell_area else 0
    if count_share < args.min_share:
        fault("spare cells %d of %d (%.2f%%), under the %g%% share"
              % (spare_count, cell_count, 100 * count_share, 100 * args.min_share))
    if area_share < args.min_share:
        fault("spare area %.3f um2 of %.3f um2 (%.2f%%), under the %g%% share"
              % (spare_area, cell_area, 100 * area_share, 100 * args.min_share))
    if outside_area > args.outside_max:
        fault("cell area outside the inventory %.3f um2 is over %g um2" % (outside_area, args.outside_max))

    # Figures
    print("layout %s, inventory %s" % (args.def_path, args.inventory))
    print("cells as sign-off counts them (all but fill, decap, taps and macros): %d, %.3f um2"
          % (cell_count, cell_area))
    print("spare cells %d (%.2f%%), spare area %.3f um2 (%.2f%%), share at least %g%%"
          % (spare_count, 100 * count_share, spare_area, 100 * area_share, 100 * args.min_share))
    print("groups: %d grid, %d channel; spare flops %d, clocks %s"
          % (len(grid_groups), len([g for g in groups if g in CHANNEL_GROUPS]), len(flops),
             ", ".join("%s %d" % item for item in sorted(Counter(row["clock"] for row in flops).items())) or "none"))
    if where:
        print("largest distance from a row to a spare gate or flop: %.2f um at (%.3f, %.3f) on %s (limit %g um)"
              % (distance, where[0], where[1], row_name, args.max_distance))
    print("cell area outside the inventory: %.3f um2 (limit %g um2)" % (outside_area, args.outside_max))
    for text in faults:
        print("FAIL: %s" % text)
    if faults:
        print("spare check failed")
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
