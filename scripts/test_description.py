#!/usr/bin/env python3
"""Write the test description of tre_slice: scan chains from the stitched layout and the TAP's instructions."""

import argparse
import json
import re
import sys

# TAP instructions, data registers and the BIST sequence, as the interface
# document gives them. Codes and data values are written MSB first.
TAP = {
    "instruction_length": 4,
    "capture_ir": "0001",
    "reset_instruction": "BYPASS",
    "instructions": [
        {"name": "BYPASS", "code": "1111", "length": 1,
         "use": "bypass bit, captures 0; also selected by any unknown code"},
        {"name": "MBIST_CTRL", "code": "1000", "length": 2,
         "use": "bit 0 start, bit 1 abort; a run starts on a rise of start seen by the core"},
        {"name": "MBIST_STATUS", "code": "1001", "length": 16,
         "use": "bit 0 done, bit 1 pass, then one fail bit a macro; all zeros until done"},
    ],
}

FLOW_CONTEXT_FAIL_BIT = 2
TABLE_BANK_FAIL_BIT = 6

# Core cycles from the start's Update-DR to a read of done, and the poll
# interval. A run measured about 4,000 cycles, and the exit criterion is a
# pass read back within 50,000.
BIST_CYCLE_LIMIT = 50000
BIST_POLL_IDLE_TCK = 8


def macro_indices(cells, pattern):
    found = set()
    for cell in cells:
        match = re.match(pattern, cell["name"])
        if match:
            found.add(int(match.group(1)))
    if found != set(range(len(found))):
        sys.exit("test_description: macros %s are not numbered from 0" % sorted(found))
    return len(found)


def bist_description(all_cells):
    # Macros are counted by the observe flops that their wrappers left in the
    # chains, so the status layout follows the bank count that was built.
    contexts = macro_indices(all_cells, r"u_flow_ctx\.g_ctx\[(\d+)\]\.u_sram\.observe_ce\$")
    banks = macro_indices(all_cells, r"g_bank\[(\d+)\]\.u_bank\.u_sram\.observe_ce\$")
    if contexts != 4 or not 6 <= banks <= 10:
        sys.exit("test_description: found %d flow-context macros and %d table banks" % (contexts, banks))
    fail_bits = [{"macro": "flow context %d" % index, "bit": FLOW_CONTEXT_FAIL_BIT + index}
                 for index in range(contexts)]
    fail_bits += [{"macro": "table bank %d" % index, "bit": TABLE_BANK_FAIL_BIT + index}
                  for index in range(banks)]
    return {
        "macros": contexts + banks,
        "start": {"instruction": "MBIST_CTRL", "data": "01"},
        "status": {"instruction": "MBIST_STATUS", "done_bit": 0, "pass_bit": 1, "fail_bits": fail_bits,
                   "pass_value": "done and pass read 1, every fail bit and every unused bit reads 0"},
        "poll_idle_tck": BIST_POLL_IDLE_TCK,
        "core_cycle_limit": BIST_CYCLE_LIMIT,
        "sequence": [
            "hold trst_n low for at least one tck edge, or clock five tms ones; release with tms high for two edges",
            "hold rst_n low for at least four tck cycles with clk running, then wait for in_ready",
            "shift IR MBIST_CTRL, shift DR start data",
            "shift IR MBIST_STATUS, then shift DR after every poll_idle_tck idle cycles until done reads 1",
            "pass when pass_value holds, within core_cycle_limit core cycles of the start",
        ],
    }


def chain_description(chain):
    # The chain file marks each cell whose output is inverted against the
    # chain's scan input. The cell holds the complement of its output, and
    # the rest of the chain adds the remaining inversions on the way out.
    chain_inverted = chain["inversions"] % 2 == 1
    cells = []
    for cell in chain["cells"]:
        if cell["edge"] != "rising":
            sys.exit("test_description: %s takes the falling edge" % cell["name"])
        cells.append({
            "name": cell["name"],
            "clock": cell["clock"],
            "load_inverted": not cell["output_inverted"],
            "unload_inverted": chain_inverted != (not cell["output_inverted"]),
        })
    return {
        "index": chain["index"],
        "scan_in": chain["scan_in"],
        "scan_out": chain["scan_out"],
        "length": chain["length"],
        "output_inverted": chain_inverted,
        "lockups": chain["lockups"],
        "cells": cells,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain definitions written by the stitch step")
    parser.add_argument("output", help="test description to write (JSON)")
    args = parser.parse_args()

    with open(args.chains) as handle:
        stitched = json.load(handle)
    chains = sorted(stitched.get("chains") or [], key=lambda chain: chain["index"])
    if [chain["index"] for chain in chains] != list(range(16)):
        sys.exit("test_description: expected chains 0 to 15 in %s" % args.chains)
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            sys.exit("test_description: chain %d lists %d cells for a length of %d"
                     % (chain["index"], len(chain["cells"]), chain["length"]))

    all_cells = [cell for chain in chains for cell in chain["cells"]]
    tap = dict(TAP)
    tap["bist"] = bist_description(all_cells)

    description = {
        "design": "tre_slice",
        "generated_by": "scripts/test_description.py",
        "shift": {
            "test_mode": 1, "scan_en": 1, "rst_n": 1, "trst_n": 1,
            "clocks": "scan_clk and tck from one tester source, 10 ns, in phase",
        },
        "capture": {
            "test_mode": 1, "scan_en": 0, "rst_n": 1, "trst_n": 1,
            "clocks": "scan_clk and tck from one tester source, 10 ns, in phase",
        },
        "cell_polarity": {
            "load_inverted": "the cell holds the complement of the bit applied at scan_in",
            "unload_inverted": "scan_out shows the complement of the bit the cell holds",
        },
        "chains": [chain_description(chain) for chain in chains],
        "tap": tap,
    }
    with open(args.output, "w") as handle:
        json.dump(description, handle, indent=1)
    lengths = [chain["length"] for chain in chains]
    print("test description: 16 chains of %d to %d cells, %d macros under BIST"
          % (min(lengths), max(lengths), tap["bist"]["macros"]))


if __name__ == "__main__":
    main()
