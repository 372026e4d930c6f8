// Ends a BIST run of bist_tap_tb on the routed netlist when its March C- ends
// The window is the span in which all ten macros are enabled at once, which
// only the March C- sequence does. The flush enables the table banks alone
// and the closing sweep the flow-context macros alone.

`timescale 1ns/1ps

module bist_window;

  wire [9:0] enabled = {
    bist_tap_tb.dut.\g_bank[0].u_bank.u_sram.u_macro .ce_in,
    bist_tap_tb.dut.\g_bank[1].u_bank.u_sram.u_macro .ce_in,
    bist_tap_tb.dut.\g_bank[2].u_bank.u_sram.u_macro .ce_in,
    bist_tap_tb.dut.\g_bank[3].u_bank.u_sram.u_macro .ce_in,
    bist_tap_tb.dut.\g_bank[4].u_bank.u_sram.u_macro .ce_in,
    bist_tap_tb.dut.\g_bank[5].u_bank.u_sram.u_macro .ce_in,
    bist_tap_tb.dut.\u_flow_ctx.g_ctx[0].u_sram.u_macro .ce_in,
    bist_tap_tb.dut.\u_flow_ctx.g_ctx[1].u_sram.u_macro .ce_in,
    bist_tap_tb.dut.\u_flow_ctx.g_ctx[2].u_sram.u_macro .ce_in,
    bist_tap_tb.dut.\u_flow_ctx.g_ctx[3].u_sram.u_macro .ce_in
  };

  initial begin
    @(posedge bist_tap_tb.clk iff enabled === '1);
    $display("BIST WINDOW from %0d ps", longint'($realtime * 1000));
    @(posedge bist_tap_tb.clk iff enabled !== '1);
    $display("BIST WINDOW to %0d ps", longint'($realtime * 1000));
    $finish;
  end

endmodule
