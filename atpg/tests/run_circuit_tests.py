#!/usr/bin/env python3
"""Small scan circuits with known answers: the netlist model, fault simulator and SAT generator against brute force."""

import argparse
import collections
import os
import subprocess
import sys
import time

import brute_force

HERE = os.path.dirname(os.path.abspath(__file__))
ATPG = os.path.dirname(HERE)
CIRCUITS = ["c17", "consensus", "blocked_input", "unknown_only", "tie_cells", "scan_chain"]
UNDECIDED = ("AB", "NA", "ND")


class Disagreements:
    def __init__(self):
        self.lines = []
        self.counts = collections.Counter()

    def add(self, circuit, check, text):
        self.lines.append("%s %s: %s" % (circuit, check, text))
        self.counts[(circuit, check)] += 1


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-5:]
        raise RuntimeError("%s exited %d (%s): %s" % (os.path.basename(command[0]), result.returncode, log,
                                                     " | ".join(tail)))


def records(path, kind=None):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if kind is None or fields[0] == kind:
                yield fields


def read_faults(path):
    faults = {}
    for fields in records(path, "fault"):
        keyed = dict(field.split("=", 1) for field in fields[4:])
        faults[int(fields[1])] = {"site": fields[2], "stuck": int(fields[3]), "rep": int(keyed["rep"]),
                                  "class": keyed["class"], "node": keyed["node"]}
    return faults


def read_flops(path):
    flops = {}
    for fields in records(path, "flop"):
        keyed = dict(field.split("=", 1) for field in fields[3:])
        flops[int(fields[1])] = {"instance": fields[2], "held": keyed["held"] == "1", "chain": int(keyed["chain"]),
                                 "position": int(keyed["position"])}
    return flops


def read_patterns(path):
    patterns = []
    current = None
    for fields in records(path):
        if fields[0] == "pattern":
            current = {"number": int(fields[1]), "kind": fields[2], "force": {}, "load": {}, "unload": {}}
            patterns.append(current)
        elif fields[0] == "force":
            current["force"][fields[1]] = fields[2]
        elif fields[0] in ("load", "unload"):
            current[fields[0]][int(fields[1])] = fields[2]
    return patterns


def read_grades(path):
    grades = {}
    for fields in records(path):
        grades[int(fields[0])] = (fields[1], fields[2] if len(fields) > 2 else "-")
    return grades


class CircuitTest:
    def __init__(self, name, args, problems):
        self.name = name
        self.args = args
        self.problems = problems
        self.out = os.path.join(args.out, name)
        self.model_dir = os.path.join(self.out, "model")
        os.makedirs(self.model_dir, exist_ok=True)
        self.netlist = os.path.join(HERE, "circuits", name + ".v")
        self.description = os.path.join(HERE, "circuits", name + ".json")
        self.tally = collections.Counter()

    def disagree(self, check, text):
        self.problems.add(self.name, check, text)

    def agree(self, check, count=1):
        self.tally[check] += count

    def path(self, name):
        return os.path.join(self.out, name)

    def engine(self, *words):
        return [os.path.join(self.args.engine, "tre_atpg")] + list(words)

    def run(self):
        model_txt = os.path.join(self.model_dir, "model.txt")
        faults_txt = os.path.join(self.model_dir, "faults.txt")
        run([sys.executable, os.path.join(self.args.atpg, "netlist_model.py"), "--netlist", self.netlist,
             "--cells", self.args.cells, "--test-description", self.description, "--out", self.model_dir],
            self.path("model.log"))
        self.faults = read_faults(faults_txt)
        self.flops = read_flops(model_txt)
        run(self.engine("integrity", "--model", model_txt, "--patterns", self.path("integrity.txt")),
            self.path("integrity.log"))
        integrity = read_patterns(self.path("integrity.txt"))
        loads = [pattern["load"] for pattern in integrity]

        self.network = brute_force.Network(self.netlist, self.args.cells, self.description)
        self.oracle = brute_force.FaultOracle(self.network, loads)
        answers = self.oracle.run()
        self.answers = {(answer.site, answer.stuck): answer for answer in answers}
        if self.args.wrong_answer and self.name == CIRCUITS[0]:
            self.break_one_answer()

        for line in self.oracle.shift_errors:
            self.disagree("integrity", "good machine " + line)
        for index in range(len(self.network.chains)):
            seen = {pattern["load"][index] for pattern in integrity}
            for position in range(len(self.network.chains[index]["cells"])):
                if {bits[position] for bits in seen} != {"0", "1"}:
                    self.disagree("integrity", "chain %d cell %d is not loaded with both values" % (index, position))

        self.check_fault_list()
        self.check_collapsing()
        run(self.engine("targets", "--model", model_txt, "--faults", faults_txt, "--capture",
                        self.path("capture_targets.txt"), "--serial", self.path("serial_targets.txt")),
            self.path("targets.log"))
        self.capture_targets = [int(fields[0]) for fields in records(self.path("capture_targets.txt"))]
        self.serial_targets = [int(fields[0]) for fields in records(self.path("serial_targets.txt"))]
        self.check_exhaustive(model_txt, faults_txt)
        self.check_serial(model_txt, faults_txt)
        self.check_clock()
        self.check_sat(model_txt, faults_txt)
        self.check_generator()

    def answer(self, fid):
        fault = self.faults[fid]
        return self.answers[(fault["site"], fault["stuck"])]

    def break_one_answer(self):
        # one detectable capture fault is made undetectable in the oracle
        for answer in self.answers.values():
            if answer.capture == brute_force.DETECTED and answer.shift == "clean":
                answer.capture = answer.category = brute_force.UNDETECTED
                answer.detect_mask = 0
                answer.miter = answer.subclass = "RE"
                print("wrong answer: %s/%d is taken as redundant" % (answer.site, answer.stuck))
                return

    def check_fault_list(self):
        listed = {(fault["site"], fault["stuck"]) for fault in self.faults.values()}
        expected = set(self.answers)
        for site, stuck in sorted(expected - listed):
            self.disagree("fault list", "%s/%d missing" % (site, stuck))
        for site, stuck in sorted(listed - expected):
            self.disagree("fault list", "%s/%d is not a fault site" % (site, stuck))
        self.agree("fault list", len(listed & expected))

    def check_collapsing(self):
        groups = collections.defaultdict(list)
        for fid, fault in self.faults.items():
            groups[fault["rep"]].append(fid)
        for rep, members in sorted(groups.items()):
            keys = {}
            for fid in members:
                answer = self.answer(fid)
                keys.setdefault((answer.category, answer.capture, answer.miter), []).append(fid)
            if len(keys) > 1:
                text = "; ".join("%s %s" % ("/".join(map(str, key)),
                                            ",".join("%s/%d" % (self.faults[f]["site"], self.faults[f]["stuck"])
                                                     for f in fids))
                                 for key, fids in keys.items())
                self.disagree("collapsing", "group %d mixes answers: %s" % (rep, text))
            else:
                self.agree("collapsing")

    # every load, tms and tdi value graded by the fault simulator
    def check_exhaustive(self, model_txt, faults_txt):
        oracle = self.oracle.oracle
        variables = oracle.capture_variables(())
        lanes, masks = brute_force.lane_masks(len(variables))
        _, _, good = oracle.capture([], (), None, self.oracle.settled[0])
        lengths = [len(chain["cells"]) for chain in self.network.chains]
        names = {self.network.net_names[net]: role for role in ("tms", "tdi") for net in oracle.by_role[role]}
        with open(self.path("exhaustive.txt"), "w") as out:
            out.write("chains %d %s\n" % (len(lengths), " ".join(map(str, lengths))))
            for lane in range(lanes):
                out.write("pattern %d random\n" % lane)
                bits = {variable: mask >> lane & 1 for variable, mask in zip(variables, masks)}
                for (kind, item), value in bits.items():
                    if kind == "pin":
                        out.write("force %s %d\n" % (names[self.network.net_names[item]], value))
                for chain in self.network.chains:
                    load = "".join(str(bits[("load", cell)]) for cell in oracle.cells if cell[0] == chain["index"])
                    out.write("load %d %s\n" % (chain["index"], load))
        targets = self.path("capture_targets.txt")
        run(self.engine("fsim", "--model", model_txt, "--faults", faults_txt, "--targets", targets, "--patterns",
                        self.path("exhaustive.txt"), "--grades", self.path("exhaustive_grades.txt"),
                        "--patterns-out", self.path("exhaustive_out.txt"), "--threads", "1"),
            self.path("exhaustive.log"))

        # expected unloads against the oracle's good machine
        for pattern in read_patterns(self.path("exhaustive_out.txt")):
            lane = pattern["number"]
            for chain in self.network.chains:
                expected = "".join(brute_force.lane_bit(good[("cell", cell["name"])], lane) for cell in chain["cells"])
                seen = pattern["unload"].get(chain["index"], "").upper()
                if seen != expected:
                    self.disagree("fsim unload", "pattern %d chain %d: %s, oracle %s"
                                  % (lane, chain["index"], seen, expected))
                else:
                    self.agree("fsim unload")

        grades = read_grades(self.path("exhaustive_grades.txt"))
        for fid in self.capture_targets:
            answer = self.answer(fid)
            if answer.control_path:
                self.agree("fsim grade skipped on a clock or reset path")
                continue
            status, pattern = grades.get(fid, ("missing", "-"))
            if answer.detect_mask:
                first = (answer.detect_mask & -answer.detect_mask).bit_length() - 1
                expected = ("DT", str(first))
            elif answer.possible_mask:
                first = (answer.possible_mask & -answer.possible_mask).bit_length() - 1
                expected = ("PT", str(first))
            else:
                expected = ("ND", "-")
            if (status, pattern) != expected:
                self.disagree("fsim grade", "%d %s/%d: %s %s, oracle %s %s"
                              % (fid, answer.site, answer.stuck, status, pattern, *expected))
            else:
                self.agree("fsim grade")

    def check_serial(self, model_txt, faults_txt):
        run(self.engine("serial", "--model", model_txt, "--faults", faults_txt, "--targets",
                        self.path("serial_targets.txt"), "--grades", self.path("serial_grades.txt"), "--threads", "1"),
            self.path("serial.log"))
        grades = read_grades(self.path("serial_grades.txt"))
        for fid in self.serial_targets:
            answer = self.answer(fid)
            status = grades.get(fid, ("missing",))[0]
            expected = "SP-DT" if answer.shift_x == "detected" else "SP-ND"
            if status != expected:
                self.disagree("serial grade", "%d %s/%d: %s, oracle %s (shift %s)"
                              % (fid, answer.site, answer.stuck, status, expected, answer.shift_x))
            else:
                self.agree("serial grade")

    def check_clock(self):
        path = os.path.join(self.model_dir, "clock_faults.txt")
        grades = {int(fields[0]): fields[1] for fields in records(path)}
        for fid, fault in sorted(self.faults.items()):
            if fault["class"] != "clock" or fault["rep"] != fid:
                continue
            answer = self.answer(fid)
            status = grades.get(fid, "missing")
            expected = "CK-DT" if answer.shift == "detected" else "CK-ND"
            if status != expected:
                self.disagree("clock grade", "%d %s/%d: %s, oracle %s (shift %s)"
                              % (fid, answer.site, answer.stuck, status, expected, answer.shift))
            else:
                self.agree("clock grade")

    def cube_detects(self, answer, assignment):
        oracle = self.oracle.oracle
        fault = brute_force.forces_of(self.network, answer.site, answer.stuck)
        _, _, good = oracle.capture([], (), assignment, self.oracle.settled[0])
        _, _, faulty = oracle.capture(fault, (), assignment, self.oracle.settled[0])
        return any(brute_force.differs(value, faulty[sink]) for sink, value in good.items() if sink[0] == "cell")

    def cube_assignment(self, cube):
        oracle = self.oracle.oracle
        assignment = {}
        by_instance = {cell[2]: cell for cell in oracle.cells}
        names = {self.network.net_names[net]: net for role in ("tms", "tdi") for net in oracle.by_role[role]}
        for word in cube:
            key, value = word.split("=")
            if key in names:
                assignment[("pin", names[key])] = int(value)
            else:
                flop = self.flops[int(key)]
                cell = by_instance[flop["instance"]]
                assignment[("load", cell)] = int(value) ^ int(flop["held"])
        return assignment

    def check_sat(self, model_txt, faults_txt):
        results = self.path("sat_results.txt")
        cubes = self.path("sat_cubes.txt")
        run([os.path.join(self.args.engine, "tre_atpg_sat"), "--model", model_txt, "--faults", faults_txt,
             "--targets", self.path("capture_targets.txt"), "--results", results, "--cubes", cubes,
             "--threads", "1"], self.path("sat.log"))
        cube_of = {int(fields[1]): fields[2:] for fields in records(cubes, "pattern")}
        for fields in records(results):
            fid, status, pattern = int(fields[0]), fields[1], fields[2]
            answer = self.answer(fid)
            label = "%d %s/%d" % (fid, answer.site, answer.stuck)
            if answer.control_path:
                self.agree("sat skipped on a clock or reset path")
                continue
            if status == "SAT":
                if answer.capture != brute_force.DETECTED:
                    self.disagree("sat", "%s: SAT, oracle %s" % (label, answer.capture))
                elif not self.cube_detects(answer, self.cube_assignment(cube_of[int(pattern)])):
                    self.disagree("sat", "%s: cube %s does not detect it" % (label, pattern))
                else:
                    self.agree("sat")
            elif status in UNDECIDED or status == "UNSAT":
                self.disagree("sat", "%s: undecided (%s)" % (label, status))
            elif answer.capture == brute_force.DETECTED:
                self.disagree("sat", "%s: %s, oracle detects it" % (label, status))
            elif status != answer.miter:
                self.disagree("sat", "%s: %s, oracle %s" % (label, status, answer.miter))
            else:
                self.agree("sat")

    def pattern_assignment(self, pattern):
        oracle = self.oracle.oracle
        assignment = {}
        for cell in oracle.cells:
            bit = pattern["load"][cell[0]][cell[1]]
            assignment[("load", cell)] = None if bit == "X" else int(bit)
        for role in ("tms", "tdi"):
            for net in oracle.by_role[role]:
                bit = pattern["force"].get(role, "X")
                assignment[("pin", net)] = None if bit == "X" else int(bit)
        return assignment

    def pattern_result(self, answer, assignment):
        oracle = self.oracle.oracle
        fault = brute_force.forces_of(self.network, answer.site, answer.stuck)
        _, _, good = oracle.capture([], (), assignment, self.oracle.settled[0])
        _, _, faulty = oracle.capture(fault, (), assignment, self.oracle.settled[0])
        detect = possible = 0
        for sink, value in good.items():
            if sink[0] == "cell":
                detect |= brute_force.differs(value, faulty[sink])
                possible |= brute_force.known(value) & ~brute_force.known(faulty[sink])
        return detect, possible

    def check_generator(self):
        script = os.path.join(self.args.atpg, "run_patterns.py")
        run_dir = self.path("run")
        run([sys.executable, script, "--model-dir", self.model_dir, "--bin-dir", self.args.engine,
             "--test-description", self.description, "--out", run_dir, "--seed", "1", "--threads", "1"],
            self.path("run_patterns.log"))
        status = {int(fields[0]): (fields[1], fields[2]) for fields in records(os.path.join(run_dir, "status.txt"))}
        patterns = {pattern["number"]: pattern for pattern in read_patterns(os.path.join(run_dir, "patterns.txt"))}
        oracle = self.oracle.oracle

        # expected unloads against the oracle's good machine
        for number, pattern in sorted(patterns.items()):
            if pattern["kind"] == "integrity":
                if pattern["unload"] != pattern["load"]:
                    self.disagree("patterns", "integrity pattern %d unloads other than its load" % number)
                continue
            assignment = self.pattern_assignment(pattern)
            _, _, good = oracle.capture([], (), assignment, self.oracle.settled[0])
            for chain in self.network.chains:
                expected = "".join(brute_force.lane_bit(good[("cell", cell["name"])], 0) for cell in chain["cells"])
                if pattern["unload"][chain["index"]].upper() != expected:
                    self.disagree("patterns", "pattern %d chain %d unloads %s, oracle %s"
                                  % (number, chain["index"], pattern["unload"][chain["index"]], expected))
                else:
                    self.agree("pattern unload")

        for fid, fault in sorted(self.faults.items()):
            claim, pattern = status.get(fault["rep"], ("missing", "-"))
            answer = self.answer(fid)
            label = "%d %s/%d %s %s" % (fid, answer.site, answer.stuck, claim, pattern)
            claimed = claim in ("DT", "SP-DT", "CK-DT")
            if claimed != (answer.category == brute_force.DETECTED):
                self.disagree("generator", "%s, oracle %s (shift %s, capture %s)"
                              % (label, answer.category, answer.shift, answer.capture))
                continue
            self.agree("generator category")
            exact = not answer.control_path and answer.shift == "clean"
            if claim in ("DT", "PT") and exact:
                detect, possible = self.pattern_result(answer, self.pattern_assignment(patterns[int(pattern)]))
                if claim == "DT" and not detect:
                    self.disagree("generator", "%s: the pattern does not detect it" % label)
                elif claim == "PT" and (detect or not possible):
                    self.disagree("generator", "%s: the pattern gives %s" % (label, "a detection" if detect
                                                                             else "no unknown"))
                else:
                    self.agree("generator pattern")
            elif claim in ("RE", "UM", "UB", "UO", "UN", "UX") and exact:
                if claim != answer.miter:
                    self.disagree("generator", "%s, oracle %s" % (label, answer.miter))
                else:
                    self.agree("generator class")
            elif claim in ("AB", "missing") or (claim == "ND" and fault["class"] == "-" and exact):
                self.disagree("generator", "%s: left undecided" % label)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", default="build/atpg/bin", help="folder of tre_atpg and tre_atpg_sat")
    parser.add_argument("--atpg", default=ATPG, help="folder of netlist_model.py and run_patterns.py")
    parser.add_argument("--cells", default="build/cells/asap7_R.v")
    parser.add_argument("--out", default="build/atpg/check/circuits")
    parser.add_argument("--circuit", action="append", choices=CIRCUITS)
    parser.add_argument("--wrong-answer", action="store_true",
                        help="take one detectable fault of the first circuit as redundant; the run must fail")
    args = parser.parse_args()

    problems = Disagreements()
    totals = collections.Counter()
    failed = False
    for name in args.circuit or CIRCUITS:
        start = time.time()
        test = CircuitTest(name, args, problems)
        try:
            test.run()
        except (RuntimeError, OSError, brute_force.NetlistError, KeyError, ValueError) as error:
            problems.add(name, "run", str(error))
        wrong = sum(count for (circuit, _), count in problems.counts.items() if circuit == name)
        print("%-14s %5d faults %6.1f s  %s  disagreements %d"
              % (name, len(test.__dict__.get("answers", {})), time.time() - start,
                 " ".join("%s=%d" % (check.replace(" ", "_"), count) for check, count in sorted(test.tally.items())),
                 wrong))
        totals.update(test.tally)

    for line in problems.lines[:200]:
        print("DISAGREE " + line)
    if len(problems.lines) > 200:
        print("... %d more" % (len(problems.lines) - 200))
    if problems.lines:
        print("CIRCUIT TESTS FAIL: %d disagreements" % len(problems.lines))
        return 1
    print("CIRCUIT TESTS PASS: %s" % " ".join("%s=%d" % (k.replace(" ", "_"), v) for k, v in sorted(totals.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
