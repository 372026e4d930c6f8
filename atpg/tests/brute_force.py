"""Reference three-valued simulation of small scan netlists, built from the kit's cell models."""

import collections
import json
import re

# Values are kept lane-parallel: a pair of integers (one, zero) whose bit k
# tells whether lane k is 1 or 0. A lane set in neither is X.

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01xX]|\d+|\S")
GATE_OPS = ("and", "or", "nand", "nor", "xor", "xnor", "buf", "not")
ROLES = ("scan_en", "test_mode", "tms", "tdi", "trst_n", "rst_n", "scan_clk", "tck")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


# UDP tables

class Udp:
    def __init__(self, name, ports, sequential, rows):
        self.name = name
        self.ports = ports
        self.sequential = sequential
        self.rows = rows

    @property
    def inputs(self):
        return len(self.ports) - 1

    @property
    def edge_triggered(self):
        return any(edge is not None and output in "01" for _, _, output, edge in self.rows)


def split_fields(text):
    fields = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
        elif char == "(":
            end = text.index(")", position)
            fields.append(text[position + 1:end].strip().replace(" ", "").lower())
            position = end + 1
        else:
            fields.append(char.lower())
            position += 1
    return fields


def read_udps(text):
    udps = {}
    for match in re.finditer(r"\bprimitive\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendprimitive", text, re.S):
        name, ports, body = match.group(1), match.group(2), match.group(3)
        if name in udps:
            continue
        ports = [port.strip() for port in ports.split(",")]
        sequential = re.search(r"\breg\s+" + re.escape(ports[0]) + r"\b", body) is not None
        table = re.search(r"\btable\b(.*?)\bendtable\b", body, re.S).group(1)
        rows = []
        for row in table.split(";"):
            row = row.strip()
            if not row:
                continue
            parts = row.split(":")
            if len(parts) != (3 if sequential else 2):
                raise NetlistError("UDP %s: row %r" % (name, row))
            inputs = split_fields(parts[0])
            if len(inputs) != len(ports) - 1:
                raise NetlistError("UDP %s: row %r has %d inputs" % (name, row, len(inputs)))
            state = parts[1].strip().lower() if sequential else None
            output = parts[-1].strip().lower()
            edges = [index for index, field in enumerate(inputs) if len(field) == 2 or field in "rfpn*"]
            if len(edges) > 1:
                raise NetlistError("UDP %s: row %r has two edges" % (name, row))
            rows.append((inputs, state, output, edges[0] if edges else None))
        udps[name] = Udp(name, ports, sequential, rows)
    return udps


def level_match(field, value, full):
    one, zero = value
    if field == "0":
        return zero
    if field == "1":
        return one
    if field == "x":
        return full & ~(one | zero)
    if field == "?":
        return full
    if field == "b":
        return one | zero
    raise NetlistError("level field %r" % field)


EDGE_SHORT = {"r": ["01"], "f": ["10"], "p": ["01", "0x", "x1"], "n": ["10", "1x", "x0"], "*": ["??"]}


def edge_match(field, old, new, full):
    match = 0
    for pair in EDGE_SHORT.get(field, [field]):
        match |= level_match(pair[0], old, full) & level_match(pair[1], new, full)
    return match


def udp_combinational(udp, values, full):
    one = zero = 0
    left = full
    for inputs, _, output, _ in udp.rows:
        match = left
        for field, value in zip(inputs, values):
            match &= level_match(field, value, full)
        if match:
            if output == "1":
                one |= match
            elif output == "0":
                zero |= match
            left &= ~match
    return one, zero


def udp_event(udp, index, lanes, values, old_value, state, full):
    """New state after input `index` changed from old_value in `lanes`."""
    one, zero = state
    left = lanes
    for edge_pass in (False, True):
        for inputs, state_field, output, edge in udp.rows:
            if not left:
                break
            if edge_pass != (edge is not None):
                continue
            if edge_pass and edge != index:
                continue
            match = left & level_match(state_field, state, full)
            for position, (field, value) in enumerate(zip(inputs, values)):
                if not match:
                    break
                if position == edge:
                    match &= edge_match(field, old_value, value, full)
                else:
                    match &= level_match(field, value, full)
            if not match:
                continue
            if output == "1":
                one, zero = one | match, zero & ~match
            elif output == "0":
                one, zero = one & ~match, zero | match
            elif output == "x":
                one, zero = one & ~match, zero & ~match
            left &= ~match
    # no row: the output goes unknown
    return one & ~left, zero & ~left


def udp_level(udp, values, state, full):
    """State after a level-only look at the inputs, used once at the start of a run."""
    one, zero = state
    left = full
    for inputs, state_field, output, edge in udp.rows:
        if edge is not None:
            continue
        match = left & level_match(state_field, state, full)
        for field, value in zip(inputs, values):
            match &= level_match(field, value, full)
        if not match:
            continue
        if output == "1":
            one, zero = one | match, zero & ~match
        elif output == "0":
            one, zero = one & ~match, zero | match
        elif output == "x":
            one, zero = one & ~match, zero & ~match
        left &= ~match
    return one, zero


# Cell models and netlists

class CellModel:
    def __init__(self, name, inputs, outputs, prims):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.prims = prims


def read_cell_models(path):
    text = open(path).read()
    udps = read_udps(strip_comments(text))
    cells = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        # The timing section only feeds the timing checks.
        body = strip_comments(body.split("// Timing")[0])
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", body, flags=re.S)
        inputs, outputs, regs, prims = [], [], set(), []
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            word = tokens[0]
            names = [token for token in tokens[1:] if token != ","]
            if word == "input":
                inputs += names
            elif word == "output":
                outputs += names
            elif word == "reg":
                regs.update(names)
            elif word == "wire":
                continue
            elif word in GATE_OPS or word in udps:
                start = tokens.index("(")
                terms = [token for token in tokens[start + 1:-1] if token != ","]
                pins = set(inputs) | set(outputs)
                terms = [term[len("delayed_"):] if term.startswith("delayed_") and term[len("delayed_"):] in pins
                         else term for term in terms]
                terms = ["notifier:x" if term in regs else term for term in terms]
                prims.append((word, terms[0], terms[1:]))
            else:
                raise NetlistError("cell %s: statement %r" % (name, statement.strip()[:60]))
        cells[name] = CellModel(name, inputs, outputs, prims)
    return cells, udps


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def read_netlist(path):
    text = strip_comments(open(path).read())
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    body_start = text.index(";", header.end()) + 1
    body = text[body_start:text.rindex("endmodule")]
    ports, directions, instances, assigns = [], {}, [], []
    for statement in re.split(r";", body):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        word = tokens[0]
        if word in ("input", "output", "wire"):
            width = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                for bit in expand(name_of(token), width):
                    if word != "wire":
                        ports.append(bit)
                        directions[bit] = word
            continue
        if word == "assign":
            equal = tokens.index("=")
            assigns.append((net_name(tokens[1:equal]), net_name(tokens[equal + 1:])))
            continue
        master, name = tokens[0], name_of(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            close = tokens.index(")", position + 3)
            pins[pin] = net_name(tokens[position + 3:close]) if close > position + 3 else None
            position = close + 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        instances.append(Instance(name, master, pins))
    return header.group(1), ports, directions, instances, assigns


def net_name(tokens):
    if len(tokens) == 1:
        token = tokens[0]
        if re.match(r"\d+'[bB]", token):
            return "const:" + token[-1].lower()
        return name_of(token)
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return "%s[%s]" % (name_of(tokens[0]), tokens[2])
    raise NetlistError("net reference %r" % " ".join(tokens))


# Flattened network

class Gate:
    __slots__ = ("index", "op", "udp", "out", "ins", "instance")

    def __init__(self, index, op, udp, out, ins, instance):
        self.index = index
        self.op = op
        self.udp = udp
        self.out = out
        self.ins = ins
        self.instance = instance


class Network:
    def __init__(self, netlist_path, cell_model_path, description_path):
        self.cells, self.udps = read_cell_models(cell_model_path)
        self.design, self.ports, self.directions, self.instances, assigns = read_netlist(netlist_path)
        with open(description_path) as handle:
            self.description = json.load(handle)
        self.net_index = {}
        self.net_names = []
        self.gates = []
        self.sites = {}
        self.instance_by_name = {}
        self.storage = {}
        self.macros = []

        for constant in ("const:0", "const:1", "const:x"):
            self.net(constant)
        for port in self.ports:
            self.net(port)
            self.sites["port:" + port] = self.net_index[port]
        for left, right in assigns:
            self.add_gate("buf", None, self.net(left), [self.net(right)], None)

        for instance in self.instances:
            self.instance_by_name[instance.name] = instance
            if PHYSICAL.match(instance.master):
                continue
            model = self.cells.get(instance.master)
            if model is None:
                raise NetlistError("no cell model for %s (%s)" % (instance.name, instance.master))
            self.add_instance(instance, model)

        self.fanout = [[] for _ in self.net_names]
        for gate in self.gates:
            for net in gate.ins:
                self.fanout[net].append(gate.index)
        self.find_storage()
        self.read_chains()

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def add_gate(self, op, udp, out, ins, instance):
        gate = Gate(len(self.gates), op, udp, out, ins, instance)
        self.gates.append(gate)
        return gate

    def add_instance(self, instance, model):
        local = {}
        for pin in model.inputs:
            connected = instance.pins.get(pin)
            if connected is None:
                raise NetlistError("%s: input %s is not connected" % (instance.name, pin))
            # Each input pin gets a net of its own, so that a fault on it
            # stays on that branch.
            pin_net = self.net("%s/%s" % (instance.name, pin))
            self.add_gate("buf", None, pin_net, [self.net(connected)], instance.name)
            local[pin] = pin_net
            self.sites["%s/%s" % (instance.name, pin)] = pin_net
        for pin in model.outputs:
            connected = instance.pins.get(pin)
            net = self.net(connected if connected else "%s/%s" % (instance.name, pin))
            local[pin] = net
            self.sites["%s/%s" % (instance.name, pin)] = net

        def term(name):
            if name in local:
                return local[name]
            if name == "notifier:x":
                return self.net_index["const:x"]
            if re.match(r"\d+'[bB]", name):
                return self.net_index["const:" + name[-1].lower()]
            return self.net("%s/%s" % (instance.name, name))

        for op, out, ins in model.prims:
            udp = self.udps.get(op)
            self.add_gate(op, udp, term(out), [term(name) for name in ins], instance.name)

    def find_storage(self):
        # The storage element of a flop is the sequential UDP that reaches an
        # output pin through buffers and inverters only.
        driver = {gate.out: gate for gate in self.gates}
        for instance in self.instances:
            model = self.cells.get(instance.master)
            if model is None or PHYSICAL.match(instance.master):
                continue
            for pin in model.outputs:
                net = self.sites["%s/%s" % (instance.name, pin)]
                inverted = pin.startswith("QN")
                gate = driver.get(net)
                while gate is not None and gate.op in ("buf", "not") and gate.instance == instance.name:
                    inverted ^= gate.op == "not"
                    gate = driver.get(gate.ins[0])
                if gate is not None and gate.udp is not None and gate.udp.edge_triggered and gate.instance == instance.name:
                    if pin.startswith("Q"):
                        self.storage[instance.name] = (gate.index, inverted)

    def read_chains(self):
        self.chains = []
        chain_cells = set()
        for chain in sorted(self.description["chains"], key=lambda chain: chain["index"]):
            cells = []
            for cell in chain["cells"]:
                if cell["name"] not in self.storage:
                    raise NetlistError("chain %d: %s is not a flop" % (chain["index"], cell["name"]))
                cells.append(cell)
                chain_cells.add(cell["name"])
            if len(cells) != chain["length"]:
                raise NetlistError("chain %d: length %d, %d cells" % (chain["index"], chain["length"], len(cells)))
            self.chains.append({"index": chain["index"], "scan_in": self.net_index[chain["scan_in"]],
                                "scan_out": self.net_index[chain["scan_out"]], "cells": cells})
        self.chain_cells = [cell["name"] for chain in self.chains for cell in chain["cells"]]
        self.other_flops = sorted(name for name in self.storage if name not in chain_cells)

    def role(self, port):
        base = port.split("[")[0]
        if self.directions[port] == "output":
            return "scan_out" if base == "scan_out" else "output"
        if base == "scan_in":
            return "scan_in"
        return base if base in ROLES else "functional"

    def fault_sites(self):
        sites = []
        for port in self.ports:
            sites.append("port:" + port)
        for instance in self.instances:
            if PHYSICAL.match(instance.master):
                continue
            model = self.cells[instance.master]
            for pin in model.inputs + model.outputs:
                sites.append("%s/%s" % (instance.name, pin))
        return sites


# Lane-parallel simulation

class Simulation:
    def __init__(self, network, lanes, forces=None):
        self.network = network
        self.lanes = lanes
        self.full = (1 << lanes) - 1
        count = len(network.net_names)
        self.one = [0] * count
        self.zero = [0] * count
        self.forces = {}
        for net, (mask, one) in (forces or {}).items():
            self.forces[net] = (mask, one & mask, ~one & mask)
        self.state = {}
        self.seen = {}
        self.pending = set()
        self.queue = collections.deque()
        self.queued = [False] * len(network.gates)
        self.one[network.net_index["const:1"]] = self.full
        self.zero[network.net_index["const:0"]] = self.full
        for gate in network.gates:
            if gate.udp is not None:
                self.state[gate.index] = (0, 0)
                self.seen[gate.index] = [(0, 0)] * len(gate.ins)
        for net in self.forces:
            self.write(net, 0, 0)

    def value(self, net):
        return self.one[net], self.zero[net]

    def write(self, net, one, zero):
        force = self.forces.get(net)
        if force is not None:
            mask, forced_one, forced_zero = force
            one = (one & ~mask) | forced_one
            zero = (zero & ~mask) | forced_zero
        if one == self.one[net] and zero == self.zero[net]:
            return
        self.one[net] = one
        self.zero[net] = zero
        for index in self.network.fanout[net]:
            if not self.queued[index]:
                self.queued[index] = True
                self.queue.append(index)

    def evaluate(self, gate):
        full = self.full
        op = gate.op
        values = [(self.one[net], self.zero[net]) for net in gate.ins]
        if op in ("buf", "not"):
            one, zero = values[0]
        elif op in ("and", "nand"):
            one, zero = full, 0
            for a, b in values:
                one &= a
                zero |= b
        elif op in ("or", "nor"):
            one, zero = 0, full
            for a, b in values:
                one |= a
                zero &= b
        else:
            one, zero = values[0]
            for a, b in values[1:]:
                one, zero = (one & b) | (zero & a), (one & a) | (zero & b)
        if op in ("not", "nand", "nor", "xnor"):
            return zero, one
        return one, zero

    def udp_step(self, gate):
        udp = gate.udp
        values = [(self.one[net], self.zero[net]) for net in gate.ins]
        if not udp.sequential:
            return udp_combinational(udp, values, self.full)
        seen = self.seen[gate.index]
        state = self.state[gate.index]
        current = list(seen)
        for index, value in enumerate(values):
            old = seen[index]
            changed = (old[0] ^ value[0]) | (old[1] ^ value[1])
            current[index] = value
            if changed:
                state = udp_event(udp, index, changed, current, old, state, self.full)
                # lanes that did not change keep their state
        self.seen[gate.index] = values
        self.state[gate.index] = state
        return state

    def settle(self, freeze=False):
        gates = self.network.gates
        while self.queue:
            index = self.queue.popleft()
            self.queued[index] = False
            gate = gates[index]
            if gate.udp is None:
                self.write(gate.out, *self.evaluate(gate))
            elif freeze and gate.udp.sequential:
                self.pending.add(index)
            else:
                self.write(gate.out, *self.udp_step(gate))

    def release(self):
        # Every storage element sees its clock change before any data that
        # the change causes, as in a hold-clean circuit.
        gates = self.network.gates
        results = [(index, self.udp_step(gates[index])) for index in sorted(self.pending)]
        self.pending.clear()
        for index, (one, zero) in results:
            self.write(gates[index].out, one, zero)
        self.settle()

    def start(self, inputs, states):
        """All storage at `states` (others X), inputs applied with the clocks low."""
        gates = self.network.gates
        for index, value in states.items():
            self.state[index] = value
        for gate in gates:
            if gate.udp is not None and gate.udp.sequential:
                self.write(gate.out, *self.state[gate.index])
        for net, value in inputs.items():
            self.write(net, *value)
        for gate in gates:
            if not self.queued[gate.index]:
                self.queued[gate.index] = True
                self.queue.append(gate.index)
        self.settle(freeze=True)
        self.pending.clear()
        # Level rows (transparent latches, asynchronous set and clear) act
        # at once; edges are not taken from the all-X start.
        for gate in gates:
            if gate.udp is not None and gate.udp.sequential:
                values = [(self.one[net], self.zero[net]) for net in gate.ins]
                self.seen[gate.index] = values
                self.state[gate.index] = udp_level(gate.udp, values, self.state[gate.index], self.full)
                self.write(gate.out, *self.state[gate.index])
        self.settle()

    def apply(self, inputs):
        for net, value in inputs.items():
            self.write(net, *value)
        self.settle()

    def clock(self, nets, level):
        value = (self.full, 0) if level else (0, self.full)
        for net in nets:
            self.write(net, *value)
        self.settle(freeze=True)
        self.release()


def known(value):
    return value[0] | value[1]


def differs(good, faulty):
    return (good[0] & faulty[1]) | (good[1] & faulty[0])


def lane_masks(count):
    """Masks of `count` binary variables over 2**count lanes."""
    lanes = 1 << count
    masks = []
    for bit in range(count):
        period = 1 << (bit + 1)
        mask = ((1 << (1 << bit)) - 1) << (1 << bit)
        while period < lanes:
            mask |= mask << period
            period *= 2
        masks.append(mask)
    return lanes, masks


# Test protocol

class Oracle:
    """Exhaustive answers for one small circuit under the scan protocol."""

    def __init__(self, network):
        self.network = network
        index = network.net_index
        self.by_role = collections.defaultdict(list)
        for port in network.ports:
            self.by_role[network.role(port)].append(index[port])
        self.clocks = self.by_role["scan_clk"] + self.by_role["tck"]
        self.cells = []
        for chain in network.chains:
            for position, cell in enumerate(chain["cells"]):
                gate, inverted = network.storage[cell["name"]]
                self.cells.append((chain["index"], position, cell["name"], gate, inverted))
        self.others = [network.storage[name] for name in network.other_flops]

    def constants(self, scan_en, full):
        one, zero = (full, 0), (0, full)
        values = {}
        for role, level in (("test_mode", one), ("trst_n", one), ("rst_n", one), ("scan_en", one if scan_en else zero)):
            for net in self.by_role[role]:
                values[net] = level
        for net in self.clocks + self.by_role["scan_in"]:
            values[net] = zero
        for net in self.by_role["tms"] + self.by_role["tdi"]:
            values[net] = zero
        for net in self.by_role["functional"]:
            values[net] = (0, 0)
        return values

    def capture_variables(self, free):
        variables = [("load", cell) for cell in self.cells]
        variables += [("pin", net) for net in self.by_role["tms"] + self.by_role["tdi"]]
        if "functional" in free:
            variables += [("pin", net) for net in self.by_role["functional"]]
        if "others" in free:
            variables += [("other", flop) for flop in self.others]
        return variables

    def capture(self, forces, free=(), assignment=None, settled=None):
        """One capture cycle after a parallel load.

        Without an assignment every load, tms and tdi value (and the free
        unknowns) is enumerated, one lane each. The result maps each sink to
        its value: ("cell", name) is the held value after the edge,
        ("other", name) a flop outside the chains, ("output", port) an output
        port before the edge."""
        network = self.network
        variables = self.capture_variables(free)
        if assignment is None:
            lanes, masks = lane_masks(len(variables))
        else:
            lanes, masks = 1, [assignment.get(variable) for variable in variables]
        full = (1 << lanes) - 1
        simulation = Simulation(network, lanes, {net: (full, full if stuck else 0) for net, stuck in forces})
        inputs = self.constants(False, full)
        states = {gate: broadcast(value, full) for gate, value in (settled or {}).items()}
        for (kind, item), mask in zip(variables, masks):
            value = (mask, full & ~mask) if mask is not None else (0, 0)
            if kind == "load":
                gate, inverted = item[3], item[4]
                states[gate] = value[::-1] if inverted else value
            elif kind == "other":
                states[item[0]] = value
            else:
                inputs[item] = value
        simulation.start(inputs, states)
        sinks = {}
        for port in network.ports:
            if network.role(port) in ("output", "scan_out"):
                sinks[("output", port)] = simulation.value(network.net_index[port])
        simulation.clock(self.clocks, 1)
        for chain, position, name, gate, inverted in self.cells:
            state = simulation.state[gate]
            sinks[("cell", name)] = state[::-1] if inverted else state
        for name, (gate, inverted) in zip(network.other_flops, self.others):
            sinks[("other", name)] = simulation.state[gate]
        return lanes, variables, sinks

    def serial(self, lanes, forces, states, loads):
        """Shift `loads` (held values by chain) through the chains one after
        another and collect what scan_out shows at each unload cycle."""
        network = self.network
        full = (1 << lanes) - 1
        simulation = Simulation(network, lanes, forces)
        chains = {chain["index"]: chain for chain in network.chains}
        shift = max(len(chain["cells"]) for chain in network.chains)
        inputs = self.constants(True, full)
        simulation.start(inputs, states)

        observed = []
        chain_states = []
        for step in range(len(loads) + 1):
            for cycle in range(shift):
                for index, chain in chains.items():
                    length = len(chain["cells"])
                    position = shift - 1 - cycle
                    bit = 0
                    if step < len(loads) and position < length:
                        cell = chain["cells"][position]
                        bit = int(loads[step][index][position]) ^ int(cell["load_inverted"])
                    inputs[chain["scan_in"]] = (full, 0) if bit else (0, full)
                simulation.apply(inputs)
                if step > 0:
                    for index, chain in chains.items():
                        length = len(chain["cells"])
                        if cycle < length:
                            position = length - 1 - cycle
                            expected = loads[step - 1][index][position]
                            if expected in "01":
                                expected = str(int(expected) ^ int(chain["cells"][position]["unload_inverted"]))
                            observed.append((step - 1, index, position, expected,
                                             simulation.value(chain["scan_out"])))
                simulation.clock(self.clocks, 1)
                if step > 0 or cycle == shift - 1:
                    chain_states.append([simulation.state[cell[3]] for cell in self.cells])
                simulation.clock(self.clocks, 0)
        return observed, chain_states

    def storage_gates(self):
        """Sequential UDPs that hold the state of a flop, latch or clock gate."""
        network = self.network
        readers = collections.defaultdict(list)
        for gate in network.gates:
            for net in gate.ins:
                readers[net].append(gate)
        found = []
        for gate in network.gates:
            if gate.udp is not None and gate.udp.sequential:
                if any(reader.udp is None for reader in readers[gate.out]):
                    found.append(gate.index)
        return found

    def control_nets(self):
        """Nets in the combinational fanin of a storage clock, set or clear input."""
        network = self.network
        driver = {gate.out: gate for gate in network.gates}
        stack = []
        for index in self.storage_gates():
            gate = network.gates[index]
            for port in ("clk", "s", "r"):
                if port in gate.udp.ports:
                    stack.append(gate.ins[gate.udp.ports.index(port) - 1])
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            gate = driver.get(net)
            if gate is not None and gate.udp is None:
                stack.extend(gate.ins)
        return seen


def lane_bit(value, lane):
    one, zero = value
    if one >> lane & 1:
        return "1"
    if zero >> lane & 1:
        return "0"
    return "X"


# Fault answers

DETECTED, POSSIBLE, UNDETECTED = "detected", "possible", "undetected"


class Answer:
    def __init__(self, site, stuck):
        self.site = site
        self.stuck = stuck
        self.shift = None
        self.shift_x = None
        self.capture = None
        self.detect_mask = 0
        self.possible_mask = 0
        self.miter = None
        self.category = None
        self.subclass = None
        self.control_path = False
        self.settles_apart = False

    def __repr__(self):
        return "%s/%d %s %s" % (self.site, self.stuck, self.category, self.subclass or "")


def forces_of(network, site, stuck):
    return [(network.sites[site], stuck)]


def scalar(value, lane):
    one, zero = value
    return (1 if one >> lane & 1 else 0), (1 if zero >> lane & 1 else 0)


def broadcast(value, full):
    one, zero = value
    return (full if one else 0), (full if zero else 0)


class FaultOracle:
    def __init__(self, network, integrity_loads):
        self.network = network
        self.oracle = Oracle(network)
        self.integrity_loads = integrity_loads
        self.faults = [(site, stuck) for site in network.fault_sites() for stuck in (0, 1)]

    def settled_states(self):
        """Flops outside the chains after the chains were shifted from an all-X start."""
        network = self.network
        oracle = self.oracle
        forces = [forces_of(network, site, stuck) for site, stuck in self.faults]
        lanes = len(forces) + 1
        full = (1 << lanes) - 1
        merged = {}
        for lane, fault in enumerate(forces, 1):
            for net, stuck in fault:
                mask, one = merged.get(net, (0, 0))
                merged[net] = (mask | 1 << lane, one | (1 << lane if stuck else 0))
        simulation = Simulation(network, lanes, merged)
        simulation.start(oracle.constants(True, full), {})
        shift = max(len(chain["cells"]) for chain in network.chains) + 4
        history = []
        for _ in range(shift):
            simulation.clock(oracle.clocks, 1)
            simulation.clock(oracle.clocks, 0)
            history.append([simulation.state[gate] for gate, _ in oracle.others])
        settled = []
        for lane in range(lanes):
            states = {}
            for (gate, _), last, before in zip(oracle.others, history[-1], history[-2]):
                value = scalar(last, lane)
                states[gate] = value if value == scalar(before, lane) else (0, 0)
            settled.append(states)
        return settled

    def capture(self, forces, settled, free=(), assignment=None):
        return self.oracle.capture(forces, free, assignment, settled)

    def run(self):
        network = self.network
        oracle = self.oracle
        answers = [Answer(site, stuck) for site, stuck in self.faults]
        settled = self.settled_states()

        # shift from an all-X start, every fault in a lane of its own
        forces = [forces_of(network, site, stuck) for site, stuck in self.faults]
        merged = {}
        for lane, fault in enumerate(forces, 1):
            for net, stuck in fault:
                mask, one = merged.get(net, (0, 0))
                merged[net] = (mask | 1 << lane, one | (1 << lane if stuck else 0))
        observed, chain_states = oracle.serial(len(forces) + 1, merged, {}, self.integrity_loads)
        self.shift_errors = []
        for step, chain, position, expected, value in observed:
            if lane_bit(value, 0) != expected:
                self.shift_errors.append("pattern %d chain %d cell %d: scan_out %s, expected %s"
                                         % (step, chain, position, lane_bit(value, 0), expected))
        for lane, answer in enumerate(answers, 1):
            definite = affected = False
            for step, chain, position, expected, value in observed:
                good, faulty = lane_bit(value, 0), lane_bit(value, lane)
                if good != faulty:
                    affected = True
                    if "X" not in (good, faulty) and expected in "01":
                        definite = True
            for states in chain_states:
                if any(lane_bit(state, 0) != lane_bit(state, lane) for state in states):
                    affected = True
            answer.shift = "detected" if definite else ("affected" if affected else "clean")
            answer.shift_x = answer.shift

        # A fault on a clock, set or clear path can leave a cell holding its
        # power-up value for good. It counts as detected when the unload
        # mismatches from every binary start state.
        clock_nets = oracle.control_nets()
        storage = oracle.storage_gates()
        clock_faults = [answer for answer in answers
                        if network.sites[answer.site] in clock_nets and answer.shift == "affected"]
        starts, masks = lane_masks(len(storage))
        if clock_faults:
            lanes = starts * len(clock_faults)
            merged = {}
            states = {}
            for number, answer in enumerate(clock_faults):
                block = ((1 << starts) - 1) << (number * starts)
                net = network.sites[answer.site]
                mask, one = merged.get(net, (0, 0))
                merged[net] = (mask | block, one | (block if answer.stuck else 0))
            for gate, mask in zip(storage, masks):
                one = 0
                for number in range(len(clock_faults)):
                    one |= mask << (number * starts)
                states[gate] = (one, ((1 << lanes) - 1) & ~one)
            observed, _ = oracle.serial(lanes, merged, states, self.integrity_loads)
            for number, answer in enumerate(clock_faults):
                block = ((1 << starts) - 1) << (number * starts)
                caught = 0
                for step, chain, position, expected, value in observed:
                    if expected == "1":
                        caught |= value[1]
                    elif expected == "0":
                        caught |= value[0]
                if caught & block == block:
                    answer.shift = "detected"

        # Capture: every load, tms and tdi value in a lane of its own. Flops
        # outside the chains keep the value they settle to in the fault-free
        # machine, as the netlist model takes them.
        good_runs = {}
        for free, observe in MITERS.values():
            if free not in good_runs:
                good_runs[free] = self.capture([], settled[0], free)
        for lane, answer in enumerate(answers, 1):
            fault = forces_of(network, answer.site, answer.stuck)
            _, _, good = good_runs[()]
            _, _, faulty = self.capture(fault, settled[0])
            answer.settles_apart = settled[lane] != settled[0]
            answer.control_path = network.sites[answer.site] in clock_nets
            detect = possible = 0
            for sink, value in good.items():
                if sink[0] != "cell":
                    continue
                detect |= differs(value, faulty[sink])
                possible |= known(value) & ~known(faulty[sink])
            answer.capture = DETECTED if detect else (POSSIBLE if possible else UNDETECTED)
            answer.detect_mask = detect
            answer.possible_mask = possible & ~detect if not detect else 0
            if answer.capture != DETECTED:
                answer.miter = "UX"
                for name, (free, observe) in MITERS.items():
                    _, _, good = good_runs[free]
                    _, _, faulty = self.capture(fault, settled[0], free)
                    seen = 0
                    for sink, value in good.items():
                        if sink[0] in observe and not (sink[0] == "output" and sink[1] in observe_excluded(network, name)):
                            seen |= differs(value, faulty[sink])
                    if name == "RE" and not seen:
                        answer.miter = "RE"
                        break
                    if name != "RE" and seen:
                        answer.miter = name
                        break
            if answer.shift == "detected":
                answer.category = DETECTED
            elif answer.shift == "affected":
                answer.category = UNDETECTED
            else:
                answer.category = answer.capture
                answer.subclass = answer.miter
        self.settled = settled
        return answers


# Classification miters in the order they are tried: the unknowns made free
# and the sinks observed.
MITERS = {
    "RE": (("functional", "others"), ("cell", "other", "output")),
    "UB": (("functional",), ("cell",)),
    "UO": ((), ("cell", "output")),
    "UN": (("others",), ("cell", "other")),
}


def observe_excluded(network, miter):
    # the boundary-output miter looks at functional outputs and tdo only
    if miter != "UO":
        return ()
    return [port for port in network.ports if network.role(port) == "scan_out"]
