// A select whose fault shows only as an unknown at the capture
module unknown_only (in_data, scan_clk, tck, test_mode, scan_en, tms, tdi, trst_n, rst_n, scan_in, scan_out);
  input scan_clk, tck, test_mode, scan_en, tms, tdi, trst_n, rst_n;
  input [1:0] in_data;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire qs, qa, qy, s, a, s_n, y;

  SDFHx1_ASAP7_75t_R rs (.CLK(scan_clk), .D(qa), .SE(scan_en), .SI(scan_in[0]), .QN(qs));
  SDFHx1_ASAP7_75t_R ra (.CLK(scan_clk), .D(qs), .SE(scan_en), .SI(qs), .QN(qa));
  SDFHx1_ASAP7_75t_R ry (.CLK(scan_clk), .D(y), .SE(scan_en), .SI(qa), .QN(scan_out[0]));

  INVx1_ASAP7_75t_R is (.A(qs), .Y(s));
  INVx1_ASAP7_75t_R ia (.A(qa), .Y(a));
  INVx1_ASAP7_75t_R ns (.A(s), .Y(s_n));

  wire unknown;
  XOR2x2_ASAP7_75t_R g_data (.A(in_data[0]), .B(in_data[1]), .Y(unknown));
  AO22x1_ASAP7_75t_R g_select (.A1(s), .A2(a), .B1(s_n), .B2(unknown), .Y(y));
endmodule
