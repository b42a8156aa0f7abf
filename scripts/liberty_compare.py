#!/usr/bin/env python3
"""Port arcs of a Liberty view held against the static timer's figures on the same layout."""

import argparse
import re
import sys

# Timing types of the view, as the timer's figure classes
CLASSES = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "min_clock_tree_path": "insertion_min",
    "max_clock_tree_path": "insertion_max",
}
TABLES = {
    "rise_constraint": "rise",
    "fall_constraint": "fall",
    "cell_rise": "rise",
    "cell_fall": "fall",
}
ORDER = ("setup", "hold", "output_max", "output_min", "insertion_min", "insertion_max")
# The timer's derated clock to output, shown beside the view's but not held to it
DERATED = "derated_"


def groups(text, keyword):
    """Yield (argument, body) of each top-level group KEYWORD(argument) { ... } in TEXT."""
    for start in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        index = start.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        yield start.group(1), text[start.end():index - 1]


def first_value(body):
    values = re.search(r"values\s*\(\s*\"\s*([-\d.eE+]+)", body)
    return float(values.group(1))


def read_view(path):
    """Arcs of the view at the first point of every table: zero input slew and no load beyond the pin."""
    with open(path) as stream:
        text = stream.read()
    arcs = {}
    cell = next(groups(text, "cell"))[1]
    for pin, body in groups(cell, "pin"):
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", timing)
            if kind == "rising_edge":
                # Early times stand in the groups with an sdf_cond.
                figure = "output_min" if "sdf_cond" in timing else "output_max"
            elif kind in CLASSES:
                figure = CLASSES[kind]
            else:
                continue
            clock = related.group(1) if related else pin
            for table, edge in TABLES.items():
                for _, values in groups(timing, table):
                    arcs[(figure, pin, clock, edge)] = first_value(values)
    return arcs


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            figure, pin, clock, edge, value = line.split()
            figures[(figure, pin, clock, edge)] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="Liberty view of one corner")
    parser.add_argument("figures", help="the timer's figures of the same corner")
    parser.add_argument("--threshold", type=float, required=True, help="largest difference allowed, ns")
    parser.add_argument("--show", type=int, default=3, help="differences shown per class")
    parser.add_argument("--asynchronous", nargs="*", default=[], help="pins whose arcs are not compared")
    args = parser.parse_args()

    view = read_view(args.view)
    figures = read_figures(args.figures)
    timer = {key: value for key, value in figures.items() if not key[0].startswith(DERATED)}
    derated = {key[0][len(DERATED):]: {} for key in figures if key[0].startswith(DERATED)}
    for key, value in figures.items():
        if key[0].startswith(DERATED):
            derated[key[0][len(DERATED):]][key[1:]] = value
    name = args.view.rsplit("/", 1)[-1]
    faults = []

    left_out = sorted({key[1] for key in view if key[1] in args.asynchronous})
    view = {key: value for key, value in view.items() if key[1] not in args.asynchronous}

    for key in sorted(set(view) - set(timer)):
        faults.append("the view has %s %s from %s (%s), which the timer does not time" % (key[0], key[1], key[2], key[3]))
    for key in sorted(set(timer) - set(view)):
        faults.append("the timer times %s %s from %s (%s), which the view lacks" % (key[0], key[1], key[2], key[3]))

    print("liberty_compare: %s, view minus timer in ns, threshold %.3f" % (name, args.threshold))
    for figure in ORDER:
        keys = [key for key in view if key in timer and key[0] == figure]
        if not keys:
            continue
        keys.sort(key=lambda key: -abs(view[key] - timer[key]))
        worst = keys[0]
        print("liberty_compare: %-13s %3d arcs, largest %+.4f at %s %s from %s" % (
            figure, len(keys), view[worst] - timer[worst], worst[1], worst[3], worst[2]))
        for key in keys[:args.show]:
            print("  %-13s %-14s %-9s %-4s view %9.4f timer %9.4f difference %+.4f" % (
                figure, key[1], key[2], key[3], view[key], timer[key], view[key] - timer[key]))
        for key in keys:
            difference = view[key] - timer[key]
            if abs(difference) > args.threshold:
                faults.append("%s %s from %s (%s) differs by %+.4f ns" % (figure, key[1], key[2], key[3], difference))
        if figure in derated:
            gaps = [(derated[figure][key[1:]] - view[key], key) for key in keys if key[1:] in derated[figure]]
            gap, key = max(gaps, key=lambda item: abs(item[0]))
            print("liberty_compare: %-13s derated timer minus view, largest %+.4f at %s %s from %s" % (
                figure, gap, key[1], key[3], key[2]))

    if left_out:
        print("liberty_compare: not compared, asynchronous: %s" % " ".join(left_out))

    for fault in faults:
        print("liberty_compare: FAULT %s" % fault)
    if faults:
        print("liberty_compare: FAIL %s, %d faults" % (name, len(faults)))
        return 1
    print("liberty_compare: PASS %s, %d arcs within %.3f ns of the timer" % (name, len(set(view) & set(timer)), args.threshold))
    return 0


if __name__ == "__main__":
    sys.exit(main())
