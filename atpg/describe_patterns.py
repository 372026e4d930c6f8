#!/usr/bin/env python3
"""Hand-off test description: the chain description with the production pattern set named in it."""

import argparse
import json
import sys


def read_bist_record(path):
    """Fault-free figures of the BIST run from the record's header."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("# fault-free status") and len(words) >= 13:
                figures["status"] = words[3]
                figures["core_cycles"] = int(words[5])
                figures["tck_cycles"] = int(words[12])
            elif line.startswith("# done limit") and len(words) >= 7:
                figures["limit"] = int(words[3])
                figures["allowance"] = int(words[7].rstrip(")"))
    for key in ("status", "core_cycles", "tck_cycles", "limit", "allowance"):
        if key not in figures:
            sys.exit("describe_patterns: %s gives no %s" % (path, key))
    return figures


def coverage_entry(view, estimate):
    entry = {}
    for name, key in (("collapsed", "coverage_collapsed"), ("uncollapsed", "coverage_uncollapsed")):
        entry["fault_coverage_percent_" + name] = round(view[key]["fault_coverage"], 2)
        entry["test_coverage_percent_" + name] = round(view[key]["test_coverage"], 2)
    if estimate:
        entry["estimate"] = "memory BIST credit rests on the macros' simulation models, which are not characterized"
    return entry


def describe_production(description, report, bist):
    for key in ("production", "tester_steps"):
        if key not in report:
            sys.exit("describe_patterns: the report has no %s" % key)
    tck_ns = 20.0
    bist_description = description["tap"]["bist"]
    bist_description["conditions"] = {
        "rst_n": "a core reset from the chip before the run: low for at least four tck cycles with clk running, "
                 "then high until done reads 1",
        "in_valid": "low from the core reset until done reads 1",
        "out_ready": "high from the core reset until done reads 1",
        "free_ready": "high from the core reset until done reads 1",
        "test_mode, scan_en, scan_clk": "low",
        "clk": "running at 800 MHz",
        "note": "the grade of the macro pins applies exactly these conditions, and its credit holds only under them; "
                "with in_valid high and both ready inputs low the core never grants the macros and done never rises",
    }
    bist_description["fault_free"] = {
        "status": bist["status"],
        "core_cycles_start_to_done": bist["core_cycles"],
        "tck_cycles": bist["tck_cycles"],
        "done_limit_core_cycles": bist["limit"],
        "allowance_core_cycles": bist["allowance"],
    }
    steps = []
    for name in ("chain integrity", "scan patterns"):
        step = report["tester_steps"][name]
        steps.append({"step": name, "patterns": step["patterns"], "tester_cycles": step["tester_cycles"],
                      "time_us": round(step["tester_cycles"] * report["shift_period_ns"] * 1e-3, 2)})
    steps.append({"step": "memory BIST through the TAP", "tck_cycles": bist["tck_cycles"],
                  "time_us": round(bist["tck_cycles"] * tck_ns * 1e-3, 2), "tck_period_ns": tck_ns})
    description["production_test"] = {
        "order": [step["step"] for step in steps],
        "steps": steps,
        "fault_model": "single stuck-at on the routed netlist",
        "scan_test": coverage_entry(report, False),
        "production_test": coverage_entry(report["production"], True),
        "bar_judged_on": "production_test",
        "not_covered": [
            "transition faults and timing at speed",
            "logic that only the functional inputs drive or only the functional outputs show",
            "the stretch from rst_n and trst_n held in test, and the reset-synchronizer flops",
            "macro pins whose BIST readout is unknown (clk, ce_in and we_in stuck at 0) or unchanged "
            "(ce_in and we_in stuck at 1)",
        ],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="test description of the chains and the TAP")
    parser.add_argument("report", help="pattern run report (JSON)")
    parser.add_argument("stil", help="file name of the STIL pattern set beside the description")
    parser.add_argument("output")
    parser.add_argument("--bist-record", help="committed record of the memory BIST grade")
    args = parser.parse_args()

    with open(args.chains) as handle:
        description = json.load(handle)
    with open(args.report) as handle:
        report = json.load(handle)
    for key in ("pattern_count", "patterns", "tester_cycles", "tester_time_ms", "stil_sha256",
                "coverage_collapsed", "masked_bits"):
        if key not in report:
            sys.exit("describe_patterns: %s has no %s" % (args.report, key))

    description["generated_by"] = "scripts/test_description.py, atpg/describe_patterns.py"
    description["patterns"] = {
        "file": args.stil,
        "format": "STIL (IEEE 1450-1999)",
        "sha256": report["stil_sha256"],
        "count": report["pattern_count"],
        "by_kind": report["patterns"],
        "order": "chain integrity, then ATPG capture patterns; memory BIST follows through the TAP",
        "shift_period_ns": report["shift_period_ns"],
        "tester_cycles": report["tester_cycles"],
        "tester_time_ms": round(report["tester_time_ms"], 3),
        "masked_unload_bits": report["masked_bits"],
        "fault_model": "single stuck-at, collapsed",
        "fault_coverage_percent": round(report["coverage_collapsed"]["fault_coverage"], 2),
        "test_coverage_percent": round(report["coverage_collapsed"]["test_coverage"], 2),
    }
    if args.bist_record:
        describe_production(description, report, read_bist_record(args.bist_record))
    with open(args.output, "w") as handle:
        json.dump(description, handle, indent=1)


if __name__ == "__main__":
    main()
