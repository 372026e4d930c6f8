// Tie cells on logic inputs and on a set/clear flop with a gate-level scan multiplexer
module tie_cells (in_valid, scan_clk, tck, test_mode, scan_en, tms, tdi, trst_n, rst_n, scan_in, scan_out);
  input in_valid, scan_clk, tck, test_mode, scan_en, tms, tdi, trst_n, rst_n;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire qa, qr, a, r, high, low, held, either, capture_en, mux_d, y;

  TIEHIx1_ASAP7_75t_R tie_high (.H(high));
  TIELOx1_ASAP7_75t_R tie_low (.L(low));

  SDFHx1_ASAP7_75t_R ra (.CLK(tck), .D(y), .SE(scan_en), .SI(scan_in[0]), .QN(qa));
  INVx1_ASAP7_75t_R ia (.A(qa), .Y(a));

  INVx1_ASAP7_75t_R eco_scan_enable_inv_0 (.A(scan_en), .Y(capture_en));
  AO22x1_ASAP7_75t_R eco_scan_mux_0 (.A1(scan_en), .A2(qa), .B1(capture_en), .B2(held), .Y(mux_d));
  DFFASRHQNx1_ASAP7_75t_R rr (.CLK(tck), .D(mux_d), .RESETN(trst_n), .SETN(high), .QN(qr));
  INVx1_ASAP7_75t_R ir (.A(qr), .Y(r));

  AND2x2_ASAP7_75t_R g_held (.A(a), .B(high), .Y(held));
  OR2x2_ASAP7_75t_R g_either (.A(r), .B(low), .Y(either));
  XOR2x2_ASAP7_75t_R g_y (.A(either), .B(tdi), .Y(y));

  SDFHx1_ASAP7_75t_R ry (.CLK(tck), .D(either), .SE(scan_en), .SI(qr), .QN(scan_out[0]));
endmodule
