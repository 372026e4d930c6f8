#!/usr/bin/env python3
"""Memory BIST grade of the macro-pin faults: macro model copies, force tables, run rows and verdicts."""

import argparse
import collections
import json
import os
import random
import re
import sys

PINS = ("clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out")
ALONE_PINS = ("clk", "ce_in", "we_in")
VARIANTS = ("old", "through")
STATUS_BITS = 16


def fail(message):
    sys.exit("bist_grade: " + message)


# Macro-pin faults and the macros they sit on

FAULT_LINE = re.compile(r"^fault (\d+) (\S+)/(\w+)(?:\[(\d+)\])? ([01]) .*\bclass=macro_pin\b.*\bunit=(\S+)")


def read_faults(path):
    faults = []
    with open(path) as handle:
        for line in handle:
            if "class=macro_pin" not in line:
                continue
            match = FAULT_LINE.match(line)
            if not match:
                fail("unparsed macro-pin fault line: %s" % line.strip())
            fid, instance, pin, bit, value, unit = match.groups()
            if pin not in PINS:
                fail("fault %s on unknown macro pin %s" % (fid, pin))
            faults.append({"fid": int(fid), "instance": instance, "pin": pin,
                           "bit": None if bit is None else int(bit), "value": int(value), "unit": unit})
    if not faults:
        fail("no macro-pin faults in %s" % path)
    return faults


def pin_name(fault):
    return fault["pin"] if fault["bit"] is None else "%s[%d]" % (fault["pin"], fault["bit"])


def macro_table(description_path):
    """Macro instance, its fail bit and its name in the status word, in the
    order of the test description."""
    with open(description_path) as handle:
        bist = json.load(handle)["tap"]["bist"]
    macros = []
    for entry in bist["status"]["fail_bits"]:
        kind, number = entry["macro"].rsplit(" ", 1)
        if kind == "flow context":
            instance = "u_flow_ctx.g_ctx[%s].u_sram.u_macro" % number
        elif kind == "table bank":
            instance = "g_bank[%s].u_bank.u_sram.u_macro" % number
        else:
            fail("unknown macro %s in the test description" % entry["macro"])
        macros.append({"instance": instance, "bit": entry["bit"], "name": entry["macro"]})
    if len(macros) != bist["macros"]:
        fail("%d fail bits for %d macros" % (len(macros), bist["macros"]))
    return macros, bist["status"]["done_bit"], bist["status"]["pass_bit"]


def check_macros(faults, macros):
    known = {macro["instance"] for macro in macros}
    for fault in faults:
        if fault["instance"] not in known:
            fail("fault %d sits on %s, which has no fail bit" % (fault["fid"], fault["instance"]))
    seen = {fault["instance"] for fault in faults}
    for instance in known - seen:
        fail("macro %s has no faults in the list" % instance)


# Macro model copies
# Every pin of the copy reaches the array through a wire of its own
# (<pin>_pin), so a force there sticks one pin of one instance and leaves the
# net outside alone. The read data leave through rd_out as a wire, so a force
# on an rd_out bit sticks the instance's own output pin. +write_through
# selects the variant that shows the write data on a write cycle.

MODEL_INPUTS = ("clk", "ce_in", "we_in", "addr_in", "wd_in")


def substitute(text, old, new, count=1):
    result, made = re.subn(old, new, text)
    if made != count:
        fail("macro model: %d matches of %r, expected %d" % (made, old, count))
    return result


def model_copy(source):
    text = open(source).read()
    module = re.search(r"\bmodule\s+(\w+)", text).group(1)
    if text.count("    reg [BITS-1:0] mem") != 1:
        fail("macro model %s: no single array declaration to split at" % source)
    head, body = text.split("    reg [BITS-1:0] mem", 1)
    body = "    reg [BITS-1:0] mem" + body
    head = substitute(head, r"output reg \[BITS-1:0\]\s+rd_out;", "output wire [BITS-1:0] rd_out;")
    for pin in MODEL_INPUTS:
        body = re.sub(r"\b%s\b" % pin, pin + "_pin", body)
    body = re.sub(r"\brd_out\b", "rd_word", body)
    body = substitute(body, r"rd_word <= mem\[addr_in_pin\];",
                      "rd_word <= (write_through && we_in_pin) ? wd_in_pin : mem[addr_in_pin];")
    wires = [
        "",
        "    // Pin wires of this instance",
        "    // The clock passes the same single buffer as every input, so the",
        "    // copy samples its inputs exactly where the model does.",
        "    wire                  clk_pin;",
        "    wire                  ce_in_pin;",
        "    wire                  we_in_pin;",
        "    wire [ADDR_WIDTH-1:0] addr_in_pin;",
        "    wire [BITS-1:0]       wd_in_pin;",
        "    reg  [BITS-1:0]       rd_word;",
        "    reg                   write_through;",
        "",
        "    buf (clk_pin, clk);",
        "    buf (ce_in_pin, ce_in);",
        "    buf (we_in_pin, we_in);",
        "    buf addr_buf [ADDR_WIDTH-1:0] (addr_in_pin, addr_in);",
        "    buf wd_buf [BITS-1:0] (wd_in_pin, wd_in);",
        "    assign rd_out = rd_word;",
        "",
        "    initial write_through = $test$plusargs(\"write_through\");",
        "",
        "    // Access trace",
        "    // A hash of every access, so that the copy can be shown to see the",
        "    // same pin values on the same edges as the model it was made from.",
        "    reg [31:0] trace_hash = 32'd0;",
        "    integer    trace_count = 0;",
        "    integer    trace_unknown = 0;",
        "",
        "    always @(posedge clk_pin) begin",
        "        if (ce_in_pin === 1'bx || (ce_in_pin && ^{we_in_pin, addr_in_pin, wd_in_pin} === 1'bx)) begin",
        "            trace_unknown <= trace_unknown + 1;",
        "        end else if (ce_in_pin) begin",
        "            trace_hash <= {trace_hash[30:0], trace_hash[31]} ^ {we_in_pin, ^wd_in_pin, addr_in_pin, wd_in_pin[BITS-1], wd_in_pin[0], 20'd0} ^ trace_count;",
        "            trace_count <= trace_count + 1;",
        "        end",
        "    end",
        "",
    ]
    power_up = "\n".join([
        "    // Known power-up word",
        "    // +power_up=0 or 1 fills the array and the read data once the time-0",
        "    // edge that a forced clock pin makes has passed, and before the first",
        "    // clock edge at 0.625 ns.",
        "    integer power_up;",
        "    integer power_row;",
        "",
        "    initial begin",
        "        if ($value$plusargs(\"power_up=%d\", power_up)) begin",
        "            #0.1;",
        "            for (power_row = 0; power_row < WORD_DEPTH; power_row = power_row + 1) begin",
        "                mem[power_row] = {BITS{power_up[0]}};",
        "            end",
        "            rd_word = {BITS{power_up[0]}};",
        "        end",
        "    end",
        "",
        "endmodule"])
    body = substitute(body, r"\nendmodule", "\n" + power_up)
    copy = head + "\n".join(wires) + "\n" + body
    header = "// Generated by atpg/bist_grade.py from %s: fault copy of the macro model\n" % source
    return module, header + copy


def model_reference(source):
    """The model itself with the same access trace, sampled on its own clk."""
    text = open(source).read()
    if text.count("    integer row;") != 1:
        fail("macro model %s: no single row counter to split at" % source)
    head, body = text.split("    integer row;", 1)
    trace = "\n".join([
        "    // Access trace",
        "    reg [31:0] trace_hash = 32'd0;",
        "    integer    trace_count = 0;",
        "    integer    trace_unknown = 0;",
        "",
        "    always @(posedge clk) begin",
        "        if (ce_in === 1'bx || (ce_in && ^{we_in, addr_in, wd_in} === 1'bx)) begin",
        "            trace_unknown <= trace_unknown + 1;",
        "        end else if (ce_in) begin",
        "            trace_hash <= {trace_hash[30:0], trace_hash[31]} ^ {we_in, ^wd_in, addr_in, wd_in[BITS-1], wd_in[0], 20'd0} ^ trace_count;",
        "            trace_count <= trace_count + 1;",
        "        end",
        "    end",
        "",
        ""])
    header = "// Generated by atpg/bist_grade.py from %s: the model with an access trace\n" % source
    return header + head + trace + "    integer row;" + body


def command_models(args):
    os.makedirs(args.out, exist_ok=True)
    os.makedirs(os.path.join(args.out, "reference"), exist_ok=True)
    for source in args.models:
        module, copy = model_copy(source)
        with open(os.path.join(args.out, module + ".v"), "w") as handle:
            handle.write(copy)
        with open(os.path.join(args.out, "reference", module + ".v"), "w") as handle:
            handle.write(model_reference(source))
        print("%s: fault copy and traced reference" % module)


# Force table of the bench
# Netlist instance names are escaped identifiers; the RTL reaches the same
# macro through its generate blocks.

def instance_path(instance, rtl):
    return "dut." + instance if rtl else "dut.\\%s " % instance


def force_target(fault, rtl):
    wire = {"clk": "clk_pin", "ce_in": "ce_in_pin", "we_in": "we_in_pin", "addr_in": "addr_in_pin",
            "wd_in": "wd_in_pin", "rd_out": "rd_out"}[fault["pin"]]
    if fault["bit"] is not None:
        wire += "[%d]" % fault["bit"]
    return instance_path(fault["instance"], rtl) + "." + wire


def command_bench(args):
    faults = read_faults(args.faults)
    macros, _, _ = macro_table(args.description)
    check_macros(faults, macros)
    lines = ["// Generated by atpg/bist_grade.py from %s" % args.faults, "",
             "task automatic force_fault(input int fid, output bit found);",
             "  found = 1'b1;",
             "  case (fid)"]
    for fault in [] if args.trace_only else faults:
        lines.append("    %d: force %s = 1'b%d;" % (fault["fid"], force_target(fault, args.rtl), fault["value"]))
    lines += ["    default: found = 1'b0;", "  endcase", "endtask", "",
              "task automatic print_trace;"]
    for macro in macros:
        path = instance_path(macro["instance"], args.rtl)
        lines.append('  $display("BIST GRADE TRACE %s %%h %%0d %%0d", %s.trace_hash, %s.trace_count, %s.trace_unknown);'
                     % (macro["instance"], path, path, path))
    lines += ["endtask", ""]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "bist_grade_faults.svh"), "w") as handle:
        handle.write("\n".join(lines))
    print("%d macro-pin faults on %d macros in the force table (%s names)"
          % (len(faults), len(macros), "RTL" if args.rtl else "netlist"))


# Batch rows and their results

STATUS_LINE = re.compile(r"^BIST GRADE STATUS ([01xzXZ]{16}) done (\d) cycles (\d+) from_shift (\d+) tck (\d+) "
                         r"tck_after_reset (\d+)$")
TRACE_LINE = re.compile(r"^BIST GRADE TRACE (\S+) (\S+) (\d+) (\d+)$")


def read_plan(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            index, mode, variant, fids = line.split()
            rows.append({"index": int(index), "mode": mode, "variant": variant,
                         "fids": [] if fids == "-" else [int(fid) for fid in fids.split(",")]})
    return rows


def write_plan(rows, plan_path, lanes_path, limit):
    with open(plan_path, "w") as plan, open(lanes_path, "w") as lanes:
        plan.write("# row mode variant faults\n")
        for index, row in enumerate(rows):
            plan.write("%d %s %s %s\n" % (index, row["mode"], row["variant"],
                                          ",".join(str(fid) for fid in row["fids"]) or "-"))
            # every row names itself, since the simulator skips an empty row
            words = ["+row=%d" % index]
            if row["fids"]:
                words.append("+faults=" + ",".join(str(fid) for fid in row["fids"]))
            if row["variant"] == "through":
                words.append("+write_through")
            if limit:
                words.append("+limit=%d" % limit)
            words += row.get("extra", [])
            lanes.write(" ".join(words) + "\n")


def read_row(batch, row):
    """Status of one batch row. A row that did not run to its end, forced
    other faults than planned or printed no status stops the grade."""
    folder = os.path.join(batch, "rows", str(row["index"]))
    try:
        text = open(os.path.join(folder, "stdout")).read()
    except OSError:
        fail("row %d has no output in %s" % (row["index"], batch))
    lines = text.splitlines()
    forced = [int(line.split()[3]) for line in lines if line.startswith("BIST GRADE FORCE ")]
    if sorted(forced) != sorted(row["fids"]):
        fail("row %d of %s forced %s, planned %s" % (row["index"], batch, forced, row["fids"]))
    if "BIST GRADE END" not in lines:
        fail("row %d of %s did not end (%s)" % (row["index"], batch, os.path.join(folder, "stderr")))
    variant = [line for line in lines if line.startswith("BIST GRADE PORTS")]
    if not variant or ("write_through=1" in variant[0]) != (row["variant"] == "through"):
        fail("row %d of %s ran another model variant than planned" % (row["index"], batch))
    matches = [STATUS_LINE.match(line) for line in lines if line.startswith("BIST GRADE STATUS")]
    if len(matches) != 1 or not matches[0]:
        fail("row %d of %s: no status line, or an unparsed one" % (row["index"], batch))
    match = matches[0]
    status = match.group(1).lower().replace("z", "x")
    traces = {}
    for line in lines:
        trace = TRACE_LINE.match(line)
        if trace:
            traces[trace.group(1)] = trace.groups()[1:]
    return {"bits": status[::-1], "done_seen": match.group(2) == "1", "cycles": int(match.group(3)),
            "from_shift": int(match.group(4)), "tck": int(match.group(5)),
            "tck_after_reset": int(match.group(6)), "traces": traces}


def check_batch(batch, rows):
    """The batch ran the planned rows, each to a clean exit."""
    for name in ("rows.txt", "records.txt"):
        if not os.path.isfile(os.path.join(batch, name)):
            fail("%s has no %s: the batch did not run" % (batch, name))
    listed = {}
    with open(os.path.join(batch, "rows.txt")) as handle:
        for line in handle:
            index, _, words = line.rstrip("\n").partition(" ")
            listed[int(index)] = words
    records = {}
    with open(os.path.join(batch, "records.txt")) as handle:
        for line in handle:
            index, _, record = line.strip().partition(" ")
            records[int(index)] = record
    for row in rows:
        if listed.get(row["index"], "").split()[:1] != ["+row=%d" % row["index"]]:
            fail("row %d of the plan is not row %d of %s" % (row["index"], row["index"], batch))
        if records.get(row["index"]) != "V EXIT status=0":
            fail("row %d of %s ended with %s" % (row["index"], batch, records.get(row["index"], "no record")))


# Fault-free runs

def command_good(args):
    macros, _, _ = macro_table(args.description)
    good_rows = read_plan(args.plan)
    check_batch(args.batch, good_rows)
    reference_rows = read_plan(args.reference_plan)
    check_batch(args.reference, reference_rows)
    with open(args.pass_status) as handle:
        pass_text = handle.read()
    pass_value = int(re.search(r"PASS_STATUS = 16'h([0-9a-f]{4})", pass_text).group(1), 16)
    expected = format(pass_value, "016b")[::-1]
    results = {}
    for row, reference in zip(good_rows, reference_rows):
        if row["fids"] or reference["fids"] or row["variant"] != reference["variant"]:
            fail("fault-free plans do not pair up")
        copy = read_row(args.batch, row)
        model = read_row(args.reference, reference)
        for name, result in (("copy", copy), ("model", model)):
            if result["bits"] != expected or not result["done_seen"]:
                fail("fault-free run of the %s, %s variant, reads %s" % (name, row["variant"], result["bits"][::-1]))
        if sorted(copy["traces"]) != sorted(macro["instance"] for macro in macros):
            fail("fault-free run of the copy traced %d macros" % len(copy["traces"]))
        if copy["traces"] != model["traces"]:
            for instance in sorted(copy["traces"]):
                print("trace %s copy %s model %s" % (instance, copy["traces"][instance], model["traces"].get(instance)))
            fail("the fault copy of the macro model sees other accesses than the model (%s variant)" % row["variant"])
        if copy["cycles"] != model["cycles"]:
            fail("fault-free runs of the copy and the model take %d and %d cycles" % (copy["cycles"], model["cycles"]))
        results[row["variant"]] = copy
    if results["old"]["cycles"] != results["through"]["cycles"]:
        fail("the two model variants take different fault-free cycle counts")
    good = results["old"]
    limit = good["cycles"] + args.allowance
    with open(args.out, "w") as handle:
        handle.write("status %s\ncycles %d\nfrom_shift %d\ntck %d\ntck_after_reset %d\nallowance %d\nlimit %d\n"
                     % (good["bits"][::-1], good["cycles"], good["from_shift"], good["tck"], good["tck_after_reset"],
                        args.allowance, limit))
    accesses = ", ".join("%s %s" % (instance.split(".u_sram")[0], good["traces"][instance][1])
                         for instance in sorted(good["traces"]))
    print("fault-free: status %s, done %d core cycles after the start update (%d from the start shift), "
          "%d TCK cycles; copy and model see the same accesses in both variants (%s)"
          % (good["bits"][::-1], good["cycles"], good["from_shift"], good["tck"], accesses))
    print("done limit of the grade: %d core cycles (%d + %d)" % (limit, good["cycles"], args.allowance))


def read_limit(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            values[key] = value
    return values


def command_good_plan(args):
    rows = [{"mode": "good", "variant": variant, "fids": [], "extra": ["+trace"]} for variant in VARIANTS]
    write_plan(rows, args.plan, args.lanes, 0)


# Run plan of the grade
# clk, ce_in and we_in faults run alone. The others share a run with at most
# one fault of every other macro; a sample of them also runs alone, so that
# shared and alone verdicts can be compared.

def sample_alone(faults, macros, seed, per_pin):
    generator = random.Random(seed)
    chosen = []
    for macro in macros:
        for pin in ("addr_in", "wd_in", "rd_out"):
            for value in (0, 1):
                pool = [fault for fault in faults if fault["instance"] == macro["instance"] and fault["pin"] == pin
                        and fault["value"] == value]
                chosen += generator.sample(pool, per_pin)
    return chosen


def command_plan(args):
    faults = read_faults(args.faults)
    macros, _, _ = macro_table(args.description)
    check_macros(faults, macros)
    limit = int(read_limit(args.limit)["limit"])
    generator = random.Random(args.seed)
    alone = [fault for fault in faults if fault["pin"] in ALONE_PINS]
    sample = sample_alone(faults, macros, args.seed, args.sample)
    queues = []
    for macro in macros:
        queue = [fault for fault in faults if fault["instance"] == macro["instance"] and fault["pin"] not in ALONE_PINS]
        generator.shuffle(queue)
        queues.append(queue)
    groups = []
    while any(queues):
        groups.append([queue.pop() for queue in queues if queue])
    rows = []
    for variant in VARIANTS:
        rows += [{"mode": "alone", "variant": variant, "fids": [fault["fid"]]} for fault in alone]
        rows += [{"mode": "sample", "variant": variant, "fids": [fault["fid"]]} for fault in sample]
        rows += [{"mode": "shared", "variant": variant, "fids": sorted(fault["fid"] for fault in group)}
                 for group in groups]
    write_plan(rows, args.plan, args.lanes, limit)
    print("%d rows: %d faults alone, %d alone as a sample, %d shared runs of up to %d faults, two variants"
          % (len(rows), len(alone), len(sample), len(groups), max(len(group) for group in groups)))


# Verdicts

def judge_alone(result, good_bits, limit):
    differs = [index for index in range(STATUS_BITS)
               if result["bits"][index] != "x" and result["bits"][index] != good_bits[index]]
    unknown = [index for index in range(STATUS_BITS) if result["bits"][index] == "x"]
    if not result["done_seen"] or result["cycles"] > limit:
        if result["bits"][0] == "0":
            return "DT", "done late"
    if differs:
        return "DT", ""
    if unknown:
        return "UX", "unknown readout"
    return "ND", "no difference"


def shared_problem(result, own_bits, done_bit, pass_bit, limit):
    """Why a shared run can't be judged fault by fault, or None."""
    bits = result["bits"]
    if not result["done_seen"] or result["cycles"] > limit or bits[done_bit] != "1":
        return "done late or missing"
    for index in range(STATUS_BITS):
        if index in (done_bit, pass_bit) or index in own_bits:
            continue
        if bits[index] != "0":
            return "status bit %d of a macro without a fault reads %s" % (index, bits[index])
    if any(bits[index] == "x" for index in own_bits):
        return "an own fail bit reads unknown"
    expected_pass = "0" if any(bits[index] == "1" for index in own_bits) else "1"
    if bits[pass_bit] != expected_pass:
        return "pass reads %s" % bits[pass_bit]
    return None


def command_judge(args):
    faults = {fault["fid"]: fault for fault in read_faults(args.faults)}
    macros, done_bit, pass_bit = macro_table(args.description)
    fail_bit = {macro["instance"]: macro["bit"] for macro in macros}
    limit_values = read_limit(args.limit)
    limit = int(limit_values["limit"])
    good_bits = limit_values["status"][::-1]
    verdicts = {variant: {} for variant in VARIANTS}
    samples = {variant: {} for variant in VARIANTS}
    rerun = []
    problems = collections.Counter()
    for plan, batch in zip(args.plan, args.batch):
        rows = read_plan(plan)
        check_batch(batch, rows)
        for row in rows:
            result = read_row(batch, row)
            if row["mode"] in ("alone", "sample", "rerun"):
                fault = faults[row["fids"][0]]
                verdict, reason = judge_alone(result, good_bits, limit)
                entry = {"verdict": verdict, "reason": reason, "own": result["bits"][fail_bit[fault["instance"]]],
                         "cycles": result["cycles"] if result["done_seen"] else -1, "run": row["mode"],
                         "others": [index for index in range(2, STATUS_BITS) if index != fail_bit[fault["instance"]]
                                    and result["bits"][index] != good_bits[index]]}
                target = samples if row["mode"] == "sample" else verdicts
                target[row["variant"]][fault["fid"]] = entry
                continue
            own_bits = [fail_bit[faults[fid]["instance"]] for fid in row["fids"]]
            problem = shared_problem(result, own_bits, done_bit, pass_bit, limit)
            if problem:
                problems[problem] += 1
                rerun += [(row["variant"], fid) for fid in row["fids"]]
                continue
            for fid in row["fids"]:
                own = result["bits"][fail_bit[faults[fid]["instance"]]]
                verdicts[row["variant"]].setdefault(fid, {
                    "verdict": "DT" if own == "1" else "ND", "reason": "" if own == "1" else "no difference",
                    "own": own, "cycles": result["cycles"], "run": "shared", "others": []})

    # shared runs that can't be judged fault by fault go alone
    missing = [(variant, fid) for variant, fid in rerun if fid not in verdicts[variant]]
    if missing:
        if not args.rerun_plan:
            fail("%d faults need an alone run, and no rerun plan was asked for" % len(missing))
        rows = [{"mode": "rerun", "variant": variant, "fids": [fid]} for variant, fid in missing]
        write_plan(rows, args.rerun_plan, args.rerun_lanes, limit)
        print("%d faults of %d shared runs go alone: %s" % (len(missing), sum(problems.values()),
                                                            "; ".join("%s (%d runs)" % item for item in problems.items())))
        return
    if args.rerun_plan:
        write_plan([], args.rerun_plan, args.rerun_lanes, limit)
        print("every shared run judged fault by fault")
        return

    for variant in VARIANTS:
        lost = sorted(set(faults) - set(verdicts[variant]))
        if lost:
            fail("%d faults have no verdict under the %s variant, %d first" % (len(lost), variant, lost[0]))
    write_grade(args, faults, macros, verdicts, samples, problems, limit_values)


def final_verdict(old, through):
    if old["verdict"] == "DT" and through["verdict"] == "DT":
        return "DT-BIST"
    if old["verdict"] == "DT":
        return "read-old-only"
    if through["verdict"] == "DT":
        return "write-through-only"
    if "UX" in (old["verdict"], through["verdict"]):
        return "unknown-readout"
    return "no-difference"


GRADE_HEADER = "# fid pin stuck old through final own_old/own_through cycles_old/cycles_through run reason\n"


def write_grade(args, faults, macros, verdicts, samples, problems, limit_values):
    lines = []
    counts = collections.defaultdict(collections.Counter)
    differing = collections.Counter()
    crossing = []
    for fid in sorted(faults):
        fault = faults[fid]
        old = verdicts["old"][fid]
        through = verdicts["through"][fid]
        final = final_verdict(old, through)
        runs = old["run"] if old["run"] == through["run"] else old["run"] + "/" + through["run"]
        reason = old["reason"] if old["reason"] == through["reason"] else "%s/%s" % (old["reason"] or "-",
                                                                                      through["reason"] or "-")
        lines.append("%d %s/%s %d %s %s %s %s/%s %d/%d %s %s" % (
            fid, fault["instance"], pin_name(fault), fault["value"], old["verdict"], through["verdict"], final,
            old["own"], through["own"], old["cycles"], through["cycles"], runs, reason.replace(" ", "_") or "-"))
        for key in ("pin " + fault["pin"], "macro " + fault["instance"], "unit " + fault["unit"], "all"):
            counts[key][final] += 1
            counts[key]["old " + old["verdict"]] += 1
            counts[key]["through " + through["verdict"]] += 1
        if old["verdict"] != through["verdict"]:
            differing["%s stuck-at-%d: %s under read-old, %s under write-through"
                      % (fault["pin"], fault["value"], old["verdict"], through["verdict"])] += 1
        for variant, entry in (("old", old), ("through", through)):
            if entry["others"]:
                crossing.append("%d %s %s bits %s" % (fid, pin_name(fault), variant, entry["others"]))
    with open(args.out, "w") as handle:
        handle.write("# Generated by atpg/bist_grade.py from the memory BIST runs on %s\n" % args.netlist)
        handle.write("# DT detected, ND no difference, UX unknown readout; final DT-BIST needs both variants\n")
        handle.write(GRADE_HEADER)
        handle.write("\n".join(lines) + "\n")

    # shared against alone
    compared = 0
    disagreements = []
    for variant in VARIANTS:
        for fid, alone in sorted(samples[variant].items()):
            shared = verdicts[variant][fid]
            compared += 1
            if (alone["verdict"], alone["own"]) != (shared["verdict"], shared["own"]) or alone["others"]:
                disagreements.append("%d %s: alone %s own %s others %s, shared %s own %s"
                                     % (fid, variant, alone["verdict"], alone["own"], alone["others"],
                                        shared["verdict"], shared["own"]))

    total = len(faults)
    summary = ["Memory BIST grade of %d macro-pin faults on %s" % (total, args.netlist), "",
               "fault-free: status %s, done %s core cycles after the start update, %s TCK cycles in all; limit %s "
               "(allowance %s)" % (limit_values["status"], limit_values["cycles"], limit_values["tck"],
                                   limit_values["limit"], limit_values["allowance"]),
               "DT-BIST %d of %d (%.2f%%)" % (counts["all"]["DT-BIST"], total, 100.0 * counts["all"]["DT-BIST"] / total),
               ""]
    columns = ("DT-BIST", "read-old-only", "write-through-only", "unknown-readout", "no-difference")
    summary.append("%-44s %6s %s %s %s" % ("group", "faults", " ".join("%8s" % column[:8] for column in columns),
                                          "old: DT/UX/ND", "through: DT/UX/ND"))
    keys = ["pin " + pin for pin in PINS] + ["macro " + macro["instance"] for macro in macros]
    keys += sorted(key for key in counts if key.startswith("unit ")) + ["all"]
    for key in keys:
        count = counts[key]
        size = sum(count[column] for column in columns)
        summary.append("%-44s %6d %s %13s %17s" % (
            key, size, " ".join("%8d" % count[column] for column in columns),
            "%d/%d/%d" % (count["old DT"], count["old UX"], count["old ND"]),
            "%d/%d/%d" % (count["through DT"], count["through UX"], count["through ND"])))
    summary += ["", "verdicts that differ between the variants:"]
    summary += ["  %4d %s" % (count, key) for key, count in sorted(differing.items())] or ["  none"]
    runs = collections.Counter(verdicts[variant][fid]["run"] for variant in VARIANTS for fid in faults)
    summary += ["", "runs: %s" % ", ".join("%s %d" % item for item in sorted(runs.items()))]
    summary.append("shared runs judged alone instead: %s" % (
        "; ".join("%s (%d runs)" % item for item in problems.items()) or "none"))
    summary.append("faults whose alone run changed another macro's status bit: %d" % len(crossing))
    summary += ["  " + line for line in crossing[:20]]
    summary.append("alone sample against shared runs: %d verdicts compared, %d disagree"
                   % (compared, len(disagreements)))
    summary += ["  " + line for line in disagreements]
    if args.seconds is not None:
        summary.append("run time %d s on CPUs %s, %s simulator processes at once" % (args.seconds, args.cpus, args.jobs))
    with open(args.summary, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    if disagreements:
        fail("%d sampled faults read differently alone and in a shared run" % len(disagreements))


# Port levels during the run

CONDITIONS = (
    ("as the test description gives them", []),
    ("out_ready and free_ready low", ["+out_ready=0", "+free_ready=0"]),
    ("in_valid high", ["+in_valid=1"]),
    ("in_valid high, out_ready and free_ready low", ["+in_valid=1", "+out_ready=0", "+free_ready=0"]),
)


def command_conditions_plan(args):
    rows = [{"mode": "good", "variant": "old", "fids": [], "extra": extra} for _, extra in CONDITIONS]
    write_plan(rows, args.plan, args.lanes, 0)


def command_conditions(args):
    rows = read_plan(args.plan)
    check_batch(args.batch, rows)
    print("%-46s %-18s %5s %7s %6s" % ("ports during the run", "status", "done", "cycles", "TCK"))
    results = []
    for row, (name, _) in zip(rows, CONDITIONS):
        result = read_row(args.batch, row)
        results.append(result)
        print("%-46s %-18s %5s %7d %6d" % (name, result["bits"][::-1], "yes" if result["done_seen"] else "no",
                                           result["cycles"], result["tck"]))
    if results[0]["bits"][::-1] != args.expect or not results[0]["done_seen"]:
        fail("the run under the test description's conditions does not pass")


# Cross-check on the release RTL
# One fault of every macro, pin kind and stuck value, alone, under both
# variants. Every verdict must match the grade's, with the same own fail
# bit. Where the gates read an unknown and the RTL a known value, the
# difference must be one that the four-state semantics explain.

def command_sample(args):
    faults = read_faults(args.faults)
    macros, _, _ = macro_table(args.description)
    check_macros(faults, macros)
    generator = random.Random(args.seed)
    chosen = []
    for macro in macros:
        for pin in PINS:
            for value in (0, 1):
                pool = [fault for fault in faults if fault["instance"] == macro["instance"] and fault["pin"] == pin
                        and fault["value"] == value]
                if not pool:
                    fail("no %s stuck-at-%d fault on %s" % (pin, value, macro["instance"]))
                chosen.append(generator.choice(pool))
    with open(args.out, "w") as handle:
        handle.write("# fid pin stuck\n")
        for fault in chosen:
            handle.write("%d %s/%s %d\n" % (fault["fid"], fault["instance"], pin_name(fault), fault["value"]))
    rows = [{"mode": "good", "variant": variant, "fids": [], "extra": ["+trace"]} for variant in VARIANTS]
    for variant in VARIANTS:
        rows += [{"mode": "alone", "variant": variant, "fids": [fault["fid"]]} for fault in chosen]
    write_plan(rows, args.plan, args.lanes, int(read_limit(args.limit)["limit"]))
    print("%d sampled faults, %d RTL rows" % (len(chosen), len(rows)))


def read_grade(path):
    grade = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 10:
                fail("unparsed grade line: %s" % line.strip())
            own = words[6].split("/")
            cycles = words[7].split("/")
            grade[int(words[0])] = {"pin": words[1], "value": int(words[2]), "old": words[3], "through": words[4],
                                    "final": words[5], "own": dict(zip(VARIANTS, own)),
                                    "cycles": dict(zip(VARIANTS, cycles)), "run": words[8], "reason": words[9]}
    if not grade:
        fail("no faults in %s" % path)
    return grade


# Why a fault escapes, by pin kind and stuck value, as the runs show it
MISSES = {
    ("clk", 0): "the macro never sees a clock edge, so its read data stay unknown from power-up",
    ("clk", 1): "the macro never sees a clock edge, so its read data stay unknown from power-up",
    ("ce_in", 0): "the macro is never enabled, so its read data stay unknown from power-up",
    ("ce_in", 1): "the extra enables fall before the first element writes every row, or on idle BIST cycles "
                  "with we_in low, so no compare sees them",
    ("we_in", 0): "no write reaches the array, so every read returns the unknown power-up contents",
    ("we_in", 1): "every read also writes the element's solid data bit; with the old word read back and the "
                  "element's own write following, no read sees a wrong value",
}
FOUR_STATE = ("the gates' fail flop takes the unknown compare of an unknown read word, where the RTL's "
              "if (check && mismatch) skips it and keeps the fail bit clear")


def command_check(args):
    grade = read_grade(args.grade)
    macros, _, _ = macro_table(args.description)
    fail_bit = {macro["instance"]: macro["bit"] for macro in macros}
    limit = int(read_limit(args.limit)["limit"])
    rows = read_plan(args.plan)
    check_batch(args.batch, rows)
    good = {}
    for row in rows:
        if row["mode"] == "good":
            good[row["variant"]] = read_row(args.batch, row)
    expected = read_limit(args.limit)["status"]
    for variant in VARIANTS:
        if variant not in good or good[variant]["bits"][::-1] != expected:
            fail("fault-free RTL run of the %s variant does not pass" % variant)
    rtl = collections.defaultdict(dict)
    for row in rows:
        if row["mode"] == "good":
            continue
        fid = row["fids"][0]
        if fid not in grade:
            fail("sampled fault %d is missing from the grade" % fid)
        result = read_row(args.batch, row)
        verdict, _ = judge_alone(result, good[row["variant"]]["bits"], limit)
        instance = grade[fid]["pin"].split("/")[0]
        rtl[fid][row["variant"]] = (verdict, result["bits"][fail_bit[instance]])
    disagree = []
    explained = collections.Counter()
    four_state = collections.Counter()
    agree = 0
    for fid in sorted(rtl):
        claim = grade[fid]
        pin = re.sub(r"\[\d+\]$", "", claim["pin"].split("/")[1])
        problems = []
        for variant in VARIANTS:
            if variant not in rtl[fid]:
                fail("sampled fault %d has no RTL run under the %s variant" % (fid, variant))
            verdict, own = rtl[fid][variant]
            claimed, claimed_own = claim[variant], claim["own"][variant]
            if claimed == "DT":
                if verdict != "DT" or own != claimed_own:
                    problems.append("%s: grade DT own %s, RTL %s own %s" % (variant, claimed_own, verdict, own))
            elif claimed == "UX" and verdict == "ND" and claimed_own == "x" and own == "0":
                four_state[pin + " stuck-at-%d" % claim["value"]] += 1
            elif claimed != verdict or claimed_own != own:
                problems.append("%s: grade %s own %s, RTL %s own %s" % (variant, claimed, claimed_own, verdict, own))
        rtl_final = final_verdict({"verdict": rtl[fid]["old"][0]}, {"verdict": rtl[fid]["through"][0]})
        if (claim["final"] == "DT-BIST") != (rtl_final == "DT-BIST"):
            problems.append("final: grade %s, RTL %s" % (claim["final"], rtl_final))
        if problems:
            disagree.append("DISAGREE %d %s stuck-at-%d: %s" % (fid, claim["pin"], claim["value"], "; ".join(problems)))
            continue
        agree += 1
        if claim["final"] != "DT-BIST":
            reason = MISSES.get((pin, claim["value"]))
            if not reason:
                disagree.append("DISAGREE %d %s stuck-at-%d: a miss (%s) with no explanation"
                                % (fid, claim["pin"], claim["value"], claim["final"]))
                agree -= 1
                continue
            explained["%s stuck-at-%d, %s: %s" % (pin, claim["value"], claim["final"], reason)] += 1
    report = ["RTL cross-check of %d sampled faults against %s" % (len(rtl), args.grade)]
    report += ["misses, explained:"] + ["  %3d %s" % (count, key) for key, count in sorted(explained.items())]
    report += ["four-state differences at the readout, in verdicts of both variants (gates unknown, RTL clear): %d"
               % sum(four_state.values())]
    report += ["  %3d %s" % (count, key) for key, count in sorted(four_state.items())]
    if four_state:
        report.append("  cause: " + FOUR_STATE)
    report += disagree
    report.append("bist check: %d agree, %d disagree" % (agree, len(disagree)))
    with open(args.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if disagree:
        sys.exit(1)


def command_spoil(args):
    grade_lines = open(args.grade).read().splitlines()
    grade = read_grade(args.grade)
    sample = [int(line.split()[0]) for line in open(args.sample) if not line.startswith("#")]
    generator = random.Random(args.seed)
    detected = [fid for fid in sample if grade[fid]["final"] == "DT-BIST"]
    escaped = [fid for fid in sample if grade[fid]["final"] != "DT-BIST"]
    if not detected or not escaped:
        fail("the sample needs a detected and an undetected fault to spoil")
    marked_undetected = generator.choice(detected)
    marked_detected = generator.choice(escaped)
    with open(args.out, "w") as handle:
        for line in grade_lines:
            words = line.split()
            if words and words[0] == str(marked_undetected):
                words[3:6] = ["ND", "ND", "no-difference"]
                words[6] = "0/0"
                line = " ".join(words)
            elif words and words[0] == str(marked_detected):
                words[3:6] = ["DT", "DT", "DT-BIST"]
                words[6] = "1/1"
                line = " ".join(words)
            handle.write(line + "\n")
    with open(args.fids, "w") as handle:
        handle.write("%d\n%d\n" % (marked_undetected, marked_detected))
    print("spoiled grade: %d marked undetected, %d marked detected" % (marked_undetected, marked_detected))


# Faults that leave the read data unknown, run again from a known power-up
# word. This shows what a fixed word would do on silicon; the grade itself
# stays with the model's unknown power-up.

def command_power_up_plan(args):
    faults = [fault for fault in read_faults(args.faults) if fault["pin"] in ALONE_PINS]
    rows = []
    for word in (0, 1):
        rows += [{"mode": "alone", "variant": "old", "fids": [fault["fid"]], "extra": ["+power_up=%d" % word]}
                 for fault in faults]
    write_plan(rows, args.plan, args.lanes, int(read_limit(args.limit)["limit"]))
    print("%d faults from power-up words 0 and 1, read-old variant" % len(faults))


def command_power_up(args):
    faults = {fault["fid"]: fault for fault in read_faults(args.faults)}
    limit_values = read_limit(args.limit)
    good_bits = limit_values["status"][::-1]
    rows = read_plan(args.plan)
    check_batch(args.batch, rows)
    lanes = open(args.lanes).read().splitlines()
    counts = collections.defaultdict(collections.Counter)
    for row in rows:
        fault = faults[row["fids"][0]]
        word = re.search(r"\+power_up=(\d)", lanes[row["index"]]).group(1)
        verdict, _ = judge_alone(read_row(args.batch, row), good_bits, int(limit_values["limit"]))
        counts["%s stuck-at-%d" % (fault["pin"], fault["value"])]["word %s %s" % (word, verdict)] += 1
    print("%-18s %s" % ("fault", "verdicts from power-up word 0 | word 1"))
    for key in sorted(counts):
        print("%-18s %s" % (key, " | ".join(", ".join("%s %d" % (verdict, counts[key]["word %d %s" % (word, verdict)])
                                                      for verdict in ("DT", "UX", "ND")
                                                      if counts[key]["word %d %s" % (word, verdict)])
                                            for word in (0, 1))))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="fault copies of the macro models")
    models.add_argument("--out", required=True)
    models.add_argument("models", nargs="+")
    bench = commands.add_parser("bench", help="force table of the bench")
    bench.add_argument("--faults", required=True)
    bench.add_argument("--description", required=True)
    bench.add_argument("--rtl", action="store_true", help="RTL instance names")
    bench.add_argument("--trace-only", action="store_true", help="no forces, for the models as they are")
    bench.add_argument("--out", required=True)
    good_plan = commands.add_parser("good-plan", help="rows of the fault-free runs")
    good_plan.add_argument("--plan", required=True)
    good_plan.add_argument("--lanes", required=True)
    good = commands.add_parser("good", help="fault-free runs of the copy and the model, and the done limit")
    good.add_argument("--description", required=True)
    good.add_argument("--pass-status", required=True, help="BIST include with PASS_STATUS")
    good.add_argument("--plan", required=True)
    good.add_argument("--batch", required=True)
    good.add_argument("--reference-plan", required=True)
    good.add_argument("--reference", required=True)
    good.add_argument("--allowance", type=int, required=True, help="core cycles past the fault-free done")
    good.add_argument("--out", required=True)
    plan = commands.add_parser("plan", help="rows of the grade")
    plan.add_argument("--faults", required=True)
    plan.add_argument("--description", required=True)
    plan.add_argument("--limit", required=True)
    plan.add_argument("--seed", type=int, default=1)
    plan.add_argument("--sample", type=int, default=1, help="alone faults per macro, pin kind and value")
    plan.add_argument("--plan", required=True)
    plan.add_argument("--lanes", required=True)
    judge = commands.add_parser("judge", help="verdicts from the batch results")
    judge.add_argument("--faults", required=True)
    judge.add_argument("--description", required=True)
    judge.add_argument("--limit", required=True)
    judge.add_argument("--plan", action="append", required=True)
    judge.add_argument("--batch", action="append", required=True)
    judge.add_argument("--rerun-plan")
    judge.add_argument("--rerun-lanes")
    judge.add_argument("--netlist", default="the netlist")
    judge.add_argument("--out")
    judge.add_argument("--summary")
    judge.add_argument("--seconds", type=int)
    judge.add_argument("--cpus", default="?")
    judge.add_argument("--jobs", default="?")
    conditions_plan = commands.add_parser("conditions-plan", help="rows of the port-level runs")
    conditions_plan.add_argument("--plan", required=True)
    conditions_plan.add_argument("--lanes", required=True)
    conditions = commands.add_parser("conditions", help="status of the port-level runs")
    conditions.add_argument("--plan", required=True)
    conditions.add_argument("--batch", required=True)
    conditions.add_argument("--expect", required=True, help="pass status, most significant bit first")
    sample = commands.add_parser("sample", help="faults and rows of the RTL cross-check")
    sample.add_argument("--faults", required=True)
    sample.add_argument("--description", required=True)
    sample.add_argument("--limit", required=True)
    sample.add_argument("--seed", type=int, default=1)
    sample.add_argument("--out", required=True)
    sample.add_argument("--plan", required=True)
    sample.add_argument("--lanes", required=True)
    check = commands.add_parser("check", help="RTL verdicts against the grade")
    check.add_argument("--grade", required=True)
    check.add_argument("--description", required=True)
    check.add_argument("--limit", required=True)
    check.add_argument("--plan", required=True)
    check.add_argument("--batch", required=True)
    check.add_argument("--out", required=True)
    spoil = commands.add_parser("spoil", help="a grade with one detected and one undetected claim swapped")
    spoil.add_argument("--grade", required=True)
    spoil.add_argument("--sample", required=True)
    spoil.add_argument("--seed", type=int, default=1)
    spoil.add_argument("--out", required=True)
    spoil.add_argument("--fids", required=True)
    power_up_plan = commands.add_parser("power-up-plan", help="rows of the known power-up runs")
    power_up_plan.add_argument("--faults", required=True)
    power_up_plan.add_argument("--limit", required=True)
    power_up_plan.add_argument("--plan", required=True)
    power_up_plan.add_argument("--lanes", required=True)
    power_up = commands.add_parser("power-up", help="verdicts of the known power-up runs")
    power_up.add_argument("--faults", required=True)
    power_up.add_argument("--limit", required=True)
    power_up.add_argument("--plan", required=True)
    power_up.add_argument("--lanes", required=True)
    power_up.add_argument("--batch", required=True)
    args = parser.parse_args()
    {"models": command_models, "bench": command_bench, "good-plan": command_good_plan, "good": command_good,
     "plan": command_plan, "judge": command_judge,
     "conditions-plan": command_conditions_plan, "conditions": command_conditions, "sample": command_sample,
     "check": command_check, "spoil": command_spoil, "power-up-plan": command_power_up_plan,
     "power-up": command_power_up}[args.command](args)
