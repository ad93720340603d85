module vec_part (core_clk, core_rst_n, ring_clk, ring_rst_n, res_valid, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input ring_clk;
  input ring_rst_n;
  output res_valid;
  input scan_en;
  input [4:0] scan_in;
  output [4:0] scan_out;
  wire clk_a;
  wire clk_b;
  wire gated;
  wire se;
  wire q00;
  wire q01;
  wire q10;
  wire q11;
  wire q12;
  wire q20;
  wire q21;
  wire q30;
  wire q31;
  wire q40;
  wire q41;
  wire n1;
  wire n2;
  wire n3;
  wire lock;

  BUFx4_ASAP7_75t_R clkbuf_0 (.A(core_clk),
    .Y(clk_a));
  CKINVDCx5p33_ASAP7_75t_R clkinv_0 (.A(clk_a),
    .Y(clk_b));
  CKINVDCx5p33_ASAP7_75t_R clkinv_1 (.A(clk_b),
    .Y(n3));
  ICGx1_ASAP7_75t_R gate_0 (.CLK(clk_a),
    .ENA(core_rst_n),
    .SE(se),
    .GCLK(gated));
  BUFx2_ASAP7_75t_R sebuf (.A(scan_en),
    .Y(se));
  SDFHx1_ASAP7_75t_R f00 (.CLK(clk_a), .D(core_rst_n), .SE(se), .SI(scan_in[0]), .QN(q00));
  SDFHx1_ASAP7_75t_L f01 (.CLK(n3), .D(q00), .SE(se), .SI(q00), .QN(q01));
  BUFx2_ASAP7_75t_R outbuf_0 (.A(q01),
    .Y(scan_out[0]));
  INVx1_ASAP7_75t_SL sin_1 (.A(scan_in[1]),
    .Y(n1));
  SDFHx1_ASAP7_75t_R f10 (.CLK(clk_a), .D(q01), .SE(se), .SI(n1), .QN(q10));
  SDFHx1_ASAP7_75t_R f11 (.CLK(clk_a), .D(q10), .SE(se), .SI(q10), .QN(q11));
  SDFHx1_ASAP7_75t_R f12 (.CLK(clk_a), .D(q11), .SE(se), .SI(q11), .QN(q12));
  SDFHx1_ASAP7_75t_R f20 (.CLK(gated), .D(q12), .SE(se), .SI(scan_in[2]), .QN(q20));
  SDFHx1_ASAP7_75t_R f21 (.CLK(gated), .D(q20), .SE(se), .SI(q10), .QN(q21));
  HB1xp67_ASAP7_75t_R hold_0 (.A(scan_in[3]),
    .Y(n2));
  SDFHx1_ASAP7_75t_R f30 (.CLK(clk_a), .D(q21), .SE(se), .SI(n2), .QN(q30));
  DLLx1_ASAP7_75t_R lockup_0 (.CLK(clk_a), .D(q30), .Q(lock));
  SDFHx1_ASAP7_75t_R f31 (.CLK(clk_a), .D(q30), .SE(se), .SI(lock), .QN(q31));
  SDFHx1_ASAP7_75t_R f40 (.CLK(ring_clk), .D(ring_rst_n), .SE(se), .SI(scan_in[4]), .QN(q40));
  SDFHx1_ASAP7_75t_R f41 (.CLK(ring_clk), .D(q40), .SE(se), .SI(q40), .QN(q41));
  AND2x2_ASAP7_75t_R result (.A(q31),
    .B(q41),
    .Y(res_valid));
  assign scan_out[1] = q12;
  assign scan_out[2] = q21;
  assign scan_out[3] = q31;
  assign scan_out[4] = q41;
endmodule
