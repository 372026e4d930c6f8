#!/usr/bin/env python3
"""Report of the serial grade of the scan-path faults: verdicts, summary, curve, and a spoiled copy for the check."""

import argparse
import collections
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from serial_inputs import DETECTED, fail, read_faults, read_status


def read_grades(path):
    grades = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 9 or words[1] not in ("DT", "PT", "ND"):
                fail("%s:%d: not a grade line: %s" % (path, number, line.strip()))

            def value(word):
                return None if word == "-" else int(word)

            grades[int(words[0])] = {"verdict": words[1], "pattern": value(words[2]), "chain": value(words[3]),
                                     "position": value(words[4]), "cycle": value(words[5]), "wrong": int(words[6]),
                                     "unknown": int(words[7]), "first_unknown": value(words[8])}
    return grades


def read_curve(path):
    curve = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            number, graded, new, detected = (int(word) for word in line.split())
            curve.append((number, graded, new, detected))
    if not curve:
        fail("%s: empty curve" % path)
    return curve


# Report: verdicts, classes, units, curve and plot

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkpoints(graded):
    points = []
    step = 1
    while step < graded:
        for factor in (1, 2, 5):
            if factor * step < graded:
                points.append(factor * step)
        step *= 10
    return points + [graded]


def plot(curve, stop_after, out, title):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    graded = [entry[1] for entry in curve]
    detected = [entry[3] for entry in curve]
    figure, axes = plt.subplots(figsize=(6.4, 3.6), dpi=100)
    axes.step(graded, detected, where="post", color="tab:blue")
    axes.set_xscale("log")
    axes.set_xlabel("patterns unloaded")
    axes.set_ylabel("scan-path faults detected")
    axes.set_title(title, fontsize=10)
    axes.grid(True, which="both", linewidth=0.3)
    last_gain = max((entry[1] for entry in curve if entry[2]), default=0)
    if stop_after and last_gain:
        axes.axvline(last_gain, color="tab:gray", linewidth=0.8, linestyle="--")
    figure.tight_layout()
    figure.savefig(out)


def command_report(args):
    faults = read_faults(args.faults)
    status = read_status(args.status)
    grades = read_grades(args.grades)
    curve = read_curve(args.curve)
    targets = [int(line) for line in open(args.targets) if line.strip() and not line.startswith("#")]
    if args.status_out and not (args.netlist and args.patterns):
        fail("--status-out needs --netlist and --patterns for its header")
    if sorted(grades) != sorted(targets):
        fail("%s does not grade exactly the targets of %s" % (args.grades, args.targets))
    members = collections.Counter(fault["rep"] for fault in faults.values())
    graded = curve[-1][1]
    last_pattern = curve[-1][0]
    if sum(1 for grade in grades.values() if grade["verdict"] == "DT") != curve[-1][3]:
        fail("the curve and the grades count different detections")

    rows = collections.OrderedDict()
    units = collections.defaultdict(collections.Counter)
    verdict_lines = []
    for fid in targets:
        grade = grades[fid]
        old = status[fid]
        row = rows.setdefault(old, collections.Counter())
        row["targets"] += 1
        row["uncollapsed"] += members[fid]
        row[grade["verdict"]] += 1
        row[grade["verdict"] + "_uncollapsed"] += members[fid]
        unit = faults[fid]["unit"]
        units[unit]["targets"] += 1
        units[unit][grade["verdict"]] += 1
        where = "-"
        if grade["verdict"] == "DT":
            where = "%d %d %d %d" % (grade["pattern"], grade["chain"], grade["position"], grade["cycle"])
        verdict_lines.append("%d %s %d %s %s %s %s" % (fid, faults[fid]["site"], faults[fid]["stuck"], unit, old,
                                                         "SG-" + grade["verdict"], where))
    with open(args.verdicts, "w") as handle:
        handle.write("# fid site stuck unit claim verdict pattern chain position cycle\n")
        handle.write("\n".join(verdict_lines) + "\n")

    # New detections in the status file's form, for the release's fault report
    if args.status_out:
        lines = ["# netlist sha256 %s patterns sha256 %s" % (sha256(args.netlist), sha256(args.patterns)),
                 "# fid status pattern detail: scan path detected by the tester-order shift of patterns 0 to %d"
                 % last_pattern]
        for fid in targets:
            grade = grades[fid]
            if grade["verdict"] != "DT":
                continue
            detail = "chain=%d,position=%d,cycle=%d,claim=%s" % (grade["chain"], grade["position"], grade["cycle"],
                                                                 status[fid])
            lines.append("%d SP-TS %d %s" % (fid, grade["pattern"], detail))
        with open(args.status_out, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # Coverage: the faults proved untestable in capture stay out of it
    counts = collections.Counter(status.values())
    total = len(status)
    detected_before = sum(counts[name] for name in DETECTED)
    undetectable = sum(counts[name] for name in ("unused", "tied", "blocked", "RE"))
    gained = sum(row["DT"] for name, row in rows.items() if name != "RE")
    lines = ["Serial grade of %d scan-path faults over patterns 0 to %d (%d unloaded), stop rule: no new detection "
             "in the last %d patterns" % (len(targets), last_pattern, graded, args.stop_after), ""]
    lines.append("%-8s %8s %8s %8s %8s %12s %12s" % ("claim", "targets", "SG-DT", "SG-PT", "SG-ND", "uncollapsed",
                                                     "SG-DT uncoll"))
    for name, row in sorted(rows.items(), key=lambda item: -item[1]["targets"]):
        lines.append("%-8s %8d %8d %8d %8d %12d %12d" % (name, row["targets"], row["DT"], row["PT"], row["ND"],
                                                         row["uncollapsed"], row["DT_uncollapsed"]))
    every = collections.Counter()
    for row in rows.values():
        every.update(row)
    lines.append("%-8s %8d %8d %8d %8d %12d %12d" % ("all", every["targets"], every["DT"], every["PT"], every["ND"],
                                                     every["uncollapsed"], every["DT_uncollapsed"]))
    if "RE" in rows:
        lines.append("")
        lines.append("%d of the %d faults that the generator proved untestable in capture (RE) are detected in shift; "
                     "they stay out of the coverage below" % (rows["RE"]["DT"], rows["RE"]["targets"]))
    lines.append("")
    lines.append("collapsed test coverage %.2f%% before, %.2f%% with the serial grade (%d more detected of %d)"
                 % (100.0 * detected_before / (total - undetectable),
                    100.0 * (detected_before + gained) / (total - undetectable), gained, total - undetectable))
    lines.append("collapsed fault coverage %.2f%% before, %.2f%% with the serial grade"
                 % (100.0 * detected_before / total, 100.0 * (detected_before + gained) / total))
    lines.append("")
    lines.append("%-12s %8s %8s %8s %8s" % ("unit", "targets", "SG-DT", "SG-PT", "SG-ND"))
    for unit, row in sorted(units.items(), key=lambda item: -item[1]["targets"]):
        lines.append("%-12s %8d %8d %8d %8d" % (unit, row["targets"], row["DT"], row["PT"], row["ND"]))
    lines.append("")
    lines.append("%10s %10s %10s" % ("unloaded", "detected", "new"))
    by_graded = {entry[1]: entry for entry in curve}
    previous = 0
    for point in checkpoints(graded):
        detected = by_graded[point][3]
        lines.append("%10d %10d %10d" % (point, detected, detected - previous))
        previous = detected
    last_gain = max((entry[1] for entry in curve if entry[2]), default=0)
    lines.append("")
    lines.append("last new detection at pattern %d (unload %d of %d)" % (last_gain - 1, last_gain, graded))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.plot:
        plot(curve, args.stop_after, args.plot, "serial grade, %d scan-path faults" % len(targets))


# A wrong copy of the grades for the cross-check to refuse

def command_spoil(args):
    sample = [line.split() for line in open(args.sample) if line.strip() and not line.startswith("#")]
    detected = [words for words in sample if words[4] == "SG-DT"]
    undetected = [words for words in sample if words[4] in ("SG-ND", "SG-PT")]
    if not detected or not undetected:
        fail("the sample needs a detected and an undetected fault to spoil")
    first, second = detected[0], undetected[0]
    changed = {int(first[1]): None, int(second[1]): int(first[5])}
    with open(args.grades) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].isdigit() and int(words[0]) in changed:
                pattern = changed[int(words[0])]
                if pattern is None:
                    line = "%s ND - - - - 0 %s %s\n" % (words[0], words[7], words[8])
                else:
                    line = "%s DT %d 0 0 0 1 %s %s\n" % (words[0], pattern, words[7], words[8])
            target.write(line)
    with open(args.fids, "w") as handle:
        handle.write("%s\n%s\n" % (first[1], second[1]))
    print("spoiled: fault %s SG-DT at pattern %s -> SG-ND, fault %s %s -> SG-DT at pattern %s"
          % (first[1], first[5], second[1], second[4], first[5]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    report = commands.add_parser("report", help="verdicts, summary by class and unit, curve and plot")
    report.add_argument("--faults", required=True)
    report.add_argument("--status", required=True)
    report.add_argument("--targets", required=True)
    report.add_argument("--grades", required=True)
    report.add_argument("--curve", required=True)
    report.add_argument("--stop-after", type=int, required=True)
    report.add_argument("--verdicts", required=True)
    report.add_argument("--out", required=True)
    report.add_argument("--plot")
    report.add_argument("--status-out", help="new detections as status lines (SP-TS)")
    report.add_argument("--netlist", help="netlist named in the status lines' header")
    report.add_argument("--patterns", help="pattern set named in the status lines' header")
    report.set_defaults(run=command_report)

    spoil = commands.add_parser("spoil", help="grades copy with one detected and one undetected claim swapped")
    spoil.add_argument("--sample", required=True)
    spoil.add_argument("--grades", required=True)
    spoil.add_argument("--out", required=True)
    spoil.add_argument("--fids", required=True)
    spoil.set_defaults(run=command_spoil)

    args = parser.parse_args()
    sys.exit(args.run(args) or 0)


if __name__ == "__main__":
    main()
