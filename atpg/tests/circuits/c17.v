// ISCAS c17 between two scan chains
module c17 (scan_clk, tck, test_mode, scan_en, tms, tdi, trst_n, rst_n, scan_in, scan_out);
  input scan_clk, tck, test_mode, scan_en, tms, tdi, trst_n, rst_n;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q1n, q2n, q3n, q6n, q7n, q22n;
  wire n1, n2, n3, n6, n7, n10, n11, n16, n19, n22, n23;

  SDFHx1_ASAP7_75t_R r1 (.CLK(scan_clk), .D(n22), .SE(scan_en), .SI(scan_in[0]), .QN(q1n));
  SDFHx1_ASAP7_75t_R r2 (.CLK(scan_clk), .D(n23), .SE(scan_en), .SI(q1n), .QN(q2n));
  SDFHx1_ASAP7_75t_R r3 (.CLK(scan_clk), .D(n16), .SE(scan_en), .SI(q2n), .QN(q3n));
  SDFHx1_ASAP7_75t_R r6 (.CLK(scan_clk), .D(n10), .SE(scan_en), .SI(q3n), .QN(q6n));
  SDFHx1_ASAP7_75t_R r7 (.CLK(scan_clk), .D(n19), .SE(scan_en), .SI(scan_in[1]), .QN(q7n));
  SDFHx1_ASAP7_75t_R r22 (.CLK(scan_clk), .D(n22), .SE(scan_en), .SI(q7n), .QN(q22n));
  SDFHx1_ASAP7_75t_R r23 (.CLK(scan_clk), .D(n23), .SE(scan_en), .SI(q22n), .QN(scan_out[1]));

  INVx1_ASAP7_75t_R i1 (.A(q1n), .Y(n1));
  INVx1_ASAP7_75t_R i2 (.A(q2n), .Y(n2));
  INVx1_ASAP7_75t_R i3 (.A(q3n), .Y(n3));
  INVx1_ASAP7_75t_R i6 (.A(q6n), .Y(n6));
  INVx1_ASAP7_75t_R i7 (.A(q7n), .Y(n7));

  NAND2x1_ASAP7_75t_R g10 (.A(n1), .B(n3), .Y(n10));
  NAND2x1_ASAP7_75t_R g11 (.A(n3), .B(n6), .Y(n11));
  NAND2x1_ASAP7_75t_R g16 (.A(n2), .B(n11), .Y(n16));
  NAND2x1_ASAP7_75t_R g19 (.A(n11), .B(n7), .Y(n19));
  NAND2x1_ASAP7_75t_R g22 (.A(n10), .B(n16), .Y(n22));
  NAND2x1_ASAP7_75t_R g23 (.A(n16), .B(n19), .Y(n23));

  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q6n), .Y(scan_out[0]));
endmodule
