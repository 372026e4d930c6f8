#!/usr/bin/env python3
"""Write a LEF with one pin moved, or a Liberty model with one arc shifted."""

import re
import sys


def move_pin(source, target, pin, offset):
    inside = False
    moved = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif words[:2] == ["END", pin]:
                inside = False
            elif inside and words and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                line = f"        RECT  {x0 + offset:g} {y0:g} {x1 + offset:g} {y1:g} ;\n"
                moved += 1
            out.write(line)
    if not moved:
        raise SystemExit(f"no pin {pin} in {source}")
    print(f"{target}: {moved} shapes of {pin} moved by {offset} um")


def shift_arc(source, target, pin, timing_type, shift):
    state = "search"
    delay_table = False
    shifted = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            stripped = line.strip()
            if state == "search" and stripped == f'pin("{pin}") {{':
                state = "pin"
            elif state == "pin" and stripped == f"timing_type : {timing_type};":
                state = "arc"
            elif state == "arc" and re.match(r"(cell|rise|fall)_\w+\(", stripped):
                delay_table = not stripped.split("(")[0].endswith("transition")
            elif state == "arc" and stripped.startswith("timing()"):
                state = "done"
            elif state == "arc" and delay_table and (stripped.startswith("values(") or stripped.startswith('"')):
                # Rows of a table may continue over several lines
                line = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
                    f"{float(number) + shift:.5f}" for number in match.group(1).split(",")) + '"', line)
                shifted += 1
            elif state == "arc" and stripped.startswith("pin("):
                state = "done"
            out.write(line)
    if not shifted:
        raise SystemExit(f"no {timing_type} arc on {pin} in {source}")
    print(f"{target}: {shifted} table lines of the first {timing_type} arc of {pin} shifted by {shift} ps")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "lef":
        move_pin(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]))
    elif len(sys.argv) == 7 and sys.argv[1] == "lib":
        shift_arc(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], float(sys.argv[6]))
    else:
        raise SystemExit("usage: views_bad_inputs.py lef SOURCE TARGET PIN OFFSET_UM\n"
                         "       views_bad_inputs.py lib SOURCE TARGET PIN TIMING_TYPE SHIFT_PS")


if __name__ == "__main__":
    main()
