#!/usr/bin/env python3
"""Known-answer tests of the SAT pattern generator on small cycle models."""

import argparse
import itertools
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
X = 2

CONSTANT_ROLES = {"test_mode": 1, "rst_n": 1, "trst_n": 1, "scan_en": 0, "scan_in": 0}
BOUNDARY_ROLES = ("functional", "scan_clk", "tck")

# Unknown groups set free and sinks observed, per miter
MITERS = {
    "detect": ((), ("chain",)),
    "RE": (("macro", "boundary", "outside"), ("chain", "outside", "output", "tdo", "scan_out", "macro_pin")),
    "UM": (("macro",), ("chain", "macro_pin")),
    "UB": (("boundary",), ("chain",)),
    "UO": ((), ("chain", "output", "tdo")),
    "UN": (("outside",), ("chain", "outside")),
}
BRUTE_FORCE_BITS = 18


class TestError(Exception):
    pass


class Circuit:
    def __init__(self, path):
        self.order = []
        self.op = {}
        self.fanins = {}
        self.role = {}
        self.constant = {}
        self.group = {}
        self.flops = {}
        self.sinks = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            if kind in ("input", "const", "unknown", "state", "gate"):
                node = int(words[1])
                self.order.append(node)
                self.op[node] = words[2] if kind == "gate" else kind
                self.fanins[node] = [int(word) for word in words[3:]] if kind == "gate" else []
                if kind == "input":
                    self.role[node] = words[3]
                    if words[3] in BOUNDARY_ROLES:
                        self.group[node] = "boundary"
                elif kind == "const":
                    self.constant[node] = int(words[2])
                elif kind == "unknown":
                    self.group[node] = "macro"
            elif kind == "flop":
                fields = dict(word.split("=") for word in words[3:])
                index = int(words[1])
                state, next_node, chain = int(fields["state"]), int(fields["next"]), int(fields["chain"])
                self.flops[index] = (state, chain)
                self.add_sink(next_node, "chain" if chain >= 0 else "outside")
                # A flop outside the chains that settled into a constant keeps it, as the held resets fix it
                if chain < 0 and self.op.get(state) == "state":
                    self.group[state] = "outside"
            elif kind == "output":
                port = words[1]
                group = "scan_out" if port.startswith("scan_out") else "tdo" if port == "tdo" else "output"
                self.add_sink(int(words[2]), group)
            elif kind == "macro_pin":
                self.add_sink(int(words[2]), "macro_pin")
            elif kind != "site":
                raise TestError(f"{path}:{number}: unknown record")
        self.fanouts = {node: [] for node in self.order}
        for node in self.order:
            for fanin in self.fanins[node]:
                self.fanouts[fanin].append(node)
        self.controllable = {state for state, chain in self.flops.values() if chain >= 0}
        self.controllable |= {node for node, role in self.role.items() if role in ("tms", "tdi")}

    def add_sink(self, node, group):
        self.sinks.setdefault(node, set()).add(group)

    def source_value(self, node, assignment):
        if node in self.group or node in self.controllable:
            return assignment.get(node, X)
        if node in self.role:
            return CONSTANT_ROLES[self.role[node]]
        if node in self.constant:
            return self.constant[node]
        raise TestError(f"node {node} has no value")

    def evaluate(self, assignment, fault=None):
        values = {}
        for node in self.order:
            op = self.op[node]
            if op in ("input", "const", "unknown", "state"):
                value = self.source_value(node, assignment)
            else:
                value = gate(op, [values[fanin] for fanin in self.fanins[node]])
            if fault and fault[0] == node:
                value = fault[1]
            values[node] = value
        return values

    def detects(self, assignment, fault, groups):
        good = self.evaluate(assignment)
        faulty = self.evaluate(assignment, fault)
        for node, sink_groups in self.sinks.items():
            if sink_groups & set(groups) and X not in (good[node], faulty[node]) and good[node] != faulty[node]:
                return True
        return False

    def support(self, node):
        ahead, stack = set(), [node]
        while stack:
            for fanout in self.fanouts[stack.pop()]:
                if fanout not in ahead:
                    ahead.add(fanout)
                    stack.append(fanout)
        behind, stack = set(), [sink for sink in self.sinks if sink in ahead or sink == node]
        while stack:
            current = stack.pop()
            if current in behind:
                continue
            behind.add(current)
            stack.extend(self.fanins[current])
        return sorted(behind)


def gate(op, values):
    if op in ("buf", "not"):
        result = values[0]
    elif op in ("and", "nand"):
        result = 0 if 0 in values else X if X in values else 1
    elif op in ("or", "nor"):
        result = 1 if 1 in values else X if X in values else 0
    elif op in ("xor", "xnor"):
        result = X if X in values else sum(values) % 2
    else:
        raise TestError(f"unknown gate {op}")
    if op in ("not", "nand", "nor", "xnor") and result != X:
        result = 1 - result
    return result


# Exhaustive oracle: three-valued detection is monotone, so binary values of the free sources cover every cube
def detectable(circuit, fault, miter):
    free_groups, sinks = MITERS[miter]
    free = [node for node in circuit.support(fault[0])
            if node in circuit.controllable or circuit.group.get(node) in free_groups]
    if len(free) > BRUTE_FORCE_BITS:
        raise TestError(f"fault at node {fault[0]} has {len(free)} free sources, too many to enumerate")
    for values in itertools.product((0, 1), repeat=len(free)):
        if circuit.detects(dict(zip(free, values)), fault, sinks):
            return True
    return False


def oracle_status(circuit, fault):
    if fault is None:
        return "NA"
    if detectable(circuit, fault, "detect"):
        return "SAT"
    if not detectable(circuit, fault, "RE"):
        return "RE"
    for miter in ("UM", "UB", "UO", "UN"):
        if detectable(circuit, fault, miter):
            return miter
    return "UX"


def read_faults(path):
    faults = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        node = words[4].split("=")[1]
        faults[int(words[1])] = None if node == "-" else (int(node), int(words[3]))
    return faults


def read_expected(path):
    expected, most_patterns = {}, None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "patterns":
            most_patterns = int(words[1])
            continue
        expected[int(words[0])] = (words[1], dict(word.split("=") for word in words[2:]))
    return expected, most_patterns


def read_cubes(path):
    cubes = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "pattern":
            raise TestError(f"{path}: unknown record '{line}'")
        cubes[int(words[1])] = dict(word.split("=") for word in words[2:])
    return cubes


def cube_assignment(circuit, bits):
    assignment = {}
    port_of = {role: node for node, role in circuit.role.items() if role in ("tms", "tdi")}
    for name, value in bits.items():
        node = port_of[name] if name in port_of else circuit.flops[int(name)][0]
        assignment[node] = int(value)
    return assignment


def run_tool(tool, case, out, threads, batch=None):
    out.mkdir(parents=True, exist_ok=True)
    targets = out / "targets.txt"
    targets.write_text("".join(f"{fid}\n" for fid in read_faults(case / "faults.txt")))
    command = [str(tool), "--model", str(case / "model.txt"), "--faults", str(case / "faults.txt"),
               "--targets", str(targets), "--results", str(out / "results.txt"),
               "--cubes", str(out / "cubes.txt"), "--threads", str(threads)]
    if batch:
        command += ["--batch", str(batch)]
    done = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if done.returncode != 0:
        raise TestError(f"generator exited {done.returncode}: {done.stderr.strip()}")
    return (out / "results.txt").read_text(), (out / "cubes.txt").read_text()


def check_case(tool, case, out):
    problems = []
    circuit = Circuit(case / "model.txt")
    faults = read_faults(case / "faults.txt")
    expected, most_patterns = read_expected(case / "expected.txt")

    # The expectations themselves, against the exhaustive oracle
    for fid, fault in faults.items():
        if fid not in expected:
            problems.append(f"fault {fid} has no expected status")
            continue
        truth = oracle_status(circuit, fault)
        if truth != expected[fid][0]:
            problems.append(f"fault {fid}: expected {expected[fid][0]}, but exhaustive search gives {truth}")

    # The generator's answers and cubes
    results_text, _ = run_tool(tool, case, out / "single", 1)
    given = case / "given_cubes.txt"
    cubes = read_cubes(given if given.exists() else out / "single" / "cubes.txt")
    answered = {}
    for line in results_text.splitlines():
        words = line.split()
        answered[int(words[0])] = (words[1], words[2])
    for fid, (status, bits) in sorted(expected.items()):
        if fid not in answered:
            problems.append(f"fault {fid}: no result line")
            continue
        got, pattern = answered[fid]
        if got != status:
            problems.append(f"fault {fid}: generator says {got}, expected {status}")
            continue
        if status != "SAT":
            continue
        cube = cubes.get(int(pattern))
        if cube is None:
            problems.append(f"fault {fid}: pattern {pattern} is missing")
            continue
        for name, value in bits.items():
            if cube.get(name) != value:
                problems.append(f"fault {fid}: pattern {pattern} has {name}={cube.get(name, 'X')}, expected {value}")
        if not circuit.detects(cube_assignment(circuit, cube), faults[fid], MITERS["detect"][1]):
            problems.append(f"fault {fid}: pattern {pattern} does not detect it with the other bits X")
    if most_patterns is not None and len(cubes) > most_patterns:
        problems.append(f"{len(cubes)} patterns, expected at most {most_patterns}")

    # Same answer for any thread count
    one = run_tool(tool, case, out / "threads1", 1, batch=2)
    three = run_tool(tool, case, out / "threads3", 3, batch=2)
    if one != three:
        problems.append("results differ between 1 and 3 threads")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", default=ROOT / "build/atpg/bin/tre_atpg_sat", type=pathlib.Path)
    parser.add_argument("--cases", default=ROOT / "atpg/tests/sat", type=pathlib.Path)
    parser.add_argument("--out", default=ROOT / "build/atpg/sat/tests", type=pathlib.Path)
    args = parser.parse_args()

    if not args.tool.exists():
        print(f"FAIL: {args.tool} not built")
        return 1
    cases = sorted(path for path in args.cases.iterdir() if (path / "model.txt").exists())
    if not cases:
        print(f"FAIL: no cases in {args.cases}")
        return 1

    failed = 0
    for case in cases:
        try:
            problems = check_case(args.tool, case, args.out / case.name)
        except (TestError, OSError, subprocess.TimeoutExpired, ValueError, KeyError) as error:
            problems = [f"{type(error).__name__}: {error}"]
        print(f"{'PASS' if not problems else 'FAIL'} {case.name}")
        for problem in problems:
            print(f"    {problem}")
        failed += bool(problems)
    print(f"{len(cases) - failed} of {len(cases)} cases pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
