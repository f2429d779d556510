#!/usr/bin/env python3
# Power breakdown by group

import argparse
import csv
import json
import os
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
LIMIT_PERCENT = 0.5

GROUPS = ("clock tree buffers", "clock tree buffers below kept gates", "clock tree loads",
          "ungated leaf buffers", "leaf buffers below kept gates", "useful skew buffers",
          "SRAM clock buffers", "kept clock gates",
          "clock gate copies", "registers", "combinational", "repair buffers, ports",
          "repair buffers, resizer", "hold buffers", "tie cells", "fill, tap and decap")
UNIT_GROUPS = ("registers", "combinational")
BELOW_KEPT = {"clock tree buffers": "clock tree buffers below kept gates",
              "ungated leaf buffers": "leaf buffers below kept gates"}

# Leaf-name prefixes of the cells that placement, the clock tree and the repairs add
# The tree builder names the buffers of a kept gate's subtree after its net, which holds the
# module's path, so those names are matched over the rest of the instance name.
NAMED = ((re.compile(r"clkbuf_gate_\d+$"), "ungated leaf buffers"),
         (re.compile(r"(clkbuf|delaybuf)_[\w\[\].]+(/[\w\[\].]+)*$"), "clock tree buffers"),
         (re.compile(r"skew_\d+$"), "useful skew buffers"),
         (re.compile(r"clkload\d+$"), "clock tree loads"),
         (re.compile(r"\w+_clock_buffer$"), "SRAM clock buffers"),
         (re.compile(r"(input|output)\d+$"), "repair buffers, ports"),
         (re.compile(r"(wire|load_slew|rebuffer|split|clone|max_length|place)\d*$"), "repair buffers, resizer"),
         (re.compile(r"hold\d+$"), "hold buffers"),
         (re.compile(r"tie\d+$"), "tie cells"))
SYNTHESIZED = re.compile(r"_\d+_$")
SEQUENTIAL = re.compile(r"(ICG|DFF|SDF|DHL|DLL)")
COPY = re.compile(r"_leaf\d+$")
CLOCK_CELLS = ("BUF", "INV", "CKINV")

# The activity file ends in this loop, which sets the values above it on the pins and ports
ACTIVITY_LOOP = (
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}")
SETTING = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

DECLARATION = re.compile(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;$")
MODULE = re.compile(r"module\s+\w+\s*\(.*\)\s*;$")
ASSIGN = re.compile(r"assign\s+\S.*=.*;$")
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;$")
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[\w'\[\]:]*)\s*\)\s*(,|$)")


def fail(reason):
    sys.exit(f"power_breakdown: {reason}")


def plain(name):
    return name.replace("\\", "").strip()


def unit_of(name):
    path = name.split("/")
    return path[0] if len(path) > 1 else "top"


def group_of(name, cell):
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill, tap and decap"
    if cell.startswith("ICG"):
        return "clock gate copies" if COPY.search(name) else "kept clock gates"
    if cell.startswith("SDFH"):
        return "registers"
    parts = name.split("/")
    for start in range(len(parts)):
        for pattern, group in NAMED:
            if pattern.match("/".join(parts[start:])):
                return group
    leaf = parts[-1]
    if SYNTHESIZED.match(leaf) and not SEQUENTIAL.match(cell):
        return "combinational"
    return None


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    names = set()
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        for column in COLUMNS:
            if column not in header:
                fail(f"{path} has no column {column}")
        index = [header.index(column) for column in COLUMNS]
        for fields in reader:
            if len(fields) != len(header):
                fail(f"{path} line {reader.line_num}: {len(fields)} fields, {len(header)} expected")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                power = [float(fields[i]) for i in index[2:]]
            except ValueError:
                fail(f"{path} line {reader.line_num}: a power figure is not a number")
            if not name or not cell:
                fail(f"{path} line {reader.line_num}: no instance or cell name")
            if abs(power[3] - sum(power[:3])) > 1e-5 * abs(power[3]) + 1e-15:
                fail(f"{path} line {reader.line_num}: total_w is not the sum of the other three")
            if name in names:
                fail(f"{path} line {reader.line_num}: {name} appears twice")
            names.add(name)
            rows.append((name, cell, power))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_figures(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path) as report:
            figures = json.load(report).get("figures", {})
    except ValueError as error:
        fail(f"{path} is not JSON: {error}")
    values = {}
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
        values[name] = float(figures[name])
    return values


def read_enables(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    duty = {}
    settings = 0
    loop = 0
    with open(path) as activity:
        for number, line in enumerate(activity, 1):
            text = line.strip()
            if not text:
                continue
            if loop:
                if loop == len(ACTIVITY_LOOP) or text != ACTIVITY_LOOP[loop]:
                    fail(f"{path} line {number}: unparsed line after the setting loop")
                loop += 1
                continue
            if text == ACTIVITY_LOOP[0]:
                loop = 1
                continue
            match = SETTING.match(text)
            if not match:
                fail(f"{path} line {number}: unparsed line")
            try:
                density, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path} line {number}: activity is not a number")
            if density < 0 or not 0 <= probability <= 1:
                fail(f"{path} line {number}: activity out of range")
            settings += 1

            # Undo the Tcl escapes of the quoted key (g_lane_gate\[0\] is g_lane_gate[0])
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            if key.endswith(".ENA"):
                duty[key] = probability
    if loop != len(ACTIVITY_LOOP):
        fail(f"{path} ends before its setting loop does")
    return duty, settings


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    gated_nets = {}
    clocked = {}
    buffers = {}
    others = {}
    statement = []
    start = 0
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if not statement:
                if not text or text == "endmodule":
                    continue
                start = number
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            if DECLARATION.match(joined) or MODULE.match(joined) or ASSIGN.match(joined):
                continue
            match = INSTANCE.match(joined)
            if not match:
                fail(f"{path} line {start}: unparsed statement")
            cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = {}
            position = 0
            while position < len(body):
                connection = CONNECTION.match(body, position)
                if not connection or connection.end() == position:
                    fail(f"{path} line {start}: unparsed connection of {name}")
                pins[connection.group(1)] = plain(connection.group(2))
                position = connection.end()

            # Keep the clock pins of the gates and registers, and the nets of buffers and inverters
            if cell.startswith("ICG"):
                gated_nets[name] = pins.pop("GCLK", "")
            elif cell.startswith("SDFH"):
                clocked.setdefault(pins.pop("CLK", ""), []).append(name)
            elif cell.startswith(CLOCK_CELLS):
                buffers.setdefault(pins.pop("A", ""), []).append((name, pins.pop("Y", "")))

            # Keep one other pin of each net, to name what a gated clock must not reach
            for pin, net in pins.items():
                if net and net not in others:
                    others[net] = (name, cell, pin)
    if statement:
        fail(f"{path} line {start}: statement without an end")
    return gated_nets, clocked, buffers, others


def follow_clock(gate, net, clocked, buffers, others):
    registers = []
    passed = []
    visited = set()
    pending = [net] if net else []
    while pending:
        net = pending.pop()
        if net in visited:
            fail(f"the clock of {gate} reaches net {net} twice")
        visited.add(net)
        if net in others:
            name, cell, pin = others[net]
            fail(f"the clock of {gate} reaches pin {pin} of {name} ({cell}), which is no register clock, "
                 f"buffer or inverter")
        registers.extend(clocked.get(net, []))
        for name, output in buffers.get(net, []):
            passed.append(name)
            if output:
                pending.append(output)
    return registers, passed


def power_row(label, unit, total, standard):
    share = f"{100 * total[4] / standard[4]:.1f}%" if standard else ""
    return [label, unit, total[0]] + [f"{1e3 * value:.3f}" for value in total[1:]] + [share]


def duty_rows(summary):
    def mean(entry):
        values = entry["duties"]
        return (not values, sum(values) / len(values) if values else 0.0)

    rows = []
    for key, entry in sorted(summary.items(), key=lambda item: mean(item[1])):
        values = entry["duties"]
        rows.append([key, entry["kept"], entry["copies"], entry["missing"],
                     f"{sum(values) / len(values):.3f}" if values else "none",
                     f"{min(values):.3f} to {max(values):.3f}" if values else "none",
                     entry["registers"], f"{1e3 * entry['load']:.3f}", f"{1e3 * entry['own']:.3f}"])
    return rows


def print_table(header, rows, text_columns=1):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header, ["-" * width for width in widths]] + rows:
        cells = [str(value).ljust(widths[i]) if i < text_columns else str(value).rjust(widths[i])
                 for i, value in enumerate(row)]
        print("  ".join(cells).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off power check by group")
    parser.add_argument("power", help="folder of the power check (instances.tsv)")
    parser.add_argument("report", help="report.json of the same run")
    parser.add_argument("activity", help="activity.tcl of the same run")
    parser.add_argument("netlist", help="final netlist, for the registers and buffers behind each clock gate")
    arguments = parser.parse_args()

    # Read the four inputs
    instances_path = os.path.join(arguments.power, "instances.tsv")
    rows = read_instances(instances_path)
    print(f"Read {len(rows)} instances from {instances_path}")
    figures = read_figures(arguments.report)
    print(f"Read power_mw {figures['power_mw']:.3f} and macro_power_mw {figures['macro_power_mw']:.3f} "
          f"from {arguments.report}")
    duty, settings = read_enables(arguments.activity)
    print(f"Read {settings} activity settings, {len(duty)} of them on ENA pins, from {arguments.activity}")
    unannotated_path = os.path.join(arguments.power, "unannotated.txt")
    if not os.path.isfile(unannotated_path):
        fail(f"{unannotated_path} is missing")
    with open(unannotated_path) as unannotated:
        unannotated_pins = sum(1 for line in unannotated if line.strip())
    print(f"Pins that the power check found without workload activity: {unannotated_pins} ({unannotated_path})")
    gated_nets, clocked, buffers, others = read_netlist(arguments.netlist)
    netlist_registers = {name for names in clocked.values() for name in names}
    kept_count = sum(1 for name in gated_nets if not COPY.search(name))
    print(f"Read {kept_count} kept clock gates, {len(gated_nets) - kept_count} gate copies, "
          f"{sum(len(cells) for cells in buffers.values())} buffers and inverters and "
          f"{len(netlist_registers)} registers from {arguments.netlist}")

    # Follow each gate's clock through buffers and inverters to its registers
    behind = {}
    owner = {}
    below_kept = set()
    for gate, net in sorted(gated_nets.items()):
        registers, passed = follow_clock(gate, net, clocked, buffers, others)
        for register in registers:
            if register in owner:
                fail(f"{register} is behind two clock gates, {owner[register]} and {gate}")
            owner[register] = gate
        behind[gate] = registers
        if not COPY.search(gate):
            below_kept.update(passed)
    print(f"Followed the clocks of {len(gated_nets)} gates to {len(owner)} registers, "
          f"through {len(below_kept)} buffers and inverters below kept gates")
    print()

    # Sort every instance into a group
    sums = {}
    macros = {}
    register_power = {}
    gates = []
    for name, cell, power in rows:
        if cell.startswith("fakeram"):
            total = macros.setdefault(cell, [0, 0.0, 0.0, 0.0, 0.0])
        else:
            group = group_of(name, cell)
            if group is None:
                fail(f"{name} ({cell}) fits no group")
            if name in below_kept:
                group = BELOW_KEPT.get(group, group)
            unit = unit_of(name) if group in UNIT_GROUPS else ""
            total = sums.setdefault((group, unit), [0, 0.0, 0.0, 0.0, 0.0])
            if group == "registers":
                register_power[name] = power[3]
            elif group in ("clock gate copies", "kept clock gates"):
                gates.append((name, power[3]))
        total[0] += 1
        for i in range(4):
            total[i + 1] += power[i]

    # Print the groups table
    standard = [sum(total[i] for total in sums.values()) for i in range(5)]
    table = []
    for group in GROUPS:
        keys = sorted((key for key in sums if key[0] == group), key=lambda key: -sums[key][4])
        for key in keys:
            table.append(power_row(group, key[1], sums[key], standard))
        if group in UNIT_GROUPS and len(keys) > 1:
            table.append(power_row(group, "all", [sum(sums[key][i] for key in keys) for i in range(5)], standard))
    table.append(power_row("standard cells", "", standard, standard))
    for cell, total in sorted(macros.items()):
        table.append(power_row(f"SRAM {cell}", "", total, None))
    print("Power by group (mW, TT, workload activity)")
    print()
    print_table(["Group", "Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"], table,
                text_columns=2)

    # Check the standard cells against report.json
    # The report's macro figure adds the fixed SRAM figures of the sign-off configuration to Liberty's,
    # so the standard cells are compared with the whole power less that figure, not with instances.tsv.
    liberty_macros = 1e3 * sum(total[4] for total in macros.values())
    expected = figures["power_mw"] - figures["macro_power_mw"]
    measured = 1e3 * standard[4]
    print(f"SRAM macros: {liberty_macros:.3f} mW from Liberty, {figures['macro_power_mw']:.3f} mW in report.json, "
          f"so {figures['macro_power_mw'] - liberty_macros:.3f} mW of fixed figures")
    print(f"Standard cells: {measured:.3f} mW here, {expected:.3f} mW as power_mw less macro_power_mw")
    if expected <= 0:
        fail(f"report.json gives {expected:.3f} mW of standard-cell power")
    difference = 100 * (measured - expected) / expected
    print(f"Difference {difference:+.3f}% (limit {LIMIT_PERCENT}%)")
    if abs(difference) > LIMIT_PERCENT:
        fail(f"standard cells differ from report.json by {difference:+.3f}% "
             f"({measured - expected:+.3f} mW), more than {LIMIT_PERCENT}%")
    print()

    # Match the netlist's gates and registers to the power check's
    for group, listed, names in (("clock gates", set(gated_nets), {name for name, _ in gates}),
                                 ("registers", netlist_registers, set(register_power))):
        if listed != names:
            fail(f"{arguments.netlist} and instances.tsv differ in their {group}: "
                 f"{len(listed - names)} only in the netlist, {len(names - listed)} only in instances.tsv")

    # Find each gate's enable duty and registers
    units = {}
    by_gate = {}
    missing = []
    for name, own_power in gates:
        registers = behind[name]
        kind = "copies" if COPY.search(name) else "kept"
        value = duty.get(name.replace("/", ".") + ".ENA")
        if value is None:
            missing.append(name)
        load = sum(register_power[register] for register in registers)
        for table_key, summary in ((unit_of(name), units), (COPY.sub("", name), by_gate)):
            entry = summary.setdefault(table_key, {"kept": 0, "copies": 0, "duties": [], "missing": 0,
                                                   "registers": 0, "load": 0.0, "own": 0.0})
            entry[kind] += 1
            entry["registers"] += len(registers)
            entry["load"] += load
            entry["own"] += own_power
            if value is None:
                entry["missing"] += 1
            else:
                entry["duties"].append(value)

    # Print the duty tables
    columns = ["Kept", "Copies", "No value", "Mean duty", "Range", "Registers", "Registers mW", "Gates mW"]
    print("Clock gate enable duty by unit (ENA static probability, workload activity)")
    print()
    print_table(["Unit"] + columns, duty_rows(units))
    print("Clock gate enable duty by gate")
    print()
    print_table(["Gate"] + columns, duty_rows(by_gate))
    print(f"Clock gates without an ENA value in the activity: {len(missing)} of {len(gates)}")
    for name in missing[:10]:
        print(f"  no value: {name}")
    print(f"Registers behind clock gates: {len(owner)} of {len(register_power)}, "
          f"{1e3 * sum(register_power[name] for name in owner):.3f} of "
          f"{1e3 * sum(register_power.values()):.3f} mW")
    print()

    # Print the ungated registers by unit
    ungated = {}
    for name, power in register_power.items():
        if name not in owner:
            entry = ungated.setdefault(unit_of(name), [0, 0.0])
            entry[0] += 1
            entry[1] += power
    print("Registers behind no clock gate")
    print()
    print_table(["Unit", "Registers", "mW"], [[unit, entry[0], f"{1e3 * entry[1]:.3f}"] for unit, entry in
                                              sorted(ungated.items(), key=lambda item: -item[1][1])])
    print(f"Standard-cell power agrees with report.json within {LIMIT_PERCENT}%")


if __name__ == "__main__":
    main()
