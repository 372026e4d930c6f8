#!/usr/bin/env python3
"""Fan-in cones of the changed registers, from the resynthesized netlist.

Usage: eco_cones.py NETLIST OUT.tcl LEF... -- REGISTER_PREFIX... [-- NEW/PIN=OLD/PIN...]

Writes the registers that the patched RTL changed, and every gate between
them and the registers or ports that feed them, as Tcl lists for the
layout ECO. A leaf is named by what drives it in both netlists: a
register by its RTL name and pin, or a top port. Buffers are looked
through, since layout repair buffers the nets again. NEW/PIN=OLD/PIN names
a net of the new netlist that the release layout already has, by the cells
that drive it in each.
"""

import re
import sys


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        kind = statement.split()[0]
        if kind in ("input", "output", "inout"):
            words = statement[len(kind):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", words)
            if width:
                high, low, name = int(width.group(1)), int(width.group(2)), width.group(3)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = kind
            else:
                ports[words] = kind
            continue
        if kind == "wire":
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            sys.exit("eco_cones: cannot read statement: %s" % statement[:120])
        master, name, pins_text = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins_text):
            pins[pin] = net.strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    return ports, cells


def is_register(master):
    return re.match(r"(DFF|SDF|ASYNC_DFF|DLL|DHL)", master) is not None


def rtl_name(cell_name):
    return cell_name.split("$")[0]


def main():
    if "--" not in sys.argv:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    netlist, out_path = sys.argv[1:3]
    lefs = sys.argv[3:split]
    prefixes = sys.argv[split + 1:]
    known = {}
    if "--" in prefixes:
        split = prefixes.index("--")
        for pair in prefixes[split + 1:]:
            new_driver, old_driver = pair.split("=")
            known[tuple(new_driver.rsplit("/", 1))] = old_driver.rsplit("/", 1)
        prefixes = prefixes[:split]

    directions = read_directions(lefs)
    ports, cells = read_netlist(netlist)

    def direction(master, pin):
        if (master, pin) not in directions:
            sys.exit("eco_cones: no direction for %s/%s in the LEFs" % (master, pin))
        return directions[(master, pin)]

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if direction(master, pin) == "OUTPUT":
                if net in drivers:
                    sys.exit("eco_cones: net %s has two drivers" % net)
                drivers[net] = (name, pin)

    changed = sorted(name for name, (master, pins) in cells.items()
                     if is_register(master) and any(rtl_name(name) == prefix
                                                    or rtl_name(name).startswith(prefix + "[")
                                                    for prefix in prefixes))
    if not changed:
        sys.exit("eco_cones: no register matches %s" % " ".join(prefixes))

    # Walk back from every data, set and reset pin to registers and ports
    gates = []
    seen = set()
    net_refs = {}

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        if re.match(r"\d+'b[01]$", net):
            sys.exit("eco_cones: constant %s on a cone pin" % net)
        if net in ports:
            ref = "port {%s}" % net
        elif net not in drivers:
            sys.exit("eco_cones: net %s has no driver" % net)
        else:
            driver, pin = drivers[net]
            master = cells[driver][0]
            if (driver, pin) in known:
                ref = "driver {%s} %s" % tuple(known[(driver, pin)])
            elif re.match(r"(BUF|HB)", master):
                ref = reference(cells[driver][1]["A"])
            elif is_register(master):
                ref = "register {%s} %s" % (rtl_name(driver), pin)
            elif master.startswith("fakeram"):
                sys.exit("eco_cones: cone reaches macro %s" % driver)
            else:
                ref = "new {eco_net_%d}" % len(net_refs)
                net_refs[net] = ref
                copy_gate(driver)
        net_refs[net] = ref
        return ref

    def copy_gate(name):
        if name in seen:
            return
        seen.add(name)
        master, pins = cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            connections.append("%s {%s}" % (pin, reference(net)))
        gates.append((name, master, connections))

    registers = []
    for name in changed:
        master, pins = cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK" or direction(master, pin) == "OUTPUT":
                continue
            connections.append("%s {%s}" % (pin, reference(net)))
        output = [pin for pin in pins if direction(master, pin) == "OUTPUT"]
        if output != ["QN"]:
            sys.exit("eco_cones: register %s has outputs %s, expected QN" % (name, output))
        registers.append((name, master, connections))

    with open(out_path, "w") as out:
        out.write("# Written by eco/eco_cones.py from %s\n" % netlist)
        out.write("set eco_registers {\n")
        for name, master, connections in registers:
            out.write("  {{%s} %s {%s}}\n" % (name, master, " ".join(connections)))
        out.write("}\n")
        out.write("set eco_gates {\n")
        for index, (name, master, connections) in enumerate(gates):
            out.write("  {{eco_cell_%d} %s {%s} {%s}}\n" % (index, master, " ".join(connections), name))
        out.write("}\n")
    for new_driver in known:
        if new_driver not in drivers.values():
            sys.exit("eco_cones: no cell %s/%s in %s" % (new_driver + (netlist,)))
    print("eco_cones: %d registers, %d gates in their cones" % (len(registers), len(gates)))


main()
