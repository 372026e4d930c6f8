#!/usr/bin/env python3
"""A small pattern set for bench work: loads made here, expected unloads taken from a serial netlist run."""

import argparse
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
import stil  # noqa: E402


def polarity(description_path):
    with open(description_path) as handle:
        chains = json.load(handle)["chains"]
    return chains


def command_start(args):
    chains = polarity(args.description)
    lengths = [chain["length"] for chain in chains]
    shift = max(lengths)
    generator = random.Random(args.seed)
    pattern_set = stil.PatternSet(lengths)

    # Integrity: scan_in stream 0011 repeated, then its complement
    for number, stream in enumerate(("0011", "1100")):
        pattern = stil.Pattern(number, "integrity")
        for chain in chains:
            applied = [stream[cycle % 4] for cycle in range(shift)]
            held = []
            for position, cell in enumerate(chain["cells"]):
                held.append(str(int(applied[shift - 1 - position]) ^ int(cell["load_inverted"])))
            pattern.loads[chain["index"]] = "".join(held)
            pattern.unloads[chain["index"]] = "X" * chain["length"]
        pattern_set.patterns.append(pattern)

    for number in range(2, 2 + args.random):
        pattern = stil.Pattern(number, "random")
        pattern.forces = {"tms": str(generator.randint(0, 1)), "tdi": str(generator.randint(0, 1))}
        for chain in chains:
            pattern.loads[chain["index"]] = "".join(str(generator.randint(0, 1)) for _ in range(chain["length"]))
            pattern.unloads[chain["index"]] = "X" * chain["length"]
        pattern_set.patterns.append(pattern)
    write(pattern_set, args.output, "loads only, seed %d" % args.seed)


def command_finish(args):
    chains = polarity(args.description)
    pattern_set = stil.read_patterns(args.patterns)
    seen = {}
    with open(args.record) as handle:
        for line in handle:
            number, cycle, bits = line.split()
            seen.setdefault(int(number), {})[int(cycle)] = bits
    for pattern in pattern_set.patterns:
        if pattern.number not in seen:
            sys.exit("dev_patterns: the record has no unload of pattern %d" % pattern.number)
        cycles = seen[pattern.number]
        for chain in chains:
            index = chain["index"]
            held = []
            for position, cell in enumerate(chain["cells"]):
                pin = cycles[chain["length"] - 1 - position][15 - index]
                held.append("X" if pin in "xz" else str(int(pin) ^ int(cell["unload_inverted"])))
            pattern.unloads[index] = "".join(held)
    write(pattern_set, args.output, "unloads from the serial record %s" % args.record)


def write(pattern_set, path, note):
    stil.write_patterns(pattern_set, path, "bench patterns: " + note)
    print("%d patterns written to %s" % (len(pattern_set.patterns), path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    start = commands.add_parser("start", help="integrity and random loads, unloads all X")
    start.add_argument("description")
    start.add_argument("output")
    start.add_argument("--random", type=int, default=6)
    start.add_argument("--seed", type=int, default=1)
    start.set_defaults(run=command_start)

    finish = commands.add_parser("finish", help="fill the unloads from a serial record")
    finish.add_argument("description")
    finish.add_argument("patterns")
    finish.add_argument("record")
    finish.add_argument("output")
    finish.set_defaults(run=command_finish)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
