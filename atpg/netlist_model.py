#!/usr/bin/env python3
# Combinational model, fault list and structural classes of the routed netlist

import argparse
import json
import os
import random
import sys
import time
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import three_valued
import verilog_read
from three_valued import OPCODE

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FLOPS = ("SDFHx1", "DFFASRHQNx1")
LATCHES = ("DLLx1",)
CLOCK_GATES = ("ICGx1",)
CLOCK_MUX = "u_clock_mux.u_select"
MACRO_OUTPUTS = ("rd_out",)
CONTROL_PORTS = ("scan_en", "test_mode", "tms", "tdi", "trst_n", "rst_n", "scan_clk", "tck")
CLOCK_ROLES = ("scan_clk", "tck")

SHIFT = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "trst_n": 1, "tms": 0, "tdi": 0}
CAPTURE = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "trst_n": 1}


def fail(message):
    raise SystemExit(f"netlist_model: {message}")


def cell_type(master):
    return master.split("_ASAP7")[0]


def port_role(bit):
    base = bit.split("[")[0]
    if base == "scan_in":
        return "scan_in"
    return base if base in CONTROL_PORTS else "functional"


def truth_tables(cell, forced, storage_outputs=()):
    names = list(cell.inputs) + list(storage_outputs)
    size = 1 << len(names)
    full = (1 << size) - 1
    value = {}
    for position, name in enumerate(names):
        table = 0
        for row in range(size):
            if row >> position & 1:
                table |= 1 << row
        value[name] = table
    for name, level in forced.items():
        if name in value:
            value[name] = full if level else 0
    value["1'b1"], value["1'b0"] = full, 0
    pending = [p for p in cell.prims if not p[0].startswith("altos_")]
    while pending:
        rest = []
        for op, out, ins in pending:
            if not all(i in value for i in ins):
                rest.append((op, out, ins))
                continue
            if out in forced:
                value[out] = full if forced[out] else 0
                continue
            tables = [value[i] for i in ins]
            if op in ("buf", "not"):
                result = tables[0]
            elif op in ("and", "nand"):
                result = full
                for table in tables:
                    result &= table
            elif op in ("or", "nor"):
                result = 0
                for table in tables:
                    result |= table
            else:
                result = 0
                for table in tables:
                    result ^= table
            if op in ("not", "nand", "nor", "xnor"):
                result ^= full
            value[out] = result
        if len(rest) == len(pending):
            break
        pending = rest
    return value


class Design:
    def __init__(self, netlist, cell_paths, test_path):
        self.cells = verilog_read.read_cells(cell_paths)
        self.ports, self.port_order, self.instances, assigns = verilog_read.read_netlist(netlist)
        self.test = json.load(open(test_path))
        self.alias = {left: right for left, right in assigns}
        self.by_name = {inst.name: index for index, inst in enumerate(self.instances)}
        self.classify_instances()
        self.connect()

    # instance kinds and pins
    def classify_instances(self):
        self.kind = []
        self.pin_list = []
        self.output_pins = []
        for inst in self.instances:
            master = inst.master
            if master.startswith(PHYSICAL):
                self.kind.append("physical")
                self.pin_list.append([])
                self.output_pins.append(set())
                continue
            if master.startswith("fakeram"):
                pins, outputs = [], set()
                for pin, net in inst.pins.items():
                    nets = net if isinstance(net, list) else [net]
                    for offset, bit_net in enumerate(nets):
                        name = f"{pin}[{len(nets) - 1 - offset}]" if isinstance(net, list) else pin
                        pins.append((name, bit_net))
                        if pin in MACRO_OUTPUTS:
                            outputs.add(name)
                self.kind.append("macro")
                self.pin_list.append(pins)
                self.output_pins.append(outputs)
                continue
            cell = self.cells.get(master)
            if cell is None:
                fail(f"no cell model for {master} ({inst.name})")
            if set(inst.pins) - set(cell.inputs) - set(cell.outputs):
                fail(f"{inst.name}: pins {sorted(inst.pins)} do not match {master}")
            name = cell_type(master)
            if name.startswith(("TIEHI", "TIELO")):
                kind = "tie"
            elif name in FLOPS:
                kind = "flop"
            elif name in LATCHES:
                kind = "latch"
            elif name in CLOCK_GATES:
                kind = "icg"
            elif cell.storage():
                fail(f"unsupported sequential cell {master} ({inst.name})")
            else:
                kind = "comb"
            pins = []
            for pin in cell.outputs + cell.inputs:
                net = inst.pins.get(pin)
                if net is None and pin in cell.inputs:
                    fail(f"{inst.name}/{pin} is not connected")
                pins.append((pin, net))
            self.kind.append(kind)
            self.pin_list.append(pins)
            self.output_pins.append(set(cell.outputs))

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    # drivers and sinks
    def connect(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        self.port_sinks = defaultdict(list)
        for bit in self.port_order:
            if self.ports[bit] == "input":
                self.driver[self.net(bit)] = ("port", bit)
            else:
                self.port_sinks[self.net(bit)].append(bit)
        for index, pins in enumerate(self.pin_list):
            for pin, net in pins:
                if net is None:
                    continue
                net = self.net(net)
                if pin in self.output_pins[index]:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (index, pin)
                else:
                    self.sinks[net].append((index, pin))
        for net in list(self.sinks) + list(self.port_sinks):
            if net not in self.driver:
                fail(f"net {net} has no driver")
        self.pin_net = [{pin: (None if net is None else self.net(net)) for pin, net in pins}
                        for pins in self.pin_list]

    def single_input_parity(self, index):
        cell = self.cells[self.instances[index].master]
        if len(cell.inputs) != 1 or len(cell.outputs) != 1 or cell.storage():
            return None
        table = truth_tables(cell, {})[cell.outputs[0]]
        return {0b10: 0, 0b01: 1}.get(table)

    # clock network
    def find_clock_network(self):
        self.clock_cells = set()
        self.clock_pins = set()
        self.clock_trace = {}
        for index, kind in enumerate(self.kind):
            if kind in ("flop", "latch", "icg"):
                self.clock_pins.add((index, "CLK"))
            elif kind == "macro" and "clk" in self.pin_net[index]:
                self.clock_pins.add((index, "clk"))
        for index, pin in sorted(self.clock_pins):
            root, parity, gates = self.trace_clock(self.pin_net[index][pin])
            if self.kind[index] == "latch" and (parity % 2 or gates or root not in ("tck", CLOCK_MUX)):
                fail(f"{self.instances[index].name}: latch clock from {root}, parity {parity}, gates {gates}")

        # select logic that feeds nothing but the clock network
        changed = True
        while changed:
            changed = False
            network_pins = set(self.clock_pins)
            for index in self.clock_cells:
                if self.kind[index] != "icg":
                    network_pins.update((index, pin) for pin, _ in self.pin_list[index]
                                        if pin not in self.output_pins[index])
            for index, kind in enumerate(self.kind):
                if kind != "comb" or index in self.clock_cells:
                    continue
                targets = []
                for pin in self.output_pins[index]:
                    net = self.pin_net[index][pin]
                    if net is None:
                        continue
                    if self.port_sinks.get(net):
                        targets = None
                        break
                    targets.extend(self.sinks.get(net, []))
                if targets and all(t in network_pins for t in targets):
                    self.clock_cells.add(index)
                    changed = True

        self.clock_ports = set()
        for bit in self.port_order:
            if self.ports[bit] != "input":
                continue
            targets = self.sinks.get(self.net(bit), [])
            network = all(t in self.clock_pins or t[0] in self.clock_cells for t in targets)
            if port_role(bit) in CLOCK_ROLES or bit == "clk":
                if not network:
                    fail(f"clock port {bit} reaches logic outside the clock network")
                self.clock_ports.add(bit)
            elif targets and network:
                self.clock_ports.add(bit)

    def trace_clock(self, net):
        if net in self.clock_trace:
            return self.clock_trace[net]
        source = self.driver.get(net)
        if source is None:
            fail(f"clock net {net} has no driver")
        if source[0] == "port":
            result = (source[1], 0, ())
        else:
            index, pin = source
            inst = self.instances[index]
            kind = self.kind[index]
            parity = self.single_input_parity(index) if kind == "comb" else None
            if kind == "icg" and pin == "GCLK":
                self.clock_cells.add(index)
                root, inversions, gates = self.trace_clock(self.pin_net[index]["CLK"])
                result = (root, inversions, (index,) + gates)
            elif inst.name == CLOCK_MUX:
                self.clock_cells.add(index)
                for clock_pin in ("A1", "B1"):
                    root, inversions, gates = self.trace_clock(self.pin_net[index][clock_pin])
                    if inversions or gates or root not in ("clk", "scan_clk"):
                        fail(f"clock mux input {clock_pin} traces to {root} (inversions {inversions})")
                result = (CLOCK_MUX, 0, ())
            elif parity is not None:
                self.clock_cells.add(index)
                input_pin = self.cells[inst.master].inputs[0]
                root, inversions, gates = self.trace_clock(self.pin_net[index][input_pin])
                result = (root, inversions + parity, gates)
            else:
                fail(f"clock net {net} is driven by {inst.master} {inst.name}/{pin}")
        self.clock_trace[net] = result
        return result


class Graph:
    def __init__(self):
        self.kind = []
        self.arg = []
        self.fanin = []

    def add(self, kind, arg=None, fanin=()):
        self.kind.append(kind)
        self.arg.append(arg)
        self.fanin.append(tuple(fanin))
        return len(self.kind) - 1

    def gate(self, op, *fanin):
        return self.add("gate", op, fanin)

    def define(self, node, op, fanin):
        self.kind[node] = "gate"
        self.arg[node] = op
        self.fanin[node] = tuple(fanin)


class ModelBuilder:
    def __init__(self, design):
        self.design = design
        self.graph = Graph()
        self.net_node = {}
        self.site_node = {}
        self.port_node = {}
        self.outputs = []
        self.macro_pins = []
        self.flops = []
        self.enable = {}

    def driver_node(self, net, reader):
        node = self.net_node.get(net)
        if node is None:
            fail(f"{reader} reads net {net}, which has no logic driver")
        return node

    def build(self):
        design, graph = self.design, self.graph

        # sources and output placeholders
        for bit in design.port_order:
            if design.ports[bit] == "input":
                node = graph.add("input", (bit, port_role(bit)))
                self.port_node[bit] = node
                self.net_node[design.net(bit)] = node
        for index, kind in enumerate(design.kind):
            if kind in ("physical", "icg") or index in design.clock_cells:
                continue
            inst = design.instances[index]
            for pin, net in design.pin_list[index]:
                if pin not in design.output_pins[index]:
                    continue
                if kind == "macro":
                    node = graph.add("unknown", (f"{inst.name}/{pin}", "macro"))
                elif kind == "tie":
                    level = 1 if cell_type(inst.master).startswith("TIEHI") else 0
                    node = graph.add("const", (level, inst.name))
                else:
                    node = graph.add("gate", None)
                self.site_node[(index, pin)] = node
                if net is not None:
                    self.net_node[design.net(net)] = node

        # clock gate enables
        for index, kind in enumerate(design.kind):
            if kind == "icg":
                self.build_clock_gate(index)

        # logic cells and macro inputs
        for index, kind in enumerate(design.kind):
            if kind in ("comb", "flop", "latch") and index not in design.clock_cells:
                self.build_cell(index)
            elif kind == "macro":
                inst = design.instances[index]
                for pin, net in design.pin_list[index]:
                    if pin in design.output_pins[index] or (index, pin) in design.clock_pins:
                        continue
                    node = graph.gate("buf", self.driver_node(design.net(net), f"{inst.name}/{pin}"))
                    self.site_node[(index, pin)] = node
                    self.macro_pins.append((f"{inst.name}/{pin}", node))

        # output ports
        for bit in design.port_order:
            if design.ports[bit] == "output":
                node = graph.gate("buf", self.driver_node(design.net(bit), f"port {bit}"))
                self.port_node[bit] = node
                self.outputs.append((bit, node))

    def pin_buffers(self, index, pins):
        design = self.design
        name = design.instances[index].name
        local = {}
        for pin in pins:
            node = self.graph.gate("buf", self.driver_node(design.pin_net[index][pin], f"{name}/{pin}"))
            self.site_node[(index, pin)] = node
            local[pin] = node
        return local

    def run_prims(self, cell, local, output_nodes):
        graph = self.graph
        pending = [p for p in cell.prims if not p[0].startswith("altos_")]
        while True:
            rest = []
            for op, out, ins in pending:
                if not all(i in local for i in ins):
                    rest.append((op, out, ins))
                    continue
                fanin = [local[i] for i in ins]
                if out in output_nodes:
                    graph.define(output_nodes[out], op, fanin)
                    local[out] = output_nodes[out]
                else:
                    local[out] = graph.gate(op, *fanin)
            if len(rest) == len(pending):
                return rest
            pending = rest

    def build_clock_gate(self, index):
        inst = self.design.instances[index]
        cell = self.design.cells[inst.master]
        local = self.pin_buffers(index, ("ENA", "SE"))
        self.run_prims(cell, local, {})
        latch = [p for p in cell.storage() if p[0] == "altos_latch"]
        if len(latch) != 1 or latch[0][2][2] not in local:
            fail(f"{inst.name}: clock gate enable not found in {inst.master}")
        self.enable[(index,)] = local[latch[0][2][2]]

    def enable_node(self, gates):
        if not gates:
            return None
        if gates not in self.enable:
            self.enable[gates] = self.graph.gate("and", *[self.enable[(g,)] for g in gates])
        return self.enable[gates]

    def build_cell(self, index):
        design, graph = self.design, self.graph
        inst = design.instances[index]
        cell = design.cells[inst.master]
        kind = design.kind[index]
        local = self.pin_buffers(index, [p for p in cell.inputs if (index, p) not in design.clock_pins])
        output_nodes = {pin: self.site_node[(index, pin)] for pin in cell.outputs}
        storage = cell.storage()
        if kind == "flop":
            if len(storage) != 1 or not storage[0][0].startswith("altos_dff"):
                fail(f"{inst.master}: expected one flip-flop primitive")
            state = graph.add("state", None)
            local[storage[0][1]] = state
        elif kind == "latch":
            if len(storage) != 1 or storage[0][0] != "altos_latch":
                fail(f"{inst.master}: expected one latch primitive")
            self.run_prims(cell, local, {})
            data = storage[0][2][2]
            if data not in local:
                fail(f"{inst.master}: latch data does not come from the data pins")
            # The latch is open while its clock is low, so in a zero-delay cycle it passes D.
            local[storage[0][1]] = local[data]
        left = self.run_prims(cell, local, output_nodes)
        for pin in cell.outputs:
            if pin not in local:
                fail(f"{inst.name}: output {pin} not computed from its primitives ({left})")
        if kind == "flop":
            self.build_next(index, cell, storage[0], local, state)

    def build_next(self, index, cell, storage, local, state):
        design, graph = self.design, self.graph
        inst = design.instances[index]
        root, inversions, gates = design.clock_trace[design.pin_net[index]["CLK"]]
        if inversions % 2:
            fail(f"{inst.name}: clock passes an odd number of inversions")
        if root not in (CLOCK_MUX, "tck", "scan_clk"):
            fail(f"{inst.name}: clock comes from {root}")
        op, _, args = storage
        terms = {"altos_dff": ("clk", "d", "xcr"),
                 "altos_dff_sr_0": ("clk", "d", "s", "r", "xcr"),
                 "altos_dff_sr_1": ("clk", "d", "s", "r", "xcr"),
                 "altos_dff_r": ("clk", "d", "r", "xcr"),
                 "altos_dff_s": ("clk", "d", "s", "xcr")}.get(op)
        if terms is None:
            fail(f"{inst.master}: unsupported primitive {op}")
        wires = dict(zip(terms, args[1:]))
        for term in ("d", "s", "r"):
            if term in wires and wires[term] not in local:
                fail(f"{inst.master}: {term} of {op} does not come from the data pins")
        data = local[wires["d"]]
        enable = self.enable_node(gates)
        if enable is None:
            value = data
        else:
            # Add the consensus term so that an unknown enable with d equal to q
            # still gives a known value, as the cell's UDP does.
            value = graph.gate("or", graph.gate("and", enable, data),
                               graph.gate("and", graph.gate("not", enable), state),
                               graph.gate("and", data, state))
        if "r" in wires and "s" in wires:
            clear, preset = local[wires["r"]], local[wires["s"]]
            if op == "altos_dff_sr_0":
                value = graph.gate("and", graph.gate("not", clear), graph.gate("or", preset, value))
            else:
                value = graph.gate("or", preset, graph.gate("and", graph.gate("not", clear), value))
        elif "r" in wires:
            value = graph.gate("and", graph.gate("not", local[wires["r"]]), value)
        elif "s" in wires:
            value = graph.gate("or", local[wires["s"]], value)
        self.flops.append({"index": index, "name": inst.name, "state": state, "next": value,
                           "held": 1 if cell.outputs[0] == "QN" else 0})

    # topological order
    def order(self):
        graph = self.graph
        count = len(graph.kind)
        for node in range(count):
            if graph.kind[node] == "gate" and graph.arg[node] is None:
                fail(f"node {node} has no function")
        fanout = [[] for _ in range(count)]
        pending = [len(graph.fanin[node]) for node in range(count)]
        for node in range(count):
            for source in graph.fanin[node]:
                fanout[source].append(node)
        queue = deque(n for n in range(count) if pending[n] == 0)
        order = []
        while queue:
            node = queue.popleft()
            order.append(node)
            for target in fanout[node]:
                pending[target] -= 1
                if pending[target] == 0:
                    queue.append(target)
        if len(order) != count:
            fail(f"combinational loop through {count - len(order)} nodes")

        new_id = [0] * count
        for position, node in enumerate(order):
            new_id[node] = position
        ordered = Graph()
        for node in order:
            ordered.add(graph.kind[node], graph.arg[node], [new_id[s] for s in graph.fanin[node]])
        self.graph = ordered
        for table in ("site_node", "port_node", "net_node", "enable"):
            setattr(self, table, {key: new_id[node] for key, node in getattr(self, table).items()})
        self.outputs = [(bit, new_id[node]) for bit, node in self.outputs]
        self.macro_pins = [(name, new_id[node]) for name, node in self.macro_pins]
        for flop in self.flops:
            flop["state"] = new_id[flop["state"]]
            flop["next"] = new_id[flop["next"]]

    def program(self, nodes=None):
        graph = self.graph
        nodes = range(len(graph.kind)) if nodes is None else sorted(nodes)
        return [(n, OPCODE[graph.arg[n]], graph.fanin[n]) for n in nodes if graph.kind[n] == "gate"]

    def cone(self, roots):
        seen = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node not in seen:
                seen.add(node)
                stack.extend(self.graph.fanin[node])
        return seen

    def site_names(self):
        design = self.design
        for bit in design.port_order:
            node = self.port_node.get(bit)
            if node is not None and bit not in design.clock_ports:
                yield f"port:{bit}", node
        for (index, pin), node in sorted(self.site_node.items()):
            yield f"{design.instances[index].name}/{pin}", node


# evaluation under the test constants
def initial_values(builder, constants, width):
    graph = builder.graph
    full = (1 << width) - 1
    count = len(graph.kind)
    one, zero = [0] * count, [0] * count
    for node, kind in enumerate(graph.kind):
        if kind == "input":
            base = graph.arg[node][0].split("[")[0]
            level = constants.get(base)
        elif kind == "const":
            level = graph.arg[node][0]
        else:
            continue
        if level == 1:
            one[node] = full
        elif level == 0:
            zero[node] = full
    return one, zero, full


def constant_leaves(builder, constants):
    graph = builder.graph
    leaves = {}
    for node, kind in enumerate(graph.kind):
        if kind == "input":
            base = graph.arg[node][0].split("[")[0]
            if base in constants:
                leaves[node] = frozenset([base])
        elif kind == "const":
            leaves[node] = frozenset([graph.arg[node][1]])
    return leaves


def source_sets(program, one, zero, leaves):
    # A controlled gate takes the smallest source set among its controlling
    # inputs; any other known gate takes the union of its inputs.
    sources = dict(leaves)
    empty = frozenset()
    for node, op, fanin in program:
        if not (one[node] | zero[node]) & 1:
            continue
        if op in (three_valued.AND, three_valued.NAND, three_valued.OR, three_valued.NOR):
            control = zero if op in (three_valued.AND, three_valued.NAND) else one
            deciding = [s for s in fanin if control[s] & 1]
            if deciding:
                best = min(deciding, key=lambda s: (len(sources.get(s, empty)), s))
                sources[node] = sources.get(best, empty)
                continue
        merged = set()
        for source in fanin:
            merged |= sources.get(source, empty)
        sources[node] = frozenset(merged)
    return sources


# chains
def attach_chains(design, builder):
    by_instance = {flop["name"]: flop for flop in builder.flops}
    for chain in design.test["chains"]:
        cells = chain["cells"]
        if len(cells) != chain["length"]:
            fail(f"chain {chain['index']}: length {chain['length']} but {len(cells)} cells")
        for position, cell in enumerate(cells):
            flop = by_instance.get(cell["name"])
            if flop is None:
                fail(f"chain {chain['index']} cell {cell['name']} is not a flop of the netlist")
            if "chain" in flop:
                fail(f"{cell['name']} appears in two chains")
            flop.update(chain=chain["index"], position=position, load_inverted=cell["load_inverted"],
                        unload_inverted=cell["unload_inverted"])
        for lockup in chain["lockups"]:
            index = design.by_name.get(lockup["name"])
            if index is None or design.kind[index] != "latch":
                fail(f"lockup {lockup['name']} is not a latch of the netlist")
    in_chains = sorted((f for f in builder.flops if "chain" in f), key=lambda f: (f["chain"], f["position"]))
    outside = sorted((f for f in builder.flops if "chain" not in f), key=lambda f: f["name"])
    for flop in outside:
        flop.update(chain=-1, position=-1)
    builder.flops = in_chains + outside
    for number, flop in enumerate(builder.flops):
        flop["number"] = number
        builder.graph.arg[flop["state"]] = number
    return design.test["chains"]


def settle(builder, log):
    graph = builder.graph
    outside = [f for f in builder.flops if f["chain"] < 0]
    program = builder.program(builder.cone([f["next"] for f in outside]))
    one, zero, full = initial_values(builder, SHIFT, 1)
    leaves = constant_leaves(builder, SHIFT)
    for cycle in range(64):
        three_valued.run(program, one, zero, full)
        sources = source_sets(program, one, zero, leaves)
        changed = False
        for flop in outside:
            state, following = flop["state"], flop["next"]
            if (one[state], zero[state]) != (one[following], zero[following]):
                one[state], zero[state] = one[following], zero[following]
                changed = True
            if (one[state] | zero[state]) and leaves.get(state) != sources.get(following):
                leaves[state] = sources.get(following, frozenset())
                changed = True
        if not changed:
            break
    else:
        fail("flops outside the chains do not reach a fixed point")

    # The settled value must also survive the capture cycle, or it is no constant.
    capture_one, capture_zero, _ = initial_values(builder, CAPTURE, 1)
    for flop in outside:
        state = flop["state"]
        capture_one[state], capture_zero[state] = one[state], zero[state]
    three_valued.run(program, capture_one, capture_zero, 1)
    for flop in outside:
        state = flop["state"]
        if not (one[state] | zero[state]):
            log.append(f"flop {flop['name']} does not settle and stays a state with chain -1")
            continue
        level = 1 if one[state] else 0
        if (capture_one[flop["next"]], capture_zero[flop["next"]]) != (one[state], zero[state]):
            fail(f"{flop['name']} settles to {level} in shift but not in capture")
        reason = "+".join(sorted(leaves[state]))
        graph.kind[state] = "const"
        graph.arg[state] = (level, f"settled:{flop['name']}")
        log.append(f"flop {flop['name']} settles to state {level} (held {level ^ flop['held']}) from {reason}")
    log.append(f"flops outside the chains settle after {cycle + 1} cycles")


def check_chains(builder, chains, seed=1, width=64):
    graph = builder.graph
    rng = random.Random(seed)
    one, zero, full = initial_values(builder, SHIFT, width)
    scan_in = {}
    for node, kind in enumerate(graph.kind):
        if kind == "input" and graph.arg[node][1] == "scan_in":
            bits = rng.getrandbits(width)
            one[node], zero[node] = bits, full ^ bits
            scan_in[graph.arg[node][0]] = bits
    held = {}
    by_chain = defaultdict(list)
    for flop in builder.flops:
        if flop["chain"] >= 0:
            bits = rng.getrandbits(width)
            one[flop["state"]], zero[flop["state"]] = bits, full ^ bits
            held[flop["number"]] = bits ^ (full if flop["held"] else 0)
            by_chain[flop["chain"]].append(flop)
    three_valued.run(builder.program(), one, zero, full)

    outputs = dict(builder.outputs)
    errors = []
    for chain in chains:
        cells = by_chain[chain["index"]]
        previous = None
        for flop in cells:
            where = f"chain {chain['index']} position {flop['position']} {flop['name']}"
            if previous is None:
                expected = scan_in[chain["scan_in"]] ^ (full if flop["load_inverted"] else 0)
            else:
                flip = flop["load_inverted"] != previous["load_inverted"]
                expected = held[previous["number"]] ^ (full if flip else 0)
            next_one, next_zero = one[flop["next"]], zero[flop["next"]]
            if next_one | next_zero != full:
                errors.append(f"{where}: next is X in shift")
            elif next_one ^ (full if flop["held"] else 0) != expected:
                source = "scan_in" if previous is None else previous["name"]
                errors.append(f"{where}: shift value is not the held value of {source}")
            previous = flop
        last = cells[-1]
        node = outputs[chain["scan_out"]]
        expected = held[last["number"]] ^ (full if last["unload_inverted"] else 0)
        if one[node] | zero[node] != full or one[node] != expected:
            errors.append(f"chain {chain['index']}: {chain['scan_out']} does not show {last['name']}")
        for flop in cells:
            if flop["unload_inverted"] != (flop["load_inverted"] ^ last["load_inverted"] ^ last["unload_inverted"]):
                errors.append(f"chain {chain['index']} {flop['name']}: load and unload polarity disagree")
    return errors


def write_model(builder, path):
    graph = builder.graph
    sites = defaultdict(list)
    for name, node in builder.site_names():
        sites[node].append(name)
    with open(path, "w") as out:
        out.write("# tre_slice combinational model, topological order\n")
        for node, kind in enumerate(graph.kind):
            arg = graph.arg[node]
            if kind in ("input", "const", "unknown"):
                out.write(f"{kind} {node} {arg[0]} {arg[1]}\n")
            elif kind == "state":
                out.write(f"state {node} {arg}\n")
            else:
                out.write(f"gate {node} {arg} {' '.join(map(str, graph.fanin[node]))}\n")
            for name in sites.get(node, ()):
                out.write(f"site {node} {name}\n")
        for flop in builder.flops:
            out.write(f"flop {flop['number']} {flop['name']} state={flop['state']} next={flop['next']} "
                      f"chain={flop['chain']} position={flop['position']} held={flop['held']}\n")
        for bit, node in builder.outputs:
            out.write(f"output {bit} {node}\n")
        for name, node in builder.macro_pins:
            out.write(f"macro_pin {name} {node}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--test-description", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--selftest-break", choices=("order", "polarity"),
                        help="damage chain 3 of the test description; the chain check must then fail")
    args = parser.parse_args()
    start = time.time()
    timing = []
    log = []

    def step(name):
        timing.append((name, time.time() - start))

    design = Design(args.netlist, args.cells, args.test_description)
    if args.selftest_break:
        cells = design.test["chains"][3]["cells"]
        if args.selftest_break == "order":
            cells[10], cells[11] = cells[11], cells[10]
        else:
            cells[10]["load_inverted"] = not cells[10]["load_inverted"]
    step("read")
    design.find_clock_network()
    step("clock network")
    builder = ModelBuilder(design)
    builder.build()
    builder.order()
    chains = attach_chains(design, builder)
    step("model")
    settle(builder, log)
    step("settle")
    errors = check_chains(builder, chains)
    for line in errors[:20]:
        print(f"chain check: {line}", file=sys.stderr)
    if errors:
        fail(f"chain check failed with {len(errors)} errors")
    log.append(f"chain check passed for {len(chains)} chains")
    step("chain check")

    os.makedirs(args.out, exist_ok=True)
    write_model(builder, os.path.join(args.out, "model.txt"))
    step("write model")
    import fault_list
    fault_list.write_faults(design, builder, args.out, log, step)
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        fault_list.write_summary(out, design, builder, log, timing)
    print(open(os.path.join(args.out, "summary.txt")).read(), end="")


if __name__ == "__main__":
    main()
