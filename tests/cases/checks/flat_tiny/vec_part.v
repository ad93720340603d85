module vec_part (core_clk, bank_rd_addr, bank_rd_data, opnd_data, res_valid);
  input core_clk;
  input bank_rd_addr;
  output bank_rd_data;
  input opnd_data;
  output res_valid;
  wire clk;
  wire addr_q;
  wire read_q;
  wire opnd_q;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;

  BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk),
    .Y(clk));
  DFFHQNx1_ASAP7_75t_R addr_reg (.CLK(clk),
    .D(bank_rd_addr),
    .QN(addr_q));
  DFFHQNx1_ASAP7_75t_R read_reg (.CLK(clk),
    .D(addr_q),
    .QN(read_q));
  INVxp33_ASAP7_75t_R slow_1 (.A(read_q),
    .Y(n1));
  INVxp33_ASAP7_75t_R slow_2 (.A(n1),
    .Y(n2));
  INVxp33_ASAP7_75t_R slow_3 (.A(n2),
    .Y(n3));
  INVxp33_ASAP7_75t_R slow_4 (.A(n3),
    .Y(n4));
  INVxp33_ASAP7_75t_R slow_5 (.A(n4),
    .Y(n5));
  INVxp33_ASAP7_75t_R slow_6 (.A(n5),
    .Y(n6));
  BUFx2_ASAP7_75t_R read_out (.A(n6),
    .Y(bank_rd_data));
  DFFHQNx1_ASAP7_75t_R opnd_reg (.CLK(clk),
    .D(opnd_data),
    .QN(opnd_q));
  DFFHQNx1_ASAP7_75t_R result_reg (.CLK(clk),
    .D(opnd_q),
    .QN(res_valid));
endmodule
