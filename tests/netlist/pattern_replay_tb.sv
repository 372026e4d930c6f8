// Production scan patterns on the routed netlist, loaded in parallel or shifted through the scan ports

`timescale 1ns/1ps

module pattern_replay_tb;

  `include "pattern_replay_setup.svh"

  // Tester pins
  logic         test_clock = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic         trst_n = 1'b1;
  logic         tms = 1'b0;
  logic         tdi = 1'b0;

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

  // Chain cells
  logic [CELLS-1:0] load_held = '0;

  `include "pattern_replay_cells.svh"

  // Pattern data
  logic [CELLS-1:0] load_data [PATTERNS];
  logic [CELLS-1:0] expect_data [PATTERNS];
  logic [CELLS-1:0] care_data [PATTERNS];
  logic [31:0]      info [PATTERNS];
  logic [15:0]      serial_in [PATTERNS * SHIFT];
  logic [15:0]      serial_out [PATTERNS * SHIFT];
  int               chosen [$];

  string mode;
  string data_dir;
  string list_file;
  string record_file;
  int    record = 0;
  bit    stop_on_fail;
  int    details = 0;
  int    detail_limit = 20;

  // Totals
  int patterns_run = 0;
  int patterns_failed = 0;
  longint compared = 0;
  longint mismatches = 0;
  longint unknowns = 0;
  longint masked_known = 0;
  longint load_errors = 0;
  longint internal_compared = 0;
  longint internal_mismatches = 0;
  longint internal_unknowns = 0;

  function automatic string kind_name(input logic [31:0] word);
    case (word[5:4])
      2'd0: return "integrity";
      2'd1: return "random";
      default: return "deterministic";
    endcase
  endfunction

  function automatic int pattern_number(input logic [31:0] word);
    return int'(word[31:8]);
  endfunction

  function automatic int chain_of(input int index);
    for (int chain = 15; chain >= 0; chain--)
      if (index >= CHAIN_OFFSET[chain])
        return chain;
    return 0;
  endfunction

  // One tester cycle of a WaveformTable: inputs, strobe, clock pulse
  task automatic tester_cycle(input int waveforms, input logic [4:0] controls, input logic [15:0] scan_data,
                              input bit pulse, output logic [15:0] seen);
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
    #(strobe_at - input_at);
    seen = scan_out;
    #(rise_at - strobe_at);
    test_clock = pulse;
    #(fall_at - rise_at);
    test_clock = 1'b0;
    #(period - fall_at);
  endtask

  task automatic test_setup;
    logic [15:0] seen;
    for (int cycle = 0; cycle < SETUP_CYCLES; cycle++)
      tester_cycle(SETUP_TABLE, SETUP_CONTROLS[cycle], SETUP_SCAN_IN[cycle], SETUP_PULSE[cycle], seen);
  endtask

  task automatic capture(input int pattern);
    logic [15:0] seen;
    logic [4:0] controls;
    controls = CAPTURE_CONTROLS;
    controls[1:0] = info[pattern][1:0];
    tester_cycle(CAPTURE_TABLE, controls, CAPTURE_SCAN_IN, 1'b1, seen);
  endtask

  // Held values of every chain cell against the expected unload
  task automatic compare_cells(input int pattern, input string what, output int bits, output int wrong,
                               output int unknown, output int masked);
    logic [CELLS-1:0] seen;
    logic [CELLS-1:0] care;
    seen = held_values();
    care = care_data[pattern];
    bits = $countones(care);
    wrong = $countones((seen ^ expect_data[pattern]) & care);
    unknown = $countbits(seen & care, 1'bx, 1'bz);
    masked = $countones(~care & ~(seen ^ seen));
    if ((wrong != 0 || unknown != 0) && details < detail_limit)
      for (int index = 0; index < CELLS && details < detail_limit; index++)
        if (care[index] && seen[index] !== expect_data[pattern][index]) begin
          $display("%s pattern %0d chain %0d position %0d %s: held %b, expected %b",
                   $isunknown(seen[index]) ? {what, " UNKNOWN"} : {what, " MISMATCH"},
                   pattern_number(info[pattern]), chain_of(index), index - CHAIN_OFFSET[chain_of(index)],
                   CELL_NAME[index], seen[index], expect_data[pattern][index]);
          details++;
        end
  endtask

  // Held values right after a load, which must equal the load exactly
  task automatic check_load(input int pattern, output int errors);
    logic [CELLS-1:0] seen;
    seen = held_values();
    errors = $countones(seen ^ load_data[pattern]) + $countbits(seen, 1'bx, 1'bz);
    if (errors != 0 && details < detail_limit)
      for (int index = 0; index < CELLS && details < detail_limit; index++)
        if (seen[index] !== load_data[pattern][index]) begin
          $display("LOAD ERROR pattern %0d chain %0d position %0d %s: held %b, loaded %b",
                   pattern_number(info[pattern]), chain_of(index), index - CHAIN_OFFSET[chain_of(index)],
                   CELL_NAME[index], seen[index], load_data[pattern][index]);
          details++;
        end
  endtask

  task automatic report(input int pattern, input int bits, input int wrong, input int unknown, input int masked,
                        input int load_wrong, input string extra);
    patterns_run++;
    compared += bits;
    mismatches += wrong;
    unknowns += unknown;
    masked_known += masked;
    load_errors += load_wrong;
    $display("PATTERN %0d %s compared %0d mismatches %0d unknown %0d masked_known %0d load_errors %0d%s",
             pattern_number(info[pattern]), kind_name(info[pattern]), bits, wrong, unknown, masked, load_wrong,
             extra);
    if (wrong != 0 || unknown != 0 || load_wrong != 0) begin
      patterns_failed++;
      if (stop_on_fail)
        finish_run();
    end
  endtask

  // Parallel: every chain cell takes its load at one clock edge, with the
  // data net of its storage primitive forced, then one capture edge follows.
  task automatic run_parallel;
    logic [15:0] seen;
    int load_wrong, bits, wrong, unknown, masked;
    foreach (chosen[index]) begin
      int pattern = chosen[index];
      load_held = load_data[pattern];
      force_cells();
      tester_cycle(SHIFT_TABLE, SHIFT_CONTROLS, 16'h0000, 1'b1, seen);
      release_cells();
      check_load(pattern, load_wrong);
      if (info[pattern][2])
        capture(pattern);
      compare_cells(pattern, "CELL", bits, wrong, unknown, masked);
      report(pattern, bits, wrong, unknown, masked, load_wrong, "");
    end
  endtask

  // Serial: every chosen pattern shifted in through scan_in while the one
  // before it is strobed at scan_out, as the STIL does
  task automatic shift_pattern(input int load_pattern, input int unload_pattern, output int bits, output int wrong,
                               output int unknown, output int masked);
    logic [15:0] seen;
    logic [15:0] applied;
    logic [15:0] wanted;
    bits = 0;
    wrong = 0;
    unknown = 0;
    masked = 0;
    for (int cycle = 0; cycle < SHIFT; cycle++) begin
      applied = load_pattern >= 0 ? serial_in[load_pattern * SHIFT + cycle] : 16'h0000;
      tester_cycle(SHIFT_TABLE, SHIFT_CONTROLS, applied, 1'b1, seen);
      if (unload_pattern < 0)
        continue;
      wanted = serial_out[unload_pattern * SHIFT + cycle];
      if (record != 0)
        $fdisplay(record, "%0d %0d %b", pattern_number(info[unload_pattern]), cycle, seen);
      for (int chain = 0; chain < 16; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain])
          continue;
        if ($isunknown(wanted[chain])) begin
          if (!$isunknown(seen[chain]))
            masked++;
          continue;
        end
        bits++;
        if ($isunknown(seen[chain]) || seen[chain] !== wanted[chain]) begin
          if ($isunknown(seen[chain]))
            unknown++;
          else
            wrong++;
          if (details < detail_limit) begin
            $display("SCAN_OUT %s pattern %0d chain %0d cycle %0d %s: scan_out %b, expected %b",
                     $isunknown(seen[chain]) ? "UNKNOWN" : "MISMATCH", pattern_number(info[unload_pattern]), chain,
                     cycle, CELL_NAME[CHAIN_OFFSET[chain] + CHAIN_LENGTH[chain] - 1 - cycle], seen[chain],
                     wanted[chain]);
            details++;
          end
        end
      end
    end
  endtask

  task automatic run_serial;
    int previous = -1;
    int previous_load_wrong;
    int previous_internal [3];
    int load_wrong, bits, wrong, unknown, masked;
    int cell_bits, cell_wrong, cell_unknown, cell_masked;
    for (int index = 0; index <= chosen.size(); index++) begin
      int pattern = index < chosen.size() ? chosen[index] : -1;
      shift_pattern(pattern, previous, bits, wrong, unknown, masked);
      if (previous >= 0)
        report(previous, bits, wrong, unknown, masked, previous_load_wrong,
               $sformatf(" internal compared %0d mismatches %0d unknown %0d", previous_internal[0],
                         previous_internal[1], previous_internal[2]));
      if (pattern < 0)
        break;

      // the cells after the shift, and after the capture, held against the data
      check_load(pattern, load_wrong);
      if (info[pattern][2])
        capture(pattern);
      compare_cells(pattern, "CELL", cell_bits, cell_wrong, cell_unknown, cell_masked);
      internal_compared += cell_bits;
      internal_mismatches += cell_wrong;
      internal_unknowns += cell_unknown;
      previous_internal = '{cell_bits, cell_wrong, cell_unknown};
      previous_load_wrong = load_wrong;
      previous = pattern;
    end
  endtask

  task automatic finish_run;
    if (record != 0)
      $fclose(record);
    $display("REPLAY %s patterns %0d failed %0d compared %0d mismatches %0d unknown %0d masked_known %0d load_errors %0d",
             mode, patterns_run, patterns_failed, compared, mismatches, unknowns, masked_known, load_errors);
    if (mode == "serial")
      $display("REPLAY serial internal compared %0d mismatches %0d unknown %0d",
               internal_compared, internal_mismatches, internal_unknowns);
    if (patterns_run != chosen.size() || (compared == 0 && record == 0) || mismatches != 0 || unknowns != 0
        || load_errors != 0 || internal_mismatches != 0 || internal_unknowns != 0)
      $fatal(1, "REPLAY FAIL %s: %0d of %0d patterns run, %0d mismatches, %0d unknown, %0d load errors",
             mode, patterns_run, chosen.size(), mismatches + internal_mismatches, unknowns + internal_unknowns,
             load_errors);
    $display("REPLAY PASS %s %0d patterns", mode, patterns_run);
    $finish;
  endtask

  initial begin
    int handle;
    int number;
    if (!$value$plusargs("mode=%s", mode))
      mode = "parallel";
    if (!$value$plusargs("data=%s", data_dir))
      data_dir = DATA_DIR;
    if (!$value$plusargs("patterns=%s", list_file))
      list_file = {data_dir, mode == "serial" ? "/serial.list" : "/all.list"};
    void'($value$plusargs("details=%d", detail_limit));
    stop_on_fail = $test$plusargs("stop_on_fail");
    if (mode != "parallel" && mode != "serial")
      $fatal(1, "REPLAY FAIL: unknown mode %s", mode);

    $readmemh({data_dir, "/pattern_info.hex"}, info);
    $readmemh({data_dir, "/parallel_load.hex"}, load_data);
    $readmemh({data_dir, "/parallel_expect.hex"}, expect_data);
    $readmemh({data_dir, "/parallel_care.hex"}, care_data);
    if (mode == "serial") begin
      $readmemh({data_dir, "/serial_in.hex"}, serial_in);
      $readmemb({data_dir, "/serial_out.bin"}, serial_out);
      if ($isunknown(serial_in[PATTERNS * SHIFT - 1]))
        $fatal(1, "REPLAY FAIL: serial data incomplete in %s", data_dir);
      if ($value$plusargs("record=%s", record_file)) begin
        record = $fopen(record_file, "w");
        if (record == 0)
          $fatal(1, "REPLAY FAIL: cannot write %s", record_file);
      end
    end
    if ($isunknown(info[PATTERNS - 1]) || $isunknown(care_data[PATTERNS - 1]))
      $fatal(1, "REPLAY FAIL: pattern data incomplete in %s", data_dir);

    handle = $fopen(list_file, "r");
    if (handle == 0)
      $fatal(1, "REPLAY FAIL: cannot read the pattern list %s", list_file);
    while ($fscanf(handle, "%h", number) == 1) begin
      if (number < 0 || number >= PATTERNS)
        $fatal(1, "REPLAY FAIL: pattern %0d is not in the data", number);
      chosen.push_back(number);
    end
    $fclose(handle);
    if (chosen.size() == 0)
      $fatal(1, "REPLAY FAIL: the pattern list %s is empty", list_file);
    $display("REPLAY %s: %0d of %0d patterns from %s", mode, chosen.size(), PATTERNS, list_file);

    // the flops outside the chains must settle in test_setup, since no load reaches them
    test_setup();
    if (other_flops_unknown() != 0)
      $fatal(1, "REPLAY FAIL: %0d of the %0d flops outside the chains unknown after test_setup",
             other_flops_unknown(), OTHER_FLOPS);
    $display("REPLAY setup: the %0d flops outside the chains are known", OTHER_FLOPS);
    if (mode == "parallel")
      run_parallel();
    else
      run_serial();
    finish_run();
  end

endmodule
