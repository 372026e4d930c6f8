# Three-valued gate evaluation on bit masks: a bit set in neither one nor zero is X

AND, OR, NAND, NOR, XOR, XNOR, BUF, NOT = range(8)
OPCODE = {"and": AND, "or": OR, "nand": NAND, "nor": NOR, "xor": XOR, "xnor": XNOR, "buf": BUF, "not": NOT}


def gate(op, values, full):
    if op == BUF or op == NOT:
        one, zero = values[0]
    elif op in (AND, NAND):
        one, zero = full, 0
        for a, b in values:
            one &= a
            zero |= b
    elif op in (OR, NOR):
        one, zero = 0, full
        for a, b in values:
            one |= a
            zero &= b
    else:
        one, zero = values[0]
        for a, b in values[1:]:
            one, zero = (one & b) | (zero & a), (one & a) | (zero & b)
    if op in (NOT, NAND, NOR, XNOR):
        return zero, one
    return one, zero


def run(program, one, zero, full):
    for node, op, fanin in program:
        if op == BUF:
            one[node] = one[fanin[0]]
            zero[node] = zero[fanin[0]]
        elif op == NOT:
            one[node] = zero[fanin[0]]
            zero[node] = one[fanin[0]]
        elif op == AND or op == NAND:
            a, b = full, 0
            for source in fanin:
                a &= one[source]
                b |= zero[source]
            if op == AND:
                one[node], zero[node] = a, b
            else:
                one[node], zero[node] = b, a
        elif op == OR or op == NOR:
            a, b = 0, full
            for source in fanin:
                a |= one[source]
                b &= zero[source]
            if op == OR:
                one[node], zero[node] = a, b
            else:
                one[node], zero[node] = b, a
        else:
            one[node], zero[node] = gate(op, [(one[s], zero[s]) for s in fanin], full)
