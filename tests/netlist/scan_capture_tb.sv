// Scan capture through the logic around the macros, with the macro read data unknown

`timescale 1ns/1ps

module scan_capture_tb;

  `include "scan_capture.svh"

  logic         clk = 1'b0;
  logic         test_clock = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;

  wire          in_ready;
  wire          out_valid;
  wire [127:0]  out_data;
  wire          free_valid;
  wire [31:0]   free_data;
  wire          tdo;
  wire [15:0]   scan_out;

  // scan_clk and tck come from one tester source in shift and capture
  tre_slice dut (
    .clk(clk), .rst_n(1'b1),
    .in_valid(1'b0), .in_ready(in_ready), .in_data(96'd0),
    .out_valid(out_valid), .out_ready(1'b1), .out_data(out_data),
    .free_valid(free_valid), .free_ready(1'b1), .free_data(free_data),
    .tck(test_clock), .trst_n(1'b1), .tms(1'b1), .tdi(1'b0), .tdo(tdo),
    .scan_clk(test_clock), .test_mode(1'b1), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  always #5 test_clock = ~test_clock;

  int mismatches = 0;
  int unknowns = 0;
  int compared = 0;
  int checked = 0;

  task automatic report(input string what, input int pattern, input int chain, input int cycle, input logic seen,
                        input logic expected);
    if (mismatches + unknowns < 30)
      $display("SCAN CAPTURE %s pattern %0d chain %0d cell %0d %s: scan_out %b, expected %b",
               what, pattern, chain, CHAIN_LENGTH[chain] - 1 - cycle, CELL_NAME[chain][CHAIN_LENGTH[chain] - 1 - cycle],
               seen, expected);
  endtask

  // Pattern p is loaded while pattern p - 1 is unloaded
  initial begin
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        @(negedge test_clock);
        scan_en = 1'b1;
        if (pattern > 0) begin
          for (int chain = 0; chain < 16; chain++) begin
            if (KNOWN[pattern - 1][cycle][chain]) begin
              checked++;
              if ($isunknown(scan_out[chain])) begin
                report("UNKNOWN", pattern - 1, chain, cycle, scan_out[chain], EXPECT[pattern - 1][cycle][chain]);
                unknowns++;
              end else if (COMPARE[pattern - 1][cycle][chain]) begin
                compared++;
                if (scan_out[chain] !== EXPECT[pattern - 1][cycle][chain]) begin
                  report("MISMATCH", pattern - 1, chain, cycle, scan_out[chain], EXPECT[pattern - 1][cycle][chain]);
                  mismatches++;
                end
              end
            end
          end
        end
        scan_in = (pattern < PATTERNS) ? LOAD[pattern][cycle] : 16'h0000;
      end

      // one capture edge with scan_en low
      if (pattern < PATTERNS) begin
        @(negedge test_clock);
        scan_en = 1'b0;
      end
    end

    $display("FIGURE scan_capture patterns %0d macros %0d observe_bits %0d compared %0d mismatches %0d unknown %0d of %0d",
             PATTERNS, MACROS, OBSERVED_BITS, compared, mismatches, unknowns, checked);
    if (compared != PATTERNS * OBSERVED_BITS)
      $fatal(1, "SCAN CAPTURE FAIL: %0d observe bits compared, %0d expected", compared, PATTERNS * OBSERVED_BITS);
    if (mismatches != 0 || unknowns != 0)
      $fatal(1, "SCAN CAPTURE FAIL: %0d mismatches, %0d unknown bits", mismatches, unknowns);
    $display("SCAN CAPTURE PASS");
    $finish;
  end

endmodule
