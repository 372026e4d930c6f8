// Consensus term a.b + !a.c + b.c, whose b.c product is redundant
module consensus (scan_clk, tck, test_mode, scan_en, tms, tdi, trst_n, rst_n, scan_in, scan_out);
  input scan_clk, tck, test_mode, scan_en, tms, tdi, trst_n, rst_n;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire qa, qb, qc, a, b, c, a_n, ab, ac, bc, y;

  SDFHx1_ASAP7_75t_R ra (.CLK(scan_clk), .D(qc), .SE(scan_en), .SI(scan_in[0]), .QN(qa));
  SDFHx1_ASAP7_75t_R rb (.CLK(scan_clk), .D(qa), .SE(scan_en), .SI(qa), .QN(qb));
  SDFHx1_ASAP7_75t_R rc (.CLK(scan_clk), .D(qb), .SE(scan_en), .SI(qb), .QN(qc));
  SDFHx1_ASAP7_75t_R ry (.CLK(scan_clk), .D(y), .SE(scan_en), .SI(qc), .QN(scan_out[0]));

  INVx1_ASAP7_75t_R ia (.A(qa), .Y(a));
  INVx1_ASAP7_75t_R ib (.A(qb), .Y(b));
  INVx1_ASAP7_75t_R ic (.A(qc), .Y(c));
  INVx1_ASAP7_75t_R na (.A(a), .Y(a_n));

  AND2x2_ASAP7_75t_R t_ab (.A(a), .B(b), .Y(ab));
  AND2x2_ASAP7_75t_R t_ac (.A(a_n), .B(c), .Y(ac));
  AND2x2_ASAP7_75t_R t_bc (.A(b), .B(c), .Y(bc));
  OR3x1_ASAP7_75t_R sum (.A(ab), .B(ac), .C(bc), .Y(y));
endmodule
