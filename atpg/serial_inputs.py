#!/usr/bin/env python3
"""Inputs of the serial grade: the undetected scan-path faults, and the tester's protocol checked against the engine's."""

import argparse
import collections
import json
import os
import re
import sys

DETECTED = ("DT", "SP-DT", "CK-DT")


def fail(message):
    sys.exit("serial_grade: " + message)


def base(status):
    return status.split(":")[0]


def read_faults(path):
    faults = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("fault "):
                continue
            words = line.split()
            fields = dict(word.split("=", 1) for word in words[4:])
            faults[int(words[1])] = {"site": words[2], "stuck": int(words[3]), "rep": int(fields["rep"]),
                                     "class": fields["class"], "unit": fields["unit"]}
    if not faults:
        fail("no faults in %s" % path)
    return faults


def read_status(path):
    status = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) < 3 or not words[0].isdigit():
                fail("%s:%d: not a status line: %s" % (path, number, line.strip()))
            status[int(words[0])] = base(words[1])
    if not status:
        fail("no status lines in %s" % path)
    return status


# Controls as the engine applies them: scan_en, test_mode, trst_n, tms, tdi
SHIFT_CONTROLS = "11100"
CAPTURE_CONTROLS = "01100"


# Targets: every scan-path representative that the pattern run left undetected

def command_targets(args):
    faults = read_faults(args.faults)
    status = read_status(args.status)
    by_class = collections.Counter()
    targets = []
    for fid in sorted(status):
        fault = faults.get(fid)
        if fault is None or fault["rep"] != fid:
            fail("status names fault %d, which is not a representative in %s" % (fid, args.faults))
        if fault["class"] != "scan_path" or status[fid] in DETECTED:
            continue
        targets.append(fid)
        by_class[status[fid]] += 1
    if not targets:
        fail("no undetected scan-path faults in %s" % args.status)
    with open(args.out, "w") as handle:
        handle.write("# undetected scan-path representatives of %s\n" % args.status)
        handle.write("".join("%d\n" % fid for fid in targets))
    print("serial targets: %d (%s)" % (len(targets), ", ".join("%s %d" % item for item in sorted(by_class.items()))))


# The tester's protocol, from the replay data and the test description,
# against what the engine applies

def svh_value(text, name):
    match = re.search(r"localparam\s+[^;]*?\b%s\b(?:\s*\[[^\]]*\])?\s*=\s*([^;]+);" % re.escape(name), text)
    if not match:
        fail("no %s in the replay setup" % name)
    return match.group(1).strip()


def bits_of(value):
    return re.findall(r"\d+'b([01]+)", value)


def command_protocol(args):
    text = open(os.path.join(args.data, "pattern_replay_setup.svh")).read()
    with open(args.test_description) as handle:
        description = json.load(handle)
    problems = []
    if bits_of(svh_value(text, "SHIFT_CONTROLS")) != [SHIFT_CONTROLS]:
        problems.append("shift controls %s" % svh_value(text, "SHIFT_CONTROLS"))
    if bits_of(svh_value(text, "CAPTURE_CONTROLS")) != [CAPTURE_CONTROLS]:
        problems.append("capture controls %s" % svh_value(text, "CAPTURE_CONTROLS"))
    if set("".join(bits_of(svh_value(text, "CAPTURE_SCAN_IN")))) != {"0"}:
        problems.append("capture scan_in is not all 0")
    setup_controls = bits_of(svh_value(text, "SETUP_CONTROLS"))
    setup_scan_in = bits_of(svh_value(text, "SETUP_SCAN_IN"))
    pulses = [int(word) for word in re.findall(r"\d+", svh_value(text, "SETUP_PULSE"))]
    if any(controls != SHIFT_CONTROLS for controls in setup_controls) or set("".join(setup_scan_in)) - {"0"}:
        problems.append("test_setup is not a run of shift cycles with scan_in at 0")
    if svh_value(text, "SHIFT_TABLE") != svh_value(text, "SETUP_TABLE"):
        problems.append("test_setup runs on another waveform table than the shift")

    lengths = [int(word) for word in re.findall(r"\d+", svh_value(text, "CHAIN_LENGTH"))]
    shift = int(svh_value(text, "SHIFT"))
    described = [chain["length"] for chain in description["chains"]]
    if described != lengths or shift != max(lengths):
        problems.append("chain lengths %s and shift %d against the test description's %s" % (lengths, shift,
                                                                                             described))
    for mode, scan_en in (("shift", 1), ("capture", 0)):
        wanted = {"test_mode": 1, "scan_en": scan_en, "rst_n": 1, "trst_n": 1}
        given = {key: description[mode].get(key) for key in wanted}
        if given != wanted:
            problems.append("%s mode in the test description is %s" % (mode, given))
    if problems:
        for problem in problems:
            print("serial protocol: " + problem)
        fail("the tester's protocol differs from the engine's")
    with open(args.out, "w") as handle:
        handle.write("%d\n" % sum(pulses))
    print("serial protocol: shift %d cycles, %d setup pulses, capture with tms and tdi of each pattern" % (shift,
                                                                                                         sum(pulses)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    targets = commands.add_parser("targets", help="undetected scan-path representatives")
    targets.add_argument("--faults", required=True)
    targets.add_argument("--status", required=True)
    targets.add_argument("--out", required=True)
    targets.set_defaults(run=command_targets)

    protocol = commands.add_parser("protocol", help="setup pulses, after checking the tester's protocol")
    protocol.add_argument("--data", required=True, help="replay data made from the STIL")
    protocol.add_argument("--test-description", required=True)
    protocol.add_argument("--out", required=True)
    protocol.set_defaults(run=command_protocol)

    args = parser.parse_args()
    sys.exit(args.run(args) or 0)


if __name__ == "__main__":
    main()
