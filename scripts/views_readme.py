#!/usr/bin/env python3
"""README.txt of the hand-off views, with the port budgets and exceptions read from each mode's written SDC."""

import argparse
import filecmp
import json
import os
import re
import sys


def statements(path):
    text = open(path).read().replace("\\\n", " ")
    return [" ".join(line.split()) for line in text.splitlines() if line.strip() and not line.startswith("#")]


def names(text, kind):
    found = []
    for braced, bare in re.findall(r"\[get_%s (?:\{([^}]*)\}|([^\s\]]+))\]" % kind, text):
        found.extend((braced or bare).split())
    return found


def bus_ranges(ports):
    buses = {}
    for port in ports:
        bus, bit = re.match(r"(.*?)(?:\[(\d+)\])?$", port).groups()
        buses.setdefault(bus, []).append(int(bit) if bit is not None else None)
    parts = []
    for bus in sorted(buses):
        bits = sorted(bit for bit in buses[bus] if bit is not None)
        if not bits:
            parts.append(bus)
        elif bits == list(range(bits[0], bits[-1] + 1)):
            parts.append("%s[%d:%d]" % (bus, bits[-1], bits[0]) if len(bits) > 1 else "%s[%d]" % (bus, bits[0]))
        else:
            parts.append("%s (%d bits)" % (bus, len(bits)))
    return parts


def wrap(parts, width):
    lines, line = [], ""
    for part in parts:
        if line and len(line) + len(part) + 2 > width:
            lines.append(line + ",")
            line = part
        else:
            line = part if not line else line + ", " + part
    lines.append(line)
    return lines


def mode_tables(path, written, ports):
    delays = {}
    exceptions, cases, clocks, environment = [], [], [], []

    # The timer does not write the driving cells back, so they come from the SDC itself.
    for cell in re.findall(r"^\s*set_driving_cell .*?-lib_cell (\S+)", open(path).read(), re.M):
        environment.append("driver %s" % cell)
    path = written
    for line in statements(path):
        command = line.split()[0]
        if command in ("set_input_delay", "set_output_delay"):
            value = float(line.split()[1])
            clock = names(line, "clocks")[0]
            side = "max" if " -max" in line else "min"
            referenced = "-reference_pin" in line
            for port in names(line, "ports"):
                entry = delays.setdefault((command, port), {"clock": clock, "referenced": referenced})
                entry[side] = value
        elif command in ("create_clock", "create_generated_clock"):
            clocks.append(line)
        elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            exceptions.append(line)
        elif command == "set_case_analysis":
            cases.append("%s = %s" % (", ".join(names(line, "ports") or names(line, "pins")), line.split()[1]))
        elif command == "set_load":
            environment.append("load %g fF" % float(re.search(r"set_load (?:-pin_load )?([\d.]+)", line).group(1)))
        elif command == "set_timing_derate":
            kind = "-cell_delay " if "-cell_delay" in line else ""
            cells = names(line, "lib_cells")
            value = float(re.search(r"-(?:early|late) ([\d.]+)", line).group(1))
            side = "early" if "-early" in line else "late"
            environment.append("%s derate %g%s" % (side, value, " on " + ", ".join(c.split("/")[-1] for c in cells)
                                                   if cells else ""))

    groups = {}
    for (command, port), entry in delays.items():
        direction = "input" if command == "set_input_delay" else "output"
        key = (direction, entry["clock"], entry.get("max"), entry.get("min"), entry["referenced"])
        groups.setdefault(key, []).append(port)

    lines = []
    row = "| %-6s | %-8s | %7s | %7s | %s"
    lines.append(row % ("Dir", "Clock", "Max ps", "Min ps", "Ports"))
    lines.append(row % ("-" * 6, "-" * 8, "-" * 7, "-" * 7, "-" * 40))
    for key in sorted(groups, key=lambda key: (key[0], key[1], -(key[2] or 0))):
        direction, clock, most, least, _ = key
        text = wrap(bus_ranges(groups[key]), 72)
        lines.append(row % (direction, clock, "-" if most is None else "%g" % most,
                            "-" if least is None else "%g" % least, text[0]))
        for more in text[1:]:
            lines.append(row % ("", "", "", "", more))
    untimed = sorted(set(ports) - {port for _, port in delays})
    referenced = all(entry["referenced"] for entry in delays.values())
    return lines, untimed, referenced, exceptions, cases, clocks, sorted(set(environment))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--pins", required=True, help="the generated pin table")
    parser.add_argument("--mode", action="append", nargs=3, metavar=("NAME", "SDC", "WRITTEN"), required=True,
                        help="mode name, its SDC as signed off, and the timer's written copy of it")
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--report", required=True, help="sign-off report.json of the run")
    args = parser.parse_args()
    report = json.load(open(args.report))
    if "verdict" not in report:
        sys.exit("FAIL: %s has no verdict" % args.report)
    design = args.design

    ports = []
    for line in open(args.pins):
        words = line.split()
        if len(words) == 7 and words[0] in ("north", "west", "south", "east") and words[1].isdigit():
            ports.append(words[4])
    if not ports:
        sys.exit("FAIL: no ports in %s" % args.pins)

    expected = ["%s.gds" % design, "%s.lef" % design, "%s.v" % design, "%s.def" % design,
                "%s_func_ss.lib" % design, "%s_func_ff.lib" % design, "%s_shift_ss.lib" % design,
                "%s_shift_ff.lib" % design, "%s_pins.txt" % design, "sram_power.txt",
                "crossing_skew_ss.txt", "crossing_skew_ff.txt"]
    expected += [os.path.basename(path) for path in args.spef]
    expected += [os.path.basename(sdc) for _, sdc, _ in args.mode]
    missing = [name for name in expected if not os.path.exists(os.path.join(args.views, name))]
    if missing:
        sys.exit("FAIL: views missing: %s" % ", ".join(missing))
    same = all(filecmp.cmp(args.spef[0], other, shallow=False) for other in args.spef[1:])

    out = []
    out += ["Holbeach-ATC hand-off views", "===========================", ""]
    out += ["These are the views of the Holbeach-ATC block, the ATS address translation cache, that",
            "the top level takes. make views builds them from the signed-off layout of the checkout",
            "(the eco variant's 6_final database and sign-off's extraction of it), and",
            "make views-readback reads each one back into the tools as the top level would.", "",
            "The sign-off run that these views come from ended %s (%s)." % (report["verdict"], args.report), ""]

    out += ["Files", "-----", ""]
    rows = [("%s.gds" % design, "merged layout of the block"),
            ("%s.lef" % design, "abstract: outline, pins, obstructions, supply pins"),
            ("%s_func_ss.lib, _func_ff.lib" % design, "timing models in functional mode at SS and FF"),
            ("%s_shift_ss.lib, _shift_ff.lib" % design, "timing models in scan shift mode at SS and FF"),
            ("%s.v" % design, "final netlist with the scan chains, as signed off"),
            ("%s.def" % design, "final layout as DEF"),
            ("%s_{%s}.spef" % (design, ",".join(os.path.basename(path).split(".")[0].split("_")[-1] for path in args.spef)),
             "extraction of the final layout, one per corner"),
            (", ".join(os.path.basename(sdc) for _, sdc, _ in args.mode), "constraints of each mode, as signed off"),
            ("%s_pins.txt" % design, "every port with side, order, position, layer and bit"),
            ("sram_power.txt", "memory power, specification beside the power check (estimates)"),
            ("crossing_skew_ss.txt, _ff.txt", "clock arrivals at every clk_core/clk_dev and clk_core/clk_sec crossing flop")]
    width = max(len(name) for name, _ in rows)
    for name, text in rows:
        out.append("  %-*s  %s" % (width, name, text))
    out.append("")

    out += ["Layout", "------", ""]
    out += ["The GDS is the merged block. The SRAM (fakeram_256x64) and register-file (fakeregfile_128x64,",
            "fakeregfile_64x64) cells are abstracts in this kit: they carry no layout, only the pins and",
            "obstructions of their LEF. In the GDS they stand as empty cells, so DRC and LVS of the top",
            "see them as black boxes, as the block's own sign-off did.", ""]
    out += ["The LEF is the abstract of the same layout. It has the die outline, every signal pin on the",
            "layer and at the place of the layout (the frozen north order of the TLP and lookup buses, and",
            "the west pins on M4 and M6), obstructions over M1 to M7 across the whole die, and VDD and VSS",
            "as pins on the block's M7 straps. M8 and M9 are left to the chip grid.", ""]

    out += ["Timing models", "-------------", ""]
    out += ["Each model was written in a session of its own at one corner, with the libraries of that",
            "corner and sign-off's extraction for it, from the mode's SDC less its set_driving_cell lines",
            "(the driver would otherwise be counted into every arc). The SDC's derates are in the figures.",
            "", "The functional models have one clock pin, clk_core, and every arc is related to it. clk_dev",
            "and clk_sec are made inside the block by dividing clk_core by 2 and 4, and the model does not",
            "carry that relation. A top that times the lookup ports and AXI4-Lite (clk_dev) or the security",
            "port (clk_sec) with it must add the multicycle paths of those clocks itself. dev_phase and",
            "sec_phase are high in the core cycle that ends on a rising edge of clk_dev and clk_sec.", "",
            "The shift models relate the ports to scan_clk, as the shift SDC times them, with clk_core",
            "reaching only the dividers. The model writer leaves out exceptions with -to, so the hold",
            "waivers between clk_core and scan_clk are not in it and the shift model can be tighter than",
            "the block.", "",
            "The memory views of the kit are typical only. Paths through the SRAMs and register files are",
            "estimates at SS and FF, and so are the figures of the models that rest on them.", ""]

    out += ["Netlist and parasitics", "----------------------", ""]
    out += ["The netlist is the final one, with the scan flops and the 16 chains as stitched, and no",
            "physical-only cells. The SPEF files are sign-off's extraction of the final layout, one for",
            "each of its corners (%s)." % ", ".join(os.path.basename(path).split(".")[0].split("_")[-1]
                                                   for path in args.spef)]
    if same:
        out += ["The kit has one set of RC rules, so the files are identical."]
    else:
        out += ["The files differ by corner."]
    out += ["Drivers that load nothing (unread inputs and unused memory read bits) have no parasitics.", ""]

    out += ["Constraints", "-----------", ""]
    out += ["Both SDC files are the ones signed off. They source the sign-off tool's SDC procedures",
            "(/opt/signoff/sdc.tcl) for at_mean_arrival, which sets each port budget against the mean",
            "clock arrival of the registers of its domain (-reference_pin), so a top that reads them",
            "needs that file or its own version of the procedure. The tables below were generated from",
            "the timer's write_sdc of each file on the final netlist.", ""]
    for name, sdc, written in args.mode:
        table, untimed, referenced, exceptions, cases, clocks, environment = mode_tables(sdc, written, ports)
        title = "%s mode (%s)" % (name, os.path.basename(sdc))
        out += [title, "~" * len(title), ""]
        out += ["Clocks:"]
        for clock in clocks:
            words = clock.split()
            period = re.search(r"-period ([\d.]+)", clock)
            divide = re.search(r"-divide_by (\d+)", clock)
            text = "  %s" % words[words.index("-name") + 1]
            text += ", period %g ps" % float(period.group(1)) if period else ", clk_core divided by %s" % divide.group(1)
            out.append(text)
        out += ["", "Port budgets (outside delay of each port, in ps%s):" %
                (", against the mean clock arrival" if referenced else ""), ""]
        out += table
        out += ["", "Ports without a budget in this mode: %s" % (", ".join(bus_ranges(untimed)) or "none")]
        out += ["Case analysis: %s" % ("; ".join(cases) or "none")]
        out += ["Drivers, loads and derates: %s" % ("; ".join(environment) or "none")]
        out += ["Exceptions:"]
        for exception in exceptions or ["none"]:
            text = re.sub(r"\[list ", "", exception)
            text = re.sub(r"\[get_(ports|clocks) \{([^}]*)\}\]", r"\2", text).replace("]", "")
            out.append("  %s" % text)
        out.append("")

    out += ["Pin order", "---------", ""]
    out += ["%s_pins.txt lists every port from the final DEF, each side in order (north west to east," % design,
            "west north to south), with its position, layer and bit, then each bus with its span and bit",
            "order, then the supply pins.", ""]

    out += ["Memory power", "------------", ""]
    out += ["sram_power.txt sets the specification's planning figure for each SRAM and register file",
            "beside the sign-off power check's own figure for the instance. All of them are estimates,",
            "because the memory views of the kit are typical only.", ""]

    out += ["Crossing skew", "-------------", ""]
    out += ["crossing_skew_ss.txt and crossing_skew_ff.txt come from the crossing check of the final layout",
            "at each corner: every clk_core/clk_dev and clk_core/clk_sec crossing flop with both clock",
            "arrivals and their difference.", ""]

    with open(os.path.join(args.views, "README.txt"), "w") as handle:
        handle.write("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
