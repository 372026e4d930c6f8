// Scan shift through every chain of a stitched netlist

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  logic         clk = 1'b0;
  logic         shift_clock = 1'b0;
  logic         rst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic [15:0]  scan_in = '0;

  wire          in_ready;
  wire          out_valid;
  wire [127:0]  out_data;
  wire          free_valid;
  wire [31:0]   free_data;
  wire          tdo;
  wire [15:0]   scan_out;

  // the tester gives scan_clk and tck from one source in shift
  tre_slice dut (
    .clk(clk), .rst_n(rst_n),
    .in_valid(1'b0), .in_ready(in_ready), .in_data(96'd0),
    .out_valid(out_valid), .out_ready(1'b1), .out_data(out_data),
    .free_valid(free_valid), .free_ready(1'b1), .free_data(free_data),
    .tck(shift_clock), .trst_n(trst_n), .tms(1'b1), .tdi(1'b0), .tdo(tdo),
    .scan_clk(shift_clock), .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  always #5 shift_clock = ~shift_clock;

  logic [15:0] applied [SHIFT_CYCLES];
  logic [31:0] lfsr [16];
  int errors = 0;
  int compared [16];

  initial begin
    for (int chain = 0; chain < 16; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      compared[chain] = 0;
    end

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge shift_clock);

      // scan_out holds the bit that entered CHAIN_LENGTH edges ago
      for (int chain = 0; chain < 16; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          if (scan_out[chain] !== (applied[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERT[chain])) begin
            if (errors < 20)
              $display("SCAN SHIFT FAIL chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain],
                       applied[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERT[chain]);
            errors++;
          end
          compared[chain]++;
        end
      end

      for (int chain = 0; chain < 16; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      applied[cycle] = scan_in;
    end

    for (int chain = 0; chain < 16; chain++)
      if (compared[chain] < 32) begin
        $display("SCAN SHIFT FAIL chain %0d: only %0d bits compared", chain, compared[chain]);
        errors++;
      end
    if (errors == 0)
      $display("SCAN SHIFT PASS 16 chains, %0d to %0d cells", CHAIN_LENGTH.min()[0], CHAIN_LENGTH.max()[0]);
    else
      $fatal(1, "SCAN SHIFT FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
