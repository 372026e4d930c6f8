#!/usr/bin/env python3
"""Forced-fault cross-check of the pattern set: fault sample, simulator cases and the comparison of their results."""

import argparse
import collections
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

CHAIN_MASTERS = ("SDFHx1", "DFFASRHQNx1")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")

# Claims of the pattern run and how each is checked
DETECTED = {"DT": "capture", "SP-DT": "serial", "CK-DT": "clock"}
UNDETECTED = ("PT", "ND", "AB", "RE", "UM", "UB", "UO", "UN", "UX", "SP-ND", "CK-ND",
              "tied", "blocked", "unused", "macro_pin", "clock", "redundant")
SERIAL_STARTS = {"X": 2, "0": 0, "1": 1}

# Claims of the serial grade in the tester's order, each checked by one
# serial run of the patterns that the grade shifted
SERIAL_GRADE = ("SG-DT", "SG-PT", "SG-ND")


def fail(message):
    sys.exit("fault_sample: " + message)


def base(status):
    return status.split(":")[0]


def claimed_detected(name):
    return name.split("/")[0] in DETECTED


# Cell models: the kit's, with a preload path in the chain flops, and for
# the sampled instances a variant with a wire of its own behind every input pin

MODULE = re.compile(r"\bmodule\s+(\S+)\s*\([^)]*\)\s*;(.*?)\bendmodule", re.S)


def rework(name, body, branch, chain_cell=False):
    """Body of a cell model, with the preload path in a chain flop and, if
    branch is set, each input pin reaching the primitives through a wire of
    its own (branch_<pin>). A force on that wire sticks the pin of one
    instance, where a force on the port would stick the whole net. A chain
    cell's QN is left to the bench's force in the capture compile, so that a
    new state in the flop moves no net outside it."""
    chain = name.split("_ASAP7")[0] in CHAIN_MASTERS and "preload_d" not in body
    inputs = []
    for names in re.findall(r"^\s*input\s+([^;]+);", body, re.M):
        inputs += [pin.strip() for pin in names.split(",")]
    if "// Function" not in body or not inputs or not (branch or chain or chain_cell):
        return body
    head, function = body.split("// Function", 1)
    cut = re.search(r"//\s*Timing|\bspecify\b", function)
    rest = function[cut.start():] if cut else ""
    function = function[:cut.start()] if cut else function
    wires = ""
    if branch:
        wires = "".join("\twire branch_%s;\n\tbuf (branch_%s, %s);\n" % (pin, pin, pin) for pin in inputs)

        def rename(statement):
            # primitive terminals only; declarations keep their names
            if re.match(r"\s*(wire|reg|input|output)\b", statement.group(0)):
                return statement.group(0)
            terms = statement.group(0)
            for pin in inputs:
                terms = re.sub(r"\b(delayed_)?%s\b" % re.escape(pin), "branch_" + pin, terms)
            return terms

        function = re.sub(r"[^;]*;", rename, function)
    if chain:
        function = preload_path(name, function)
    if chain_cell:
        output = "\tbuf (QN, int_fwire_IQN);\n"
        if output not in function:
            fail("%s: no QN buffer to leave out" % name)
        function = function.replace(output, "`ifndef FAULT_PARALLEL\n" + output + "`endif\n")
    return head + "// Function\n" + wires + function + rest


def preloaded_models(source, target):
    text = open(source).read()
    out = ["`ifndef FAULT_PRELOAD\n`define FAULT_PRELOAD 1'b0\n`endif\n"]
    position = 0
    count = 0
    for match in MODULE.finditer(text):
        out.append(text[position:match.start(2)])
        body = rework(match.group(1), match.group(2), False)
        count += body != match.group(2)
        out.append(body)
        position = match.end(2)
    out.append(text[position:])
    with open(target, "w") as handle:
        handle.write("".join(out))
    return count


def variant_models(sources, variants, target):
    """Variants of the given (master, branch, chain cell) kinds, named by
    variant_name."""
    found = set()
    with open(target, "w") as handle:
        handle.write("// Made by atpg/fault_sample.py from the kit's cell models\n")
        handle.write("`ifndef FAULT_PRELOAD\n`define FAULT_PRELOAD 1'b0\n`endif\n")
        for source in sources:
            text = open(source).read()
            for match in MODULE.finditer(text):
                name = match.group(1)
                for kind in sorted(variant for variant in variants if variant[0] == name):
                    if kind in found:
                        continue
                    found.add(kind)
                    header = text[match.start():match.start(2)].replace(name, variant_name(*kind), 1)
                    handle.write(header + rework(name, match.group(2), kind[1], kind[2]) + "endmodule\n")
    missing = set(variants) - found
    if missing:
        fail("no cell model for %s" % sorted(missing)[0][0])


def variant_name(master, branch, chain_cell):
    return master + ("_fault" if branch else "") + ("_chain" if chain_cell else "")


def preload_path(name, function):
    """While FAULT_PRELOAD is high the flop takes the value on its own QN net
    at the clock edge. The bench forces QN to the loaded state, so one pulse
    puts the loaded state back into the flop after a capture, and the nets
    behind QN do not move."""
    if "int_fwire_IQN" not in function or "int_fwire_d" not in function:
        fail("%s: no int_fwire_d and int_fwire_IQN to build the preload on" % name)
    lines = []
    for line in function.split("\n"):
        if re.match(r"\s*altos_", line):
            line = re.sub(r"\bint_fwire_d\b", "preload_d", line)
        lines.append(line)
    return ("\n\twire preload_d;\n" + "\n".join(lines).rstrip()
            + "\n\tassign preload_d = `FAULT_PRELOAD ? QN : int_fwire_d;\n\n")


def macro_models(source, target):
    """Macro models whose input pins each end on a branch wire. The read data
    stay unknown, so a fault on an input pin changes nothing."""
    text = open(source).read()
    out = []
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        ports = match.group(2)
        wires = []
        for width, pin in re.findall(r"input\s+wire\s*(\[\d+:\d+\])?\s*(\w+)", ports):
            wires.append("    wire %s branch_%s;\n    assign branch_%s = %s;\n" % (width or "", pin, pin, pin))
        out.append("module %s (%s);\n%s\n%sendmodule\n" % (match.group(1), ports, match.group(3).rstrip(),
                                                        "".join(wires)))
    if not out:
        fail("no macro models in %s" % source)
    with open(target, "w") as handle:
        handle.write("// Made by atpg/fault_sample.py from %s\n\n" % source)
        handle.write("\n".join(out))


def command_cells(args):
    os.makedirs(args.out, exist_ok=True)
    for source in args.models:
        target = os.path.join(args.out, os.path.basename(source))
        count = preloaded_models(source, target)
        print("fault_sample: %d chain flop models with a preload path in %s" % (count, target))
    macro_models(args.macros, os.path.join(args.out, "macros.v"))

    # fill, tap and decap cells have no model in the kit
    masters = set()
    with open(args.netlist) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z0-9_]+)\s+\S+\s*\(", line)
            if match and PHYSICAL.match(match.group(1)):
                masters.add(match.group(1))
    with open(os.path.join(args.out, "physical_cells.v"), "w") as handle:
        for master in sorted(masters):
            handle.write("module %s;\nendmodule\n" % master)


# Fault list, claims and the sample

def read_faults(path):
    faults = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("fault "):
                continue
            words = line.split()
            fields = dict(word.split("=", 1) for word in words[4:])
            faults[int(words[1])] = {"site": words[2], "stuck": int(words[3]), "rep": int(fields["rep"]),
                                     "class": fields["class"], "unit": fields["unit"]}
    if not faults:
        fail("no faults in %s" % path)
    return faults


def read_status(path):
    status = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) < 3 or not words[0].isdigit():
                fail("%s:%d: not a status line: %s" % (path, number, line.strip()))
            fid = int(words[0])
            if fid in status:
                fail("%s:%d: fault %d appears twice" % (path, number, fid))
            status[fid] = {"status": words[1], "pattern": None if words[2] == "-" else int(words[2]),
                           "detail": " ".join(words[3:]) or "-"}
    return status


def tester_last(path):
    """Last pattern of a serial-grade sample's runs, from its header."""
    with open(path) as handle:
        for line in handle:
            match = re.match(r"# tester order through pattern (\d+)", line)
            if match:
                return int(match.group(1))
    return None


def command_draw_serial(args):
    """Sample of the serial grade's claims: detected faults from every claim
    class, the latest detections among them, and undetected ones of both
    verdicts."""
    import serial_grade
    faults = read_faults(args.faults)
    status = {fid: claim["status"] for fid, claim in read_status(args.status).items()}
    grades = serial_grade.read_grades(args.grades)
    last = serial_grade.read_curve(args.curve)[-1][0]
    generator = random.Random(args.seed)
    groups = collections.defaultdict(list)
    for fid in sorted(grades):
        groups[(grades[fid]["verdict"], base(status[fid]))].append(fid)

    detected = sorted(fid for fid in grades if grades[fid]["verdict"] == "DT")
    chosen = set(sorted(detected, key=lambda fid: (-grades[fid]["pattern"], fid))[:args.latest])
    for (verdict, claim), members in sorted(groups.items()):
        if verdict == "DT":
            chosen.update(generator.sample(members, min(len(members), args.per_class)))

    # Detections early and late in the set: the integrity patterns, the first
    # capture pattern, and each decade after it
    bands = collections.defaultdict(list)
    for fid in detected:
        pattern = grades[fid]["pattern"]
        bands[pattern if pattern < 3 else len(str(pattern)) + 2].append(fid)
    for band in sorted(bands):
        left = sorted(set(bands[band]) - chosen)
        chosen.update(generator.sample(left, min(len(left), args.per_band)))
    left = sorted(set(detected) - chosen)
    chosen.update(generator.sample(left, min(len(left), max(0, args.detected - len(chosen)))))
    undetected = []
    for verdict in args.undetected_verdicts.split(","):
        for (kind, claim), members in sorted(groups.items()):
            if kind == verdict:
                undetected += generator.sample(members, min(len(members), args.per_class))
    left = sorted(fid for fid in grades if grades[fid]["verdict"] in args.undetected_verdicts.split(",")
                  and fid not in undetected)
    undetected += generator.sample(left, min(len(left), max(0, args.undetected - len(undetected))))
    if args.only:
        chosen = {int(line) for line in open(args.only) if line.strip()}
        undetected = []
        if not chosen <= set(grades):
            fail("%s names faults that the grade does not hold" % args.only)
    picked = sorted(chosen | set(undetected))

    with open(args.out, "w") as handle:
        handle.write("# serial grade sample, seed %d, from %s\n" % (args.seed, args.grades))
        handle.write("# tester order through pattern %d\n" % last)
        handle.write("# case fid site stuck status pattern stratum unit\n")
        for case, fid in enumerate(picked):
            grade = grades[fid]
            name = "SG-" + grade["verdict"]
            pattern = "-" if grade["pattern"] is None else grade["pattern"]
            handle.write("%d %d %s %d %s %s %s %s\n" % (case, fid, faults[fid]["site"], faults[fid]["stuck"], name,
                                                        pattern, "%s/%s" % (name, base(status[fid])),
                                                        faults[fid]["unit"]))
    counts = collections.Counter("SG-" + grades[fid]["verdict"] for fid in picked)
    print("serial grade sample: %d faults (%s) through pattern %d, seed %d, in %s"
          % (len(picked), ", ".join("%s %d" % item for item in sorted(counts.items())), last, args.seed, args.out))


def stratum(claim):
    name = base(claim["status"])
    if name not in DETECTED and name not in UNDETECTED:
        fail("unknown status %s" % claim["status"])
    if "scan-path-in-capture" in claim["detail"]:
        name += "/scan_path"
    elif "integrity-shift" in claim["detail"]:
        name += "/integrity_shift"
    return name


def command_draw(args):
    faults = read_faults(args.faults)
    status = read_status(args.status)
    strata = collections.defaultdict(list)
    for fid in sorted(status):
        fault = faults.get(fid)
        if fault is None or fault["rep"] != fid:
            fail("status names fault %d, which is not a representative in %s" % (fid, args.faults))
        strata[stratum(status[fid])].append(fid)

    # Every stratum gets its minimum, the undetected ones more in turn up to
    # their total, and the detected ones share the rest by size
    generator = random.Random(args.seed)
    population = {name: len(members) for name, members in strata.items()}
    chosen = {}
    if args.only:
        wanted = {int(line) for line in open(args.only) if line.strip()}
        for name in sorted(strata):
            picked = [fid for fid in strata[name] if fid in wanted]
            if picked:
                chosen[name] = picked
        if sum(len(picked) for picked in chosen.values()) != len(wanted):
            fail("%s names faults without a status" % args.only)
        strata = {}
    for name in sorted(strata):
        least = args.per_class if claimed_detected(name) else args.per_undetected
        chosen[name] = generator.sample(strata[name], min(len(strata[name]), least))
    undetected = [name for name in sorted(strata) if not claimed_detected(name)]
    while sum(len(chosen[name]) for name in undetected) < args.undetected:
        grown = False
        for name in undetected:
            left = sorted(set(strata[name]) - set(chosen[name]))
            if left and sum(len(chosen[other]) for other in undetected) < args.undetected:
                chosen[name].append(generator.choice(left))
                grown = True
        if not grown:
            break
    detected_total = sum(len(strata[name]) for name in strata if claimed_detected(name))
    room = args.size - sum(len(picked) for picked in chosen.values())
    for name in sorted(strata):
        if not claimed_detected(name) or room <= 0:
            continue
        share = round(room * len(strata[name]) / detected_total)
        left = sorted(set(strata[name]) - set(chosen[name]))
        chosen[name] += generator.sample(left, min(share, len(left)))

    with open(args.out, "w") as handle:
        handle.write("# fault sample, seed %d, from %s\n" % (args.seed, args.status))
        handle.write("# case fid site stuck status pattern stratum unit\n")
        case = 0
        for name in sorted(chosen):
            for fid in sorted(chosen[name]):
                claim = status[fid]
                pattern = "-" if claim["pattern"] is None else claim["pattern"]
                handle.write("%d %d %s %d %s %s %s %s\n" % (case, fid, faults[fid]["site"], faults[fid]["stuck"],
                                                            claim["status"], pattern, name, faults[fid]["unit"]))
                case += 1
    undetected = sum(len(picked) for name, picked in chosen.items() if not claimed_detected(name))
    print("fault sample: %d faults from %d strata, %d claimed undetected, seed %d, in %s"
          % (case, len(chosen), undetected, args.seed, args.out))
    for name in sorted(chosen):
        print("  %-22s %6d of %7d" % (name, len(chosen[name]), population[name]))


def read_sample(path):
    sample = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 8:
                fail("%s: bad sample line: %s" % (path, line.strip()))
            sample.append({"case": int(words[0]), "fid": int(words[1]), "site": words[2], "stuck": int(words[3]),
                           "status": words[4], "pattern": None if words[5] == "-" else int(words[5]),
                           "stratum": words[6], "unit": words[7]})
    if [entry["case"] for entry in sample] != list(range(len(sample))):
        fail("%s: cases are not numbered in order" % path)
    return sample


# Simulator cases

def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return "dut." + name
    return "dut.\\%s " % name


def read_replay_cells(path):
    """Chain cell order and the flops outside the chains, as the replay data has them."""
    text = open(path).read()
    block = re.search(r"CELL_NAME \[CELLS\] = '\{(.*?)\};", text, re.S)
    if not block:
        fail("%s: no CELL_NAME list" % path)
    names = re.findall(r'"([^"]+)"', block.group(1))
    others = re.findall(r"if \(\$isunknown\((.*?)\)\)", text)
    if not names:
        fail("%s: empty CELL_NAME list" % path)
    return names, others


def netlist_instances(path):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters


def site_nets(site, masters, cell_pins, ports):
    """Forced net of a fault site, and whether it is a cell's output."""
    if site.startswith("port:"):
        bit = site[5:]
        if bit.split("[")[0] not in ports:
            fail("port %s is not in the netlist" % bit)
        return "dut." + bit, True
    instance, pin = site.rsplit("/", 1)
    master = masters.get(instance)
    if master is None:
        fail("instance %s of fault site %s is not in the netlist" % (instance, site))
    inputs, outputs, _ = cell_pins.get(master, (None, None, None))
    pin_name = pin.split("[")[0]
    if inputs is None:
        fail("no model pins for %s (%s)" % (master, site))
    if pin_name in outputs:
        return "%s.%s" % (reference(instance), pin), True
    if pin_name not in inputs:
        fail("%s has no pin %s" % (master, pin))
    return "%s.branch_%s" % (reference(instance), pin), False


def model_pins(paths):
    pins = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            inputs, outputs = set(), set()
            for kind, name in re.findall(r"\b(input|output)\s+wire\s*(?:\[\d+:\d+\])?\s*(\w+)", match.group(2)):
                (inputs if kind == "input" else outputs).add(name)
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in names.split(","):
                    (inputs if kind == "input" else outputs).add(name.strip())
            pins[match.group(1)] = (inputs, outputs, "altos_" in match.group(3))
    return pins


def netlist_ports(path):
    ports = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", line)
            if match:
                ports.add(match.group(2))
            elif ports and re.match(r"\s*wire\b", line):
                break
    return ports


# A capture without a preload starts from the last capture's state, which
# holds for flops that the fault cannot stop, gate or set
CONTROL_PINS = {"CLK", "ENA", "SE", "SETN", "RESETN", "clk"}


def needs_preload(sites, netlist, cell_pins):
    import verilog_read
    _, _, instances, assigns = verilog_read.read_netlist(netlist)
    alias = {left: right for left, right in assigns}

    def net_of(name):
        while name in alias:
            name = alias[name]
        return name

    sinks = collections.defaultdict(list)
    outputs_of = {}
    kind = {}
    for inst in instances:
        inputs, outputs, sequential = cell_pins.get(inst.master, (set(), set(), True))
        kind[inst.name] = (inst.master, sequential)
        driven = []
        for pin, net in inst.pins.items():
            nets = net if isinstance(net, list) else [net]
            for bit in nets:
                if bit is None:
                    continue
                if pin in outputs:
                    driven.append(net_of(bit))
                else:
                    sinks[net_of(bit)].append((inst.name, pin))
        outputs_of[inst.name] = driven

    def reaches_control(nets):
        seen = set(nets)
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            for name, pin in sinks.get(net, []):
                master, sequential = kind[name]
                if pin in CONTROL_PINS and (sequential or pin == "clk"):
                    if not (pin == "SE" and master.startswith("SDF")):
                        return True
                if sequential or master.startswith("fakeram"):
                    continue
                for following in outputs_of[name]:
                    if following not in seen:
                        seen.add(following)
                        frontier.append(following)
        return False

    result = []
    for site in sites:
        if site.startswith("port:"):
            result.append(reaches_control([net_of(site[5:])]))
            continue
        name, pin = site.rsplit("/", 1)
        master, sequential = kind[name]
        inputs, outputs, _ = cell_pins.get(master, (set(), set(), True))
        if pin.split("[")[0] in outputs:
            net = instances_net(instances, name, pin)
            result.append(net is not None and reaches_control([net_of(net)]))
        elif sequential or master.startswith("fakeram"):
            result.append(pin in CONTROL_PINS and not (pin == "SE" and master.startswith("SDF")))
        else:
            result.append(reaches_control(outputs_of[name]))
    return result


def instances_net(instances, name, pin):
    for inst in instances:
        if inst.name == name:
            base_pin = pin.split("[")[0]
            net = inst.pins.get(base_pin)
            if isinstance(net, list):
                return net[len(net) - 1 - int(pin.split("[")[1].rstrip("]"))]
            return net
    return None


def plan_of(entry):
    """Jobs that check one claim: parallel patterns ('claimed' or 'all') and serial starts."""
    name = base(entry["status"])
    if name in SERIAL_GRADE:
        return None, []
    if name == "DT" and entry["stratum"].endswith("/integrity_shift"):
        return None, ["X"]
    if name == "DT":
        if entry["pattern"] is None:
            fail("fault %d is DT without a pattern" % entry["fid"])
        return "claimed", []
    if name == "SP-DT":
        return None, ["X"]
    if name == "CK-DT":
        return None, ["0", "1"]
    if name == "SP-ND":
        return "all", ["X"]
    if name in ("CK-ND", "clock"):
        return "all", ["0", "1"]
    return "all", []


def command_bench(args):
    sample = read_sample(args.sample)
    names, others = read_replay_cells(os.path.join(args.data, "pattern_replay_cells.svh"))
    index_of = {name: position for position, name in enumerate(names)}
    masters = netlist_instances(args.netlist)
    cell_pins = model_pins(args.models)
    ports = netlist_ports(args.netlist)
    info = [int(line, 16) for line in open(os.path.join(args.data, "pattern_info.hex")) if line.strip()]
    number_to_index = {word >> 8: position for position, word in enumerate(info)}
    capture = [position for position, word in enumerate(info) if word >> 2 & 1]
    if not capture:
        fail("no capture patterns in %s" % args.data)

    # Cases: the forced net, its release and the value it is compared with
    lines = ["// Generated by atpg/fault_sample.py from %s" % args.sample,
             "localparam int CASES = %d;" % len(sample),
             "localparam int OUTSIDE = %d;" % len(others),
             "logic [OUTSIDE-1:0] outside_target;", ""]
    stuck, cells = [], []
    force, release, value = [], [], []
    for entry in sample:
        net, output = site_nets(entry["site"], masters, cell_pins, ports)
        cell = -1
        instance = entry["site"].rsplit("/", 1)[0]
        if output and instance in index_of and entry["site"].endswith("/QN"):
            cell = index_of[instance]
        stuck.append(str(entry["stuck"]))
        cells.append(str(cell))
        force.append("    %d: force %s = 1'b%d;" % (entry["case"], net, entry["stuck"]))
        if cell >= 0:
            # the chain cell's output carries the loaded state again once the fault is gone
            release.append("    %d: begin\n      release %s;\n`ifdef FAULT_PARALLEL\n      force %s = ~load_held[%d];\n"
                           "`endif\n    end" % (entry["case"], net, net, cell))
        else:
            release.append("    %d: release %s;" % (entry["case"], net))
        value.append("    %d: site_value = %s;" % (entry["case"], net))
    preload = needs_preload([entry["site"] for entry in sample], args.netlist, cell_pins)
    lines.append("localparam bit STUCK [CASES] = '{%s};" % ", ".join(stuck))
    lines.append("localparam bit NEEDS_PRELOAD [CASES] = '{%s};" % ", ".join(str(int(flag)) for flag in preload))
    lines.append("localparam int FAULT_CELL [CASES] = '{%s};" % ", ".join(cells))
    lines += ["", "task automatic force_fault(input int index);", "  case (index)"] + force + \
             ["    default: $fatal(1, \"FAULT FORCE FAIL: no case %0d\", index);", "  endcase", "endtask", ""]
    lines += ["task automatic release_fault(input int index);", "  case (index)"] + release + \
             ["    default: $fatal(1, \"FAULT FORCE FAIL: no case %0d\", index);", "  endcase", "endtask", ""]
    lines += ["function automatic logic site_value(input int index);", "  case (index)"] + value + \
             ["    default: site_value = 1'bx;", "  endcase", "endfunction", ""]

    # Chain state and the flops outside the chains
    lines.append("`ifdef FAULT_PARALLEL")
    lines.append("task force_state;")
    for position, name in enumerate(names):
        lines.append("  force %s.QN = ~load_held[%d];" % (reference(name), position))
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic logic [CELLS-1:0] data_values;")
    for position, name in enumerate(names):
        lines.append("  data_values[%d] = %s.int_fwire_d;" % (position, reference(name)))
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic logic [CELLS-1:0] captured_values;")
    for position, name in enumerate(names):
        lines.append("  captured_values[%d] = ~%s.int_fwire_IQN;" % (position, reference(name)))
    lines.append("endfunction")
    lines.append("")
    lines.append("task scrub_outside;")
    for other in others:
        lines.append("  force %s = 1'bx;" % other)
    lines.append("endtask")
    lines.append("")
    lines.append("task hold_outside;")
    for position, other in enumerate(others):
        lines.append("  force %s = outside_target[%d];" % (other, position))
    lines.append("endtask")
    lines.append("")
    lines.append("task release_outside;")
    for other in others:
        lines.append("  release %s;" % other)
    lines.append("endtask")
    lines.append("`endif")
    lines.append("")
    lines.append("function automatic logic [OUTSIDE-1:0] outside_values;")
    for position, other in enumerate(others):
        lines.append("  outside_values[%d] = %s;" % (position, other))
    lines.append("endfunction")
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if name.endswith((".jobs", ".job", ".log")):
            os.remove(os.path.join(args.out, name))
    with open(os.path.join(args.out, "fault_force_cases.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # In a copy of the netlist, the sampled cells take variants with branch
    # wires and the chain cells variants whose QN the bench drives
    branched = set()
    for entry in sample:
        if entry["site"].startswith("port:"):
            continue
        instance, pin = entry["site"].rsplit("/", 1)
        master = masters[instance]
        if not master.startswith("fakeram") and pin.split("[")[0] in cell_pins[master][0]:
            branched.add(instance)
    chain_cells = set(names)
    kinds = {}
    for instance in branched | chain_cells:
        kinds[instance] = (masters[instance], instance in branched, instance in chain_cells)
    variant_models([path for path in args.models if not path.endswith("macros.v")], set(kinds.values()),
                   os.path.join(args.out, "fault_cells.v"))
    instance = re.compile(r"^(\s*)([A-Za-z0-9_]+)(\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()")
    renamed = 0
    with open(args.netlist) as source, open(os.path.join(args.out, "tre_slice.v"), "w") as target:
        target.write("// Copy of %s with the sampled cells and the chain cells on variant models\n" % args.netlist)
        for line in source:
            match = instance.match(line)
            if match and match.group(4).lstrip("\\") in kinds:
                kind = kinds[match.group(4).lstrip("\\")]
                line = "%s%s%s" % (match.group(1), variant_name(*kind), line[match.end(2):])
                renamed += 1
            target.write(line)
    if renamed != len(kinds):
        fail("%d of %d cells renamed in the netlist copy" % (renamed, len(kinds)))

    # Jobs: parallel (case, pattern index) and serial (case, start)
    parallel, serial = [], []
    entry_all = {}
    for entry in sample:
        patterns, starts = plan_of(entry)
        entry_all[entry["case"]] = patterns == "all"
        if patterns == "claimed":
            if entry["pattern"] not in number_to_index:
                fail("fault %d claims pattern %d, which is not in %s" % (entry["fid"], entry["pattern"], args.data))
            parallel.append((entry["case"], [number_to_index[entry["pattern"]]]))
        elif patterns == "all":
            parallel.append((entry["case"], capture))
        for start in starts:
            serial.append((entry["case"], SERIAL_STARTS[start]))

    # Jobs grouped by pattern, so that the faults take turns on one load. The
    # claimed patterns come first, dealt out in turn to the parts, then the
    # replay of the undetected claims on every pattern, cut into parts of
    # whole patterns. Within a pattern the faults that need a preload go
    # last, since they leave the flops for the next pattern's preload.
    claimed = collections.defaultdict(list)
    every = collections.defaultdict(list)
    for case, patterns in parallel:
        for pattern in patterns:
            (every if len(patterns) > 1 or entry_all[case] else claimed)[pattern].append(case)
    for table in (claimed, every):
        for pattern in table:
            table[pattern].sort(key=lambda case: (preload[case], case))
    flat = [(case, pattern) for case, patterns in parallel for pattern in patterns]
    parts = max(1, args.parts)
    pieces = [[] for _ in range(parts)]
    for position, pattern in enumerate(sorted(claimed)):
        pieces[position % parts].append(("claimed", pattern))
    target = sum(len(cases) for cases in every.values()) / parts
    part, count = 0, 0
    for pattern in sorted(every):
        pieces[part].append(("every", pattern))
        count += len(every[pattern])
        if count >= target * (part + 1) and part < parts - 1:
            part += 1
    written = 0
    for part, piece in enumerate(pieces):
        if not piece:
            continue
        with open(os.path.join(args.out, "parallel_%02d.jobs" % part), "w") as handle:
            for table, pattern in piece:
                handle.write("-1 %d\n" % pattern)
                for case in (claimed if table == "claimed" else every)[pattern]:
                    handle.write("%d %d\n" % (case, pattern))
        written += 1
    serial_parts = max(1, min(args.serial_parts, len(serial)))
    for part in range(serial_parts):
        with open(os.path.join(args.out, "serial_%02d.jobs" % part), "w") as handle:
            handle.write("-1 %d\n" % SERIAL_STARTS["X"])
            for case, start in serial[part::serial_parts]:
                handle.write("%d %d\n" % (case, start))

    # Tester-order runs: a detected claim up to its pattern, an undetected one
    # and the fault-free machine up to the grade's last pattern. The parts
    # share the shifted patterns evenly.
    tester = []
    last = tester_last(args.sample)
    for entry in sample:
        if base(entry["status"]) not in SERIAL_GRADE:
            continue
        if last is None or last not in number_to_index:
            fail("%s has serial-grade claims but no last pattern in %s" % (args.sample, args.data))
        end = entry["pattern"] if entry["pattern"] is not None else last
        if end not in number_to_index:
            fail("fault %d claims pattern %d, which is not in %s" % (entry["fid"], end, args.data))
        tester.append((entry["case"], number_to_index[end]))
    if tester:
        tester.append((-1, number_to_index[last]))
        tester_parts = max(1, min(args.tester_parts, len(tester)))
        loads = [0] * tester_parts
        pieces = [[] for _ in range(tester_parts)]
        for case, end in sorted(tester, key=lambda job: (-job[1], job[0])):
            part = loads.index(min(loads))
            pieces[part].append((case, end))
            loads[part] += end + 2
        for part, piece in enumerate(pieces):
            with open(os.path.join(args.out, "tester_%02d.jobs" % part), "w") as handle:
                for case, end in piece:
                    handle.write("%d %d\n" % (case, end))
        print("tester-order runs: %d in %d parts, %d pattern shifts" % (len(tester), tester_parts, sum(loads)))
    print("fault cases: %d (%d reach a clock, clock gate, set or reset), parallel jobs %d in %d parts, serial jobs %d, "
          "%d capture patterns, %d outside flops" % (len(sample), sum(preload), len(flat), written, len(serial),
                                                     len(capture), len(others)))


# Results against the claims

def read_results(paths):
    parallel = collections.defaultdict(dict)
    serial = collections.defaultdict(dict)
    tester = collections.defaultdict(lambda: {"patterns": [], "done": None})
    finished = 0
    quiet = 0
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "RESULT":
                    case, number = int(words[1]), int(words[2])
                    bits = tuple(int(word) for word in words[3:6])
                    if number in parallel[case] and (case >= 0 or parallel[case][number] != bits):
                        fail("%s: case %d pattern %d reported twice" % (path, case, number))
                    parallel[case][number] = bits
                    quiet += int(words[6])
                elif words[0] == "SERIAL":
                    case, start, number = int(words[1]), int(words[2]), int(words[3])
                    serial[case][(start, number)] = tuple(int(word) for word in words[4:8])
                elif line.startswith("TESTER DONE"):
                    case = int(words[2])
                    if tester[case]["done"] is not None:
                        fail("%s: tester-order run of case %d reported twice" % (path, case))
                    tester[case]["done"] = tuple(int(word) for word in words[3:7])
                elif words[0] == "TESTER":
                    tester[int(words[1])]["patterns"].append(tuple(int(word) for word in words[2:8]))
                elif line.startswith("FAULT FORCE DONE"):
                    finished += 1
    return parallel, serial, tester, finished, quiet


def describe(entry):
    return "fault %d %s stuck-at-%d (%s, claim %s%s)" % (
        entry["fid"], entry["site"], entry["stuck"], entry["unit"], entry["status"],
        "" if entry["pattern"] is None else " pattern %d" % entry["pattern"])


def judge_tester(entry, runs, grade, last):
    """A serial-grade claim against its tester-order run. Exact agreement
    covers the first pattern that mismatches, its first mismatching shift
    cycle and chain, the mismatching bits in it, and the unknown unmasked
    bits of every pattern unloaded."""
    run = runs.get(entry["case"])
    if run is None or run["done"] is None:
        return "missing", ["no tester-order run finished"], False
    end, unloaded, bits, unknown = run["done"]
    mismatched = [pattern for pattern in run["patterns"] if pattern[2] > 0]
    notes = []
    if grade["verdict"] == "DT":
        if not mismatched:
            return "disagree", ["no mismatch in %d patterns up to pattern %d" % (unloaded, end)], unknown > 0
        number, _, wrong, _, cycle, chain = mismatched[0]
        seen = (number, cycle, chain, wrong, unknown)
        claimed = (grade["pattern"], grade["cycle"], grade["chain"], grade["wrong"], grade["unknown"])
        described = "pattern %d cycle %d chain %d, %d bits mismatch, %d unknown"
        if seen != claimed:
            return "disagree", ["run gives " + described % seen + ", grade " + described % claimed], False
        return "agree", ["mismatch as graded: " + described % seen], False
    if mismatched:
        number, _, wrong, _, cycle, chain = mismatched[0]
        return "disagree", ["pattern %d mismatches (%d bits, first at cycle %d chain %d)" % (number, wrong, cycle,
                                                                                            chain)], unknown > 0
    first_unknown = min((pattern[0] for pattern in run["patterns"] if pattern[3] > 0), default=None)
    if end != last:
        notes.append("run ended at pattern %d, not %d" % (end, last))
    if unknown != grade["unknown"] or first_unknown != grade["first_unknown"]:
        notes.append("run gives %d unknown bits from pattern %s, grade %d from pattern %s"
                     % (unknown, first_unknown, grade["unknown"], grade["first_unknown"]))
    if notes:
        return "disagree", notes, unknown > 0
    return "agree", ["no mismatch in %d patterns, %d unknown bits as graded" % (unloaded, unknown)], unknown > 0


def judge_entry(entry, parallel, serial, capture_numbers, integrity_numbers):
    """Verdict (agree, disagree, missing), the notes on it, and whether unknowns were seen."""
    patterns, starts = plan_of(entry)
    results = parallel.get(entry["case"], {})
    notes = []
    possibly = []
    wanted = [entry["pattern"]] if patterns == "claimed" else capture_numbers if patterns == "all" else []
    missing = [number for number in wanted if number not in results]
    serial_results = serial.get(entry["case"], {})
    for start in starts:
        for number in integrity_numbers:
            if (SERIAL_STARTS[start], number) not in serial_results:
                missing.append("serial %s/%d" % (start, number))
    if missing:
        done = [number for number in wanted if number in results]
        hits = [number for number in done if results[number][1] > 0]
        verdict = "disagree" if patterns == "all" and hits else "missing"
        return verdict, ["no result for %d of %d jobs (%s), %d patterns replayed, %d of them mismatch"
                           % (len(missing), len(wanted) + len(starts) * len(integrity_numbers),
                              ", ".join(str(item) for item in missing[:3]), len(done), len(hits))], False

    mismatched = [number for number in wanted if results[number][1] > 0]
    unknown_only = [number for number in wanted if results[number][1] == 0 and results[number][2] > 0]
    serial_hits = {}
    for start in starts:
        code = SERIAL_STARTS[start]
        serial_hits[start] = [(number, serial_results[(code, number)]) for number in integrity_numbers
                              if serial_results[(code, number)][1] > 0]
        unknown = [number for number in integrity_numbers if serial_results[(code, number)][1] == 0
                   and serial_results[(code, number)][2] > 0]
        if unknown:
            possibly.append("serial start %s unknown only in pattern %s" % (start, unknown))
    if unknown_only:
        possibly.append("unknown only in %d patterns, first %d" % (len(unknown_only), unknown_only[0]))

    name = base(entry["status"])
    if name == "DT" and patterns == "claimed":
        bits = results[entry["pattern"]]
        if bits[1] > 0:
            return "agree", ["pattern %d: %d of %d bits mismatch" % (entry["pattern"], bits[1], bits[0])], False
        if bits[2] > 0:
            notes.append("pattern %d gives only %d unknown bits, a possible detection" % (entry["pattern"], bits[2]))
        else:
            notes.append("pattern %d unloads as expected" % entry["pattern"])
        return "disagree", notes, bool(possibly)
    if name == "SP-DT" or patterns is None and starts == ["X"]:
        hits = [number for number, bits in serial_hits["X"] if number == entry["pattern"]]
        if hits:
            bits = serial_results[(SERIAL_STARTS["X"], entry["pattern"])]
            return "agree", ["serial unload of pattern %d: %d mismatches, first at shift cycle %d"
                             % (entry["pattern"], bits[1], bits[3])], False
        others_hit = [number for number, _ in serial_hits["X"]]
        notes.append("serial unload of pattern %d matches%s" % (
            entry["pattern"], "" if not others_hit else ", pattern %s mismatches" % others_hit))
        return "disagree", notes + possibly, bool(possibly)
    if name == "CK-DT":
        clean = [start for start in starts if not serial_hits[start]]
        if not clean:
            return "agree", ["serial unload mismatches from a chain of zeros and from a chain of ones"], False
        notes.append("serial unload matches from a chain of %s" % " and of ".join(
            "zeros" if start == "0" else "ones" for start in clean))
        return "disagree", notes + possibly, bool(possibly)

    # Claimed undetected: no pattern may mismatch
    if mismatched:
        notes.append("%d capture patterns mismatch, first %d (%d bits)" % (
            len(mismatched), mismatched[0], results[mismatched[0]][1]))
    for start, hits in serial_hits.items():
        if hits:
            notes.append("serial unload from a chain of %s mismatches in pattern %s" % (
                {"X": "unknowns", "0": "zeros", "1": "ones"}[start], [number for number, _ in hits]))
    if notes:
        return "disagree", notes + possibly, bool(possibly)
    return "agree", possibly or ["no pattern mismatches"], bool(possibly)


def command_judge(args):
    sample = read_sample(args.sample)
    info = [int(line, 16) for line in open(os.path.join(args.data, "pattern_info.hex")) if line.strip()]
    capture_numbers = [word >> 8 for word in info if word >> 2 & 1]
    integrity_numbers = [word >> 8 for word in info if (word >> 4 & 3) == 0]
    logs = sorted(os.path.join(args.logs, name) for name in os.listdir(args.logs) if name.endswith(".log"))
    if not logs:
        fail("no logs in %s" % args.logs)
    parallel, serial, tester, finished, quiet = read_results(logs)
    problems = []
    last = tester_last(args.sample)
    grades = {}
    if any(base(entry["status"]) in SERIAL_GRADE for entry in sample):
        import serial_grade
        if not args.serial_grades:
            fail("the sample holds serial-grade claims, and no --serial-grades was given")
        grades = serial_grade.read_grades(args.serial_grades)
        good = tester.get(-1)
        if good is None or good["done"] is None:
            problems.append("no fault-free tester-order run")
        elif good["patterns"] or good["done"][0] != last:
            problems.append("fault-free tester-order run differs from the expected unload in patterns %s, or "
                            "ends at pattern %d" % ([pattern[0] for pattern in good["patterns"]][:10],
                                                    good["done"][0]))
    if finished != len(logs):
        problems.append("%d of %d simulations did not finish" % (len(logs) - finished, len(logs)))

    # The fault-free machine must unload exactly what the patterns expect
    good = parallel.get(-1, {})
    good_bad = [number for number, bits in good.items() if bits[1] or bits[2]]
    good_serial_bad = [key for key, bits in serial.get(-1, {}).items() if bits[1] or bits[2]]
    if good_bad:
        problems.append("fault-free capture differs from the expected unload in patterns %s" % good_bad[:10])
    if good_serial_bad:
        problems.append("fault-free serial unload differs in %s" % good_serial_bad)
    if any(name.startswith("serial") for name in map(os.path.basename, logs)):
        seen = {number for _, number in serial.get(-1, {})}
        if seen != set(integrity_numbers):
            problems.append("no fault-free serial unload of integrity patterns %s"
                            % sorted(set(integrity_numbers) - seen))

    verdicts = collections.Counter()
    by_stratum = collections.defaultdict(collections.Counter)
    lines = []
    for entry in sample:
        if base(entry["status"]) in SERIAL_GRADE:
            if entry["fid"] not in grades or "SG-" + grades[entry["fid"]]["verdict"] != entry["status"]:
                problems.append("fault %d: claim %s is not the grade's" % (entry["fid"], entry["status"]))
                verdict, notes, possibly = "missing", ["claim not in the grades"], False
            else:
                verdict, notes, possibly = judge_tester(entry, tester, grades[entry["fid"]], last)
        else:
            verdict, notes, possibly = judge_entry(entry, parallel, serial, capture_numbers, integrity_numbers)
        verdicts[verdict] += 1
        by_stratum[entry["stratum"]][verdict] += 1
        if possibly:
            verdicts["possibly"] += 1
            by_stratum[entry["stratum"]]["possibly"] += 1
        if verdict != "agree" or possibly:
            lines.append("%s %s: %s" % (verdict.upper() if verdict != "agree" else "POSSIBLY", describe(entry),
                                        "; ".join(notes)))
    with open(args.out, "w") as handle:
        handle.write("# forced-fault cross-check of %s\n" % args.sample)
        handle.write("stratum sampled agree disagree possibly missing\n")
        for name in sorted(by_stratum):
            counts = by_stratum[name]
            handle.write("%s %d %d %d %d %d\n" % (name, sum(counts[key] for key in ("agree", "disagree", "missing")),
                                                   counts["agree"], counts["disagree"], counts["possibly"],
                                                   counts["missing"]))
        for line in problems + lines:
            handle.write(line + "\n")
    for line in problems + lines:
        print(line)
    undetected = sum(1 for entry in sample if plan_of(entry)[0] == "all")
    serial_count = sum(len(plan_of(entry)[1]) for entry in sample)
    tester_runs = sum(1 for case, run in tester.items() if case >= 0 and run["done"] is not None)
    jobs = sum(len(results) for case, results in parallel.items() if case >= 0)
    summary = ("fault check: sample %d, claimed undetected %d replayed on %d capture patterns, capture jobs %d "
               "(%d taken from the fault-free capture), serial runs %d, tester-order runs %d%s, agree %d, "
               "disagree %d, missing %d, possibly %d, "
               "fault-free capture patterns %d clean of %d, %d s"
               % (len(sample), undetected, len(capture_numbers), jobs, quiet, serial_count, tester_runs,
                  "" if last is None else " through pattern %d" % last, verdicts["agree"],
                  verdicts["disagree"], verdicts["missing"], verdicts["possibly"], len(good) - len(good_bad),
                  len(good), args.seconds))
    with open(args.out, "a") as handle:
        handle.write(summary + "\n")
    print(summary)
    if problems or verdicts["disagree"] or verdicts["missing"]:
        print("FAULT CHECK FAIL")
        return 1
    print("FAULT CHECK PASS")
    return 0


# A wrong claim for the check to refuse

def command_spoil(args):
    sample = read_sample(args.sample)
    detected = [entry for entry in sample if entry["stratum"] == "DT"]
    undetected = [entry for entry in sample if base(entry["status"]) in ("ND", "tied", "blocked", "unused")]
    if not detected or not undetected:
        fail("the sample needs a DT fault and an undetected one to spoil")
    first, second = detected[0], undetected[0]
    changed = {first["fid"]: "ND - spoiled", second["fid"]: "DT %d spoiled" % first["pattern"]}
    with open(args.status) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].isdigit() and int(words[0]) in changed:
                line = "%s %s\n" % (words[0], changed[int(words[0])])
            target.write(line)
    with open(args.fids, "w") as handle:
        handle.write("%d\n%d\n" % (first["fid"], second["fid"]))
    print("spoiled: fault %d DT at pattern %d -> ND, fault %d %s -> DT at pattern %d"
          % (first["fid"], first["pattern"], second["fid"], second["status"], first["pattern"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="cell models with a branch wire behind every input pin")
    cells.add_argument("--out", required=True)
    cells.add_argument("--netlist", required=True, help="netlist whose physical cells get empty modules")
    cells.add_argument("--macros", required=True, help="macro models with unknown read data")
    cells.add_argument("models", nargs="+")
    cells.set_defaults(run=command_cells)

    draw = commands.add_parser("draw", help="sample of representatives across every claimed status")
    draw.add_argument("--faults", required=True)
    draw.add_argument("--status", required=True)
    draw.add_argument("--out", required=True)
    draw.add_argument("--seed", type=int, default=1)
    draw.add_argument("--size", type=int, default=240)
    draw.add_argument("--per-class", type=int, default=6, help="least faults from each detected stratum")
    draw.add_argument("--per-undetected", type=int, default=1, help="least faults from each undetected stratum")
    draw.add_argument("--undetected", type=int, default=24, help="least claimed undetected faults in all")
    draw.add_argument("--only", help="file of fault ids to take instead of a random draw")
    draw.set_defaults(run=command_draw)

    bench = commands.add_parser("bench", help="simulator cases and job lists for a sample")
    bench.add_argument("--sample", required=True)
    bench.add_argument("--data", required=True, help="replay data made from the STIL")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--models", nargs="+", required=True)
    bench.add_argument("--parts", type=int, default=1, help="simulator runs of capture jobs")
    bench.add_argument("--serial-parts", type=int, default=1, help="simulator runs of serial jobs")
    bench.add_argument("--tester-parts", type=int, default=1, help="simulator runs of tester-order jobs")
    bench.add_argument("--out", required=True)
    bench.set_defaults(run=command_bench)

    judge = commands.add_parser("judge", help="simulation results against the claims")
    judge.add_argument("--sample", required=True)
    judge.add_argument("--data", required=True)
    judge.add_argument("--logs", required=True)
    judge.add_argument("--out", required=True)
    judge.add_argument("--seconds", type=int, default=0, help="wall time of the simulations")
    judge.add_argument("--serial-grades", help="grades of the serial grade, for its claims in the sample")
    judge.set_defaults(run=command_judge)

    serial = commands.add_parser("draw-serial", help="sample of the serial grade's claims")
    serial.add_argument("--faults", required=True)
    serial.add_argument("--status", required=True, help="claims of the pattern run, for the strata")
    serial.add_argument("--grades", required=True)
    serial.add_argument("--curve", required=True)
    serial.add_argument("--out", required=True)
    serial.add_argument("--seed", type=int, default=1)
    serial.add_argument("--detected", type=int, default=30, help="least detected faults in all")
    serial.add_argument("--undetected", type=int, default=10, help="least undetected faults in all")
    serial.add_argument("--per-class", type=int, default=2, help="least faults of each verdict and claim class")
    serial.add_argument("--latest", type=int, default=1, help="faults with the latest detections")
    serial.add_argument("--per-band", type=int, default=4,
                        help="least detected faults of each band of first patterns (0, 1, 2, 3 to 9, 10 to 99, ...)")
    serial.add_argument("--undetected-verdicts", default="PT,ND",
                        help="verdicts the undetected faults are drawn from (PT, ND or both)")
    serial.add_argument("--only", help="file of fault ids to take instead of a random draw")
    serial.set_defaults(run=command_draw_serial)

    spoil = commands.add_parser("spoil", help="status copy with one detected and one undetected claim swapped")
    spoil.add_argument("--sample", required=True)
    spoil.add_argument("--status", required=True)
    spoil.add_argument("--out", required=True)
    spoil.add_argument("--fids", required=True, help="the two spoiled faults, one a line")
    spoil.set_defaults(run=command_spoil)

    args = parser.parse_args()
    sys.exit(args.run(args) or 0)


if __name__ == "__main__":
    main()
