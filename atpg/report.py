#!/usr/bin/env python3
"""Fault classes, coverage and test time of a pattern run, whole and by unit."""

import argparse
import collections
import hashlib
import json
import re
import sys

# Status of each class, and whether it leaves the test-coverage denominator
CLASSES = [
    # code, name, detected, undetectable
    ("DT", "detected by capture patterns", True, False),
    ("SP-DT", "scan path, detected by the chain-integrity shift", True, False),
    ("SP-CA", "scan path that leaves shifting alone, detected by capture patterns", True, False),
    ("CK-DT", "clock network, detected by the chain-integrity shift", True, False),
    ("SP-TS", "scan path, detected over the tester's shift of the scan patterns", True, False),
    ("MB", "macro pin, detected by memory BIST through the TAP (estimate)", True, False),
    ("PT", "possibly detected (seen only as unknown)", False, False),
    ("UM", "blocked by the macros (their read data or their input pins)", False, False),
    ("MP", "macro pins", False, False),
    ("UB", "needs a functional input", False, False),
    ("UO", "seen only at a functional output", False, False),
    ("UN", "needs a flop outside the chains", False, False),
    ("UX", "needs several unknown sources together", False, False),
    ("AB", "aborted by the pattern generator", False, False),
    ("ND", "not detected, no decision", False, False),
    ("SP-ND", "scan path, not detected by the chain-integrity shift", False, False),
    ("CK-ND", "clock network, not detected", False, False),
    ("UU", "unused", False, True),
    ("TI", "tied", False, True),
    ("BL", "blocked by ties", False, True),
    ("RE", "redundant (miter proved)", False, True),
]
CLASS_CODES = [code for code, _, _, _ in CLASSES]
DETECTED = {code for code, _, detected, _ in CLASSES if detected}
UNDETECTABLE = {code for code, _, _, undetectable in CLASSES if undetectable}

# What would raise each group of faults that stay undetected
REMEDIES = {
    "UM": "an observe flop on each macro input pin's own branch, or a wrapper that brings the read data "
          "from a chain; the macro inside is left to memory BIST",
    "MP": "the pins themselves are reached only through the macro, which memory BIST tests; an observe "
          "flop per input pin branch would take the input side",
    "UB": "a wrapper cell on each functional input, so that a chain drives it in test mode",
    "UO": "a wrapper cell on each functional output, so that a chain captures it in test mode",
    "UN": "the reset-synchronizer flops onto the chains, with their asynchronous input held in test mode",
    "UX": "test points that break the unknowns (an AND with test_mode on each macro read bit)",
    "PT": "X-blocking gates on the unknown sources that reach these sites",
    "AB": "a longer solver budget",
    "ND": "a longer solver budget",
    "SP-ND": "a known value on the data inputs of these cells in shift (a test-mode gate on the functional "
             "inputs that feed them)",
    "CK-ND": "a clock-gate test with the functional clock held by the tester",
}


def fail(message):
    sys.exit("report: " + message)


def read_faults(path):
    faults = {}
    pattern = re.compile(r"^fault (\d+) (\S+) ([01]) node=(\S+) rep=(\d+) class=(\S+) unit=(\S+)$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = pattern.match(line)
            if not match:
                fail("%s:%d: unparsed line: %s" % (path, number, line[:120]))
            fid = int(match.group(1))
            faults[fid] = {
                "site": match.group(2), "value": int(match.group(3)), "node": match.group(4),
                "rep": int(match.group(5)), "class": match.group(6), "unit": match.group(7),
            }
    if not faults:
        fail("no faults in %s" % path)
    for fid, fault in faults.items():
        if fault["rep"] not in faults or faults[fault["rep"]]["rep"] != fault["rep"]:
            fail("fault %d has representative %d, which is not a representative" % (fid, fault["rep"]))
    return faults


def read_status(path, faults):
    status = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split(" ", 3)
            if len(fields) < 3 or not fields[0].isdigit():
                fail("%s:%d: unparsed line: %s" % (path, number, line[:120]))
            fid = int(fields[0])
            if fid not in faults:
                fail("%s:%d: unknown fault %d" % (path, number, fid))
            status[fid] = (fields[1], fields[2], fields[3] if len(fields) > 3 else "")
    return status


def read_clock(path, faults):
    result = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split(" ", 2)
            if len(fields) < 2 or not fields[0].isdigit() or fields[1] not in ("CK-DT", "CK-ND"):
                fail("%s:%d: unparsed line: %s" % (path, number, line[:120]))
            fid = int(fields[0])
            if fid not in faults:
                fail("%s:%d: unknown fault %d" % (path, number, fid))
            result[fid] = (fields[1], "-", fields[2] if len(fields) > 2 else "")
    return result


def structural_code(structural):
    if structural == "unused":
        return "UU"
    if structural.startswith("tied:"):
        return "TI"
    if structural.startswith("blocked:"):
        return "BL"
    if structural == "macro_pin":
        return "MP"
    if structural.startswith("redundant:"):
        return "RE"
    return None


def classify(faults, status, clock):
    """One class code for every representative, from the structural class and the run."""
    codes = {}
    for fid, fault in faults.items():
        if fault["rep"] != fid:
            continue
        structural = fault["class"]
        code = structural_code(structural)
        if code is None and structural == "clock":
            if fid not in clock:
                fail("clock fault %d (%s) has no clock result" % (fid, fault["site"]))
            code = clock[fid][0]
        if code is None:
            if fid not in status:
                fail("fault %d (%s, class %s) has no status" % (fid, fault["site"], structural))
            code = status[fid][0]
            # A scan-path fault that leaves shifting alone is graded by capture
            # and keeps the capture class it gets there
            if structural == "scan_path" and code == "DT":
                code = "SP-CA"
        if code not in CLASS_CODES:
            fail("fault %d (%s) has an unknown class %s" % (fid, fault["site"], code))
        codes[fid] = code
    return codes


# Grades that move a representative from a not-detected class to a detected
# one: the class a grade gives, and the classes it may take faults from
MOVES = {
    "SP-TS": {"SP-ND", "PT", "UM", "UB", "UO", "UN", "UX", "AB", "ND", "RE"},
    "MB": {"MP"},
}

# The BIST grade of the cells that drive a macro pin alone takes UM faults only
DRIVER_MOVES = {"UM"}


def sha256_of(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_grade(path, code, faults, codes, inputs, allowed=None):
    """Representatives that a later simulation saw detected, and the class each came from. The grade's
    header names the checksum of every input it was made on, which must be that of the file given here."""
    moved = {}
    named = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# input "):
                fields = line.split()
                if len(fields) != 5 or fields[3] != "sha256":
                    fail("%s:%d: unparsed input line: %s" % (path, number, line[:120]))
                named[fields[2]] = fields[4]
                continue
            if not line or line.startswith("#"):
                continue
            fields = line.split(" ", 3)
            if len(fields) < 3 or not fields[0].isdigit():
                fail("%s:%d: unparsed line: %s" % (path, number, line[:120]))
            fid = int(fields[0])
            if fid not in codes:
                fail("%s:%d: fault %d is not a representative" % (path, number, fid))
            if fields[1] != code:
                fail("%s:%d: class %s where this grade gives %s" % (path, number, fields[1], code))
            if codes[fid] not in (allowed or MOVES[code]):
                fail("%s:%d: fault %d is %s, which a %s grade cannot move" % (path, number, fid, codes[fid], code))
            if code == "SP-TS" and faults[fid]["class"] != "scan_path":
                fail("%s:%d: fault %d is not on the scan path" % (path, number, fid))
            moved[fid] = codes[fid]
    for name, file_path in inputs.items():
        if name not in named:
            fail("%s names no checksum of its %s" % (path, name))
        if named[name] != sha256_of(file_path):
            fail("%s was made on another %s than %s" % (path, name, file_path))
    return moved


def tally(faults, codes, select=lambda fault: True, collapsed=True):
    counts = collections.Counter()
    for fid, fault in faults.items():
        if collapsed and fault["rep"] != fid:
            continue
        if not select(fault):
            continue
        counts[codes[fault["rep"]]] += 1
    return counts


def coverage(counts):
    total = sum(counts.values())
    detected = sum(counts[code] for code in DETECTED)
    undetectable = sum(counts[code] for code in UNDETECTABLE)
    testable = total - undetectable
    return {
        "faults": total,
        "detected": detected,
        "undetectable": undetectable,
        "fault_coverage": 100.0 * detected / total if total else 0.0,
        "test_coverage": 100.0 * detected / testable if testable else 0.0,
    }


def sources(faults, prefix):
    counts = collections.Counter()
    for fid, fault in faults.items():
        if fault["rep"] == fid and fault["class"].startswith(prefix):
            for source in fault["class"][len(prefix):].split(","):
                counts[source] += 1
    return counts


def read_patterns(path):
    kinds = collections.Counter()
    lengths = []
    masked = 0
    unload_bits = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chains":
                lengths = [int(value) for value in fields[2:]]
                if len(lengths) != int(fields[1]):
                    fail("%s:%d: chain count and lengths differ" % (path, number))
            elif fields[0] == "pattern":
                kinds[fields[2]] += 1
            elif fields[0] == "unload":
                masked += fields[2].count("X")
                unload_bits += len(fields[2])
            elif fields[0] not in ("load", "force"):
                fail("%s:%d: unparsed line: %s" % (path, number, line[:120]))
    if not lengths or not kinds:
        fail("no chains or no patterns in %s" % path)
    return kinds, lengths, masked, unload_bits


def tester_time(kinds, lengths, setup_cycles, period_ns):
    patterns = sum(kinds.values())
    shift = max(lengths)
    captures = patterns - kinds["integrity"]
    # Each load overlaps the unload of the pattern before, and one unload ends the set
    cycles = setup_cycles + (patterns + 1) * shift + captures
    return cycles, cycles * period_ns * 1e-9


def tester_steps(kinds, lengths, setup_cycles):
    """Cycles of the two scan steps: the integrity patterns with the test setup, then the capture patterns
    with the last unload."""
    shift = max(lengths)
    integrity = kinds["integrity"]
    captures = sum(kinds.values()) - integrity
    return {"chain integrity": {"patterns": integrity, "tester_cycles": setup_cycles + integrity * shift},
            "scan patterns": {"patterns": captures, "tester_cycles": (captures + 1) * shift + captures}}


def summarize(faults, codes, units, group_sites):
    """Classes, coverage, units and groups of one view of the test."""
    collapsed = tally(faults, codes)
    uncollapsed = tally(faults, codes, collapsed=False)
    by_unit = {}
    for unit in units:
        counts = tally(faults, codes, lambda fault, unit=unit: fault["unit"] == unit)
        counts_uncollapsed = tally(faults, codes, lambda fault, unit=unit: fault["unit"] == unit, collapsed=False)
        by_unit[unit] = {"classes": dict(counts), **coverage(counts),
                         "uncollapsed": coverage(counts_uncollapsed)}
    groups = {}
    for name, sites in group_sites.items():
        members = set(sites)
        counts = tally(faults, codes, lambda fault, members=members: fault["site"] in members, collapsed=False)
        if not counts:
            fail("group %s matches no fault" % name)
        groups[name] = {"classes": dict(counts), **coverage(counts)}
    return {
        "classes_collapsed": dict(collapsed),
        "classes_uncollapsed": dict(uncollapsed),
        "coverage_collapsed": coverage(collapsed),
        "coverage_uncollapsed": coverage(uncollapsed),
        "units": by_unit,
        "groups": groups,
    }


def view_lines(title, view, units):
    names = {code: name for code, name, _, _ in CLASSES}
    whole, whole_uncollapsed = view["coverage_collapsed"], view["coverage_uncollapsed"]
    collapsed, uncollapsed = view["classes_collapsed"], view["classes_uncollapsed"]
    lines = [title]
    lines.append("fault coverage %.2f%%, test coverage %.2f%% (collapsed)" %
                 (whole["fault_coverage"], whole["test_coverage"]))
    lines.append("fault coverage %.2f%%, test coverage %.2f%% (uncollapsed)" %
                 (whole_uncollapsed["fault_coverage"], whole_uncollapsed["test_coverage"]))
    lines.append("")
    lines.append("%-6s %9s %11s  %s" % ("class", "collapsed", "uncollapsed", "meaning"))
    for code in CLASS_CODES:
        if not collapsed.get(code, 0) and code in ("SP-TS", "MB", "UX", "ND"):
            continue
        lines.append("%-6s %9d %11d  %s%s" % (code, collapsed.get(code, 0), uncollapsed.get(code, 0), names[code],
                                             " (left out of test coverage)" if code in UNDETECTABLE else ""))
    lines.append("")
    lines.append("%-12s %8s %8s %8s %8s %10s %10s" % ("unit", "faults", "detected", "fault %", "test %",
                                                     "fault % u", "test % u"))
    for unit in units:
        entry = view["units"][unit]
        lines.append("%-12s %8d %8d %8.2f %8.2f %10.2f %10.2f" % (
            unit, entry["faults"], entry["detected"], entry["fault_coverage"], entry["test_coverage"],
            entry["uncollapsed"]["fault_coverage"], entry["uncollapsed"]["test_coverage"]))
    if view["groups"]:
        lines.append("")
        lines.append("%-28s %8s %8s %9s  %s" % ("group (uncollapsed)", "faults", "detected", "test %", "classes"))
        for name, entry in view["groups"].items():
            classes = ", ".join("%s %d" % (code, count) for code, count in sorted(entry["classes"].items()))
            lines.append("%-28s %8d %8d %9.2f  %s" % (name, entry["faults"], entry["detected"],
                                                    entry["test_coverage"], classes))
    lines.append("")
    lines.append("not detected, by cause (collapsed), and what would raise each group:")
    for code in CLASS_CODES:
        if code in DETECTED or code in UNDETECTABLE or not collapsed.get(code, 0):
            continue
        lines.append("  %-6s %7d  %s" % (code, collapsed[code], REMEDIES.get(code, "")))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True)
    parser.add_argument("--status", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--stil")
    parser.add_argument("--run-log")
    parser.add_argument("--groups", help="JSON of named fault-site groups (reset logic and the like)")
    parser.add_argument("--shift-grade", help="scan-path faults that the serial grade of the tester's shift detects")
    parser.add_argument("--bist-grade", help="macro-pin faults that the memory BIST grade detects")
    parser.add_argument("--netlist", help="netlist the serial grade must have been made on")
    parser.add_argument("--bist-driver-grade", help="faults of cells that drive a macro pin alone, detected by memory BIST")
    parser.add_argument("--bist-netlist", help="netlist, with its physical cells, that the BIST grade ran on")
    parser.add_argument("--setup-cycles", type=int, default=9, help="vectors of the STIL test_setup")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--json", required=True)
    parser.add_argument("--text", required=True)
    args = parser.parse_args()

    faults = read_faults(args.faults)
    status = read_status(args.status, faults)
    clock = read_clock(args.clock, faults)
    codes = classify(faults, status, clock)
    units = sorted({fault["unit"] for fault in faults.values()})
    group_sites = {}
    if args.groups:
        with open(args.groups) as handle:
            group_sites = json.load(handle)

    # The scan test: chain integrity and the capture patterns, with the
    # serial grade of the tester's shift. The production test adds memory BIST.
    moved = {}
    scan_codes = dict(codes)
    if args.bist_driver_grade and not args.bist_grade:
        fail("the drivers' BIST grade goes with the macro-pin grade")
    if (args.shift_grade and not args.netlist) or (args.bist_grade and not args.bist_netlist):
        fail("a grade needs the netlist it was made on")
    if args.shift_grade:
        moved["SP-TS"] = read_grade(args.shift_grade, "SP-TS", faults, codes,
                                    {"netlist": args.netlist, "patterns": args.patterns})
        for fid in moved["SP-TS"]:
            scan_codes[fid] = "SP-TS"
    production_codes = dict(scan_codes)
    if args.bist_grade:
        moved["MB"] = read_grade(args.bist_grade, "MB", faults, scan_codes, {"netlist": args.bist_netlist})
        if args.bist_driver_grade:
            drivers = read_grade(args.bist_driver_grade, "MB", faults, scan_codes, {"netlist": args.bist_netlist},
                                 DRIVER_MOVES)
            if set(drivers) & set(moved["MB"]):
                fail("%s credits faults that the macro-pin grade credits too" % args.bist_driver_grade)
            moved["MB"].update(drivers)
        for fid in moved["MB"]:
            production_codes[fid] = "MB"
    scan = summarize(faults, scan_codes, units, group_sites)
    production = summarize(faults, production_codes, units, group_sites)

    kinds, lengths, masked, unload_bits = read_patterns(args.patterns)
    cycles, seconds = tester_time(kinds, lengths, args.setup_cycles, args.period_ns)

    report = {
        "faults_uncollapsed": len(faults),
        "faults_collapsed": sum(1 for fid, fault in faults.items() if fault["rep"] == fid),
        **scan,
        "capture_classes_collapsed": dict(tally(faults, codes)),
        "production": production,
        "production_is_estimate": bool(args.bist_grade),
        "moved": {code: dict(collections.Counter(entries.values())) for code, entries in moved.items()},
        "tied_sources": dict(sources(faults, "tied:")),
        "blocked_sources": dict(sources(faults, "blocked:")),
        "patterns": dict(kinds),
        "pattern_count": sum(kinds.values()),
        "unload_bits": unload_bits,
        "masked_bits": masked,
        "tester_cycles": cycles,
        "tester_steps": tester_steps(kinds, lengths, args.setup_cycles),
        "tester_time_ms": seconds * 1e3,
        "shift_period_ns": args.period_ns,
    }
    if args.stil:
        with open(args.stil, "rb") as handle:
            report["stil_sha256"] = hashlib.sha256(handle.read()).hexdigest()
    if args.run_log:
        with open(args.run_log) as handle:
            times = [line.split()[-1] for line in handle if line.startswith("TOTAL_SECONDS")]
        if not times:
            fail("no TOTAL_SECONDS line in %s" % args.run_log)
        report["run_seconds"] = float(times[-1])

    with open(args.json, "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)

    lines = []
    lines.append("faults %d uncollapsed, %d collapsed" % (report["faults_uncollapsed"], report["faults_collapsed"]))
    whole = scan["coverage_collapsed"]
    lines.append("scan test: fault coverage %.2f%%, test coverage %.2f%% (collapsed)" %
                 (whole["fault_coverage"], whole["test_coverage"]))
    if args.bist_grade:
        whole = production["coverage_collapsed"]
        lines.append("production test, estimate: fault coverage %.2f%%, test coverage %.2f%% (collapsed)" %
                     (whole["fault_coverage"], whole["test_coverage"]))
    for code, entries in sorted(moved.items()):
        sources_moved = collections.Counter(entries.values())
        lines.append("moved to %s by its grade: %d (%s)" % (code, len(entries), ", ".join(
            "%s %d" % item for item in sorted(sources_moved.items()))))
    lines.append("")
    title = "Scan test: chain integrity and capture patterns"
    if args.shift_grade:
        title += ", with the serial grade of the tester's shift"
    lines += view_lines(title, scan, units)
    if args.bist_grade:
        lines.append("")
        lines += view_lines("Production test: the scan test and memory BIST (an estimate, on the macro models)",
                            production, units)
    lines.append("")
    for title, counts in (("tied", report["tied_sources"]), ("blocked", report["blocked_sources"])):
        lines.append("%s, by source (collapsed):" % title)
        for source, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            lines.append("  %-40s %d" % (source, count))
    lines.append("")
    lines.append("patterns %d (%s)" % (report["pattern_count"],
                                      ", ".join("%s %d" % item for item in sorted(kinds.items()))))
    lines.append("unload bits %d, masked %d" % (unload_bits, masked))
    lines.append("tester cycles %d, %.3f ms at %.0f MHz shift" % (cycles, seconds * 1e3, 1e3 / args.period_ns))
    if "run_seconds" in report:
        lines.append("pattern run %.0f s" % report["run_seconds"])
    if "stil_sha256" in report:
        lines.append("STIL sha256 %s" % report["stil_sha256"])
    with open(args.text, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4 + len(moved)]))


if __name__ == "__main__":
    main()
