#!/usr/bin/env python3
"""Input-pin faults that a cell's own function hides, where two pins share one net.

Synthesis often fills a wide cell by wiring one net to two of its pins (an
OA332 with A2 and A3 on the same net). A stuck-at on one of those pins can be
redundant. We prove it with the smallest miter there is: the cell alone, every
distinct input net a free variable (tie cells keep their value), and the good
and faulty outputs compared for every assignment. A cell whose outputs never
differ hides the fault from any circuit around it, so the fault is redundant.
"""

import argparse
import collections
import itertools
import re
import sys

FAULT = re.compile(r"^fault (\d+) (\S+) ([01]) node=(\S+) rep=(\d+) class=(\S+) unit=(\S+)$")


def fail(message):
    sys.exit("local_redundancy: " + message)


def evaluate(operator, values):
    if operator == "buf":
        return values[0]
    if operator == "not":
        return 1 - values[0]
    if operator in ("and", "nand"):
        result = int(all(values))
    elif operator in ("or", "nor"):
        result = int(any(values))
    elif operator in ("xor", "xnor"):
        result = sum(values) & 1
    else:
        fail("unknown operator %s" % operator)
    return 1 - result if operator in ("nand", "nor", "xnor") else result


def read_model(path):
    gates = {}
    constants = {}
    sites = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "gate":
                gates[int(fields[1])] = (fields[2], [int(value) for value in fields[3:]])
            elif fields[0] == "const":
                constants[int(fields[1])] = int(fields[2])
            elif fields[0] == "site":
                sites[fields[2]] = int(fields[1])
    return gates, constants, sites


def cell_cone(output, inputs, gates):
    """Internal gates of a cell from its input pin nodes to one output, in order."""
    order = []
    seen = set()

    def visit(node):
        if node in seen or node in inputs:
            return True
        seen.add(node)
        if node not in gates:
            return False
        operator, fanins = gates[node]
        for fanin in fanins:
            if not visit(fanin):
                return False
        order.append(node)
        return True

    return order if visit(output) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--out", required=True, help="fault list with the proved faults reclassified")
    args = parser.parse_args()

    gates, constants, sites = read_model(args.model)

    # Pins of each cell, and which of them are inputs (a buf on an outside net)
    pins = collections.defaultdict(dict)
    for name, node in sites.items():
        if "/" in name and not name.startswith("port:"):
            instance, pin = name.rsplit("/", 1)
            pins[instance][pin] = node

    proved = {}
    cells_checked = 0
    for instance, members in pins.items():
        nodes = set(members.values())
        inputs = {pin: node for pin, node in members.items()
                  if node in gates and gates[node][0] == "buf" and gates[node][1][0] not in nodes}
        drivers = {pin: gates[node][1][0] for pin, node in inputs.items()}
        if len(set(drivers.values())) == len(drivers):
            continue
        input_nodes = set(inputs.values())
        cones = {}
        for pin, node in members.items():
            if node in input_nodes:
                continue
            order = cell_cone(node, input_nodes, gates)
            if order:
                cones[node] = order
        if not cones:
            continue
        cells_checked += 1
        nets = sorted(set(drivers.values()))
        free = [net for net in nets if net not in constants]
        if len(free) > 10:
            continue
        for pin, pin_node in sorted(inputs.items()):
            if list(drivers.values()).count(drivers[pin]) < 2:
                continue
            for stuck in (0, 1):
                hidden = True
                for assignment in itertools.product((0, 1), repeat=len(free)):
                    net_value = dict(constants)
                    net_value.update(zip(free, assignment))
                    for faulty in (False, True):
                        value = {node: net_value[drivers[name]] for name, node in inputs.items()}
                        if faulty:
                            value[pin_node] = stuck
                        outputs = []
                        for output, order in cones.items():
                            for node in order:
                                operator, fanins = gates[node]
                                value[node] = evaluate(operator, [value[fanin] for fanin in fanins])
                            outputs.append(value[output])
                        if faulty:
                            hidden = outputs == good
                        else:
                            good = outputs
                    if not hidden:
                        break
                if hidden:
                    proved[("%s/%s" % (instance, pin), stuck)] = instance

    # Reclassify every member of a group whose representative is proved
    reclassified = 0
    representatives = set()
    lines = []
    with open(args.faults) as handle:
        records = handle.readlines()
    for line in records:
        match = FAULT.match(line.rstrip("\n"))
        if match and match.group(1) == match.group(5) and match.group(6) == "-" \
                and (match.group(2), int(match.group(3))) in proved:
            representatives.add(match.group(1))
    for line in records:
        match = FAULT.match(line.rstrip("\n"))
        if match and match.group(5) in representatives:
            line = line.replace(" class=- ", " class=redundant:%s " % match.group(2).rsplit("/", 1)[0], 1)
            reclassified += 1
        lines.append(line)
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print("cells with two pins on one net: %d, redundant pin faults proved: %d, representatives: %d, "
          "faults reclassified: %d" % (cells_checked, len(proved), len(representatives), reclassified))


if __name__ == "__main__":
    main()
