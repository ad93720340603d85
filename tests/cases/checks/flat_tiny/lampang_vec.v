module lampang_vec (core_clk, result);
  input core_clk;
  output result;
  wire nw_read;
  wire sw_read;
  wire grant_q;
  wire grant;
  wire cross;
  wire ne_result;
  wire se_result;
  wire sw_result;
  wire nw_result;
  wire top_clk;

  BUFx4_ASAP7_75t_R top_clock (.A(core_clk),
    .Y(top_clk));
  vec_part u_part_nw (.core_clk(core_clk),
    .bank_rd_addr(grant),
    .bank_rd_data(nw_read),
    .opnd_data(grant),
    .res_valid(nw_result));
  vec_part u_part_ne (.core_clk(core_clk),
    .bank_rd_addr(grant),
    .bank_rd_data(),
    .opnd_data(nw_read),
    .res_valid(ne_result));
  vec_part u_part_sw (.core_clk(core_clk),
    .bank_rd_addr(grant),
    .bank_rd_data(sw_read),
    .opnd_data(grant),
    .res_valid(sw_result));
  vec_part u_part_se (.core_clk(core_clk),
    .bank_rd_addr(grant),
    .bank_rd_data(),
    .opnd_data(cross),
    .res_valid(se_result));
  BUFx2_ASAP7_75t_R crossbar (.A(sw_read),
    .Y(cross));
  DFFHQNx1_ASAP7_75t_R grant_reg (.CLK(top_clk),
    .D(ne_result),
    .QN(grant_q));
  BUFx2_ASAP7_75t_R grant_buffer (.A(grant_q),
    .Y(grant));
  DFFHQNx1_ASAP7_75t_R result_reg (.CLK(top_clk),
    .D(se_result),
    .QN(result));
endmodule
