#!/usr/bin/env python3
"""Memory BIST grade of the cells that drive a macro input pin alone: their faults, force table, rows and verdicts."""

import argparse
import collections
import os
import re
import sys

import bist_grade


def fail(message):
    sys.exit("bist_drivers: " + message)


# Faults of the scan test's UM class on a cell output whose only sink is one
# macro input pin. Memory BIST sees such a fault as the pin's own, but the
# fault list keeps it apart from the pin's fault because the classes differ.

def read_model(path):
    fanout = collections.defaultdict(list)
    order = []
    pins = {}
    other = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "gate":
                node = int(words[1])
                order.append(node)
                for source in words[3:]:
                    fanout[int(source)].append(node)
            elif words[0] == "macro_pin":
                pins[int(words[2])] = words[1]
            elif words[0] == "output":
                other.add(int(words[2]))
            elif words[0] == "flop":
                fields = dict(word.split("=", 1) for word in words[3:] if "=" in word)
                other.add(int(fields["next"]))
    return fanout, pins, other


def sinks_of(node, fanout, pins, other):
    seen = {node}
    todo = [node]
    found = []
    while todo:
        current = todo.pop()
        if current in pins:
            found.append(pins[current])
        if current in other:
            found.append(None)
        for following in fanout.get(current, []):
            if following not in seen:
                seen.add(following)
                todo.append(following)
    return found


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def netlist_nets(path):
    """Net on every single-bit instance pin"""
    pin_nets = {}
    with open(path) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        kind, instance = match.group(1), match.group(2).strip().lstrip("\\")
        if kind in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        for pin, expression in CONNECTION.findall(match.group(3)):
            nets = NET.findall(expression)
            if len(nets) == 1:
                pin_nets[(instance, pin)] = nets[0]
    return pin_nets


def command_select(args):
    fanout, pins, other = read_model(args.model)
    status = {}
    with open(args.status) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] != "#":
                status[int(words[0])] = words[1]
    pin_nets = netlist_nets(args.netlist)
    rows = []
    left = collections.Counter()
    with open(args.faults) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "fault" or status.get(int(words[1])) != "UM":
                continue
            fid, site, value = int(words[1]), words[2], int(words[3])
            fields = dict(word.split("=", 1) for word in words[4:])
            sinks = sinks_of(int(fields["node"]), fanout, pins, other)
            if len(sinks) != 1 or sinks[0] is None:
                left["reaches %d sinks" % len(sinks)] += 1
                continue
            macro, macro_pin = sinks[0].rsplit("/", 1)
            instance, pin = site.rsplit("/", 1)
            net = pin_nets.get((instance, pin))
            if net is None:
                left["site is not an instance output"] += 1
                continue

            rows.append("%d %s %d %s %s/%s %s" % (fid, site, value, net, macro, macro_pin, fields["unit"]))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("# fid site stuck net macro_pin unit\n" + "".join(row + "\n" for row in rows))
    total = sum(1 for code in status.values() if code == "UM")
    print("%d of %d UM faults sit on a cell output whose only sink is a macro input pin" % (len(rows), total))
    for reason, count in sorted(left.items()):
        print("  left out, %s: %d" % (reason, count))


def read_drivers(path):
    drivers = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fid, site, value, net, macro_pin, unit = line.split()
            drivers.append({"fid": int(fid), "site": site, "value": int(value), "net": net,
                            "instance": macro_pin.rsplit("/", 1)[0], "pin": macro_pin.rsplit("/", 1)[1], "unit": unit})
    if not drivers:
        fail("no driver faults in %s" % path)
    return drivers


# Force table and rows. The force goes on the netlist net, so the macro
# model copy sees the stuck value exactly as the cell would give it.

def net_path(net):
    return "dut." + (net + " " if net.startswith("\\") else net)


def command_bench(args):
    drivers = read_drivers(args.drivers)
    macros, _, _ = bist_grade.macro_table(args.description)
    known = {macro["instance"] for macro in macros}
    for driver in drivers:
        if driver["instance"] not in known:
            fail("fault %d reaches %s, which has no fail bit" % (driver["fid"], driver["instance"]))
    lines = ["// Generated by atpg/bist_drivers.py from %s" % args.drivers, "",
             "task automatic force_fault(input int fid, output bit found);",
             "  found = 1'b1;",
             "  case (fid)"]
    for driver in drivers:
        lines.append("    %d: force %s = 1'b%d;" % (driver["fid"], net_path(driver["net"]), driver["value"]))
    lines += ["    default: found = 1'b0;", "  endcase", "endtask", "",
              "task automatic print_trace;"]
    for macro in macros:
        path = bist_grade.instance_path(macro["instance"], False)
        lines.append('  $display("BIST GRADE TRACE %s %%h %%0d %%0d", %s.trace_hash, %s.trace_count, %s.trace_unknown);'
                     % (macro["instance"], path, path, path))
    lines += ["endtask", ""]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "bist_grade_faults.svh"), "w") as handle:
        handle.write("\n".join(lines))
    limit = int(bist_grade.read_limit(args.limit)["limit"])
    rows = [{"mode": "alone", "variant": variant, "fids": [driver["fid"]]}
            for variant in bist_grade.VARIANTS for driver in drivers]
    bist_grade.write_plan(rows, os.path.join(args.out, "grade.plan"), os.path.join(args.out, "grade.lanes"), limit)
    print("%d driver faults, %d rows alone under both model variants" % (len(drivers), len(rows)))


# Verdicts, in the line format of the macro-pin grade, so that the same
# record command reads them

def command_judge(args):
    drivers = {driver["fid"]: driver for driver in read_drivers(args.drivers)}
    macros, _, _ = bist_grade.macro_table(args.description)
    fail_bit = {macro["instance"]: macro["bit"] for macro in macros}
    limit_values = bist_grade.read_limit(args.limit)
    limit = int(limit_values["limit"])
    good_bits = limit_values["status"][::-1]
    rows = bist_grade.read_plan(args.plan)
    bist_grade.check_batch(args.batch, rows)
    verdicts = {variant: {} for variant in bist_grade.VARIANTS}
    for row in rows:
        driver = drivers[row["fids"][0]]
        result = bist_grade.read_row(args.batch, row)
        verdict, reason = bist_grade.judge_alone(result, good_bits, limit)
        verdicts[row["variant"]][driver["fid"]] = {
            "verdict": verdict, "reason": reason, "own": result["bits"][fail_bit[driver["instance"]]],
            "cycles": result["cycles"] if result["done_seen"] else -1}
    lines = []
    counts = collections.defaultdict(collections.Counter)
    for fid in sorted(drivers):
        driver = drivers[fid]
        if fid not in verdicts["old"] or fid not in verdicts["through"]:
            fail("fault %d has no verdict under both variants" % fid)
        old, through = verdicts["old"][fid], verdicts["through"][fid]
        final = bist_grade.final_verdict(old, through)
        reason = old["reason"] if old["reason"] == through["reason"] else "%s/%s" % (old["reason"] or "-",
                                                                                      through["reason"] or "-")
        lines.append("%d %s>%s/%s %d %s %s %s %s/%s %d/%d alone %s" % (
            fid, driver["site"], driver["instance"], driver["pin"], driver["value"], old["verdict"],
            through["verdict"], final, old["own"], through["own"], old["cycles"], through["cycles"],
            reason.replace(" ", "_") or "-"))
        pin = re.sub(r"\[\d+\]$", "", driver["pin"])
        for key in ("pin %s stuck-at-%d" % (pin, driver["value"]), "unit " + driver["unit"], "all"):
            counts[key][final] += 1
    with open(args.out, "w") as handle:
        handle.write("# Generated by atpg/bist_drivers.py from the memory BIST runs on %s\n" % args.netlist)
        handle.write("# DT detected, ND no difference, UX unknown readout; final DT-BIST needs both variants\n")
        handle.write(bist_grade.GRADE_HEADER)
        handle.write("\n".join(lines) + "\n")
    summary = ["Memory BIST grade of %d faults on nets that drive a macro input pin alone, on %s"
               % (len(drivers), args.netlist), ""]
    for key in sorted(counts, key=lambda key: (key == "all", key)):
        summary.append("%-32s %s" % (key, ", ".join("%s %d" % item for item in sorted(counts[key].items()))))
    with open(args.summary, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    select = commands.add_parser("select", help="UM faults whose net drives one macro input pin alone")
    select.add_argument("--model", required=True)
    select.add_argument("--faults", required=True)
    select.add_argument("--status", required=True)
    select.add_argument("--netlist", required=True)
    select.add_argument("--out", required=True)
    bench = commands.add_parser("bench", help="force table, plan and lanes")
    bench.add_argument("--drivers", required=True)
    bench.add_argument("--description", required=True)
    bench.add_argument("--limit", required=True)
    bench.add_argument("--out", required=True)
    judge = commands.add_parser("judge", help="verdicts from the batch results")
    judge.add_argument("--drivers", required=True)
    judge.add_argument("--description", required=True)
    judge.add_argument("--limit", required=True)
    judge.add_argument("--plan", required=True)
    judge.add_argument("--batch", required=True)
    judge.add_argument("--netlist", default="the netlist")
    judge.add_argument("--out", required=True)
    judge.add_argument("--summary", required=True)
    args = parser.parse_args()
    {"select": command_select, "bench": command_bench, "judge": command_judge}[args.command](args)
