#!/usr/bin/env python3
"""Fault-site groups around the resets, from the pattern generator's netlist model."""

import argparse
import collections
import json
import re
import sys

RESET_REGISTER = re.compile(r"^(rst_[a-z_]+|g_bank\[\d+\]\.u_bank\.bank_rst)\$")
SYNCHRONIZER = re.compile(r"^u_reset_sync_(core|tck)\.")
GATED_OUTPUTS = ("in_ready", "out_valid", "free_valid")


def fail(message):
    sys.exit("fault_groups: " + message)


def read_model(path):
    fanouts = collections.defaultdict(list)
    operators = {}
    sites = collections.defaultdict(list)
    inputs = {}
    outputs = {}
    settled = {}
    flops = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "gate":
                node = int(fields[1])
                operators[node] = fields[2]
                for fanin in fields[3:]:
                    fanouts[int(fanin)].append(node)
            elif kind == "site":
                sites[int(fields[1])].append(fields[2])
            elif kind == "input":
                inputs[fields[2]] = int(fields[1])
            elif kind == "output":
                outputs[int(fields[2])] = fields[1]
            elif kind == "const":
                if fields[3].startswith("settled:"):
                    settled[fields[3][len("settled:"):]] = int(fields[1])
            elif kind == "flop":
                record = dict(field.split("=", 1) for field in fields[3:])
                flops[fields[2]] = {key: int(value) for key, value in record.items()}
            elif kind in ("model", "state", "unknown", "macro_pin"):
                continue
            else:
                fail("%s:%d: unparsed line: %s" % (path, number, line[:120]))
    return fanouts, operators, sites, inputs, outputs, settled, flops


def cone(starts, fanouts, through=None):
    seen = set(starts)
    stack = list(starts)
    while stack:
        node = stack.pop()
        for fanout in fanouts[node]:
            if through is not None and not through(fanout):
                continue
            if fanout not in seen:
                seen.add(fanout)
                stack.append(fanout)
    return seen


def site_names(nodes, sites):
    return sorted({name for node in nodes for name in sites.get(node, [])})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    fanouts, operators, sites, inputs, outputs, settled, flops = read_model(args.model)

    # Logic behind the reset registers, up to the next flops
    registers = [name for name in flops if RESET_REGISTER.match(name)]
    if len(registers) < 9:
        fail("found only %d reset registers: %s" % (len(registers), registers))
    reset_states = [flops[name]["state"] for name in registers]
    reset_logic = cone(reset_states, fanouts)
    reset_nets = cone(reset_states, fanouts, lambda node: operators.get(node) in ("buf", "not"))

    # From the reset ports to the synchronizers, and from the synchronizers on
    core_sync = [node for name, node in settled.items() if name.startswith("u_reset_sync_core.")]
    tck_sync = [node for name, node in settled.items() if name.startswith("u_reset_sync_tck.")]
    for port in ("rst_n", "trst_n"):
        if port not in inputs:
            fail("no input %s in the model" % port)
    if not core_sync or not tck_sync:
        fail("the reset synchronizers did not settle to constants in the model")
    behind_core = cone(core_sync, fanouts)
    gated = {node for node in behind_core
             if any(outputs.get(reached) in GATED_OUTPUTS for reached in cone([node], fanouts))}
    groups = {
        "reset-register outputs and their buffer trees": site_names(reset_nets, sites),
        "logic behind the reset registers": site_names(reset_logic, sites),
        "rst_n to the reset registers": site_names((cone([inputs["rst_n"]], fanouts) | behind_core) - gated, sites),
        "gates on in_ready, out_valid, free_valid": site_names(gated, sites),
        "TAP logic behind trst_n": site_names(cone([inputs["trst_n"]], fanouts) | cone(tck_sync, fanouts), sites),
    }

    # Every pin of the four synchronizer flops, clock pins included
    synchronizer_flops = {name.split("/")[0] for name in settled} | {
        name for name, flop in flops.items() if SYNCHRONIZER.match(name) and flop.get("chain", 0) < 0}
    with open(args.faults) as handle:
        synchronizer_sites = sorted({line.split()[2] for line in handle
                                     if line.startswith("fault ") and line.split()[2].split("/")[0] in synchronizer_flops})
    if len(synchronizer_flops) != 4 or not synchronizer_sites:
        fail("expected four reset-synchronizer flops, found %s" % sorted(synchronizer_flops))
    groups["reset-synchronizer flops outside the chains"] = synchronizer_sites

    for name, members in groups.items():
        if not members:
            fail("group %r is empty" % name)
    with open(args.out, "w") as handle:
        json.dump(groups, handle, indent=1)
    for name, members in groups.items():
        print("%-45s %6d sites" % (name, len(members)))


if __name__ == "__main__":
    main()
