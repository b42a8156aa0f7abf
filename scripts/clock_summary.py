#!/usr/bin/env python3
"""Sum up a clock report's branches by the unit of their gate, as an RST table."""

import argparse
import re
import sys

UNITS = ["u_lane[0]", "u_lane[1]", "u_fb", "u_dispatch", "u_command", "u_hop", "u_regs",
         "u_packet", "u_rx_fifo", "u_tx_fifo", "u_gate_root", "u_gate_engine", "u_gate_command"]

# gates on clk_audio: the packet port and the rx FIFO's write side
AUDIO = ("clk_audio", "u_rx_fifo", "u_packet")


def unit_of(branch):
    name = branch.replace("\\", "")
    if name in ("clk_core", "clk_audio"):
        return name + " (no gate)"
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "_") or name == unit:
            return unit
    return "other"


def read_branches(path):
    rows = []
    inside = False
    for line in open(path):
        if line.startswith("branch "):
            inside = True
            continue
        if inside and not line.strip():
            break
        if inside:
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"clock_summary: {path}: cannot read {line.strip()!r}")
            name, count, gate, slow_min, slow_max, fast_min, fast_max = fields
            rows.append((name, int(count), None if gate == "-" else float(gate),
                         float(slow_min), float(slow_max), float(fast_min), float(fast_max)))
    if not rows:
        sys.exit(f"clock_summary: {path} has no branch table")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()
    rows = read_branches(args.report)

    groups = {}
    for name, count, gate, slow_min, slow_max, fast_min, fast_max in rows:
        group = groups.setdefault(unit_of(name), [0, 0, [], [], [], []])
        group[0] += 1
        group[1] += count
        if gate is not None:
            group[2].append(gate)
        group[3].append(slow_min)
        group[4].append(slow_max)
        group[5].append((fast_min, fast_max))

    header = ["unit", "branches", "registers", "gates clocked (ss)", "registers (ss)", "registers (ff)"]
    lines = []
    for unit, (branches, count, gates, slow_mins, slow_maxes, fast) in sorted(groups.items()):
        gate_text = f"{min(gates):.2f}-{max(gates):.2f}" if gates else "-"
        lines.append([unit, str(branches), f"{count:,}", gate_text,
                      f"{min(slow_mins):.2f}-{max(slow_maxes):.2f}",
                      f"{min(f[0] for f in fast):.2f}-{max(f[1] for f in fast):.2f}"])
    core = [row for row in rows if not unit_of(row[0]).startswith(AUDIO)]
    lines.append(["clk_core, all", str(len(core)), f"{sum(row[1] for row in core):,}", "-",
                  f"{min(row[3] for row in core):.2f}-{max(row[4] for row in core):.2f}",
                  f"{min(row[5] for row in core):.2f}-{max(row[6] for row in core):.2f}"])

    widths = [max(len(row[column]) for row in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in lines:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
