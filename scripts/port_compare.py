#!/usr/bin/env python3
"""Port compare: two netlists' tx streams against each other and against the case."""

import argparse
import os
import re
import sys

STREAM_LINE = re.compile(r"^TX (\d+) ([0-9a-fA-FxXzZ]{8})\s*$")
SHOWN = 10


def read_stream(path):
    """The printed tx words, and whether the run ended with the simulator's exit 0."""
    words = []
    ended = False
    exit_status = None
    with open(path) as handle:
        for line in handle:
            match = STREAM_LINE.match(line)
            if match:
                if int(match.group(1)) != len(words):
                    sys.exit(f"PORT FAIL {path}: word {match.group(1)} out of order")
                words.append(match.group(2).lower())
            elif line.startswith("PORT END"):
                ended = True
            elif re.match(r"SIM EXIT \d+$", line):
                exit_status = int(line.split()[-1])
    return words, ended and exit_status == 0


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(f"{int(text, 16):08x}")
    return words


def packet_ends(words, hops):
    """Word count up to the end of the hops-th output packet, and each word's place."""
    places = []
    position = 0
    outputs = 0
    while position < len(words) and outputs < hops:
        header = int(words[position], 16)
        kind = header >> 28
        length = header & 0xFF
        for offset in range(length + 1):
            places.append((outputs if kind == 8 else None, offset))
        position += length + 1
        if kind == 8:
            outputs += 1
    return min(position, len(words)), outputs, places


def compare(name_a, words_a, name_b, words_b, places, limit):
    faults = 0
    for index in range(limit):
        a = words_a[index] if index < len(words_a) else "missing"
        b = words_b[index] if index < len(words_b) else "missing"
        if a != b:
            if faults < SHOWN:
                packet, offset = places[index] if index < len(places) else (None, None)
                where = f"packet {packet} word {offset}" if packet is not None else "response"
                print(f"  word {index} ({where}): {name_a} {a}, {name_b} {b}")
            faults += 1
    if faults > SHOWN:
        print(f"  and {faults - SHOWN} more")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="stream of the IHP reference netlist")
    parser.add_argument("port", help="stream of the sky130 netlist")
    parser.add_argument("--case", default="tests/cases/workload", help="case folder with tx.hex")
    parser.add_argument("--hops", type=int, default=16)
    parser.add_argument("--reference-name", default="reference",
                        help="name of the reference netlist in the messages")
    args = parser.parse_args()

    for path in (args.reference, args.port, os.path.join(args.case, "tx.hex")):
        if not os.path.isfile(path):
            print(f"PORT FAIL {path} is missing")
            return 1

    expected_all = read_hex(os.path.join(args.case, "tx.hex"))
    words, outputs, places = packet_ends(expected_all, args.hops)
    if outputs < args.hops:
        print(f"PORT FAIL {args.case}/tx.hex holds {outputs} output packets, not {args.hops}")
        return 1
    expected = expected_all[:words]
    name = args.reference_name
    reference, reference_finished = read_stream(args.reference)
    port, port_finished = read_stream(args.port)
    print(f"{args.hops} output packets, {words} words: "
          f"{name} {len(reference)} words, port {len(port)} words")

    status = 0
    for run, finished in ((name, reference_finished), ("port", port_finished)):
        if not finished:
            print(f"PORT FAIL {run} run did not end cleanly (no PORT END or simulator exit 0)")
            status = 1
    for run, stream in ((name, reference), ("port", port)):
        if len(stream) != words:
            print(f"PORT FAIL {run} stream has {len(stream)} words, not {words}")
            status = 1
        unknown = sum(1 for word in stream if re.search(r"[xz]", word))
        if unknown:
            print(f"PORT FAIL {run} stream has {unknown} words with unknown bits")
            status = 1

    differences = compare(name, reference, "port", port, places, words)
    if differences:
        print(f"PORT FAIL {name} and port differ in {differences} of {words} words")
        status = 1
    for run, stream in ((name, reference), ("port", port)):
        differences = compare(run, stream, "expected", expected, places, words)
        if differences:
            print(f"PORT FAIL {run} differs from the case in {differences} of {words} words")
            status = 1

    if status == 0:
        print(f"PORT PASS: the {name} and port streams are bit-identical to each other and to the case")
    return status


if __name__ == "__main__":
    sys.exit(main())
