// Stuck-at faults forced on the routed netlist, one pin of one instance at a time

`timescale 1ns/1ps

module fault_force_tb;

  `include "pattern_replay_setup.svh"

  // Tester pins
  logic         test_clock = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic         trst_n = 1'b1;
  logic         tms = 1'b0;
  logic         tdi = 1'b0;

  // While high, a chain flop takes the value on its own QN net at the clock
  // edge (see the cell models of the fault check)
  logic         preload = 1'b0;

  wire          in_ready;
  wire          out_valid;
  wire [127:0]  out_data;
  wire          free_valid;
  wire [31:0]   free_data;
  wire          tdo;
  wire [15:0]   scan_out;

  // The chip holds rst_n high and leaves the functional inputs unknown.
  // scan_clk and tck come from one tester source.
  tre_slice dut (
    .clk(1'bx), .rst_n(1'b1),
    .in_valid(1'bx), .in_ready(in_ready), .in_data({96{1'bx}}),
    .out_valid(out_valid), .out_ready(1'bx), .out_data(out_data),
    .free_valid(free_valid), .free_ready(1'bx), .free_data(free_data),
    .tck(test_clock), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo),
    .scan_clk(test_clock), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  logic [CELLS-1:0] load_held = '0;

  `include "fault_force_cases.svh"

  // Pattern data
  logic [CELLS-1:0] load_data [PATTERNS];
  logic [CELLS-1:0] expect_data [PATTERNS];
  logic [CELLS-1:0] care_data [PATTERNS];
  logic [31:0]      info [PATTERNS];
  logic [15:0]      serial_in [];
  logic [15:0]      serial_out [];
  int               integrity [$];

  string data_dir;
  string jobs_file;
  int    fault_now = -1;
  logic [OUTSIDE-1:0] good_outside;
  bit    settled [CASES + 1];
  logic [OUTSIDE-1:0] settled_outside [CASES + 1];
  int    job_case [$];
  int    job_value [$];
  int    next_pattern = -1;
  int    jobs_done = 0;
  int    settles = 0;
  int    restores = 0;
  bit    read_flops = 1'b0;
  bit    sample_sites = 1'b0;
  logic  good_site [CASES];
  int    quiet = 0;
  bit    shortcut = 1'b1;
  bit    tester = 1'b0;
  bit    outside_moved;
  bit    same_data_only = 1'b0;
  bit    same_data;
  int    unmoved = 0;
  logic [CELLS-1:0] seen_again;

  function automatic int pattern_number(input int pattern);
    return int'(info[pattern][31:8]);
  endfunction

  task automatic apply_fault(input int index);
    force_fault(index);
    fault_now = index;
  endtask

  task automatic remove_fault;
    if (fault_now >= 0)
      release_fault(fault_now);
    fault_now = -1;
  endtask

  // One tester cycle. The fault of case index goes on while its site already
  // holds the stuck value, in the high or else the low phase of the clock, so
  // that the force itself makes no clock edge. captured holds the chain flops
  // right after the clock edge.
  task automatic tester_cycle(input int waveforms, input logic [4:0] controls, input logic [15:0] scan_data,
                              input bit pulse, input bit load, input int index, output logic [15:0] seen,
                              output logic [CELLS-1:0] captured);
    realtime input_at, strobe_at, rise_at, fall_at, period;
    if (waveforms == 0) begin
      input_at = SHIFT_INPUT; strobe_at = SHIFT_STROBE; rise_at = SHIFT_RISE; fall_at = SHIFT_FALL;
      period = SHIFT_PERIOD;
    end else begin
      input_at = CAPTURE_INPUT; strobe_at = CAPTURE_STROBE; rise_at = CAPTURE_RISE; fall_at = CAPTURE_FALL;
      period = CAPTURE_PERIOD;
    end
    #(input_at);
    {scan_en, test_mode, trst_n, tms, tdi} = controls;
    scan_in = scan_data;
    preload = load;
    #(strobe_at - input_at);
    seen = scan_out;
    #(rise_at - strobe_at);
`ifdef FAULT_PARALLEL
    if (sample_sites) begin
      for (int index = 0; index < CASES; index++)
        good_site[index] = site_value(index);
      good_data = data_values();
    end
    if (same_data_only) begin
      same_data = data_values() === good_data;
      if (same_data)
        pulse = 1'b0;
    end
`endif
    test_clock = pulse;
    #0.5;
    preload = 1'b0;
`ifdef FAULT_PARALLEL
    if (read_flops)
      captured = captured_values();
`endif
    if (index >= 0 && fault_now < 0 && site_value(index) === STUCK[index])
      apply_fault(index);
    #(fall_at - rise_at - 0.5);
    test_clock = 1'b0;
    #0.5;
    if (index >= 0 && fault_now < 0)
      apply_fault(index);
    #(period - fall_at - 0.5);
  endtask

  task automatic test_setup(input int index);
    logic [15:0] seen;
    logic [CELLS-1:0] captured;
    for (int cycle = 0; cycle < SETUP_CYCLES; cycle++)
      tester_cycle(SETUP_TABLE, SETUP_CONTROLS[cycle], SETUP_SCAN_IN[cycle], SETUP_PULSE[cycle], 1'b0,
                   cycle == 0 ? index : -1, seen, captured);
  endtask

  // Parallel: the chain flops' QN nets are forced to the load, so the nets
  // behind them see the loaded state. A preload pulse puts the same state into
  // the flops, the fault goes on, and one capture pulse follows.
`ifdef FAULT_PARALLEL
  // The flops outside the chains settle from unknown with the fault on, as
  // they do in the shifts ahead of each capture. A fault's settled state is
  // kept, so that jobs of several faults can take turns on one pattern.
  task automatic settle(input int index);
    logic [CELLS-1:0] saved;
    logic [15:0] seen;
    logic [CELLS-1:0] captured;
    saved = load_held;
    load_held = 'x;
    scrub_outside();
    tester_cycle(SHIFT_TABLE, SHIFT_CONTROLS, 16'h0000, 1'b1, 1'b1, -1, seen, captured);
    release_outside();
    test_setup(index);
    settled_outside[index + 1] = outside_values();
    settled[index + 1] = 1'b1;
    remove_fault();
    load_held = saved;
    settles++;
  endtask

  task automatic capture_cycle(input int pattern, input int index, output logic [CELLS-1:0] captured);
    logic [15:0] seen;
    logic [4:0] controls;
    controls = CAPTURE_CONTROLS;
    controls[1:0] = info[pattern][1:0];
    if (index >= 0)
      apply_fault(index);
    read_flops = 1'b1;
    tester_cycle(CAPTURE_TABLE, controls, CAPTURE_SCAN_IN, 1'b1, 1'b0, -1, seen, captured);
    read_flops = 1'b0;
  endtask

  // The fault-free capture of the pattern in hand, which every flop holds
  // while state_good is set
  int pattern_now = -1;
  bit state_good = 1'b0;
  int good_pattern = -1;
  logic [CELLS-1:0] good_captured;
  logic [CELLS-1:0] good_data;

  task automatic parallel_job(input int index, input int pattern);
    logic [15:0] seen;
    logic [CELLS-1:0] captured;
    logic [CELLS-1:0] care;
    int bits, wrong, unknown;
    bit skip;
    same_data = 1'b0;
    if (pattern != pattern_now) begin
      load_held = load_data[pattern];
      pattern_now = pattern;
      state_good = 1'b0;
    end
    if (!settled[index + 1]) begin
      settle(index);
      state_good = 1'b0;
    end

    // A fault that can stop, gate or set a flop needs the loaded state in
    // every flop. Any other capture may start from the fault-free capture,
    // since each flop it can change takes a new value at the edge. The
    // preload pulse also puts back the fault's settled state into the flops
    // outside the chains where the last job moved them.
    outside_moved = outside_values() !== settled_outside[index + 1];
    // Forcing a net to the value it holds at the edge of the fault-free
    // capture changes nothing, so that capture stands for the faulty one.
    skip = shortcut && index >= 0 && !NEEDS_PRELOAD[index] && good_pattern == pattern && good_site[index] === STUCK[index]
           && settled_outside[index + 1] === good_outside;
    if (skip) begin
      captured = good_captured;
      quiet++;
    end else if (index < 0 || NEEDS_PRELOAD[index] || !state_good || outside_moved) begin
      if (outside_moved) begin
        outside_target = settled_outside[index + 1];
        hold_outside();
      end
      tester_cycle(SHIFT_TABLE, SHIFT_CONTROLS, 16'h0000, 1'b1, 1'b1, index, seen, captured);
      if (outside_moved)
        release_outside();
      sample_sites = index < 0;
      capture_cycle(pattern, -1, captured);
      sample_sites = 1'b0;
    end else begin
      // With every chain flop's data as in the fault-free capture and no
      // clock in the fault's reach, the capture is the fault-free one, so
      // the edge is left out.
      same_data_only = shortcut;
      capture_cycle(pattern, index, captured);
      same_data_only = 1'b0;
      if (shortcut && same_data) begin
        captured = good_captured;
        unmoved++;
      end
    end
    remove_fault();
    // The flops hold the capture just read. Where it differs from the
    // fault-free one, one fault-free capture puts it back, unless the fault
    // had let a gated flop take new data.
    if (skip)
      ;
    else if (index < 0) begin
      good_captured = captured;
      good_pattern = pattern;
      state_good = 1'b1;
    end else if (good_pattern != pattern)
      state_good = 1'b0;
    else if (next_pattern != pattern)
      state_good = 1'b0;
    else if (captured !== good_captured) begin
      capture_cycle(pattern, -1, seen_again);
      state_good = seen_again === good_captured;
      restores++;
    end else
      state_good = 1'b1;

    // a stuck chain flop output is what the unload of that flop shows
    if (index >= 0 && FAULT_CELL[index] >= 0)
      captured[FAULT_CELL[index]] = ~STUCK[index];
    care = care_data[pattern];
    bits = $countones(care);
    wrong = $countones((captured ^ expect_data[pattern]) & care);
    unknown = $countbits(captured & care, 1'bx, 1'bz);
    $display("RESULT %0d %0d %0d %0d %0d %0d", index, pattern_number(pattern), bits, wrong, unknown,
             skip || (index >= 0 && same_data));
  endtask
`endif

  // Serial: the chains are filled with a start value, the fault goes on, and
  // the two integrity patterns are shifted through the scan ports and
  // unloaded with zeros behind them.
  task automatic serial_job(input int index, input int start);
    logic [15:0] seen;
    logic [15:0] wanted;
    logic [15:0] applied;
    logic [CELLS-1:0] captured;
    logic fill;
    int bits, wrong, unknown, first;
    fill = start == 2 ? 1'bx : start[0];
    for (int cycle = 0; cycle < SHIFT; cycle++)
      tester_cycle(SHIFT_TABLE, SHIFT_CONTROLS, {16{fill}}, 1'b1, 1'b0, cycle == SHIFT - 1 ? index : -1, seen,
                   captured);
    for (int phase = 0; phase < 3; phase++) begin
      bits = 0;
      wrong = 0;
      unknown = 0;
      first = -1;
      for (int cycle = 0; cycle < SHIFT; cycle++) begin
        applied = phase < 2 ? serial_in[integrity[phase] * SHIFT + cycle] : 16'h0000;
        tester_cycle(SHIFT_TABLE, SHIFT_CONTROLS, applied, 1'b1, 1'b0, -1, seen, captured);
        if (phase == 0)
          continue;
        wanted = serial_out[integrity[phase - 1] * SHIFT + cycle];
        for (int chain = 0; chain < 16; chain++) begin
          if (cycle >= CHAIN_LENGTH[chain] || $isunknown(wanted[chain]))
            continue;
          bits++;
          if ($isunknown(seen[chain]))
            unknown++;
          else if (seen[chain] !== wanted[chain]) begin
            wrong++;
            if (first < 0)
              first = cycle;
          end
        end
      end
      if (phase > 0)
        $display("SERIAL %0d %0d %0d %0d %0d %0d %0d", index, start, pattern_number(integrity[phase - 1]), bits,
                 wrong, unknown, first);
    end
    remove_fault();
    test_setup(-1);
    if (outside_values() !== good_outside)
      $fatal(1, "FAULT FORCE FAIL: the flops outside the chains do not settle again after case %0d", index);
  endtask

  // One shift or capture cycle of a tester-order job, without the fault and
  // preload handling of tester_cycle
  task tester_step(input bit capture, input logic [4:0] controls, input logic [15:0] scan_data,
                   output logic [15:0] seen);
    if (capture) begin
      #(CAPTURE_INPUT);
      {scan_en, test_mode, trst_n, tms, tdi} = controls;
      scan_in = scan_data;
      #(CAPTURE_STROBE - CAPTURE_INPUT);
      seen = scan_out;
      #(CAPTURE_RISE - CAPTURE_STROBE);
      test_clock = 1'b1;
      #(CAPTURE_FALL - CAPTURE_RISE);
      test_clock = 1'b0;
      #(CAPTURE_PERIOD - CAPTURE_FALL);
    end else begin
      #(SHIFT_INPUT);
      {scan_en, test_mode, trst_n, tms, tdi} = controls;
      scan_in = scan_data;
      #(SHIFT_STROBE - SHIFT_INPUT);
      seen = scan_out;
      #(SHIFT_RISE - SHIFT_STROBE);
      test_clock = 1'b1;
      #(SHIFT_FALL - SHIFT_RISE);
      test_clock = 1'b0;
      #(SHIFT_PERIOD - SHIFT_FALL);
    end
  endtask

  // Tester order: the chains are filled with unknowns and the fault goes on
  // in test_setup. The patterns follow as the STIL has them, each load
  // shifted in while the one before it is unloaded, up to the unload of
  // pattern last or of the first pattern that mismatches.
  task automatic tester_job(input int index, input int last);
    logic [15:0] seen;
    logic [15:0] applied;
    logic [15:0] wanted;
    logic [CELLS-1:0] captured;
    logic [4:0] controls;
    int bits, wrong, unknown, first_cycle, first_chain, unloaded;
    longint total_bits, total_unknown;
    unloaded = 0;
    total_bits = 0;
    total_unknown = 0;
    for (int cycle = 0; cycle < SHIFT; cycle++)
      tester_cycle(SHIFT_TABLE, SHIFT_CONTROLS, {16{1'bx}}, 1'b1, 1'b0, -1, seen, captured);
    test_setup(index);
    for (int pattern = 0; pattern <= last + 1; pattern++) begin
      bits = 0;
      wrong = 0;
      unknown = 0;
      first_cycle = -1;
      first_chain = -1;
      for (int cycle = 0; cycle < SHIFT; cycle++) begin
        applied = pattern < PATTERNS ? serial_in[pattern * SHIFT + cycle] : 16'h0000;
        tester_step(1'b0, SHIFT_CONTROLS, applied, seen);
        if (pattern == 0)
          continue;
        wanted = serial_out[(pattern - 1) * SHIFT + cycle];
        for (int chain = 0; chain < 16; chain++) begin
          if (cycle >= CHAIN_LENGTH[chain] || $isunknown(wanted[chain]))
            continue;
          bits++;
          if ($isunknown(seen[chain]))
            unknown++;
          else if (seen[chain] !== wanted[chain]) begin
            wrong++;
            if (first_cycle < 0) begin
              first_cycle = cycle;
              first_chain = chain;
            end
          end
        end
      end
      if (pattern > 0) begin
        unloaded++;
        total_bits += bits;
        total_unknown += unknown;
        if (wrong != 0 || unknown != 0)
          $display("TESTER %0d %0d %0d %0d %0d %0d %0d", index, pattern_number(pattern - 1), bits, wrong, unknown,
                   first_cycle, first_chain);
        if (wrong != 0)
          break;
      end
      if (pattern <= last && info[pattern][2]) begin
        controls = CAPTURE_CONTROLS;
        controls[1:0] = info[pattern][1:0];
        tester_step(1'b1, controls, CAPTURE_SCAN_IN, seen);
      end
    end
    $display("TESTER DONE %0d %0d %0d %0d %0d", index, pattern_number(last), unloaded, total_bits, total_unknown);
    remove_fault();
    test_setup(-1);
    if (outside_values() !== good_outside)
      $fatal(1, "FAULT FORCE FAIL: the flops outside the chains do not settle again after case %0d", index);
  endtask

  initial begin
    int handle;
    int index;
    int value;
    logic [15:0] seen;
    logic [CELLS-1:0] captured;
    if (!$value$plusargs("data=%s", data_dir))
      data_dir = DATA_DIR;
    shortcut = !$test$plusargs("no_shortcut");
    tester = $test$plusargs("tester");
    if (!$value$plusargs("jobs=%s", jobs_file))
      $fatal(1, "FAULT FORCE FAIL: no +jobs file");

    $readmemh({data_dir, "/pattern_info.hex"}, info);
    $readmemh({data_dir, "/parallel_load.hex"}, load_data);
    $readmemh({data_dir, "/parallel_expect.hex"}, expect_data);
    $readmemh({data_dir, "/parallel_care.hex"}, care_data);
    if ($isunknown(info[PATTERNS - 1]) || $isunknown(care_data[PATTERNS - 1]))
      $fatal(1, "FAULT FORCE FAIL: pattern data incomplete in %s", data_dir);
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      if (info[pattern][5:4] == 2'd0)
        integrity.push_back(pattern);
`ifndef FAULT_PARALLEL
    if (integrity.size() != 2)
      $fatal(1, "FAULT FORCE FAIL: %0d integrity patterns, expected 2", integrity.size());
    serial_in = new[PATTERNS * SHIFT];
    serial_out = new[PATTERNS * SHIFT];
    $readmemh({data_dir, "/serial_in.hex"}, serial_in);
    $readmemb({data_dir, "/serial_out.bin"}, serial_out);
    if ($isunknown(serial_in[PATTERNS * SHIFT - 1]))
      $fatal(1, "FAULT FORCE FAIL: serial data incomplete in %s", data_dir);
`endif

    // the fault-free machine after test_setup
`ifdef FAULT_PARALLEL
    force_state();
    settle(-1);
    good_outside = settled_outside[0];
`else
    test_setup(-1);
    good_outside = outside_values();
`endif
    if ($isunknown(good_outside))
      $fatal(1, "FAULT FORCE FAIL: flops outside the chains unknown after test_setup: %b", good_outside);

    handle = $fopen(jobs_file, "r");
    if (handle == 0)
      $fatal(1, "FAULT FORCE FAIL: cannot read %s", jobs_file);
    while ($fscanf(handle, "%d %d", index, value) == 2) begin
      if (index < -1 || index >= CASES)
        $fatal(1, "FAULT FORCE FAIL: case %0d is not in the cases", index);
      job_case.push_back(index);
      job_value.push_back(value);
    end
    $fclose(handle);
    foreach (job_case[job]) begin
      index = job_case[job];
      value = job_value[job];
`ifdef FAULT_PARALLEL
      if (value < 0 || value >= PATTERNS || !info[value][2])
        $fatal(1, "FAULT FORCE FAIL: %0d is not a capture pattern", value);
      next_pattern = job + 1 < job_case.size() ? job_value[job + 1] : -1;
      parallel_job(index, value);
`else
      if (tester) begin
        if (value < 0 || value >= PATTERNS)
          $fatal(1, "FAULT FORCE FAIL: %0d is not a pattern to end on", value);
        tester_job(index, value);
      end else begin
        if (value < 0 || value > 2)
          $fatal(1, "FAULT FORCE FAIL: serial start %0d", value);
        serial_job(index, value);
      end
`endif
      jobs_done++;
    end
    if (jobs_done == 0)
      $fatal(1, "FAULT FORCE FAIL: no jobs in %s", jobs_file);
    $display("FAULT FORCE DONE %0d jobs, %0d settles, %0d restores, %0d not excited, %0d without data change",
             jobs_done, settles, restores, quiet, unmoved);
    $finish;
  end

endmodule
