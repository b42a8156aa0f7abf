#!/usr/bin/env python3
"""Kit separation of the port: kit cells only in the wrappers and in each kit's own netlist."""

import argparse
import glob
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")

KITS = {
    "sky130": {
        "patterns": [r"sky130_fd_sc_\w+", r"sky130_ef_sc_\w+", r"sky130_sram_\w+"],
        "libraries": [
            f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
            f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lib/*.lib",
        ],
        "lef": [f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lef/*.lef"],
        "netlist": "build/synth/beamformer.v",
    },
    "ihp": {
        "patterns": [r"sg13g2_\w+", r"RM_IHPSG13_\w+"],
        "libraries": [
            f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
            f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib",
        ],
        "lef": [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"],
        "netlist": "build/synth_ihp/beamformer.v",
    },
}

NON_INSTANCE_WORDS = {
    "module", "macromodule", "endmodule", "input", "output", "inout", "wire", "reg",
    "logic", "tri", "wand", "wor", "supply0", "supply1", "assign", "parameter",
    "localparam", "defparam", "specify", "endspecify", "always", "initial",
    "begin", "end", "function", "endfunction", "task", "endtask", "generate",
    "endgenerate", "genvar", "integer", "real", "time", "timeunit", "timeprecision",
}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", re.M)
LEF_PHYSICAL = re.compile(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+(?:CORE\s+(?:SPACER|WELLTAP)|ENDCAP)\b", re.M)

faults = []


def fault(message):
    faults.append(message)
    print(f"FAIL {message}")


def kit_of(name):
    for kit, setup in KITS.items():
        if any(re.fullmatch(pattern, name) for pattern in setup["patterns"]):
            return kit
    return None


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        fault(f"{path}: cannot read ({error.strerror})")
        return None


def liberty_cells(kit):
    cells = set()
    for pattern in KITS[kit]["libraries"]:
        paths = sorted(glob.glob(pattern))
        if not paths:
            fault(f"{kit}: no Liberty file matches {pattern}")
        for path in paths:
            text = read_text(path)
            if text is not None:
                found = LIBERTY_CELL.findall(text)
                if not found:
                    fault(f"{path}: no cell found")
                cells.update(found)
    return cells


def physical_cells(kit):
    """Fill and tap cells, which have a LEF view and no Liberty view."""
    cells = set()
    for pattern in KITS[kit]["lef"]:
        paths = sorted(glob.glob(pattern))
        if not paths:
            fault(f"{kit}: no LEF file matches {pattern}")
        for path in paths:
            text = read_text(path)
            if text is not None:
                cells.update(LEF_PHYSICAL.findall(text))
    return cells


def kit_references(text):
    code = COMMENT.sub(" ", text)
    names = set()
    for setup in KITS.values():
        for pattern in setup["patterns"]:
            names.update(re.findall(r"(?<![\w$])" + pattern, code))
    return names


def instances(text):
    """Cell types of every instance, with the modules that the file defines."""
    code = COMMENT.sub(" ", text)
    code = re.sub(r"^\s*`[^\n]*", " ", code, flags=re.M)
    tokens = TOKEN.findall(code)
    defined = set()
    counts = {}
    at_start = True
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            at_start = True
            index += 1
            continue
        if not at_start:
            index += 1
            continue
        at_start = False
        if token in ("module", "macromodule") and index + 1 < len(tokens):
            defined.add(tokens[index + 1].lstrip("\\"))
            continue
        if token == "endmodule":
            at_start = True
            index += 1
            continue
        if token in NON_INSTANCE_WORDS or not re.match(r"[A-Za-z_\\]", token):
            continue

        # CELL [#(...)] NAME [range] (
        cursor = index + 1
        if cursor < len(tokens) and tokens[cursor] == "#":
            depth = 0
            cursor += 1
            while cursor < len(tokens):
                if tokens[cursor] == "(":
                    depth += 1
                elif tokens[cursor] == ")":
                    depth -= 1
                    if depth == 0:
                        cursor += 1
                        break
                cursor += 1
        if cursor + 1 < len(tokens) and re.match(r"[A-Za-z_\\]", tokens[cursor]):
            following = tokens[cursor + 1]
            if following in ("(", "["):
                cell = token.lstrip("\\")
                counts[cell] = counts.get(cell, 0) + 1
        index = cursor
    return counts, defined


def check_rtl(common_files, wrapper_files, library):
    for path in common_files:
        text = read_text(path)
        if text is None:
            continue
        for name in sorted(kit_references(text)):
            fault(f"{path}: common RTL names {kit_of(name)} cell {name}")

    for kit, paths in wrapper_files.items():
        if not paths:
            fault(f"{kit}: no wrapper file found")
        for path in paths:
            text = read_text(path)
            if text is None:
                continue
            for name in sorted(kit_references(text)):
                owner = kit_of(name)
                if owner != kit:
                    fault(f"{path}: {kit} wrapper names {owner} cell {name}")
                elif name not in library[kit]:
                    fault(f"{path}: {name} is in no {kit} Liberty file")


def check_netlist(kit, path, library, physical):
    text = read_text(path)
    if text is None:
        return
    counts, defined = instances(text)
    if not counts:
        fault(f"{path}: no instance found")
        return

    cells = 0
    macros = 0
    fills = 0
    for cell, count in sorted(counts.items()):
        if cell in defined:
            continue
        owner = kit_of(cell)
        if owner is not None and owner != kit:
            fault(f"{path}: {owner} cell {cell} in the {kit} netlist ({count} instances)")
        elif cell in physical[kit] and cell not in library[kit]:
            fills += count
        elif cell not in library[kit]:
            fault(f"{path}: {cell} is in no {kit} Liberty file ({count} instances)")
        elif re.fullmatch(r"sky130_sram_\w+|RM_IHPSG13_\w+", cell):
            macros += count
        else:
            cells += count
    print(f"{kit} netlist {path}: {cells} cells, {macros} macros, {fills} fill and tap cells, "
          f"{len(counts)} cell types")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="RTL folder, with one wrapper folder per kit")
    parser.add_argument("--common", action="append", default=[], metavar="FILE",
                        help="more common RTL")
    parser.add_argument("--wrapper", action="append", default=[], metavar="KIT=FILE",
                        help="more wrapper RTL of a kit")
    parser.add_argument("--netlist", action="append", default=[], metavar="KIT=FILE",
                        help="netlist of a kit (default: both synthesized netlists)")
    args = parser.parse_args()

    library = {kit: liberty_cells(kit) for kit in KITS}
    physical = {kit: physical_cells(kit) for kit in KITS}

    # RTL
    if not os.path.isdir(args.rtl):
        fault(f"{args.rtl}: no RTL folder")
    sources = sorted(glob.glob(f"{args.rtl}/**/*.v", recursive=True)
                     + glob.glob(f"{args.rtl}/**/*.sv", recursive=True))
    wrapper_files = {kit: [] for kit in KITS}
    common_files = []
    for path in sources:
        folder = os.path.relpath(path, args.rtl).split(os.sep)[0]
        if folder in KITS:
            wrapper_files[folder].append(path)
        else:
            common_files.append(path)
    if not common_files:
        fault(f"{args.rtl}: no common RTL found")
    common_files += args.common
    for item in args.wrapper:
        kit, _, path = item.partition("=")
        if kit not in KITS:
            fault(f"--wrapper {item}: unknown kit")
            continue
        wrapper_files[kit].append(path)
    check_rtl(common_files, wrapper_files, library)
    print(f"RTL: {len(common_files)} common files, "
          + ", ".join(f"{len(paths)} {kit} wrapper files" for kit, paths in wrapper_files.items()))

    # Netlists
    netlists = [item.partition("=")[::2] for item in args.netlist]
    if not netlists:
        netlists = [(kit, setup["netlist"]) for kit, setup in KITS.items()]
    for kit, path in netlists:
        if kit not in KITS:
            fault(f"--netlist {kit}={path}: unknown kit")
            continue
        check_netlist(kit, path, library, physical)

    if faults:
        print(f"KITS FAIL: {len(faults)} faults")
        return 1
    print("KITS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
