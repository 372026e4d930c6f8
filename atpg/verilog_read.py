# Readers for the flat netlist and the cell models
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bB][01xXzZ]|[.(){},=]")
RANGE = re.compile(r"\[(\d+):(\d+)\]")
GATES = {"and", "or", "nand", "nor", "xor", "xnor", "buf", "not"}


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Cell:
    def __init__(self, name, inputs, outputs, prims):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.prims = prims

    def storage(self):
        return [p for p in self.prims if p[0].startswith("altos_") and not p[0].endswith("_err")]


def read_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^module (\w+) \(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            inputs, outputs = [], []
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                (inputs if kind == "input" else outputs).extend(n.strip() for n in names.split(","))
            function = body.split("// Function", 1)
            if len(function) < 2:
                raise SystemExit(f"cell {name}: no Function section in {path}")
            function = re.split(r"//\s*Timing|\bspecify\b", function[1], 1)[0]
            pins = set(inputs) | set(outputs)
            prims = []
            for op, args in re.findall(r"^\s*(\w+)\s*(?:\w+\s*)?\(([^;]*)\)\s*;", function, re.M):
                if op == "wire":
                    continue
                if op not in GATES and not op.startswith("altos_"):
                    raise SystemExit(f"cell {name}: unknown primitive {op}")
                terms = []
                for arg in args.split(","):
                    arg = arg.strip()
                    if arg.startswith("delayed_") and arg[8:] in pins:
                        arg = arg[8:]
                    terms.append(arg)
                prims.append((op, terms[0], terms[1:]))
            cells[name] = Cell(name, inputs, outputs, prims)
    return cells


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


def read_netlist(path):
    text = open(path).read()
    ports = {}
    port_order = []
    instances = []
    assigns = []
    body = text.split(";", 1)[1]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire ") or statement == "endmodule":
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            rest = statement[len(word):].strip()
            width = RANGE.match(rest)
            if width:
                rest = rest[width.end():].strip()
            for name in rest.split(","):
                name = clean(name.strip())
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                else:
                    bits = [name]
                for bit in bits:
                    ports[bit] = word
                    port_order.append(bit)
            continue
        if word == "assign":
            left, right = statement[6:].split("=")
            assigns.append((clean(left.strip()), clean(right.strip())))
            continue
        tokens = TOKEN.findall(statement)
        master, name = tokens[0], clean(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == "{":
                nets = []
                position += 1
                while tokens[position] != "}":
                    if tokens[position] != ",":
                        nets.append(clean(tokens[position]))
                    position += 1
                pins[pin] = nets
                position += 2
            elif tokens[position] == ")":
                pins[pin] = None
                position += 1
            else:
                pins[pin] = clean(tokens[position])
                position += 2
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        instances.append(Instance(name, master, pins))
    return ports, port_order, instances, assigns
