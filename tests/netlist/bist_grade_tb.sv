// Memory BIST through the TAP with stuck-at faults on macro pins

`timescale 1ns/1ps

module bist_grade_tb;

  `include "bist_tap.svh"

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         in_valid = 1'b0;
  logic         out_ready = 1'b1;
  logic         free_ready = 1'b1;

  wire          in_ready;
  wire          out_valid;
  wire [127:0]  out_data;
  wire          free_valid;
  wire [31:0]   free_data;
  wire          tdo;
  wire [15:0]   scan_out;

  tre_slice dut (
    .clk(clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(96'd0),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data),
    .free_valid(free_valid), .free_ready(free_ready), .free_data(free_data),
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo),
    .scan_clk(1'b0), .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(16'd0), .scan_out(scan_out)
  );

  `include "bist_grade_faults.svh"

  always #0.625 clk = ~clk;
  always #10 tck = ~tck;

  int core_cycles = 0;
  int tck_cycles = 0;
  always @(posedge clk) core_cycles <= core_cycles + 1;
  always @(posedge tck) tck_cycles <= tck_cycles + 1;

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
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // Faults from +faults=FID,FID,... and port levels from plusargs
  task automatic apply_faults;
    string list;
    int    first;
    int    fid;
    bit    found;
    if (!$value$plusargs("faults=%s", list))
      list = "";
    list = {list, ","};
    first = 0;
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        if (i > first) begin
          fid = list.substr(first, i - 1).atoi();
          force_fault(fid, found);
          if (!found)
            $fatal(1, "BIST GRADE ERROR: fault %0d is not a macro-pin fault of this bench", fid);
          $display("BIST GRADE FORCE %0d", fid);
        end
        first = i + 1;
      end
    end
  endtask

  logic [15:0] status;
  logic [15:0] unused_word;
  int          limit;
  int          level;
  int          start_shift_cycle;
  int          start_cycle;
  int          reset_tck;
  bit          ready;

  // A fault that keeps in_ready low must not hang the run
  localparam int READY_LIMIT = 2000;

  initial begin
    apply_faults();
    if (!$value$plusargs("limit=%d", limit))
      limit = CYCLE_LIMIT;
    if ($value$plusargs("in_valid=%d", level))
      in_valid = level[0];
    if ($value$plusargs("out_ready=%d", level))
      out_ready = level[0];
    if ($value$plusargs("free_ready=%d", level))
      free_ready = level[0];
    $display("BIST GRADE PORTS in_valid=%b out_ready=%b free_ready=%b write_through=%0d limit=%0d",
             in_valid, out_ready, free_ready, $test$plusargs("write_through"), limit);

    // resets with both clocks running
    repeat (4) @(posedge tck);
    rst_n = 1'b1;
    trst_n = 1'b1;
    reset_tck = tck_cycles;
    repeat (3) @(posedge tck);
    tap_idle(2);
    fork
      wait (in_ready === 1'b1);
      wait (core_cycles >= READY_LIMIT);
    join_any
    disable fork;
    ready = in_ready === 1'b1;

    // start
    start_shift_cycle = core_cycles;
    shift_ir(START_IR);
    shift_dr(START_DR_LENGTH, START_DR, unused_word);
    start_cycle = core_cycles;

    // poll until done or the limit
    shift_ir(STATUS_IR);
    status = '0;
    while (status[DONE_BIT] !== 1'b1 && core_cycles - start_cycle < limit) begin
      tap_idle(POLL_IDLE_TCK);
      shift_dr(STATUS_DR_LENGTH, 16'h0000, status);
    end

    $display("BIST GRADE START ready %0d shift %0d update %0d", ready, start_shift_cycle, start_cycle);
    $display("BIST GRADE STATUS %b done %0d cycles %0d from_shift %0d tck %0d tck_after_reset %0d",
             status, status[DONE_BIT] === 1'b1, core_cycles - start_cycle, core_cycles - start_shift_cycle,
             tck_cycles, tck_cycles - reset_tck);
    if ($test$plusargs("trace"))
      print_trace();
    $display("BIST GRADE END");
    $finish;
  end

endmodule
