// Memory BIST through the TAP on a netlist: start a run, poll, read back a pass

`timescale 1ns/1ps

module bist_tap_tb;

  `include "bist_tap.svh"

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;

  wire          in_ready;
  wire          out_valid;
  wire [127:0]  out_data;
  wire          free_valid;
  wire [31:0]   free_data;
  wire          tdo;
  wire [15:0]   scan_out;

  tre_slice dut (
    .clk(clk), .rst_n(rst_n),
    .in_valid(1'b0), .in_ready(in_ready), .in_data(96'd0),
    .out_valid(out_valid), .out_ready(1'b1), .out_data(out_data),
    .free_valid(free_valid), .free_ready(1'b1), .free_data(free_data),
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo),
    .scan_clk(1'b0), .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(16'd0), .scan_out(scan_out)
  );

  always #0.625 clk = ~clk;
  always #10 tck = ~tck;

  int core_cycles = 0;
  always @(posedge clk) core_cycles <= core_cycles + 1;

  // TAP driving: TMS and TDI change on the falling edge, TDO is read on the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    for (int i = 0; i < count; i++)
      tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [IR_LENGTH-1:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < IR_LENGTH; i++)
      tap_step(i == IR_LENGTH - 1, code[i], unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [15:0] data_in, output logic [15:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    // tdo shows bit i from the falling edge ahead of the edge that shifts it out
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  logic [15:0] status;
  logic [15:0] unused_word;
  int          start_cycle;

  initial begin
    // resets with both clocks running
    repeat (4) @(posedge tck);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (3) @(posedge tck);
    tap_idle(2);
    wait (in_ready === 1'b1);

    // start
    shift_ir(START_IR);
    shift_dr(START_DR_LENGTH, START_DR, unused_word);
    start_cycle = core_cycles;

    // poll the status until done
    shift_ir(STATUS_IR);
    status = '0;
    while (status[DONE_BIT] !== 1'b1 && core_cycles < CYCLE_LIMIT) begin
      tap_idle(POLL_IDLE_TCK);
      shift_dr(STATUS_DR_LENGTH, 16'h0000, status);
    end

    $display("BIST status %b after %0d core cycles, %0d from the start", status, core_cycles,
             core_cycles - start_cycle);
    if (status[DONE_BIT] !== 1'b1)
      $fatal(1, "BIST TAP FAIL: no done within %0d core cycles", CYCLE_LIMIT);
    for (int macro = 0; macro < MACROS; macro++)
      if (status[FAIL_BIT[macro]] !== 1'b0)
        $display("BIST TAP FAIL: %s reads fail on status bit %0d", FAIL_MACRO[macro], FAIL_BIT[macro]);
    if (status !== PASS_STATUS)
      $fatal(1, "BIST TAP FAIL: status %b, expected %b", status, PASS_STATUS);
    wait (in_ready === 1'b1);
    $display("BIST TAP PASS %0d core cycles, %0d macros", core_cycles, MACROS);
    $finish;
  end

endmodule
