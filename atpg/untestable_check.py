#!/usr/bin/env python3
"""No fault that a status file calls untestable may be detected by the pattern set in capture."""

import argparse
import pathlib
import subprocess
import sys

# Classes that claim no capture pattern can detect the fault
UNTESTABLE = ("RE", "UM", "UB", "UO", "UN", "UX")


def fail(message):
    print(f"untestable check: FAILED: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, type=pathlib.Path)
    parser.add_argument("--faults", required=True, type=pathlib.Path)
    parser.add_argument("--status", required=True, type=pathlib.Path)
    parser.add_argument("--patterns", required=True, type=pathlib.Path)
    parser.add_argument("--engine", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    claims = {}
    for number, line in enumerate(open(args.status), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4:
            fail(f"{args.status}:{number}: cannot read '{line.strip()}'")
        if words[1] in UNTESTABLE:
            claims[int(words[0])] = words[1]
    if not claims:
        fail(f"{args.status} holds no fault of the classes {', '.join(UNTESTABLE)}")

    args.out.mkdir(parents=True, exist_ok=True)
    targets = args.out / "targets.txt"
    grades = args.out / "grades.txt"
    targets.write_text("".join(f"{fid}\n" for fid in sorted(claims)))
    grades.unlink(missing_ok=True)
    command = [str(args.engine), "fsim", "--model", str(args.model), "--faults", str(args.faults),
               "--targets", str(targets), "--patterns", str(args.patterns), "--grades", str(grades),
               "--threads", str(args.threads)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (args.out / "fsim.log").write_text(result.stdout)
    if result.returncode != 0:
        fail(f"the fault simulator exited {result.returncode}: {result.stdout.strip()[-300:]}")

    graded = {}
    for line in open(grades):
        words = line.split()
        graded[int(words[0])] = (words[1], words[2])
    missing = sorted(set(claims) - set(graded))
    if missing:
        fail(f"{len(missing)} claimed faults have no grade, first {missing[:5]}")

    tally = {}
    for fid, status in claims.items():
        tally[status] = tally.get(status, 0) + 1
    contradicted = sorted(fid for fid in claims if graded[fid][0] == "DT")
    for fid in contradicted:
        print(f"CONTRADICTED fault {fid}: status {claims[fid]}, detected by pattern {graded[fid][1]}")
    summary = ", ".join(f"{status} {count}" for status, count in sorted(tally.items()))
    if contradicted:
        fail(f"{len(contradicted)} of {len(claims)} faults called untestable ({summary}) are detected")
    print(f"untestable check: none of {len(claims)} faults called untestable ({summary}) is detected "
          f"by {args.patterns}")


if __name__ == "__main__":
    main()
