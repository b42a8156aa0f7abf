#!/usr/bin/env python3
"""Put the synthesized netlist's enable flip-flops behind clock gates, a gate for each enable."""

import argparse
import collections
import re
import sys

FLOP = re.compile(r"^  (sky130_fd_sc_hd__edfxtp_(\d+)) (\S+)\s+\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?:,|\s*$)", re.S)


def escaped(net):
    # an escaped identifier ends at white space
    return net + " " if net.startswith("\\") else net


def pins_of(text):
    pins = dict((name, escaped(net.strip())) for name, net in PIN.findall(text))
    if set(pins) != {"CLK", "D", "DE", "Q"}:
        raise ValueError(f"unexpected pins {sorted(pins)}")
    return pins


def bank_name(names):
    # the longest common start of the register names, cut at a word boundary
    plain = [name.lstrip("\\") for name in names]
    start = plain[0]
    for name in plain[1:]:
        while not name.startswith(start):
            start = start[:-1]
    start = re.sub(r"[\[.$_][^\[.$_]*$", "", start) if start and start not in plain else start
    start = re.sub(r"[^A-Za-z0-9_.\[\]]", "_", start).rstrip("._[")
    return start or "bank"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--min-bits", type=int, required=True)
    parser.add_argument("--gate-cell", default="sky130_fd_sc_hd__sdlclkp_1")
    parser.add_argument("--test-enable", default="scan_en", help="net on the gate's SCE pin, or none")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    if not text.count("\nendmodule") == 1:
        sys.exit(f"clock_banks: {args.netlist} must hold one module")

    flops = []
    for match in FLOP.finditer(text):
        try:
            pins = pins_of(match.group(4))
        except ValueError as error:
            sys.exit(f"clock_banks: {match.group(3)}: {error}")
        flops.append((match, pins))
    if not flops:
        sys.exit(f"clock_banks: no enable flip-flop in {args.netlist}")

    banks = collections.defaultdict(list)
    for match, pins in flops:
        banks[(pins["CLK"], pins["DE"])].append((match, pins))

    # one gate for each clock and enable with enough bits
    gated = {}
    gates = []
    names = collections.Counter()
    for index, ((clock, enable), members) in enumerate(sorted(banks.items(), key=lambda item: item[1][0][0].start())):
        if len(members) < args.min_bits or enable in ("1'b0", "1'b1"):
            continue
        stem = bank_name([match.group(3) for match, _ in members])
        names[stem] += 1
        gate = f"{stem}_clock_gate_{names[stem]}"
        net = f"{gate}_clk"
        gates.append((gate, net, clock, enable, len(members)))
        for match, _ in members:
            gated[match.start()] = net

    pieces = []
    last = 0
    for match, pins in flops:
        if match.start() not in gated:
            continue
        pieces.append(text[last:match.start()])
        drive = match.group(2)
        pieces.append(
            f"  sky130_fd_sc_hd__dfxtp_{drive} {match.group(3)}  (\n"
            f"    .CLK(\\{gated[match.start()]} ),\n"
            f"    .D({pins['D']}),\n"
            f"    .Q({pins['Q']})\n"
            f"  );\n")
        last = match.end()
    pieces.append(text[last:])
    body = "".join(pieces)

    # gate nets ahead of the first cell, gates ahead of endmodule
    first_cell = re.search(r"^  (wire|sky130_)", body, re.M).start()
    nets = "".join(f"  wire \\{net} ;\n" for _, net, _, _, _ in gates)
    body = body[:first_cell] + nets + body[first_cell:]
    added = []
    for gate, net, clock, enable, _ in gates:
        test = "" if args.test_enable == "none" else f",\n    .SCE({args.test_enable})"
        added.append(
            f"  {args.gate_cell} \\{gate}  (\n"
            f"    .CLK({clock}),\n"
            f"    .GATE({enable}),\n"
            f"    .GCLK(\\{net} ){test}\n"
            f"  );\n")
    position = body.rindex("endmodule")
    body = body[:position] + "".join(added) + body[position:]
    body = body.replace("*/\n", f"*/\n/* enable flip-flops banked behind clock gates by scripts/clock_banks.py, at least {args.min_bits} bits a gate */\n", 1)
    open(args.output, "w").write(body)

    kept = sum(len(members) for members in banks.values()) - len(gated)
    with open(args.report, "w") as report:
        report.write(f"enable flip-flops {len(flops)}\n")
        report.write(f"enables {len(banks)}\n")
        report.write(f"gates added {len(gates)}\n")
        report.write(f"registers gated {len(gated)}\n")
        report.write(f"enable flip-flops kept {kept}\n")
        report.write(f"least bits a gate {args.min_bits}\n")
        for gate, net, clock, enable, count in sorted(gates, key=lambda item: -item[4]):
            report.write(f"{count}\t{gate}\n")
    print(f"clock_banks: {len(gates)} gates for {len(gated)} registers, {kept} enable flip-flops kept")


if __name__ == "__main__":
    main()
