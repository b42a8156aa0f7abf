#!/usr/bin/env python3
"""Before-and-after tables of two sign-off runs, in reStructuredText."""

import argparse
import json
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def fail(message):
    sys.exit(f"compare_runs: {message}")


def load_report(path):
    with open(path) as stream:
        report = json.load(stream)
    if "figures" not in report or "checks" not in report:
        fail(f"{path} has no figures or checks")
    return report


def figure(report, name, path):
    if name not in report["figures"]:
        fail(f"{path} has no figure {name}")
    return report["figures"][name]


def item_text(report, check, name, path):
    for item in report["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    fail(f"{path} has no item {check} {name}")


def leading_number(text, path):
    match = re.match(r"\s*(-?[0-9.]+)", text)
    if not match:
        fail(f"{path}: no figure in '{text}'")
    return float(match.group(1))


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def run_rows(reports):
    rows = []

    # slack by mode and corner
    for kind in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                name = f"{kind}_slack_{mode}_{corner}_ns"
                values = [f"{figure(report, name, path):+.3f} ns" for path, report in reports]
                rows.append([f"{kind}, {mode}, {corner}"] + values)

    # clocks
    for name, label, unit, scale in (("clock_latency_ns", "clock latency", "ns", 1),
                                     ("clock_skew_ns", "clock skew", "ns", 1),
                                     ("port_skew_ns", "port skew", "ns", 1),
                                     ("clock_slew_ps", "clock slew (tt)", "ps", 1)):
        rows.append([label] + [f"{figure(report, name, path) * scale:.3f} {unit}" for path, report in reports])

    # worst slew at the slow corner, every mode alike
    values = []
    for path, report in reports:
        text = item_text(report, "electrical", "slew/func/ss_100C_1v60", path)
        match = re.search(r"worst (\S+) ([0-9.]+) ns", text)
        if not match:
            fail(f"{path}: no worst slew in '{text}'")
        values.append(f"{float(match.group(2)):.3f} ns")
    rows.append(["worst slew, ss_100C_1v60"] + values)

    # drop per rail
    for rail in ("vccd1", "vssd1"):
        rows.append([f"static IR drop, {rail}"] +
                    [f"{leading_number(item_text(report, 'ir', f'drop/{rail}', path), path):.2f} %"
                     for path, report in reports])

    for name, label, form in (("utilisation_pct", "utilization", "{:.1f} %"),
                              ("wire_length_um", "wire length", "{:,.0f} um"),
                              ("power_mw", "power (workload)", "{:.1f} mW"),
                              ("placed_cells", "placed cells", "{:,.0f}"),
                              ("synth_cells", "synthesized cells", "{:,.0f}"),
                              ("drc_violations", "DRC violations", "{:.0f}"),
                              ("router_violations", "router violations", "{:.0f}")):
        rows.append([label] + [form.format(figure(report, name, path)) for path, report in reports])
    return rows


def read_branches(path):
    """Branch lines of the project's clock report: name, count, gate, slow and fast spans."""
    branches = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("branch "))
    except StopIteration:
        fail(f"{path} has no branch table")
    for line in lines[start + 1:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != 7:
            fail(f"{path}: unparsed branch line '{line}'")
        name, count, gate, slow_min, slow_max, fast_min, fast_max = fields
        branches[name.replace("\\", "")] = (int(count), gate, float(slow_min), float(slow_max),
                                            float(fast_min), float(fast_max))
    if not branches:
        fail(f"{path}: empty branch table")
    return branches


def branch_rows(clock_reports):
    tables = [read_branches(path) for path in clock_reports]
    names = sorted(set().union(*tables))
    rows = []
    for name in names:
        count = next(branches[name][0] for branches in reversed(tables) if name in branches)
        row = [f"{name} ({count:,})"]
        for branches in tables:
            if name not in branches:
                row += ["-", "-"]
                continue
            count, gate, slow_min, slow_max, fast_min, fast_max = branches[name]
            row += [f"{slow_min:.2f}-{slow_max:.2f}", f"{slow_max - slow_min:.2f}"]
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", nargs=2, action="append", metavar=("LABEL", "REPORT_JSON"), required=True)
    parser.add_argument("--clocks", nargs=2, action="append", metavar=("LABEL", "CLOCK_REPORT"), default=[])
    arguments = parser.parse_args()

    reports = [(path, load_report(path)) for label, path in arguments.report]
    print(table(["Figure (sign-off)"] + [label for label, path in arguments.report], run_rows(reports)))
    if arguments.clocks:
        print()
        header = ["Branch (registers)"]
        for label, path in arguments.clocks:
            header += [f"{label} ss (ns)", f"{label} spread"]
        print(table(header, branch_rows([path for label, path in arguments.clocks])))


if __name__ == "__main__":
    main()
