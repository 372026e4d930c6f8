#!/usr/bin/env python3
"""Hold a block's Liberty timing model against the block's own port timing."""

import bisect
import re
import sys

GROUPS = [
    ("in_valid/in_data", re.compile(r"in_(valid|data\[\d+\])$")),
    ("in_ready", re.compile(r"in_ready$")),
    ("out_valid/out_data", re.compile(r"out_(valid|data\[\d+\])$")),
    ("out_ready", re.compile(r"out_ready$")),
    ("free_valid/free_data", re.compile(r"free_(valid|data\[\d+\])$")),
    ("free_ready", re.compile(r"free_ready$")),
    ("tms/tdi", re.compile(r"(tms|tdi)$")),
    ("tdo", re.compile(r"tdo$")),
    ("scan_in", re.compile(r"scan_in\[\d+\]$")),
    ("scan_out", re.compile(r"scan_out\[\d+\]$")),
    ("scan_en", re.compile(r"scan_en$")),
    ("rst_n/trst_n", re.compile(r"t?rst_n$")),
]

# Conditions of the block's own timing: ideal slews at the ports, since the
# constraints are read without drivers, and the constraints' output load
PORT_SLEW = 0.0

CHECKS = {
    "setup_rising": ("setup", "^"), "setup_falling": ("setup", "v"),
    "recovery_rising": ("setup", "^"), "recovery_falling": ("setup", "v"),
    "hold_rising": ("hold", "^"), "hold_falling": ("hold", "v"),
    "removal_rising": ("hold", "^"), "removal_falling": ("hold", "v"),
}
EDGES = {"rising_edge": "^", "falling_edge": "v"}


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return port


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)')
    tokens = []
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise SystemExit(f"MODEL FAIL: unparsed Liberty text in {path} near {text[position:position + 40]!r}")
        tokens.append(match.group(1))
        position = match.end()

    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2]
            stack[-1].attributes[word] = value.strip('"')
            index += 3
        elif following == "(":
            end = tokens.index(")", index)
            args = [item.strip('"') for item in tokens[index + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(word, args)
                stack[-1].children.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes[word] = args
                index = end + 1
        else:
            raise SystemExit(f"MODEL FAIL: unparsed Liberty statement in {path} at {word!r} {following!r}")
    if len(stack) != 1:
        raise SystemExit(f"MODEL FAIL: unbalanced braces in {path}")
    return root


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])


def table_value(table, templates, load):
    template = templates.get(table.args[0] if table.args else "scalar", {})
    variables = [template.get(f"variable_{n}") for n in (1, 2) if template.get(f"variable_{n}")]
    axes = []
    for n, variable in enumerate(variables, 1):
        axis = table.attributes.get(f"index_{n}") or template.get(f"index_{n}")
        axes.append(numbers(axis))
    values = numbers(table.attributes["values"])
    points = []
    for variable in variables:
        if variable == "total_output_net_capacitance":
            points.append(load)
        elif variable in ("related_pin_transition", "constrained_pin_transition", "input_net_transition"):
            points.append(PORT_SLEW)
        else:
            raise SystemExit(f"MODEL FAIL: table axis {variable} is not understood")
    if not axes:
        return values[0]
    if len(axes) == 1:
        low, high, share = interpolate(axes[0], points[0])
        return values[low] + share * (values[high] - values[low])
    width = len(axes[1])
    low1, high1, share1 = interpolate(axes[0], points[0])
    low2, high2, share2 = interpolate(axes[1], points[1])

    def at(i, j):
        return values[i * width + j]

    first = at(low1, low2) + share2 * (at(low1, high2) - at(low1, low2))
    second = at(high1, low2) + share2 * (at(high1, high2) - at(high1, low2))
    return first + share1 * (second - first)


def model_figures(path, load):
    root = parse_liberty(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise SystemExit(f"MODEL FAIL: {path} holds {len(libraries)} libraries")
    library = libraries[0]
    templates = {"scalar": {}}
    for template in library.find("lu_table_template"):
        templates[template.args[0]] = template.attributes
    cells = library.find("cell")
    if len(cells) != 1:
        raise SystemExit(f"MODEL FAIL: {path} holds {len(cells)} cells")

    pins = []
    for child in cells[0].children:
        if child.kind == "pin":
            pins.append(child)
        elif child.kind == "bus":
            pins.extend(child.find("pin"))

    figures = {}
    for pin in pins:
        port = pin.args[0]
        # The model gives the block's own wire on an output as the pin's
        # capacitance, which the top adds to its own load
        pin_load = load + float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if kind in CHECKS:
                check, edge = CHECKS[kind]
                for table in timing.children:
                    if table.kind in ("rise_constraint", "fall_constraint"):
                        key = ("input", port, check, clock, edge)
                        value = table_value(table, templates, load)
                        figures[key] = max(figures.get(key, value), value)
            elif kind in EDGES:
                side = "early" if "sdf_cond" in timing.attributes else "late"
                for table in timing.children:
                    if table.kind in ("cell_rise", "cell_fall"):
                        transition = table.kind.split("_")[1]
                        key = ("output", port, clock, EDGES[kind], transition, side)
                        value = table_value(table, templates, pin_load)
                        pick = min if side == "early" else max
                        figures[key] = pick(figures.get(key, value), value)
    return figures


def block_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "input" and len(words) == 6:
                _, port, check, clock, edge, value = words
                figures[("input", port, check, clock, edge)] = float(value)
            elif words[0] == "output" and len(words) == 7:
                _, port, clock, edge, transition, side, value = words
                figures[("output", port, clock, edge, transition, side)] = float(value)
            else:
                raise SystemExit(f"MODEL FAIL: {path}:{number} unparsed line: {line.strip()}")
    if not figures:
        raise SystemExit(f"MODEL FAIL: no figures in {path}")
    return figures


def measure(key):
    if key[0] == "input":
        return key[2]
    return "clock-to-output " + key[5]


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit("usage: check_timing_model.py BLOCK_FIGURES MODEL.lib TOLERANCE_PS [LOAD_FF]")
    block_path, model_path = sys.argv[1:3]
    tolerance = float(sys.argv[3])
    load = float(sys.argv[4]) if len(sys.argv) == 5 else 5.0
    block = block_figures(block_path)
    model = model_figures(model_path, load)

    worst = {}
    faults = []
    for key in sorted(set(block) | set(model)):
        group = group_of(key[1])
        label = key[1] if key[0] == "input" else f"{key[1]} {key[4]}"
        if key not in model:
            faults.append(f"{label} {measure(key)} against {key[3] if key[0] == 'input' else key[2]}: "
                          f"block {block[key]:.1f} ps, no arc in the model")
            continue
        if key not in block:
            faults.append(f"{label} {measure(key)}: model {model[key]:.1f} ps, no such path in the block")
            continue
        difference = model[key] - block[key]
        entry = (group, measure(key))
        if entry not in worst or abs(difference) > abs(worst[entry][0]):
            worst[entry] = (difference, label, block[key], model[key])
        if abs(difference) > tolerance:
            faults.append(f"{label} {measure(key)}: block {block[key]:.1f} ps, model {model[key]:.1f} ps")

    corner = re.sub(r"^tre_slice_|\.lib$", "", model_path.rsplit("/", 1)[-1])
    print(f"{'corner':8} {'port group':22} {'figure':24} {'worst':>8}  {'port':18} {'block':>8} {'model':>8}")
    seen = set()
    for group, _ in GROUPS:
        for (entry_group, figure), (difference, port, block_value, model_value) in sorted(worst.items()):
            if entry_group == group:
                seen.add(group)
                print(f"{corner:8} {group:22} {figure:24} {difference:8.2f}  {port:18} {block_value:8.1f} {model_value:8.1f}")
        if group not in seen:
            print(f"{corner:8} {group:22} {'no arcs in this mode':24}")
    for (entry_group, figure), (difference, port, block_value, model_value) in sorted(worst.items()):
        if entry_group not in seen:
            print(f"{corner:8} {entry_group:22} {figure:24} {difference:8.2f}  {port:18} {block_value:8.1f} {model_value:8.1f}")
    largest = max((abs(value[0]) for value in worst.values()), default=0.0)
    print(f"FIGURE model_difference_ps_{corner} {largest:.2f}")
    for fault in faults[:30]:
        print(f"  {fault}")
    if faults:
        print(f"MODEL FAIL: {len(faults)} figures of {model_path} differ from the block by more than {tolerance} ps")
        sys.exit(1)
    print(f"MODEL PASS: {len(worst)} figure groups of {model_path} within {tolerance} ps of the block")


if __name__ == "__main__":
    main()
