#!/usr/bin/env python3
"""Copy a layout netlist for the equivalence checker, without the given output ports.

usage: equiv_netlist.py NETLIST OUTPUT PORT..
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    netlist_path, out_path = sys.argv[1:3]
    ports = sys.argv[3:]
    text = open(netlist_path).read()

    # port list of the top
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"not ports of the netlist: {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The removed outputs stay as nets, so the chains that end on them are untouched.
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?{re.escape(port)}\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {port}")

    # Fill and tap cells have no pins and no view in the timing library.
    text, dropped = re.subn(r"^\s*sky130_fd_sc_hd__(?:fill|tapvpwrvgnd)_\d+\s+\S+\s*\(\s*\);\n",
                            "", text, flags=re.M)
    left = re.findall(r"sky130_fd_sc_hd__(?:fill|tapvpwrvgnd)_\d+", text)
    if left:
        sys.exit(f"{len(left)} fill or tap cells with connections")

    open(out_path, "w").write(text)
    print(f"{out_path}: ports {' '.join(ports)} taken off, {dropped} fill and tap cells left out")


if __name__ == "__main__":
    main()
