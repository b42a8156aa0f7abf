#!/usr/bin/env python3
"""Toggle coverage of the RTL from the SAIF files of the bench runs."""

import argparse
import collections
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
INTEGER = re.compile(r'^\s*integer\s+([\w\s,]+);', re.MULTILINE)

# Instances that are models or bench code, not RTL of the block
SKIPPED = {"u_macro", "u_cell", "u_index_check"}


def parse(path):
    """Toggle counts by (instance path, net) from one SAIF file."""
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    counts = {}
    scope = []
    kinds = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            if keyword == "INSTANCE":
                scope.append(tokens[position + 2].replace("\\", ""))
                kinds.append("instance")
                position += 3
                continue
            if keyword in ("NET", "PORT"):
                kinds.append("nets")
                position += 2
                continue
            if kinds and kinds[-1] == "nets":
                # (name (T0 a) (T1 b) (TX c) (TC d) ...)
                name = keyword.replace("\\", "")
                fields = {}
                position += 2
                while tokens[position] == "(":
                    fields[tokens[position + 1]] = int(tokens[position + 2])
                    position += 4
                counts[("/".join(scope), name)] = fields.get("TC", 0)
                position += 1
                continue
            kinds.append("other")
            position += 1
            continue
        if token == ")":
            if kinds:
                if kinds.pop() == "instance":
                    scope.pop()
            position += 1
            continue
        position += 1
    return counts


def loop_variables(paths):
    """Names of the RTL's integer variables, which are loop counters and not hardware."""
    names = set()
    for path in paths:
        with open(path) as handle:
            for declaration in INTEGER.findall(handle.read()):
                names.update(name.strip() for name in declaration.split(","))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif", nargs="+")
    parser.add_argument("--scope", default="beamformer_tb/dut")
    parser.add_argument("--uncovered", help="file for the bits that never rose and fell")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files, whose integer loop variables are left out")
    arguments = parser.parse_args()
    loops = loop_variables(arguments.rtl)

    # A bit counts once it has risen and fallen within one run (two or more
    # transitions between 0 and 1).
    best = {}
    for path in arguments.saif:
        for key, toggles in parse(path).items():
            instance, _ = key
            if not (instance == arguments.scope or instance.startswith(arguments.scope + "/")):
                continue
            if SKIPPED & set(instance.split("/")) or re.sub(r"\[\d+\]$", "", key[1]) in loops:
                continue
            best[key] = max(best.get(key, 0), toggles)
    if not best:
        sys.exit(f"toggle_coverage: no net under {arguments.scope}")

    units = collections.defaultdict(lambda: [0, 0])
    missed = []
    for (instance, name), toggles in sorted(best.items()):
        relative = instance[len(arguments.scope) + 1:]
        unit = relative.split("/")[0] if relative else "(top)"
        units[unit][0] += 1
        if toggles >= 2:
            units[unit][1] += 1
        else:
            missed.append(f"{relative or '(top)'}\t{name}\t{toggles}")

    total = sum(count for count, _ in units.values())
    covered = sum(hit for _, hit in units.values())
    print(f"{'instance':<24} {'bits':>7} {'toggled':>8} {'percent':>8}")
    for unit, (count, hit) in sorted(units.items()):
        print(f"{unit:<24} {count:>7} {hit:>8} {100.0 * hit / count:>7.2f}")
    print(f"TOGGLE COVERAGE {100.0 * covered / total:.2f} % ({covered} of {total} bits rose and fell, {len(arguments.saif)} runs)")
    if arguments.uncovered:
        with open(arguments.uncovered, "w") as handle:
            handle.write("".join(line + "\n" for line in missed))


if __name__ == "__main__":
    main()
