// Paths behind a functional input, a reset synchronizer and a flop outside the chains
module blocked_input (clk, in_valid, scan_clk, tck, test_mode, scan_en, tms, tdi, trst_n, rst_n, scan_in, scan_out);
  input clk, in_valid, scan_clk, tck, test_mode, scan_en, tms, tdi, trst_n, rst_n;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire qa, qb, qc, qd, a, b, c, d, gated, both, sync_d, sync_qn, settled, flag_qn, flag, all_three;
  wire y0, y1, y2, y3;

  SDFHx1_ASAP7_75t_R ra (.CLK(scan_clk), .D(y2), .SE(scan_en), .SI(scan_in[0]), .QN(qa));
  SDFHx1_ASAP7_75t_R rb (.CLK(scan_clk), .D(y0), .SE(scan_en), .SI(qa), .QN(qb));
  SDFHx1_ASAP7_75t_R rc (.CLK(scan_clk), .D(y1), .SE(scan_en), .SI(qb), .QN(qc));
  SDFHx1_ASAP7_75t_R rd (.CLK(scan_clk), .D(y3), .SE(scan_en), .SI(qc), .QN(qd));
  SDFHx1_ASAP7_75t_R ry (.CLK(scan_clk), .D(a), .SE(scan_en), .SI(qd), .QN(scan_out[0]));

  INVx1_ASAP7_75t_R ia (.A(qa), .Y(a));
  INVx1_ASAP7_75t_R ib (.A(qb), .Y(b));
  INVx1_ASAP7_75t_R ic (.A(qc), .Y(c));
  INVx1_ASAP7_75t_R id (.A(qd), .Y(d));

  AND2x2_ASAP7_75t_R g_valid (.A(in_valid), .B(a), .Y(gated));
  XOR2x2_ASAP7_75t_R g_mix (.A(gated), .B(c), .Y(y0));

  TIEHIx1_ASAP7_75t_R tie_sync (.H(sync_d));
  DFFASRHQNx1_ASAP7_75t_R sync (.CLK(scan_clk), .D(sync_d), .RESETN(rst_n), .SETN(sync_d), .QN(sync_qn));
  INVx1_ASAP7_75t_R i_sync (.A(sync_qn), .Y(settled));
  AND3x1_ASAP7_75t_R g_both (.A(settled), .B(in_valid), .C(b), .Y(both));
  OR2x2_ASAP7_75t_R g_one (.A(both), .B(c), .Y(y1));

  DFFASRHQNx1_ASAP7_75t_R flag_reg (.CLK(scan_clk), .D(in_valid), .RESETN(rst_n), .SETN(sync_d), .QN(flag_qn));
  INVx1_ASAP7_75t_R i_flag (.A(flag_qn), .Y(flag));
  AND3x1_ASAP7_75t_R g_three (.A(flag), .B(in_valid), .C(d), .Y(all_three));
  XOR2x2_ASAP7_75t_R g_y3 (.A(all_three), .B(a), .Y(y3));

  NOR2x1_ASAP7_75t_R g_plain (.A(a), .B(b), .Y(y2));
endmodule
