#!/usr/bin/env python3
# Worst setup and hold paths of a sign-off run, as tables for a run record

import re
import sys
from pathlib import Path

SETS = [
    ("setup", "func", "SS"),
    ("setup", "bist", "SS"),
    ("hold", "func", "FF"),
    ("hold", "bist", "FF"),
    ("hold", "shift", "FF"),
    ("hold", "capture", "FF"),
]
COUNT = 5
NUMBER = re.compile(r"-?\d+(\.\d+)?")
PIN = re.compile(r"(\S+) \((\S+)\)")
CHECKS = {
    "library setup time": "setup",
    "library hold time": "hold",
    "library recovery time": "recovery",
    "library removal time": "removal",
    "clock gating setup time": "gating setup",
    "clock gating hold time": "gating hold",
    "time borrowed from endpoint": "borrow",
    "max_delay": "max_delay",
    "min_delay": "min_delay",
}


class Unparsed(Exception):
    pass


def split_line(line):
    tokens = line.split()
    values = []
    while tokens and NUMBER.fullmatch(tokens[0]):
        values.append(float(tokens.pop(0)))
    if tokens and tokens[0] in ("^", "v"):
        tokens.pop(0)
    return values, " ".join(tokens)


def is_clock_label(text):
    return (text.startswith("clock ") and text.endswith(" edge)")) or text == "clock source latency" \
        or text.startswith("clock network delay")


def parse_arrival(path, lines):
    start = path["start"]
    edge = None
    previous = 0.0
    data_start = None
    for line in lines:
        values, text = split_line(line)
        pin = PIN.fullmatch(text)
        if text == "data arrival time":
            if data_start is None:
                raise Unparsed("no data path before the arrival time")
            path["launch"] = None if edge is None else launch_end - edge
            path["data"] = values[-1] - data_start
            path["arrival"] = values[-1]
            return
        if len(values) < 2:
            raise Unparsed(f"line not understood: {line.strip()}")
        delay, time = values[-2], values[-1]

        # launch clock, up to the startpoint's clock pin or the input delay
        if data_start is None:
            if is_clock_label(text):
                if text.endswith(" edge)"):
                    edge = time
                previous = time
                continue
            if text == "input external delay":
                launch_end, data_start, previous = previous, time, time
                path["external"].append(f"in {delay:.4f}")
                continue
            if not pin:
                raise Unparsed(f"line not understood: {line.strip()}")
            if pin.group(1).startswith(start + "/"):
                launch_end, data_start, previous = time, time, time
                continue
            if pin.group(1) != start:
                previous = time
                continue
            launch_end, data_start = previous, previous

        # data path
        if pin:
            if len(values) == 5 and pin.group(2) not in ("in", "out"):
                path["cells"] += 1
        elif text != "time given to startpoint":
            raise Unparsed(f"line not understood: {line.strip()}")
    raise Unparsed("no data arrival time")


def parse_required(path, lines):
    edge = None
    tree_end = None
    for line in lines:
        values, text = split_line(line)
        if text == "data required time":
            if edge is not None:
                path["capture"] = (edge if tree_end is None else tree_end) - edge
            path["required"] = values[-1]
            return
        if len(values) < 2:
            raise Unparsed(f"line not understood: {line.strip()}")
        delay, time = values[-2], values[-1]
        if is_clock_label(text) or PIN.fullmatch(text):
            if text.endswith(" edge)"):
                edge = time
            tree_end = time
        elif text == "clock uncertainty":
            path["uncertainty"] = delay
        elif text == "clock reconvergence pessimism":
            path["crpr"] = delay
        elif text == "output external delay":
            path["external"].append(f"out {delay:.4f}")
        elif text in CHECKS:
            path["checks"].append(f"{CHECKS[text]} {delay:.4f}")
        else:
            raise Unparsed(f"line not understood: {line.strip()}")
    raise Unparsed("no data required time")


def parse_path(block, kind):
    path = {"external": [], "checks": [], "cells": 0, "launch": None, "capture": None,
            "uncertainty": None, "crpr": None}
    lines = block.splitlines()
    header = {}
    for index, line in enumerate(lines):
        if line.startswith("Fanout"):
            break
        key, colon, value = line.partition(":")
        if colon and key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            header[key] = value.strip()
        elif line.strip() and not line.strip().startswith("("):
            raise Unparsed(f"header line not understood: {line.strip()}")
    else:
        raise Unparsed("no path table")
    if line.split() != ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]:
        raise Unparsed(f"columns not understood: {line.strip()}")
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if not header.get(key):
            raise Unparsed(f"no {key} line")
    if header["Path Type"] != {"setup": "max", "hold": "min"}[kind]:
        raise Unparsed(f"path type {header['Path Type']} in a {kind} report")
    path["start"] = header["Startpoint"].split()[0]
    path["end"] = header["Endpoint"].split()[0]
    path["group"] = header["Path Group"]

    body = [line for line in lines[index + 2:] if line.strip()]
    ends = [i for i, line in enumerate(body) if line.split()[-3:] == ["data", "arrival", "time"]]
    slacks = [i for i, line in enumerate(body) if re.fullmatch(r"\s*-?\d+\.\d+\s+slack \((MET|VIOLATED)\)", line)]
    if not ends or not slacks:
        raise Unparsed("path block ends before its slack line")
    parse_arrival(path, body[:ends[0] + 1])
    parse_required(path, body[ends[0] + 1:])
    path["slack"] = float(body[slacks[0]].split()[0])

    # The slack must follow from the two times, or a line was misread.
    difference = path["required"] - path["arrival"]
    if kind == "hold":
        difference = -difference
    if abs(difference - path["slack"]) > 0.0002:
        raise Unparsed(f"slack {path['slack']} does not match required minus arrival ({difference:.4f})")
    return path


def read_report(file, kind):
    if not file.is_file():
        raise Unparsed("report missing")
    text = file.read_text()
    blocks = re.split(r"^(?=Startpoint:)", text, flags=re.M)
    if len(blocks) == 1:
        raise Unparsed("no paths" + (f": {text.strip().splitlines()[0]}" if text.strip() else ", empty file"))
    if blocks[0].strip():
        raise Unparsed(f"text before the first path: {blocks[0].strip().splitlines()[0]}")
    paths = []
    for block in blocks[1:]:
        try:
            paths.append(parse_path(block, kind))
        except Unparsed as error:
            raise Unparsed(f"path {len(paths) + 1} ({block.split()[1]}): {error}")
    return paths


def number(value):
    return "" if value is None else f"{value:.4f}"


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: worst_paths.py SIGNOFF_OUT_FOLDER")
    run = Path(sys.argv[1])
    if not (run / "timing").is_dir():
        sys.exit(f"worst_paths: FAIL no timing folder in {run}")

    found = []
    for kind, mode, corner in SETS:
        name = f"timing/{mode}/{corner}/{kind}.rpt"
        try:
            paths = read_report(run / name, kind)
        except Unparsed as error:
            sys.exit(f"worst_paths: FAIL {run / name}: {error}")
        found.append((kind, mode, corner, name, paths))

    out = ["Times are in ns. Launch and capture are the clock latencies at the register pins, or at the",
           "reference pin of a port delay, and the required side keeps the report's signs. The reports list",
           "no input pins, so each stage's delay includes the net in front of it, and the data column holds",
           "cells and nets together.", ""]
    for kind, mode, corner, name, paths in found:
        heading = f"{kind.capitalize()} at {corner}, {mode}"
        groups = {}
        for path in paths:
            groups[path["group"]] = groups.get(path["group"], 0) + 1
        listed = ", ".join(f"{group} ({count})" for group, count in groups.items())
        out += [heading, "~" * len(heading), "",
                f"From ``{name}``, {len(paths)} paths in the groups {listed}.", ""]

        rows = [["Startpoint", "Endpoint", "Group", "Slack", "Launch", "External", "Data", "Cells",
                 "Capture", "Uncert.", "CRPR", "Check"]]
        for path in sorted(paths, key=lambda path: path["slack"])[:COUNT]:
            rows.append([f"``{path['start']}``", f"``{path['end']}``", path["group"], f"{path['slack']:.4f}",
                         number(path["launch"]), ", ".join(path["external"]), f"{path['data']:.4f}",
                         str(path["cells"]), number(path["capture"]), number(path["uncertainty"]),
                         number(path["crpr"]), ", ".join(path["checks"])])
        out += table(rows) + [""]
        if len(paths) < COUNT:
            out += [f"The report holds only {len(paths)} paths.", ""]
    print("\n".join(out).rstrip())


if __name__ == "__main__":
    main()
