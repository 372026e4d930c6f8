#!/usr/bin/env python3
"""Stuck-at patterns for the scan chains of the routed netlist, graded by our own fault simulator."""

import argparse
import json
import pathlib
import random
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


class Run:
    def __init__(self, args):
        self.args = args
        self.out = pathlib.Path(args.out)
        self.work = self.out / "work"
        self.work.mkdir(parents=True, exist_ok=True)
        self.log_file = open(self.out / "run.log", "w")
        self.started = time.monotonic()
        self.model = ["--model", str(args.model_dir / "model.txt"), "--faults", str(args.model_dir / "faults.txt")]
        self.threads = ["--threads", str(args.threads)]

    def log(self, text):
        line = f"[{time.monotonic() - self.started:8.1f} s] {text}"
        print(line, flush=True)
        self.log_file.write(line + "\n")
        self.log_file.flush()

    def tool(self, *words, program=None):
        command = [str(program or self.args.bin_dir / "tre_atpg"), *map(str, words)]
        began = time.monotonic()
        # Lines go to the log as they come, so a long top-off shows its rounds
        lines = []
        with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as process:
            for line in process.stdout:
                lines.append(line)
                self.log_file.write(f"    {line}")
                self.log_file.flush()
        if process.returncode != 0:
            self.log(f"FAILED ({process.returncode}): {' '.join(command)}")
            sys.stderr.write("".join(lines[-20:]))
            raise SystemExit(1)
        return "".join(lines), time.monotonic() - began

    def path(self, name):
        return self.work / name


def read_ids(path):
    return [int(line) for line in open(path) if line.strip() and not line.startswith("#")]


def write_ids(path, ids):
    with open(path, "w") as out:
        out.writelines(f"{fid}\n" for fid in ids)


def read_grades(path):
    grades = {}
    for line in open(path):
        words = line.split()
        grades[int(words[0])] = (words[1], None if words[2] == "-" else int(words[2]), " ".join(words[3:]))
    return grades


def read_faults(path):
    faults = {}
    for line in open(path):
        if not line.startswith("fault "):
            continue
        words = line.split()
        fid = int(words[1])
        rep = int(words[5][4:])
        if rep == fid:
            faults[fid] = words[6][6:]
    return faults


def read_patterns(path):
    """Header and the pattern records as lists of lines, in file order."""
    header, patterns = None, []
    for line in open(path):
        if line.startswith("chains "):
            header = line
        elif line.startswith("pattern "):
            patterns.append([line])
        elif line.strip() and not line.startswith("#"):
            patterns[-1].append(line)
    return header, patterns


def pattern_number(record):
    return int(record[0].split()[1])


def write_patterns(path, header, patterns):
    with open(path, "w") as out:
        out.write(header)
        for record in patterns:
            out.writelines(record)


def renumber(record, number):
    words = record[0].split()
    return [f"pattern {number} {words[2]}\n"] + record[1:]


def check_integrity(run, integrity_path, description_path):
    """The integrity loads must equal the scan_in stream shifted in, with each cell's load polarity."""
    description = json.load(open(description_path))
    header, patterns = read_patterns(integrity_path)
    lengths = [int(word) for word in header.split()[2:]]
    chains = sorted(description["chains"], key=lambda chain: chain["index"])
    if [chain["length"] for chain in chains] != lengths:
        run.log("FAILED: chain lengths differ between the model and the test description")
        raise SystemExit(1)

    instances = {}
    for line in open(run.args.model_dir / "model.txt"):
        if line.startswith("flop "):
            words = line.split()
            chain, position = int(words[5][6:]), int(words[6][9:])
            if chain >= 0:
                instances[(chain, position)] = words[2]

    shift_cycles = max(lengths)
    stream = [0, 0, 1, 1]
    problems = 0
    for record in patterns:
        number = pattern_number(record)
        loads = {int(line.split()[1]): line.split()[2] for line in record if line.startswith("load ")}
        for chain in chains:
            index = chain["index"]
            for position, cell in enumerate(chain["cells"]):
                if instances.get((index, position)) != cell["name"]:
                    problems += 1
                    continue
                applied = stream[(shift_cycles - 1 - position) % 4] ^ number
                held = applied ^ int(cell["load_inverted"])
                if loads[index][position] != str(held):
                    problems += 1
    if problems:
        run.log(f"FAILED: {problems} integrity bits or cell names disagree with the test description")
        raise SystemExit(1)
    return sum(lengths)


def read_results(path):
    results = {}
    for line in open(path):
        words = line.split()
        if words:
            results[int(words[0])] = (words[1], words[2], ",".join(words[3:]) or "-")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model-dir", type=pathlib.Path, default=ROOT / "build/atpg/model")
    parser.add_argument("--faults", type=pathlib.Path,
                        help="fault list to grade (default: the model's); the local redundancy step writes one")
    parser.add_argument("--bin-dir", type=pathlib.Path, default=ROOT / "build/atpg/bin")
    parser.add_argument("--test-description", type=pathlib.Path,
                        default=ROOT / "build/v2/test/tre_slice_test.json")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/atpg/run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--min-gain", type=float, default=0.0002,
                        help="random patterns stop when a block of 64 detects less than this share of the targets, "
                             "averaged over --window blocks")
    parser.add_argument("--window", type=int, default=8)
    parser.add_argument("--max-blocks", type=int, default=1000)
    parser.add_argument("--round", type=int, default=512, help="targets given to the generator per round")
    parser.add_argument("--budget", type=int, default=0,
                        help="most targets given to the generator in all (0: every target left)")
    parser.add_argument("--sat-options", default="", help="extra options for the generator, space separated")
    parser.add_argument("--no-sat", action="store_true", help="stop after the random patterns")
    args = parser.parse_args()
    faults_path = args.faults or args.model_dir / "faults.txt"
    run = Run(args)
    run.model = ["--model", str(args.model_dir / "model.txt"), "--faults", str(faults_path)]
    run.log(f"pattern run: model {args.model_dir}, faults {faults_path}, seed {args.seed}, threads {args.threads}")
    phases = {}

    # Targets
    began = time.monotonic()
    output, seconds = run.tool("targets", *run.model, "--capture", run.path("capture.txt"),
                               "--serial", run.path("serial.txt"))
    capture = read_ids(run.path("capture.txt"))
    serial = read_ids(run.path("serial.txt"))
    faults = read_faults(faults_path)
    redundant = sorted(fid for fid, fault_class in faults.items() if fault_class.startswith("redundant:"))
    write_ids(run.path("redundant.txt"), redundant)
    run.log(f"targets: {output.strip()}, {len(redundant)} proved redundant beforehand ({seconds:.1f} s)")

    # Integrity patterns
    output, seconds = run.tool("integrity", "--model", args.model_dir / "model.txt",
                               "--patterns", run.path("integrity.txt"))
    cells = check_integrity(run, run.path("integrity.txt"), args.test_description)
    run.log(f"integrity: 2 patterns, {cells} cells agree with the test description's load polarity "
            f"({seconds:.1f} s)")

    # Scan path faults, and capture targets that the shift of the integrity patterns already shows
    output, seconds = run.tool("serial", *run.model, "--targets", run.path("serial.txt"),
                               "--grades", run.path("serial_grades.txt"),
                               "--word-log", run.path("serial_words.txt"), *run.threads)
    serial_grades = read_grades(run.path("serial_grades.txt"))
    found = sum(1 for grade in serial_grades.values() if grade[0] == "SP-DT")
    run.log(f"serial: {found} of {len(serial)} scan path faults SP-DT ({seconds:.1f} s)")
    output, more = run.tool("serial", *run.model, "--targets", run.path("capture.txt"),
                            "--grades", run.path("shift_grades.txt"), *run.threads)
    shift_grades = read_grades(run.path("shift_grades.txt"))
    shifted = {fid for fid, grade in shift_grades.items() if grade[0] == "SP-DT"}
    run.log(f"serial: {len(shifted)} of {len(capture)} capture targets already shown by the integrity shift "
            f"({more:.1f} s)")
    phases["targets, integrity and serial"] = time.monotonic() - began

    # Random patterns
    began = time.monotonic()
    first = 2
    random_targets = [fid for fid in capture if fid not in shifted]
    write_ids(run.path("random_targets.txt"), random_targets)
    output, seconds = run.tool("random", *run.model, "--targets", run.path("random_targets.txt"),
                               "--seed", args.seed, "--first", first, "--min-gain", args.min_gain,
                               "--window", args.window, "--max-blocks", args.max_blocks,
                               "--patterns", run.path("random.txt"), "--grades", run.path("random_grades.txt"),
                               *run.threads)
    grades = read_grades(run.path("random_grades.txt"))
    detected = {fid for fid, grade in grades.items() if grade[0] == "DT"}
    header, random_patterns = read_patterns(run.path("random.txt"))
    run.log(f"random: {len(random_patterns)} patterns, {len(detected)} of {len(random_targets)} DT "
            f"({100.0 * len(detected) / max(1, len(random_targets)):.2f}%) ({seconds:.1f} s)")
    phases["random"] = time.monotonic() - began

    # Deterministic top-off in rounds inside the generator, targets in a seeded order
    began = time.monotonic()
    deterministic = []
    generator = {}
    waiting = [fid for fid in random_targets if fid not in detected]
    random.Random(args.seed).shuffle(waiting)
    write_ids(run.path("topoff_targets.txt"), waiting)
    if not args.no_sat and waiting:
        output, seconds = run.tool("--model", args.model_dir / "model.txt", "--faults", faults_path,
                                   "--targets", run.path("topoff_targets.txt"),
                                   "--results", run.path("sat_results.txt"),
                                   "--patterns-out", run.path("topoff.txt"),
                                   "--grades", run.path("topoff_grades.txt"),
                                   "--stats", run.path("sat_stats.txt"),
                                   "--fill-seed", args.seed, "--first-pattern", first + len(random_patterns),
                                   "--round", args.round, "--budget", args.budget,
                                   *run.threads, *args.sat_options.split(),
                                   program=args.bin_dir / "tre_atpg_sat")
        generator = read_results(run.path("sat_results.txt"))
        topoff_grades = read_grades(run.path("topoff_grades.txt"))
        gained = {fid for fid, grade in topoff_grades.items() if grade[0] == "DT"}
        detected |= gained
        _, deterministic = read_patterns(run.path("topoff.txt"))
        tally = {}
        for status, _, _ in generator.values():
            tally[status] = tally.get(status, 0) + 1
        untried = len(waiting) - len(generator) - len(gained - set(generator))
        run.log(f"top-off: {len(waiting)} targets, {len(generator)} given to the generator "
                f"({', '.join(f'{key} {value}' for key, value in sorted(tally.items()))}), "
                f"{len(deterministic)} patterns, {len(gained)} DT, {untried} left untried by the budget "
                f"({seconds:.1f} s)")
    phases["deterministic top-off"] = time.monotonic() - began

    # Reverse-order compaction
    began = time.monotonic()
    all_capture = random_patterns + deterministic
    write_patterns(run.path("uncompacted.txt"), header, all_capture)
    output, seconds = run.tool("fsim", *run.model, "--targets", run.path("random_targets.txt"),
                               "--patterns", run.path("uncompacted.txt"), "--reverse",
                               "--grades", run.path("reverse_grades.txt"), *run.threads)
    needed = {grade[1] for grade in read_grades(run.path("reverse_grades.txt")).values() if grade[0] == "DT"}
    kept = [record for record in all_capture if pattern_number(record) in needed]
    run.log(f"compaction: {len(all_capture)} capture patterns, {len(kept)} kept in reverse order ({seconds:.1f} s)")

    # A forward pass drops the early random patterns whose faults the later kept ones also detect
    write_patterns(run.path("reverse_kept.txt"), header, kept)
    output, seconds = run.tool("fsim", *run.model, "--targets", run.path("random_targets.txt"),
                               "--patterns", run.path("reverse_kept.txt"),
                               "--grades", run.path("forward_grades.txt"), *run.threads)
    needed = {grade[1] for grade in read_grades(run.path("forward_grades.txt")).values() if grade[0] == "DT"}
    kept = [record for record in kept if pattern_number(record) in needed]
    run.log(f"compaction: {len(kept)} kept in forward order ({seconds:.1f} s)")

    # Final set, graded on every capture target and on the faults proved redundant beforehand
    _, integrity = read_patterns(run.path("integrity.txt"))
    final = integrity + [renumber(record, first + k) for k, record in enumerate(kept)]
    write_patterns(run.path("final_unfilled.txt"), header, final)
    write_ids(run.path("final_targets.txt"), sorted(set(capture) | set(redundant)))
    output, seconds = run.tool("fsim", *run.model, "--targets", run.path("final_targets.txt"),
                               "--patterns", run.path("final_unfilled.txt"),
                               "--patterns-out", args.out / "patterns.txt",
                               "--grades", run.path("final_grades.txt"), *run.threads)
    final_grades = read_grades(run.path("final_grades.txt"))
    final_detected = {fid for fid in random_targets if final_grades[fid][0] == "DT"}
    run.log(f"final grading: {len(final)} patterns, {len(final_detected)} of {len(random_targets)} DT in capture, "
            f"{len(shifted)} more by the integrity shift ({seconds:.1f} s)")
    phases["compaction and final grading"] = time.monotonic() - began
    if final_detected != detected:
        run.log(f"FAILED: compaction changed the detected set ({len(detected)} before)")
        raise SystemExit(1)
    contradicted = [fid for fid in redundant if final_grades[fid][0] == "DT"]
    if contradicted:
        run.log(f"FAILED: {len(contradicted)} faults proved redundant are detected by a pattern, "
                f"first {contradicted[:5]}")
        raise SystemExit(1)
    run.log(f"redundancy check: none of the {len(redundant)} faults proved redundant is detected")
    untestable = [fid for fid, found in generator.items() if found[0] in ("RE", "UM", "UB", "UO", "UN", "UX")]
    contradicted = [fid for fid in untestable if final_grades[fid][0] == "DT"]
    if contradicted:
        run.log(f"FAILED: {len(contradicted)} faults the generator proved untestable are detected by a pattern, "
                f"first {contradicted[:5]}")
        raise SystemExit(1)
    run.log(f"untestable check: none of the {len(untestable)} faults the generator proved untestable is detected")

    # Status of every representative
    clock_path = args.model_dir / "clock_faults.txt"
    clock = {}
    if clock_path.exists():
        for line in open(clock_path):
            words = line.split()
            if words and not words[0].startswith("#"):
                clock[int(words[0])] = (words[1], words[2] if len(words) > 2 else "-")
    else:
        run.log(f"no {clock_path}, so clock faults keep their class")
    in_serial = set(serial)
    in_random = set(random_targets)
    tried_by_budget = set(waiting)
    kinds = {pattern_number(record): record[0].split()[2] for record in final}
    counts = {}
    with open(args.out / "status.txt", "w") as out:
        out.write("# fid status pattern detail\n")
        for fid in sorted(faults):
            fault_class = faults[fid]
            pattern, detail = "-", "-"
            if fault_class == "-" or (fault_class == "scan_path" and fid not in in_serial):
                status, pattern_value, _ = final_grades[fid]
                found = generator.get(fid)
                if status == "DT":
                    pattern, detail = str(pattern_value), kinds[pattern_value]
                elif fid in shifted:
                    status, pattern_value, cycle = shift_grades[fid]
                    status, pattern, detail = "DT", str(pattern_value), f"integrity-shift,{cycle}"
                elif found and found[0] == "RE":
                    status, detail = "RE", found[2]
                elif status == "PT":
                    pattern = str(pattern_value)
                    detail = f"generator={found[0]}" if found else "-"
                elif found and found[0] in ("AB", "UM", "UB", "UO", "UN", "UX"):
                    status, detail = found[0], found[2]
                elif found:
                    status, detail = "ND", f"generator={found[0]}"
                elif fid in tried_by_budget and not args.no_sat:
                    status, detail = "ND", "not-attempted:budget"
                elif fid in in_random:
                    status, detail = "ND", "not-attempted"
                else:
                    status, detail = "ND", "-"
                if fault_class == "scan_path":
                    # Leaves shifting alone, so the capture grade stands (DT, PT or ND)
                    detail = "scan-path-in-capture" if detail == "-" else f"scan-path-in-capture,{detail}"
            elif fault_class == "scan_path":
                status, pattern_value, cycle = serial_grades[fid]
                pattern = "-" if pattern_value is None else str(pattern_value)
                detail = f"serial,{cycle}" if cycle else "serial"
            elif fault_class.startswith("redundant:"):
                status, detail = "RE", f"local:{fault_class.split(':', 1)[1]}"
            elif fault_class == "clock" and fid in clock:
                status, detail = clock[fid]
            else:
                status = fault_class
                detail = "structural"
            key = (fault_class.split(":")[0], status.split(":")[0])
            counts[key] = counts.get(key, 0) + 1
            out.write(f"{fid} {status} {pattern} {detail}\n")

    for fault_class, status in sorted(counts):
        run.log(f"class {fault_class} status {status}: {counts[(fault_class, status)]}")
    graded = {}
    for (fault_class, status), count in counts.items():
        if fault_class in ("-", "redundant"):
            graded[status] = graded.get(status, 0) + count
    testable = sum(graded.values()) - graded.get("RE", 0)
    if testable:
        run.log(f"capture targets and proved redundant: DT / (all but RE) "
                f"{100.0 * graded.get('DT', 0) / testable:.2f}%")
    for name, seconds in phases.items():
        run.log(f"phase {name}: {seconds:.1f} s")
    run.log(f"wrote {args.out / 'patterns.txt'} and {args.out / 'status.txt'}")
    run.log_file.write(f"TOTAL_SECONDS {time.monotonic() - run.started:.1f}\n")
    run.log_file.flush()


if __name__ == "__main__":
    main()
