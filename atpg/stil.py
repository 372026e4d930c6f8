#!/usr/bin/env python3
"""Production scan patterns as STIL (IEEE 1450-1999): writer, strict reader, round trip and replay data."""

import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 16
SCAN_INPUTS = ["scan_in[%d]" % chain for chain in range(CHAINS)]
SCAN_OUTPUTS = ["scan_out[%d]" % chain for chain in range(CHAINS)]
CONTROLS = ["scan_en", "test_mode", "trst_n", "tms", "tdi"]
CLOCKS = ["scan_clk", "tck"]
INPUTS = SCAN_INPUTS + CONTROLS + CLOCKS
OUTPUTS = SCAN_OUTPUTS + ["tdo"]
GROUPS = {
    "scan_inputs": SCAN_INPUTS,
    "scan_outputs": SCAN_OUTPUTS,
    "controls": CONTROLS,
    "clocks": CLOCKS,
}
FUNCTIONAL_PORTS = "clk, rst_n, in_valid, in_data, in_ready, out_valid, out_ready, out_data, free_valid, free_ready, free_data"
KINDS = ("integrity", "random", "deterministic")
FORCED = ("tms", "tdi")

# Tester timing in ns, the same in both tables. Inputs change half a period
# ahead of the clock, which is the budget the test ports are timed with.
PERIOD_NS = 10
INPUT_NS = 0
STROBE_NS = 4
RISE_NS = 5
FALL_NS = 9
SETUP_PULSES = 8
CLOCK_NAMES = {"core": "scan_clk", "tck": "tck"}

# Chain flop masters whose storage primitive takes int_fwire_d and drives QN.
# Each holds the complement of its held value.
CHAIN_MASTERS = ("SDFHx1", "DFFASRHQNx1")

PIN_TO_EXPECT = str.maketrans("01X", "LHX")
EXPECT_TO_PIN = str.maketrans("LHX", "01X")


class StilError(Exception):
    pass


def fail(message):
    sys.exit("stil: " + message)


# Pattern file

class PatternSet:
    def __init__(self, lengths):
        self.lengths = lengths
        self.patterns = []


class Pattern:
    def __init__(self, number, kind):
        self.number = number
        self.kind = kind
        self.forces = {}
        self.loads = [None] * CHAINS
        self.unloads = [None] * CHAINS


def read_patterns(path):
    pattern_set = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = "%s:%d" % (path, number)
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            record = fields[0]
            if pattern_set is None:
                if record != "chains" or len(fields) != CHAINS + 2 or fields[1] != str(CHAINS):
                    fail("%s: expected 'chains %d' and %d lengths first" % (where, CHAINS, CHAINS))
                pattern_set = PatternSet([int(field) for field in fields[2:]])
                continue
            if record == "pattern":
                if len(fields) != 3 or fields[2] not in KINDS:
                    fail("%s: bad pattern line" % where)
                if int(fields[1]) != len(pattern_set.patterns):
                    fail("%s: pattern %s out of order" % (where, fields[1]))
                if current is not None:
                    check_pattern(current, pattern_set.lengths, path)
                current = Pattern(int(fields[1]), fields[2])
                pattern_set.patterns.append(current)
            elif current is None:
                fail("%s: %s before the first pattern" % (where, record))
            elif record == "force":
                if len(fields) != 3 or fields[1] not in FORCED or fields[2] not in "01" or fields[1] in current.forces:
                    fail("%s: bad force line" % where)
                current.forces[fields[1]] = fields[2]
            elif record in ("load", "unload"):
                if len(fields) != 3:
                    fail("%s: bad %s line" % (where, record))
                chain = int(fields[1])
                table = current.loads if record == "load" else current.unloads
                allowed = "01" if record == "load" else "01X"
                if not 0 <= chain < CHAINS or table[chain] is not None:
                    fail("%s: chain %s repeated or out of range" % (where, fields[1]))
                if len(fields[2]) != pattern_set.lengths[chain] or fields[2].strip(allowed):
                    fail("%s: %s of chain %d is not %d bits of %s" % (where, record, chain,
                                                                        pattern_set.lengths[chain], allowed))
                table[chain] = fields[2]
            else:
                fail("%s: unknown record %s" % (where, record))
    if pattern_set is None or not pattern_set.patterns:
        fail("%s holds no patterns" % path)
    check_pattern(current, pattern_set.lengths, path)
    return pattern_set


def check_pattern(pattern, lengths, path):
    where = "%s: pattern %d" % (path, pattern.number)
    if None in pattern.loads or None in pattern.unloads:
        fail("%s lacks a load or unload of some chain" % where)
    if pattern.kind == "integrity":
        if pattern.forces:
            fail("%s is an integrity pattern with forces" % where)
        for chain in range(CHAINS):
            for load, unload in zip(pattern.loads[chain], pattern.unloads[chain]):
                if unload != "X" and unload != load:
                    fail("%s unloads chain %d differently from its load" % (where, chain))
    elif sorted(pattern.forces) != sorted(FORCED):
        fail("%s must force tms and tdi" % where)


def write_patterns(pattern_set, path, comment):
    with open(path, "w") as handle:
        handle.write("# %s\n" % comment)
        handle.write("chains %d %s\n" % (CHAINS, " ".join(str(length) for length in pattern_set.lengths)))
        for pattern in pattern_set.patterns:
            handle.write("pattern %d %s\n" % (pattern.number, pattern.kind))
            for name in FORCED:
                if name in pattern.forces:
                    handle.write("force %s %s\n" % (name, pattern.forces[name]))
            for chain in range(CHAINS):
                handle.write("load %d %s\n" % (chain, pattern.loads[chain]))
            for chain in range(CHAINS):
                handle.write("unload %d %s\n" % (chain, pattern.unloads[chain]))


def compare_patterns(expected, seen, limit=10):
    """Differences between two pattern sets, as lines of text."""
    differences = []
    if expected.lengths != seen.lengths:
        differences.append("chain lengths %s against %s" % (expected.lengths, seen.lengths))
    if len(expected.patterns) != len(seen.patterns):
        differences.append("%d patterns against %d" % (len(expected.patterns), len(seen.patterns)))
    for first, second in zip(expected.patterns, seen.patterns):
        number = first.number
        if first.kind != second.kind:
            differences.append("pattern %d: kind %s against %s" % (number, first.kind, second.kind))
        if first.forces != second.forces:
            differences.append("pattern %d: forces %s against %s" % (number, first.forces, second.forces))
        for record in ("loads", "unloads"):
            for chain, (one, two) in enumerate(zip(getattr(first, record), getattr(second, record))):
                if one != two:
                    position = next((p for p, (a, b) in enumerate(zip(one, two)) if a != b), min(len(one), len(two)))
                    differences.append("pattern %d: %s of chain %d differs first at position %d (%s against %s)"
                                       % (number, record[:-1], chain, position, one[position:position + 8],
                                          two[position:position + 8]))
        if len(differences) >= limit:
            break
    return differences


# Test description

def load_description(path, lengths):
    with open(path) as handle:
        description = json.load(handle)
    chains = description["chains"]
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        fail("expected chains 0 to 15 in %s" % path)
    for chain in chains:
        index = chain["index"]
        if chain["scan_in"] != SCAN_INPUTS[index] or chain["scan_out"] != SCAN_OUTPUTS[index]:
            fail("chain %d is not on its own scan ports" % index)
        if len(chain["cells"]) != chain["length"] or chain["length"] != lengths[index]:
            fail("chain %d: %d cells, length %d, %d in the patterns" % (index, len(chain["cells"]), chain["length"],
                                                                        lengths[index]))
        for cell in chain["cells"]:
            if cell["unload_inverted"] != (cell["load_inverted"] ^ chain["output_inverted"]):
                fail("chain %d: cell %s has an unload polarity that the chain inversion does not give"
                     % (index, cell["name"]))
            if cell["clock"] not in CLOCK_NAMES:
                fail("chain %d: cell %s on an unknown clock %s" % (index, cell["name"], cell["clock"]))
            if '"' in cell["name"] or " " in cell["name"]:
                fail("chain %d: cell name %r cannot be quoted" % (index, cell["name"]))
    return chains


# Polarity and shift order

class Chain:
    """One chain as the STIL's ScanStructures gives it."""

    def __init__(self, index, names, marks, inversion, clocks):
        self.index = index
        self.names = names
        self.inversion = inversion
        self.clocks = clocks
        self.length = len(names)
        parity = 0
        load = []
        for mark in marks:
            parity ^= mark
            load.append(parity)
        self.load_inverted = load
        self.unload_inverted = [bit ^ inversion for bit in load]
        self.load_mask = mask_of(load)
        self.unload_mask = mask_of(self.unload_inverted)


def mask_of(bits):
    return int("".join(str(bit) for bit in reversed(bits)) or "0", 2)


def xor_bits(text, mask, length):
    """text is held or pin bits, position 0 first; X stays X."""
    known = text.replace("X", "0")[::-1]
    value = format(int(known, 2) ^ mask, "0%db" % length)[::-1]
    if "X" in text:
        value = list(value)
        for match in re.finditer("X", text):
            value[match.start()] = "X"
        value = "".join(value)
    return value


def scan_in_data(chain, held, shift):
    # The cell at position p takes the bit applied at shift cycle shift - 1 - p.
    pins = xor_bits(held, chain.load_mask, chain.length)
    return "0" * (shift - chain.length) + pins[::-1]


def scan_out_data(chain, held, shift):
    # Unload cycle c shows the cell at position length - 1 - c.
    pins = xor_bits(held, chain.unload_mask, chain.length)
    return pins[::-1].translate(PIN_TO_EXPECT) + "X" * (shift - chain.length)


def held_from_scan_in(chain, data, shift, where):
    padding = data[:shift - chain.length]
    if padding.strip("0"):
        raise StilError("%s: scan_in[%d] padding is not 0" % (where, chain.index))
    pins = data[shift - chain.length:]
    if pins.strip("01"):
        raise StilError("%s: scan_in[%d] data holds other than 0 and 1" % (where, chain.index))
    return xor_bits(pins[::-1], chain.load_mask, chain.length)


def held_from_scan_out(chain, data, shift, where):
    if data[chain.length:].strip("X"):
        raise StilError("%s: scan_out[%d] strobes past the chain length" % (where, chain.index))
    pins = data[:chain.length]
    if pins.strip("LHX"):
        raise StilError("%s: scan_out[%d] data holds other than L, H and X" % (where, chain.index))
    return xor_bits(pins[::-1].translate(EXPECT_TO_PIN), chain.unload_mask, chain.length)


# Writer

def quoted(name):
    return '"%s"' % name


def group_expression(names):
    return "'%s'" % " + ".join(quoted(name) for name in names)


def tester_cycles(pattern_set):
    shift = max(pattern_set.lengths)
    captures = sum(pattern.kind != "integrity" for pattern in pattern_set.patterns)
    return 1 + SETUP_PULSES + (len(pattern_set.patterns) + 1) * shift + captures


def write_stil(pattern_set, description_chains, path, source):
    shift = max(pattern_set.lengths)
    chains = []
    for entry in description_chains:
        names = [cell["name"] for cell in entry["cells"]]
        marks = []
        previous = False
        for cell in entry["cells"]:
            marks.append(int(cell["load_inverted"] != previous))
            previous = cell["load_inverted"]
        clocks = sorted({CLOCK_NAMES[cell["clock"]] for cell in entry["cells"]})
        chains.append(Chain(entry["index"], names, marks, int(entry["output_inverted"]), clocks))

    counts = {kind: sum(pattern.kind == kind for pattern in pattern_set.patterns) for kind in KINDS}
    cycles = tester_cycles(pattern_set)
    lines = []
    out = lines.append

    out("STIL 1.0;")
    out("")
    out("Header {")
    out('   Title "tre_slice production stuck-at scan patterns";')
    out('   Source "%s";' % source)
    out("   Ann {* patterns %d: %d integrity, %d random, %d deterministic *}"
        % (len(pattern_set.patterns), counts["integrity"], counts["random"], counts["deterministic"]))
    out("   Ann {* tester cycles %d, tester time %.2f us at 100 MHz *}" % (cycles, cycles * PERIOD_NS * 1e-3))
    out("   Ann {* The tester pins are the test ports of the west edge only. The functional ports (%s) "
        "are left to the chip, which holds rst_n at 1. tdo is never strobed. *}" % FUNCTIONAL_PORTS)
    out("   Ann {* Scan data are in shift order, every chain padded to the longest (%d cycles), scan_in with "
        "leading 0 and scan_out with trailing X. In ScanCells a ! marks a cell that holds the complement of "
        "the cell before it, or of scan_in for the first cell. *}" % shift)
    out("}")
    out("")

    out("Signals {")
    for name in SCAN_INPUTS:
        out("   %s In { ScanIn; }" % quoted(name))
    for name in SCAN_OUTPUTS:
        out("   %s Out { ScanOut; }" % quoted(name))
    for name in CONTROLS + CLOCKS:
        out("   %s In;" % quoted(name))
    out('   "tdo" Out;')
    out("}")
    out("")

    out("SignalGroups {")
    for name, members in GROUPS.items():
        out("   %s = %s;" % (quoted(name), group_expression(members)))
    out("}")
    out("")

    out("Timing {")
    for table in ("shift", "capture"):
        out("   WaveformTable %s {" % quoted(table))
        out("      Period '%dns';" % PERIOD_NS)
        out("      Waveforms {")
        out("         \"scan_inputs\" { 01 { '%dns' D/U; } }" % INPUT_NS)
        out("         \"controls\" { 01 { '%dns' D/U; } }" % INPUT_NS)
        out("         \"clocks\" { 0 { '0ns' D; } P { '0ns' D; '%dns' U; '%dns' D; } }" % (RISE_NS, FALL_NS))
        if table == "shift":
            out("         \"scan_outputs\" { LHX { '0ns' X; '%dns' L/H/X; } }" % STROBE_NS)
        else:
            out("         \"scan_outputs\" { X { '0ns' X; } }")
        out("         \"tdo\" { X { '0ns' X; } }")
        out("      }")
        out("   }")
    out("}")
    out("")

    out("ScanStructures {")
    for chain in chains:
        out("   ScanChain %s {" % quoted(str(chain.index)))
        out("      ScanLength %d;" % chain.length)
        out("      ScanIn %s;" % quoted(SCAN_INPUTS[chain.index]))
        out("      ScanOut %s;" % quoted(SCAN_OUTPUTS[chain.index]))
        out("      ScanInversion %d;" % chain.inversion)
        out("      ScanMasterClock %s;" % " ".join(quoted(clock) for clock in chain.clocks))
        cells = []
        previous = 0
        for name, inverted in zip(chain.names, chain.load_inverted):
            cells.append(("! " if inverted != previous else "") + quoted(name))
            previous = inverted
        out("      ScanCells")
        for cell in cells:
            out("         " + cell)
        out("      ;")
        entry = description_chains[chain.index]
        for lockup in entry.get("lockups", []):
            out("      Ann {* lockup latch %s after the first %d cells *}" % (lockup["name"], lockup["after_cells"]))
        out("   }")
    out("}")
    out("")

    zeros = "0" * CHAINS
    unknown = "X" * CHAINS
    out("Procedures {")
    out('   "test_setup" {')
    out('      W "shift";')
    out('      V { "test_mode" = 1; "trst_n" = 1; "scan_en" = 1; "tms" = 0; "tdi" = 0; '
        '"scan_inputs" = %s; "scan_outputs" = %s; "tdo" = X; "clocks" = 00; }' % (zeros, unknown))
    out("      Loop %d { V { \"clocks\" = PP; } }" % SETUP_PULSES)
    out("   }")
    out('   "load_unload" {')
    out('      W "shift";')
    out('      C { "test_mode" = 1; "trst_n" = 1; "scan_en" = 1; "tms" = 0; "tdi" = 0; '
        '"scan_inputs" = %s; "scan_outputs" = %s; "tdo" = X; "clocks" = 00; }' % (zeros, unknown))
    out('      Shift { V { "scan_inputs" = %s; "scan_outputs" = %s; "clocks" = PP; } }' % ("#" * CHAINS, "#" * CHAINS))
    out("   }")
    out('   "capture" {')
    out('      W "capture";')
    out('      C { "test_mode" = 1; "trst_n" = 1; "scan_en" = 0; "tms" = 0; "tdi" = 0; '
        '"scan_inputs" = %s; "scan_outputs" = %s; "tdo" = X; "clocks" = 00; }' % (zeros, unknown))
    out('      V { "tms" = #; "tdi" = #; "clocks" = PP; }')
    out("   }")
    out("}")
    out("")

    out('PatternBurst "production" {')
    out('   PatList { "production"; }')
    out("}")
    out("")
    out("PatternExec {")
    out('   PatternBurst "production";')
    out("}")
    out("")

    def load_unload(label, loads, unloads):
        out('   "%s": Call "load_unload" {' % label)
        for chain in chains:
            held = loads[chain.index] if loads else "0" * chain.length
            data = scan_in_data(chain, held, shift) if loads else "0" * shift
            out("      %s = %s;" % (quoted(SCAN_INPUTS[chain.index]), data))
        for chain in chains:
            data = scan_out_data(chain, unloads[chain.index], shift) if unloads else "X" * shift
            out("      %s = %s;" % (quoted(SCAN_OUTPUTS[chain.index]), data))
        out("   }")

    out('Pattern "production" {')
    out('   W "shift";')
    out('   Call "test_setup";')
    previous = None
    for pattern in pattern_set.patterns:
        out("   Ann {* pattern %d %s *}" % (pattern.number, pattern.kind))
        load_unload("pattern %d" % pattern.number, pattern.loads, previous.unloads if previous else None)
        if pattern.kind != "integrity":
            out('   Call "capture" { "tms" = %s; "tdi" = %s; }' % (pattern.forces["tms"], pattern.forces["tdi"]))
        previous = pattern
    load_unload("unload", None, previous.unloads)
    out("}")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


# Reader: tokens and statements

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*)
  | (?P<ann>Ann\s*\{\*(?P<ann_text>.*?)\*\})
  | (?P<string>"[^"\n]*")
  | (?P<quote>'[^'\n]*')
  | (?P<word>[A-Za-z0-9_#%.\[\]]+)
  | (?P<mark>[{};=:/!])
""", re.X | re.S)


class Token:
    __slots__ = ("kind", "text", "line")

    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError("line %d: cannot read %r" % (line, text[position:position + 20]))
        kind = "ann" if match.group("ann") else match.lastgroup
        if kind == "ann":
            tokens.append(Token("ann", match.group("ann_text").strip(), line))
        elif kind == "string":
            tokens.append(Token("string", match.group()[1:-1], line))
        elif kind == "quote":
            tokens.append(Token("quote", match.group()[1:-1], line))
        elif kind in ("word", "mark"):
            tokens.append(Token(kind, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


class Statement:
    """Words up to a ';' or a block; block is None for a statement ended by ';'."""

    def __init__(self, words, block, line):
        self.words = words
        self.block = block
        self.line = line

    def texts(self):
        return [word.text for word in self.words]

    def error(self, message):
        return StilError("line %d: %s" % (self.line, message))


def parse_statements(tokens, position, closing):
    statements = []
    while True:
        if position >= len(tokens):
            if closing:
                raise StilError("end of file inside a block")
            return statements, position
        token = tokens[position]
        if token.kind == "mark" and token.text == "}":
            if not closing:
                raise StilError("line %d: unmatched }" % token.line)
            return statements, position + 1
        if token.kind == "ann":
            statements.append(Statement([token], None, token.line))
            position += 1
            continue
        words = []
        line = token.line
        while True:
            if position >= len(tokens):
                raise StilError("line %d: statement not ended" % line)
            token = tokens[position]
            if token.kind == "mark" and token.text == ";":
                statements.append(Statement(words, None, line))
                position += 1
                break
            if token.kind == "mark" and token.text == "{":
                block, position = parse_statements(tokens, position + 1, True)
                statements.append(Statement(words, block, line))
                break
            if token.kind == "mark" and token.text == "}":
                raise StilError("line %d: statement not ended before }" % token.line)
            if token.kind == "ann":
                raise StilError("line %d: Ann inside a statement" % token.line)
            words.append(token)
            position += 1
        if not words:
            raise StilError("line %d: empty statement" % line)


# Reader: blocks

class Stil:
    def __init__(self):
        self.signals = {}
        self.groups = {}
        self.tables = {}
        self.chains = {}
        self.procedures = {}
        self.calls = []
        self.shift = None
        self.timing = {}
        self.protocol = {}


def expect_words(statement, pattern, what):
    texts = statement.texts()
    if len(texts) != len(pattern) or any(p is not None and p != t for p, t in zip(pattern, texts)):
        raise statement.error("expected %s, found %s" % (what, " ".join(texts) or "nothing"))
    return texts


def no_block(statement):
    if statement.block is not None:
        raise statement.error("unexpected block")


def read_header(stil, statement):
    expect_words(statement, ["Header"], "Header")
    for entry in statement.block:
        no_block(entry)
        texts = entry.texts()
        if entry.words[0].kind == "ann":
            continue
        if texts[0] not in ("Title", "Source") or len(texts) != 2 or entry.words[1].kind != "string":
            raise entry.error("unsupported Header statement %s" % texts[0])


def read_signals(stil, statement):
    expect_words(statement, ["Signals"], "Signals")
    for entry in statement.block:
        texts = entry.texts()
        if len(texts) != 2 or entry.words[0].kind != "string" or texts[1] not in ("In", "Out"):
            raise entry.error("unsupported signal declaration")
        if texts[0] in stil.signals:
            raise entry.error("signal %s declared twice" % texts[0])
        if entry.block is not None:
            attributes = [item.texts() for item in entry.block]
            wanted = [["ScanIn"]] if texts[1] == "In" else [["ScanOut"]]
            if attributes != wanted or any(item.block is not None for item in entry.block):
                raise entry.error("unsupported signal attributes")
        stil.signals[texts[0]] = texts[1]


def signal_list(stil, expression, statement):
    names = []
    for part in expression.split("+"):
        part = part.strip()
        if not (part.startswith('"') and part.endswith('"')) or part[1:-1] not in stil.signals:
            raise statement.error("group member %s is not a declared signal" % part)
        names.append(part[1:-1])
    return names


def read_groups(stil, statement):
    expect_words(statement, ["SignalGroups"], "SignalGroups")
    for entry in statement.block:
        no_block(entry)
        texts = entry.texts()
        if len(texts) != 3 or entry.words[0].kind != "string" or texts[1] != "=" or entry.words[2].kind != "quote":
            raise entry.error("unsupported group definition")
        if texts[0] in stil.groups or texts[0] in stil.signals:
            raise entry.error("group name %s already used" % texts[0])
        stil.groups[texts[0]] = signal_list(stil, texts[2], entry)


def members(stil, name, statement):
    if name in stil.signals:
        return [name]
    if name in stil.groups:
        return stil.groups[name]
    raise statement.error("unknown signal or group %s" % name)


TIME = re.compile(r"(\d+(?:\.\d+)?)ns")


def read_time(word, statement):
    match = TIME.fullmatch(word.text) if word.kind == "quote" else None
    if not match:
        raise statement.error("unsupported time %s" % word.text)
    return float(match.group(1))


def read_timing(stil, statement):
    expect_words(statement, ["Timing"], "Timing")
    for entry in statement.block:
        texts = expect_words(entry, ["WaveformTable", None], "WaveformTable")
        if entry.block is None or entry.words[1].kind != "string":
            raise entry.error("bad WaveformTable")
        table = {"period": None, "waveforms": {}}
        for item in entry.block:
            if item.texts()[0] == "Period":
                no_block(item)
                if len(item.words) != 2:
                    raise item.error("bad Period")
                table["period"] = read_time(item.words[1], item)
            elif item.texts() == ["Waveforms"] and item.block is not None:
                for waveform in item.block:
                    if len(waveform.words) != 1 or waveform.words[0].kind != "string" or waveform.block is None:
                        raise waveform.error("bad waveform")
                    for signal in members(stil, waveform.words[0].text, waveform):
                        for definition in waveform.block:
                            read_waveform(table["waveforms"].setdefault(signal, {}), definition)
            else:
                raise item.error("unsupported WaveformTable statement")
        if table["period"] is None:
            raise entry.error("WaveformTable without a Period")
        stil.tables[texts[1]] = table


def read_waveform(waveforms, definition):
    if len(definition.words) != 1 or definition.block is None:
        raise definition.error("bad waveform characters")
    characters = definition.words[0].text
    events = [[] for _ in characters]
    for event in definition.block:
        no_block(event)
        words = event.words
        if len(words) < 2:
            raise event.error("bad event")
        time = read_time(words[0], event)
        names = [word.text for word in words[1:] if word.text != "/"]
        separators = [word.text for word in words[2::2]]
        if len(names) not in (1, len(characters)) or any(s != "/" for s in separators) \
                or len(words) != 2 * len(names):
            raise event.error("event list does not match %s" % characters)
        for index in range(len(characters)):
            name = names[index if len(names) > 1 else 0]
            if name not in ("D", "U", "L", "H", "X"):
                raise event.error("unsupported event %s" % name)
            events[index].append((time, name))
    for character, series in zip(characters, events):
        if character in waveforms:
            raise definition.error("waveform character %s defined twice" % character)
        waveforms[character] = series


def read_scan(stil, statement):
    expect_words(statement, ["ScanStructures"], "ScanStructures")
    for entry in statement.block:
        texts = expect_words(entry, ["ScanChain", None], "ScanChain")
        if entry.block is None or not texts[1].isdigit():
            raise entry.error("bad ScanChain")
        fields = {}
        for item in entry.block:
            no_block(item)
            if item.words[0].kind == "ann":
                continue
            keyword = item.texts()[0]
            if keyword in fields:
                raise item.error("%s given twice" % keyword)
            words = item.words[1:]
            if keyword in ("ScanLength", "ScanInversion") and len(words) == 1 and words[0].text.isdigit():
                fields[keyword] = int(words[0].text)
            elif keyword in ("ScanIn", "ScanOut") and len(words) == 1 and words[0].kind == "string":
                fields[keyword] = words[0].text
            elif keyword == "ScanMasterClock" and words and all(word.kind == "string" for word in words):
                fields[keyword] = [word.text for word in words]
            elif keyword == "ScanCells":
                names = []
                marks = []
                mark = 0
                for word in words:
                    if word.kind == "mark" and word.text == "!":
                        if mark:
                            raise item.error("two inversion marks in a row")
                        mark = 1
                    elif word.kind == "string":
                        names.append(word.text)
                        marks.append(mark)
                        mark = 0
                    else:
                        raise item.error("unsupported ScanCells entry %s" % word.text)
                if mark:
                    raise item.error("inversion mark after the last cell")
                fields[keyword] = (names, marks)
            else:
                raise item.error("unsupported ScanChain statement %s" % keyword)
        missing = {"ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanCells", "ScanMasterClock"} - set(fields)
        if missing:
            raise entry.error("ScanChain lacks %s" % ", ".join(sorted(missing)))
        index = int(texts[1])
        names, marks = fields["ScanCells"]
        if len(names) != fields["ScanLength"]:
            raise entry.error("ScanLength %d for %d cells" % (fields["ScanLength"], len(names)))
        if fields["ScanInversion"] not in (0, 1):
            raise entry.error("ScanInversion must be 0 or 1")
        for pin, direction in ((fields["ScanIn"], "In"), (fields["ScanOut"], "Out")):
            if stil.signals.get(pin) != direction:
                raise entry.error("%s is not a declared %s signal" % (pin, direction))
        for clock in fields["ScanMasterClock"]:
            if stil.signals.get(clock) != "In":
                raise entry.error("clock %s is not a declared input" % clock)
        if index in stil.chains:
            raise entry.error("chain %d defined twice" % index)
        chain = Chain(index, names, marks, fields["ScanInversion"], fields["ScanMasterClock"])
        chain.scan_in = fields["ScanIn"]
        chain.scan_out = fields["ScanOut"]
        stil.chains[index] = chain


def read_assignments(stil, statement, allow_parameters):
    """The signal values of a C or V statement: {signal: character}."""
    values = {}
    if statement.block is None or statement.words[1:]:
        raise statement.error("bad vector")
    for item in statement.block:
        no_block(item)
        words = item.words
        if len(words) != 3 or words[0].kind != "string" or words[1].text != "=" or words[2].kind != "word":
            raise item.error("bad assignment")
        signals = members(stil, words[0].text, item)
        data = words[2].text
        if len(data) != len(signals):
            raise item.error("%d values for %d signals" % (len(data), len(signals)))
        for signal, character in zip(signals, data):
            if character == "#" and not allow_parameters:
                raise item.error("parameter outside a procedure")
            if signal in values:
                raise item.error("%s assigned twice" % signal)
            values[signal] = character
    return values


def read_procedures(stil, statement):
    expect_words(statement, ["Procedures"], "Procedures")
    for entry in statement.block:
        if len(entry.words) != 1 or entry.words[0].kind != "string" or entry.block is None:
            raise entry.error("bad procedure")
        steps = []
        for item in entry.block:
            keyword = item.texts()[0]
            if keyword == "W":
                no_block(item)
                if len(item.words) != 2 or item.words[1].text not in stil.tables:
                    raise item.error("unknown WaveformTable")
                steps.append(("W", item.words[1].text))
            elif keyword in ("C", "V"):
                steps.append((keyword, read_assignments(stil, item, True)))
            elif keyword == "Shift" and item.block is not None and len(item.words) == 1:
                if len(item.block) != 1 or item.block[0].texts() != ["V"]:
                    raise item.error("a Shift block holds exactly one V")
                steps.append(("Shift", read_assignments(stil, item.block[0], True)))
            elif keyword == "Loop" and item.block is not None and len(item.words) == 2 and item.words[1].text.isdigit():
                if len(item.block) != 1 or item.block[0].texts() != ["V"]:
                    raise item.error("a Loop block holds exactly one V")
                steps.append(("Loop", int(item.words[1].text), read_assignments(stil, item.block[0], True)))
            else:
                raise item.error("unsupported procedure statement %s" % keyword)
        stil.procedures[entry.words[0].text] = steps


def read_call(stil, statement, label):
    words = statement.words
    if len(words) != 2 or words[0].text != "Call" or words[1].kind != "string":
        raise statement.error("expected a Call")
    name = words[1].text
    if name not in stil.procedures:
        raise statement.error("call of an undefined procedure %s" % name)
    parameters = {}
    for item in statement.block or []:
        no_block(item)
        if len(item.words) != 3 or item.words[0].kind != "string" or item.words[1].text != "=" \
                or item.words[2].kind != "word":
            raise item.error("bad parameter")
        signal = item.words[0].text
        if signal not in stil.signals or signal in parameters:
            raise item.error("parameter %s unknown or repeated" % signal)
        parameters[signal] = item.words[2].text
    return {"label": label, "procedure": name, "parameters": parameters, "line": statement.line}


def read_pattern(stil, statement):
    expect_words(statement, ["Pattern", None], "Pattern")
    if statement.block is None:
        raise statement.error("bad Pattern")
    annotation = None
    for item in statement.block:
        words = item.words
        if words[0].kind == "ann":
            annotation = words[0].text
            continue
        if words[0].text == "W" and item.block is None and len(words) == 2:
            if words[1].text not in stil.tables:
                raise item.error("unknown WaveformTable")
            continue
        label = None
        if len(words) >= 2 and words[0].kind == "string" and words[1].text == ":":
            label = words[0].text
            item = Statement(words[2:], item.block, item.line)
        call = read_call(stil, item, label)
        call["annotation"] = annotation
        annotation = None
        stil.calls.append(call)


def parse_stil(text):
    statements, _ = parse_statements(tokenize(text), 0, False)
    stil = Stil()
    order = ["STIL", "Header", "Signals", "SignalGroups", "Timing", "ScanStructures", "Procedures",
             "PatternBurst", "PatternExec", "Pattern"]
    readers = {
        "Header": read_header, "Signals": read_signals, "SignalGroups": read_groups, "Timing": read_timing,
        "ScanStructures": read_scan, "Procedures": read_procedures, "Pattern": read_pattern,
    }
    keywords = [statement.texts()[0] if statement.words[0].kind == "word" else None for statement in statements]
    if keywords != order:
        raise StilError("expected the blocks %s in this order, found %s" % (", ".join(order), keywords))
    for keyword, statement in zip(keywords, statements):
        if keyword == "STIL":
            expect_words(statement, ["STIL", "1.0"], "STIL 1.0")
            no_block(statement)
        elif keyword == "PatternBurst":
            expect_words(statement, ["PatternBurst", "production"], 'PatternBurst "production"')
            if statement.block is None or len(statement.block) != 1 or statement.block[0].texts() != ["PatList"] \
                    or [entry.texts() for entry in statement.block[0].block or []] != [["production"]]:
                raise statement.error('the burst must list the pattern "production" alone')
        elif keyword == "PatternExec":
            if statement.block is None or [entry.texts() for entry in statement.block] != [["PatternBurst",
                                                                                             "production"]]:
                raise statement.error('PatternExec must run the burst "production"')
        else:
            readers[keyword](stil, statement)
    check_protocol(stil)
    return stil


# Reader: the protocol that the data rely on

def waveform_shape(stil, table_name):
    """Event times of one table, with every signal checked against the forms the bench applies."""
    table = stil.tables[table_name]
    timing = {"period": table["period"], "input": None, "rise": None, "fall": None, "strobe": None}

    def agree(key, value, signal):
        if timing[key] is None:
            timing[key] = value
        elif timing[key] != value:
            raise StilError("WaveformTable %s: %s differs from the other signals at %s" % (table_name, key, signal))

    for signal, direction in stil.signals.items():
        waveforms = table["waveforms"].get(signal)
        if waveforms is None:
            raise StilError("WaveformTable %s has no waveform for %s" % (table_name, signal))
        if signal in CLOCKS:
            if set(waveforms) != {"0", "P"} or waveforms["0"] != [(0.0, "D")] or len(waveforms["P"]) != 3 \
                    or [event for _, event in waveforms["P"]] != ["D", "U", "D"] or waveforms["P"][0][0] != 0.0:
                raise StilError("WaveformTable %s: clock %s is not a return-to-zero pulse" % (table_name, signal))
            agree("rise", waveforms["P"][1][0], signal)
            agree("fall", waveforms["P"][2][0], signal)
        elif direction == "In":
            if set(waveforms) != {"0", "1"} or len(waveforms["0"]) != 1 or len(waveforms["1"]) != 1 \
                    or waveforms["0"][0][1] != "D" or waveforms["1"][0][1] != "U" \
                    or waveforms["0"][0][0] != waveforms["1"][0][0]:
                raise StilError("WaveformTable %s: %s is not a non-return input" % (table_name, signal))
            agree("input", waveforms["0"][0][0], signal)
        else:
            if waveforms.get("X") != [(0.0, "X")] and not (
                    len(waveforms.get("X", [])) == 2 and waveforms["X"][0] == (0.0, "X") and waveforms["X"][1][1] == "X"):
                raise StilError("WaveformTable %s: %s lacks the X waveform" % (table_name, signal))
            strobes = set(waveforms) - {"X"}
            if strobes:
                if strobes != {"L", "H"} or signal not in SCAN_OUTPUTS:
                    raise StilError("WaveformTable %s: unsupported strobes on %s" % (table_name, signal))
                for character in "LH":
                    if len(waveforms[character]) != 2 or waveforms[character][0] != (0.0, "X") \
                            or waveforms[character][1][1] != character:
                        raise StilError("WaveformTable %s: %s strobe of %s" % (table_name, character, signal))
                    agree("strobe", waveforms[character][1][0], signal)
    if timing["strobe"] is None:
        timing["strobe"] = timing["input"]
    order = [timing["input"], timing["strobe"], timing["rise"], timing["fall"], timing["period"]]
    if not (order[0] <= order[1] < order[2] < order[3] < order[4]):
        raise StilError("WaveformTable %s: events must run input, strobe, rise, fall within the period" % table_name)
    return timing


def complete_vector(values, procedure):
    missing = [signal for signal in INPUTS + OUTPUTS if signal not in values]
    if missing:
        raise StilError("procedure %s does not set %s at its start" % (procedure, ", ".join(missing)))


def check_protocol(stil):
    if set(stil.signals) != set(INPUTS + OUTPUTS):
        raise StilError("the signals are not the tester pins of tre_slice")
    for signal in INPUTS:
        if stil.signals[signal] != "In":
            raise StilError("%s must be an input" % signal)
    if sorted(stil.chains) != list(range(CHAINS)):
        raise StilError("expected scan chains 0 to 15")
    for index, chain in stil.chains.items():
        if chain.scan_in != SCAN_INPUTS[index] or chain.scan_out != SCAN_OUTPUTS[index]:
            raise StilError("chain %d is not on scan_in[%d] and scan_out[%d]" % (index, index, index))
    stil.shift = max(chain.length for chain in stil.chains.values())

    if sorted(stil.tables) != ["capture", "shift"]:
        raise StilError("expected the WaveformTables shift and capture")
    if sorted(stil.procedures) != ["capture", "load_unload", "test_setup"]:
        raise StilError("expected the procedures test_setup, load_unload and capture")
    stil.timing = {name: waveform_shape(stil, name) for name in stil.tables}
    stil.protocol = {}

    # test_setup: a run of vectors without parameters
    setup = stil.procedures["test_setup"]
    if not setup or setup[0][0] != "W":
        raise StilError("test_setup must start with W")
    state = {}
    cycles = []
    for step in setup[1:]:
        if step[0] not in ("V", "Loop"):
            raise StilError("test_setup holds only V and Loop")
        values = step[1] if step[0] == "V" else step[2]
        if "#" in values.values():
            raise StilError("test_setup takes no parameters")
        state.update(values)
        complete_vector(state, "test_setup")
        for _ in range(1 if step[0] == "V" else step[1]):
            cycles.append(dict(state))
    stil.protocol["setup"] = (setup[0][1], cycles)

    # load_unload: W, C with every signal, then one Shift on every scan port
    steps = stil.procedures["load_unload"]
    if [step[0] for step in steps] != ["W", "C", "Shift"]:
        raise StilError("load_unload must be W, C and one Shift")
    complete_vector(steps[1][1], "load_unload")
    shift_vector = dict(steps[1][1])
    shift_vector.update(steps[2][1])
    for signal in SCAN_INPUTS + SCAN_OUTPUTS:
        if shift_vector[signal] != "#":
            raise StilError("the Shift vector must take %s from the parameters" % signal)
    if any(shift_vector[signal] == "#" for signal in CONTROLS + CLOCKS):
        raise StilError("load_unload takes only scan data as parameters")
    if shift_vector["scan_clk"] != "P" or shift_vector["tck"] != "P":
        raise StilError("the Shift vector must pulse scan_clk and tck")
    stil.protocol["shift"] = (steps[0][1], shift_vector)

    # capture: W, C with every signal, one V
    steps = stil.procedures["capture"]
    if [step[0] for step in steps] != ["W", "C", "V"]:
        raise StilError("capture must be W, C and one V")
    complete_vector(steps[1][1], "capture")
    capture_vector = dict(steps[1][1])
    capture_vector.update(steps[2][1])
    parameters = sorted(signal for signal, value in capture_vector.items() if value == "#")
    if parameters != sorted(FORCED):
        raise StilError("capture must take tms and tdi, and only they, as parameters")
    if capture_vector["scan_clk"] != "P" or capture_vector["tck"] != "P":
        raise StilError("the capture vector must pulse scan_clk and tck once")
    stil.protocol["capture"] = (steps[0][1], capture_vector)

    # The test protocol: test_mode and trst_n held high, shift with scan_en
    # high and tms, tdi low, capture with scan_en low and scan_in low
    rules = {
        "shift": {"test_mode": "1", "trst_n": "1", "scan_en": "1", "tms": "0", "tdi": "0"},
        "capture": dict({"test_mode": "1", "trst_n": "1", "scan_en": "0"}, **{s: "0" for s in SCAN_INPUTS}),
        "setup": {"test_mode": "1", "trst_n": "1"},
    }
    for name in ("shift", "capture"):
        wrong = [s for s, value in rules[name].items() if stil.protocol[name][1][s] != value]
        if wrong:
            raise StilError("the %s procedure must hold %s" % (name, ", ".join(
                "%s at %s" % (s, rules[name][s]) for s in wrong)))
    for cycle in cycles:
        if any(cycle[s] != value for s, value in rules["setup"].items()):
            raise StilError("test_setup must hold test_mode and trst_n at 1")

    for name, (table, vector) in [("shift", stil.protocol["shift"]), ("capture", stil.protocol["capture"])] + \
            [("setup", (stil.protocol["setup"][0], cycle)) for cycle in stil.protocol["setup"][1]]:
        waveforms = stil.tables[table]["waveforms"]
        for signal, character in vector.items():
            if character != "#" and character not in waveforms[signal]:
                raise StilError("%s: %s has no waveform %s in table %s" % (name, signal, character, table))
        for signal in OUTPUTS:
            if vector[signal] not in ("X", "#"):
                raise StilError("%s: %s is strobed outside the Shift" % (name, signal))


# Reader: patterns from the calls

ANNOTATION = re.compile(r"pattern (\d+) (%s)" % "|".join(KINDS))


def patterns_from_stil(stil):
    chains = [stil.chains[index] for index in range(CHAINS)]
    shift = stil.shift
    calls = stil.calls
    if not calls or calls[0]["procedure"] != "test_setup" or calls[0]["parameters"] or calls[0]["label"]:
        raise StilError("the pattern must start with a plain call of test_setup")
    pattern_set = PatternSet([chain.length for chain in chains])
    previous = None
    index = 1
    final = False
    while index < len(calls):
        call = calls[index]
        where = "line %d" % call["line"]
        if call["procedure"] != "load_unload":
            raise StilError("%s: expected a call of load_unload" % where)
        if set(call["parameters"]) != set(SCAN_INPUTS + SCAN_OUTPUTS):
            raise StilError("%s: load_unload needs data for every scan_in and scan_out" % where)
        for signal, data in call["parameters"].items():
            if len(data) != shift:
                raise StilError("%s: %s has %d cycles, not %d" % (where, signal, len(data), shift))
        if call["label"] == "unload":
            if call["annotation"] is not None or index != len(calls) - 1:
                raise StilError("%s: the unload call must be the last, without an annotation" % where)
            if any(call["parameters"][signal].strip("0") for signal in SCAN_INPUTS):
                raise StilError("%s: the last unload loads other than 0" % where)
            final = True
        else:
            number = len(pattern_set.patterns)
            match = ANNOTATION.fullmatch(call["annotation"] or "")
            if not match or int(match.group(1)) != number or call["label"] != "pattern %d" % number:
                raise StilError("%s: expected Ann {* pattern %d <kind> *} and the label \"pattern %d\""
                                % (where, number, number))
        if previous is None:
            if any(call["parameters"][signal].strip("X") for signal in SCAN_OUTPUTS):
                raise StilError("%s: the first load strobes scan_out" % where)
        else:
            previous.unloads = [held_from_scan_out(chain, call["parameters"][SCAN_OUTPUTS[chain.index]], shift, where)
                                for chain in chains]
        if final:
            break
        pattern = Pattern(number, match.group(2))
        pattern.loads = [held_from_scan_in(chain, call["parameters"][SCAN_INPUTS[chain.index]], shift, where)
                         for chain in chains]
        index += 1
        following = calls[index] if index < len(calls) else None
        if following is not None and following["procedure"] == "capture":
            if pattern.kind == "integrity":
                raise StilError("line %d: integrity pattern %d is followed by a capture" % (following["line"], number))
            if following["label"] or following["annotation"]:
                raise StilError("line %d: capture calls take no label or annotation" % following["line"])
            if sorted(following["parameters"]) != sorted(FORCED) or \
                    any(value not in ("0", "1") for value in following["parameters"].values()):
                raise StilError("line %d: capture needs tms and tdi as 0 or 1" % following["line"])
            pattern.forces = dict(following["parameters"])
            index += 1
        elif pattern.kind != "integrity":
            raise StilError("%s: pattern %d (%s) has no capture" % (where, number, pattern.kind))
        pattern_set.patterns.append(pattern)
        previous = pattern
    if not final:
        raise StilError("the pattern does not end with the unload call")
    if not pattern_set.patterns:
        raise StilError("no patterns")
    return pattern_set


def read_stil(path):
    with open(path) as handle:
        text = handle.read()
    try:
        stil = parse_stil(text)
        return stil, patterns_from_stil(stil)
    except StilError as error:
        fail("%s: %s" % (path, error))


# Replay data for the netlist bench

def netlist_flops(netlist, names):
    """Masters of the chain cells, and the flops outside the chains."""
    wanted = set(names)
    masters = {}
    others = []
    instance = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if not match:
                continue
            name = match.group(2).lstrip("\\")
            if name in wanted:
                masters[name] = match.group(1)
            elif re.match(r"(DFF|SDF)", match.group(1)):
                others.append((name, match.group(1)))
    missing = wanted - set(masters)
    if missing:
        fail("%d chain cells are not in %s, for example %s" % (len(missing), netlist, sorted(missing)[0]))
    return masters, others


def check_master(master, name):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    if base not in CHAIN_MASTERS:
        fail("chain cell %s is a %s, whose storage primitive the bench does not know" % (name, master))


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return "dut." + name
    return "dut.\\%s " % name


def hex_word(bits):
    return format(int(bits, 2), "0%dx" % ((len(bits) + 3) // 4))


def protocol_lines(protocol, timing):
    """Localparams of the bench include for the tester protocol."""
    lines = []
    out = lines.append
    table_index = {"shift": 0, "capture": 1}
    for key in ("shift", "capture", "setup"):
        if protocol[key][0] not in table_index:
            raise StilError("procedure %s uses an unknown table %s" % (key, protocol[key][0]))
    for name in ("shift", "capture"):
        shape = timing[name]
        prefix = name.upper()
        out("localparam realtime %s_INPUT = %gns;" % (prefix, shape["input"]))
        out("localparam realtime %s_STROBE = %gns;" % (prefix, shape["strobe"]))
        out("localparam realtime %s_RISE = %gns;" % (prefix, shape["rise"]))
        out("localparam realtime %s_FALL = %gns;" % (prefix, shape["fall"]))
        out("localparam realtime %s_PERIOD = %gns;" % (prefix, shape["period"]))

    def controls(vector):
        return "5'b" + "".join(vector[signal] if vector[signal] != "#" else "0" for signal in CONTROLS)

    table, vector = protocol["shift"]
    out("localparam int SHIFT_TABLE = %d;" % table_index[table])
    out("localparam logic [4:0] SHIFT_CONTROLS = %s;" % controls(vector))
    table, vector = protocol["capture"]
    out("localparam int CAPTURE_TABLE = %d;" % table_index[table])
    out("localparam logic [4:0] CAPTURE_CONTROLS = %s;" % controls(vector))
    out("localparam logic [15:0] CAPTURE_SCAN_IN = 16'b%s;" % "".join(vector[s] for s in reversed(SCAN_INPUTS)))
    table, cycles = protocol["setup"]
    out("localparam int SETUP_TABLE = %d;" % table_index[table])
    out("localparam int SETUP_CYCLES = %d;" % len(cycles))
    out("localparam logic [4:0] SETUP_CONTROLS [SETUP_CYCLES] = '{%s};"
        % ", ".join(controls(cycle) for cycle in cycles))
    out("localparam logic [15:0] SETUP_SCAN_IN [SETUP_CYCLES] = '{%s};"
        % ", ".join("16'b" + "".join(cycle[s] for s in reversed(SCAN_INPUTS)) for cycle in cycles))
    pulses = []
    for cycle in cycles:
        if cycle["scan_clk"] != cycle["tck"]:
            raise StilError("test_setup pulses scan_clk and tck apart")
        pulses.append("1" if cycle["scan_clk"] == "P" else "0")
    out("localparam bit SETUP_PULSE [SETUP_CYCLES] = '{%s};" % ", ".join(pulses))
    return lines


def write_replay_data(stil_path, netlist, out_dir):
    stil, pattern_set = read_stil(stil_path)
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    chains = [stil.chains[index] for index in range(CHAINS)]
    shift = stil.shift
    names = [name for chain in chains for name in chain.names]
    masters, others = netlist_flops(netlist, names)
    offsets = []
    total = 0
    for chain in chains:
        offsets.append(total)
        total += chain.length

    # Includes: sizes and tester protocol, then the cells
    try:
        protocol = protocol_lines(stil.protocol, stil.timing)
    except StilError as error:
        fail("%s: %s" % (stil_path, error))
    setup = ["// Generated by atpg/stil.py from %s" % stil_path,
             "localparam int PATTERNS = %d;" % len(pattern_set.patterns),
             "localparam int CELLS = %d;" % total,
             "localparam int SHIFT = %d;" % shift,
             "localparam int CHAIN_LENGTH [16] = '{%s};" % ", ".join(str(chain.length) for chain in chains),
             "localparam int CHAIN_OFFSET [16] = '{%s};" % ", ".join(str(offset) for offset in offsets),
             "localparam string DATA_DIR = \"%s\";" % out_dir]
    (out_dir / "pattern_replay_setup.svh").write_text("\n".join(setup + protocol) + "\n")

    lines = ["// Generated by atpg/stil.py from %s" % stil_path,
             "localparam string CELL_NAME [CELLS] = '{"]
    lines.append(",\n".join("  \"%s\"" % name for name in names))
    lines.append("};")
    lines.append("")
    for name in names:
        check_master(masters[name], name)
    # A compile that holds any force runs every clock edge several times
    # slower, whether or not the force is ever applied, so the serial compile
    # leaves them out.
    lines.append("`ifndef REPLAY_NO_FORCE")
    lines.append("task force_cells;")
    for index, name in enumerate(names):
        lines.append("  force %s.int_fwire_d = ~load_held[%d];" % (reference(name), index))
    lines.append("endtask")
    lines.append("")
    lines.append("task release_cells;")
    for name in names:
        lines.append("  release %s.int_fwire_d;" % reference(name))
    lines.append("endtask")
    lines.append("`else")
    lines.append("task force_cells;")
    lines.append("  $fatal(1, \"REPLAY FAIL: parallel load in a compile without forces\");")
    lines.append("endtask")
    lines.append("")
    lines.append("task release_cells;")
    lines.append("endtask")
    lines.append("`endif")
    lines.append("")
    lines.append("localparam int OTHER_FLOPS = %d;" % len(others))
    lines.append("")
    lines.append("function automatic int other_flops_unknown;")
    lines.append("  other_flops_unknown = 0;")
    for name, master in others:
        output = "Q" if re.match(r"DFF\w*Q(x|_)", master) else "QN"
        lines.append("  if ($isunknown(%s.%s))" % (reference(name), output))
        lines.append("    other_flops_unknown++;")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic logic [CELLS-1:0] held_values;")
    for index, name in enumerate(names):
        lines.append("  held_values[%d] = ~%s.QN;" % (index, reference(name)))
    lines.append("endfunction")
    (out_dir / "pattern_replay_cells.svh").write_text("\n".join(lines) + "\n")

    # Parallel data: held values, bit i is cell i of the chain-major order
    def flat(texts):
        return "".join(text[::-1] for text in reversed(texts))

    with open(out_dir / "parallel_load.hex", "w") as load, open(out_dir / "parallel_expect.hex", "w") as expect, \
            open(out_dir / "parallel_care.hex", "w") as care, open(out_dir / "pattern_info.hex", "w") as info:
        for pattern in pattern_set.patterns:
            load.write(hex_word(flat(pattern.loads)) + "\n")
            unloads = flat(pattern.unloads)
            expect.write(hex_word(unloads.replace("X", "0")) + "\n")
            care.write(hex_word(unloads.translate(str.maketrans("01X", "110"))) + "\n")
            capture = int(pattern.kind != "integrity")
            word = (pattern.number << 8) | (KINDS.index(pattern.kind) << 4) | (capture << 2) \
                | (int(pattern.forces.get("tms", "0")) << 1) | int(pattern.forces.get("tdi", "0"))
            info.write("%08x\n" % word)

    # Serial data: pin values per shift cycle as the STIL gives them
    load_calls = [call for call in stil.calls if call["procedure"] == "load_unload"]
    with open(out_dir / "serial_in.hex", "w") as serial_in, open(out_dir / "serial_out.bin", "w") as serial_out:
        for number in range(len(pattern_set.patterns)):
            data_in = [load_calls[number]["parameters"][signal] for signal in reversed(SCAN_INPUTS)]
            for bits in zip(*data_in):
                serial_in.write(hex_word("".join(bits)) + "\n")
            data_out = [load_calls[number + 1]["parameters"][signal].translate(EXPECT_TO_PIN).lower()
                        for signal in reversed(SCAN_OUTPUTS)]
            for bits in zip(*data_out):
                serial_out.write("".join(bits) + "\n")

    # Pattern lists: every pattern, and the serial choice
    atpg = [pattern.number for pattern in pattern_set.patterns if pattern.kind != "integrity"]
    integrity = [pattern.number for pattern in pattern_set.patterns if pattern.kind == "integrity"]
    chosen = integrity + sorted(set(atpg[:8] + atpg[-8:]))
    (out_dir / "all.list").write_text("".join("%x\n" % number for number in range(len(pattern_set.patterns))))
    (out_dir / "serial.list").write_text("".join("%x\n" % number for number in chosen))
    print("replay data: %d patterns, %d cells, %d shift cycles, serial list of %d patterns in %s"
          % (len(pattern_set.patterns), total, shift, len(chosen), out_dir))


# Commands

def command_write(args):
    pattern_set = read_patterns(args.patterns)
    chains = load_description(args.description, pattern_set.lengths)
    cycles = write_stil(pattern_set, chains, args.stil, args.patterns)
    print("STIL: %d patterns, %d tester cycles, %.2f us at 100 MHz, written to %s"
          % (len(pattern_set.patterns), cycles, cycles * PERIOD_NS * 1e-3, args.stil))


def command_read(args):
    _, pattern_set = read_stil(args.stil)
    write_patterns(pattern_set, args.output, "read from " + args.stil)
    print("read %d patterns from %s into %s" % (len(pattern_set.patterns), args.stil, args.output))


def report_comparison(expected, seen, what):
    differences = compare_patterns(expected, seen)
    if differences:
        for line in differences:
            print("ROUNDTRIP DIFFERENCE " + line)
        fail("%s differs from the patterns" % what)
    print("ROUNDTRIP PASS %d patterns, %d chains of %d to %d cells" % (len(expected.patterns), CHAINS,
                                                                       min(expected.lengths), max(expected.lengths)))


def command_roundtrip(args):
    pattern_set = read_patterns(args.patterns)
    chains = load_description(args.description, pattern_set.lengths)
    write_stil(pattern_set, chains, args.stil, args.patterns)
    _, seen = read_stil(args.stil)
    report_comparison(pattern_set, seen, args.stil)


def command_compare(args):
    pattern_set = read_patterns(args.patterns)
    _, seen = read_stil(args.stil)
    report_comparison(pattern_set, seen, args.stil)


def command_replay_data(args):
    write_replay_data(args.stil, args.netlist, args.output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write", help="patterns and test description to STIL")
    write.add_argument("patterns")
    write.add_argument("description")
    write.add_argument("stil")
    write.set_defaults(run=command_write)

    read = commands.add_parser("read", help="STIL back to the pattern file")
    read.add_argument("stil")
    read.add_argument("output")
    read.set_defaults(run=command_read)

    roundtrip = commands.add_parser("roundtrip", help="write, read back and compare")
    roundtrip.add_argument("patterns")
    roundtrip.add_argument("description")
    roundtrip.add_argument("stil")
    roundtrip.set_defaults(run=command_roundtrip)

    compare = commands.add_parser("compare", help="read a STIL and compare it with a pattern file")
    compare.add_argument("patterns")
    compare.add_argument("stil")
    compare.set_defaults(run=command_compare)

    replay = commands.add_parser("replay-data", help="data of the netlist replay bench, from the STIL")
    replay.add_argument("stil")
    replay.add_argument("netlist")
    replay.add_argument("output")
    replay.set_defaults(run=command_replay_data)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
