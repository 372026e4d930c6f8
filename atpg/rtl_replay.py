#!/usr/bin/env python3
"""Data of the RTL replay bench: chain cells mapped to RTL register bits, and the patterns."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

CHAINS = 16
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
KEYWORDS = {
    "always", "and", "assign", "automatic", "begin", "case", "else", "end", "endcase", "for", "function",
    "generate", "genvar", "if", "initial", "inout", "input", "integer", "localparam", "logic", "module",
    "negedge", "not", "or", "output", "parameter", "posedge", "reg", "return", "signed", "task", "while", "wire",
}


def fail(message):
    sys.exit("rtl_replay: " + message)


# Test description

def load_description(path):
    with open(path) as handle:
        description = json.load(handle)
    chains = description["chains"]
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        fail("expected chains 0 to 15 in %s" % path)
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            fail("chain %d lists %d cells for a length of %d" % (chain["index"], len(chain["cells"]), chain["length"]))
    return description


def chain_cells(description):
    cells = []
    for chain in description["chains"]:
        for position, cell in enumerate(chain["cells"]):
            cells.append((chain["index"], position, cell["name"]))
    return cells


# Elaborated RTL from the simulator's dump

def read_scopes(vcd_path):
    """Every variable of the dump as {scope path: {name: (kind, msb, lsb, ranged)}}."""
    scopes = {}
    stack = []
    with open(vcd_path) as handle:
        text = handle.read().split("$enddefinitions", 1)[0]
    for command in re.finditer(r"\$(\w+)(.*?)\$end", text, re.S):
        keyword, body = command.group(1), command.group(2).split()
        if keyword == "scope":
            stack.append(body[1])
            scopes.setdefault(tuple(stack), {})
        elif keyword == "upscope":
            stack.pop()
        elif keyword == "var":
            kind, width, name = body[0], int(body[1]), body[3]
            msb, lsb = width - 1, 0
            if len(body) > 4:
                bounds = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", body[4])
                if not bounds:
                    fail("cannot read the range %s of %s" % (body[4], ".".join(stack + [name])))
                msb = int(bounds.group(1))
                lsb = int(bounds.group(2)) if bounds.group(2) is not None else msb
            if abs(msb - lsb) + 1 != width:
                fail("range and width disagree for %s" % ".".join(stack + [name]))
            scopes[tuple(stack)][name] = (kind, msb, lsb, len(body) > 4)
    if stack:
        fail("%s ends inside a scope" % vcd_path)
    return scopes


# RTL source: instances, generate labels and registers by module

def skip_parens(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return len(text)


def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"`\w+[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    info = {}
    for name, body in modules.items():
        instances = {}
        for match in re.finditer(r"\b([A-Za-z_]\w*)\s*(?=#|[A-Za-z_])", body):
            kind = match.group(1)
            if kind in KEYWORDS:
                continue
            position = match.end()
            if body[position] == "#":
                position = skip_parens(body, body.index("(", position))
            instance = re.match(r"\s*([A-Za-z_]\w*)\s*\(", body[position:])
            if instance and instance.group(1) not in KEYWORDS:
                instances[instance.group(1)] = kind
        labels = set(re.findall(r"\bbegin\s*:\s*(\w+)", body))
        registers = set(re.findall(r"^\s*(\w+)\s*(?:\[[^\]]*\])?\s*<=", body, re.M))
        info[name] = {"instances": instances, "labels": labels, "registers": registers}
    return info


def module_of_scopes(scopes, modules, top):
    """Module of each scope, None for cells outside the RTL (kit cells, macro models)."""
    owner = {}
    for path in sorted(scopes, key=len):
        if len(path) == 1:
            if path[0] != top:
                fail("the dump's top scope is %s, not %s" % (path[0], top))
            owner[path] = top
            continue
        parent = owner[path[:-1]]
        label = re.sub(r"\[\d+\]$", "", path[-1])
        if parent is None or parent not in modules:
            owner[path] = None
        elif label in modules[parent]["labels"]:
            owner[path] = parent
        elif path[-1] in modules[parent]["instances"]:
            kind = modules[parent]["instances"][path[-1]]
            owner[path] = kind if kind in modules else None
        else:
            fail("scope %s is neither an instance nor a generate block of %s" % (".".join(path), parent))
    return owner


# Chain cell to register bit

def split_cell(name):
    """Scope path, variable and bit of a chain cell, bit None for a scalar."""
    register = CELL_SUFFIX.sub("", name)
    if register == name:
        return None
    parts = re.findall(r"[^.\[\]]+(?:\[\d+\])?", register)
    if ".".join(parts) != register:
        return None
    last = re.fullmatch(r"([^\[\]]+)(?:\[(\d+)\])?", parts[-1])
    bit = int(last.group(2)) if last.group(2) is not None else None
    return tuple(parts[:-1]), last.group(1), bit


def map_cells(cells, scopes, owner, modules, top):
    mapped = []
    unmapped = []
    for chain, position, name in cells:
        split = split_cell(name)
        if split is None:
            unmapped.append((chain, position, name, "no flop suffix or unreadable name"))
            continue
        path, variable, bit = split
        scope = (top,) + path
        if scope not in scopes:
            unmapped.append((chain, position, name, "no scope %s" % ".".join(scope)))
            continue
        if variable not in scopes[scope]:
            unmapped.append((chain, position, name, "no variable %s in %s" % (variable, ".".join(scope))))
            continue
        kind, msb, lsb, ranged = scopes[scope][variable]
        module = owner[scope]
        if module is None or variable not in modules[module]["registers"]:
            unmapped.append((chain, position, name, "%s is not a register of the RTL" % variable))
            continue
        if bit is None and ranged:
            unmapped.append((chain, position, name, "%s is a vector but the cell names no bit" % variable))
            continue
        if bit is not None and not min(msb, lsb) <= bit <= max(msb, lsb):
            unmapped.append((chain, position, name, "bit %d outside [%d:%d]" % (bit, msb, lsb)))
            continue
        reference = ".".join(path + (variable,))
        if bit is not None:
            reference += "[%d]" % bit
        mapped.append((chain, position, name, reference, scope, variable, bit))
    return mapped, unmapped


def register_bits(scopes, owner, modules):
    bits = set()
    for scope, variables in scopes.items():
        module = owner[scope]
        if module is None:
            continue
        for variable, (kind, msb, lsb, ranged) in variables.items():
            if kind != "reg" or variable not in modules[module]["registers"]:
                continue
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                bits.add((scope, variable, bit if ranged else None))
    return bits


def write_cells_svh(path, mapped, source):
    count = len(mapped)
    lines = ["// Generated by atpg/rtl_replay.py from %s" % source, ""]
    lines.append("localparam int CELLS = %d;" % count)
    lines.append("localparam int CELL_CHAIN [CELLS] = '{%s};" % ", ".join(str(cell[0]) for cell in mapped))
    lines.append("localparam int CELL_POSITION [CELLS] = '{%s};" % ", ".join(str(cell[1]) for cell in mapped))
    lines.append("localparam string CELL_NAME [CELLS] = '{\n%s};" %
                 ",\n".join("  %s" % json.dumps(cell[3]) for cell in mapped))
    lines += ["", "task automatic load_cells(input logic [CELLS-1:0] held);"]
    lines += ["  dut.%s = held[%d];" % (cell[3], index) for index, cell in enumerate(mapped)]
    lines += ["endtask", "", "function automatic logic [CELLS-1:0] read_cells();"]
    lines += ["  read_cells[%d] = dut.%s;" % (index, cell[3]) for index, cell in enumerate(mapped)]
    lines += ["endfunction"]
    Path(path).write_text("\n".join(lines) + "\n")


def command_map(arguments):
    description = load_description(arguments.description)
    cells = chain_cells(description)
    scopes = read_scopes(arguments.vcd)
    modules = read_modules(arguments.rtl)
    owner = module_of_scopes(scopes, modules, arguments.top)
    mapped, unmapped = map_cells(cells, scopes, owner, modules, arguments.top)

    # Two cells on one register bit cannot be loaded apart
    seen = {}
    for cell in mapped:
        if cell[3] in seen:
            unmapped.append((cell[0], cell[1], cell[2], "same register bit as %s" % seen[cell[3]]))
        seen[cell[3]] = cell[2]

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("cell_map.txt", "unchained.txt", "unmapped.txt", "rtl_replay_cells.svh"):
        (out / stale).unlink(missing_ok=True)
    with open(out / "cell_map.txt", "w") as handle:
        handle.write("# chain position cell register\n")
        for cell in mapped:
            handle.write("%d %d %s %s\n" % cell[:4])

    chained = {(cell[4], cell[5], cell[6]) for cell in mapped}
    outside = sorted(register_bits(scopes, owner, modules) - chained, key=lambda bit: (bit[0], bit[1], bit[2] or 0))
    with open(out / "unchained.txt", "w") as handle:
        handle.write("# RTL register bits with no chain cell\n")
        for scope, variable, bit in outside:
            handle.write(".".join(scope[1:] + (variable,)) + ("" if bit is None else "[%d]" % bit) + "\n")

    print("rtl_replay: %d chain cells, %d mapped to RTL registers, %d unmapped; %d RTL register bits outside the chains"
          % (len(cells), len(mapped), len(unmapped), len(outside)))
    if unmapped:
        with open(out / "unmapped.txt", "w") as handle:
            for chain, position, name, reason in unmapped:
                handle.write("%d %d %s %s\n" % (chain, position, name, reason))
        for chain, position, name, reason in unmapped[:40]:
            print("rtl_replay: unmapped chain %d position %d %s: %s" % (chain, position, name, reason))
        fail("%d chain cells have no RTL register bit (list in %s)" % (len(unmapped), out / "unmapped.txt"))
    write_cells_svh(out / "rtl_replay_cells.svh", mapped, arguments.description)


# Patterns

def read_patterns(path, lengths):
    patterns = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = "%s:%d" % (path, number)
            if words[0] == "chains":
                if header is not None or len(words) != CHAINS + 2 or words[1] != str(CHAINS):
                    fail("%s: bad chains line" % where)
                header = [int(word) for word in words[2:]]
                if header != lengths:
                    fail("%s: chain lengths %s differ from the test description's %s" % (where, header, lengths))
            elif header is None:
                fail("%s: record before the chains line" % where)
            elif words[0] == "pattern" and len(words) == 3 and words[2] in ("integrity", "random", "deterministic"):
                patterns.append({"number": int(words[1]), "kind": words[2], "where": where,
                                 "force": {}, "load": {}, "unload": {}})
            elif not patterns:
                fail("%s: record before the first pattern" % where)
            elif words[0] == "force" and len(words) == 3 and words[1] in ("tms", "tdi") and words[2] in ("0", "1"):
                if words[1] in patterns[-1]["force"]:
                    fail("%s: %s forced twice" % (where, words[1]))
                patterns[-1]["force"][words[1]] = words[2]
            elif words[0] in ("load", "unload") and len(words) == 3:
                chain = int(words[1])
                allowed = "01" if words[0] == "load" else "01X"
                if not 0 <= chain < CHAINS or chain in patterns[-1][words[0]]:
                    fail("%s: bad or repeated chain %s" % (where, words[1]))
                if len(words[2]) != lengths[chain] or words[2].strip(allowed):
                    fail("%s: %s of chain %d must be %d bits of %s" % (where, words[0], chain, lengths[chain], allowed))
                patterns[-1][words[0]][chain] = words[2]
            else:
                fail("%s: cannot read %r" % (where, line.strip()))
    if header is None or not patterns:
        fail("%s holds no chains line or no pattern" % path)
    for pattern in patterns:
        for field in ("load", "unload"):
            if len(pattern[field]) != CHAINS:
                fail("%s: pattern %d lacks %s of some chain" % (pattern["where"], pattern["number"], field))
        capture = pattern["kind"] != "integrity"
        if capture and set(pattern["force"]) != {"tms", "tdi"}:
            fail("%s: capture pattern %d must force tms and tdi" % (pattern["where"], pattern["number"]))
        if not capture and pattern["force"]:
            fail("%s: integrity pattern %d has no capture to force" % (pattern["where"], pattern["number"]))
    return patterns


def read_cell_map(path):
    order = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#"):
                chain, position = line.split()[:2]
                order.append((int(chain), int(position)))
    return order


def flat_bits(pattern, field, order):
    """Bits in the order of the cell map, written most significant (last cell) first."""
    bits = [pattern[field][chain][position] for chain, position in order]
    return "".join(reversed(bits)).replace("X", "x")


def command_patterns(arguments):
    description = load_description(arguments.description)
    lengths = [chain["length"] for chain in description["chains"]]
    order = read_cell_map(arguments.cell_map)
    if len(order) != sum(lengths):
        fail("the cell map holds %d cells, the chains %d" % (len(order), sum(lengths)))
    patterns = read_patterns(arguments.patterns, lengths)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for field in ("load", "unload"):
        with open(out / ("%s.mem" % field), "w") as handle:
            for pattern in patterns:
                handle.write(("1" if field == "unload" else "") + flat_bits(pattern, field, order) + "\n")

    def table(values):
        return "'{%s}" % ", ".join(values)

    lines = [
        "// Generated by atpg/rtl_replay.py from %s" % arguments.patterns,
        "",
        "localparam int PATTERNS = %d;" % len(patterns),
        "localparam int PATTERN_NUMBER [PATTERNS] = %s;" % table(str(pattern["number"]) for pattern in patterns),
        "localparam bit PATTERN_CAPTURE [PATTERNS] = %s;" %
        table("1" if pattern["kind"] != "integrity" else "0" for pattern in patterns),
        "localparam bit PATTERN_TMS [PATTERNS] = %s;" % table(pattern["force"].get("tms", "0") for pattern in patterns),
        "localparam bit PATTERN_TDI [PATTERNS] = %s;" % table(pattern["force"].get("tdi", "0") for pattern in patterns),
        "localparam string LOAD_FILE = %s;" % json.dumps(str((out / "load.mem").resolve())),
        "localparam string UNLOAD_FILE = %s;" % json.dumps(str((out / "unload.mem").resolve())),
    ]
    (out / "rtl_replay_patterns.svh").write_text("\n".join(lines) + "\n")
    kinds = {}
    for pattern in patterns:
        kinds[pattern["kind"]] = kinds.get(pattern["kind"], 0) + 1
    masked = sum(bits.count("X") for pattern in patterns for bits in pattern["unload"].values())
    print("rtl_replay: %d patterns (%s), %d unload bits masked of %d" %
          (len(patterns), ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())),
           masked, len(patterns) * sum(lengths)))


# Patterns of our own for bringing up the bench

def write_patterns(path, lengths, patterns):
    with open(path, "w") as handle:
        handle.write("chains %d %s\n" % (CHAINS, " ".join(str(length) for length in lengths)))
        for pattern in patterns:
            handle.write("pattern %d %s\n" % (pattern["number"], pattern["kind"]))
            for pin in ("tms", "tdi"):
                if pin in pattern["force"]:
                    handle.write("force %s %s\n" % (pin, pattern["force"][pin]))
            for field in ("load", "unload"):
                for chain in range(CHAINS):
                    handle.write("%s %d %s\n" % (field, chain, pattern[field][chain]))


def command_seed(arguments):
    description = load_description(arguments.description)
    lengths = [chain["length"] for chain in description["chains"]]
    generator = random.Random(arguments.seed)
    patterns = []

    # Integrity pattern: 0011 from each chain's first cell
    loads = {chain: "".join("0011"[position % 4] for position in range(length)) for chain, length in enumerate(lengths)}
    patterns.append({"number": 0, "kind": "integrity", "force": {}, "load": loads, "unload": dict(loads)})

    for number in range(1, arguments.count + 1):
        loads = {chain: "".join(generator.choice("01") for _ in range(length)) for chain, length in enumerate(lengths)}
        force = {"tms": generator.choice("01"), "tdi": generator.choice("01")}
        unloads = {chain: "X" * length for chain, length in enumerate(lengths)}
        patterns.append({"number": number, "kind": "random", "force": force, "load": loads, "unload": unloads})
    write_patterns(arguments.out, lengths, patterns)


def command_expect(arguments):
    """Take the expected unloads of capture patterns from a recorded replay."""
    description = load_description(arguments.description)
    lengths = [chain["length"] for chain in description["chains"]]
    order = read_cell_map(arguments.cell_map)
    patterns = read_patterns(arguments.patterns, lengths)
    with open(arguments.record) as handle:
        records = [line.split() for line in handle if line.strip()]
    if len(records) != len(patterns):
        fail("%s holds %d records for %d patterns" % (arguments.record, len(records), len(patterns)))
    for pattern, record in zip(patterns, records):
        if int(record[0]) != pattern["number"] or len(record[1]) != len(order):
            fail("record %s does not fit pattern %d" % (record[0], pattern["number"]))
        if pattern["kind"] == "integrity":
            continue
        seen = record[1][::-1].upper().replace("Z", "X")
        unloads = {chain: ["X"] * length for chain, length in enumerate(lengths)}
        for (chain, position), value in zip(order, seen):
            unloads[chain][position] = value
        pattern["unload"] = {chain: "".join(bits) for chain, bits in unloads.items()}
    write_patterns(arguments.out, lengths, patterns)


def read_model_flops(path):
    flops = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("flop "):
                words = line.split()
                fields = dict(word.split("=", 1) for word in words[3:])
                flops.append((int(words[1]), words[2], int(fields["next"]), int(fields["chain"]),
                              int(fields["position"]), int(fields["held"])))
    if not flops:
        fail("%s holds no flops" % path)
    return flops


def evaluate_model(path, patterns, states):
    """One capture cycle of the netlist's model for all patterns at once.

    Each node is a pair of masks over the patterns, the bits known to be 1
    and the bits known to be 0. states gives the pair of every flop index.
    """
    full = (1 << len(patterns)) - 1
    ones = []
    zeros = []

    def pattern_mask(pin):
        return sum(1 << index for index, pattern in enumerate(patterns) if pattern["force"][pin] == "1")

    force = {pin: pattern_mask(pin) for pin in ("tms", "tdi")}
    roles = {"test_mode": (full, 0), "trst_n": (full, 0), "rst_n": (full, 0), "scan_en": (0, full),
             "scan_in": (0, full), "scan_clk": (0, full), "tck": (0, full), "functional": (0, 0),
             "tms": (force["tms"], full & ~force["tms"]), "tdi": (force["tdi"], full & ~force["tdi"])}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] in ("site", "output", "macro_pin", "flop"):
                continue
            node = int(words[1])
            if node != len(ones):
                fail("%s: node %d out of order" % (path, node))
            kind = words[0]
            if kind == "input":
                if words[3] not in roles:
                    fail("%s: input role %s" % (path, words[3]))
                value = roles[words[3]]
            elif kind == "const":
                value = (full, 0) if words[2] == "1" else (0, full)
            elif kind == "unknown":
                value = (0, 0)
            elif kind == "state":
                value = states[int(words[2])]
            elif kind == "gate":
                operation = words[2]
                inputs = [int(word) for word in words[3:]]
                if operation in ("buf", "not"):
                    value = (ones[inputs[0]], zeros[inputs[0]])
                elif operation in ("and", "nand"):
                    one, zero = full, 0
                    for index in inputs:
                        one &= ones[index]
                        zero |= zeros[index]
                    value = (one, zero)
                elif operation in ("or", "nor"):
                    one, zero = 0, full
                    for index in inputs:
                        one |= ones[index]
                        zero &= zeros[index]
                    value = (one, zero)
                elif operation in ("xor", "xnor"):
                    one, zero = ones[inputs[0]], zeros[inputs[0]]
                    for index in inputs[1:]:
                        high, low = ones[index], zeros[index]
                        one, zero = (one & low) | (zero & high), (one & high) | (zero & low)
                    value = (one, zero)
                else:
                    fail("%s: gate %s" % (path, operation))
                if operation in ("not", "nand", "nor", "xnor"):
                    value = (value[1], value[0])
            else:
                fail("%s: cannot read %r" % (path, line.strip()))
            ones.append(value[0])
            zeros.append(value[1])
    return ones, zeros


def command_model_expect(arguments):
    """Expected unloads of capture patterns from the netlist's cycle model."""
    description = load_description(arguments.description)
    lengths = [chain["length"] for chain in description["chains"]]
    patterns = read_patterns(arguments.patterns, lengths)
    captures = [pattern for pattern in patterns if pattern["kind"] != "integrity"]
    flops = read_model_flops(arguments.model)
    names = {(chain, position): name for chain, position, name in chain_cells(description)}

    states = {}
    for index, name, _, chain, position, held in flops:
        if chain < 0:
            continue
        if names.get((chain, position)) != name:
            fail("model flop %s is not cell %d of chain %d in the test description" % (name, position, chain))
        one = zero = 0
        for bit, pattern in enumerate(captures):
            if int(pattern["load"][chain][position]) ^ held:
                one |= 1 << bit
            else:
                zero |= 1 << bit
        states[index] = (one, zero)
    ones, zeros = evaluate_model(arguments.model, captures, states)

    unloads = [{chain: ["X"] * length for chain, length in enumerate(lengths)} for _ in captures]
    for index, name, next_node, chain, position, held in flops:
        if chain < 0:
            continue
        for bit in range(len(captures)):
            if (ones[next_node] >> bit) & 1:
                unloads[bit][chain][position] = str(1 ^ held)
            elif (zeros[next_node] >> bit) & 1:
                unloads[bit][chain][position] = str(held)
    for pattern, unload in zip(captures, unloads):
        pattern["unload"] = {chain: "".join(bits) for chain, bits in unload.items()}
    write_patterns(arguments.out, lengths, patterns)


def command_corrupt(arguments):
    """Invert one known expected bit of the first capture pattern."""
    description = load_description(arguments.description)
    lengths = [chain["length"] for chain in description["chains"]]
    patterns = read_patterns(arguments.patterns, lengths)
    for pattern in patterns:
        if pattern["kind"] == "integrity":
            continue
        for chain in range(CHAINS):
            bits = pattern["unload"][chain]
            position = next((index for index, bit in enumerate(bits) if bit != "X"), None)
            if position is not None:
                flipped = "1" if bits[position] == "0" else "0"
                pattern["unload"][chain] = bits[:position] + flipped + bits[position + 1:]
                write_patterns(arguments.out, lengths, patterns)
                print("rtl_replay: pattern %d chain %d position %d expects %s" %
                      (pattern["number"], chain, position, flipped))
                return
    fail("no known expected bit to invert in %s" % arguments.patterns)


def command_summary(arguments):
    """Mismatches and unknowns of one replay, by register."""
    registers = []
    with open(arguments.cell_map) as handle:
        for line in handle:
            if not line.startswith("#"):
                registers.append(re.sub(r"\[\d+\]$", "", line.split()[3]))
    with open(arguments.unload) as handle:
        expected = [line.strip()[1:][::-1] for line in handle if line.strip()]
    with open(arguments.record) as handle:
        records = [line.split() for line in handle if line.strip()]
    if len(records) != len(expected):
        fail("%s holds %d records for %d patterns" % (arguments.record, len(records), len(expected)))

    counts = {}
    for want, (number, seen) in zip(expected, records):
        seen = seen[::-1]
        if len(seen) != len(registers) or len(want) != len(registers):
            fail("pattern %s does not fit the cell map" % number)
        for index, (bit, value) in enumerate(zip(want, seen)):
            if bit not in "01":
                continue
            if value in "xXzZ":
                what = "unknown"
            elif value != bit:
                what = "mismatch"
            else:
                continue
            entry = counts.setdefault(registers[index], {"mismatch": 0, "unknown": 0, "patterns": set()})
            entry[what] += 1
            entry["patterns"].add(number)

    lines = ["%-44s %9s %9s %9s" % ("register", "mismatch", "unknown", "patterns")]
    for register in sorted(counts, key=lambda name: (-counts[name]["mismatch"], -counts[name]["unknown"], name)):
        entry = counts[register]
        lines.append("%-44s %9d %9d %9d" % (register, entry["mismatch"], entry["unknown"], len(entry["patterns"])))
    lines.append("%-44s %9d %9d" % ("total", sum(entry["mismatch"] for entry in counts.values()),
                                    sum(entry["unknown"] for entry in counts.values())))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    shown = lines if len(lines) <= arguments.lines + 2 else lines[:arguments.lines + 1] + ["..."] + lines[-1:]
    print("\n".join(shown))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("map", help="map chain cells to RTL registers")
    command.add_argument("--description", required=True)
    command.add_argument("--vcd", required=True, help="dump of the elaborated RTL")
    command.add_argument("--top", default="tre_slice")
    command.add_argument("--out", required=True)
    command.add_argument("rtl", nargs="+")
    command.set_defaults(run=command_map)

    command = commands.add_parser("patterns", help="bench data of a pattern file")
    command.add_argument("--description", required=True)
    command.add_argument("--cell-map", required=True)
    command.add_argument("--patterns", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=command_patterns)

    command = commands.add_parser("seed", help="random loads with every unload masked")
    command.add_argument("--description", required=True)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--count", type=int, default=32)
    command.add_argument("--out", required=True)
    command.set_defaults(run=command_seed)

    command = commands.add_parser("expect", help="expected unloads from a recorded replay")
    command.add_argument("--description", required=True)
    command.add_argument("--cell-map", required=True)
    command.add_argument("--patterns", required=True)
    command.add_argument("--record", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=command_expect)

    command = commands.add_parser("model-expect", help="expected unloads from the netlist's cycle model")
    command.add_argument("--description", required=True)
    command.add_argument("--model", required=True)
    command.add_argument("--patterns", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=command_model_expect)

    command = commands.add_parser("summary", help="mismatches and unknowns of a replay by register")
    command.add_argument("--cell-map", required=True)
    command.add_argument("--unload", required=True)
    command.add_argument("--record", required=True)
    command.add_argument("--lines", type=int, default=20)
    command.add_argument("--out", required=True)
    command.set_defaults(run=command_summary)

    command = commands.add_parser("corrupt", help="one expected bit inverted")
    command.add_argument("--description", required=True)
    command.add_argument("--patterns", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=command_corrupt)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
