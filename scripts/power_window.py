#!/usr/bin/env python3
"""Holds the in-use and idle power windows to the hop and root gate times of an RTL run.

Each end of a window keeps a margin from the nearest event, because sign-off's
own run of the bench draws other reset phases and moves the hops a little.
"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

EVENT = re.compile(r"^POWER WINDOW (?:root_enable ([01x])|hop (\d+) (input start|input end|output start|output end)) at ([\d.]+) ns$")


class WindowError(Exception):
    pass


def read_log(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise WindowError(f"{path} cannot be read ({error.strerror})")
    enables = []
    hops = {}
    for line in lines:
        if not line.startswith("POWER WINDOW"):
            continue
        match = EVENT.match(line)
        if not match:
            raise WindowError(f"{path}: line cannot be parsed: {line!r}")
        level, hop, event, time = match.groups()
        if level is not None:
            enables.append((float(time), level))
        else:
            hops.setdefault(int(hop), {})[event] = float(time)
    if "BENCH PASS" not in lines:
        raise WindowError(f"{path}: the run did not pass")
    if not enables or not hops:
        raise WindowError(f"{path} holds no root enable or no hop")
    incomplete = [hop for hop, events in hops.items() if len(events) != 4]
    if incomplete:
        raise WindowError(f"{path}: hop {incomplete[0]} lacks an input or output event")
    return enables, hops


def read_window(path):
    try:
        settings = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise WindowError(f"{path} cannot be read ({error})")
    power = settings.get("power", {})
    if not isinstance(power.get("from_ns"), (int, float)) or not isinstance(power.get("to_ns"), (int, float)):
        raise WindowError(f"{path} gives no numeric [power] from_ns and to_ns")
    return float(power["from_ns"]), float(power["to_ns"])


def level_at(enables, time):
    level = "x"
    for moment, value in enables:
        if moment > time:
            break
        level = value
    return level


def nearest(times, time):
    return min(abs(time - moment) for moment in times)


def check_idle(window, enables, hops, margin):
    start, end = window
    if level_at(enables, start) != "0":
        raise WindowError(f"root_enable is {level_at(enables, start)} at the start, {start:,.3f} ns")
    for moment, value in enables:
        if start < moment < end:
            raise WindowError(f"root_enable turns {value} at {moment:,.3f} ns inside the window")
    for hop in sorted(hops):
        following = hops.get(hop + 1)
        if following and hops[hop]["output end"] <= start and end <= following["input start"]:
            after = start - hops[hop]["output end"]
            before = following["input start"] - end
            if min(after, before) < margin:
                raise WindowError(f"the window keeps only {min(after, before):,.0f} ns from hop {hop}'s output "
                                  f"or hop {hop + 1}'s input, under {margin:,.0f} ns")
            return (f"between hop {hop}'s output end ({hops[hop]['output end']:,.3f} ns) and hop {hop + 1}'s "
                    f"input start ({following['input start']:,.3f} ns), root_enable low throughout")
    raise WindowError("the window is not between one hop's output end and the next hop's input start")


def check_inuse(window, enables, hops, period, margin):
    start, end = window
    if abs(end - start - period) > 0.5:
        raise WindowError(f"the window is {end - start:,.0f} ns long, the hop period is {period:,.0f} ns")
    inside = [hop for hop, events in hops.items() if start < events["input start"] < end]
    if len(inside) != 1:
        raise WindowError(f"{len(inside)} hop inputs start inside the window, not 1")
    hop = inside[0]
    if hops[hop]["output end"] >= end:
        raise WindowError(f"hop {hop}'s output ends after the window")
    for time in (start, end):
        if level_at(enables, time) != "0":
            raise WindowError(f"root_enable is {level_at(enables, time)} at {time:,.3f} ns, an end of the window")
    events = [moment for moment, _ in enables] + [time for events in hops.values() for time in events.values()]
    closest = min(nearest(events, start), nearest(events, end))
    if closest < margin:
        raise WindowError(f"an end of the window is {closest:,.0f} ns from an event, under {margin:,.0f} ns")
    return f"holds hop {hop} from input start to output end, root gate closed at both ends"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("log")
    parser.add_argument("--inuse", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--margin-ns", type=float, default=10000.0)
    options = parser.parse_args()

    failed = False
    try:
        enables, hops = read_log(options.log)
    except WindowError as error:
        print(f"POWER WINDOW FAIL {error}")
        return 1
    for kind, path in (("in-use", options.inuse), ("idle", options.idle)):
        try:
            window = read_window(path)
            if kind == "idle":
                verdict = check_idle(window, enables, hops, options.margin_ns)
            else:
                verdict = check_inuse(window, enables, hops, options.period_ns, options.margin_ns)
            print(f"POWER WINDOW PASS {kind} {window[0]:,.0f} to {window[1]:,.0f} ns: {verdict}")
        except WindowError as error:
            print(f"POWER WINDOW FAIL {kind} {path}: {error}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
