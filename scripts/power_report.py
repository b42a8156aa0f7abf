#!/usr/bin/env python3
"""Power of one sign-off power run by class, by unit and per hop, as reStructuredText.

Cells without a hierarchical name (synthesis and layout buffers) go to the
units of the registers, macros and gates that their outputs reach, in equal
shares, or to the units that drive them when their outputs reach none.
"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "macro_power_mw", "workload_ns", "workload_energy_nj"]
UNIT_ORDER = ["u_fb", "u_dispatch", "u_command", "u_hop", "u_packet", "u_rx_fifo", "u_tx_fifo"]
CLASS_ORDER = ["SRAM macros", "registers", "clock gates", "clock buffers", "other logic", "fill and tap cells"]
CLOCK_TREE = "clock tree"
TOP_LEVEL = "top level"
OTHER = "other"
MESSAGE = re.compile(r"^\[(INFO|WARNING) [A-Z]+-\d+\]")


class ReportError(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReportError(f"{what} {path} cannot be read ({error.strerror})")


# Liberty

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;')


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", read_text(path, "Liberty file"), flags=re.S)
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, key, value = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = {"memory": False, "sequential": False, "gate": False, "pins": {}, "clocks": set()}
                cells[name] = cell
            elif cell is not None and len(stack) == 3 and group in ("memory", "ff", "latch", "statetable"):
                cell["memory" if group == "memory" else "sequential"] = True
        elif close:
            if not stack:
                raise ReportError(f"{path}: a brace closes no group")
            if len(stack) == 2:
                cell = None
            stack.pop()
        elif cell is not None:
            value = value.strip().strip('"')
            if key == "clock_gating_integrated_cell" and len(stack) == 2:
                cell["gate"] = True
            elif key == "direction" and len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                cell["pins"][stack[2][1]] = value
            elif key == "clock" and value == "true" and len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                cell["clocks"].add(stack[2][1])
    if stack:
        raise ReportError(f"{path}: {len(stack)} groups are left open at the end")


# Sign-off output

def read_instances(path):
    instances = {}
    lines = read_text(path, "instance table").splitlines()
    if not lines:
        raise ReportError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in INSTANCE_COLUMNS if column not in header]
    if missing:
        raise ReportError(f"{path} has no column {', '.join(missing)}")
    index = [header.index(column) for column in INSTANCE_COLUMNS]
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            name, cell, internal, switching, leakage, total = (fields[i] for i in index)
            power = [float(internal), float(switching), float(leakage), float(total)]
        except ValueError:
            raise ReportError(f"{path} line {number} cannot be parsed: {line[:80]!r}")
        if name in instances:
            raise ReportError(f"{path} line {number} repeats instance {name}")
        instances[name] = (cell, power)
    return instances


def read_clock_list(path):
    groups = defaultdict(set)
    clocks = []
    finished = False
    for number, line in enumerate(read_text(path, "clock network list").splitlines(), start=1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("sequential", "clock"):
            groups[fields[1]].add(fields[2])
        elif len(fields) == 4 and fields[0] == "CLOCK":
            clocks.append((fields[1], float(fields[2]), int(fields[3])))
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        elif not MESSAGE.match(line):
            raise ReportError(f"{path} line {number} cannot be parsed: {line[:80]!r}")
    if not finished:
        raise ReportError(f"{path} has no SCRIPT FINISHED line, so the list is cut short")
    return groups, clocks


def read_report(path):
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON ({error.msg} at line {error.lineno})")
    figures = report.get("figures") or {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ReportError(f"{path} has no figure {', '.join(missing)}")
    power = (report.get("checks") or {}).get("power") or {}
    totals = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    if not totals:
        raise ReportError(f"{path} has no item 'total' in its power check")
    return figures, totals[0], power.get("status", "?")


# Final netlist

NETLIST_STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
NETLIST_PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NETLIST_NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+")
NETLIST_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def plain(name):
    return name[1:] if name.startswith("\\") else re.sub(r"\s+", "", name)


def read_netlist(path, liberty):
    text = read_text(path, "netlist")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    pins = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in NETLIST_KEYWORDS:
            continue
        if statement.startswith("module "):
            continue
        match = NETLIST_STATEMENT.match(statement)
        if not match:
            raise ReportError(f"{path}: statement cannot be parsed: {statement[:80]!r}")
        cell, name, body = match.groups()
        if cell not in liberty:
            raise ReportError(f"{path}: cell {cell} of {plain(name)} is in no Liberty file")
        directions = liberty[cell]["pins"]
        connections = []
        for pin, expression in NETLIST_PIN.findall(body):
            if pin not in directions:
                raise ReportError(f"{path}: {cell} has no pin {pin} in Liberty ({plain(name)})")
            for net in NETLIST_NET.findall(expression):
                if net[0].isdigit() or "'" in net:
                    continue
                connections.append((pin, directions[pin], plain(net)))
        pins[plain(name)] = connections
    return pins


# Hops of the bench's case

def case_hops(folder):
    """Hop packets of a case, walked as the testbench walks them."""
    def words(name):
        values = []
        for line in read_text(folder / name, "case file").splitlines():
            line = line.split("//")[0].strip()
            if line and not line.startswith("@"):
                values.extend(int(word, 16) for word in line.split())
        return values

    rx_count = words("count.hex")[0]
    rx = words("rx.hex")
    if len(rx) < rx_count:
        raise ReportError(f"{folder}/rx.hex has {len(rx)} words, count.hex gives {rx_count}")
    index = 0
    hops = 0
    while index < rx_count:
        kind = rx[index] >> 28
        length = rx[index] & 0xFF
        hops += kind == 1 and length == 64
        index += 1 + (0 if kind == 3 else length)
    return hops


def bench_run(path):
    """The power run's case folder, its end time and any hop count the bench printed."""
    text = read_text(path, "bench log of the power run")
    cases = re.findall(r"^case (\S+) from (\S+):", text, re.M)
    ended = re.search(r"^run (\S+) seed \d+: \d+ errors at ([\d.]+) ns", text, re.M)
    printed = re.search(r"over (\d+) hops$", text, re.M)
    if not cases or not ended:
        raise ReportError(f"{path} names no case or no end of run")
    return cases[-1][1], float(ended.group(2)), int(printed.group(1)) if printed else None


# Classes and units

def classify(cell, name, liberty, groups, pins):
    kind = liberty.get(cell)
    if name not in pins:
        return "fill and tap cells"
    if kind and kind["memory"]:
        return "SRAM macros"
    if kind and kind["gate"]:
        return "clock gates"
    if name in groups["sequential"] or (kind and kind["sequential"]):
        return "registers"
    if name in groups["clock"]:
        return "clock buffers"
    return "other logic"


def named_unit(name, kind):
    if kind in ("clock gates", "clock buffers"):
        return CLOCK_TREE
    if "." in name:
        return name.split(".", 1)[0]
    if kind in ("registers", "SRAM macros"):
        return TOP_LEVEL
    return None


def attribute(pins, classes):
    """Unit shares of every netlist instance, named or not."""
    drivers = defaultdict(list)
    sinks = defaultdict(list)
    for name, connections in pins.items():
        for _, direction, net in connections:
            (drivers if direction == "output" else sinks)[net].append(name)

    fixed = {}
    for name in pins:
        unit = named_unit(name, classes[name])
        if unit:
            fixed[name] = {unit: 1.0}

    def spread(start, neighbours):
        shares = {}
        pending = [(start, False)]
        on_path = set()
        while pending:
            name, expanded = pending.pop()
            if name in shares:
                continue
            if not expanded:
                on_path.add(name)
                pending.append((name, True))
                for other in neighbours(name):
                    if other not in fixed and other not in shares and other not in on_path:
                        pending.append((other, False))
                continue
            on_path.discard(name)
            total = Counter()
            count = 0
            for other in neighbours(name):
                share = fixed.get(other) or shares.get(other)
                if share:
                    total.update(share)
                    count += 1
            shares[name] = {unit: value / count for unit, value in total.items()} if count else {}
        return shares

    def fanout(name):
        return [sink for _, direction, net in pins[name] if direction == "output" for sink in sinks[net]]

    def fanin(name):
        return [driver for _, direction, net in pins[name] if direction != "output" for driver in drivers[net]]

    forward = {}
    backward = {}
    result = {}
    for name in pins:
        if name in fixed:
            result[name] = fixed[name]
            continue
        if name not in forward:
            forward.update(spread(name, fanout))
        if forward[name]:
            result[name] = forward[name]
            continue
        if name not in backward:
            backward.update(spread(name, fanin))
        result[name] = backward[name] or {OTHER: 1.0}
    return result


def clock_branches(pins, instances, liberty, classes, sources):
    """Clock branch of every clocked cell: its source port, or the last gate above it."""
    sinks = defaultdict(list)
    for name, connections in pins.items():
        for pin, direction, net in connections:
            if direction != "output":
                sinks[net].append((name, pin))

    label = {source: source for source in sources}
    pending = list(sources)
    while pending:
        net = pending.pop()
        for name, pin in sinks[net]:
            kind = classes[name]
            if kind == "clock buffers":
                branch = label[net]
            elif kind == "clock gates" and pin in liberty[instances[name][0]]["clocks"]:
                branch = f"{label[net].split()[0]} below {name.removesuffix('.u_cell')}"
            else:
                continue
            for _, direction, out in pins[name]:
                if direction == "output" and out not in label:
                    label[out] = branch
                    pending.append(out)

    branches = {}
    for name, connections in pins.items():
        kind = classes[name]
        if kind == "clock buffers":
            # Antenna loads on a clock net have no output, so they take their input's branch.
            nets = [net for _, direction, net in connections if direction == "output" and net in label]
            nets = nets or [net for _, direction, net in connections if direction != "output"]
        elif kind in ("clock gates", "registers", "SRAM macros"):
            clocks = liberty[instances[name][0]]["clocks"]
            nets = [net for pin, direction, net in connections if pin in clocks and direction != "output"]
        else:
            continue
        found = [label.get(net, "clock not traced") for net in nets] or ["clock not traced"]
        branches[name] = {branch: found.count(branch) / len(found) for branch in set(found)}
    return branches


# Tables

def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(value).ljust(width) if i == 0 else str(value).rjust(width)
                         for i, (value, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def milliwatts(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("signoff_dir", help="output folder of a sign-off run with the power check")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the cells and macros")
    parser.add_argument("--netlist", help="netlist of the layout (default: the run's layout/final.v)")
    parser.add_argument("--instances", help="instance table (default: the run's power/instances.tsv)")
    parser.add_argument("--report", help="sign-off report (default: the run's report.json)")
    parser.add_argument("--root", default=".", help="project root that the bench ran in")
    parser.add_argument("--run", help="name of the run, printed in the title")
    options = parser.parse_args()

    try:
        folder = Path(options.signoff_dir)
        if not options.liberty:
            raise ReportError("no Liberty file is given")
        liberty = {}
        for path in options.liberty:
            read_liberty(path, liberty)
        figures, total_text, status = read_report(options.report or folder / "report.json")
        instances = read_instances(options.instances or folder / "power" / "instances.tsv")
        groups, clocks = read_clock_list(folder / "power" / "clocks.log")
        pins = read_netlist(options.netlist or folder / "layout" / "final.v", liberty)
        case_folder, run_end_ns, printed_hops = bench_run(folder / "activity" / "run.log")

        missing = [name for name in pins if name not in instances]
        if missing:
            raise ReportError(f"{len(missing)} netlist instances are not in instances.tsv, {missing[0]} first")
        for name, (cell, _) in instances.items():
            if name not in pins and liberty.get(cell, {}).get("pins"):
                raise ReportError(f"instance {name} ({cell}) of instances.tsv is not in the netlist")

        classes = {name: classify(cell, name, liberty, groups, pins) for name, (cell, _) in instances.items()}
        shares = attribute(pins, classes)
        branches = clock_branches(pins, instances, liberty, classes, [name for name, _, _ in clocks])

        windowed = run_end_ns - figures["workload_ns"] > 1.0
        hops, hop_source = printed_hops, "as the bench printed them"
        if not windowed and hops is None:
            hops = case_hops(Path(options.root) / case_folder)
            hop_source = f"hop packets of {case_folder}, counted as the testbench counts them"
    except ReportError as error:
        print(f"POWER REPORT FAIL {error}", file=sys.stderr)
        return 1

    # SRAM count that sign-off adds to each macro beyond its Liberty power
    macros = [name for name, kind in classes.items() if kind == "SRAM macros"]
    macro_liberty_mw = sum(instances[name][1][3] for name in macros) * 1e3
    count_mw = figures["macro_power_mw"] - macro_liberty_mw
    per_macro_mw = count_mw / len(macros) if macros and count_mw > 0.005 else 0.0

    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, power) in instances.items():
        kind = classes[name]
        row = by_class[kind]
        row[0] += 1
        for column in range(4):
            row[column + 1] += power[column] * 1e3
        for unit, share in (shares.get(name) or {OTHER: 1.0}).items():
            row = by_unit[unit]
            row[0] += share
            for column in range(4):
                row[column + 1] += share * power[column] * 1e3
            if kind == "SRAM macros":
                row[5] += share * per_macro_mw

    power_mw = figures["power_mw"]
    added_mw = sum(row[4] for row in by_class.values()) + per_macro_mw * len(macros)
    difference = added_mw - power_mw
    adds_up = abs(difference) <= max(0.01, 1e-4 * power_mw)

    title = f"Power of {options.run or folder}"
    print(title)
    print("=" * len(title))
    print()
    print(f"Sign-off's power check ({status}): {total_text}, from {folder}.")
    if windowed:
        print(f"The window is {figures['workload_ns']:,.0f} ns of the run, which ended at {run_end_ns:,.1f} ns.")
    else:
        print(f"The whole run is counted, {figures['workload_ns']:,.0f} ns.")
    print()

    print("By class")
    print("--------")
    print()
    rows = []
    for kind in CLASS_ORDER:
        cells, internal, switching, leakage, total, _ = by_class[kind]
        label = f"{kind} (estimate)" if kind == "SRAM macros" else kind
        rows.append([label, cells, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(total), f"{100 * total / power_mw:.1f}"])
    if per_macro_mw:
        rows.append([f"SRAM count, {per_macro_mw:.2f} mW a macro (estimate)", len(macros), "", "", "",
                     milliwatts(per_macro_mw * len(macros)), f"{100 * per_macro_mw * len(macros) / power_mw:.1f}"])
    totals = [sum(by_class[kind][column] for kind in CLASS_ORDER) for column in range(5)]
    rows.append(["total", totals[0], milliwatts(totals[1]), milliwatts(totals[2]), milliwatts(totals[3]),
                 milliwatts(added_mw), "100.0"])
    print(rst_table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], rows))
    print()
    clock_list = ", ".join(f"{name} at {period * 1e9:.2f} ns with {registers:,} registers" for name, period, registers in clocks)
    print(f"Clock buffers are the cells that the power check lists on clock nets ({clock_list}).")
    if adds_up:
        print(f"The classes add up to power_mw ({power_mw:.2f} mW) within {abs(difference):.3f} mW.")
    else:
        print(f"POWER REPORT FAIL the classes add up to {added_mw:.3f} mW, power_mw is {power_mw:.3f} mW", file=sys.stderr)
    print()

    print("By unit")
    print("-------")
    print()
    lanes = sorted((unit for unit in by_unit if unit.startswith("u_lane[")), key=lambda unit: int(unit[7:-1]))
    rest = sorted((unit for unit in by_unit if unit not in lanes + UNIT_ORDER + [TOP_LEVEL, CLOCK_TREE, OTHER]),
                  key=lambda unit: -(by_unit[unit][4] + by_unit[unit][5]))
    rows = []
    for unit in lanes + UNIT_ORDER + rest + [TOP_LEVEL, CLOCK_TREE, OTHER]:
        if unit not in by_unit:
            continue
        cells, internal, switching, leakage, total, count = by_unit[unit]
        rows.append([unit, f"{cells:.0f}", milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(count) if count else "", milliwatts(total + count),
                     f"{100 * (total + count) / power_mw:.1f}"])
    print(rst_table(["unit", "cells", "internal mW", "switching mW", "leakage mW", "SRAM count mW", "total mW", "%"],
                    rows))
    print()
    print("A unit is the top-level instance that a cell's name starts with. The clock tree holds every clock")
    print("buffer and clock gate, and the top level the registers of the top module. Cells without a")
    print("hierarchical name are shared out among the units that their outputs reach, or else that drive")
    print("them, and the rest are other. Cell counts are therefore shares. SRAM figures rest on the macro's")
    print("typical-only Liberty view and are estimates.")
    print()

    print("By clock branch")
    print("---------------")
    print()
    by_branch = defaultdict(lambda: [0.0] * 6)
    for name, split in branches.items():
        kind = classes[name]
        column = 0 if kind in ("clock buffers", "clock gates") else 2 if kind == "registers" else 4
        for branch, share in split.items():
            by_branch[branch][column] += share
            by_branch[branch][column + 1] += share * instances[name][1][3] * 1e3
    rows = []
    for branch in sorted(by_branch, key=lambda branch: (branch.split()[0], " " in branch, branch)):
        row = by_branch[branch]
        rows.append([branch, f"{row[0]:.0f}", milliwatts(row[1]), f"{row[2]:.0f}", milliwatts(row[3]),
                     f"{row[4]:.0f}", milliwatts(row[5]), milliwatts(row[1] + row[3] + row[5])])
    print(rst_table(["branch", "tree cells", "tree mW", "registers", "registers mW", "SRAMs", "SRAM mW", "total mW"],
                    rows))
    print()
    print("A branch is named by its clock port above every gate, and by the nearest gate above it")
    print("otherwise. Its tree is the clock buffers that it drives and the gates that it clocks. The")
    print("registers and SRAMs are those whose clock pins it reaches, with their whole power, and the")
    print("SRAM figure leaves out the count that sign-off adds to each macro.")
    print()

    print("Energy")
    print("------")
    print()
    energy = figures["workload_energy_nj"]
    if windowed:
        print(f"The window holds {energy:,.0f} nJ in {figures['workload_ns']:,.0f} ns (workload_energy_nj).")
    else:
        if hops:
            print(f"{energy / hops:,.1f} nJ per hop: workload_energy_nj {energy:,.0f} nJ over {hops} hops "
                  f"({hop_source}), in {figures['workload_ns']:,.0f} ns.")
        else:
            print(f"The run holds {energy:,.0f} nJ and no hop ({case_folder}).")
    return 0 if adds_up else 1


if __name__ == "__main__":
    sys.exit(main())
