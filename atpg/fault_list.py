# Stuck-at fault list: sites, structural classes, units and equivalence

import heapq
import re
from collections import Counter, defaultdict

import netlist_model as nm
import three_valued

UNIT_PREFIXES = (
    ("u_probe.", "probe"), ("u_sequencer.", "sequencer"), ("u_flow_ctx.", "flow_ctx"),
    ("u_egress.", "egress"), ("u_config.", "config"), ("u_ingress.", "ingress"), ("u_free.", "free"),
    ("u_mbist.", "mbist"), ("u_tap.", "tap"), ("eco_", "tap"), ("u_aging.", "aging"),
    ("u_reset_sync_", "reset_sync"), ("u_sync_", "sync"), ("rst_", "reset"),
    ("scan_en_tree", "scan"), ("scan_out_buffer", "scan"), ("scan_lockup", "scan"),
    ("clkbuf", "clock"), ("u_clock_mux.", "clock"),
)
BANK = re.compile(r"g_bank\[(\d+)\]\.")


def unit_from_name(name):
    match = BANK.match(name)
    if match:
        return f"bank{match.group(1)}"
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def assign_units(design):
    count = len(design.instances)
    unit = [None] * count
    for index, inst in enumerate(design.instances):
        if design.kind[index] != "physical":
            unit[index] = unit_from_name(inst.name)
            if unit[index] is None and index in design.clock_cells:
                unit[index] = "clock"

    # unnamed cells take the unit of their driver
    for index in range(count):
        if unit[index] is not None or design.kind[index] == "physical":
            continue
        path, current, found = [], index, None
        while current not in path:
            path.append(current)
            inputs = [net for pin, net in design.pin_list[current]
                      if pin not in design.output_pins[current] and net is not None]
            source = design.driver.get(design.net(inputs[0])) if inputs else None
            if source is None or source[0] == "port":
                break
            current = source[0]
            if unit[current] is not None:
                found = unit[current]
                break
        if found is not None:
            for cell in path:
                unit[cell] = found

    # the rest take the unit of their first named sink
    def sink_unit(index):
        seen, frontier = {index}, [index]
        while frontier:
            following = []
            for cell in frontier:
                targets = []
                for pin in sorted(design.output_pins[cell]):
                    net = design.pin_net[cell][pin]
                    if net is not None:
                        targets.extend(design.sinks.get(net, []))
                targets.sort(key=lambda t: (design.instances[t[0]].name, t[1]))
                for target, _ in targets:
                    if unit[target] is not None:
                        return unit[target]
                for target, _ in targets:
                    if target not in seen:
                        seen.add(target)
                        following.append(target)
            frontier = following
        return None

    for index in range(count):
        if unit[index] is None and design.kind[index] != "physical":
            unit[index] = sink_unit(index) or "top"
    return unit


def cell_fault_groups(cell):
    # The storage element is cut: its output is a free input and its data,
    # clock, set and clear are compared like outputs.
    storage = cell.storage()
    observed = list(cell.outputs)
    for op, out, args in storage:
        for arg in args:
            if arg != "notifier" and not arg.startswith("xcr") and arg not in observed:
                observed.append(arg)
    groups = defaultdict(list)
    for pin in cell.outputs + cell.inputs:
        for level in (0, 1):
            table = nm.truth_tables(cell, {pin: level}, [p[1] for p in storage])
            groups[tuple(table.get(name) for name in observed)].append((pin, level))
    return [g for g in groups.values() if len(g) > 1]


class UnionFind:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        root = item
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[item] != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            a, b = min(a, b), max(a, b)
            self.parent[b] = a


class FaultList:
    def __init__(self, design, builder):
        self.sites = []
        self.site_index = {}
        for bit in design.port_order:
            node = None if bit in design.clock_ports else builder.port_node.get(bit)
            self.add_site(("port", bit), f"port:{bit}", node)
        for index, kind in enumerate(design.kind):
            if kind == "physical":
                continue
            name = design.instances[index].name
            for pin, _ in design.pin_list[index]:
                self.add_site((index, pin), f"{name}/{pin}", builder.site_node.get((index, pin)))

    def add_site(self, key, name, node):
        self.site_index[key] = len(self.sites)
        self.sites.append((key, name, node))

    def fid(self, key, level):
        return 2 * self.site_index[key] + level


def scan_path_sites(design, chains):
    scan = set()
    instances = design.instances
    lockups = {design.by_name[l["name"]] for c in chains for l in c["lockups"]}

    # scan enable tree
    tree = set()
    parity = {design.net("scan_en"): 0}
    frontier = [design.net("scan_en")]
    while frontier:
        net = frontier.pop()
        for index, pin in design.sinks.get(net, []):
            if design.kind[index] != "comb" or index in tree:
                continue
            step = design.single_input_parity(index)
            if step is None:
                continue
            tree.add(index)
            for out in design.output_pins[index]:
                out_net = design.pin_net[index][out]
                parity[out_net] = parity[net] ^ step
                frontier.append(out_net)
    for index in tree:
        scan.update((index, pin) for pin, _ in design.pin_list[index])
    scan.add(("port", "scan_en"))

    # scan cells, clock gates, lockups and scan ports
    for index, kind in enumerate(design.kind):
        if nm.cell_type(instances[index].master) == "SDFHx1":
            scan.update({(index, "SI"), (index, "SE")})
        elif kind == "icg":
            scan.add((index, "SE"))
    for index in lockups:
        scan.update({(index, "D"), (index, "Q")})
    for bit in design.port_order:
        if bit.startswith(("scan_in[", "scan_out[")):
            scan.add(("port", bit))
    for index, inst in enumerate(instances):
        if inst.name.startswith("scan_out_buffer"):
            scan.update((index, pin) for pin, _ in design.pin_list[index])

    # multiplexers in front of the TAP flops
    data_sinks = set()
    for index, inst in enumerate(instances):
        if not inst.name.startswith("eco_scan_mux"):
            continue
        nets = design.pin_net[index]
        if nm.cell_type(inst.master) not in ("AO22x1", "AO22x2") or \
                parity.get(nets["A1"]) != 0 or parity.get(nets["B1"]) != 1:
            nm.fail(f"{inst.name}: not an AO22 with scan_en on A1 and its complement on B1")
        scan.update({(index, "A1"), (index, "A2"), (index, "B1")})
        data_sinks.add((index, "A2"))

    # cells that feed nothing but the scan path
    for index in range(len(instances)):
        if nm.cell_type(instances[index].master) == "SDFHx1":
            data_sinks.add((index, "SI"))
    for index in lockups:
        data_sinks.add((index, "D"))
    scan_nets = set()
    changed = True
    while changed:
        changed = False
        for index, kind in enumerate(design.kind):
            if kind not in ("comb", "flop", "latch") or index in design.clock_cells:
                continue
            for pin in design.output_pins[index]:
                net = design.pin_net[index][pin]
                if net is None or net in scan_nets:
                    continue
                targets = design.sinks.get(net, [])
                ports = design.port_sinks.get(net, [])
                if not (targets or ports) or not all(p.startswith("scan_out[") for p in ports) or \
                        not all(t in data_sinks for t in targets):
                    continue
                scan_nets.add(net)
                changed = True
                driven = [design.pin_net[index][o] for o in design.output_pins[index]]
                if kind == "comb" and all(n is None or n in scan_nets for n in driven):
                    for cell_pin, _ in design.pin_list[index]:
                        scan.add((index, cell_pin))
                        if cell_pin not in design.output_pins[index]:
                            data_sinks.add((index, cell_pin))
                else:
                    scan.add((index, pin))
    return scan


def analyse(builder):
    graph = builder.graph
    count = len(graph.kind)
    fanout = [[] for _ in range(count)]
    for node in range(count):
        for source in graph.fanin[node]:
            fanout[source].append(node)
    sink = bytearray(count)
    for flop in builder.flops:
        sink[flop["next"]] = 1
    for _, node in builder.outputs + builder.macro_pins:
        sink[node] = 1

    reach = bytearray(count)
    for node in range(count - 1, -1, -1):
        if sink[node] or any(reach[t] for t in fanout[node]):
            reach[node] = 1

    one, zero, full = nm.initial_values(builder, nm.CAPTURE, 1)
    program = builder.program()
    three_valued.run(program, one, zero, full)
    sources = nm.source_sets(program, one, zero, nm.constant_leaves(builder, nm.CAPTURE))
    empty = frozenset()

    def blocking_side(target, node):
        op = graph.arg[target]
        if op in ("and", "nand"):
            control = zero
        elif op in ("or", "nor"):
            control = one
        else:
            return None
        sides = [s for s in graph.fanin[target] if s != node and control[s]]
        if not sides:
            return None
        return min(sides, key=lambda s: (len(sources.get(s, empty)), s))

    # A known side input cannot change when an unknown node is forced, so it
    # blocks for certain. Known sites are checked forward instead.
    propagate = bytearray(count)
    block_sources = {}
    for node in range(count - 1, -1, -1):
        if not reach[node]:
            continue
        if sink[node]:
            propagate[node] = 1
            continue
        collected = set()
        for target in fanout[node]:
            if not reach[target]:
                continue
            side = blocking_side(target, node)
            if side is not None:
                collected |= sources.get(side, empty)
            elif propagate[target]:
                propagate[node] = 1
                break
            else:
                collected |= block_sources.get(target, empty)
        if not propagate[node]:
            block_sources[node] = frozenset(collected)
    return {"fanout": fanout, "sink": sink, "reach": reach, "one": one, "zero": zero,
            "sources": sources, "propagate": propagate, "block_sources": block_sources}


def forward_effect(builder, analysis, node, level):
    # None when the flipped value reaches a sink, else the constants that stopped it
    graph = builder.graph
    one, zero = analysis["one"], analysis["zero"]
    fanout, sink, sources = analysis["fanout"], analysis["sink"], analysis["sources"]
    if sink[node]:
        return None
    faulty = {node: (level, 1 - level)}
    heap = sorted(set(fanout[node]))
    queued = set(heap)
    stopped = set()
    while heap:
        target = heapq.heappop(heap)
        values = [faulty.get(s, (one[s], zero[s])) for s in graph.fanin[target]]
        result = three_valued.gate(three_valued.OPCODE[graph.arg[target]], values, 1)
        good = (one[target], zero[target])
        if (good[0] | good[1]) and result == good:
            stopped |= sources.get(target, frozenset())
            continue
        faulty[target] = result
        if sink[target]:
            return None
        for following in fanout[target]:
            if following not in queued:
                queued.add(following)
                heapq.heappush(heap, following)
    return frozenset(stopped)


def classify(design, builder, faults, chains, log):
    analysis = analyse(builder)
    scan = scan_path_sites(design, chains)
    one, zero = analysis["one"], analysis["zero"]
    sources, propagate = analysis["sources"], analysis["propagate"]
    network = set(design.clock_pins)
    for index in design.clock_cells:
        if design.kind[index] == "icg":
            network.update({(index, "CLK"), (index, "GCLK")})
        else:
            network.update((index, pin) for pin, _ in design.pin_list[index])
    network.update(("port", bit) for bit in design.clock_ports)

    classes = [None] * (2 * len(faults.sites))
    forward = {}
    for position, (key, name, node) in enumerate(faults.sites):
        for level in (0, 1):
            if key[0] != "port" and design.kind[key[0]] == "macro":
                label = "macro_pin"
            elif key in network:
                label = "clock"
            elif key in scan:
                label = "scan_path"
            elif node is None:
                nm.fail(f"site {name} has no node and no class")
            elif not analysis["reach"][node]:
                label = "unused"
            elif one[node] | zero[node]:
                if (1 if one[node] else 0) == level:
                    label = "tied:" + "+".join(sorted(sources.get(node, ())))
                else:
                    if node not in forward:
                        forward[node] = forward_effect(builder, analysis, node, level)
                    label = "-" if forward[node] is None else "blocked:" + "+".join(sorted(forward[node]))
            elif not propagate[node]:
                label = "blocked:" + "+".join(sorted(analysis["block_sources"].get(node, ())))
            else:
                label = "-"
            if label in ("tied:", "blocked:"):
                nm.fail(f"site {name}: {label} without a source")
            classes[2 * position + level] = label
    log.append(f"known sites checked forward {len(forward)}")
    return classes


def collapse(design, faults, classes, log):
    union = UnionFind(len(classes))
    refused = 0

    def join(a, b):
        nonlocal refused
        if classes[a] != classes[b]:
            refused += 1
        else:
            union.union(a, b)

    groups = {}
    for index, kind in enumerate(design.kind):
        if kind in ("physical", "macro"):
            continue
        master = design.instances[index].master
        if master not in groups:
            groups[master] = cell_fault_groups(design.cells[master])
        for group in groups[master]:
            first = faults.fid((index, group[0][0]), group[0][1])
            for pin, level in group[1:]:
                join(first, faults.fid((index, pin), level))
    for net, targets in design.sinks.items():
        if len(targets) != 1 or design.port_sinks.get(net):
            continue
        source = design.driver[net]
        if source[0] == "port":
            continue
        for level in (0, 1):
            join(faults.fid(source, level), faults.fid(targets[0], level))
    log.append(f"equivalences kept apart because the classes differ {refused}")
    return [union.find(f) for f in range(len(classes))]


def write_faults(design, builder, out, log, step):
    chains = design.test["chains"]
    faults = FaultList(design, builder)
    units = assign_units(design)
    step("units")
    faults.classes = classify(design, builder, faults, chains, log)
    step("classes")
    faults.representative = collapse(design, faults, faults.classes, log)
    step("collapse")
    faults.units = ["ports" if key[0] == "port" else units[key[0]] for key, _, _ in faults.sites]
    with open(f"{out}/faults.txt", "w") as handle:
        handle.write("# fid site stuck node rep class unit\n")
        for position, (key, name, node) in enumerate(faults.sites):
            unit = faults.units[position]
            node_text = "-" if node is None else node
            for level in (0, 1):
                fid = 2 * position + level
                handle.write(f"fault {fid} {name} {level} node={node_text} rep={faults.representative[fid]} "
                             f"class={faults.classes[fid]} unit={unit}\n")
    step("write faults")
    builder.fault_list = faults
    import clock_grade
    clock_grade.write_clock_faults(design, builder, faults, chains, f"{out}/clock_faults.txt", log)
    step("clock faults")


def write_summary(out, design, builder, log, timing):
    kinds = Counter(design.kind)
    out.write("cells\n")
    for kind in ("comb", "flop", "latch", "icg", "tie", "macro", "physical"):
        out.write(f"  {kind} {kinds.get(kind, 0)}\n")
    out.write(f"  in the clock network {len(design.clock_cells)}\n")
    out.write("nodes\n")
    for kind, number in sorted(Counter(builder.graph.kind).items()):
        out.write(f"  {kind} {number}\n")
    out.write("flops by chain\n")
    by_chain = Counter(f["chain"] for f in builder.flops)
    for chain in sorted(by_chain):
        out.write(f"  chain {chain} {by_chain[chain]}\n")
    faults = builder.fault_list
    classes, representative = faults.classes, faults.representative
    representatives = [f for f in range(len(classes)) if representative[f] == f]
    out.write(f"faults uncollapsed {len(classes)} collapsed {len(representatives)}\n")
    total = Counter(c.split(":")[0] for c in classes)
    collapsed = Counter(classes[f].split(":")[0] for f in representatives)
    out.write("class uncollapsed collapsed\n")
    for label in sorted(total):
        out.write(f"  {label} {total[label]} {collapsed[label]}\n")
    out.write("unit uncollapsed collapsed\n")
    units = [faults.units[position] for position in range(len(faults.sites)) for _ in (0, 1)]
    by_unit = Counter(units)
    collapsed_by_unit = Counter(units[f] for f in representatives)
    for unit in sorted(by_unit):
        out.write(f"  {unit} {by_unit[unit]} {collapsed_by_unit[unit]}\n")
    out.write("notes\n")
    for line in log:
        out.write(f"  {line}\n")
    out.write("time in seconds from the start\n")
    for name, seconds in timing:
        out.write(f"  {name} {seconds:.1f}\n")
