#!/usr/bin/env python3
"""Run the fault simulator on the small circuits in atpg/tests/engine and compare with their answers."""

import argparse
import difflib
import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# Expected file, the run that makes it, and the file that run writes
CHECKS = [
    ("expected_capture_targets.txt", "targets", "capture.txt"),
    ("expected_serial_targets.txt", "targets", "serial.txt"),
    ("expected_grades.txt", "fsim", "grades.txt"),
    ("expected_unloads.txt", "fsim", "unloads.txt"),
    ("expected_integrity.txt", "integrity", "integrity.txt"),
    ("expected_serial.txt", "serial", "serial_grades.txt"),
    ("expected_serial_patterns.txt", "serial-patterns", "serial_patterns.txt"),
    ("expected_serial_curve.txt", "serial-patterns", "serial_curve.txt"),
]


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{' '.join(map(str, command))} exited {result.returncode}\n{result.stderr}")
    return result.stdout


def run_case(case, binary, threads, work):
    model = ["--model", str(case / "model.txt"), "--faults", str(case / "faults.txt")]
    wanted = {run_name for name, run_name, _ in CHECKS if (case / name).exists()}
    if not wanted:
        raise RuntimeError("no expected_*.txt file, so nothing would be checked")

    run([binary, "targets", *model, "--capture", work / "capture.txt", "--serial", work / "serial.txt"])
    if "fsim" in wanted:
        if not (case / "patterns.txt").exists():
            raise RuntimeError("expected grades but no patterns.txt")
        outputs = []
        for count in sorted({1, threads}):
            grades = work / f"grades_{count}.txt"
            unloads = work / f"unloads_{count}.txt"
            run([binary, "fsim", *model, "--targets", work / "capture.txt", "--patterns", case / "patterns.txt",
                 "--grades", grades, "--patterns-out", unloads, "--threads", str(count)])
            outputs.append((grades.read_text(), unloads.read_text()))
        if len(set(outputs)) != 1:
            raise RuntimeError("fsim output depends on the thread count")
        (work / "grades.txt").write_text(outputs[0][0])
        (work / "unloads.txt").write_text(outputs[0][1])
    if "integrity" in wanted:
        run([binary, "integrity", "--model", case / "model.txt", "--patterns", work / "integrity.txt"])
    if "serial" in wanted:
        run([binary, "serial", *model, "--targets", work / "serial.txt", "--grades", work / "serial_grades.txt",
             "--threads", str(threads)])

    if "serial-patterns" in wanted:
        # The pruned program must give what a full evaluation of every cycle gives, at any thread count
        targets = case / "serial_targets.txt" if (case / "serial_targets.txt").exists() else work / "serial.txt"
        extra = (case / "serial_patterns_args.txt").read_text().split() \
            if (case / "serial_patterns_args.txt").exists() else []
        outputs = []
        for count, plain in sorted({(1, False), (threads, False), (threads, True)}):
            grades = work / f"serial_patterns_{count}_{int(plain)}.txt"
            curve = work / f"serial_curve_{count}_{int(plain)}.txt"
            run([binary, "serial-patterns", *model, "--targets", targets, "--patterns", case / "patterns.txt",
                 "--grades", grades, "--curve", curve, "--threads", str(count), *extra,
                 *(["--plain"] if plain else [])])
            outputs.append((grades.read_text(), curve.read_text()))
        if len(set(outputs)) != 1:
            raise RuntimeError("serial-patterns output depends on the thread count or on the pruning")
        (work / "serial_patterns.txt").write_text(outputs[0][0])
        (work / "serial_curve.txt").write_text(outputs[0][1])

    problems = []
    for name, _, produced in CHECKS:
        expected_path = case / name
        if not expected_path.exists():
            continue
        expected = expected_path.read_text().splitlines()
        got = (work / produced).read_text().splitlines()
        if expected != got:
            diff = difflib.unified_diff(expected, got, name, produced, lineterm="")
            problems.append("\n".join(diff))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bin", default=str(ROOT / "build/atpg/bin/tre_atpg"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cases", nargs="*", help="case folders (default: every folder but bad_*)")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if every case given fails, to show the check can fail")
    args = parser.parse_args()

    if not pathlib.Path(args.bin).is_file():
        print(f"FAIL: no simulator at {args.bin}")
        return 1
    if args.cases:
        cases = [pathlib.Path(case).resolve() for case in args.cases]
    else:
        cases = sorted(path for path in (HERE / "engine").iterdir()
                       if path.is_dir() and not path.name.startswith("bad_"))
    if not cases:
        print("FAIL: no cases found")
        return 1

    failed = 0
    for case in cases:
        with tempfile.TemporaryDirectory() as temporary:
            try:
                problems = run_case(case, args.bin, args.threads, pathlib.Path(temporary))
            except RuntimeError as error:
                problems = [str(error)]
        if problems:
            failed += 1
            print(f"FAIL {case.name}")
            for problem in problems:
                print(problem)
        else:
            print(f"pass {case.name}")

    if args.expect_fail:
        if failed == len(cases):
            print(f"every one of {len(cases)} cases failed, as expected")
            return 0
        print(f"FAIL: {len(cases) - failed} cases passed that should fail")
        return 1
    print(f"{len(cases) - failed} of {len(cases)} cases pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
