#!/usr/bin/env python3
"""Scan chains traced from a netlist, and the verdict of their shift simulation."""

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

SCAN_INPUT_PINS = ("SCD",)
LATCH_INPUT_PINS = ("D",)
BUFFER = re.compile(r"__(clk)?(buf(?!inv)|dlygate|dlymetal|dly)")
# bufinv is an inverter with a Y output, so it is matched before the buffers
INVERTER = re.compile(r"__(clk)?(inv|bufinv)")
CLOCK_GATE = re.compile(r"__(s?dlclkp|clkgate)")
SCAN_FLOP = re.compile(r"__s(e)?df")


# Pin directions from LEF
def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def split_connections(body):
    """Yields (pin, expression) for each .PIN(expr) of an instance body."""
    index = 0
    while True:
        index = body.find(".", index)
        if index < 0:
            return
        start = body.find("(", index)
        pin = body[index + 1:start].strip()
        depth = 0
        for end in range(start, len(body)):
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
        yield pin, body[start + 1:end].strip()
        index = end + 1


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.unknown_masters = set()
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("module", "endmodule", "wire", "supply0", "supply1"):
                continue
            if head in ("input", "output"):
                self.read_port(head, statement)
                continue
            if head == "assign":
                raise SystemExit(f"scan_shift: {path} has an assign, which the tracer does not follow: {statement[:80]}")
            self.read_instance(statement, directions)

    def read_port(self, direction, statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
        name = match.group(4)
        bits = [name]
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        target = self.inputs if direction == "input" else self.outputs
        for bit in bits:
            target.add(bit)
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))

    def read_instance(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"scan_shift: cannot read statement: {statement[:80]}")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        self.cells[name] = master
        known = directions.get(master)
        if known is None:
            self.unknown_masters.add(master)
            known = {}
        for pin, expression in split_connections(body):
            if not expression or expression.startswith("{"):
                continue
            net = net_name(expression)
            self.pins[name][pin] = net
            if known.get(pin) == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells.get(name, "")

    def is_scan_flop(self, name):
        return bool(SCAN_FLOP.search(self.master(name))) and "SCD" in self.pins[name]

    def is_latch(self, name, pattern):
        return fnmatch.fnmatchcase(self.master(name), pattern)

    # Driver of a net through buffers and inverters
    def source(self, net):
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, inverted
            name, pin = driver
            if name == "port":
                return pin, inverted
            master = self.master(name)
            if BUFFER.search(master):
                net = self.pins[name].get("A")
            elif INVERTER.search(master):
                net = self.pins[name].get("A")
                inverted = not inverted
            else:
                return name, inverted
            if net is None:
                return None, inverted
        return None, inverted

    # Clock port behind a clock pin, with the gates passed on the way
    def clock_root(self, net):
        inverted = False
        gates = []
        for _ in range(64):
            root, flipped = self.source(net)
            inverted ^= flipped
            if root is None or root in self.inputs:
                return root, inverted, gates
            if CLOCK_GATE.search(self.master(root)):
                gates.append(root)
                net = self.pins[root].get("CLK")
                continue
            return f"cell {root}", inverted, gates
        return None, inverted, gates

    # A gated branch is its gate's clock and enable. The tree stage copies
    # bank gates to their register groups, and copies on one clock and one
    # enable give one clock, whose spread the shift mode's hold check times.
    def branch(self, gate):
        return (self.source(self.pins[gate].get("CLK", ""))[0],
                self.source(self.pins[gate].get("GATE", "")))

    # Chain sinks reached from a net through buffers and inverters
    def sinks(self, net, latch_pattern):
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                    continue
                master = self.master(name)
                if pin in SCAN_INPUT_PINS and self.is_scan_flop(name):
                    found.append((name, pin, inverted))
                elif pin in LATCH_INPUT_PINS and self.is_latch(name, latch_pattern):
                    found.append((name, pin, inverted))
                elif pin == "A" and BUFFER.search(master):
                    output = self.pins[name].get("X")
                    if output:
                        stack.append((output, inverted))
                elif pin == "A" and INVERTER.search(master):
                    output = self.pins[name].get("Y")
                    if output:
                        stack.append((output, not inverted))
        return found


def trace(arguments):
    directions = read_directions(arguments.lef)
    netlist = Netlist(arguments.netlist, directions)
    faults = []
    if netlist.unknown_masters:
        faults.append("masters without LEF pins: " + " ".join(sorted(netlist.unknown_masters)))

    scan_enable_faults = defaultdict(int)
    closed_gates = set()
    on_chain = set()
    chains = []
    audio_chain = arguments.chains - 1
    for index in range(arguments.chains):
        port = f"scan_in[{index}]"
        chain = {"index": index, "flops": [], "latches": [], "inverted": False,
                 "domains": [], "edges": [], "end": None, "faults": []}
        if port not in netlist.inputs:
            chain["faults"].append(f"no port {port}")
            chains.append(chain)
            continue
        net = port
        inverted = False
        branch = None
        latched = False
        unlatched = 0
        while True:
            sinks = netlist.sinks(net, arguments.latch)
            if not sinks:
                chain["faults"].append(f"net {net} reaches no scan input and no scan output")
                break
            if len(sinks) > 1:
                names = ", ".join(sink[0] if sink[0] != "port" else sink[1] for sink in sinks[:4])
                chain["faults"].append(f"net {net} forks to {len(sinks)} chain inputs ({names})")
                break
            name, pin, flipped = sinks[0]
            inverted ^= flipped
            if name == "port":
                chain["end"] = pin
                if pin != f"scan_out[{index}]":
                    chain["faults"].append(f"ends at {pin}")
                break
            if name in on_chain:
                chain["faults"].append(f"reaches {name} a second time")
                break
            on_chain.add(name)
            if netlist.is_latch(name, arguments.latch):
                chain["latches"].append(name)
                latched = True
                net = netlist.pins[name].get("Q")
            else:
                clock = netlist.pins[name].get("CLK") or netlist.pins[name].get("CLK_N")
                root, clock_inverted, gates = netlist.clock_root(clock) if clock else (None, False, [])
                for gate in gates:
                    if netlist.source(netlist.pins[gate].get("SCE", "")) != (arguments.scan_enable, False):
                        closed_gates.add(gate)
                here = netlist.branch(gates[0]) if gates else root
                if branch is not None and here != branch and not latched:
                    unlatched += 1
                branch = here
                latched = False
                if "CLK_N" in netlist.pins[name]:
                    clock_inverted = not clock_inverted
                enable, enable_inverted = netlist.source(netlist.pins[name].get("SCE", ""))
                if enable != arguments.scan_enable or enable_inverted:
                    scan_enable_faults[index] += 1
                chain["flops"].append(name)
                chain["domains"].append(root)
                chain["edges"].append("fall" if clock_inverted else "rise")
                net = netlist.pins[name].get("Q")
            if net is None:
                chain["faults"].append(f"{name} has no Q net")
                break
        if unlatched:
            steps = "a step" if unlatched == 1 else f"{unlatched} steps"
            chain["faults"].append(f"{steps} between clock branches without a lockup latch")
        chain["inverted"] = inverted
        chains.append(chain)

    # Chain rules
    for chain in chains:
        index = chain["index"]
        domains = sorted(set(str(domain) for domain in chain["domains"]))
        chain["domain"] = domains[0] if len(domains) == 1 else None
        if len(domains) > 1:
            counts = ", ".join(f"{domain} {chain['domains'].count(domain)}" for domain in domains)
            chain["faults"].append(f"mixes clocks ({counts})")
        if "fall" in chain["edges"]:
            chain["faults"].append(f"{chain['edges'].count('fall')} flops on the falling edge")
        if scan_enable_faults[index]:
            chain["faults"].append(f"{scan_enable_faults[index]} flops with a scan enable not from {arguments.scan_enable}")
        if chain["flops"] and fnmatch.fnmatchcase(chain["flops"][-1], arguments.sync_first):
            chain["faults"].append(f"ends on the synchronizer stage {chain['flops'][-1]}")
        if chain["inverted"]:
            chain["faults"].append("returns its input inverted")
        wanted = arguments.audio_clock if index == audio_chain else arguments.core_clock
        if chain["domain"] not in (wanted, None):
            chain["faults"].append(f"holds {chain['domain']} flops in place of {wanted}")

    for gate in sorted(closed_gates):
        faults.append(f"clock gate {gate} has a test enable not from {arguments.scan_enable}")

    macros = sorted(name for name, master in netlist.cells.items() if master.startswith(arguments.macro_prefix))
    if not macros:
        faults.append(f"no macro named {arguments.macro_prefix}* in the netlist")

    scan_flops = [name for name in netlist.cells if netlist.is_scan_flop(name)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    core_lengths = [len(chain["flops"]) for chain in chains
                    if chain["index"] != audio_chain and not chain["faults"]]

    report = {
        "netlist": arguments.netlist,
        "scan_flops": len(scan_flops),
        "off_chain": off_chain,
        "chains": chains,
        "macros": macros,
        "faults": faults,
    }
    with open(arguments.output, "w") as handle:
        json.dump(report, handle, indent=1)

    for chain in chains:
        print(f"SCAN CHAIN {chain['index']:2d} {len(chain['flops']):5d} flops {len(chain['latches'])} latches "
              f"{chain['domain'] or 'mixed'} to {chain['end'] or 'nowhere'}")
        for fault in chain["faults"]:
            print(f"SCAN TRACE FAULT chain {chain['index']}: {fault}")
    for fault in faults:
        print(f"SCAN TRACE FAULT {fault}")
    print(f"SCAN FLOPS {len(scan_flops)} in the netlist, {len(scan_flops) - len(off_chain)} on chains")
    for name in off_chain[:20]:
        print(f"SCAN OFF CHAIN {name}")
    if core_lengths:
        print(f"SCAN CORE CHAINS {min(core_lengths)} to {max(core_lengths)} flops")

    # Macro select checks
    # Each select is sampled before its clock edge, because the flops that
    # drive it change on that same edge and would race the check.
    with open(arguments.macros, "w") as handle:
        handle.write(f"localparam int MACROS = {len(macros)};\n")
        names = ", ".join(f'"{name}"' for name in macros)
        handle.write(f"localparam string MACRO_NAMES [MACROS] = '{{{names}}};\n")
        for index, name in enumerate(macros):
            for port in (0, 1):
                handle.write(f"always @(posedge dut.\\{name} .clk{port}) "
                             f"sample_select({index}, {port}, $sampled(dut.\\{name} .csb{port}));\n")

    # Plusargs of the shift run
    longest = max([len(chain["flops"]) for chain in chains] + [1])
    audio_mask = sum(1 << chain["index"] for chain in chains if chain["domain"] == arguments.audio_clock)
    with open(arguments.plusargs, "w") as handle:
        handle.write(f"+cycles={longest + arguments.margin} +audio_chains={audio_mask:04x}\n")
    return 0


# Shift log
MACRO_LINE = re.compile(r"SHIFT MACRO (\S+) (csb[01]) (\d+) (\d+) (none|\d+\.\d)$")


def read_log(path):
    streams = {"core": [], "audio": []}
    selects = defaultdict(list)
    unparsed = []
    exits = []
    passed = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[0] == "SHIFT" and words[1] in streams:
                streams[words[1]].append((words[3][::-1], words[4][::-1]))
            elif line.startswith("SHIFT MACRO"):
                match = MACRO_LINE.match(line.strip())
                if match:
                    name, pin, edges, misses, first = match.groups()
                    selects[name, pin].append((int(edges), int(misses), first))
                else:
                    unparsed.append(line.strip())
            elif re.match(r"SIM EXIT \d+$", line.strip()):
                exits.append(int(words[2]))
            elif line.strip() == "SHIFT END":
                passed = True
            elif line.startswith("SHIFT"):
                unparsed.append(line.strip())
    return streams, selects, unparsed, exits, passed


def first_mismatch(stream, source, chain, delay):
    for cycle in range(delay, len(stream)):
        if stream[cycle][1][chain] != stream[cycle - delay][0][source]:
            return cycle
    return None


def match_anywhere(stream, chain):
    for delay in range(len(stream) - 64):
        for source in range(len(stream[0][0])):
            if first_mismatch(stream, source, chain, delay) is None:
                return source, delay
    return None


def check(arguments):
    try:
        with open(arguments.chains) as handle:
            report = json.load(handle)
        streams, selects, unparsed, exits, finished = read_log(arguments.log)
    except OSError as error:
        print(f"SCAN SHIFT FAIL {error.filename}: {error.strerror}")
        return 1

    faults = list(report["faults"])
    if not finished:
        faults.append("the run never reached its end")
    if exits != [0]:
        faults.append("simulator exit " + (str(exits[-1]) if exits else "not recorded"))

    print(f"{'chain':>5} {'clock':>6} {'flops':>6} {'latches':>7} {'known':>6} {'cycles':>6} {'unknown':>7} {'wrong':>6}  result")
    for chain in report["chains"]:
        index = chain["index"]
        length = len(chain["flops"])
        domain = "audio" if chain["domain"] == arguments.audio_clock else "core"
        stream = streams[domain]
        unknown = wrong = 0
        known = next((cycle for cycle, line in enumerate(stream) if line[1][index] in "01"), None)
        for cycle in range(length, len(stream)):
            value = stream[cycle][1][index]
            if value not in "01":
                unknown += 1
            elif value != stream[cycle - length][0][index]:
                wrong += 1
        compared = len(stream) - length
        result = "pass"
        problems = list(chain["faults"])
        # Every flop starts unknown, so the output must stay unknown for
        # exactly as many cycles as the chain has flops.
        if known is None:
            problems.append(f"scan_out[{index}] never known")
        elif known != length:
            problems.append(f"scan_out[{index}] first known after {known} cycles, not {length}")
        if compared < arguments.minimum:
            problems.append(f"only {max(compared, 0)} cycles compared")
        if unknown or wrong:
            found = match_anywhere(stream, index)
            if found is None:
                problems.append(f"scan_out[{index}] matches no scan input at any delay")
            else:
                problems.append(f"scan_out[{index}] returns scan_in[{found[0]}] after {found[1]} cycles")
        if problems:
            result = "FAIL"
            faults.extend(f"chain {index}: {problem}" for problem in problems)
        shown = "never" if known is None else known
        print(f"{index:5d} {domain:>6} {length:6d} {len(chain['latches']):7d} {shown:>6} {max(compared, 0):6d} "
              f"{unknown:7d} {wrong:6d}  {result}")

    if report["off_chain"]:
        faults.append(f"{len(report['off_chain'])} scan flops on no chain, first {report['off_chain'][0]}")

    # Macro selects
    macros = report.get("macros")
    if not macros:
        faults.append("the trace lists no macro, so no select was checked")
        macros = []
    for line in unparsed:
        faults.append(f"unparsed log line: {line[:100]}")
    for name, pin in sorted(set(selects) - {(name, pin) for name in macros for pin in ("csb0", "csb1")}):
        faults.append(f"macro {name}: {pin} reported, but the trace has no such macro")
    print()
    print(f"{'macro':<52} {'pin':>4} {'edges':>6} {'not held':>8} {'first ns':>9}  result")
    for name in macros:
        for pin in ("csb0", "csb1"):
            clock = "clk" + pin[-1]
            lines = selects.get((name, pin), [])
            problems = []
            if len(lines) != 1:
                problems.append(f"{pin} has {len(lines)} lines in the log, not one")
                edges, misses, first = 0, 0, "none"
            else:
                edges, misses, first = lines[0]
                if edges == 0:
                    problems.append(f"{clock} never rose while scan_en was high, so {pin} went unchecked")
                if misses:
                    problems.append(f"{pin} not held high at {misses} of {edges} {clock} edges, first at {first} ns")
            print(f"{name:<52} {pin:>4} {edges:6d} {misses:8d} {first:>9}  {'FAIL' if problems else 'pass'}")
            faults.extend(f"macro {name}: {problem}" for problem in problems)

    for fault in faults:
        print(f"SCAN SHIFT FAIL {fault}")
    if faults:
        return 1
    print("SCAN SHIFT PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    tracer = commands.add_parser("trace")
    tracer.add_argument("netlist")
    tracer.add_argument("--chains", type=int, default=16)
    tracer.add_argument("--lef", action="append", required=True)
    tracer.add_argument("--output", required=True)
    tracer.add_argument("--plusargs", required=True)
    tracer.add_argument("--macros", required=True)
    tracer.add_argument("--macro-prefix", default="sky130_sram_")
    tracer.add_argument("--latch", default="sky130_fd_sc_hd__dlxtn_*")
    tracer.add_argument("--scan-enable", default="scan_en")
    tracer.add_argument("--sync-first", default="*stage_1*")
    tracer.add_argument("--audio-clock", default="clk_audio")
    tracer.add_argument("--core-clock", default="clk_core")
    tracer.add_argument("--margin", type=int, default=400)

    checker = commands.add_parser("check")
    checker.add_argument("log")
    checker.add_argument("--chains", required=True)
    checker.add_argument("--audio-clock", default="clk_audio")
    checker.add_argument("--minimum", type=int, default=300)

    arguments = parser.parse_args()
    if arguments.command == "trace":
        return trace(arguments)
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
