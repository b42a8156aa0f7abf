#!/usr/bin/env python3
"""Verdict of the four-state run from its log."""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: four_state.py LOG")
    path = sys.argv[1]
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FOUR STATE FAIL {path}: {error.strerror}")
        return 1

    unknown = [line for line in lines if line.startswith("FOUR STATE UNKNOWN")]
    end = [line for line in lines if line.startswith("FOUR STATE END")]
    exits = [line for line in lines if re.match(r"SIM EXIT \d+$", line)]
    for line in unknown + end:
        print(line)

    faults = []
    if not end:
        faults.append("the run never reached its end")
    if "FOUR STATE PASS" not in lines:
        faults.append("the harness did not pass")
    if unknown:
        faults.append(f"{len(unknown)} unknown values reported")
    if exits != ["SIM EXIT 0"]:
        faults.append("simulator exit " + (exits[-1].split()[-1] if exits else "not recorded"))
    for fault in faults:
        print(f"FOUR STATE FAIL {fault}")
    if faults:
        return 1
    print("FOUR STATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
