// Scan pattern replay on the RTL, with every chain cell loaded and read through its register

`timescale 1ns/1ps

module rtl_replay_tb;

  `include "rtl_replay_cells.svh"
  `include "rtl_replay_patterns.svh"

  localparam int REPORT_LIMIT = 40;

  logic        test_clock = 1'b0;
  logic        scan_en = 1'b1;
  logic        tms = 1'b0;
  logic        tdi = 1'b0;
  logic        clk = 1'bx;
  logic        in_valid = 1'bx;
  logic [95:0] in_data = {96{1'bx}};
  logic        out_ready = 1'bx;
  logic        free_ready = 1'bx;

  wire         in_ready;
  wire         out_valid;
  wire [127:0] out_data;
  wire         free_valid;
  wire [31:0]  free_data;
  wire         tdo;
  wire [15:0]  scan_out;

  // scan_clk and tck share one source
  tre_slice dut (
    .clk(clk), .rst_n(1'b1),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data),
    .free_valid(free_valid), .free_ready(free_ready), .free_data(free_data),
    .tck(test_clock), .trst_n(1'b1), .tms(tms), .tdi(tdi), .tdo(tdo),
    .scan_clk(test_clock), .test_mode(1'b1), .scan_en(scan_en),
    .scan_in(16'h0000), .scan_out(scan_out)
  );

  logic [CELLS-1:0] load_bits [PATTERNS];
  // Every unload word carries a leading 1 above the cells, so that a
  // pattern missing from the file is not taken as all masked
  logic [CELLS:0]   unload_words [PATTERNS];

  int compared = 0;
  int mismatches = 0;
  int unknowns = 0;
  int mismatch_patterns = 0;
  int unknown_patterns = 0;
  int reported [string];
  int record_file = 0;
  string record_name;

  task automatic report(input string what, input int pattern, input int index, input logic seen, input logic expected);
    if (!reported.exists(what)) reported[what] = 0;
    if (reported[what] < REPORT_LIMIT)
      $display("RTL REPLAY %s pattern %0d chain %0d position %0d %s: seen %b, expected %b", what,
               PATTERN_NUMBER[pattern], CELL_CHAIN[index], CELL_POSITION[index], CELL_NAME[index], seen, expected);
    reported[what]++;
  endtask

  // Functional inputs are unknown on the tester, which is the default. A bit
  // that the gates know takes that value for every fill of the inputs, so a
  // filled replay (+fill=0, 1 or random) separates the RTL's pessimism about
  // unknowns from a real difference. +fill=ready sets only the two ready
  // inputs of the output ports.
  string fill = "x";

  task automatic fill_inputs();
    case (fill)
      "x": ;
      "0": {clk, in_valid, in_data, out_ready, free_ready} = '0;
      "1": {clk, in_valid, in_data, out_ready, free_ready} = '1;
      "ready": {out_ready, free_ready} = 2'b11;
      "random": begin
        {clk, in_valid, out_ready, free_ready} = 4'($urandom);
        in_data = {$urandom, $urandom, $urandom};
      end
      default: $fatal(1, "unknown fill %s", fill);
    endcase
  endtask

  task automatic pulse();
    #2 test_clock = 1'b1;
    #5 test_clock = 1'b0;
    #3;
  endtask

  initial begin
    logic [CELLS-1:0] seen;
    int pattern_compared;
    int pattern_mismatches;
    int pattern_unknowns;

    $readmemb(LOAD_FILE, load_bits);
    $readmemb(UNLOAD_FILE, unload_words);
    foreach (load_bits[pattern])
      if ($isunknown(load_bits[pattern]) || unload_words[pattern][CELLS] !== 1'b1)
        $fatal(1, "pattern %0d is missing from %s or %s", PATTERN_NUMBER[pattern], LOAD_FILE, UNLOAD_FILE);
    void'($value$plusargs("fill=%s", fill));
    if ($value$plusargs("record=%s", record_name)) begin
      record_file = $fopen(record_name, "w");
      if (record_file == 0) $fatal(1, "cannot write %s", record_name);
    end

    // A few shift cycles first, as on the tester, so that the reset
    // synchronizers outside the chains settle
    repeat (4) pulse();

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      scan_en = 1'b1;
      tms = 1'b0;
      tdi = 1'b0;
      fill_inputs();
      load_cells(load_bits[pattern]);
      #1;

      // Capture
      if (PATTERN_CAPTURE[pattern]) begin
        scan_en = 1'b0;
        tms = PATTERN_TMS[pattern];
        tdi = PATTERN_TDI[pattern];
        pulse();
      end else begin
        #10;
      end

      // Unload
      seen = read_cells();
      if (record_file != 0) $fwrite(record_file, "%0d %b\n", PATTERN_NUMBER[pattern], seen);
      pattern_compared = 0;
      pattern_mismatches = 0;
      pattern_unknowns = 0;
      for (int index = 0; index < CELLS; index++) begin
        if ($isunknown(unload_words[pattern][index])) continue;
        pattern_compared++;
        if ($isunknown(seen[index])) begin
          report("UNKNOWN", pattern, index, seen[index], unload_words[pattern][index]);
          pattern_unknowns++;
        end else if (seen[index] !== unload_words[pattern][index]) begin
          report("MISMATCH", pattern, index, seen[index], unload_words[pattern][index]);
          pattern_mismatches++;
        end
      end
      $display("RTL REPLAY PATTERN %0d capture %0d compared %0d mismatches %0d unknowns %0d",
               PATTERN_NUMBER[pattern], PATTERN_CAPTURE[pattern], pattern_compared, pattern_mismatches,
               pattern_unknowns);
      compared += pattern_compared;
      mismatches += pattern_mismatches;
      unknowns += pattern_unknowns;
      if (pattern_mismatches > 0) mismatch_patterns++;
      if (pattern_unknowns > 0) unknown_patterns++;
    end

    if (record_file != 0) $fclose(record_file);
    $display("RTL REPLAY FILL %s", fill);
    $display("RTL REPLAY SUMMARY patterns %0d cells %0d compared %0d mismatches %0d unknowns %0d mismatch_patterns %0d unknown_patterns %0d",
             PATTERNS, CELLS, compared, mismatches, unknowns, mismatch_patterns, unknown_patterns);
    if (mismatches == 0 && unknowns == 0) $display("RTL REPLAY PASS");
    else $display("RTL REPLAY FAIL");
    $finish;
  end

endmodule
