#!/usr/bin/env python3
"""Copy a netlist with the test-mode bypass of every macro's read data cut, for the capture run to fail on."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
OUTPUTS = {"Y", "QN", "Q", "rd_out", "GCLK"}


def nets_of(connection):
    if connection.startswith("{"):
        return [net.strip() for net in connection[1:-1].split(",") if net.strip()]
    return [connection] if connection else []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    instances = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances.append((match, master, name, PIN.findall(body)))

    # Nets of the test_mode tree, with their inversion against the port
    loads = {}
    for match, master, name, pins in instances:
        for pin, connection in pins:
            if pin not in OUTPUTS:
                for net in nets_of(connection):
                    loads.setdefault(net, []).append((master, dict(pins)))
    tree = {"test_mode": 0}
    frontier = ["test_mode"]
    while frontier:
        net = frontier.pop()
        for master, pins in loads.get(net, []):
            if re.match(r"(BUF|HB|INV|CKINV)", master) and pins.get("A") == net and pins.get("Y"):
                if pins["Y"] not in tree:
                    tree[pins["Y"]] = tree[net] ^ bool(re.match(r"(CK)?INV", master))
                    frontier.append(pins["Y"])
    if len(tree) < 2:
        sys.exit("cut_read_bypass: no test_mode tree found")

    # Read data of every macro
    read_nets = {}
    for match, master, name, pins in instances:
        if master.startswith("fakeram"):
            for pin, connection in pins:
                if pin == "rd_out":
                    for net in nets_of(connection):
                        read_nets[net] = name
    if not read_nets:
        sys.exit("cut_read_bypass: no macro read data found")

    # Tie the test_mode inputs of every cell that also takes read data to
    # their service value, so the read data pass in test mode too
    edits = []
    cut = {}
    for match, master, name, pins in instances:
        macros = {read_nets[net] for pin, connection in pins if pin not in OUTPUTS
                  for net in nets_of(connection) if net in read_nets}
        selects = [(pin, connection) for pin, connection in pins if pin not in OUTPUTS and connection in tree]
        if not macros or not selects:
            continue
        body = match.group(0)
        for pin, connection in selects:
            body = re.sub(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(connection)),
                          ".%s(1'b%d)" % (pin, tree[connection]), body)
        edits.append((match.start(), match.end(), body))
        for macro in macros:
            cut[macro] = cut.get(macro, 0) + 1

    # Synthesis may merge a bypass into the read mux behind it, where the
    # select is no longer a test_mode net, so only the plain ones are cut
    if not cut:
        sys.exit("cut_read_bypass: no bypass cell found next to any macro")

    pieces = []
    position = 0
    for start, end, body in edits:
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    with open(args.output, "w") as handle:
        handle.write("".join(pieces))
    print("cut the read-data bypass in %d cells (test_mode tree of %d nets), %d of %d macros:"
          % (len(edits), len(tree), len(cut), len(set(read_nets.values()))))
    for macro in sorted(cut):
        print("  %s %d cells" % (macro.lstrip("\\"), cut[macro]))


if __name__ == "__main__":
    main()
