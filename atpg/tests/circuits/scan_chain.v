// Three scan cells across the TCK and core domains, with a clock gate and a lockup latch
module scan_chain (clk, in_valid, scan_clk, tck, test_mode, scan_en, tms, tdi, trst_n, rst_n, scan_in, scan_out);
  input clk, in_valid, scan_clk, tck, test_mode, scan_en, tms, tdi, trst_n, rst_n;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire functional_mode, core_clock, gated_clock, enable;
  wire q0n, lockup_q, q1n, q2n, d0, d1, d2, quiet_valid, scan_out_drive_0;

  INVx2_ASAP7_75t_R \u_clock_mux.u_mode_inverter  (.A(test_mode), .Y(functional_mode));
  AO22x2_ASAP7_75t_R \u_clock_mux.u_select  (.A1(clk), .A2(functional_mode), .B1(scan_clk), .B2(test_mode), .Y(core_clock));

  OR2x2_ASAP7_75t_R g_enable (.A(tms), .B(q2n), .Y(enable));
  ICGx1_ASAP7_75t_R u_icg (.CLK(core_clock), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));

  SDFHx1_ASAP7_75t_R tap_cell (.CLK(tck), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(q0n));
  DLLx1_ASAP7_75t_R scan_lockup_0_1 (.CLK(tck), .D(q0n), .Q(lockup_q));
  SDFHx1_ASAP7_75t_R core_gated (.CLK(gated_clock), .D(d1), .SE(scan_en), .SI(lockup_q), .QN(q1n));
  SDFHx1_ASAP7_75t_R core_free (.CLK(core_clock), .D(d2), .SE(scan_en), .SI(q1n), .QN(q2n));

  NAND2x1_ASAP7_75t_R g_d0 (.A(tdi), .B(q1n), .Y(d0));
  XOR2x2_ASAP7_75t_R g_d1 (.A(q0n), .B(q2n), .Y(d1));
  AND2x2_ASAP7_75t_R g_quiet (.A(in_valid), .B(functional_mode), .Y(quiet_valid));
  NOR2x1_ASAP7_75t_R g_d2 (.A(q1n), .B(quiet_valid), .Y(d2));

  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q2n), .Y(scan_out_drive_0));
  assign scan_out[0] = scan_out_drive_0;
endmodule
