#!/usr/bin/env python3
"""Fail on negative slack in a flow stage's log unless signoff/pending lists it.

usage: check_pending.py STAGE_LOG PENDING
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    log_path, pending_path = sys.argv[1:]

    try:
        log = open(log_path).read()
    except OSError as error:
        sys.exit(f"check_pending: cannot read the stage log: {error}")
    try:
        pending = open(pending_path).read()
    except FileNotFoundError:
        pending = ""

    # report_worst_slack lines, last one of each kind
    slacks = {}
    for kind, value in re.findall(r"^worst slack (max|min) (\S+)\s*$", log, re.M):
        slacks[kind] = float(value)
    for kind in ("max", "min"):
        if kind not in slacks:
            sys.exit(f"check_pending: {log_path} has no 'worst slack {kind}' line")

    rows = [line.split()[0] for line in pending.splitlines() if line.strip() and not line.startswith("#")]
    listed = {
        "max": [row for row in rows if re.match(r"beamformer:slack(:setup|$)", row)],
        "min": [row for row in rows if re.match(r"beamformer:slack(:hold|$)", row)],
    }

    failed = False
    for kind, name in (("max", "setup"), ("min", "hold")):
        value = slacks[kind]
        if value < 0 and not listed[kind]:
            print(f"check_pending: {name} slack {value:+.3f} ns in {log_path}, and signoff/pending lists no {name} slack")
            failed = True
        else:
            note = f" (listed: {', '.join(listed[kind])})" if value < 0 else ""
            print(f"check_pending: {name} slack {value:+.3f} ns{note}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
