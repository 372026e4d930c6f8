#!/usr/bin/env python3
"""Hand-off test description: the chain description with the production pattern set named in it."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="test description of the chains and the TAP")
    parser.add_argument("report", help="pattern run report (JSON)")
    parser.add_argument("stil", help="file name of the STIL pattern set beside the description")
    parser.add_argument("output")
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
    with open(args.output, "w") as handle:
        json.dump(description, handle, indent=1)


if __name__ == "__main__":
    main()
