#!/usr/bin/env python3
"""Holds the interface description's port and register tables to the RTL."""

import argparse
import re
import sys

NUMBER = re.compile(r"(\d+)?'([hdb])([0-9a-fA-F_]+)")


def verilog_number(text):
    match = NUMBER.fullmatch(text.strip())
    if match:
        base = {"h": 16, "d": 10, "b": 2}[match.group(2)]
        return int(match.group(3).replace("_", ""), base)
    return int(text.strip())


def evaluate(expression, parameters):
    # constant expressions of literals, parameters, | and <<
    expression = NUMBER.sub(lambda match: str(verilog_number(match.group(0))), expression)
    for name, value in parameters.items():
        expression = re.sub(r"\b%s\b" % name, str(value), expression)
    if not re.fullmatch(r"[\d\s|()<>&+]+", expression):
        raise ValueError("cannot evaluate %s" % expression)
    return eval(expression)


def width_of(range_text):
    if not range_text or re.fullmatch(r"\[\d+\]", range_text):
        return 1
    high, low = re.fullmatch(r"\[(\d+):(\d+)\]", range_text).groups()
    return int(high) - int(low) + 1


def reset_values(lines):
    # assignments in the reset branches, one statement per line
    values = {}
    inside = False
    for line in lines:
        if re.search(r"if \(!rst_n\) begin", line):
            inside = True
            continue
        if inside and re.match(r"\s*end else", line):
            inside = False
            continue
        if inside:
            match = re.match(r"\s*(\w+) <= ([^;]+);", line)
            if match:
                values[match.group(1)] = verilog_number(match.group(2))
    return values


# RTL

def top_ports(path):
    text = open(path).read()
    header = text[text.index("module beamformer"):text.index(");")]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire|reg)\s*(\[\d+:\d+\])?\s*(\w+)", header, re.M):
        direction = "in" if match.group(1) == "input" else "out"
        ports[match.group(3)] = (direction, width_of(match.group(2)))
    parameters = {name: int(value) for name, value in re.findall(r"parameter (\w+) = (\d+)", header)}
    return ports, parameters


def rtl_registers(config_path, counter_path, parameters):
    lines = open(config_path).read().split("\n")
    text = "\n".join(lines)

    addresses = {name: verilog_number(value) for name, value in re.findall(r"localparam (ADDRESS_\w+) = ([^;]+);", text)}
    constants = {name: evaluate(value, parameters) for name, value in re.findall(r"localparam \[\d+:\d+\] (\w+) = ([^;]+);", text)}
    widths = {name: width_of(bits) for bits, name in re.findall(r"(?:reg|input\s+wire)\s*(\[\d+:\d+\])?\s*(\w+)\s*[;,]", text)}
    resets = reset_values(lines)
    resets.update(reset_values(open(counter_path).read().split("\n")))

    def address_of(label):
        return addresses[label] if label in addresses else verilog_number(label)

    # read mux: address, then the signal read
    read_start = text.index("else if (reg_read) begin")
    read_block = text[read_start:text.index("endcase", read_start)]
    registers = {}
    for label, expression in re.findall(r"^\s*(\w+|\d+'h[0-9A-Fa-f]+): reg_rdata <= ([^;]+);", read_block, re.M):
        if label == "default":
            continue
        signals = re.findall(r"\b([A-Za-z_]\w*)\b", NUMBER.sub(" ", expression))
        signal = signals[-1]
        if signal in constants:
            registers[address_of(label)] = {"signal": signal, "width": 32, "reset": constants[signal], "constant": True}
        else:
            registers[address_of(label)] = {"signal": signal, "width": widths[signal], "reset": resets[signal], "constant": False}

    written = {name for label, name in re.findall(r"^\s*(ADDRESS_\w+): (\w+) <= reg_wdata", text, re.M)}
    cleared = set()
    for label, name in re.findall(r"if \(reg_write && reg_address == (ADDRESS_\w+)\) begin\s*\n\s*(\w+) <= \d+'d0;", text):
        cleared.add(name)
    for register in registers.values():
        if register["signal"] in written:
            register["access"] = "read/write"
        elif register["signal"] in cleared:
            register["access"] = "write clears"
        else:
            register["access"] = "read only"
    return registers


# document

def section_table(text, title, underline):
    start = text.index("%s\n%s" % (title, underline * len(title)))
    rows = []
    rules = 0
    for line in text[start:].split("\n")[2:]:
        if line.startswith("="):
            rules += 1
            if rules == 3:
                break
            continue
        if rules == 2 and line.strip():
            rows.append(re.split(r"\s{2,}", line.strip()))
    return rows


def document_value(text):
    text = text.replace(",", "")
    if text.startswith("0x"):
        return int(text[2:].replace("_", ""), 16)
    return int(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="rtl/beamformer.v")
    parser.add_argument("--registers", default="rtl/config_regs.v")
    parser.add_argument("--counters", default="rtl/hop_control.v")
    parser.add_argument("--document", default="doc/interface.rst")
    arguments = parser.parse_args()

    faults = []
    ports, parameters = top_ports(arguments.top)
    registers = rtl_registers(arguments.registers, arguments.counters, parameters)
    document = open(arguments.document).read()

    # ports: name, direction, width
    documented = {}
    for row in section_table(document, "Ports", "-"):
        name = row[0].strip("`")
        documented[name] = (row[1], int(row[2]))
    for name in sorted(set(ports) | set(documented)):
        if name not in documented:
            faults.append("port %s is in the RTL but not in the document" % name)
        elif name not in ports:
            faults.append("port %s is in the document but not in the RTL" % name)
        else:
            if documented[name][0] != ports[name][0]:
                faults.append("port %s: direction %s in the document, %s in the RTL" % (name, documented[name][0], ports[name][0]))
            if documented[name][1] != ports[name][1]:
                faults.append("port %s: width %d in the document, %d in the RTL" % (name, documented[name][1], ports[name][1]))

    # registers: address, name, width, access, reset
    rows = {}
    for row in section_table(document, "Registers", "~"):
        first, last = (row[0].split("-") + [row[0]])[:2]
        for address in range(int(first, 16), int(last, 16) + 1):
            rows[address] = row
    for address in range(16):
        row = rows.get(address)
        register = registers.get(address)
        if row is None:
            faults.append("register 0x%X is not in the document" % address)
            continue
        name = row[1].strip("`")
        if register is None:
            if name != "(none)" or document_value(row[4]) != 0:
                faults.append("register 0x%X reads 0 in the RTL, the document names %s" % (address, name))
            continue
        if not register["constant"] and name.lower() != register["signal"]:
            faults.append("register 0x%X: %s in the document, %s in the RTL" % (address, name, register["signal"]))
        expected = "[0]" if register["width"] == 1 else "[%d:0]" % (register["width"] - 1)
        if row[2] != expected:
            faults.append("register %s: bits %s in the document, %s in the RTL" % (name, row[2], expected))
        if row[3] != register["access"]:
            faults.append("register %s: access %s in the document, %s in the RTL" % (name, row[3], register["access"]))
        if document_value(row[4]) != register["reset"]:
            faults.append("register %s: reset 0x%X in the document, 0x%X in the RTL" % (name, document_value(row[4]), register["reset"]))

    if not ports or not registers:
        faults.append("nothing read: %d ports, %d registers" % (len(ports), len(registers)))
    for fault in faults:
        print("INTERFACE FAIL %s" % fault)
    if faults:
        return 1
    print("INTERFACE PASS: %d ports and %d registers as the RTL has them (LANES = %d)" % (len(ports), len(registers), parameters["LANES"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
