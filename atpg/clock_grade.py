# Grading of clock network faults by their effect on shifting

from collections import defaultdict

import netlist_model as nm
import three_valued

# A clock net is held as (one and zero in the low phase, one and zero in the
# high phase, steady), one bit per machine. Steady means that the net cannot
# change between the phases even where its value is unknown.


def steady_mask(value):
    low_one, low_zero, high_one, high_zero, steady = value
    return steady | (low_one & high_one) | (low_zero & high_zero)


def force(value, mask_one, mask_zero):
    if not (mask_one | mask_zero):
        return value
    low_one, low_zero, high_one, high_zero, steady = value
    keep = ~(mask_one | mask_zero)
    return ((low_one & keep) | mask_one, (low_zero & keep) | mask_zero,
            (high_one & keep) | mask_one, (high_zero & keep) | mask_zero, steady | mask_one | mask_zero)


def driver_order(design):
    order, state = [], {}
    for start in sorted(design.clock_cells):
        stack = [(start, False)]
        while stack:
            index, done = stack.pop()
            if done:
                order.append(index)
                continue
            if state.get(index):
                continue
            state[index] = 1
            stack.append((index, True))
            for pin, net in design.pin_list[index]:
                if pin in design.output_pins[index] or net is None:
                    continue
                source = design.driver.get(design.net(net))
                if source and source[0] != "port" and source[0] in design.clock_cells and not state.get(source[0]):
                    stack.append((source[0], False))
    return order


def evaluate_cell(cell, pins, full, name):
    steady = full
    for value in pins.values():
        steady &= steady_mask(value)
    phases = []
    for phase in (0, 1):
        local = {pin: (value[2 * phase], value[2 * phase + 1]) for pin, value in pins.items()}
        pending = list(cell.prims)
        while pending:
            rest = []
            for op, out, ins in pending:
                if all(i in local for i in ins):
                    local[out] = three_valued.gate(three_valued.OPCODE[op], [local[i] for i in ins], full)
                else:
                    rest.append((op, out, ins))
            if len(rest) == len(pending):
                nm.fail(f"{name}: clock cell primitives do not resolve")
            pending = rest
        phases.append(local)
    return {pin: phases[0][pin] + phases[1][pin] + (steady,) for pin in cell.outputs}


def evaluate_clock_gate(clock, enable_one, enable_zero):
    # The latch follows the enable while CLK is low and holds it while CLK is high.
    low_one, low_zero, high_one, high_zero, _ = clock
    open_low = low_zero | (low_one & high_zero)
    latch_low = (enable_one & open_low, enable_zero & open_low)
    latch_high = ((enable_one & high_zero) | (latch_low[0] & high_one),
                  (enable_zero & high_zero) | (latch_low[1] & high_one))
    return (low_one & latch_low[0], low_zero | latch_low[1],
            high_one & latch_high[0], high_zero | latch_high[1], steady_mask(clock))


def write_clock_faults(design, builder, faults, chains, path, log):
    # bit 0 is the good machine, bit k the k-th clock fault
    clock_faults = [f for f, label in enumerate(faults.classes) if label == "clock"]
    full = (1 << (len(clock_faults) + 1)) - 1
    forced = defaultdict(lambda: [0, 0])
    for bit, fid in enumerate(clock_faults, start=1):
        forced[faults.sites[fid // 2][0]][fid % 2] |= 1 << bit

    def pin_value(value, key):
        masks = forced.get(key)
        return value if masks is None else force(value, masks[1], masks[0])

    # logic that feeds the clock network, in shift
    one, zero, _ = nm.initial_values(builder, nm.SHIFT, 1)
    three_valued.run(builder.program(), one, zero, 1)

    nets = {}
    for bit in design.clock_ports:
        toggling = nm.port_role(bit) in nm.CLOCK_ROLES
        value = (0, full, full, 0, 0) if toggling else (0, 0, 0, 0, 0)
        nets[design.net(bit)] = pin_value(value, ("port", bit))

    def net_value(net):
        if net in nets:
            return nets[net]
        node = builder.net_node.get(net)
        if node is None:
            nm.fail(f"clock network reads net {net} with no value")
        level_one = full if one[node] else 0
        level_zero = full if zero[node] else 0
        return (level_one, level_zero, level_one, level_zero, full)

    for index in driver_order(design):
        inst = design.instances[index]
        pins = {pin: pin_value(net_value(design.net(net)), (index, pin))
                for pin, net in design.pin_list[index] if pin not in design.output_pins[index]}
        if design.kind[index] == "icg":
            enable = builder.enable[(index,)]
            outputs = {"GCLK": evaluate_clock_gate(pins["CLK"], full if one[enable] else 0,
                                                   full if zero[enable] else 0)}
        else:
            outputs = evaluate_cell(design.cells[inst.master], pins, full, inst.name)
        for pin, value in outputs.items():
            net = design.pin_net[index][pin]
            if net is not None:
                nets[net] = pin_value(value, (index, pin))

    def clock_pin(name):
        index = design.by_name[name]
        return pin_value(net_value(design.pin_net[index]["CLK"]), (index, "CLK"))

    # stopped chain cells with clocked cells after them
    detected = 0
    reason = {}
    for chain in chains:
        stops = []
        lockups = {l["after_cells"]: l["name"] for l in chain["lockups"]}
        for position, cell in enumerate(chain["cells"]):
            if position in lockups:
                stops.append((lockups[position], "latch"))
            stops.append((cell["name"], "flop"))
        clocked = full
        for name, kind in reversed(stops):
            value = clock_pin(name)
            low_one, low_zero, high_one, high_zero, _ = value
            if not low_zero & high_one & 1:
                nm.fail(f"{name} has no known clock in the good machine")
            if kind == "flop":
                stopped = steady_mask(value)
                label = "no_edge"
                passes = low_zero & high_one
            else:
                # A latch that is always open still passes the shift data in a zero-delay cycle.
                stopped = low_one & high_one
                label = "never_transparent"
                passes = low_zero
            new = stopped & clocked & ~detected & ~1
            detected |= new
            while new:
                low_bit = new & -new
                reason[low_bit.bit_length() - 1] = f"{label}:chain{chain['index']}:{name}"
                new ^= low_bit
            clocked &= passes

    with open(path, "w") as out:
        out.write("# fid status reason\n")
        for bit, fid in enumerate(clock_faults, start=1):
            if detected >> bit & 1:
                out.write(f"{fid} CK-DT {reason[bit]}\n")
            else:
                out.write(f"{fid} CK-ND no_stopped_chain_cell_with_clocked_successors\n")
    count = bin(detected).count("1")
    log.append(f"clock faults {len(clock_faults)}, CK-DT {count}, CK-ND {len(clock_faults) - count}")
